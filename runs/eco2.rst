ECO of release 2.3: LOW_BYPASS on the spare cells
=================================================

Release 2.3 adds LOW_BYPASS, CTRL[5], as a metal-only ECO on the routed
database of release 2.2 (specification, Arithmetic, Release 2.3 and ECO
plan). ``make`` still rebuilds release 2.2's database unchanged, and the ECO
is a scripted stage on it in ``eco/``. The figures below come from the ECO
stages of the work build on release 2.2's final database, whose synthesized
netlist, DEF and GDS are those of the release, unless a line names the clean
``make signoff`` of ``runs/release-2.3.rst``.

The patch
---------

``eco/rtl.patch`` changes five RTL files by 53 lines. The register file gets
``low_bypass`` (CTRL[5], written with the other CTRL bits and read back), the
pixel path three stages of it beside the pixel, and each lane two ungated
flags, ``s4_low_clear`` (stage 3's bit and a band code of 0) and
``s5_low_clear``, which clears ``s6_delta`` beside the color bit. The RTL is
written as the spares build it, so that the equivalence check compares like
registers. ``eco/bench.patch`` changes the model and the bench: every CTRL
write of the old runs has bit 5 at 0 and the reference reads bit 5 back, and
the LOW_BYPASS cases run inside the ``levels`` and ``late_sync+color_bypass``
runs, so the bench keeps its twelve runs. The copy's model writes its own
cases, among them ``pixel_low_cases.hex``, and each run of the copy names the
copy's case folder.

Plan against what was built
---------------------------

=================================== ================================ =================================
item                                plan (specification)             built
=================================== ================================ =================================
flip-flops                          10 ``dfrbp_1``                   10, in 5 groups, two per group
gates                               4 mux2, 4 nand2, 6 nor2, 4 inv   the same
groups near the lanes               channel_5, channel_6, east_2,    channel_6, east_2, east_3,
                                    east_3                           band_5, band_6
groups near the register file       band_12, band_19, north_east_0   the same
longest new wire                    up to about 1 mm                 ``low_bypass_stage[3]`` to the
                                                                     three lanes' mux2 S, band_5 to
                                                                     east_2, about 900 um
new-path slack at 8 ns              estimates of 1.0 to 2.0 ns of    at least +2.98 ns setup, +0.092
                                    arrival against 7.2 ns           ns hold (below)
cells added, removed, moved,        0                                0 (sign-off frozen check)
resized
=================================== ================================ =================================

Spares used, by group and type (``eco_spares.tsv``, which also maps each RTL
register to its spare):

============== ======== ====== ======= ====== ====== =====================================
group          dfrbp_1  mux2   nand2   nor2   inv    function
============== ======== ====== ======= ====== ====== =====================================
band_12        2        1                            ``low_bypass`` and its load mux,
                                                     ``low_bypass_stage[1]``
band_19                         1       1            CTRL select term, test-mode hold
north_east_0                            2      1     read data bit 5
band_5         2        1               1            ``low_bypass_stage[2:3]``, lane 1
                                                     band code
channel_6                               1            lane 0 band code
east_2         2        1       1                    lane 0 flags and delta clear
band_6         2        1       1              1     lane 1 flags and delta clear, lane 2
                                                     mux
east_3         2                1       1      2     lane 2 flags, delta clear and band
                                                     code, lane 0 color bit
total          10       4       4       6      4     28 of 912 spares
============== ======== ====== ======= ====== ====== =====================================

The join points came from the locator's random simulation of release 2.2's
routed netlist (8,192 cycles, address bits drawn 1 in one cycle of sixteen):
three nets carry the CTRL write enable (``net5751``, ``net5752`` and the
complement ``_1249_``), two the CTRL select (``_0398_`` and its complement)
and fourteen the strobe or its complement. The connect step took
``net5751``, ``_0398_`` and ``net4095`` by distance and room, and the equivalence
check of the sign-off proved the result.

Clock leaves and resets
-----------------------

Each pair of flip-flops took one ``pix_clk`` leaf that the root drives
through buffers alone and whose loads are all flip-flop clock pins, within
150 um and with room for both (``make eco-leaves``, slow and fast arrival at
the leaf's sinks, hold the worst at their D and scan inputs):

========================== ========== ========= ========= ========= ========= ========
leaf                       sinks      mean slow skew slow mean fast skew fast hold
========================== ========== ========= ========= ========= ========= ========
``clknet_leaf_172``        5 → 7      2.114 →   0.000 →   0.927 →   0.000 →   0.161 →
                                      2.154     0.001     0.942     0.001     0.143
``clknet_leaf_177``        6 → 8      2.099 →   0.001 →   0.922 →   0.001 →   0.171 →
                                      2.135     0.002     0.936     0.002     0.092
``clknet_leaf_178``        3 → 5      2.078 →   0.000 →   0.914 →   0.000 →   0.161 →
                                      2.123     0.001     0.932     0.001     0.094
``clknet_leaf_219``        2 → 6      2.078 →   0.000 →   0.939 →   0.000 →   0.192 →
                                      2.148     0.001     0.967     0.001     0.096
========================== ========== ========= ========= ========= ========= ========

Times in ns, release 2.2 before the arrow. The added load delays each leaf by
36 to 70 ps at the slow corner and 14 to 28 ps at the fast one. Every reset
pin took the nearest net with room in the buffer tree below the pixel reset
synchronizer's test multiplexer, so the tester still drives it in test mode.

Changed nets and layers
-----------------------

The connect step touched 74 nets: the 28 spares' new nets, the tie nets that
their inputs left, the join nets, four leaves and the color bits whose loads
moved. The route step removed the wires of the 45 that had any, routed them
again with no overflow, no router violation and no antenna violation, and
left every other wire as it was (12,679 um of global route). The sign-off
frozen check of the release build counts 76 rerouted nets, the detailed
router having moved the wires of a few neighbours too, and finds no change of
base layers, pins or outline, and none on TopVia1, TopMetal1, TopVia2 or
TopMetal2 (72 nets on the first trial, before the test-mode nor2).

The mask change list (``make eco-mask-changes``, a view of the 2.3 hand-off)
compares the merged layers of the two GDS files:

============ =========== ======= ======= =======
layer        may change  changed removed added
============ =========== ======= ======= =======
Metal1 8/0   no          0       11      40
Via1 19/0    yes         51      11      40
Metal2 10/0  yes         182     223     316
Via2 29/0    yes         223     105     118
Metal3 30/0  yes         162     260     380
Via3 49/0    yes         116     24      92
Metal4 50/0  yes         109     87      290
Via4 66/0    yes         96      22      74
Metal5 67/0  yes         43      42      130
============ =========== ======= ======= =======

The other 24 layers and datatypes of the GDS, the base layers, the pin and
label datatypes, TopVia1 and TopMetal1 among them, show no change. On Metal1
the 40 new and 11 removed shapes are the landing pads of Via1, which lie
inside the cells' Metal1 pins, so the merged Metal1 layer, the mask, is the
same. The frozen check compares shapes net by net and would count those pads
as Metal1 changes, so its table freezes the layers above Metal5 and the mask
change list holds Metal1. In release 2.2, 442 of 180,424 Via1 pads reach
outside the cells' Metal1, all on ``sg13g2_nand4_1`` pins; no spare type has
such a pin, but an ECO that reroutes onto one would change Metal1, and the
list would then fail.

Timing of the new paths
-----------------------

The first route met every new path at both grades, so no closure step was
needed and the figures before and after closure are the same. Slack through
each used spare on the finished layout (``make eco-paths``, slow corner for
setup, fast for hold, ns):

====================================== ============ ============= ========
output                                 setup, 8 ns  setup, 10 ns  hold
====================================== ============ ============= ========
CTRL[5] load mux                       +2.981       +2.981        +0.218
read data bit 5, the four gates        +3.324       +3.324        +0.347
``low_bypass`` Q                       +6.031       +8.031        +0.218
test-mode nor2 into stage 1            +6.503       +8.503        +0.250
``low_bypass_stage[1]`` Q              +6.933       +8.933        +0.129
``low_bypass_stage[2]`` Q              +7.155       +9.155        +0.092
``low_bypass_stage[3]`` Q              +5.913       +7.913        +0.285
lane band code nor2 and mux2           +5.643       +7.643        +0.285
``s4_low_clear`` Q                     +7.142       +9.142        +0.094
``s5_low_clear`` Q_N and delta clear   +3.679       +5.679        +0.290
====================================== ============ ============= ========

Each row gives the worst of the spares that it names. The CTRL load and the
read data paths start in the AHB domain's holding registers and are held by
the crossing bound of one 8 ns pixel period at both grades, so their setup
slack does not change with the period. The tightest hold is on the
flip-flop to flip-flop wires of the pipelines, whose flip-flops share a
leaf, +0.092 ns against the block's worst of +0.044 ns.

Scan
----

The ten flip-flops are not on the scan chains, and the gates whose outputs
reach only them are not observed by scan either (``eco_not_scanned.txt``):
the CTRL[5] load mux, the test-mode nor2 and each lane's band-code nor2 and
mux2, 18 cells in all. In test mode the nor2 holds stage 1 at 0, so every
flag is 0 from the fifth clock on and the lanes' ``s6_delta`` logic is as
observable as in release 2.2. The read data bit 5 term still depends on the
unscanned ``low_bypass`` when a CTRL read is captured. The scan shift check
on the ECO's layout passes through all eight chains, whose lengths and order
are release 2.2's.

What failed on the way
----------------------

* The first leaf choice took each flip-flop pair's leaf on its own, so four
  flip-flops joined ``clknet_leaf_172`` and left it with 9 loads against the
  kit's limit of 8. The connect step now counts the loads that it has
  already given a leaf, and each pair takes a leaf with room for both. It was
  seen in the connect report of the trial, before any route.
* The first bench run under the sign-off command failed the ``levels`` run::

    ERROR at 246928.13 ns, cycle 30866: tests/cases/pixel_low_cases.hex holds only 0 cases

  The bench runs from the project's root, where ``tests/cases`` is release
  2.2's and has no LOW_BYPASS cases. The patched bench now reads every case
  file from the folder that ``+cases`` names, and the ECO's design file gives
  each run the copy's folder.
* With that plusarg in the run names, the power check found no workload
  (``power.workload is plusargs, or one of the bench's runs:
  test=workload,cases=cases, ...``). The design file now names each run as
  the release does.
* The record check refused both ECO configurations until their figures were
  recorded (``runs/signoff.csv has no row for niaouli_dmr_eco2``).
* A probe of the frozen check with Metal1 to Metal5 and their vias frozen
  failed on every touched net, Metal1 included, as above.

Not done
--------

The sign-off configurations leave the kit's extra DRC rules out, as for
every release since 2.0. They ran on the ECO's GDS apart from the sign-off
runs and found no marker (``extra-drc.rst``). Hold at the new pins was not
repaired with spare buffers, since none was below the release's worst. The
kit's density rules were not run.
