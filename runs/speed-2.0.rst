The 125 MHz speed grade
=======================

Release 2.0 moves ``pix_clk`` from 10 to 8 ns and keeps every other target of
release 1.2, the port budgets in nanoseconds included (the specification,
Speed grade). This record gives the analysis of release 1.2's layout at 8 ns,
the changes that it led to, their slack by path group before and after, the
power at 125 MHz and the tries that failed. All slack is sign-off slack at the
slow corner (1.08 V, 125 C) with 5% derates, from the sign-off command's own
extraction and timing.

Release 1.2 at 8 ns
-------------------

Release 1.2's routed layout (final DEF ``80cdbfac...``) was timed with the
8 ns constraints by ``signoff run signoff/niaouli_dmr.toml --only timing --out
build/signoff/speed_analysis``. Only setup at the slow corner in the
functional mode misses::

  FAIL  slack        40 of 42 items passed, 102 s
    fail setup/func/slow_1p08V_125C: -0.6315 ns (at least 0), ...g_half[1].g_band[0].u_sram.u_macro/A_DOUT[16]
         to u_correction.u_tile_buffer.capture_data[208]$_DFF_P_/D; 387 of 15917 endpoints miss, by 148.6 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.035603 ns (at least 0), u_registers.enable$_DFFE_PN0P__clone0/Q to coef_ready

================ ============ ============
scene            setup (ns)   hold (ns)
================ ============ ============
func, slow       -0.632       +0.260
func, typical    +0.804       +0.152
func, fast       +1.291       +0.045
shift, slow      +0.793       +0.234
shift, typical   +3.519       +0.129
shift, fast      +4.994       +0.045
================ ============ ============

``flow/slack_groups.py`` groups the endpoint slacks of that run by register
(data and scan data pins, and output ports)::

  16159 setup endpoints, worst -0.632 ns, 388 below 0

  slack (ns)        endpoints
   -0.75 to  -0.50      64  #######
   -0.50 to  -0.25     275  ############################
   -0.25 to  +0.00      49  #####
   +0.00 to  +0.25      30  ###
   +0.25 to  +0.50     133  ##############
   +0.50 to  +0.75     283  #############################
   +0.75 to  +1.00      63  #######
   +1.00 to  +1.25      20  ##
   +1.25 to  +1.50      37  ####
   +1.50 to  +1.75      90  #########
   +1.75 to  +2.00      86  #########
   2.00 and over     15029

=================================================== ======= ========= =========
group (worst start)                                 worst   registers below 0
=================================================== ======= ========= =========
tile capture registers (tile SRAM read data)        -0.632  384       384
token decoder ``allocated`` (``offset``)            -0.288  3         2
coefficient loader ``ready`` (``coef_valid``)       -0.078  1         1
``coef_ready`` output (``u_registers.enable``)      -0.036  port      1
coefficient loader ``accept_slot``, ``claimed``     +0.072  3         0
token decoder queue gates, ``occupancy``, queue     +0.115  408       0
lane settings gates (``pix_in_valid``)              +0.134  3         0
coefficient loader ``word_data`` (``coef_valid``)   +0.188  32        0
lane ``s2_distance`` (``s1_data``)                  +0.433  33        0
coefficient SRAM capture registers                  +0.498  104       0
lane ``s4_difference``                              +0.722  27        0
column transform ``offsets``                        +1.140  64        0
row transform products (dequantizer)                +1.239  20        0
pixel input register ``s1_data`` (``pix_in_data``)  +1.054  30        0
``pix_out_*`` outputs                               +2.5    port      0
=================================================== ======= ========= =========

Reading the paths:

* Tile SRAM reads. The 1024x64's clock-to-data time is 7.29 to 7.43 ns at
  the slow corner, 7.69 ns with the late derate on the worst path, and the
  capture register's setup time is 0.31 ns. In this layout the SRAM clock
  pin arrived 0.40 ns after its capture registers (2.30 against 1.90 ns),
  because the SRAM hangs one buffer below a leaf net and the capture
  registers sit behind a clock gate with a short tree. This group is the
  one that no placement can mend.
* Token decoder. The loop from the head offset through the row outcome to
  ``allocated`` must close in one clock. The netlist was synthesized for
  10 ns, and that synthesis named this loop (``offset`` to a queue entry's
  clock gate) as its latest path, met with 0.05 ns to spare by its own
  estimate of the layout.
* Coefficient stream. The 5.5 ns input and output budgets leave 2.2 ns.
  ``coef_valid`` passes the accept logic into ``ready``, ``accept_slot`` and
  ``claimed``, and ``coef_ready`` is the AND of ``ready`` and a copy of
  ENABLE.
* Coefficient SRAMs (512x64, 6.42 ns) keep 0.50 ns with the registers'
  clock, so they need no lead.
* Transform stages. Their worst group keeps 1.14 ns (column ``offsets``), the
  row products 1.24 ns. Synthesis cut them at about 6.5 ns.
* Pixel lanes. The worst lane stage keeps 0.43 ns (``s2_distance``). The
  latency of 8 clocks leaves a ninth stage free, which no group needs.
