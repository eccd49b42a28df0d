Release 2.0
===========

Release 2.0 is commit ``ecbec56``. The runs below started from a clean
checkout of it, with ``build/`` a link to an empty folder, on this machine
with 15 cores. Its RTL is that of release 1.2, laid out again for a 125 MHz
``pix_clk`` (``speed-2.0.rst``).

``make signoff``
----------------

One command synthesized the RTL, laid it out to GDS with every view, ran the
whole sign-off and the project's own checks. It took 41 minutes 1 second and
exited 0::

  23 passed, 0 failed                      (floorplan check)
  PASS  bench        16 of 16 items passed
  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       31 of 31 items passed
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS scan_shift: 8 chains at 40 ns per bit
  PASS reset_x: 403 pixel and 201 AHB samples
  PASS top_metal2: 0 shapes on layer 134 (datatypes present: none) in 353 cells
  PASS fanout: largest 24 sinks at ...g_lane\[0\].u_lane.s2_distance\[6\]$_DFF_P_, limit 24, 0 of 7605 registers over it
  PASS gate_duty: 96 gates within the 15 limits of the specification
  PASS gate_duty_held_open: capture, write-data and lane stage gates held open pass the bench and fail here
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout check-gate-duty

The power goal (``power_mw`` at most 63.7) passed with 59.597 mW. The bench
ran at the 8 ns of ``design.json`` and took 40 s for all runs under the
sign-off command, which notes that over 40 s slows gatesim and mutants. Its
final DEF and netlist have the same SHA-256 (``a0ab4f679d2857b1...`` and
``448d4cdfcae95991...``) as the layout of the run ``speed_full2`` in
``speed-2.0.rst`` and of the extra DRC run below.

Release run
-----------

