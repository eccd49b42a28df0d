Niaouli-DMR integration notes
=============================

``niaouli_dmr`` is one flat hard macro on IHP SG13G2. It takes pixels on the
west edge, gives the corrected pixels on the east edge, and takes the
coefficient stream, the AHB-Lite bus, the clocks, resets and scan ports on the
north edge. It runs on two asynchronous clocks, ``pix_clk`` at 125 MHz (or
any clock down to 100 MHz) and ``ahb_clk`` at 50 MHz, and holds eight
SRAMs. The ports and registers are
specified in the interface page, the behaviour in the specification.

These notes give what the chip needs to place, supply, clock, time and test
the block. Unless a row names another source, the figures come from the
layout of release 2.4, read by the whole sign-off runs of both grades
(``runs/release-2.4.rst``), either from their reports or from the hand-off
views that ``make handoff`` collects from the layout.
``make handoff-notes`` prints the pin, supply, antenna and scan tables below
from the hand-off LEF and the scan report, and the sign-off figures from a
run's ``report.json``.

Hand-off views
--------------

``make handoff`` copies the views of the finished layout into
``build/handoff/`` and writes ``MANIFEST`` with the SHA-256 of each file, the
commit and whether the work tree was clean. It stops if any view is missing,
and when the spare cell report fails (Spare cells, below).

================================== ================================================
file                               contents
================================== ================================================
``niaouli_dmr.gds``                layout, SRAMs and cells included
``niaouli_dmr.lef``                abstract: outline, pins, obstructions, antenna
                                   figures of the pins
``niaouli_dmr_slow.lib``,          functional Liberty views at 1.08 V, 125 C and
``niaouli_dmr_fast.lib``           1.32 V, -40 C
``niaouli_dmr_shift_slow.lib``,    scan shift Liberty views at the same corners
``niaouli_dmr_shift_fast.lib``
``niaouli_dmr.v``                  final netlist, fill cells left out
``niaouli_dmr.spef``               extracted parasitics of the final layout
``niaouli_dmr_func.sdc``,          constraints of each mode at 125 MHz as the timer
``niaouli_dmr_shift.sdc``          wrote them on the routed block
``niaouli_dmr_func_100mhz.sdc``,   the same at 100 MHz: only the ``pix_clk`` period
``niaouli_dmr_shift_100mhz.sdc``   differs, and the shift SDC is the same file
``clone_report.txt``               registers cloned after placement, with each
                                   clone's slack before and after
``scan_chains.txt``                scan chains and their order
``spare_cells.txt``                spare cell groups with their places and nearby
                                   units, and the tie cell of every unused spare
                                   input. After an ECO it also lists the spares in
                                   use with their function and nets.
``mask_changes.txt``               written by an ECO's hand-off: each GDS layer and
                                   datatype against the GDS of the release that the
                                   ECO starts from, with its count of changed
                                   shapes (none in release 2.4, whose 912 spares
                                   are all unused)
================================== ================================================

The SDC files need nothing but the netlist, the SPEF and the kit's cell and
SRAM Liberty. ``make handoff-check`` reads each of them in that way at both
corners and fails on any SDC error or warning, and fails unless each
100 MHz SDC differs from its 125 MHz one only in the ``pix_clk`` period.

One GDS, LEF, netlist, SPEF and set of Liberty views serve both grades. A
Liberty view holds the block's arcs (setup, hold and clock-to-output at the
ports, each register path's minimum period), none of which depends on the
clock period, so a 100 MHz chip reads the same views with the 100 MHz SDC.
The crossing bounds and port budgets are the same in both SDCs, 8 ns and the
specification's nanoseconds, so the 100 MHz grade keeps the tighter bounds
of the 125 MHz one.

Outline and pins
----------------

The die is 3,167.64 x 1,583.82 um and the core 3,147.36 x 1,561.14 um, with its
lower left corner at (10.08, 11.34) um. The block's own shapes use Metal1 to
TopMetal1, and the LEF obstructs Metal1 to TopMetal1 over the block. The chip
must keep its cells out of the outline and route across the block on
TopMetal2 only. Every pin is one shape on the die edge. Positions are the pin
centres along the edge, from the lower left corner of the die.