* Stripe select and settings fanout. Paths from the registers that the clone
  stage copies end with at least 0.72 ns (``s4_difference`` from the lanes'
  ``s3_index``), and the SRAM address and select inputs, which the stripe
  select reaches, keep 5.33 ns. The lane settings gates take their enable
  from ``pix_in_valid`` and keep 0.13 ns of the 4.0 ns input budget.

Choice for the tile SRAM reads
------------------------------

========================== ===================================================
option                     figures
========================== ===================================================
(a) tile SRAMs clocked     The read needs a lead of about 0.5 ns over the
early, as useful skew      capture registers, derates on the diverging clock
                           paths included (0.44 to 0.48 ns by the final
                           layout's slack). The SRAM inputs (address, data,
                           enables) have at least 5.33 ns of setup slack at
                           slow, and hold at the SRAM inputs and at the
                           capture registers only grows (0.14 ns into the
                           SRAM at fast; 2.67 ns of clock-to-data time at
                           fast against the capture registers). Cost: about
                           seven clock buffers, no RTL, no area.
(b) two-cycle read with a  The three reads of each SRAM in a group move to
multicycle path            every other clock and the capture takes the data
                           two clocks later, with a multicycle exception and
                           an assertion that no access follows a read before
                           its data is taken. The ports see no change, but
                           the prefetch and the capture enables change, and
                           their mutant and coverage figures must be earned
                           again.
(c) twelve 512x64 macros   6.42 ns reads, about 217,500 um2 more macro area
                           in the frozen outline (about 61% utilization with
                           this release's placed cells), six more clock pins,
                           new tile addressing and the pins of six more
                           macros in the read channel.
========================== ===================================================

Option (a) was chosen: it is the only one that leaves the RTL, the floorplan
and the bench's view of the block as they are, and the slack that it spends
is on the SRAM inputs, which have ten times what the lead takes. The lead is
built in ``flow/cts.tcl`` and checked there and at the finish stage
(``reports/cts_sram_clocks.txt``, ``reports/final_sram_clocks.txt``).

Changes
-------

1. Synthesis and placement at 8 ns (``60c1371``). Synthesis at 8 ns closes
   the token decoder loop, so neither the decoder nor the loader changed.
   The synthesized netlist has 41,979 cells against 43,716.
2. Tile SRAM clock lead (``2b76b38``). After the tree is built, the six tile
   SRAM clock pins get a branch of their own: a ``sg13g2_buf_16`` in the
   middle of the read channel and a ``sg13g2_buf_8`` beside each clock pin,
   driven from the tree net whose arrival plus the branch comes nearest to
   0.95 ns ahead of the capture registers' mean arrival. The flow stops on a
   placed lead outside 0.6 to 1.25 ns.
3. Limits repaired with the test controls free (``1a99842``), after the first
   whole sign-off of the new layout failed on slew (below).
4. Handshake bounds of 4 ns (review Y5), so that the access lengths of the
   specification hold at 100 MHz too.

Slack by path group
-------------------

Sign-off setup slack at the slow corner in the functional mode, for release
1.2's layout at 8 ns, the first layout of release 2.0 (``2b76b38``, run
``build/signoff/speed_t1``) and the final layout (``ac8b298`` with the 4 ns
handshake bounds, run ``build/signoff/speed_full2``).

=================================================== ======= ======= =======
group                                               1.2     first   final
=================================================== ======= ======= =======
tile capture registers (tile SRAM read data)        -0.632  +0.714  +0.554
token decoder ``allocated``                         -0.288  +0.934  +1.162
coefficient loader ``ready`` (``coef_valid``)       -0.078  +0.335  +0.378
``coef_ready`` output                               -0.036  +0.787  +0.870
coefficient loader ``word_data`` (``coef_valid``)   +0.188  +0.765  +0.427
token decoder queue                                 +0.151  +0.925  +1.040
lane settings gates (``pix_in_valid``)              +0.134  +1.147  +0.861
lane ``s2_distance``                                +0.433  +0.783  +0.928
coefficient SRAM capture registers                  +0.498  +0.465  +0.470
column transform ``offsets``                        +1.140  +1.109  +1.454
pixel input register ``s1_data``                    +1.054  +1.148  +1.197
``pix_out_data`` outputs                            +2.5    +2.541  +2.581
all of ``pix_clk``, setup                           -0.632  +0.335  +0.378
=================================================== ======= ======= =======

The final layout's histogram::

  16161 setup endpoints, worst +0.378 ns, 0 below 0

  slack (ns)        endpoints
   +0.25 to  +0.50      15  ##
   +0.50 to  +0.75     511  ####################################################
   +0.75 to  +1.00      10  #
   +1.00 to  +1.25      34  ####
   +1.25 to  +1.50     102  ###########
   +1.50 to  +1.75     248  #########################
   +1.75 to  +2.00     227  #######################
   2.00 and over     15014