``signoff run signoff/niaouli_dmr.toml --release --out build/signoff_release``
then read the same build with the release bars. It took 25 minutes 9
seconds::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 141 of 25206 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        5 of 5 items passed
  PASS  record       31 of 31 items passed
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` holds no row, the project keeps no
``tb/pending``, and no check was left out by ``--only``. Its figures equal
those of the ``make signoff`` run.

Hand-off
--------

``make handoff handoff-check handoff-compare`` on the same build took 2
minutes 1 second::

  niaouli_dmr release 2.0 hand-off
  commit ecbec563aa4e98c06806e7084ff471d6c81d6524
  work tree clean
  PASS sdc: niaouli_dmr_func.sdc at slow, 2 clocks, worst setup 0.335 ns, worst hold 0.222 ns
  PASS sdc: niaouli_dmr_func.sdc at fast, 2 clocks, worst setup 1.379 ns, worst hold 0.047 ns
  PASS sdc: niaouli_dmr_shift.sdc at slow, 2 clocks, worst setup 1.157 ns, worst hold 0.222 ns
  PASS sdc: niaouli_dmr_shift.sdc at fast, 2 clocks, worst setup 3.681 ns, worst hold 0.047 ns
  PASS sdc_bad_line: the copy that names a missing port fails
  PASS compare: no view optimistic by more than 5 ps or pessimistic by more than 40 ps, and ports on nets over 0.1 pF within 70 ps
  PASS compare_swapped: the fast view against the slow block fails on 368 figures

The Liberty views and SDC are those of the 125 MHz constraints. No view
differs from the routed block by more than 3.0 ps optimistic or 18.7 ps
pessimistic (``coef_valid`` hold at the slow corner). The hand-off SPEF
comes from the finish stage's extraction, not from the sign-off command's,
and the SDC read on it gives setup 43 ps below the sign-off figure (0.335
against 0.378 ns). The integration
notes (``doc/integration.rst``) carry this layout's figures.

Kit's extra DRC rules
---------------------

The kit's extra rules ran once on the same layout, from copies of its GDS and
DEF, in 80 minutes, and found no marker in any of the nine reports
(``extra-drc.rst``).

Figures
-------

From the release run, against the release run of 1.2 (``release-1.2.rst``).
Slack in ns, at the slow, typical and fast corners.

============ ======= ======= ======= ======= ======= =======
slack (ns)   1.2, 100 MHz            2.0, 125 MHz
------------ ----------------------- -----------------------
check        slow    typical fast    slow    typical fast
============ ======= ======= ======= ======= ======= =======
setup func   +1.368  +2.804  +3.291  +0.378  +1.044  +1.432
setup shift  +2.793  +5.519  +6.994  +1.029  +3.524  +3.687
hold func    +0.260  +0.152  +0.045  +0.252  +0.148  +0.048
hold shift   +0.234  +0.129  +0.045  +0.252  +0.148  +0.048
============ ======= ======= ======= ======= ======= =======

The setup in shift is the bound on ``pix_rst_n``, which in test mode reaches
every flip-flop of the pixel domain, 8 ns in release 2.0 against 10 ns.

Port budgets, as the worst setup slack at the slow corner and hold slack at
the fast corner of the paths from or to each port group in the functional
mode (ns):

=================== ======== ============ ============ ============ ============
ports               budget   setup 1.2    setup 2.0    hold 1.2     hold 2.0
=================== ======== ============ ============ ============ ============
``pix_in_*``        4.0      +2.134       +0.861       +0.167       +0.230
``pix_out_*``       4.5      +4.552       +2.581       +0.147       +0.131
``coef_*`` in       5.5      +1.922       +0.378       +0.085       +0.079
``coef_ready``      5.5      +1.964       +0.870       +0.507       +0.377
``ahb_h*`` in       10       +7.915       +7.547       +0.085       +0.076
``ahb_h*`` out      10       +8.594       +8.359       +0.144       +0.149
=================== ======== ============ ============ ============ ============

The ``pix_in_*`` setup is that of ``pix_in_valid`` into the lane settings
gates (the specification, Timing budgets), and the ``ahb_h*`` input hold that
of ``ahb_rst_n``. Clock figures of the ``pix_clk`` tree at the slow corner:

============================ ============= =============
figure                       1.2           2.0
============================ ============= =============
mean arrival (slow)          1.960 ns      2.212 ns
mean arrival (fast)          0.850 ns      1.050 ns
register skew                381 ps        232 ps
port register skew           261 ps        77 ps
clock-pin slew (typical)     102.8 ps      121.9 ps
tile SRAM lead               none          1.03 to 1.12 ns
============================ ============= =============

Power is 59.60 mW against 47.32 mW at 100 MHz (clock tree 8.81 mW, flip-flops
21.14, logic 9.22, SRAMs 20.43), on the workload's lines of 841.75 clocks.
The static IR drop is 0.072% (VSS), and DRC, LVS and antennas are clean.
Synthesis gives 41,979 cells and 7,501 flip-flops, and the placed cell area
is 0.884 mm2. Mutants reached 100% (30 of 30, two proved equivalent and two
set aside and redrawn) and 100% in control logic (20 of 20, one set aside),
and coverage 99.7% of lines (1,056 of 1,059) and 98.8% of branches (474 of
480). The rtl check proved 25,065 of 25,206 compare points in the release run, and
141 rest on 20,000 random cycles, starting with the lanes' stage-3 product
bits (216 in the ``make signoff`` run).

Landing check
-------------

``.ci/run`` on a clean clone of ``ec66668`` (the release record, whose
code is that of ``ecbec56`` apart from a refactor of ``flow/cts.tcl`` that
gives the same final DEF and netlist), with only ``PATH`` set and an empty
``HOME``, passed in 10 minutes 4 seconds. Beside the sign-off command's
lock, design, bench, coverage and mutants at 8 ns and the flow through
placement, it runs the clock-gate duty check at 8 ns and, last, the whole
bench at 10 ns for 100 MHz products::

  SIGNOFF PARTIAL niaouli_dmr (not signed off): 5 passed; not run: gatesim, size, ...
  PASS gate_duty: 96 gates within the 15 limits of the specification
  all runs at 10 ns: 27.38 s

Not run or not met
------------------

* A workload with the 789 and 790 clock lines of 120 Hz is not in the locked
  bench, so the 120 Hz rate rests on clock counts (the specification, Speed
  grade), and power at 120 Hz is an estimate.
* No sign-off run at 10 ns was made on this layout for 100 MHz products.
* Mutants and coverage ran at 8 ns only. The whole bench also runs at 10 ns
  in the landing check.
* The kit's density rules were not run on the block.