===== ================== ========= ====== ========== ==================== ========
edge  pins               direction layer  shape um   centre along edge um pitch um
===== ================== ========= ====== ========== ==================== ========
east  pix_out_valid      output    Metal3 0.72 x 0.2 446.88
east  pix_out_sol        output    Metal3 0.72 x 0.2 448.98
east  pix_out_sof        output    Metal3 0.72 x 0.2 451.08
east  pix_out_data[29:0] output    Metal3 0.72 x 0.2 453.18 to 514.08     2.1
north pix_clk            input     Metal4 0.2 x 0.72 517.44
north pix_rst_n          input     Metal4 0.2 x 0.72 685.44
north coef_valid         input     Metal4 0.2 x 0.72 687.84
north coef_ready         output    Metal4 0.2 x 0.72 690.24
north coef_last          input     Metal4 0.2 x 0.72 692.64
north coef_data[31:0]    input     Metal4 0.2 x 0.72 695.04 to 769.44     2.4
north ahb_htrans[1:0]    input     Metal4 0.2 x 0.72 2399.04 to 2562.24   163.2
north ahb_hprot[3:0]     input     Metal4 0.2 x 0.72 2401.44 to 2408.64   2.4
north ahb_hburst[2:0]    input     Metal4 0.2 x 0.72 2411.04 to 2415.84   2.4
north ahb_hwdata[31:0]   input     Metal4 0.2 x 0.72 2454.24 to 2730.24   2.4
north ahb_hrdata[31:0]   output    Metal4 0.2 x 0.72 2456.64 to 2756.64   2.4
north scan_in[7:0]       input     Metal4 0.2 x 0.72 2495.04 to 2528.64   4.8
north scan_out[7:0]      output    Metal4 0.2 x 0.72 2497.44 to 2531.04   4.8
north ahb_haddr[11:0]    input     Metal4 0.2 x 0.72 2547.84 to 2646.24   2.4
north ahb_hsize[2:0]     input     Metal4 0.2 x 0.72 2552.64 to 2557.44   2.4
north test_mode          input     Metal4 0.2 x 0.72 2559.84
north ahb_hsel           input     Metal4 0.2 x 0.72 2564.64
north ahb_hready         input     Metal4 0.2 x 0.72 2567.04
north ahb_hresp          output    Metal4 0.2 x 0.72 2569.44
north ahb_hreadyout      output    Metal4 0.2 x 0.72 2574.24
north ahb_hwrite         input     Metal4 0.2 x 0.72 2600.64
north ahb_rst_n          input     Metal4 0.2 x 0.72 2603.04
north ahb_clk            input     Metal4 0.2 x 0.72 2612.64
north scan_en            input     Metal4 0.2 x 0.72 2648.64
west  pix_in_valid       input     Metal3 0.72 x 0.2 446.88
west  pix_in_sol         input     Metal3 0.72 x 0.2 448.98
west  pix_in_sof         input     Metal3 0.72 x 0.2 451.08
west  pix_in_data[29:0]  input     Metal3 0.72 x 0.2 453.18 to 514.08     2.1
===== ================== ========= ====== ========== ==================== ========

The bits of a bus are not in order along the edge, because the pins were
placed next to the logic that they reach, and on the north edge the AHB data,
address and scan buses share one range. Only the scan ports run in order, bit
0 first. The LEF gives each bit's position. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]`` are not read by the block.

Supplies
--------

The block has one supply, VDD and VSS, at 1.2 V nominal. Its supply pins are the
TopMetal1 straps of its grid, which run north to south over the whole core:

==== ========= ====== ===== ===== ========================== ===================
net  layer     straps width pitch first and last left edge   extent in y
==== ========= ====== ===== ===== ========================== ===================
VDD  TopMetal1 62     2.2   50.4  46.78 and 3,121.18 um      11.12 to 1,573.11 um
VSS  TopMetal1 63     2.2   50.4  21.58 and 3,146.38 um      10.71 to 1,572.70 um
==== ========= ====== ===== ===== ========================== ===================

