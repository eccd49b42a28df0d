Release 2.2
===========

Release 2.2 is commit ``dbf31c2``. Its RTL, constraints and sign-off limits
are those of release 2.1 (``305c9d4``), and its layout carries 48 groups of
spare cells in the base layers, so that a later fix can change the metal and
via masks alone. ``dbf31c2`` differs from ``0164df1``, the last change to the
flow, only in ``runs/signoff.csv``. The ``make signoff`` of the release
started from a clean checkout of ``dbf31c2`` with ``build/`` a link to an
empty folder, on this machine with 15 cores, and the release runs and the
hand-off read that build.

The spare cells in figures
--------------------------

``flow/spares.tcl`` finds the seven standard-cell regions from the SRAMs and
the core after the floorplan, grids each as the specification (Spare cells)
derives, and inserts, ties and fixes one group at each grid point before
global placement. Its report::

  groups 48, spare cells 912, reach 250 um
  channel_0      channel    target   234.89   438.50  placed   234.96   438.48
  gap_0          gap        target  1111.76    95.46  placed  1111.92    94.50

=============== ====== ============================
region          groups half diagonal of the grid
=============== ====== ============================
``channel``     7      242.4 um
``band``        21     240.7 um
``north_west``  2      217.1 um
``north_east``  2      217.1 um
``west``        4      145.4 um
``east``        4      145.3 um
``gap``         8      116.1 um
total           48
=============== ====== ============================

The floorplan check measures the distance from every flip-flop's centre to
the centre of the nearest group. The largest is 238.9 um, from
``u_rebuild.u_column_transform.high_sum[132]`` to ``band_1``, on the cloned
and the finished layout alike, 11 um inside the 250 um bound.

============================ ===== ======== ==============
cell                         count area um2 leakage, typ
============================ ===== ======== ==============
``sg13g2_dfrbp_1``           96    5,051.3  54.4 nW
``sg13g2_mux2_1``            96    1,741.8  23.6 nW
``sg13g2_nand2_1``           192   1,393.5  15.6 nW
``sg13g2_nor2_1``            96    696.7    8.0 nW
``sg13g2_xor2_1``            48    696.7    8.9 nW
``sg13g2_inv_1``             144   783.8    9.1 nW
``sg13g2_buf_2``             48    435.5    8.7 nW
``sg13g2_tielo``             144   1,045.1  8.3 nW
``sg13g2_tiehi``             48    348.4    2.8 nW
total                        912   12,192.8 139.4 nW
============================ ===== ======== ==============

The spares take 0.25% of the core. The finished layout fills 56.7% of the
core against 56.3% for release 2.1 (floorplan check). The leakage comes from
the kit's typical Liberty (0.58 uW at the slow corner), and the sign-off
power run gives the spare cells 0.00 mW, since none of their inputs moves.

The layout against release 2.1
------------------------------

``make layout-compare LAYOUT_REFERENCE=...`` compared the finished layout
with release 2.1's (``flow/layout_compare.py``)::

  PASS die: 1 of 1 equal
  PASS pins: 218 of 218 equal
  PASS macros: 8 of 8 equal
  PASS grid: 4 of 4 equal
  PASS lef pins: 218 of 218 equal
  PASS lef size: 1 of 1 equal
  note: the pin antenna areas of 52 of 218 pins differ with the wires at the pins

The DEF's die area, every pin with its layer, shape and place, the eight
SRAMs' places and orientations, and every shape of the VDD and VSS nets are
equal, and so are the abstract LEF's size and pin shapes. The antenna areas
that the LEF gives each pin follow the wires at the pin, which the new
routing changed. A copy with ``pix_in_valid`` moved fails on the pins.

Closure
-------

The first plan had 40 groups in six regions and left out the four column
gaps, whose soft blockages keep most cells away. Its layout routed clean and
passed the whole sign-off of both grades (``spares, 40 groups`` in the run
table, +0.303 ns setup and +0.031 ns hold at 125 MHz, 62.65 mW), but the
floorplan check found a flip-flop in a gap::

  PASS spare_reach: largest distance 243.9 um of 250 over 7603 flip-flops, u_correction.u_pixel_path.u_position.in_range$_DFFE_PN0P_ to group channel_4

It stood at (2099, 669) in the gap between tile columns 1 and 2 above the
channel, and the middle of such a gap lies 256 um from the nearest channel
and band groups, so the bound held there only by where the placer happened
to put the cells. Each gap became a region with two groups, which also puts
spares beside the tile writer's write bus.

The layout with the gap groups then stopped in the clock tree stage::

  clkbuf_1_0__f_pix_clk at 0.631 ns   446.3 um  clock 1.425 ns  lead +0.541 ns  outside 0.6 1.25
  Error: cts.tcl, 323 2 tile SRAM clock leads outside 0.6 1.25 ns

