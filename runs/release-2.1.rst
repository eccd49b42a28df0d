Release 2.1
===========

Release 2.1 is commit ``305c9d4``. Its RTL and layout are those of release
2.0 (``ecbec56``). It signs the same layout off at 100 MHz as well as at
125 MHz, and its testbench drives each grade's panel lines, so that the
120 Hz rate and the 125 MHz power now rest on runs. The ``make signoff``
below started from a clean checkout of ``ae1b147`` with ``build/`` a link to
an empty folder, on this machine with 15 cores. The landing check then failed
on ``ae1b147`` in the reference model's self-test, which took the fault
patch folder under ``tests/cases`` for a stray case file, and ``305c9d4``
changes only that test (``model/test_model.py``). Neither the build nor the
sign-off command reads that file, so the same build serves ``305c9d4``: the
release runs, the hand-off and the landing check below ran on a checkout of
``305c9d4`` over that build.

Line timing of each grade
-------------------------

The bench takes the fastest panel rate that the pixel clock serves and gives
each stripe ``W = round(4f / (r x 1,320))`` clocks (the specification, Panel
and stripes, Speed grade):

============== ======== ===================== ============= ==================
pixel clock    panel    lines of a stripe     window ``W``  frame
============== ======== ===================== ============= ==================
125 MHz, 8 ns  120 Hz   789, 789, 789, 790    3,157 clocks  8.334 ms, 119.98 Hz
100 MHz, 10 ns 90 Hz    841, 842, 842, 842    3,367 clocks  11.111 ms, 90.0 Hz
============== ======== ===================== ============= ==================

Release 2.0's bench ran the 90 Hz lines at both periods, a 112.5 Hz panel at
125 MHz.

The workload on 120 Hz lines
----------------------------

From the 125 MHz grade's release run (``test=workload`` at 8 ns,
1,056,416 ``pix_clk`` cycles), against the 100 MHz grade's run at 10 ns::

  workload: 120 Hz panel, lines of 789, 789, 789 and 790 clocks in each stripe
  FIGURE rebuild_cycles 2880
  workload: 323 taken stripes measured from 51783 STRIPE reads, at most 40 clocks between the reads around a finished rebuild
  workload: smallest margin 219 clocks, stripe 48, first shown finished by the read at cycle 158953 (40 clocks after the read before it), take event at cycle 159172
  pixels in 824320, out 824320, corrected 824312, takes 323, underruns 0, records 324, stream stalls 718760
  FIGURE pixel_latency 8

  workload: 90 Hz panel, lines of 841, 842, 842 and 842 clocks in each stripe
  workload: smallest margin 441 clocks, stripe 295, first shown finished by the read at cycle 1000701 (32 clocks after the read before it), take event at cycle 1001142

Every legal stripe was rebuilt in 2,880 cycles and every pixel came out 8
clocks after it went in, under both line timings. The margin is counted from
the first STRIPE read that shows the rebuild finished, so it is a lower
bound; the smallest margin of any stripe lies from 219 to 257 clocks at
120 Hz and from 441 to 467 at 90 Hz. The window less the 2,895 clocks of a
rebuild is 262 and 472 clocks.

Power by kind, at the typical corner over the whole workload (mW), from
``checks/power_table.py`` on each run's ``power/instances.tsv``. The tree
column holds the clock gates too.

============== =============== =============== =============== ===============
kind           2.0, 125 MHz,   2.1, 125 MHz,   2.1, 100 MHz,   1.2, 100 MHz,
               112.5 Hz lines  120 Hz lines    90 Hz lines     90 Hz lines
============== =============== =============== =============== ===============
clock tree     8.80            9.13            7.09            6.49
flip-flops     21.14           22.24           17.07           16.89
logic          9.22            9.81            7.42            7.59
SRAMs          20.43           21.66           16.34           16.35
total          59.60           62.84           47.93           47.32
goal           63.7            63.7            51.0            51.0
============== =============== =============== =============== ===============

The 120 Hz lines cost 3.24 mW over release 2.0's figure, against the 2 mW
that the specification had estimated: 6.7% more pixels, reads and writes in
each clock, and the gates of the lane stages and the rebuild open for more
of the clocks. The workload's back-to-back STRIPE reads put the register
file and the AHB slave at 0.65 mW against 0.55 mW on release 2.0's workload.
At 100 MHz the layout of release 2.0 draws 0.61 mW more than release 1.2's,
0.60 mW of it in the clock tree, which is deeper and carries the tile SRAM
branch (``speed-2.0.rst``).

A rebuild that starts 300 clocks late
-------------------------------------

