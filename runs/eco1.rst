ECO of release 1.1: the per-color bypass
========================================

Release 1.1 adds BYPASS_R, BYPASS_G and BYPASS_B to CTRL (specification,
Release 1.1). It is a functional ECO on the routed database of release 1.0,
which ``make`` still builds unchanged. The figures below come from the ECO's
second whole sign-off run in the work build (SIGNOFF PASS, 30 passed, 29
minutes, written to ``runs/signoff.csv``), against the release run of 1.0.

The patch
---------

``eco/eco1.patch`` changes five RTL files by 26 lines:

* ``dmr_register_file``: the register ``bypass_color`` (CTRL[4:2], reset to
  0), written with ENABLE and BYPASS and read back in CTRL.
* ``dmr_pixel_path``: ``color_bypass``, five stages of the three bits beside
  the pixel, reset to 0, and the stage-5 bit of each color into its lane.
* ``dmr_pixel_lane``: ``s6_delta`` is 0 while the lane's bit is set.
* ``dmr_correction`` and ``niaouli_dmr``: the three bits passed down.

The same patch brings the model (a per-color bypass in ``correct_pixel``,
two new self-checks) and the bench: the reference's CTRL, every CTRL write
with bits 4:2 at 0 in the old runs, and the test ``color_bypass``, which runs
in one simulation after ``late_sync`` because the sign-off command takes at
most 12 runs. It covers all 16 combinations of BYPASS and the three bits on
whole lines, the bits with ENABLE cleared, and 31 replays from reset in which
each color write must change its first pixel in the cycle in which a BYPASS
write of the same timing does (21 comparisons), with writes that land on the
last pixel of a group and on the first two of the next.

On the release 1.0 RTL the run fails, as it must::

  ERROR at 5468.13 ns, cycle 547: register 000 reads 00000001, expected 00000019
  ERROR at 81900.00 ns, cycle 8190: pixel 00000147 at line 0 column 8 of frame 1 (input 01701d35,   corrected), expected 00001d35
  test color_bypass: 312 errors, 84995 ns simulated
  BENCH FAIL

With the error limit lifted, all 21 color comparisons differ there. On the
patched RTL all 12 runs pass in Verilator (25 s) and in the four-state
simulator, with ``FIGURE color_bypass_landing 5``, ``compared 21`` and
``differing 0``. The sign-off run on the patched RTL gave coverage of 99.7% of
lines and 98.8% of branches and mutants of 97% (all) and 100% (control). The
one survivor is the tile SRAM select stuck at 1 of release 1.0
(``runs/mutants.rst``).

Finding the cones
-----------------

The first try compared each register's fan-in structure in the new netlist
with the release's synthesized netlist. It called 4,269 registers changed,
since the synthesis of the patched RTL maps unchanged units, such as the tile
writer, to other gates, and did so again when given the release run's
operator choices. ``eco/cones.py`` therefore simulates both netlists over
32,768 random cycles, with every register, port and macro output drawn alike
by name. That gives exactly the 18 new and 24 changed flip-flops of the plan.
Each cone is copied only down to the nets whose values the layout already
carries and that can take another load:

=================================== =======================================
figure                              value
=================================== =======================================
registers of the new netlist        7,495 (7,477 in release 1.0)
new flip-flops                      18
flip-flops with a new next state    24 (21 ``s6_delta``, 3 read data bits)
cells copied from the new netlist   105 (23 ``nor2``, 16 ``a22oi``, 12
                                    ``inv``, 11 ``nor3`` and 43 of 16 other
                                    kinds)
release cells removed               52 (read multiplexer of CTRL bits 4:2
                                    and the old rounding of ``s6_delta``)
=================================== =======================================

Layout steps
------------

``netlist.tcl`` placed the 123 new cells (105 copied, 18 flip-flops) in free
sites with every release cell locked. Five moved over 12 rows, the farthest
by 194 um (``color_bypass[9]``), since the lanes have little free room. The
flip-flops hang on ``pix_clk`` leaves with fewer than eight sinks that feed
no clock gate, and joined the scan chains behind their nearest release
flip-flop (chains 4, 5 and 7 grew by 1, 7 and 10). ``route.tcl`` removed the
wires of the 293 nets whose pins changed (170 had wires), routed them again
with no violation, and one antenna was cured by a jumper. ``repair.tcl``
found no changed input under 0.1 ns of hold.

What failed on the way
----------------------

* The structural cone search above (4,269 registers).
* The ECO's first use of the release's check rules through a second make
  rebuilt the release flow into ``build/eco1/flow``, because make passes no
  ``-o`` to a make below it. Each check is now called from ``eco/eco.mk``.