VSS and VDD straps alternate every 25.2 um. The chip's grid must reach them
from TopMetal2, with TopMetal2 straps that run east to west across the block
and TopVia2 on every crossing with a strap of the same net. The block carries
no TopMetal2 shape (``make checks``, 0 shapes on layer 134). The chip's straps
over the block must keep the kit's TM2.bR rule: 5 um between TopMetal2 lines
where one is wider than 5 um and they run side by side for over 50 um. The
block's own straps give no relief from it.

The block's static IR drop at 125 MHz on the workload's 120 Hz lines, with
ideal supplies at every TopMetal1 pin shape, is 0.066% on VDD (0.797 mV)
and 0.059% on VSS (0.713 mV). The VDD drop is worst at the root buffer of a
pixel lane's gated clock tree, just north of tile SRAM 1.2, and the VSS drop
at a buffer of the ``pix_clk`` tree in the gap between tile SRAMs 1.1 and
1.2, about 60 um north of the read channel. At 100 MHz the VDD drop is
0.050%. Of the 3% per rail that the specification allows, this leaves 2.93%
(35.2 mV) to the chip's grid down to the TopMetal1 pins, because the two
drops add.

Power
-----

The block draws 62.3 mW at the typical corner (1.2 V, 25 C) in the functional
mode at 125 MHz, with the activity of the testbench's sustained workload on
120 Hz panel lines (789 and 790 pixel clocks) and ``ahb_clk`` at 50 MHz. At
100 MHz on 90 Hz lines (841 and 842 clocks) it draws 47.5 mW. The activity
comes from a simulation without cell delays, so glitch power is left out.
The spare cells draw no dynamic power, since none of their inputs moves, and
leak 0.14 uW in all at the typical corner (0.58 uW at the slow corner).

================ ================= =================
part             125 MHz, 120 Hz   100 MHz, 90 Hz
================ ================= =================
internal         49.0 mW           37.4 mW
switching        13.3 mW           10.1 mW
leakage          0.017 mW          0.017 mW
of which clocks  8.6 mW            6.7 mW
of which SRAMs   21.7 mW           16.3 mW
================ ================= =================

Clocks
------

``pix_clk`` and ``ahb_clk`` are asynchronous to each other in every mode, and
each crossing inside the block is synchronized. In scan shift both run at
25 MHz (40 ns). Each clock has its own tree from a root buffer on the north side. The
port budgets below count from the mean clock arrival at the registers beside
the ports, which is the insertion delay that the chip must balance against:
a chip register that launches into or captures from a port must see its
clock edge at that time, and any difference comes out of the budget.

========= ====================== ============= ================ ============
clock     mean arrival, slow     typical       fast             period
========= ====================== ============= ================ ============
pix_clk   1.955 ns               1.273 ns      0.878 ns         8 ns (40 ns)
ahb_clk   0.464 ns               0.296 ns      0.203 ns         20 ns (40 ns)
========= ====================== ============= ================ ============

The arrivals are the mean over the port registers, counted from the clock
pin driven by ``sg13g2_buf_4``. The largest skew between registers is 190 ps,
the largest distance of a port register from that mean is 73 ps (the pixel
input register ``s1_data[8]``, early, at the slow corner), and the clock-pin
slew is at most 113 ps at the typical corner. The ``pix_clk`` tree holds 96
clock gates, each ahead of its own register group. The port registers and
the coefficient SRAM clock pins sit on ungated leaves. The six tile SRAMs are
clocked 1.10 to 1.17 ns ahead of the registers by a branch of their own, on
purpose, because their read needs it at 8 ns. That skew is inside the block
and the ports do not see it. The Liberty views
give each clock pin its tree's delay as ``min_clock_tree_path`` and
``max_clock_tree_path``.

Resets
------

``pix_rst_n`` and ``ahb_rst_n`` are active low and may be asserted together or
in any order.

================ ========== =====================================================
reset            min length what it does alone
================ ========== =====================================================
``pix_rst_n``    40 ns      Clears the pixel domain: the registers, the pixel
                            pipeline, both halves of the tile buffer, the
                            coefficient SRAMs' states and the pixel side of the
                            register access. While it is low and for two to
                            three ``ahb_clk`` cycles after it rises, an AHB
                            access gets an ERROR response.
