Power recovery of release 1.2
=============================

Release 1.1 drew 56.96 mW in the sustained workload, and release 1.2 has to
come in at or below 51.0 mW with the same function, ports and constraints.
Every figure here is the sign-off power check on a routed layout: typical
corner, functional mode, extracted parasitics, activity of the whole
``+test=workload`` run (1,126,414 ``pix_clk`` cycles) simulated on the final
netlist. Glitches are not counted.

Runs
----

====== ================================================== ========= ==================================
run    layout                                             power     command
====== ================================================== ========= ==================================
P0     release 1.1 folded into the sources, laid out      56.69 mW  ``signoff run ... --only power``
       again (commit ``3a4bf0b``)
P1     the 54 gates, before the flow placed the gates     47.46 mW  ``signoff run ... --only power``
       among their flip-flops and kept the SRAM clocks
       off leaves that feed gates
P2     clean ``make signoff`` of ``54d8187``, with the    47.37 mW  whole sign-off, SIGNOFF PASS
       pins placed again by the pin placer
P3     release 1.2, with the pins of release 1.1          47.32 mW  whole sign-off, SIGNOFF PASS
====== ================================================== ========= ==================================

The fold alone came out 0.27 mW below the ECO layout of release 1.1. P3 is 9.38 mW
(16.5 %) below P0 and 9.64 mW below release 1.1.

Where the power went
--------------------

``checks/power_table.py --instances`` groups ``power/instances.tsv`` by unit
and by kind. Before (P0) and after (P3), in mW:

==================== ============= =========== =========== ============= =========== =============
unit                 flip-flops    gates       tree        SRAMs         logic       total
==================== ============= =========== =========== ============= =========== =============
coefficient loader   1.07 / 1.08   --          --          1.94 / 1.94   0.04 / 0.03 3.06 / 3.05
token decoder        2.37 / 1.28   0.00 / 0.01 --          --            0.21 / 0.14 2.58 / 1.44
dequantizer          1.12 / 1.09   0.01 / 0.01 --          --            0.19 / 0.20 1.31 / 1.30
row transform        3.40 / 3.38   0.01 / 0.01 --          --            0.75 / 0.78 4.17 / 4.18
transpose buffer     2.16 / 2.15   0.02 / 0.02 --          --            0.06 / 0.06 2.24 / 2.23
column transform     1.96 / 1.95   0.01 / 0.01 --          --            3.70 / 3.75 5.66 / 5.71
tile writer          0.44 / 0.43   0.01 / 0.01 --          --            0.02 / 0.02 0.46 / 0.46
tile buffer          2.50 / 1.01   0.00 / 0.02 --          14.40 / 14.40 0.02 / 0.02 16.93 / 15.45
prefetch and staging 4.37 / 1.19   0.00 / 0.04 --          --            --          4.37 / 1.24
pixel lanes          3.37 / 1.88   0.00 / 0.07 --          --            0.01 / 0.00 3.37 / 1.95
pixel path control   0.71 / 0.70   --          --          --            0.81 / 0.56 1.52 / 1.25
half control         0.29 / 0.29   --          --          --            0.01 / 0.01 0.29 / 0.29
register file        0.48 / 0.22   0.04 / 0.04 --          --            --          0.51 / 0.25
AHB slave            0.23 / 0.23   --          --          --            --          0.23 / 0.23
top level            --            --          --          --            2.07 / 1.99 2.07 / 1.99
clock tree           --            --          7.89 / 6.25 --            --          7.89 / 6.25
total                24.47 / 16.89 0.09 / 0.24 7.89 / 6.25 16.35 / 16.35 7.89 / 7.59 56.69 / 47.32
==================== ============= =========== =========== ============= =========== =============

Synthesis names each logic cell after the module that it was flattened
into, so the lanes' logic counts under the pixel path's control. Its fall
from 0.81 to 0.56 mW is the lanes' arithmetic no longer computing on blanking
data.

Each change
-----------

The flip-flop power of each gated group, P0 against P3, beside what the
Power section of the specification expected for the group (flip-flops, tree
and gates together):

============================ ========== ============== ======== ========
group                        flip-flops P0 / P3 (mW)   saved    expected
============================ ========== ============== ======== ========
next-group staging           576        1.97 / 0.50    1.47     2.2
current-group staging        576        1.98 / 0.27    1.71     2.2
tile capture registers       384        1.49 / 0.39    1.10     1.5
token decoder queue          400        1.47 / 0.39    1.08     1.6
lane and staged settings     248        1.05 / 0.00    1.04     1.2
tile write data              192        0.70 / 0.28    0.42     0.6
pixel lane stages 2 to 7     498        2.57 / 1.87    0.70     0.8
flip-flops, all groups       2,874      11.23 / 3.70   7.53
clock tree                                             1.64
lanes' logic                                           0.25
54 new gates                                           -0.15
everything else                                        0.11
total                                                  9.38     10.1
============================ ========== ============== ======== ========

