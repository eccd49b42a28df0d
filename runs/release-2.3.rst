Release 2.3
===========

Release 2.3 is commit ``5f925fa``: release 2.2's RTL, scripts and database
with LOW_BYPASS (CTRL[5]) added as a metal-only ECO on that database
(``runs/eco2.rst``). The ``make signoff`` of the release started from a clean
checkout of ``b77d8a0`` with ``build/`` a link to an empty folder, on this
machine with 15 cores. Before its first ECO sign-off run the checkout was
moved on to ``5f925fa``, which adds the recorded figures of the two ECO
configurations to ``runs/signoff.csv`` and documents and pictures, and
changes no input of the build. The release runs and the hand-off read that
build on the checkout of ``5f925fa``.

The clean make signoff
----------------------

``make signoff`` rebuilt release 2.2 and the ECO and ran the four sign-off
runs one after the other, then the project's checks on both layouts,
in 2 hours 7 minutes 51 seconds, exit 0::

  SIGNOFF PASS niaouli_dmr: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS niaouli_dmr_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS niaouli_dmr_eco2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS niaouli_dmr_eco2_100mhz: 31 passed; not applicable: rebuilt, levels, faults
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout check-gate-duty
  PASS eco checks: check-scan check-reset-x check-top-metal2 check-fanout eco-reset