``ahb_rst_n``    40 ns      Clears the AHB front end. The pixel domain and the
                            registers keep running; a write that the pixel side
                            has already seen can still land.
================ ========== =====================================================

``pix_rst_n`` is asserted asynchronously and released through a two-flop
reset synchronizer in each clock domain, so it needs no timing at the chip;
inside the block it is bounded to 8 ns from the pin to the synchronizers.
``ahb_rst_n`` may be asserted at any time but must be released synchronously
to ``ahb_clk``, as HRESETn is, because it resets the AHB front end directly. It
is timed like the AHB inputs, with recovery and removal against ``ahb_clk``.
In test mode (``test_mode`` = 1) both reset pins drive the flip-flops
directly, so they must be held high during scan shift.

Port budgets
------------

Input delays are the time that the chip's logic takes from its clock edge,
output delays the time that it needs before its capturing edge, both counted
from the insertion delay above. Minimum delays are 0 ns. Every input is
driven by ``sg13g2_buf_4``, and the outputs see 10 fF, 20 fF on
``coef_ready``.

=================================== ========== ========= =========== ===========
ports                               clock      direction functional  scan shift
=================================== ========== ========= =========== ===========
``pix_in_*``                        pix_clk    in        4.0 ns      4.0 ns
``pix_out_*``                       pix_clk    out       4.5 ns      4.5 ns
``coef_data``, ``coef_valid``,      pix_clk    in        5.5 ns      5.5 ns
``coef_last``
``coef_ready``                      pix_clk    out       5.5 ns      5.5 ns
``ahb_h*`` inputs, ``ahb_rst_n``    ahb_clk    in        10 ns       10 ns
``ahb_hreadyout``, ``ahb_hrdata``,  ahb_clk    out       10 ns       10 ns
``ahb_hresp``
``scan_in``                         both       in        unclocked   10 ns
``scan_out``                        both       out       unclocked   10 ns
``pix_rst_n``                       none       in        bounded     bounded
=================================== ========== ========= =========== ===========

The setup uncertainty is 0.3 ns on ``pix_clk`` and 0.6 ns on ``ahb_clk``, the
hold uncertainty 0.05 ns, with 5% derates early and late on cells and nets.
In the functional mode the scan ports are only bounded to 8 ns inside the
block, and in scan shift they are budgeted against both clocks because a
chain keeps to one clock that the port does not tell.

Scan
----

The block is full scan with eight chains. ``scan_en`` and ``test_mode`` are 1
in scan shift and 0 in the functional mode, and every clock gate opens on
``scan_en``. Shift runs at 25 MHz on both clocks.

===== ======= ========== ============ =============
chain clock   flip-flops input        output
===== ======= ========== ============ =============
0     pix_clk 1,060      scan_in[0]   scan_out[0]
1     pix_clk 1,060      scan_in[1]   scan_out[1]
2     pix_clk 1,059      scan_in[2]   scan_out[2]
3     pix_clk 1,060      scan_in[3]   scan_out[3]
4     pix_clk 1,059      scan_in[4]   scan_out[4]
5     pix_clk 1,060      scan_in[5]   scan_out[5]
6     ahb_clk 93         scan_in[6]   scan_out[6]
7     pix_clk 1,059      scan_in[7]   scan_out[7]
===== ======= ========== ============ =============

``scan_chains.txt`` gives this table and then each chain's flip-flops, one a
line, from ``scan_in`` to ``scan_out``. No chain inverts. ``make checks``
shifts every chain through the final netlist. Capture and the coverage of a
pattern set have not been checked.

SRAMs
-----

The block holds six ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and two
``RM_IHPSG13_1P_512x64_c2_bm_bist``. Their BIST ports are tied off inside the
block (``A_BIST_EN`` and the other BIST inputs at 0), ``A_DLY`` is tied to 1
as the SRAM's datasheet asks, and every bit of ``A_BM`` is 1. No SRAM pin
reaches the block's ports, so the chip's memory test cannot reach them
directly. They are tested through the functional path: records in through the
coefficient stream, and corrected pixels out.

Antennas at the pins
--------------------

