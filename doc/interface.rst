Niaouli-DMR interface
=====================

This page gives what is seen at the ports and registers of ``niaouli_dmr``.
The behaviour behind it is in the specification.

Ports
-----

======================= ==== ===== ========= ===== ============================
port                    dir  width clock     edge  function
======================= ==== ===== ========= ===== ============================
pix_clk                 in   1               north pixel clock, 125 MHz
pix_rst_n               in   1     async     north pixel domain reset, low
ahb_clk                 in   1               north AHB clock, 50 MHz
ahb_rst_n               in   1     ahb_clk   north AHB reset, low, released
                                                   synchronously
pix_in_data             in   30    pix_clk   west  R [29:20], G [19:10],
                                                   B [9:0]
pix_in_valid            in   1     pix_clk   west  pixel present
pix_in_sol              in   1     pix_clk   west  first pixel of a line
pix_in_sof              in   1     pix_clk   west  first pixel of a frame
pix_out_data            out  30    pix_clk   east  corrected pixel, 0 when not
                                                   valid
pix_out_valid           out  1     pix_clk   east  pixel present
pix_out_sol             out  1     pix_clk   east  first pixel of a line
pix_out_sof             out  1     pix_clk   east  first pixel of a frame
coef_data               in   32    pix_clk   north record word
coef_valid              in   1     pix_clk   north word present
coef_last               in   1     pix_clk   north last word of a record
coef_ready              out  1     pix_clk   north word accepted when valid
ahb_hsel                in   1     ahb_clk   north slave select
ahb_haddr               in   12    ahb_clk   north byte address
ahb_htrans              in   2     ahb_clk   north transfer type
ahb_hwrite              in   1     ahb_clk   north write
ahb_hsize               in   3     ahb_clk   north transfer size
ahb_hburst              in   3     ahb_clk   north ignored
ahb_hprot               in   4     ahb_clk   north ignored
ahb_hwdata              in   32    ahb_clk   north write data
ahb_hready              in   1     ahb_clk   north bus ready
ahb_hreadyout           out  1     ahb_clk   north slave ready
ahb_hrdata              out  32    ahb_clk   north read data
ahb_hresp               out  1     ahb_clk   north 0 OKAY, 1 ERROR
scan_en                 in   1               north scan shift enable
test_mode               in   1               north test mode
scan_in                 in   8               north scan chain inputs
scan_out                out  8               north scan chain outputs
======================= ==== ===== ========= ===== ============================

Registers
---------

All registers are 32 bits wide and reset to 0. Unlisted bits read 0 and
ignore writes, and software writes them as 0.

========= ============ ====== ================================================
address   name         access fields
========= ============ ====== ================================================
0x000     CTRL         RW     [0] ENABLE, [1] BYPASS, [2] BYPASS_R,
                              [3] BYPASS_G, [4] BYPASS_B (release 1.1),
                              [5] LOW_BYPASS (release 2.3)
0x004     UPDATE       RW     [0] UPDATE: write 1 to arm the load of the band
                              settings at the next frame start; reads 1 until
                              the load; writing 0 has no effect
0x008     STATUS       W1C    [0] UNDERRUN, [1] MALFORMED, [2] SYNC_ERROR
0x00C     STRIPE       RO     [8:0] stripe of the last finished rebuild
                              (0 after reset), [16] a rebuild has finished
                              since ENABLE was last set (0 while ENABLE is 0)
0x010     REBUILD_MAX  RO/W   [12:0] the largest rebuild time, in cycles from
                              the first to the last tile-buffer write of a
                              stripe, inclusive; any write clears it
0x020     LEVEL0       RW     [9:0] staged band level L0
0x024     LEVEL1       RW     [9:0] staged band level L1
0x028     LEVEL2       RW     [9:0] staged band level L2
0x02C     RECIP0       RW     [15:0] staged reciprocal R0
0x030     RECIP1       RW     [15:0] staged reciprocal R1
0x100     QTABLE_R     RW     8 words; byte j of word w is the step of
                              position 4w + j
0x120     QTABLE_G     RW     as QTABLE_R
0x140     QTABLE_B     RW     as QTABLE_R
========= ============ ====== ================================================

