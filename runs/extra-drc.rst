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

Not run: the kit's density rules. The block carries no metal fill, so the
density rules belong to the chip, after its own fill, over the block's area
too.
