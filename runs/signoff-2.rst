Second whole sign-off run
=========================

The second whole run, with ``--record``, read the same routed layout of
commit ``becceda`` with the crossings listed and the cloned registers named
as retimed. It passed 28 checks and failed only ``rtl``, and there only on
the pending row that the first run had needed::

  PASS  crossings    2 of 2 items passed
  FAIL  rtl          7 of 8 items passed
        fail pending/*: nothing fails under the pending row niaouli_dmr:rtl: remove the row
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared

So the comparison of the routed netlist with the RTL now passes: the
registers that the clone stage copies are listed under ``[[retimed]]``, and
what they feed is compared over random runs. A run of the ``rtl`` check
alone on the placed layout before cloning had already passed without that
entry, which located the cause. The pending row was removed.

Figures (unchanged from the first run, same layout): setup slack +1.562 ns
and hold slack +0.063 ns over every mode and corner, power 56.3 mW on the
workload run, 45,651 synthesized cells, pixel latency 8 and rebuild time
2,880 clocks in the bench.

Mutant survivors
----------------

The mutant bars pass (28 of 30 and 19 of 20 at the time of the first run),
and three mutants survive. Each is a known gap of the bench:

* ``dmr_sram_1024x64``: a tile SRAM's select stuck at 1. The SRAM then reads
  in idle cycles, but the capture registers pass a word on only in the
  prefetch's own cycles, so nothing changes at the ports. It costs power.
* ``dmr_token_decoder``: bit 6 of the anchor of the fourth word in the
  decoder's queue inverted. That entry only fills when the queue runs deep,
  and no record of the bench consumes a word from it with that bit in use.
* ``dmr_half_control``: the stripe number of STRIPE taking a rebuild that
  ends in the very cycle in which ENABLE is seen low. The bench never ends a
  rebuild in that cycle.