The tile SRAM branch's tap was chosen from an estimate of the branch's wire
delay, which rated the tree's root and its first level alike on the new
placement. The first level gave leads of 0.53 to 0.77 ns. The stage now
measures the placed branch on each candidate tap and keeps the one whose
mean lead is nearest the 0.95 ns aim with every lead inside the range
(``reports/cts_branch_taps.txt``)::

  clkbuf_1_0__f_pix_clk                     0.631 ns  leads 0.526 to 0.767 ns, mean 0.669
  clkbuf_0_pix_clk                          0.241 ns  leads 0.930 to 1.028 ns, mean 0.980

Two earlier runs of the spare stage failed on the flow's own checks. The
stage stopped with ``ODB-0373`` when it marked the tie nets as not to be
touched before connecting the spare inputs. Placement then stopped at the
flow's constraint check, which read the spare flip-flops as unclocked
registers (``Warning: There are 80 unclocked register/latch pins``). The
check now accepts exactly the clock pins of ``spare_*`` flip-flops whose net
a ``sg13g2_tielo`` drives, and still fails on any other register without a
clock.

No check of the sign-off command flagged the spares, so the configurations
carry no ``[[allow]]`` entry for them. ``structure`` passed with the 912
unconnected outputs, ``constrained`` and ``clocks`` with the 96 spare
flip-flops on tie cells, and ``equiv`` and ``rtl`` with those flip-flops in
the final netlist.

Against release 2.1
-------------------

Slack (ns) by mode and corner, from the release runs:

=================== ======= ======= ======= ======= ======= =======
slack (ns)          2.1                     2.2
------------------- ----------------------- -----------------------
check               slow    typical fast    slow    typical fast
=================== ======= ======= ======= ======= ======= =======
125 MHz setup func  +0.378  +1.044  +1.432  +0.353  +1.029  +1.405
125 MHz setup shift +1.029  +3.524  +3.687  +1.302  +3.363  +3.597
100 MHz setup func  +1.308  +3.044  +3.432  +1.794  +3.029  +3.405
hold func and shift +0.252  +0.148  +0.048  +0.294  +0.151  +0.044
=================== ======= ======= ======= ======= ======= =======

The shift and hold figures are the same at both grades. The worst 125 MHz
setup path is still ``coef_valid`` into the loader's ready register, 25 ps
tighter. At 10 ns the worst functional path is still the 8 ns bound on the
AHB address into ENABLE's crossing, and ``coef_valid`` has +2.353 ns there, and the worst hold path runs from a tile SRAM's registered address
into a staging register of the prefetch, +0.044 ns. The shift setup is the
8 ns bound on ``pix_rst_n``.

Port budgets, worst setup slack at the slow corner and hold slack at the
fast corner of the paths from or to each port group at 125 MHz
(``flow/port_slack.py``):

=================== ======== ============ ============ ============ ============
ports               budget   setup 2.1    setup 2.2    hold 2.1     hold 2.2
=================== ======== ============ ============ ============ ============
``pix_in_*``        4.0      +0.861       +0.662       +0.230       +0.291
``pix_out_*``       4.5      +2.581       +2.497       +0.131       +0.165
``coef_*`` in       5.5      +0.378       +0.353       +0.079       +0.108
``coef_ready``      5.5      +0.870       +0.695       +0.377       +0.350
``ahb_h*`` in       10       +7.547       +7.839       +0.120       +0.123
``ahb_rst_n``       10       +8.486       +8.666       +0.076       +0.112
``ahb_h*`` out      10       +8.359       +8.434       +0.149       +0.148
=================== ======== ============ ============ ============ ============

Clock figures of the ``pix_clk`` tree:

============================ ============= =============
figure                       2.1           2.2
============================ ============= =============
mean arrival (slow)          2.212 ns      2.179 ns
mean arrival (fast)          1.050 ns      1.015 ns
register skew (slow)         232 ps        223 ps
port register skew (slow)    77 ps         68 ps
clock-pin slew (typical)     121.9 ps      121.7 ps
tree buffers                 1,384         1,466
tile SRAM lead (final)       1.03 to 1.12  0.96 to 1.04
                             ns            ns
============================ ============= =============

Power by kind at the typical corner over the whole workload (mW), from
``checks/power_table.py`` on each run's ``power/instances.tsv``:

============== ============= ============= ============= =============
kind           2.1, 125 MHz  2.2, 125 MHz  2.1, 100 MHz  2.2, 100 MHz
============== ============= ============= ============= =============
clock tree     8.82          8.38          6.85          6.51
clock gates    0.31          0.31          0.24          0.24
flip-flops     22.24         22.19         17.07         17.03
logic          9.81          9.87          7.42          7.46
SRAMs          21.66         21.66         16.34         16.34
total          62.84         62.41         47.93         47.59
goal           63.7          63.7          51.0          51.0
============== ============= ============= ============= =============