* The first stitch named the new flip-flops' output nets twice, so chains 4,
  5 and 7 ended at the first new flip-flop. The project's scan check refused
  the layout::

    FAIL scan_trace_4: 637 flip-flops, 29 clones beside the chain, same polarity at the output, ends on 0 output ports, report gives 1056
    FAIL scan_shift_4: the pattern never comes out intact (674 unknown after 637 cycles)

* The first cones put 17 loads on the read multiplexer's net ``_0284_`` and 9
  or 10 on some scan enable nets. Sign-off's electrical check failed with
  ``fanout/func/slow_1p08V_125C: 1 pins over; worst _1663_/Y 17 (at most
  8)``. The cone tool now copies a driver where no layout net with its values
  has a free load, and each new flip-flop takes the nearest scan enable net
  with one.
* Two of the new flip-flops first hung on a leaf that also feeds the clock
  gates of the quantization tables, which runs ahead of the gated branches.
  Hold from them was 0.001 and 0.004 ns in the flow, four delay cells went in,
  and the first whole sign-off run passed with a clock skew of 613 ps. With
  leaves that feed only flip-flops the skew is 184 ps and no delay cell is
  needed.
* The bench's 13th run broke the sign-off command's limit of 12 runs
  (``fail bench/runs: 13 runs (at most 12)``). One run now holds two tests.

Before and after
----------------

Release 1.0 is its release run, release 1.1 the ECO's second whole sign-off
run. Slack in ns.

============ ======= ======= ======= ======= ======= =======
slack (ns)   1.0                     1.1
------------ ----------------------- -----------------------
check        slow    typical fast    slow    typical fast
============ ======= ======= ======= ======= ======= =======
setup func   +1.199  +2.377  +3.041  +1.198  +2.376  +3.040
setup shift  +1.663  +4.834  +6.643  +1.581  +4.787  +6.617
hold func    +0.294  +0.147  +0.047  +0.295  +0.147  +0.049
hold shift   +0.267  +0.147  +0.047  +0.267  +0.147  +0.049
============ ======= ======= ======= ======= ======= =======

=============================== ============== ==========================
figure                          release 1.0    release 1.1
=============================== ============== ==========================
DRC (kit deck)                  0              0
LVS                             clean          clean
router violations, antennas     0, 0           0, 0
static IR drop                  0.038%         0.038%
power (typical, workload)       56.86 mW       56.96 mW
clock skew, port skew           170 ps, 76 ps  184 ps, 78 ps
clock slew at the pins          100 ps         109 ps
placed cells                    54,209         54,280
utilization with the trees      56.96%         57.00%
wire                            3.000 m        3.014 m
pixel latency                   8, constant    8, constant
stripe rebuild                  2,880 clocks   2,880 clocks
cells added, removed            --             123, 52
cells moved, resized            --             0, 0
nets rerouted                   --             373
=============================== ============== ==========================

The shift-mode setup figure is the recovery of ``pix_rst_n`` in test mode,
whose reset nets now carry the new flip-flops too (82 ps less). The
``[frozen]`` table of ``signoff/niaouli_dmr_eco1.toml`` found no change of
ports, pins, pin order, outline, placement or clock tree beyond its listed
exceptions (the 18 new flip-flops and the 52 removed cells). It counts 373
rerouted nets where the ECO unwired 293: the detailed router also moved the
wires of about 80 neighbours while it routed the changed nets. The ECO's
goals hold: cells added at most 160, removed at most 60, moved 0, resized 0,
nets rerouted at most 450. They were set from the cone report and the frozen
check of the first ECO layout (123 added, 379 rerouted), before either whole
sign-off run, with room for hold and antenna cells.

Run time
--------

In the clean run of ``make signoff`` for release 1.1 (``release-1.1.rst``),
the ECO took 94 s from the resynthesized netlist to the routed database
(cone tool 12 s, netlist 4 s, route 37 s, repair 41 s, at 8 threads), against
128 s for the floorplan, placement, cloning, clock tree and routing of release
1.0 in the same run. Finish, views, GDS and picture are the same rules for
both and took 76 s and 85 s.

Not done
--------

The kit's extra DRC rules were not run on the ECO's GDS (they take about two
hours here and passed on release 1.0). The equivalence check of ``tools/`` was
not run on the ECO's netlist; the sign-off run's equiv check proves it equal
to the resynthesized netlist, and its rtl check matches it with the patched
RTL, with 238 of 25,179 compare points on random cycles.
