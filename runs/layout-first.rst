First layout at full size
=========================

The netlist of 45,659 cells went through floorplan, scan insertion,
placement, cloning, clock trees, routing and fill in about four minutes on
eight threads. The floorplan follows the plan: the six tile SRAMs in three
band columns around a read channel of 181.4 um, the two coefficient SRAMs on
the north edge, pins by edge. The outline was sized from the synthesized area
with every flip-flop counted as its scan version and a clock-tree allowance
(R7 of the design review).

============================== =====================================
figure                         value
============================== =====================================
die                            3,167.64 x 1,583.82 um (5.017 mm2), 2:1
core                           3,147.36 x 1,561.14 um (4.913 mm2)
utilization after placement    56.3% (planned 55.8%)
column gaps, read channel      160.2 and 159.7 um, 181.4 um
scan chains                    7 of 1,055 or 1,056 flip-flops on
                               pix_clk, 1 of 93 on ahb_clk
register clones                74 registers, 108 copies, largest
                               fanout 387 sinks before, 24 after
clock trees                    1,201 buffers, 7,588 sinks
pix_clk insertion, skew        1.21 to 1.56 ns, 344 ps
ahb_clk insertion, skew        0.39 to 0.44 ns, 50 ps
global route overflow          29, 9 and 1 tracks in the first
                               iterations, 0 at the end (16% of
                               the tracks used)
router violations              0
antenna violations             0
TopMetal2 wire length          0 um
============================== =====================================

The flow's own timing, with the kit's extraction rules and 5% derates, met
every scene after routing::

  scene         setup_wns  setup_tns   hold_wns   hold_tns
  func_slow         1.592      0.000      0.288      0.000
  func_fast         3.276      0.000      0.085      0.000
  shift_slow        3.061      0.000      0.231      0.000
  shift_fast        7.075      0.000      0.066      0.000

After placement the worst setup path ends in the interpolation stage of a
pixel lane (``g_lane[2].u_lane.s4_difference[7]``, 8.22 ns against 9.35 ns,
1.13 ns to spare). The tile SRAM reads into their capture registers come next
(7.65 ns against 9.37 ns), as the plan expected. Repair is kept off the SRAM read-data nets,
so no buffer sits between an SRAM and its capture register.

Congestion at global route peaked at the pin edges between the two
coefficient SRAMs. A double-spacing rule on every clock net overflowed the
last Metal2 track at the pin edge of tile SRAM 1.2; giving the rule to the
clock roots alone cleared it.

Not run here: IR drop and power, which the sign-off run measures, and a
flush of the scan chains, which the own scan check does (``checks/``).