``tests/cases/faults/late_rebuild.patch`` makes the tile writer start each
rebuild 300 clocks after its half and record are ready, with its 2,880
cycles unchanged (review finding Y1). With release 2.0's bench this copy
passed the workload at 8 ns and at 10 ns, with no stripe underrun::

  FIGURE rebuild_cycles 2880
  pixels in 824320, out 824320, corrected 824312, takes 323, underruns 0, records 324, stream stalls 786628
  BENCH PASS

With the bench of this release it fails the workload at 8 ns at its first
STRIPE read after the first rebuild is due, and passes at 10 ns with a
smallest margin of 137 clocks (304 fewer than the design)::

  ERROR at 37768.13 ns, cycle 4721: STRIPE reads 00000000 (finished flag 0, stripe 0), not the last finished rebuild

The 125 MHz configuration lists the patch as a ``[[fault]]``, so every
whole run of it plants the copy and fails unless ``run/test=workload`` goes
from pass to fail: ``PASS faults 1 of 1 items passed`` in the runs below.

A record behind a passed one
----------------------------

The 120 Hz lines showed a case that the 90 Hz lines hid. ``late_record``
sends the records of stripes 11 and 12 ahead of a record of stripe 10 that
comes after its release event. That record keeps a coefficient SRAM until
the decoder drops it, after the rebuild of stripe 12, so the record of 13
loads only then::

  8 ns:  the record of 13 (907 words) loads from cycle 44974 to 45881, its rebuild ends 99 clocks after its take event at cycle 48677, so stripe 13 underruns
  10 ns: the record of 13 (907 words) loads from cycle 47315 to 48222, its rebuild ends 531 clocks before its take event at cycle 51648, so stripe 13 is shown

The reference and the design agree pixel for pixel at both periods. The run
now computes the outcome from this rule, which the specification states
under Passed stripes, and a copy with the outcome forced the other way fails
at both periods. The RTL is unchanged, so at 120 Hz such a record costs the
next stripe too (README, Known limits).

``make signoff``
----------------

One command synthesized the RTL, laid it out to GDS with every view, ran the
whole sign-off of each grade on that one layout, one after the other, and the
project's own checks. It took 76 minutes 17 seconds and exited 0::

  23 passed, 0 failed                      (floorplan check)
  PASS  bench        16 of 16 items passed, 142 s
  PASS  power        4 of 4 items passed, 836 s
  PASS  faults       1 of 1 items passed, 85 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  bench        16 of 16 items passed, 244 s
          note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
  PASS  power        4 of 4 items passed, 1268 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS scan_shift: 8 chains at 40 ns per bit
  PASS reset_x: 403 pixel and 201 AHB samples
  PASS top_metal2: 0 shapes on layer 134 (datatypes present: none) in 353 cells
  PASS fanout: largest 24 sinks at ...g_lane\[0\].u_lane.s2_distance\[6\]$_DFF_P_, limit 24, 0 of 7605 registers over it, ...
  PASS gate_duty: 96 gates within the 15 limits of the specification
  PASS gate_duty_held_open: capture, write-data and lane stage gates held open pass the bench and fail here
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout check-gate-duty

Power was 62.844 mW at 125 MHz (goal 63.7) and 47.931 mW at 100 MHz (goal
51.0). At 8 ns the bench's runs stayed within the 40 s of the sign-off
command, which gave no note; at 10 ns they took 47 s. The record check
compared 34 figures of each grade with ``signoff.csv``, which two runs on
the same layout had written before (``--record``): the 125 MHz grade's
bench and power, and a whole run of the 100 MHz grade, which passed with 29
checks in 29 minutes (``2.0 layout at 10 ns`` in the run table).

Release runs
------------

The release run of each grade then read the same build with the release
bars, one after the other, on the checkout of ``305c9d4``:

``signoff run signoff/niaouli_dmr.toml --release --out build/signoff_release``,
26 minutes 57 seconds::

  PASS  bench        16 of 16 items passed, 178 s
          note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 326 s
  PASS  mutants      2 of 2 items passed, 1026 s
  PASS  power        4 of 4 items passed, 974 s
  PASS  rtl          7 of 7 items passed, 1298 s
          note: not a full proof: 216 of 25206 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1526 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       1 of 1 items passed, 80 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/niaouli_dmr_100mhz.toml --release --out
build/signoff_release_100mhz``, 23 minutes 16 seconds::

  PASS  bench        16 of 16 items passed, 177 s
  PASS  coverage     3 of 3 items passed, 240 s
  PASS  mutants      2 of 2 items passed, 891 s
  PASS  power        4 of 4 items passed, 909 s
  PASS  rtl          7 of 7 items passed, 1184 s
          note: not a full proof: 141 of 25206 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1387 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench's note on its time comes and goes with the machine's load: the
