Release 1.0
===========

Release 1.0 is commit ``b8b75b1``. Both runs below started from a clean
checkout of it, with ``build/`` a link to an empty folder, on this machine
with 15 cores, and ran one after the other.

``make signoff``
----------------

One command rebuilt synthesis, the floorplan, scan, placement, cloning, the
clock trees, routing, the fill and every view, drew the layout picture, ran
the floorplan check, the whole sign-off run and the project's own checks. It
took 40 minutes 34 seconds and exited 0::

  23 passed, 0 failed                      (floorplan check, layout after cloning)
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout

The record check compared its figures with ``runs/signoff.csv`` and passed
(28 of 28 items), and so did the goals of the locked limits (4 of 4), among
them the die area of 5,016,972 um2 against at most 5,017,000.
``make handoff handoff-check handoff-compare`` then ran on
the same build in 3 minutes 35 seconds: the hand-off SDC of each mode read at
both corners with nothing but the views, the copy with a bad line failed, and
no Liberty view differed from the routed block by more than 2.9 ps
optimistic or 33.7 ps pessimistic. The ``MANIFEST`` names the commit and a
clean work tree.

Release run
-----------

``signoff run signoff/niaouli_dmr.toml --release --out build/signoff_release``
then read the same build with the release bars. It took 33 minutes 39
seconds::

  PASS  record       28 of 28 items passed
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty and no check was left out by
``--only``. Its figures equal those of the run of ``make signoff`` (setup
+1.199 ns, hold +0.047 ns, 56.9 mW, mutants 97% and 100%).

Figures
-------

From the sign-off run of ``make signoff``; the release run gave the same.

=========================== ============ ============ ============
slack (ns)                  slow         typical      fast
=========================== ============ ============ ============
setup, func                 +1.199       +2.377       +3.041
setup, shift                +1.663       +4.834       +6.643
hold, func                  +0.294       +0.147       +0.047
hold, shift                 +0.267       +0.147       +0.047
setup, ``ahb_clk``, func    +7.555       +8.274       +8.660
hold, ``ahb_clk``, func     +0.405       +0.227       +0.137
setup, ``ahb_clk``, shift   +25.43       +27.01       +27.92
hold, ``ahb_clk``, shift    +0.267       +0.148       +0.076
=========================== ============ ============ ============

The first four rows are the worst over both clocks. The worst hold at the
fast corner, +0.047 ns, is a scan stitch between two flip-flops of a pixel
lane (``s3_product_high[7]`` to ``s3_product_low[18]``) in both modes, not a
port path; the worst port path in hold is ``scan_in[6]`` into ``u_ahb.hrdata``
in scan shift (+0.076 ns). The worst setup path is ``coef_valid`` into the
loader's ``ready`` register (+1.199 ns).

=================================== ==========================================
figure                              value
=================================== ==========================================
synthesized cells                   45,694 (7,477 flip-flops)
placed cells                        54,209, with trees, repair and antennas
standard-cell area                  915,074 um2
die, core                           3,167.64 x 1,583.82 um (5,016,972 um2),
                                    3,147.36 x 1,561.14 um
utilization                         56.3% after cloning (floorplan check),
                                    57.0% with the trees
power, sustained workload           56.9 mW (typical corner, func mode,
                                    activity of the workload run)
static IR drop                      0.038% of 1.2 V (ideal TopMetal1 pins)
clock skew, port skew               170 ps, 76 ps
pixel latency                       8 clocks on every pixel of every run
stripe rebuild                      2,880 clocks (REBUILD_MAX, workload run)
late records                        each costs its own stripe only (runs
                                    ``late_record`` and ``late_sync``)
coverage                            lines 99.7%, branches 98.8%
mutants                             97% (all), 100% (control)
crossings                           2,286, each under a listed scheme
DRC, LVS                            0 markers, LVS clean
=================================== ==========================================

Not run
-------

The kit's extra DRC rules are left out of both runs, as a release of over
10,000 cells does. They ran once on the same layout and found no marker
(``extra-drc.rst``). The kit's density rules were not run: the block carries
no metal fill, which is the chip's. The equivalence check of ``tools/`` was
run on the placed netlist only (in ``.ci/run``); the sign-off run compares
the routed netlist with the synthesized one and with the RTL. The bench does
not check scan or test mode, the SRAM BIST ports or a reset during scan
(``tb/README.rst``).