The LEF carries antenna figures on the pins. Each read input gives the gate
area that it drives inside the block, the block's own metal on the net by
layer, the antenna model and the largest cumulative ratio that this metal
already reaches (``ANTENNAMAXAREACAR``, with its side-area and cut forms).
Every output also gives a diffusion area. The three unread AHB inputs (8
pins) carry no figure.

========= ==== ================================== ============== ============ ==========
direction pins statements                         gate area um2  diffusion    largest
                                                                 area um2     ratio
========= ==== ================================== ============== ============ ==========
input     130  gate, metal, ratios                0.18 to 1.45                18.3
input     2    gate, metal, cut, ratios           0.54 to 1.45                57.8
input     8    none
output    75   diffusion, metal                                  0.63 to 0.71
output    1    diffusion, metal, cut                             0.71
========= ==== ================================== ============== ============ ==========

Every read input except ``ahb_clk`` and ``ahb_rst_n`` drives one buffer
over less than 20 um of wire, the root buffer of its tree in the case of
``pix_clk``, so the block adds little metal to those nets, and their largest
ratio is 18.3. The wire of ``ahb_clk`` runs 111 um to its root buffer, and
that of ``ahb_rst_n`` 204 um to five buffers. The largest ratio of all is
57.8, on ``ahb_rst_n``, against the 200 that the technology LEF allows on the
metal layers. The chip's router must meet the kit's antenna rule on every net
into the block's inputs with these figures counted, which the OpenROAD
antenna check does when it reads the LEF. No input of the block carries its
own diode, so a long chip wire into an input needs one at the pin or a jump
to a higher layer, as any gate input of the chip would. Sign-off found no
net of the block that breaks the rule.

Fill and density
----------------

The rows carry filler cells only (``sg13g2_fill_1`` to ``sg13g2_fill_8``), no
decap cells and no metal fill. Metal fill and the density rules are the
chip's, over the block's area too. The kit's density rules were not run on
the block. Its extra DRC rules found no marker on the layouts of releases
1.0, 1.2, 2.0, 2.2, 2.3 and 2.4 (``runs/extra-drc.rst``).

Spare cells
-----------

From release 2.2 on, the block carries 48 groups of 19 spare cells, 912
cells in all, for metal-only ECOs, so that a fix found at chip level or on
silicon changes only the metal and via masks. The specification (Spare
cells) gives what a group holds, how its inputs are tied and how the groups
are placed.
``spare_cells.txt`` in the hand-off gives each group's centre and region and
the units whose flip-flops lie within 250 um of it, by count, so it tells
which groups are nearest to the logic that a fix changes. It also lists every
spare cell with the tie cell that each of its inputs is on. ``make handoff``
writes it from the final DEF and fails if a group does not hold 19 cells or
a spare input is not on a tie cell. ``make spare-picture`` draws the layout
with the groups marked.

An ECO cuts each input of a spare cell that it uses from its tie net, and
connects the inputs and the output with new wires. A spare flip-flop also
gets its CLK from a nearby leaf net of the ``pix_clk`` or ``ahb_clk`` tree
and its RESET_B from that domain's reset net, since both are tied low until
then. Spare flip-flops are not on the scan chains, so one that an ECO brings
into use is not scanned.

The router draws signal and clock wires on Metal2 to Metal5 only, and reaches
the cells' Metal1 pins through Via1. An ECO with spare cells therefore cuts
and adds shapes on these layers alone:

================= ==================
layers            GDS layers
================= ==================
Metal2 to Metal5  10, 30, 50 and 67
Via1 to Via4      19, 29, 49 and 66
================= ==================

The base layers (active, poly and contacts), Metal1 inside the cells with
its follow-pin rails, the TopVia1 and TopMetal1 supply grid and the fill
cells stay as they are. A Via1 lands on a cell pin with a Metal1 pad, which
lies inside the pin's Metal1 on every spare type, so the merged Metal1 layer
does not change. In release 2.4, 242 of the 179,559 Via1 pads of the routed
wires reach outside the cell's Metal1, all on ``sg13g2_nand4_1`` pins, so an
ECO that routes a new wire to such a pin changes the Metal1 mask as well.
``mask_changes.txt`` shows it.

