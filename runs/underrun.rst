Passed stripes: the change after the RTL freeze
================================================

Cause
-----

The review of the rule that freed the half of an underrun stripe at its
release event found two faults (U1 and U2 in the design review). A rebuild
that missed its take event still ran to its last write, so the writer needed
the next windows to catch up, and a record rebuilt after its own release
event waited in its half for the next frame. A short last line or a frame
start in mid-frame skipped the release event itself. The bench was first
brought to the rule that the specification now gives and run on the frozen
RTL (``underrun-frozen.rst``): a late record there cost up to three more
stripes, and a half stayed held for up to 50,739 clocks.

Fix
---

The rule of Passed stripes in the specification replaces the release of an
underrun half. The pixel path has passed stripe ``k`` while
``(c - k) mod 320 < 160``. A WRITING or READY half with a passed stripe is
freed at the next edge, its rebuild is stopped (the decoder leaves the
record, the transform is flushed, the writer and the rebuild-time
measurement end), and the decoder drops a good record for a passed stripe as
soon as it reaches it. The rule was given with the requirements and the
specification to a reviewer who had no part in it before the RTL was
written. Its findings V1 to V7 are in the design review. The two serious ones
were built in from the start: a take event wins over its own passed test, and
a rebuild whose last write falls in the first passed cycle counts as
finished and needs no flush, so a stop can never meet the writer's next
grant. The first bench run of a draft without the first of these failed
seven of the ten runs that the bench then had, and the five logs that we
read all stopped on the tile buffer's assertion (writer and pixel path on one
half). With it those runs pass.

The change is a new module, ``dmr_stripe_passed`` (a 10-bit subtract and
compare, used for each half and for the decoder's next record), the passed
test in ``dmr_half_control`` in place of the release-event discard of
``dmr_prefetch``, an abort input to ``dmr_token_decoder``, and the flush in
``dmr_rebuild``, which runs the transform and the writer on ENABLE and not
abort. The rebuild of a legal stripe is still 2,880 clocks and the pixel
latency 8 in every run.

Bench after the change
----------------------

All twelve runs pass in Verilator and in the four-state simulator. The two
new runs give, for each case, the stripes that underrun and the stripes
shown after it (sign-off run 5)::

  FIGURE late_record_underruns 1      FIGURE late_record_shown_after 3
  FIGURE passed_record_underruns 1    FIGURE passed_record_shown_after 4
  FIGURE mid_frame_underruns 2        FIGURE mid_frame_shown_after 3
  FIGURE short_line_underruns 1       FIGURE short_line_shown_after 4

A late record costs its own stripe only (the mid-frame case counts the late
stripe and stripe 0 of the new frame, which had no record), and the half of
the late stripe is free from its take event, so the stripe two places later
is rebuilt into it and shown.

Layout
------

Synthesis and the layout flow ran again on the frozen outline (``DIE_SIZE``
unchanged). The hand-off comparison on the first layout (sign-off run 4)
showed the pixel data inputs on port nets of up to 0.28 pF: timing-driven
placement had buffered them next to the lanes, 1.6 mm from their pins, and
``buffer_ports`` accepted those buffers. The placement script now locks every
input buffer on the row beside its pin. The largest input port net fell to a
few micrometres of wire, and the Liberty views match the routed block within
3 ps on every port (``make handoff-compare``).

==================================== =================== ===================
figure                               ``becceda``         passed stripes
                                     (sign-off run 3)    (sign-off run 5)
==================================== =================== ===================
synthesized cells                    45,651              45,694
flip-flops                           7,480               7,477
half control cells                   388                 455
WNS after placement (flow timing)    +1.132 ns           +1.070 ns
setup, func, slow                    +1.562 ns           +1.199 ns
setup, shift, slow                   +2.850 ns           +1.663 ns
hold, worst corner (fast)            +0.063 ns           +0.047 ns
utilization, placed                  56.3%               56.2%
utilization with the tree            56.9%               57.0%
power, sustained workload            56.3 mW             56.9 mW
static IR drop                       0.04%               0.038%
==================================== =================== ===================

The worst setup path is now the ``coef_valid`` input into the loader's
``ready`` register (+1.199 ns at the slow corner), whose buffer sits at the
north edge, against the 5.5 ns input budget; before it was a pixel lane. In
shift mode the worst setup is ``pix_rst_n`` into the cloned ``s1_valid``
register. The worst hold at the fast corner is a scan stitch inside a pixel
lane (``s3_product_high[7]`` to ``s3_product_low[18]``), in both modes.

Not covered: the equivalence of the cloned netlist with the RTL is still
proved only by the sign-off run, as before the change.