The flip-flops saved 7.53 mW and the tree 1.64 mW, close to the 10.1 mW that
the plan expected in all, but spread differently. The plan took a shut
flip-flop to draw what the quantization tables do (0.02 uW), whose data input
holds. A next-group staging flip-flop in P3 still draws 0.86 uW, almost all
internal power: its clock pin rises in 9 % of the cycles, and its data input,
which the capture bus drives, toggles in 13 % of them whether or not the
clock comes (``activity/activity.tcl`` of P3). The staging, capture and queue
groups therefore kept more than expected, while the tree gave a little more
than 0.8 uW a sink, because the buffers below each gate now switch only with
it.

The gates' enables were measured on the RTL over the same workload
(``make check-gate-duty``): 0.0915 for the staging words, 0.137 for the tile
capture registers, 0.120 to 0.134 for the queue entries, 0.276 for the write
data, 0.732 for the lane stages, and 0 for the settings, whose writes open the
gates a few times in the run.

Cost in timing and area
-----------------------

Slack of the sign-off runs, in ns (func / shift), against P0 and the release
run of release 1.1:

================ ======================= ======================= =======================
figure           release 1.1             P0 (folded, no gates)   P3 (release 1.2)
================ ======================= ======================= =======================
setup, slow      +1.198 / +1.581         +1.562 / +3.107         +1.368 / +2.793
setup, typical   +2.376 / +4.787         +2.764 / +5.677         +2.804 / +5.519
setup, fast      +3.040 / +6.617         +3.237 / +7.158         +3.291 / +6.994
hold, slow       +0.295 / +0.267         +0.310 / +0.221         +0.260 / +0.234
hold, typical    +0.147 / +0.147         +0.161 / +0.123         +0.152 / +0.129
hold, fast       +0.049 / +0.049         +0.062 / +0.060         +0.045 / +0.045
``pix_clk``      1.871 ns slow,          1.774 / 1.171 /         1.960 / 1.254 /
arrival          0.800 ns fast           0.819 ns                0.850 ns
register skew    184 ps                  176 ps                  381 ps
port skew        78 ps                   105 ps                  261 ps
================ ======================= ======================= =======================

Against the same flow without gates (P0), the gates cost 0.19 ns of setup in
the functional mode and 0.31 ns in the shift mode at the slow corner, and
17 ps of hold at the fast corner. The worst setup path is still a tile SRAM
read into its capture register, and the worst hold runs from a gated
transpose bank flip-flop to a column select flip-flop
(``u_rebuild.u_transpose.bank[167]`` to ``g_lane[3].select[4]``). The tree is one gate deeper on the gated branches, so the mean arrival
at the port registers rose by 0.19 ns at the slow corner (the port budgets
count from it and all pass) and the register skew from 176 to 381 ps. The
largest distance of a port register from the mean arrival is 261 ps at the
slow corner (``u_correction.u_pixel_path.s1_data[16]``, 0.26 ns late, against
a bar of 0.5 ns); the register is not gated, but its leaf lies deeper in the
rebuilt tree. Against release 1.1 every slack is higher except the fast
corner's hold, 4 ps lower. With the enable multiplexers gone, synthesis gives
43,716 cells against 45,813, and the placed cell area fell from 0.917 to
0.903 mm2.

What failed on the way
----------------------

* The first gated layout stopped at global route with 0.535 ns of setup
  missing in the shift mode: scan chain 5 ended on
  ``u_registers.access_read_data[2]`` and chain 6 on ``u_ahb.access_address[7]``,
  holding registers of the register-access handshake, whose 10 ns bound
  towards the other clock then also covered the ``scan_out`` port with its
  10 ns budget. No constraint was changed. The stitch now moves such a
  register away from a chain's end, as it already did for a synchronizer's
  first stage (``flow/scan.tcl``).
* The next try stopped on a global route one track over the adjusted
  capacity at one edge below coefficient SRAM 0 (Metal5, 23 of 22 tracks),
  where the router reported that the edge still had free tracks. The flow now
  accepts an overflow only of that kind and leaves it to the detailed router,
  whose violation count must be 0 (it was).
* That layout (P1) met timing, but its ``pix_clk`` skew read 919 ps in the
  flow: the SRAM clock pins had been hung on buffers that fed clock gates,
  1.14 ns into the tree, because the leaf search took a gate for a register.
  It now takes only flip-flop clock pins, and the gates are moved to the
  centre of their flip-flops before the tree is built.
* The first clean ``make signoff`` of the layout that followed (P2, commit
  ``306b144``) failed only its record check, against release 1.0's figures
  in ``runs/signoff.csv``. With the figures recorded, the clean ``make
  signoff`` of ``54d8187`` passed, but its LEF showed the
  AHB, test and scan pins on the north-east edge in another order than in
  release 1.1 (``ahb_hwdata`` had moved from 2,454 um to 2,615 um, ``scan_in``
  from 2,495 um to 2,481 um), because the pin placer chose them again for the
  gated netlist. The floorplan now places every signal pin from
  ``flow/pins.tsv``, which ``flow/pin_table.py`` wrote from release 1.1's
  final DEF, and the layout, its sign-off and the release runs were made
  again. Its final DEF places every signal pin as release 1.1 did.

No power change failed: the first set of gates met the goal, so no second or
third attempt was needed.

Not checked
-----------

The activity comes from a simulation without cell delays, so glitch power
is not counted in any of these figures. The lanes' share of the saving rests
on the testbench's blanking data, which is random while ``pix_in_valid`` is
low. A source that holds its data in blanking would save less there.
