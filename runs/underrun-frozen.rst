Late records on the frozen RTL
==============================

We ran the whole bench on the RTL frozen at ``becceda`` after bringing the
testbench's reference to the sequencing rule now proposed in the
specification (Half states, and Prefetch, take and release). Under that rule
a take event passes its own stripe and the 159 before it. A half that is
still being written or ready with a passed stripe is free at most 8 clocks
after the pixel of the take event, the rebuild in it stops, and the decoder
drops a good record whose stripe is passed. The frozen RTL follows the
earlier rule: the half of a stripe that underran is freed only at that
stripe's release event, a rebuild always runs to its last write, and a late
record is always rebuilt. Failing runs were expected, and no check was eased
to make them pass.

``make bench BENCH_THREADS=4`` ran the twelve runs in 23.8 s on a loaded
machine. Nine passed:

=================== ==================== ======================================
run                 old reference        new reference
=================== ==================== ======================================
sync                PASS                 FAIL, 5,758 pixel errors
late_record         (new run)            FAIL
late_sync           (new run)            FAIL
the other nine      PASS                 PASS
=================== ==================== ======================================

The four cases of the two new runs, each at 90 Hz line timing, against what
the frozen RTL did. The figures come from the runs taken to their end with
``+errors_max``. The last column was read from the design's half states with
a copy of the testbench that prints them, which we did not keep.

=================== =========== =============== ============================================
case                expected    frozen RTL      frozen RTL, half of the late stripe
                    uncorrected uncorrected
=================== =========== =============== ============================================
late record         3           3, 4, 5         rebuild runs 1,002 clocks past the take; half
                                                free at 3's release event, 3,363 clocks after
                                                the take
passed record       10          10, 13, 14      record rebuilt after the release of 12; half
                                                kept with stripe 10 to the end of the run
                                                (4,068 clocks, one take event)
mid-frame start     200, 0      200, 0, 1, 2, 3 rebuild runs 1,502 clocks past the take; half
                                                kept until ENABLE was cleared, 14,338 clocks
                                                and four take events later
short last line     319         319, 1, 2, 3    rebuild runs 1,002 clocks past the take; half
                                                kept with stripe 319 to the end of the run,
                                                50,739 clocks, through the takes of stripes
                                                0 to 3 of the next frame
=================== =========== =============== ============================================

The late record of stripe 3 completes 1,900 clocks before its take event. The
passed record, of stripe 10, completes 439 clocks after its own release event.
The frame start comes on the second line of stripe 200, and line 1,279 ends
after 300 pixels while stripe 319 is late.

With the late record of stripe 3 the frozen RTL keeps writing stripe 3 until
cycle 18,980, while its take event came at 17,978. Stripe 4 then starts at
18,981 and completes 535 clocks after its own take, and stripe 5 completes 68
clocks after its take, so the writer needs two more windows to catch up. The
half itself is free before the next take event. The bench also reads the
stopped rebuild in the registers::

  late_record: STRIPE reads 3 (finished flag 1), expected 2: the rebuild of stripe 3 was stopped at its take event
  late_record: REBUILD_MAX reads 2880, but only the stopped rebuild of stripe 3 ran since it was cleared
  late_record: stripe 4, record at cycle 17046, take at cycle 21345, came out uncorrected: 2560 pixels, 2560 corrected by the reference, 2393 changed by it, 2393 wrong
  late_record: underrun stripes expected 3, seen 3 4 5

The record of stripe 10 came after its release event, behind those of 11 and
12, so it should be dropped. The frozen RTL waits for half 0 until stripe 12
is released (cycle 51,645) and rebuilds stripe 10 into it, where it stays for
the next frame. Stripe 13 is rebuilt only after that and comes out
uncorrected, and the record of stripe 14 waits in the stream until cycle
55,446, after its take at 55,015, so the reference expects stripe 14
uncorrected as well.

The frame start in mid-frame came 1,051 clocks after the take of stripe 200,
while the frozen RTL was still writing stripe 200 (until 1,502 clocks after
the take). Half 0 then holds stripe 200 for the next frame, stripe 1 misses
the shorter first window of the frame by 194 clocks, and the records of 2 and
3 wait for half 0 behind each other. With the short last line the release
event of stripe 319 never comes, so half 1 keeps stripe 319, stripe 1 of the
next frame waits for it, stripe 2 waits behind stripe 1 in the decoder, and
the record of stripe 3 is never accepted. After the frame start in mid-frame
every stripe comes out uncorrected, and after the short line every one but
stripe 0::

  mid_frame: underrun stripes expected 200 0, seen 200 0 1 2 3
  short_line: underrun stripes expected 319, seen 319 1 2 3

The old run ``sync`` now fails as well. It clears and sets ENABLE after line
599 and sends records for stripes 319, 0 and 1. The first two are rebuilt
before the first take event and the third waits for its half. That take
event is for stripe 150, which passes all three, so the new rule frees both
halves and drops the record of stripe 1. The frozen RTL keeps them and
corrects lines 1,276 to 1,279 and the first lines of the next frame::

  ERROR at 659860.00 ns, cycle 65986: pixel 00e319ea at line 1276 column 8 of frame 2 (input 000305ea, uncorrected), expected 000305ea

Under the new rule this run no longer shows a corrected stripe across its long
frame, since the records it sends are for passed stripes.

The two new runs also ran once in the four-state simulator on the frozen RTL
and gave the same figures (``FIGURE late_record_underruns 3``,
``passed_record_underruns 3``, ``mid_frame_underruns 5``,
``short_line_underruns 4``). Not checked here: a frame start in mid-frame that
finds stripe 0 already complete, which no run generates, and the old runs in
the four-state simulator.
