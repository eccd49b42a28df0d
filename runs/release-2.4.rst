Release 2.4
===========

Release 2.4 is commit ``2fdae68``. It folds release 2.3's patches (LOW_BYPASS in
the RTL, the reference model and the bench) into the sources, clears UPDATE
at the ``pix_clk`` edge of its load, and lays the block out again with the
scripts of release 2.2. The ECO of release 2.3 is not rebuilt: ``eco/`` and
its configurations run at commit ``5f925fa``.

UPDATE at the load edge
-----------------------

The register file cleared UPDATE from a flip-flop copy of the load condition,
``update_load``, which the pixel path set at the edge E that accepts the
frame-start pixel. So UPDATE fell at E + ``Tp``: a read performed at E +
``Tp`` still returned 1 and a level write there got ERROR, and a write of 1
performed at E set a flag that was already 1 and was then cleared, so the
next frame start did not load. The fix drives the clear from the load
condition itself (``pix_in_valid``, ``pix_in_sof`` and UPDATE), so UPDATE
falls at E, and a write of 1 performed at E wins over the clear. The lane
settings gates already took their enable from the same condition, so the
path from the two inputs now also ends at UPDATE's flip-flop, with the
4.0 ns input budget: +1.37 ns at 8 ns, slow corner, on the final layout
(``report_checks`` from the two ports, OCV left out).

No other flag is armed by software and cleared by a registered copy of its
event. The STATUS bits are set by events, which win over the clearing write
in the same cycle, and REBUILD_MAX's registered clear acts on a measurement.

The bench's ``update`` run ends with nine frames whose load edge meets a
planned access one edge before, at and one edge after E (``tb/README.rst``,
UPDATE at the load edge). It was built and run on both RTLs at 10 and 8 ns.

On the RTL of releases 2.2 and 2.3 (commit ``3fea64c`` here), an access
performed one edge after the load still sees UPDATE at 1, and a write of 1 performed at the load edge is lost. That
RTL fails the cases at 10 and 8 ns with 10 errors, among them ``update:
UPDATE read at E + 1 reads 00000001, expected 0``, ``update: write to 028 at
E + 1 got ERROR, expected OKAY``, ``update: UPDATE written again at E: UPDATE
reads 00000000 after the frame start, expected 1`` and ``update: UPDATE
written again at E: write to 02c got OKAY, expected ERROR``. Its other
accesses pass, the second write of 1 at E + ``Tp`` included. With the clear
moved to the load edge, the run passes at both periods.

Each check of the cases was also shown to fail on a copy of the bench with
one deliberate change, never committed, on the RTL with the clear at the
load edge (10 and 8 ns, the lines at 10 ns):

========================= ============================== =====================================================
check                     bad input                      error that shows it
========================= ============================== =====================================================
planned edge              the second write of 1 to       ``bench: update: UPDATE written again at E: the
                          UPDATE posted one AHB cycle    address phase came at 1006978.13 ns, planned
                          late                           1006958.13 ns``
reference at the edge     the reference clears UPDATE    ``bench: update: UPDATE read at E + 1: the reference
                          one edge after the load        expects 1`` and ``bench: update: write to 028 at E +
                                                         1: the reference expects response 1``, each beside
                                                         the design's read and OKAY reported as errors
corrected frames          stripe 0 not rebuilt before    ``bench: update: no pixel around the load edge was
                          the cases                      corrected, so the frames tell no band set``
========================= ============================== =====================================================

The cases come after all the other stimulus of ``update``, which runs in the
same cycles and prints the same lines as without them. They add about 25,000
pixel clocks to the run. The table gives its simulated time with and without
them on the RTL of release 2.3, and the instructions that each run took under
cachegrind. At the 3.1 to 3.4 billion instructions a second that this machine
gave for the run, the cases add about 0.4 s to a ``make bench``.

====== ============ ============ ======== ============== ==============
period simulated    simulated    added    instructions   instructions
       without      with         clocks   without        with