100 MHz runs took 47 s in ``make signoff`` and gave no note here, and the
125 MHz runs the other way round. The rtl check rests 216 compare points on
random cycles in three runs and 141 in the fourth, starting with the lanes'
stage-3 product bits.

Nothing was open: ``signoff/pending`` holds no row, the project keeps no
``tb/pending``, and no check was left out by ``--only``. The figures of each
release run equal those of its grade's run in ``make signoff``. Mutants
reached 100% (30 of 30, two set aside and redrawn) and 100% in control logic
(20 of 20, one set aside) at both periods, and coverage 99.7% of lines (1,056
of 1,059) and 98.8% of branches (474 of 480).

The 100 MHz grade against release 1.2
-------------------------------------

Release 1.2's release run timed another layout, synthesized and placed at
10 ns, at the same period. Slack in ns at the slow, typical and fast corners:

============ ======= ======= ======= ======= ======= =======
slack (ns)   1.2, 100 MHz            2.1, 100 MHz
------------ ----------------------- -----------------------
check        slow    typical fast    slow    typical fast
============ ======= ======= ======= ======= ======= =======
setup func   +1.368  +2.804  +3.291  +1.308  +3.044  +3.432
setup shift  +2.793  +5.519  +6.994  +1.029  +3.524  +3.687
hold func    +0.260  +0.152  +0.045  +0.252  +0.148  +0.048
hold shift   +0.234  +0.129  +0.045  +0.252  +0.148  +0.048
============ ======= ======= ======= ======= ======= =======

The functional setup at the slow corner is now the 8 ns bound of the AHB
address held into ENABLE's crossing (+1.308 ns, the same at 125 MHz); the
worst path that the period times is ``coef_valid`` into the loader's ready
register, +2.378 ns, 2 ns more than at 125 MHz. The shift setup is the 8 ns
bound on ``pix_rst_n`` (10 ns in release 1.2). Both grades keep release
2.0's bounds, which are tighter than the 10 ns that the 100 MHz limits
allow.