The lead of each tile SRAM over its capture registers, on the final
layout's extracted routes as the finish stage reports it (slow corner, late
arrivals)::

  u_correction.u_tile_buffer.g_half[0].g_band[0].u_sram.u_macro clock 1.063 ns  lead +1.063 ns
  u_correction.u_tile_buffer.g_half[0].g_band[1].u_sram.u_macro clock 1.022 ns  lead +1.119 ns
  u_correction.u_tile_buffer.g_half[0].g_band[2].u_sram.u_macro clock 1.070 ns  lead +1.026 ns
  u_correction.u_tile_buffer.g_half[1].g_band[0].u_sram.u_macro clock 1.064 ns  lead +1.072 ns
  u_correction.u_tile_buffer.g_half[1].g_band[1].u_sram.u_macro clock 1.025 ns  lead +1.044 ns
  u_correction.u_tile_buffer.g_half[1].g_band[2].u_sram.u_macro clock 1.069 ns  lead +1.040 ns
  u_rebuild.u_loader.g_slot[0].u_sram.u_macro                    clock 2.009 ns  lead +0.069 ns
  u_rebuild.u_loader.g_slot[1].u_sram.u_macro                    clock 2.010 ns  lead +0.076 ns

The branch is driven from the tree's first buffer after the root
(``clkbuf_0_pix_clk``, 0.22 ns at placement), 2.3 mm from the channel, which
was the only net early enough (see the first try below).

Clock tree
----------

From the clocks check of the sign-off runs (slow corner unless noted). The
register skew and the port skew are the sign-off command's figures over the
registers, SRAMs left out.

=============================== ============= ============= =============
figure                          release 1.2   2.0 first     2.0 final
=============================== ============= ============= =============
``pix_clk`` mean arrival        1.960 ns      2.148 ns      2.212 ns
register skew                   381 ps        204 ps        232 ps
port register skew              261 ps        115 ps        77 ps
clock-pin slew (typical)        102.8 ps      102.8 ps      121.9 ps
tile SRAM lead                  -0.40 ns      1.17 to 1.23  1.03 to 1.12
=============================== ============= ============= =============

The tree builder balanced the gated branches against the ungated ones
better than in release 1.2 with the same settings, so nothing was added for
it: the skew that remains on purpose is the tile SRAMs' lead. The largest
clock-pin slew, 121.9 ps at ``s3_value[9]`` of lane 0, is within the
150 ps of sign-off.

Power at 125 MHz
----------------

Sign-off power at the typical corner over the whole sustained workload, in
mW. Release 1.2's figures come from its release run at 100 MHz and are also
given scaled by the clock. The workload's lines are 841.75 clocks at both
periods, a 112.5 Hz panel at 125 MHz.

=============== ============= ============= ============= =============
kind            1.2, 100 MHz  1.2 x 1.25    2.0 first     2.0 final
=============== ============= ============= ============= =============
clock tree      6.49          8.12          8.24          8.81
flip-flops      16.89         21.11         21.07         21.14
logic           7.59          9.49          9.30          9.22
SRAMs           16.35         20.43         20.43         20.43
total           47.32         59.15         59.05         59.60
=============== ============= ============= ============= =============

The final layout draws 59.60 mW against the goal of 63.7 mW. Its tree draws
0.69 mW more than release 1.2's scaled, from the tile SRAM branch, whose
trunk wire runs 2.3 mm from the tree's first level to the read channel, and
from the deeper tree (2.21 against 1.96 ns). Logic draws 0.27 mW less,
because synthesis at 8 ns gave 41,979 cells against 43,716.

Tries that failed
-----------------

* One tap for each tile SRAM. The first tree stage hung each tile SRAM on
  the tree net nearest to it whose estimated arrival came closest to the
  aim. The nets beside the SRAMs arrive 0.75 to 0.97 ns after the source
  and the capture registers 1.74 ns, so with the SRAM's own buffer the
  placed leads were 0.55 to 0.87 ns, and three of six fell below the floor
  of 0.6 ns (0.593, 0.581 ns, then 0.545 and 0.564 ns after a second pass
  from the measured buffer delay). The search also took another SRAM's new
  buffer as a tap once, and two SRAMs onto one net of eight loads, over the
  fanout limit. Each stopped the flow at the tree stage. One branch for all
  six from an early net replaced it.
* Scan enable slew. The first layout with the lead passed every timing
  check of ``signoff run ... --only timing`` but electrical::

    FAIL  electrical   17 of 19 items passed, 98 s
      fail slew/func/slow_1p08V_125C: 11 pins over; worst
        u_correction.u_pixel_path.u_prefetch.g_band[0].g_color[2].u_next_gate.u_cell/SCE 3.099 ns (at most 2.507)

  Synthesis drives the clock gates' SCE pins through two inverters from
  ``scan_en``. Case analysis holds ``scan_en`` in both modes, so the timer
  gives those nets no slew, and the tree stage's repair sized the inverters
  down from ``sg13g2_inv_4`` to ``sg13g2_inv_1``. Every repair of limits now
  runs with ``scan_en`` and ``test_mode`` free of their case analysis, and
  electrical passed on every later layout.
