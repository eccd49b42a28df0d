First whole sign-off run
========================

The whole sign-off ran on the routed layout of commit ``becceda`` (the RTL
with packed transpose banks and word queue) in 37 minutes. It gave
SIGNOFF FAIL with 27 checks passed and three failed: ``crossings``, ``rtl``
and ``record``.

::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 2298 crossings with no [[crossing]] entry
  FAIL  rtl          3 of 6 items passed
        fail outputs: 1 of 68 outputs differ from the RTL: coef_ready
        fail registers: 3481 of 7397 registers' next states differ from the RTL
  ERROR record       runs/signoff.csv has no row for niaouli_dmr

======================================= ================ ================
figure                                  func             shift
======================================= ================ ================
setup slack, slow corner                +1.562 ns        +2.850 ns
setup slack, fast corner                +3.290 ns        +7.066 ns
hold slack, slow corner                 +0.298 ns        +0.233 ns
hold slack, fast corner                 +0.063 ns        +0.063 ns
======================================= ================ ================

Other figures: 45,651 synthesized cells, 54,165 placed cells, utilization
56.9%, 0 router and 0 DRC violations, clock skew 161 ps, clock slew 101 ps
at typical, port skew 73 ps, power 56.3 mW on the workload run, static IR
drop 0.04% with the TopMetal1 pins as ideal supplies, line coverage 99.3%,
branch coverage 98.4%, mutants 93% and 95% (control).

Diagnosis and fixes
-------------------

``crossings``: the configuration listed no crossing. The drafts that the run
wrote name exactly the plan's crossings: the request and acknowledge
synchronizers, the held address, direction and data in both directions, and
the pixel reset into its two synchronizers. They are now listed with their
schemes (synchroniser, qualified, reset).

``record``: no ``runs/signoff.csv`` existed; the next whole run records it.

``rtl``: the unmatched points are the multi-dimensional packed registers (the
transpose banks, the prefetch's next-group words, the decoder's word queue,
the quantization tables) and the registers that the clone stage copied
(``u_registers.enable``, ``u_ahb.access_write_data`` and others), with
``coef_ready`` behind a clone of ``enable``. The same netlist passed
``equiv`` against the synthesized netlist, ``gatesim`` with every bench run,
and the synthesized and placed netlists are proved equal to the RTL by the
equivalence checker of ``tools/``. The failure is therefore in how the
registers are paired, not in the logic, but that is not yet shown, so the
item stays open in ``signoff/pending``.

Not run: the kit's extra DRC rules (left out for a design of over 10,000
cells, as at a release) and the density rules.