The build reproduced the work build's layouts exactly: release 2.2's
final GDS and DEF and the ECO's final DEF, GDS and spare map have the same
SHA-256 in both (GDS ``f90f8645...`` and ``49a932cf...``). The floorplan
check passed on both finished layouts (32 verdicts on release 2.2, 33 on the
ECO's with ``spare_used``), and each of its four bad copies failed on its own
verdict. The mask change list passed with changes on the eight layers that
may change, and its copy with one Activ shape moved failed on 1/0 alone.
The ECO's configurations have no ``[[fault]]``, since the fault of the 125
MHz grade patches release 2.2's RTL, which the ECO's copy does not read.

Against release 2.2
-------------------

Slack (ns) by mode and corner, from the release runs:

=================== ======= ======= ======= ======= ======= =======
slack (ns)          2.2                     2.3
------------------- ----------------------- -----------------------
check               slow    typical fast    slow    typical fast
=================== ======= ======= ======= ======= ======= =======
125 MHz setup func  +0.353  +1.029  +1.405  +0.353  +1.029  +1.405
125 MHz setup shift +1.302  +3.363  +3.597  +1.301  +3.363  +3.597
100 MHz setup func  +1.794  +3.029  +3.405  +1.626  +3.029  +3.405
hold func and shift +0.294  +0.151  +0.044  +0.282  +0.151  +0.044
=================== ======= ======= ======= ======= ======= =======

The worst paths at 8 ns are release 2.2's: ``coef_valid`` into the loader's
ready register for setup, the bound on ``pix_rst_n`` in shift and a tile
SRAM's registered address into a prefetch staging register for hold at the
fast corner. At 10 ns the worst functional path is still the 8 ns bound on
the AHB address into ENABLE's crossing, now +1.626 ns against +1.794: the
CTRL write enable net on that path also drives the CTRL[5] load mux, and
the added load slows it. The slow-corner hold moved from +0.294 to +0.282 ns
and is now the wire between ``low_bypass_stage[2]`` and ``[3]``, two spare
flip-flops on one leaf. The ECO's own paths have at least +2.981 ns of setup
and +0.092 ns of hold at both grades (``runs/eco2.rst``).

================================== ============== ==============
figure                             2.2            2.3
================================== ============== ==============
power, 125 MHz (typical, func)     62.41 mW       62.49 mW
power, 100 MHz                     47.59 mW       47.66 mW
``pix_clk`` clock pins             7,611          7,621
``pix_clk`` mean arrival (slow)    2.179 ns       2.180 ns
port skew (slow)                   67.5 ps        67.9 ps
clock-pin slew (typical)           121.7 ps       121.7 ps
static IR drop, 125 MHz (VDD)      0.056%         0.060%
static IR drop, 100 MHz            0.043%         0.045%
signal nets                        52,098         52,127
wire                               3.029 m        3.036 m
cells of the finished layout       51,893         51,893, 28 spares in use
synthesis (patched RTL for 2.3)    41,979 cells   42,110 cells
rerouted nets (frozen check)       --             76
================================== ============== ==============

Power rises by 0.08 mW at 125 MHz: the ten new flip-flops clock in every cycle
and four leaves carry more load. The 29 more signal nets are the ECO's new
nets less the tie net wires that its spares left.

Hand-off
--------

``make eco-handoff`` on the same build, in 4 minutes 1 second, wrote the
views of the ECO's layout into ``build/eco2/handoff/`` and read and compared
them. The ``MANIFEST`` names release 2.3, commit ``5f925fa`` and a clean work
tree, and lists ``spare_cells.txt`` and ``mask_changes.txt``::

  PASS spare_report: 48 groups, 912 cells, 28 in use, every input of an unused spare on a tie cell
  PASS mask_changes: 8 of 33 layers changed (10/0 19/0 29/0 30/0 49/0 50/0 66/0 67/0), layers that may change 10/0 19/0 29/0 30/0 49/0 50/0 66/0 67/0, 12 s
  PASS compare: no view optimistic by more than 5 ps or pessimistic by more than 40 ps, and ports on nets over 0.1 pF within 70 ps
  PASS compare_swapped: the fast view against the slow block fails on 365 figures

The spare report names each used spare with its function (``in use: lane 0
band code 0``) and the tie cell of every input of the 884 others. The views
lie within 3.5 ps optimistic (``pix_in_data[11]`` setup) and 35.2 ps
pessimistic (``coef_valid`` hold) against the routed block, the same as
release 2.2's, and each SDC reads at both corners without an error.

Release runs
------------

The release run of each ECO configuration then read the same build with the
release bars, one after the other, on the checkout of ``5f925fa``.

``signoff run signoff/niaouli_dmr_eco2.toml --release --out
build/signoff_release_eco2``, 23 minutes 57 seconds, beside ``make checks``
and the hand-off::

  PASS  bench        16 of 16 items passed, 234 s
          note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
  PASS  frozen       7 of 7 items passed, 455 s
  PASS  power        4 of 4 items passed, 894 s
  PASS  mutants      2 of 2 items passed, 963 s
  PASS  rtl          7 of 7 items passed, 1221 s
  PASS  drc          3 of 3 items passed, 1427 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr_eco2: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/niaouli_dmr_eco2_100mhz.toml --release --out
build/signoff_release_eco2_100mhz``, 22 minutes 13 seconds::

  PASS  bench        16 of 16 items passed, 173 s
          note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
  PASS  frozen       7 of 7 items passed, 365 s
  PASS  mutants      2 of 2 items passed, 856 s
  PASS  rtl          7 of 7 items passed, 1157 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr_eco2_100mhz: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: ``tb/pending`` holds only its locked row, under which
nothing fails, the project keeps no ``signoff/pending``, and no check was
left out by ``--only``. The figures of each release run equal those of its
grade's ECO run in ``make signoff``. On the patched RTL, with the new logic in
the draw, mutants reached 100% (30 of 30) and 100% in control logic (20 of
20), and coverage 99.7% of lines (1,070 of 1,073) and 98.8% of branches (478
of 484), at both grades. The rtl check rests 141 of 25,230 compare points on
random cycles.

Landing check
-------------

``.ci/run`` on a clean clone of ``5f925fa`` with only ``PATH`` set and an
empty ``HOME`` passed in 14 minutes 57 seconds, beside the release build's
``make signoff``. Its last part runs the patched bench under the ECO's 125
MHz configuration (``PASS bench 16 of 16 items passed, 99 s``).

Not run or open
---------------

* The sign-off runs leave the kit's extra DRC rules out; run apart on the
  ECO's GDS they found no marker in 80 minutes (``extra-drc.rst``).
* The ten new flip-flops and the eight gates that only they feed are not
  covered by scan (``runs/eco2.rst``, Scan).
* The bench's runs took 40 to 46 s under the sign-off command in the whole
  runs of the clean build, against the 40 s that it asks for (a note); the
  LOW_BYPASS cases add about 0.3 s to a ``make bench`` of 35 to 45 s.
* The rtl check rests 141 of 25,230 compare points on random cycles in the
  ECO's 125 MHz run.
* The kit's density rules were not run, and the gate duty check ran on
  release 2.2's RTL only, since the patch adds no clock gate.
