The kit's extra DRC rules on the final layout
=============================================

The whole sign-off runs leave the kit's extra DRC rules out (``[decks]
extra_rules = false``), because they run for about two hours on this die,
and a release of over 10,000 cells leaves them out as well. They were run
once on the final layout, with a copy of the sign-off configuration in the
build folder that differs only in ``extra_rules = true`` and in reading a
copy of the final GDS and DEF, so that no later flow run could touch them
while the deck read them::

  signoff run build/extra_drc3/niaouli_dmr.toml --only drc --out build/signoff_extra_drc3

  PASS  drc          3 of 3 items passed, 6626 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
          RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

The deck ran 862 KLayout rules, against 590 in the whole runs, in 110
minutes, and every report (front end, back end, wells, and the six parts of
the extra rules) holds no marker. It read the layout of sign-off run 5. The
clean checkout's ``make signoff`` rebuilt the same layout: its final DEF and
netlist have the same SHA-256 (``35a7cec2f3a2ad2d...`` and
``e41d131a0a643c5d...``), and its GDS differs from the one read here only in
the time stamps of the library and cell headers, every other record being
equal. The release run read that rebuilt layout (``release-1.0.rst``).

The same rules had also passed on the first layout of the passed-stripe RTL
(``signoff-4.rst``), in 112 minutes, before the input buffers were moved.

Release 1.2
-----------

The same copy of the configuration, with ``extra_rules = true`` and copies of
the final GDS and DEF of the release 1.2 layout, ran again::

  signoff run build/extra_drc12/niaouli_dmr.toml --only drc --out build/signoff_extra_drc12

  PASS  drc          3 of 3 items passed, 5314 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
          RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

It took 89 minutes, and the nine reports (front end, back end, wells and the
six parts of the extra rules, 862 rule categories in all) hold no marker. The
DEF and netlist that it read have the same SHA-256 as those of the clean
``make signoff`` of release 1.2 (``80cdbfacf5896c7a...`` and
``8ffe6bfa2f3ff8f1...``), and the two GDS files differ only in the time stamps
of the library and cell headers (350 of 7,252,882 records), so the release
run read the same layout (``release-1.2.rst``). An earlier layout of release
1.2, whose pins the pin placer had reordered, had passed the same rules in 84
minutes.

Release 2.0
-----------

The same copy of the configuration, with ``extra_rules = true`` and copies of
the final GDS and DEF of the release 2.0 layout, ran again::

  signoff run build/extra_drc20/niaouli_dmr.toml --only drc --out build/signoff_extra_drc20

  PASS  drc          3 of 3 items passed, 4803 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
          RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

It took 80 minutes, and the nine reports (front end, back end, wells and the
six parts of the extra rules, 862 rule categories in all) hold no marker. The
DEF and netlist that it read have the same SHA-256 as those of the clean
``make signoff`` of release 2.0 (``a0ab4f679d2857b1...`` and
``448d4cdfcae95991...``), so the release run read the same layout
(``release-2.0.rst``).

Release 2.2
-----------

The layout of release 2.2 carries 912 spare cells and a new placement and
routing, so the rules ran again, with a copy of the configuration that
differs from the 125 MHz one only in ``extra_rules = true`` and in reading
copies of the final GDS and DEF::

  signoff run build/extra_drc22/niaouli_dmr.toml --only drc --out build/signoff_extra_drc22

  PASS  drc          3 of 3 items passed, 4863 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
          RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

It took 81 minutes, and the nine reports (front end, back end, wells and the
six parts of the extra rules, 862 rule categories in all) hold no marker. The
GDS and DEF that it read have the same SHA-256 as those of the clean
``make signoff`` of release 2.2 (``f90f86459f50f0f3...`` and
``8b441185ec1f5dec...``), so the release runs read the same layout
(``release-2.2.rst``).

Not run: the kit's density rules. The block carries no metal fill, so the
density rules belong to the chip, after its own fill, over the block's area
too.

Release 2.3
-----------

The ECO of release 2.3 changes the wiring of release 2.2 on Metal2 to Metal5
and Via1 to Via4, so the rules ran again on its GDS, with a copy of the
ECO's 125 MHz configuration that differs only in ``extra_rules = true`` and
in reading copies of the ECO's final GDS and DEF::

  signoff run build/extra_drc23/niaouli_dmr_eco2.toml --only drc --out build/signoff_extra_drc23

  PASS  drc          3 of 3 items passed, 4778 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
          RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

It took 80 minutes beside the clean ``make signoff`` of release 2.3, and the
nine reports (862 rule categories) hold no marker. The GDS and DEF that it
read have the same SHA-256 as those of that build (``49a932cf3c8bc98e...``
and ``320f3067cc500a9b...``). The density rules were not run, as above.

Release 2.4
-----------

Release 2.4 is a new layout, so the rules ran again on its GDS, with a copy
of the 125 MHz configuration that differs only in ``extra_rules = true`` in
its copy of ``signoff/niaouli_dmr_block.toml`` and in reading copies of the
final GDS and DEF of the clean build::

  signoff run build/extra_drc24/niaouli_dmr.toml --only drc --out build/signoff_extra_drc24

  PASS  drc          3 of 3 items passed, 5735 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
          RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

It took 96 minutes beside the second half of the clean ``make signoff`` and
the first release run, and the nine reports (862 rule categories) hold no
marker. The GDS that it read has the SHA-256 of the release build's
(``3cdbf63dfd5ea664...``). The density rules were not run, as above.