====== ============ ============ ======== ============== ==============
10 ns  857,728 ns   1,118,985 ns 26,126   4.54 billion   5.83 billion
8 ns   662,288 ns   861,172 ns   24,861   4.18 billion   5.34 billion
====== ============ ============ ======== ============== ==============

Layout
------

The flow ran unchanged on the new netlist, from synthesis to GDS in 3
minutes 36 seconds with 8 threads, and met timing at its first route (the
flow's own report: +0.253 ns of setup at the slow corner, +0.069 ns of hold
at the fast one), so no closure step was needed. The synthesized netlist
has 42,040 cells and 7,510 flip-flops, 61 cells and 9 flip-flops more than release 2.2's: the 10
LOW_BYPASS flip-flops, less the ``update_load`` flip-flop. The floorplan
check passed with every flip-flop within 238.0 um of a spare group.

Two whole sign-off runs on this layout, before the bench had its new cases
and with ``tb/pending`` still holding the locked rows of the UPDATE rule,
passed every check but the three that report those rows, each with
``nothing fails under the pending row ... remove the row``::

  SIGNOFF FAIL niaouli_dmr (not signed off): 27 passed; failed: bench, mutants, gatesim; not applicable: frozen, rebuilt, levels, record
  SIGNOFF FAIL niaouli_dmr_100mhz (not signed off): 26 passed; failed: bench, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

Both ran with ``--record`` and wrote the figures of ``runs/signoff.csv``. The
rows were then dropped.

Against release 2.2
-------------------

Slack (ns) by mode and corner, from the release runs:

=================== ======= ======= ======= ======= ======= =======
slack (ns)          2.2                     2.4
------------------- ----------------------- -----------------------
check               slow    typical fast    slow    typical fast
=================== ======= ======= ======= ======= ======= =======
125 MHz setup func  +0.353  +1.029  +1.405  +0.219  +0.965  +1.374
125 MHz setup shift +1.302  +3.363  +3.597  +1.530  +3.515  +3.685
100 MHz setup func  +1.794  +3.029  +3.405  +1.530  +2.965  +3.374
hold func and shift +0.294  +0.151  +0.044  +0.256  +0.149  +0.029
=================== ======= ======= ======= ======= ======= =======

The worst setup path at 8 ns is still ``coef_valid`` into the loader's ready
register, now +0.219 ns. The bound of 8 ns on the AHB address held into
ENABLE's crossing is the worst path at 10 ns and in shift, +1.530 ns. The
worst hold path is new: the scan input of lane 1's band-code flip-flop
``s3_code[0]`` from lane 0's, +0.029 ns at the fast corner, where release 2.2
had +0.044 ns on a tile SRAM's address into a staging register.

================================== ============== ==============
figure                             2.2            2.4
================================== ============== ==============
power, 125 MHz (typical, func)     62.41 mW       62.32 mW
power, 100 MHz                     47.59 mW       47.54 mW
``pix_clk`` clock pins             7,611          7,619
``pix_clk`` mean arrival (slow)    2.179 ns       1.955 ns
register skew, port skew (slow)    223 ps, 68 ps  190 ps, 73 ps
clock-pin slew (typical)           121.7 ps       112.9 ps
tile SRAM clock lead               0.96-1.04 ns   1.10-1.17 ns
static IR drop, 125 MHz            0.056%         0.066% (VDD)
static IR drop, 100 MHz            0.043%         0.050% (VDD)
signal nets                        52,098         51,629
wire                               3.029 m        2.995 m
cells of the finished layout       51,893         51,440
synthesis                          41,979 cells   42,040 cells
================================== ============== ==============

The clean make signoff
----------------------

``make signoff`` started from a clean checkout of ``ec77600``, the last
change to any input of the build, with ``build/`` a link to an empty folder,
on this machine with 15 cores. It synthesized and laid out the block once,
ran the two sign-off runs one after the other and then the project's checks,
in 1 hour 26 minutes 30 seconds, exit 0, with the landing check running
beside it for its first 20 minutes::

  SIGNOFF PASS niaouli_dmr: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS niaouli_dmr_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout check-gate-duty