Release 2.3 was such an ECO on release 2.2 (``runs/eco2.rst``). It used 28
spares in 9 groups near the register file and the east end of the read
channel, and its mask change list showed changes on Metal2 to Metal5 and Via1
to Via4 alone. Release 2.4 carries that function in its sources and is laid
out again, so every one of its 912 spares is unused. A later ECO starts from
release 2.4's database.

Port timing of the views
------------------------

``make handoff-compare`` reads the LEF and each Liberty view on their own, the
block as one cell with each mode's port budgets, drivers and loads around it,
and compares every port with the routed block's own timing (netlist, SPEF and
the mode's SDC) at the same corner, both with the kit's Liberty. For each
input it compares the setup and hold times, and for each output the late and
early clock-to-output times, all against the clock edge at the block's pin.
A difference is optimistic where the view promises more margin than the block
has.

====== ====== ===================================== ============================
mode   corner most optimistic                       most pessimistic
====== ====== ===================================== ============================
func   slow   2.4 ps (ahb_hwdata[15] setup)         31.2 ps (coef_valid hold)
func   fast   1.2 ps (ahb_hwdata[2] setup)          14.1 ps (coef_valid hold)
shift  slow   2.4 ps (ahb_hrdata[13] early output)  31.2 ps (coef_valid hold)
shift  fast   1.2 ps (ahb_hwdata[2] setup)          14.1 ps (coef_valid hold)
====== ====== ===================================== ============================

The 100 MHz SDCs give the same differences on every port, since only the
period differs and every compared figure is taken against the clock edge at
the block's pin. No view is optimistic by more than 2.4 ps on any port. The
largest differences are on the hold times: ``coef_valid`` is pessimistic by
31.2 ps at the slow corner and 14.1 ps at the fast one, and ``ahb_hwdata`` by
up to 13.2 ps, so the chip loses that much margin and no more. ``pix_rst_n``
is bounded without clock latency and reaches synchronizers on both clocks, so
each view keeps an arc for each clock, and the comparison takes the largest
figure over its endpoints. In the functional mode ``scan_out`` is only bounded
without clock latency, which a Liberty arc cannot express, so it is compared
in scan shift alone.

Every input except ``ahb_clk`` and ``ahb_rst_n`` drives one buffer over less
than 20 um of wire, so its net inside the block is short and Liberty's lumped
pin capacitance describes it well. ``ahb_rst_n`` runs 204 um to five buffers
and still differs by less than 1 ps. On an earlier layout the pixel data
inputs ran 1.6 mm to their first cell (up to 0.28 pF), and the views then
differed by up to 72 ps on them (``runs/signoff-4.rst``).

The views are written from the kit's own cell Liberty, which gives each pin a
capacitance range. Written from the flow platform's older copy, which gives
one value, they were optimistic by up to 105 ps against the same block. A
view may be optimistic by 5 ps and pessimistic by 40 ps, and a port net over
0.1 pF may differ by 70 ps either way, or the target fails. It also fails
when the fast view is compared with the slow block (370 figures differ).

Record source
-------------

The block assumes that the chip's record source streams the records in ring
order, stripe after stripe, each complete before its stripe's rebuild
window closes (four line periods before the stripe is shown, 3,367 clocks at
90 Hz and 100 MHz, 3,157 at 120 Hz and 125 MHz, of which the rebuild takes
2,900). A record that is late costs its
own stripe, which passes uncorrected with UNDERRUN set, and nothing more if
the records behind it are in time. A record for a stripe that the panel has
already passed is dropped as fast as the loader takes its words, one a
clock, so a source that has fallen ``p`` stripes behind, for example after a
frame start in mid-frame, catches up after about ``p / (r - 1)`` stripe
periods, where ``r`` is the number of records that it delivers in one stripe
period. If frames keep restarting before the panel reaches a stripe that a
half holds, clearing ENABLE recovers. The specification gives the rule
(Passed stripes).

Releases
--------