At 125 MHz the power fell by 0.43 mW, so the margin to the goal grew from
0.86 to 1.29 mW. The tree fell by 0.44 mW although it holds 82 more
buffers. By cell, from the same tables:

============== ===================== =====================
tree buffer    2.1: count, mW        2.2: count, mW
============== ===================== =====================
``buf_16``     68, 2.10              64, 1.21
``buf_8``      380, 3.13             303, 2.62
``buf_4``      189, 0.68             363, 1.10
``buf_2``      714, 2.79             670, 3.23
``buf_1``      42, 0.12              75, 0.22
============== ===================== =====================

The builder drove the new placement with fewer large
buffers at the upper levels and more small ones at the leaves, and the
large ones draw 1.39 mW less while the small ones draw 0.95 mW more. The
logic grew by 0.06 mW, all of it in cells that repair added outside the
units (2.58 mW against 2.50): 946 hold buffers against 508 (+0.033 mW), and
5,338 rebuffers, 766 fanout buffers and 205 slew buffers against 5,312, 732
and 187. The spare cells draw no dynamic power. At 100 MHz the power fell
by 0.34 mW, all of it in the tree, which leaves 3.41 mW to the goal.

================================ ============= =============
figure                           2.1           2.2
================================ ============= =============
cells of the finished layout     50,393        51,893
of them spare cells              0             912
cells of the function            50,393        50,981
standard-cell area               0.884 mm2     0.900 mm2
wire length                      3.045 m       3.029 m
static IR drop, 125 MHz          0.076% (VSS)  0.056% (VDD)
static IR drop, 100 MHz          0.057% (VSS)  0.043% (VDD)
================================ ============= =============

The function takes 588 more cells than in release 2.1, 438 hold buffers and
82 tree buffers among them, and synthesis still gives 41,979 cells and
7,501 flip-flops.

``make signoff`` and the record
-------------------------------

