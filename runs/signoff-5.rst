Sign-off run 5: SIGNOFF PASS on the final layout
=================================================

The fifth whole run read the final layout: the RTL with the passed-stripe
rule and the flow that locks every input buffer beside its pin, at commit
``b6a5d66``, with the bench as it stood there. It was run
with ``--record``, which wrote the new figures to ``runs/signoff.csv``::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS niaouli_dmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================== ============ ============ ============
slack (ns)                  slow         typical      fast
=========================== ============ ============ ============
setup, func                 +1.199       +2.377       +3.041
setup, shift                +1.663       +4.834       +6.643
hold, func                  +0.294       +0.147       +0.047
hold, shift                 +0.267       +0.147       +0.047
=========================== ============ ============ ============

Other figures: utilization 57.0% with the trees and repair, 54,209 placed
cells, 45,694 synthesized, mean ``pix_clk`` arrival 1.87 ns at the slow
corner, clock skew 170 ps, port skew 76 ps, 0 router and 0 DRC violations,
power 56.9 mW on the workload run, static IR drop 0.038%, lines 99.7% and
branches 98.8% covered, mutants 97% (all) and 95% (control), 2,286 crossings
all under a listed scheme. The whole run took 38 minutes.

The mutant check drew a new survivor in control logic,
``rtl/dmr_ahb_slave.sv:52: u_ahb.start_request stuck at 1``, beside the tile
SRAM select that survived before (``mutants.rst``). The bars pass with both.

Not run: the kit's extra DRC rules and its density rules, which ``[decks]``
leaves out of this run (``extra-drc.rst`` gives the extra rules on this
layout).