Port budgets, as the worst setup slack at the slow corner and hold slack at
the fast corner of the paths from or to each port group in the functional
mode (ns, ``flow/port_slack.py`` on each run's timing tables):

============== ======== ============ ============ ============ ============
ports          budget   setup 1.2    setup 2.1    hold 1.2     hold 2.1
============== ======== ============ ============ ============ ============
``pix_in_*``   4.0      +2.134       +2.861       +0.167       +0.230
``pix_out_*``  4.5      +4.552       +4.581       +0.147       +0.131
``coef_*`` in  5.5      +1.922       +2.378       +0.085       +0.079
``coef_ready`` 5.5      +1.964       +2.870       +0.507       +0.377
``ahb_h*`` in  10       +7.915       +7.547       +0.128       +0.120
``ahb_rst_n``  10       +8.447       +8.486       +0.085       +0.076
``ahb_h*`` out 10       +8.594       +8.359       +0.144       +0.149
============== ======== ============ ============ ============ ============

Clock and power figures:

============================ ============= =============
figure                       1.2, 100 MHz  2.1, 100 MHz
============================ ============= =============
mean arrival (slow)          1.960 ns      2.212 ns
mean arrival (fast)          0.850 ns      1.050 ns
register skew                381 ps        232 ps
port register skew           261 ps        77 ps
clock-pin slew (typical)     102.8 ps      121.9 ps
power, 90 Hz lines           47.32 mW      47.93 mW
static IR drop (VSS)         0.067%        0.057%
============================ ============= =============

Hold at the fast corner does not depend on the period, so it is the same at
both grades, and so are the tree figures, which belong to the layout.

Layout files against release 2.0
--------------------------------

=========================== =========================== ===========================
file                        release 2.0 (SHA-256)       release 2.1 (SHA-256)
=========================== =========================== ===========================
synthesized netlist         ``b6cc7cc6c8ba8f68...``     the same
final DEF                   ``a0ab4f679d2857b1...``     the same
final netlist               ``448d4cdfcae95991...``     the same
GDS                         ``d1d6ec6cf0771f04...``     ``33a87a2e52a58eca...``
=========================== =========================== ===========================

The synthesized netlist, the DEF and the final netlist are equal by SHA-256.
The flow's constraints changed only in taking the pixel period from
``PIX_PERIOD``, with the same 8 ns when it is unset, so every stage gave the
same result. The GDS differs only in the dates that release 2.0's GDS carried
in its library and cell records, which the GDS writer now leaves out so that
one DEF gives one file. ``flow/gds_compare.py`` compares the two record by
record without those dates::

  PASS gds_compare: 7277195 records equal, 354 of them compared without their dates

Two GDS builds from the same DEF gave the same SHA-256, and a copy with one
bit changed fails the comparison.

Hand-off
--------

``make handoff handoff-check handoff-compare`` on the same build took 4
minutes 57 seconds, beside the 125 MHz release run::

  niaouli_dmr release 2.1 hand-off
  commit 305c9d44abe3aff317b4ab97d1557176a6666ca5
  work tree clean
  PASS sdc: niaouli_dmr_func.sdc at slow, 2 clocks, worst setup 0.335 ns, worst hold 0.222 ns
  PASS sdc: niaouli_dmr_func_100mhz.sdc at slow, 2 clocks, worst setup 1.386 ns, worst hold 0.222 ns
  PASS sdc_grade: niaouli_dmr_func_100mhz.sdc against niaouli_dmr_func.sdc, 1 period line(s), 0 other line(s)
  PASS sdc_grade: niaouli_dmr_shift_100mhz.sdc against niaouli_dmr_shift.sdc, 0 period line(s), 0 other line(s)
  PASS sdc_grade_changed: the 100 MHz copy with a changed input budget fails
  PASS sdc_bad_line: the copy that names a missing port fails
  PASS compare: no view optimistic by more than 5 ps or pessimistic by more than 40 ps, and ports on nets over 0.1 pF within 70 ps
  PASS compare_swapped: the fast view against the slow block fails on 368 figures

All eight SDC reads passed (four SDCs at two corners). The 100 MHz
functional SDC differs from the 125 MHz one in the ``pix_clk`` period alone,
and the two shift SDCs are the same file (one SHA-256 in ``MANIFEST``),
since the shift mode runs at 25 MHz at either grade. The comparison ran the
views against all four SDCs, and each 100 MHz SDC gave the same figures as
its 125 MHz one: at most 3.0 ps optimistic and 18.7 ps pessimistic
(``coef_valid`` hold at the slow corner), as in release 2.0. Beside the GDS and the
two new SDCs, every file of the ``MANIFEST`` (LEF, netlist, SPEF, the four
Liberty views, the 125 MHz SDCs, the clone and scan reports) has the SHA-256
of release 2.0's hand-off.

Landing check
-------------

``.ci/run`` on a clean clone of ``305c9d4``, with only ``PATH`` set and an
empty ``HOME``, passed in 15 minutes 16 seconds while the 100 MHz half of the
``make signoff`` above ran beside it on the same machine. It now also checks
``designs/niaouli_dmr_100mhz.json`` against its generator, and its last step
is the 100 MHz grade's bench under the sign-off command instead of ``make
bench`` at 10 ns::

  PASS  bench        16 of 16 items passed, 125 s
          note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 328 s
  SIGNOFF PARTIAL niaouli_dmr (not signed off): 5 passed; not run: gatesim, size, ...
  PASS gate_duty: 96 gates within the 15 limits of the specification
  PASS  bench        16 of 16 items passed, 97 s
          note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
  SIGNOFF PARTIAL niaouli_dmr_100mhz (not signed off): 2 passed; not run: lock, ...

The same check on ``5a9a44e``, ``305c9d4`` with these records, passed in 13
minutes 31 seconds with nothing else running. The first landing check, on
``ae1b147``, failed after 30 seconds in the
model's self-test (``test_cases_are_current``), which listed
``tests/cases/faults`` as a case file that the generator does not write.

Not run or not met
------------------

* The kit's extra DRC rules were not run on this release; they found no
  marker on release 2.0's GDS, whose geometry this GDS repeats record for
  record (``extra-drc.rst``). The density rules were not run.
* The bench's runs take 41 to 47 s under the sign-off command in most runs,
  against the 40 s that it asks for (a note of the command, Release runs).
* The bench fails at pixel periods from 8.51 to 9.0 ns, between the grades,
  unless ``+panel_hz`` names a slower panel (``tb/README.rst``). No run of
  either grade is made there.
* The clock-gate duty check runs at 8 ns in the landing check and in ``make
  checks``. At 10 ns it ran once, ``make check-gate-duty DUTY_PERIOD_NS=10``
  on this commit's build, and passed with the lane stages at 0.732 and the
  rebuild's gates at 0.826 of their cycles, against limits of 0.80 and 0.90
  that the 120 Hz duties (0.780 and 0.881) set.
* The rtl check proves 24,990 to 25,065 of 25,206 compare points and rests
  the other 141 to 216 on 20,000 random cycles (Release runs).