The first clean ``make signoff``, on ``0164df1``, built the layout above and
ran for 70 minutes 36 seconds. The 125 MHz grade and the project's own
checks passed, but the 100 MHz grade failed its record check, because its
worst setup slack, the shift mode's bound on ``pix_rst_n``, had grown by
more than the 0.2 ns that the check allows::

  SIGNOFF PASS niaouli_dmr: 31 passed; not applicable: frozen, rebuilt, levels
  FAIL  record       33 of 34 items passed, 0 s
          fail setup_slack_ns: 1.3015, recorded as 1.0293 (within 0.2)
  SIGNOFF FAIL niaouli_dmr_100mhz (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout check-gate-duty

The figures of both grades were then recorded on the same layout, in runs of
the checks that give them::

  signoff run signoff/niaouli_dmr_100mhz.toml --only size,placement,routing,power,slack,constrained,exceptions,sdc --record
  signoff run signoff/niaouli_dmr.toml --only size,placement,routing,power,slack,constrained,exceptions,sdc --record

=================== ============= ============= ============= =============
figure              125 MHz, 2.1  125 MHz, 2.2  100 MHz, 2.1  100 MHz, 2.2
=================== ============= ============= ============= =============
``setup_slack_ns``  0.378         0.353         1.029         1.302
``hold_slack_ns``   0.048         0.044         0.048         0.044
``power_mw``        62.844        62.405        47.931        47.590
``cell_area_um2``   883,729       899,964       883,729       899,964
``wire_length_um``  3.0453e6      3.0289e6      3.0453e6      3.0289e6
``timed_endpoints`` 35,126        35,118        35,126        35,118
=================== ============= ============= ============= =============

The bench's figures and the rest did not move. ``dbf31c2`` commits the new
record, and its clean ``make signoff`` is the one of the release. It rebuilt
the same layout: its synthesized netlist, final DEF, final netlist and GDS
have the same SHA-256 as those of the first clean build and of the runs
above (``b6cc7cc6...``, ``8b441185...``, ``e93c270b...``, ``f90f8645...``).
It took 63 minutes 41 seconds and exited 0::

  32 passed, 0 failed                      (floorplan, scan and spare check of the finished layout)
  FAIL pin_sides: 1 pins off their edge pix_in_valid
  FAIL spare_ties: 1 faults among 1440 spare inputs and their tie nets {spare_band_0_nand_2/B on no net}
  FAIL spare_regions: 46 of 48 groups inside their region {band_0 at (217.44 434.70)} {channel_0 at (217.44 948.78)}
  PASS  bench        16 of 16 items passed, 159 s
  PASS  power        4 of 4 items passed, 796 s
  PASS  faults       1 of 1 items passed, 70 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  bench        16 of 16 items passed, 153 s
  PASS  power        4 of 4 items passed, 846 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS scan_shift: 8 chains at 40 ns per bit
  PASS reset_x: 403 pixel and 201 AHB samples
  PASS top_metal2: 0 shapes on layer 134 (datatypes present: none) in 354 cells
  PASS fanout: largest 24 sinks at ...g_lane\[0\].u_lane.s2_distance\[2\]$_DFF_P_, limit 24, 0 of 7603 registers over it, ...
  PASS gate_duty: 96 gates within the 15 limits of the specification
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout check-gate-duty

The three FAIL lines are the bad copies of the floorplan check, each of which
must fail on its own verdict for ``make flow-check`` to pass. Power was
62.405 mW at 125 MHz and 47.590 mW at 100 MHz. The bench's runs stayed
within the sign-off command's 40 s at both grades, so it gave no note. The
rtl check rests 140 of 25,200 compare points on random cycles, starting with
the lanes' stage-3 product bits.

Hand-off
--------

``make handoff handoff-check handoff-compare`` on the same build, in 4
minutes 26 seconds. The ``MANIFEST`` names release 2.2, commit ``dbf31c2``
and a clean work tree, and lists ``spare_cells.txt``::

  PASS spare_report: 48 groups, 912 cells, every input on a tie cell
  PASS compare: no view optimistic by more than 5 ps or pessimistic by more than 40 ps, and ports on nets over 0.1 pF within 70 ps
  PASS compare_swapped: the fast view against the slow block fails on 365 figures

The views lie within 3.5 ps optimistic (``pix_in_data[11]`` setup at the
slow corner) and 35.2 ps pessimistic (``coef_valid`` hold at the slow
corner) against the routed block, at both grades, where release 2.1 had 3.0
and 18.7 ps. The ``coef_valid`` figure now lies 4.8 ps inside the compare's
40 ps bound.

Release runs
------------

The release run of each grade then read the same build with the release
bars, one after the other, on the checkout of ``dbf31c2``:

``signoff run signoff/niaouli_dmr.toml --release --out build/signoff_release``,
24 minutes 8 seconds::

  PASS  bench        16 of 16 items passed, 156 s
  PASS  coverage     3 of 3 items passed, 236 s
  PASS  mutants      2 of 2 items passed, 903 s
  PASS  power        4 of 4 items passed, 933 s
  PASS  rtl          7 of 7 items passed, 1177 s
          note: not a full proof: 219 of 25200 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1364 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       1 of 1 items passed, 77 s
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/niaouli_dmr_100mhz.toml --release --out
build/signoff_release_100mhz``, 27 minutes 20 seconds::

  PASS  bench        16 of 16 items passed, 164 s
          note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 243 s
  PASS  power        4 of 4 items passed, 998 s
  PASS  mutants      2 of 2 items passed, 1075 s
  PASS  rtl          7 of 7 items passed, 1400 s
          note: not a full proof: 219 of 25200 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1631 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS niaouli_dmr_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``tb/pending`` holds only its locked row, under which
nothing fails, the project keeps no ``signoff/pending``, and no check was
left out by ``--only``. The figures of each release run equal those of its
grade's run in ``make signoff``. Mutants reached 100% (30 of 30, two proved
equivalent and two set aside and redrawn) and 100% in control logic (20 of
20, one set aside), and coverage 99.7% of lines (1,056 of 1,059) and 98.8%
of branches (474 of 480), at both grades. The bench's note on its time comes
and goes with the machine's load: 42 s in the 100 MHz release run, under
40 s in the other three whole runs of the release build.

Landing check
-------------

``.ci/run`` on a clean clone of ``dbf31c2`` with only ``PATH`` set and an
empty ``HOME`` passed in 12 minutes 44 seconds, beside the release build's
``make signoff``. Its floorplan check of the placed layout held the spares
to the plan (``PASS spare_reach: largest distance 238.9 um of 250 over 7501
flip-flops``, utilization 55.8%), and the open-input and swapped-group
copies failed on their own verdicts. It passed again on ``56f32dc``, which
adds only documents and records, in 15 minutes 1 second with nothing else
running.

Not run or open
---------------

* A flip-flop that an ECO takes from the spares is not scanned, and the
  hand-off's spare cell report fails once a spare's inputs leave their tie
  cell, so the ECO must tell the report which spares it uses.
* The distance bound holds the flip-flops only. Combinational cells are not
  measured.
* The views' pessimism on the ``coef_valid`` hold grew from 18.7 to 35.2 ps,
  4.8 ps inside the compare's bound.
* The rtl check rests 140 (``make signoff``) or 219 (other runs) of 25,200
  compare points on random cycles.
* The kit's density rules were not run. The gate duty check ran at 8 ns only
  (``make checks``). The record behind a passed stripe at 120 Hz stays as in
  release 2.1, since the RTL is unchanged.
