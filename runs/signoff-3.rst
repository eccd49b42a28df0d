Third whole sign-off run: SIGNOFF PASS
======================================

The third whole run read the routed layout of the frozen RTL (commit
``becceda``) with the configuration and pending list as they stand after the
second run. It passed every check that applies::

  PASS  slack        42 of 42 items passed
  PASS  crossings    2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================== ============ ============ ============
slack (ns)                  slow         typical      fast
=========================== ============ ============ ============
setup, func                 +1.562       +2.814       +3.290
setup, shift                +2.850       +5.553       +7.066
hold, func                  +0.298       +0.169       +0.063
hold, shift                 +0.233       +0.132       +0.063
=========================== ============ ============ ============

Other figures: utilization 56.9% with the trees and repair, 54,165 placed
cells, clock latency 1.50 ns, clock skew 161 ps, clock-pin slew 101 ps at
typical, port skew 73 ps, 0 router and 0 DRC violations, power 56.3 mW on
the workload run, static IR drop 0.04%, lines 99.3% and branches 98.4%
covered, mutants 93% (all) and 95% (control), 2,298 crossings all under a
listed scheme.

The project's own checks passed on the same layout (``make checks``, 44 s):
eight scan chains shifted intact (1,055 or 1,056 flip-flops on ``pix_clk``,
93 on ``ahb_clk``), no control output unknown after reset in four states, no
TopMetal2 shape, and no register driving more than 24 sinks.

Not run: the kit's extra DRC rules and density rules, which ``[decks]``
leaves out. The extra rules passed on an earlier layout of the same flow
(103 minutes); they have not been run on this one. The whole ``make
signoff`` from a clean checkout was not run as one command in this session;
its parts were (``.ci/run`` on a clean clone, the flow, this run and the own
checks).