Release 1.1 added three CTRL bits, BYPASS_R, BYPASS_G and BYPASS_B
(interface, Registers), as a functional ECO on the layout of release 1.0.
Software written for release 1.0 must write 0 to CTRL[4:2]. Release 1.2
carries the same function and ports, laid out again with 54 more clock gates
for power. Release 2.0 lays the same sources out again for a 125 MHz
``pix_clk``. Pins, pin order, outline and supply straps are those of release
1.0, and the LEF gives the same pins. The port budgets stay in nanoseconds,
so at 8 ns the chip's side of each pixel and coefficient port keeps the same
delay as before. Release 2.1 keeps the layout of release 2.0 and signs it
off at 100 MHz as well, so a 100 MHz chip takes the same views with the
100 MHz SDC, and measures each grade's power on its own panel lines.
Release 2.2 lays the sources of release 2.1 out again with 48 groups of
spare cells (Spare cells, above), in the same outline, pins, SRAM places
and power grid, and signs the new layout off at both grades.

Release 2.3 adds LOW_BYPASS (CTRL[5]) as a metal-only ECO on 28 spares of
release 2.2's layout. Software written for release 2.2 or earlier must write
0 to CTRL[5] on release 2.3 and later. Release 2.4 carries the same function
in its sources and is laid out again in the outline, pins, SRAM places, power
grid and spare groups of release 2.2. In release 2.4, UPDATE clears at the
``pix_clk`` edge that loads the band settings, so a write of 1 performed at
that edge arms the next frame start. Software that re-arms UPDATE at a frame
start should note that releases 2.2 and 2.3 lose such a write. What the chip
sees change:

=============================== ================ ================ ================ ================ ================ ================
item                            release 1.2      release 2.0      release 2.2,     release 2.2,     release 2.4,     release 2.4,
                                                                  125 MHz          100 MHz          125 MHz          100 MHz
=============================== ================ ================ ================ ================ ================ ================
``pix_clk``                     100 MHz          125 MHz          125 MHz          100 MHz          125 MHz          100 MHz
panel lines of the workload     90 Hz            112.5 Hz         120 Hz           90 Hz            120 Hz           90 Hz
power (typical, func, workload) 47.32 mW         59.60 mW         62.41 mW         47.59 mW         62.32 mW         47.54 mW
``pix_clk`` mean arrival        1.960 / 1.254 /  2.212 / 1.474 /  2.179 / 1.438 /  the same as at   1.955 / 1.273 /  the same as at
(slow / typical / fast)         0.850 ns         1.050 ns         1.015 ns         125 MHz          0.878 ns         125 MHz
register skew, port skew        381 ps, 261 ps   232 ps, 77 ps    223 ps, 68 ps    the same as at   190 ps, 73 ps    the same as at
                                                                                   125 MHz                           125 MHz
crossing bounds inside          10 ns            8 ns, 4 ns on    the same as 2.0  the same as 2.0  the same as 2.0  the same as 2.0
                                                 the request and
                                                 acknowledge
static IR drop                  0.067% (VSS)     0.072% (VSS)     0.056% (VDD)     0.043% (VDD)     0.066% (VDD)     0.050% (VDD)
views against the block,        3.4 / 35.2 ps    3.0 / 18.7 ps    3.5 / 35.2 ps    the same as at   2.4 / 31.2 ps    the same as at
optimistic / pessimistic                                                           125 MHz                           125 MHz
=============================== ================ ================ ================ ================ ================ ================

The release 1.2 figures come from its release run (``runs/release-1.2.rst``),
those of release 2.0 from ``runs/release-2.0.rst``, those of release 2.2
from ``runs/release-2.2.rst`` and those of release 2.4 from the runs named
at the top of these notes. ``runs/release-2.1.rst`` keeps the figures of
release 2.1, which signed release 2.0's layout off at both grades, and
``runs/release-2.3.rst`` those of release 2.3.

Refreshing these notes
----------------------

After a new layout, ``make views`` builds the views that ``make handoff``
collects, and ``make handoff handoff-check handoff-compare`` and
``make handoff-notes`` with the new sign-off report give the pin, supply,
antenna, scan and comparison tables and the sign-off figures above again.
The pins, straps and outline should not move with the same floorplan
scripts; the IR drop, power, insertion delays, skews, antenna figures, chain
lengths and the comparison will.
