Release 1.2
===========

Release 1.2 is commit ``c0faeb3``. The runs below started from a clean
checkout of it, with ``build/`` a link to an empty folder, on this machine
with 15 cores.

``make signoff``
----------------

One command synthesized the RTL, laid it out to GDS with every view, ran the
whole sign-off and the project's own checks. It took 42 minutes 43 seconds
and exited 0::

  23 passed, 0 failed                      (floorplan check)
  PASS  power        4 of 4 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       31 of 31 items passed
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS gate_duty: 96 gates within the 15 limits of the specification
  PASS gate_duty_held_open: capture, write-data and lane stage gates held open pass the bench and fail here
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout check-gate-duty

The power goal (``power_mw`` at most 51.0) passed with 47.317 mW. The floorplan
check's copy with a pin on the wrong edge failed, as it must. The scan check
shifted every chain of the routed netlist, and the reset check saw no unknown
control output. Its final DEF and netlist have the same SHA-256 as those of
the layout on which the kit's extra DRC rules ran (``extra-drc.rst``).

Release run
-----------

``signoff run signoff/niaouli_dmr.toml --release --out build/signoff_release``
then read the same build with the release bars. It took 25 minutes 10
seconds::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 143 of 25203 compare points rest on 20000 random cycles
  PASS  goals        5 of 5 items passed
  PASS  record       31 of 31 items passed
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` holds no row, the project keeps no
``tb/pending``, and no check was left out by ``--only``. Its figures equal
those of the ``make signoff`` run. Mutants reached 100% (30 of 30 drawn over
all modules, with two proved equivalent and two set aside and redrawn) and
100% in control logic (20 of 20), and coverage 99.7% of lines and 98.8% of
branches. The 143 compare points of the rtl check that rest on random cycles
start with the lanes' stage-3 product bits (``s3_product_high``). The other
25,060 are proved.

Hand-off
--------

``make handoff handoff-check handoff-compare`` on the same build took 2
minutes 50 seconds::

  niaouli_dmr release 1.2 hand-off
  commit c0faeb3220f7d85ce21ec1cbd37838565fe2e284
  work tree clean
  PASS sdc: niaouli_dmr_func.sdc at slow, 2 clocks, worst setup 1.331 ns, worst hold 0.246 ns
  PASS sdc: niaouli_dmr_func.sdc at fast, 2 clocks, worst setup 3.233 ns, worst hold 0.063 ns
  PASS sdc: niaouli_dmr_shift.sdc at slow, 2 clocks, worst setup 2.914 ns, worst hold 0.216 ns
  PASS sdc: niaouli_dmr_shift.sdc at fast, 2 clocks, worst setup 6.982 ns, worst hold 0.056 ns
  PASS sdc_bad_line: the copy that names a missing port fails
  PASS compare: no view optimistic by more than 5 ps or pessimistic by more than 40 ps, and ports on nets over 0.1 pF within 70 ps
  PASS compare_swapped: the fast view against the slow block fails on 367 figures

No view differs from the routed block by more than 3.4 ps optimistic or
35.2 ps pessimistic (``coef_valid`` hold at the slow corner). The comparison
takes a port bounded by ``set_max_delay`` at its largest figure over all its
endpoints since commit ``50c1226``: with the least-slack path alone,
``pix_rst_n`` was compared at a ``pix_clk`` synchronizer in the block and at an
``ahb_clk`` one in the view, and the hand-off of an earlier layout of this
release failed on it by 1,284 ps.

Landing check
-------------

``.ci/run`` on a clean clone of ``ba76088`` (the release record, whose code is
that of ``c0faeb3``), with only ``PATH`` set and an empty ``HOME``, passed in
6 minutes 39 seconds. Beside the sign-off command's lock, design, bench,
coverage and mutants and the flow through placement, it now runs the
clock-gate duty check and its held-open copy::

  PASS gate_duty: 96 gates within the 15 limits of the specification
  PASS gate_duty_held_open: capture, write-data and lane stage gates held open pass the bench and fail here

Figures
-------

From the release run, against the release run of 1.1 (``release-1.1.rst``).
The power record, with the runs that led here, is ``power-1.2.rst``.

============ ======= ======= ======= ======= ======= =======
slack (ns)   1.1                     1.2
------------ ----------------------- -----------------------
check        slow    typical fast    slow    typical fast
============ ======= ======= ======= ======= ======= =======
setup func   +1.198  +2.376  +3.040  +1.368  +2.804  +3.291
setup shift  +1.581  +4.787  +6.617  +2.793  +5.519  +6.994
hold func    +0.295  +0.147  +0.049  +0.260  +0.152  +0.045
hold shift   +0.267  +0.147  +0.049  +0.234  +0.129  +0.045
============ ======= ======= ======= ======= ======= =======

Power is 47.32 mW against 56.96 mW (sequential 16.9 mW, SRAMs 16.3, clock
6.5, combinational 7.6). The static IR drop is 0.067%, and DRC, LVS and
antennas are clean. Synthesis gives 43,716 cells and 7,501 flip-flops, and
the placed cell area is 0.903 mm2, a utilization of 56.7%.