BYPASS passes every pixel uncorrected, and each color bit the subpixels of its
color. LOW_BYPASS passes uncorrected each subpixel that lies below all three
active band levels, the last row of the Arithmetic table of the
specification, and has no effect with ``L0 = 0``. With the levels in order
that is every subpixel below ``L0``. On
release 2.2 and earlier CTRL[5] is ignored and reads 0, so software written
for those releases must write 0 to it on release 2.3 and later. Bits 31 to 6
read 0.

STATUS bits are set by events and cleared by writing 1. An event in the cycle
of the clearing write wins. REBUILD_MAX saturates at 8,191. A rebuild
finishes in the cycle after its last tile-buffer write, while ENABLE is 1. One
whose last write falls in the cycle in which the pixel domain first sees
ENABLE low (the cycle from which accepted pixels pass uncorrected) has not
finished and changes neither STRIPE nor REBUILD_MAX, and neither does a
rebuild that was stopped or a record that was dropped.

Requests that meet
------------------

=============================================== ==============================
requests                                        outcome
=============================================== ==============================
AHB write to a level or reciprocal, and the     The write gets ERROR while
frame-start load of the band settings           UPDATE reads 1, so the load
                                                takes the whole staged set. A
                                                write while UPDATE is 0 cannot
                                                meet a load.
AHB write of 1 to UPDATE performed at the       UPDATE is armed again, and the
``pix_clk`` edge that accepts the frame-start   next frame start loads the same
pixel of a load                                 staged set once more.
AHB write to CTRL's bypass bits, and accepted   Pixels accepted up to the
pixels                                          ``ahb_clk`` edge that ends the
                                                write's first data-phase cycle
                                                take the old BYPASS, BYPASS_R,
                                                BYPASS_G, BYPASS_B and
                                                LOW_BYPASS, and pixels
                                                accepted after the edge at
                                                which HREADYOUT rises for its
                                                OKAY take the new ones.
                                                Between them one pixel is the
                                                first with the new bits, the
                                                same for all five bits and
                                                ENABLE, also in the cycle of a
                                                group start. It is accepted at
                                                the fourth ``pix_clk`` edge
                                                after the request rises
                                                (Access timing in the
                                                specification). A cleared
                                                ENABLE is seen low from that
                                                pixel on, with the group rule
                                                of Start, disable and
                                                irregular timing.
AHB write that clears a STATUS bit, and the     The event wins and the bit
event that sets it in the same cycle            stays set.
AHB write to REBUILD_MAX, and the end of a      The new measurement is kept.
rebuild in the same cycle
Tile writer and pixel-path prefetch on one      Never both: a half is written
half of the tile buffer                         only while WRITING or in its
                                                first FREE cycle after a
                                                stopped rebuild, and read only
                                                while SHOWN. The tile buffer
                                                asserts it.
Take event of a READY stripe, and that stripe   The take wins: the half
becoming passed by the same take                becomes SHOWN.
Last tile-buffer write of a rebuild, and its    Finished if the last write is
stripe becoming passed                          made in the first cycle in
                                                which the stripe is passed or
                                                earlier (STRIPE and
                                                REBUILD_MAX take it), else
                                                stopped. The half is FREE
                                                either way.
Decoder start of a record, and its stripe       Order free: the record is
becoming passed                                 dropped, or started and
                                                stopped at once. Nothing is
                                                written, and STRIPE,
                                                REBUILD_MAX and MALFORMED do
                                                not change.
Loader and token decoder on one coefficient     Never both: the loader writes
SRAM                                            only an SRAM that the decoder
                                                has released, and the decoder
                                                reads only a complete record.
A record word offered while both coefficient    ``coef_ready`` stays low until
SRAMs hold records                              the decoder releases the older
                                                SRAM, and no word is lost.
AHB access while the pixel domain is in reset   ERROR, with nothing changed; a
                                                request in flight is abandoned
                                                with ERROR.
AHB access in the cycles after ``pix_rst_n``    ERROR for two to three
rises                                           ``ahb_clk`` cycles, then served.
AHB access in the first cycle after             Served normally.
``ahb_rst_n`` rises
Pixel or record word while the pixel domain is  Not accepted: ``coef_ready``
in reset                                        and ``pix_out_valid`` are low.
=============================================== ==============================
