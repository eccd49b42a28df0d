ECO of release 1.1
==================

Release 1.1 adds the per-color bypass bits of CTRL (specification, Release
1.1) as a functional ECO on the routed database of release 1.0. Nothing under
``rtl/``, ``tb/``, ``model/`` or ``flow/`` changes, so ``make`` still builds
the release 1.0 database. ``eco1.patch`` holds the RTL, model and bench
changes, and the build applies it to a copy of the sources.

============================= ================================================
file                          purpose
============================= ================================================
``eco1.patch``                RTL, model, bench and design description changes
``eco.mk``                    make rules of the ECO
``design.py``                 design description of the patched copy
``cones.py``                  changed registers and their cones, as database
                              edits
``netlist.tcl``               step 1: edits, places, clock, reset and scan
``route.tcl``                 step 2: routes of the nets whose pins changed
``repair.tcl``                step 3: hold on the changed endpoints, routes
============================= ================================================

Flow
----

``make eco-layout`` runs these steps, each only when its inputs' content
changes:

#. ``eco-sources`` copies the release sources to ``build/eco1/src`` and applies
   the patch. ``build/eco1/design.json`` names the patched files for the
   sign-off run.
#. Synthesis of the patched RTL with the release's synthesis script, in
   ``build/eco1/synth``.
#. ``cones.py`` simulates the new netlist and the release layout's netlist over
   32,768 random cycles, with every register, input port and macro output
   drawn alike in both by name. A register whose inputs then differ, or that
   the layout lacks, is changed. Its cone is copied from the new netlist until
   it reaches a net whose values the layout already carries, and the layout
   cells that only the changed registers read are removed. Nets that are 0 or
   1 in all but 64 cycles are never taken as carried. The simulation only
   proposes the patch: the sign-off run's equiv and rtl checks prove the
   patched layout against the new netlist and the patched RTL.
#. ``netlist.tcl`` on release 1.0's ``build/flow/final.odb``: the edits, a
   place for each new cell at the mean place of its neighbours, legalized with
   every release cell locked, the reset and clock of each new flip-flop from
   the nearest copy of its reset net and the nearest ``pix_clk`` leaf with
   fewer than eight sinks that feeds no clock gate, and a scan chain place
   behind the nearest release flip-flop. It writes ``1_netlist``.
#. ``route.tcl`` removes the wires of every net whose pins changed, routes
   globally and routes those nets in detail. Every other wire stays. It writes
   ``2_route``.
#. ``repair.tcl`` puts a delay cell in front of each changed data or scan
   input with less than 0.1 ns of hold slack, then routes what that touched.
   It writes ``5_route``.
#. The release's own finish, view, GDS and picture rules on
   ``build/eco1/flow``.

``make eco-checks`` runs the project's checks on the ECO layout, and ``make
eco-handoff`` collects its hand-off views. ``make signoff`` runs both
configurations, ``signoff/niaouli_dmr.toml`` and
``signoff/niaouli_dmr_eco1.toml``.

Changing the patch
------------------

The patch is made with ``git diff`` in a work tree in which the changes are
applied, and applies with ``patch -p1``. A change of the patch reruns every
step from the synthesis on.
