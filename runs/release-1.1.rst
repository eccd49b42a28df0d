Release 1.1
===========

Release 1.1 is commit ``288e0da``. The runs below started from a clean
checkout of it, with ``build/`` a link to an empty folder, on this machine
with 15 cores, and ran one after the other.

``make signoff``
----------------

One command built release 1.0 from its sources to GDS and every view, applied
the ECO patch to a copy of the sources, synthesized it and ran the ECO on
release 1.0's finished database, then ran the whole sign-off and the
project's own checks on each layout. It took 72 minutes 49 seconds and exited 0::

  23 passed, 0 failed                      (floorplan check of release 1.0)
  SIGNOFF PASS niaouli_dmr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS checks: check-scan check-reset-x check-top-metal2 check-fanout
  SIGNOFF PASS niaouli_dmr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  PASS eco checks: check-scan check-reset-x check-top-metal2 check-fanout

Release 1.0 came out as in its own release (setup +1.199 ns, hold +0.047 ns,
record 28 of 28). The ECO's run compared its figures with
``runs/signoff.csv`` and passed (31 of 31), and its frozen table found no
change beyond the listed exceptions (7 of 7). The scan check shifted every
chain of the ECO layout, the three longer ones included::

  PASS scan_shift_4: 264 bits through 1056 flip-flops, 0 unknown after the flush
  PASS scan_shift_5: 258 bits through 1062 flip-flops, 0 unknown after the flush
  PASS scan_shift_7: 256 bits through 1064 flip-flops, 0 unknown after the flush

Release run
-----------

``signoff run signoff/niaouli_dmr_eco1.toml --release --out
build/signoff_release_eco1`` then read the same build with the release bars.
It took 37 minutes 5 seconds::

  PASS  frozen       7 of 7 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       31 of 31 items passed
  SIGNOFF PASS niaouli_dmr_eco1: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty and no check was left out by
``--only``.

Hand-off
--------

``make eco-handoff`` on the same build collected the views of the ECO layout
in 3 minutes 4 seconds::

  niaouli_dmr release 1.1 hand-off
  commit 288e0daab10d1e0cd827192f5ceae761f7935ac9
  work tree clean
  PASS sdc: niaouli_dmr_func.sdc at slow, 2 clocks, worst setup 0.851 ns, worst hold 0.243 ns
  PASS sdc: niaouli_dmr_func.sdc at fast, 2 clocks, worst setup 2.953 ns, worst hold 0.053 ns
  PASS sdc: niaouli_dmr_shift.sdc at slow, 2 clocks, worst setup 1.696 ns, worst hold 0.243 ns
  PASS sdc: niaouli_dmr_shift.sdc at fast, 2 clocks, worst setup 6.532 ns, worst hold 0.053 ns
  PASS sdc_bad_line: the copy that names a missing port fails
  PASS compare: no view optimistic by more than 5 ps or pessimistic by more than 40 ps, and ports on nets over 0.1 pF within 70 ps
  PASS compare_swapped: the fast view against the slow block fails on 373 figures

No view differs from the routed ECO block by more than 2.9 ps optimistic or
33.7 ps pessimistic, as for release 1.0.

Landing check
-------------

``.ci/run`` on a clean clone of the record's commit (``70091ed``, whose code is
that of ``288e0da``), with only ``PATH`` set and an empty ``HOME``, passed in
14 minutes 14 seconds. It now also runs lock, design, bench, coverage and
mutants for the patched sources under ``signoff/niaouli_dmr_eco1.toml``
(about 5 minutes of it).

Figures
-------

From the release run of the ECO's configuration, against the release run of
1.0 (``release-1.0.rst``). The ECO's own record is ``eco1.rst``.

============ ======= ======= ======= ======= ======= =======
slack (ns)   1.0                     1.1
------------ ----------------------- -----------------------
check        slow    typical fast    slow    typical fast
============ ======= ======= ======= ======= ======= =======
setup func   +1.199  +2.377  +3.041  +1.198  +2.376  +3.040
setup shift  +1.663  +4.834  +6.643  +1.581  +4.787  +6.617
hold func    +0.294  +0.147  +0.047  +0.295  +0.147  +0.049
hold shift   +0.267  +0.147  +0.047  +0.267  +0.147  +0.049
============ ======= ======= ======= ======= ======= =======

The ECO added 123 cells (105 copied from the resynthesized netlist and 18
flip-flops), removed 52, moved and resized none, and rerouted 373 nets.
Power is 56.96 mW (56.86 mW in 1.0), the static IR drop 0.038%, and DRC, LVS
and antennas are clean. Mutants reached 97% (all) and 100% (control), and
coverage 99.7% of lines and 98.8% of branches, on the patched RTL.
