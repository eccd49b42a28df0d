Testbench at 8 and 10 ns pixel clocks
=====================================

The next speed grade runs ``pix_clk`` at 8 ns with ``ahb_clk`` still at
20 ns, and its testbench must serve both periods before any RTL changes. These
runs took release 1.2's RTL and layout unchanged and a new bench, on this
machine with 15 cores.

What failed
-----------

With ``+period_ns=8`` the bench of release 1.2 (``56a012f``) passed eleven of
its twelve runs. ``deadline`` stopped at cycle 238,296::

  ERROR ... bench: ENABLE low cannot be planned at column 323 of line 305

The bench learnt the delay from a CTRL write's address phase to the first
pixel that sees it once, at one phase of the clocks, and planned every later
write with it. At 10 ns every AHB edge has the same phase against the pixel
clock, but at 8 ns the edges fall every 2.5 pixel clocks, so the delay
alternates between two values and some columns cannot be reached at all. The
access length check (five to seven cycles with ``HREADYOUT`` low) ran only at
exactly 10 ns and was skipped at any other period.

Fix
---

The specification now gives the access edge by edge (Register access, Access
timing): the request one ``ahb_clk`` cycle after the address phase a0, the
access performed at the third ``pix_clk`` edge p3 after the request, the first
pixel that sees a new CTRL value at p3 + ``Tp``, ``HREADYOUT`` at the third
``ahb_clk`` edge after p3, and the ERROR cases. From that it derives the access
length, 5 to 7 cycles at 100 MHz and 4 to 7 at 125 MHz. It also states that one
CTRL write switches ENABLE and the bypass bits for the same pixel.

The bench now follows every access through those edges from the two periods
and the AHB clock phase. It plans each timed write from the rule, moves a line
by up to three idle clocks so that the chosen column is reached, and where a
line cannot move, takes the nearest reachable cycle and says so in its log
(``deadline`` at 10 ns moves its column-324 trials to column 323). It checks
every access length against the range and, where the access before is known,
against the exact length, also for ERROR responses. ``color_bypass`` gained
twelve CTRL writes in one running frame, in stripes 1 to 12, which set and
clear BYPASS and the color bits at group starts, last and second pixels and
inside groups, and clear and set ENABLE together with the color bits. Trial
runs at 9.0 and 8.7 ns found a fault in the bench's own reference (a rebuild
cut by a pixel reset still counted in REBUILD_MAX), which was fixed. The bench
is now built with ``-O2`` on its evaluation code.

Each new check failed once on a copy of the RTL with one deliberate change
(``tb/README.rst`` lists them). A design whose bypass bits land one pixel after
ENABLE passed the old bench at both periods, because it learnt the wrong delay
and planned around it; the new bench fails it.

Runs at both periods
--------------------

``make bench PERIOD_NS=10`` and ``make bench PERIOD_NS=8`` on commit
``f3d02e1`` with no other job running::

  workload-1                 PASS  10.90 s   |  PASS  10.14 s
  deadline-1                 PASS   2.38 s   |  PASS   2.30 s
  late_sync+color_bypass-1   PASS   3.77 s   |  PASS   4.59 s
  all runs at 10 ns: 24.40 s                 |  all runs at 8 ns: 25.34 s

Every run passed at both periods and printed ``FIGURE pixel_latency 8``. The
four-state simulator passed all twelve runs at 10 ns (1 min 20 s) and at 8 ns
(1 min 25 s). One run of each at 9.0 and 8.7 ns passed every run as well.
Access lengths over all runs of one ``make bench``:

======== ====== ====== ====== ====== ============= =============== ===============
period   4      5      6      7      back to back  checked exactly after a reset,
                                                                   range alone
======== ====== ====== ====== ====== ============= =============== ===============
10 ns    0      1,204  4,483  293    319           5,930           68
8 ns     683    537    4,493  293    325           5,956           68
======== ====== ====== ====== ====== ============= =============== ===============

The exact counts hold 18 ERROR responses in each column.

Sign-off run
------------

``signoff run signoff/niaouli_dmr.toml --out build/signoff/bench_full`` on
commit ``b1f6e71``, on a build whose final DEF and synthesized netlist have the
same SHA-256 as the clean release 1.2 build (its GDS differs only in the date
records). It took 23 minutes 42 seconds::

  PASS  bench        16 of 16 items passed, 132 s
          note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 220 s
  PASS  gatesim      24 of 24 items passed, 488 s
  PASS  power        4 of 4 items passed, 774 s
  PASS  mutants      2 of 2 items passed, 840 s
  PASS  rtl          7 of 7 items passed, 1168 s
          note: not a full proof: 205 of 25203 compare points rest on 20000 random cycles
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The netlist simulations ran every run on the synthesized and the final
netlist, each from three random starts and from all ones. Every layout figure
equals release 1.2's (power 47.317 mW, setup slack +1.3685 ns, hold slack
+0.0452 ns).

======================================= ====================== ======================
figure                                  bench of release 1.2   new bench
======================================= ====================== ======================
runs passing at 8 ns                    11 of 12               12 of 12
access length at 8 ns                   not checked            4 to 7, and exact
timed writes planned from               a learnt delay         the access timing
bypass writes among pixels              line 1 of stripe 0     also stripes 1 to 12,
                                        after a reset          with ENABLE
``make bench``, all runs, 10 ns         34.6 to 43.1 s (-Os)   24.4 s (-O2)
sign-off's measure of all runs          41 s                   42 s (43 s in a run of
                                                               the bench alone)
coverage, lines / branches              99.7 / 98.8%           99.7 / 98.8%
mutants, all / control                  100 / 100%             100 / 100%
======================================= ====================== ======================

The first column's sign-off figures come from the release 1.2 run
(``release-1.2.rst``), and its ``make bench`` times from six runs of the new
bench built with Verilator's default ``-Os`` on an idle machine.

Landing check
-------------

``.ci/run`` on clean clones with only ``PATH`` set and an empty ``HOME``
passed in 11 minutes 24 seconds (``cf27227``), 9 minutes 28 seconds
(``2e6e430``) and, with the 8 ns bench moved last, 11 minutes 45 seconds
(``fd034f9``). Its 8 ns bench took 45.5 s for all runs while the duty check
and the flow shared the machine, and 30.7 s once it ran last.

Not met or not checked
----------------------

The sign-off command builds the bench with its own settings and runs its runs
side by side, and it measured 42 and 43 s for all runs at 10 ns, over the 40 s
that it asks for. Most of it is the workload's frame of 1.1 million clocks. A
profile of that run spends half of its time finding which clocks have an edge,
since each of the 96 gated clocks of release 1.2 is a clock of its own to the
simulator. ``make bench`` stays near 25 s at either period. The
bench still does not check scan or test mode, the SRAM BIST ports or a reset
during scan, and holds the first accesses after a reset to the access length
range alone. A write that sets ENABLE is checked by the stripes corrected after
it, not in its own cycle. The remaining gaps are listed in ``tb/README.rst``.
