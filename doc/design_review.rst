Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. A second
review of the plan later added S1 and S2, and a review of the rule that frees
the half of a stripe that underran, added after the first review, gave U1 and
U2. The rule that replaced it (Passed stripes in the specification) was given
with the requirements and the specification to a reviewer who had no part in
it, which gave V1 to V7 before its RTL was written. The specification and
interface change of release 1.1, the per-color bypass, went the same way to
another reviewer, which gave W1 to W7 before its RTL patch was written. The
Power section of release 1.2 and its clock plan went with the requirements to
one more reviewer, which gave X1 to X4 before the RTL changed. The Speed
grade section of release 2.0 and the sections that it changed (timing
budgets, SRAM read timing, clock trees, power) went with the requirements to
another reviewer, which gave Y1 to Y5 before the layout was redone. The plan of
release 2.3's metal-only ECO (Release 2.3 and ECO plan in the specification
of commit ``5f925fa``) went with the specification alone to one more reviewer, which worked cases
through it and gave Z6 to Z11. That review ran while a first trial of the ECO
script was made, and its fixes went into the plan and the script before the
ECO was signed off. Z1 to Z5 are the faults that a review of the task's text
had shown before the plan was written, which the plan took in as rules. Each
row gives the failing case, its severity, the fix, and the testbench run or
script that covers it. The ECO checks that the W and Z rows name run at the
commits of releases 1.1 and 2.3 (``288e0da``, ``5f925fa``). No requirement
was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The rebuild of stripe s+1 ran from the swap to stripe s and was checked
       at the next swap, but the pixel path prefetches s+1 during the last
       group of stripe s, 3,157 clocks after the swap at 90 Hz. A late or
       dense record then shared the single-port SRAM with the prefetch, and
       line 4s+4 was corrected with wrong offsets and no underrun.
     - serious
     - Both hand-overs of a half are prefetch events (release after the last
       read, take at the first prefetch of the next stripe). An incomplete
       stripe underruns and its half is not read.
     - bench run ``deadline``; the tile buffer's assertion in every run
   * - R2
     - A 32-kbit record can put four levels and the end-of-tile token in one
       row of 331 tiles, so a four-token decoder took 3,211 cycles, and a
       single row of five tokens already gave 2,881.
     - serious
     - A legal row examines at most four tokens, so a legal stripe is written
       in exactly 2,880 consecutive cycles. A denser row is malformed and
       decoded exactly with bubbles.
     - bench runs ``workload`` (dense record, ``FIGURE rebuild_cycles``) and
       ``records`` (rows of five and nine tokens)
   * - R3
     - Stripe 0 was rebuilt only in the vertical blanking, so the first group
       of every frame was staged from stripe 318.
     - serious
     - Stripes form a ring of 320, and stripe 0 is rebuilt while stripe 319
       is shown.
     - bench run ``workload`` across a frame boundary
   * - R4
     - A frame start between the writes of a band setting loaded new levels
       with old reciprocals, and a table write in mid-stripe mixed two
       tables.
     - serious
     - Levels and reciprocals load together at the first frame start after
       UPDATE is set. Table writes while enabled get ERROR.
     - bench run ``update``
   * - R5
     - With L1 = 256 and L2 = 768, v = 767 gave a fraction of 256, which
       wrapped to 0.
     - serious
     - The rounded fraction saturates at 255, in the RTL and in the model.
     - bench run ``levels``; the model's self-test
   * - R6
     - A reset of one domain cleared the crossing's held address, data or read
       data while the other side still sampled them.
     - serious
     - The holding registers take no reset. A write already seen by the pixel
       side may land after ``ahb_rst_n``.
     - bench runs ``reset_sweep`` and ``reset_traffic``
   * - R7
     - Sizing the core from the plain synthesized area raised utilization to
       58% after scan and the clock tree.
     - minor
     - The outline is sized from the synthesized area with every flip-flop
       counted as its scan version, plus a clock-tree allowance.
     - floorplan check in CI (``checks/floorplan_check.tcl``)
   * - S1
     - With a two-flop release of ``ahb_rst_n``, a master reset by the same
       signal issued its first transfer while the slave was still in reset,
       and the write completed with OKAY and was lost.
     - serious
     - ``ahb_rst_n`` is released synchronously to ``ahb_clk``, as the AHB
       protocol defines, and resets the AHB front end directly, with recovery
       and removal timed.
     - bench run ``reset_sweep`` (an access in the first cycle after the
       release)
   * - S2
     - Writing a level while UPDATE was still 1 changed the set that the
       next frame start loads, so a frame mixed two settings.
     - serious
     - While UPDATE reads 1, writes to the levels and reciprocals get ERROR
       and change nothing.
     - bench run ``update``
   * - U1
     - A stripe that underran is still rebuilt in full, and the writer starts
       the next record only after its last write. A record about 1,000
       clocks late therefore makes the next two stripes underrun as well,
       and one whose rebuild starts after its own release event waits in its
       half for the next frame, so about a frame of stripes underrun.
     - medium
     - A half whose stripe the pixel path has passed is freed, a rebuild into
       it is stopped, and a record for a passed stripe is dropped when it
       reaches the decoder. A late record costs its own stripe only.
     - bench run ``late_record`` (a record 1,000 clocks late, and one that
       arrives after its release event)
   * - U2
     - The half of a stripe that underran is freed only at the prefetch of
       group 79 of its last line. A short last line or a frame start in
       mid-frame skips that prefetch, so the half waits a whole frame.
     - medium
     - The half is freed four clock edges after the take event that finds
       its stripe incomplete, whatever the lines after it look like.
     - bench run ``late_sync`` (a short last line of a frame, and a frame
       start in mid-frame during an underrun)
   * - V1
     - The take event of a READY stripe also makes that stripe passed, so a
       rule without priority freed every stripe at its own take, and the
       next rebuild overwrote the shown half.
     - serious
     - The take wins: a READY half that the take event takes becomes SHOWN.
     - the tile buffer's assertion in every run (a draft without the fix
       failed seven of ten runs on it)
   * - V2
     - The stop cycle was not given, and a rebuild whose last write meets
       the take event could be counted as finished or stopped, which STRIPE
       and REBUILD_MAX show.
     - medium
     - Exact cycles: ``c`` changes at the third edge after the take's pixel,
       the half is FREE at the fourth, and a rebuild whose last write is made
       in the first passed cycle or earlier has finished.
     - bench run ``late_record`` (STRIPE and REBUILD_MAX after a stop)
   * - V3
     - A flush that acts like ENABLE low met the writer's grant of the next
       record in the same edge, so the writer lost its busy state and two
       stripes shared the pipeline.
     - serious
     - A rebuild that writes its last word in the first passed cycle is not
       stopped, and a stop can then never meet a grant. The stop ends the
       writer's rebuild.
     - bench run ``late_record`` (the record after a stopped one is rebuilt
       and shown)
   * - V4
     - Resetting only the decoder's fetch restarted the stopped record, and a
       full reset moved its SRAM pointer back, so records ran out of order.
       The rebuild-time measurement also ran on.
     - medium
     - The stop ends the decoder's record (idle, queue cleared, pointer moved
       once past the record if it still reads it), the transform's valid
       bits, the writer's rebuild and the measurement. The loader is not
       touched.
     - bench runs ``late_record`` and ``late_sync`` (the records behind a
       stopped one, in order, and REBUILD_MAX)
   * - V5
     - "Dropped when it would start" and "dropped when it reaches the
       decoder" disagreed; the first can make the next record late.
     - medium
     - A passed record is dropped as soon as it is the next record and the
       decoder is idle, whatever the halves.
     - bench run ``late_record`` (a passed record ahead of one in time)
   * - V6
     - The recovery after a frame start in mid-frame or ENABLE rests on the
       source's rate: a source that continues the ring after a frame start at
       stripe 170 has its records dropped until it laps the panel, 146 / (r
       - 1) stripe periods at r records a period. Repeated frame starts
       before a held stripe keep its half forever.
     - medium
     - The specification states the source's contract and the recovery as a
       function of it, and that clearing ENABLE recovers. No bound is
       claimed beyond that.
     - specification only; integration notes
   * - V7
     - Three sentences were stale after the change.
     - minor
     - Reworded.
     - none needed
   * - W1
     - Release 1.0 ignored CTRL[4:2], and its own bench wrote random values
       there. On 1.1 a write of 0x1D (ENABLE with random bits 4:2 = 111)
       bypasses every color where 1.0 corrected them all, so "nothing else
       changes" was false for such software.
     - medium
     - The Release 1.1 section says that software for 1.0 must write 0 to
       CTRL[4:2], and the interface asks for 0 in every unlisted bit. The
       bench's random fill of CTRL keeps to bits 31:5.
     - bench run ``color_bypass``; every run that writes CTRL
   * - W2
     - The 18 new flip-flops were not said to be scan flip-flops. Stitched in,
       they change the chain lengths that the integration notes give; left
       out, the block is no longer full scan.
     - medium
     - The new flip-flops are scan flip-flops, each stitched behind its
       nearest release flip-flop. The DFT section and the integration notes
       give the new lengths (chains 4, 5 and 7 hold 1,056, 1,062 and 1,064).
       The DFT section's "1,055 or 1,056" for release 1.0 was wrong too
       (chain 7 holds 1,054).
     - own scan shift check on the ECO layout (``make eco-checks``)
   * - W3
     - The switch pixel was tied to "the cycle in which the write is performed
       in the pixel domain", which a testbench that sees only ports cannot
       find. The access leaves a window of about 10 to 14 pixel clocks.
     - medium
     - The interface gives the outcome at the ports: pixels up to the
       ``ahb_clk`` edge that ends the write's first data-phase cycle take the
       old bits, pixels after the edge at which HREADYOUT rises for its OKAY
       the new ones, and one switch pixel between them is the same for all
       four bits and for any CTRL write with the same port timing.
     - bench run ``color_bypass`` (each bit against BYPASS in a replay of the
       same stimulus, and twelve writes in stripes 1 to 12 of one frame, each
       held to the pixel that the specification's Access timing gives)
   * - W4
     - The new interface row left ENABLE out. A write of ENABLE 0 with
       BYPASS_G 1 whose switch pixel starts a group would, by the row, correct
       that pixel, where the specification passes the whole group
       uncorrected.
     - minor
     - The row names the bypass bits only and refers ENABLE to Start, disable
       and irregular timing. The row now also says that ENABLE switches for
       the same pixel as the bits, with the group rule.
     - bench run ``color_bypass`` (bits with ENABLE cleared, and ENABLE
       cleared and set together with the bits among pixels)
   * - W5
     - The text put BYPASS's clearing at stage 3, where the pipeline table has
       the byte and band select at stage 4.
     - minor
     - Reworded to stage 4, and the reason for stage 6 moved to the Release
       1.1 section.
     - none needed
   * - W6
     - The register table dropped the ``u_correction`` prefix, counted 24
       registers where there are 24 flip-flops in two registers, and did not
       say that the lane reads the stage-5 copy of its bit (the register's
       own output would switch five pixels early).
     - minor
     - Full names, flip-flop counts and the stage-5 bit.
     - ECO sign-off equiv and rtl checks
   * - W7
     - Copying whole cones copies logic that does not change (the +512
       rounding of each lane, the whole read multiplexer of bits 4:2) and
       leaves the release cones without a load. Hold of the new flip-flop to
       flip-flop paths, room on the clock leaves (in release 1.0, 173 of the
       563 ``pix_clk`` leaf nets have eight sinks, the Liberty fanout limit)
       and the ECO's own sign-off were not mentioned.
     - minor
     - The cones stop at nets whose values the layout already carries, and
       release cells that only the changed registers read are removed. The new
       flip-flops take leaves with fewer than eight sinks, a delay cell goes in
       front of each changed input with under 0.1 ns of hold, and the ECO has
       its own sign-off configuration.
     - ECO sign-off (slack, electrical, frozen, goals)
   * - X1
     - The tile capture enable was worded as "the SRAM took a read" without
       its cycle. Read as the macro's select in the same cycle, the capture
       register loads the previous read's data, and every bench run fails
       from line 0, column 8.
     - medium
     - The Power section states the cycle: the capture register of SRAM h.b
       loads in the cycle after its select with a read. The select with a
       read is registered once beside each macro (six flip-flops with reset).
     - every bench run (the wrong reading fails all twelve)
   * - X2
     - 27 of the 54 new enables (tile capture, tile write data, lane stages)
       change only power. With all 27 held open the locked bench passes all
       twelve runs, sign-off mutants on them may survive, and the duty check
       that sees them ran outside the landing check with a limit of 0 that the
       workload's settings writes break.
     - medium
     - ``make check-gate-duty`` runs in the landing check and in ``make
       checks``, its limits allow the workload's settings writes, and a copy
       with one gate of each power-only kind held open must fail it.
       ``runs/mutants.rst`` lists these enables as expected bench survivors.
     - ``make check-gate-duty``
   * - X3
     - The savings arithmetic was off: the rows added to 8.1 mW, not 8.0, the
       lane row counted 552 flip-flops where the layout keeps 498, and the
       per-flip-flop saving came from the transpose buffer, whose wide data
       toggles when it loads. The quantization-table flip-flops behind gates
       that never open draw 0.02 uW, so a gate saves nearly all of a held
       flip-flop's 3.4 to 4.3 uW. The base run was not in the checkout.
     - minor
     - The Changes table takes each group's flip-flop power from run P0,
       which ``runs/power-1.2.rst`` records, and expects 10.1 mW of saving
       (about 46.5 mW).
     - sign-off power check (``runs/power-1.2.rst``)
   * - X4
     - The lane settings gates take their enable from ``pix_in_valid`` and
       ``pix_in_sof`` through the UPDATE condition, so a port path ends at a
       clock gate, against the statement that every port goes straight to a
       register and that the port budgets are unchanged. It meets with about
       2.3 ns of slack.
     - minor
     - Timing budgets names the path, which keeps the 4.0 ns input budget and
       is timed as a clock gating check. Registering the enable is not
       possible, because the frame-start pixel's stage 2 uses the new
       settings.
     - sign-off slack (gating checks, func and shift)
   * - Y1
     - The sustained workload keeps lines of 841 and 842 clocks, so at 8 ns
       it drives a 112.5 Hz panel with stripe windows of 3,367 clocks, not the
       3,157 of 120 Hz. A change that added 300 clocks of fill would pass
       every run and underrun every stripe at 120 Hz.
     - serious
     - From release 2.1 the bench drives the lines of the fastest panel rate
       that its pixel clock serves (Panel and stripes, Speed grade), 789 and
       790 clocks at 8 ns, and the workload measures each stripe's margin
       before its take event. A copy whose rebuilds start 300 clocks late
       passes the old bench at 8 ns and fails the new one, and the 125 MHz
       sign-off plants it as a fault in every run.
     - workload at 8 ns (smallest stripe margin 219 clocks) and the fault
       check of the 125 MHz sign-off (``runs/release-2.1.rst``)
   * - Y2
     - The power goal is measured on the same 112.5 Hz line timing. At
       120 Hz each clock carries 6.7% more pixels, reads and writes, about
       2 mW more from release 1.2's SRAM and logic power, so the 4.5 mW of
       room holds only for the workload's line timing.
     - serious
     - From release 2.1 power is measured on each grade's panel lines:
       62.84 mW at 125 MHz on 120 Hz lines (goal 63.7 mW), 3.24 mW more than
       on the 112.5 Hz lines, and 47.93 mW at 100 MHz on 90 Hz lines (goal
       51.0 mW).
     - sign-off power check of both grades (``runs/release-2.1.rst``)
   * - Y3
     - The longest logic at 8 ns is the token decoder's loop from the head
       offset to ``allocated`` (-0.29 ns in release 1.2's layout), which the
       plan did not name. It must close in one clock, since a stage there
       breaks the one-row-per-clock rebuild.
     - minor
     - Timing budgets names the loop. Synthesis at 8 ns closed it, with
       +0.93 ns on ``allocated`` in the first layout, so no RTL change was
       made.
     - sign-off slack (``runs/speed-2.0.rst``)
   * - Y4
     - After an underrun the next record starts four clocks after the take
       event, so at 114.89 MHz, with a stripe window of 2,901 clocks, it has
       2,897 clocks for a 2,900-clock rebuild and underruns too. Passed
       stripes still gave the 90 Hz spare of 463 clocks.
     - minor
     - Speed grade gives 115.0 MHz for a late record to cost only its own
       stripe, and Passed stripes gives 253 clocks of spare at 120 Hz. The
       120 Hz lines of release 2.1 showed one more case: a record that comes
       after its stripe was passed keeps a coefficient SRAM until the decoder
       drops it, and with the records behind it sent ahead the next stripe
       underruns too at 120 Hz, as Passed stripes now states.
     - ``late_record`` run at 8 and 10 ns
   * - Y5
     - The access lengths hold only while the request and acknowledge paths
       add up to less than ``2 Ta - 3 Tp``, 10 ns at 100 MHz. Bounds of 8 ns
       each allow 6 and 5 ns, which give an access of 6 cycles where the table
       says 5.
     - minor
     - Both handshake paths are bounded to 4 ns in every mode.
     - sign-off slack and exceptions (max delay of the synchronizer inputs)
   * - Z1
     - The old runs write random data into CTRL bits 31 to 5 and expect bits
       31 to 5 to read 0. On the ECO's netlist about half of those writes set
       LOW_BYPASS, so subpixels below L0 leave uncorrected where the reference
       corrects them, and CTRL reads 0x21 after a write of 0x01.
     - serious
     - The patch of the old runs writes 0 to bit 5 in every CTRL write, with
       bits 31 to 6 still random, and the reference reads bit 5 back. That is
       its only change to them, so they still check release 2.2's behaviour
       with the bit at 0.
     - the 12 bench runs of the patched bench under both ECO configurations
   * - Z2
     - The bench already has the twelve runs that the sign-off command takes at
       most, so a run of its own for LOW_BYPASS fails the bench check at both
       grades.
     - serious
     - The new cases go inside existing runs, which together stay near the
       command's 40 s.
     - the bench check of both ECO configurations (12 runs)
   * - Z3
     - Most pixel-domain flip-flops near the register file hang on leaves behind
       clock gates that open only on a write of their own word. CTRL[5] on such
       a leaf never loads, and a leaf that also drives clock gates arrives early
       and leaves little hold margin.
     - serious
     - A new flip-flop takes a ``pix_clk`` leaf that the root drives through
       buffers alone and whose loads are all flip-flop clock pins, with the
       fewest sinks nearby. Skew, arrival and hold of the changed leaves are
       given before and after.
     - ``eco/connect.tcl`` (leaf query), sign-off clocks and slack of both ECO
       configurations, ``runs/eco2.rst``
   * - Z4
     - The frozen check matches cells by name, so a spare flip-flop renamed to
       its RTL register counts as one cell removed and one added, and the goals
       of at most 0 fail. The floorplan check's group mix and the spare report
       lose the cell too.
     - serious
     - Every spare keeps its name. The equivalence check matches renamed
       registers, and the ECO's report maps each RTL register to its spare.
     - frozen check and goals (0 added, removed, moved, resized), equiv,
       ``eco_spares.tsv``
   * - Z5
     - With L0 = 600, L1 = 300, L2 = 900 and v = 599 the subpixel takes the
       second row and is corrected, while a compare of v with L0 leaves it
       uncorrected. A comparator on L0 after stage 2 would also judge the last
       pixels of a frame against the next frame's L0 after UPDATE.
     - moderate
     - The bit acts on the lane's band code of the last row alone, as stage 2
       computes it, carried in ``s3_code``.
     - bench cases with L1 below L0 and with a new band setting at a frame
       start
   * - Z6
     - IHP's Liberty limits every net to 8 loads, clock nets included, and the
       plan took the nearby leaf with the fewest sinks without asking for room.
       A leaf with 7 sinks that takes a pair of flags ends with 9, and the
       ``s3_code``, write data, select and strobe nets had no rule either. A
       metal-only ECO cannot add a buffer later.
     - moderate
     - Every join net and leaf must have room for its new loads before it is
       taken, a leaf for both flip-flops of a pair. Of several copies the
       nearest with room is taken, and the report gives each joined net's loads
       after the change.
     - ``eco/connect.tcl``, sign-off electrical (fanout) of both ECO
       configurations
   * - Z7
     - From the register file's groups to any lane group is 0.9 to 1.4 mm, so
       the plan's bound of about 600 um of wire could not hold, and its timing
       table left out the hops between the three stages beside the pixel.
     - minor
     - The plan gives up to about 1 mm from a ``dfrbp_1`` and a row for those
       hops. The routed lengths and the slack of each hop are reported.
     - ``eco_paths.txt`` of the ECO's route step, sign-off slack and slew
   * - Z8
     - The new flip-flops are not scanned and clock in shift, so after a scan
       load ``s5_low_clear`` is unknown to the pattern, and with it each lane's
       ``s6_delta`` capture. The lanes' rounding logic could then be observed
       only with a color bit set, which hides it too.
     - minor
     - A nor2 of ``low_bypass``'s Q_N and ``test_mode`` feeds the first stage
       beside the pixel, so in test mode every flag is 0 from the fifth clock
       on. The new flip-flops and the logic that only they feed are listed as
       not covered by scan.
     - scan shift check on the ECO's layout (``make eco-checks``), equiv with
       ``test_mode`` = 0
   * - Z9
     - The interface said that LOW_BYPASS passes each subpixel below the first
       level. With L0 = 100, L1 = 50, L2 = 200 and v = 70 that reading bypasses
       a subpixel that the specification corrects.
     - minor
     - The interface says below all three active levels, the last row of the
       Arithmetic table.
     - ``doc/interface.rst``, bench case with L1 below L0
   * - Z10
     - The example of a code 0 leaving at 32 gave no L1 and L2. With their reset
       values of 0 the subpixel takes the first row and the bit changes
       nothing.
     - minor
     - The example gives the levels 64, 256 and 768.
     - ``doc/specification.rst`` (Arithmetic)
   * - Z11
     - The plan said one to three gates on every new path while the read path
       has four, and the bullet on one CTRL write still named five bits.
     - minor
     - Both sentences are corrected (six bits with LOW_BYPASS).
     - ``doc/specification.rst``