The build reproduced the work build's layout exactly: final DEF
``c2892f5535f10df8...``, GDS ``3cdbf63dfd5ea664...`` and the same netlist.
The floorplan check gave 32 verdicts, all passing, and each of its four bad
copies failed on its own verdict. The bench's twelve runs took 54 s in the
125 MHz run and 52 s in the 100 MHz run, over the 40 s that the command asks
for (a note), with the landing check or the other runs' tools beside them.
The 125 MHz run's ``record`` check compared 34 figures with
``runs/signoff.csv`` and passed.

Hand-off
--------

``make handoff handoff-check handoff-compare`` on the same build, on the
checkout of ``2fdae68``, in 6 minutes, beside the first release run. The
``MANIFEST`` names release 2.4, commit ``2fdae68`` and a clean work tree::

  PASS spare_report: 48 groups, 912 cells, every input on a tie cell
  PASS sdc: niaouli_dmr_func.sdc at slow, 2 clocks, worst setup 0.161 ns, worst hold 0.227 ns
  PASS sdc_grade: niaouli_dmr_func_100mhz.sdc against niaouli_dmr_func.sdc, 1 period line(s), 0 other line(s)
  PASS compare: no view optimistic by more than 5 ps or pessimistic by more than 40 ps, and ports on nets over 0.1 pF within 70 ps
  PASS compare_swapped: the fast view against the slow block fails on 370 figures

Each of the four SDCs read at both corners without an error. The views lie
within 2.4 ps optimistic and 31.2 ps pessimistic (``coef_valid`` hold)
against the routed block.

Release runs
------------

The release run of each configuration then read the same build with the
release bars, one after the other, on the checkout of ``2fdae68``, which
adds only documents, the layout picture and the hand-off's default release
name to ``ec77600``.

``signoff run signoff/niaouli_dmr.toml --release --out
build/signoff_release``, 33 minutes 53 seconds, beside the hand-off and the
kit's extra DRC rules (``extra-drc.rst``)::

  PASS  bench        16 of 16 items passed, 242 s
          note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 1203 s
  PASS  rtl          7 of 7 items passed, 1602 s
  PASS  drc          3 of 3 items passed, 1897 s
  PASS  faults       1 of 1 items passed, 126 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/niaouli_dmr_100mhz.toml --release --out
build/signoff_release_100mhz``, 28 minutes 55 seconds, alone::

  PASS  bench        16 of 16 items passed, 170 s
          note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 1127 s
  PASS  rtl          7 of 7 items passed, 1421 s
  PASS  drc          3 of 3 items passed, 1727 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of both release runs equals that of the whole runs on the work
build, apart from the bench's wall clock. The ``rtl`` check proved 7,482 of
7,624 registers' next states in the 125 MHz release run and 7,419 in the
100 MHz one, and left the rest (142 and 205) to its random cycles (64 runs of
20,000 cycles, no difference). Nothing was open: ``tb/pending`` holds only its locked row for
release 2.2, under which nothing fails, and the project keeps no
``signoff/pending``.

Landing check
-------------

``.ci/run`` on a clean clone of ``ec77600``, with ``PATH``, the kit's paths
and an empty ``HOME``, beside the first 20 minutes of the clean ``make
signoff``: passed in 19 minutes 59 seconds. Its bench of the 100 MHz grade
took 49 s (a note). Again on ``7232939``, the release with its records, alone
on the machine with ``PATH`` only and an empty ``HOME``: passed in 20 minutes
56 seconds.

Not run or not covered
----------------------

* The UPDATE cases run at seed 1 only, on loads armed long before, one edge
  either side of E. A reload after a write of 1 at E takes the same set, so
  its pixels cannot tell a second load from none.
* ``ROW_CLOCKS`` = 2: the bench cannot set it. A side build with the
  parameter at 2 gave the expected outcome in all nine UPDATE trials at 10
  and 8 ns, with REBUILD_MAX at 5,759, which the bench's reference does not
  model; that build is not part of the project.
* The bench took 41 to 59 s under the sign-off command, over its 40 s (a
  note); 41 s in the 100 MHz release run, the only one with nothing beside
  it.
* The kit's density rules were not run.
