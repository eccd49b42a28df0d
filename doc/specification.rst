Niaouli-DMR specification
=========================

Niaouli-DMR is the Demura correction engine of an automotive OLED display
driver. It corrects per-subpixel luminance mura on a 640 x 1,280 panel at up
to 120 Hz. The block is one flat hard macro, ``niaouli_dmr``, on IHP SG13G2,
with two clocks, eight SRAMs and 45,651 standard cells at RTL freeze. Release
2.0 runs the pixel clock at 125 MHz and also serves 100 MHz products (Speed
grade).

The chip's flash loader streams compressed correction data for each stripe of
four lines. We decode the record, rebuild the stripe's offsets with an 8x4
inverse DCT, and keep them in a ping-pong tile buffer while the pixel path
corrects the stripe before it. Every result is bit-exact against the reference
model in ``model/``.

Data flow
---------

.. code-block:: text

   coef_* --> loader --> coefficient SRAM 0/1 --> token decoder --> dequantizer
          --> row transform --> transpose buffer --> column transform
          --> tile writer --> tile buffer (half 0/1, band 0/1/2)
   pix_in_* --> pixel path (prefetch from tile buffer) --> pix_out_*
   ahb_* --> AHB slave --> bridge --> register file (pixel domain)

All units but the AHB front end run on ``pix_clk``.

Panel and stripes
-----------------

A frame has 1,280 active lines of 640 pixels. A stripe is four lines, so a
frame has 320 stripes, and stripe ``s`` holds lines ``4s`` to ``4s+3``. A tile
covers eight pixels of one stripe (eight columns by four lines), so a stripe
has 80 tiles across. A group is the eight pixels of one line that belong to
one tile, and group ``g`` of a line holds columns ``8g`` to ``8g+7``.

A frame has 1,320 total lines, so a panel at rate ``r`` driven by a pixel
clock ``f`` has ``f / (r x 1,320)`` clocks per line. Lines are whole clocks,
so the four lines of a stripe take ``W = round(4f / (r x 1,320))`` clocks
between them, and the last ``W mod 4`` of the four are one clock longer than
the others. ``W`` is the stripe window of the sequencing below.

======== ========= ====== ===================== ============
grade    ``f``     ``r``  lines of a stripe     ``W``
======== ========= ====== ===================== ============
100 MHz  100 MHz   90 Hz  841, 842, 842, 842    3,367 clocks
125 MHz  125 MHz   120 Hz 789, 789, 789, 790    3,157 clocks
======== ========= ====== ===================== ============

Rounding puts the 125 MHz frame at 330 x 3,157 clocks, 119.98 Hz. The
sustained workload drives these lines at the fastest panel rate that its
pixel clock serves (Speed grade).

Stripe sequencing
-----------------

Three stripes are in flight. While the panel shows stripe ``s`` from one half
of the tile buffer, the transform rebuilds stripe ``s+1`` into the other half,
and the loader stores the record of stripe ``s+2`` in the free coefficient
SRAM. Stripes follow each other in a ring of 320, so stripe 0 of the next frame
is rebuilt while stripe 319 is shown. Stripe ``s`` always lives in half
``s mod 2``. The vertical blanking is spare time.

Half states
~~~~~~~~~~~

Each half of the tile buffer has one owner at a time. Its state is one of:

============ ==================================================================
state        meaning
============ ==================================================================
FREE         The writer may start a rebuild into it.
WRITING      The writer is rebuilding stripe ``k`` into it.
READY        Stripe ``k`` is complete and waits for the pixel path.
SHOWN        The pixel path reads stripe ``k`` from it.
============ ==================================================================

Both halves are FREE after reset and while ENABLE is 0. The transitions are:

* FREE to WRITING when the token decoder starts a good record whose stripe
  number ``k`` has ``k mod 2`` equal to the half, and the writer has ended
  the rebuild before it (last write made, or stopped).
* WRITING to READY in the cycle after the last tile-buffer write of that
  stripe.
* WRITING or READY to FREE when the pixel path has passed stripe ``k``
  (see Passed stripes below). A READY half that a take event takes becomes
  SHOWN instead.
* READY to SHOWN at the pixel path's take event for stripe ``k`` (below).
* SHOWN to FREE at the pixel path's release event for stripe ``k``, or at the
  next take event if that comes first.

In normal operation the rebuild of a record therefore waits until the stripe
two places earlier in the ring has been read for the last time.

Prefetch, take and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel path reads a group's offsets one group ahead. When it accepts the
first pixel of group ``g`` of line ``y`` (column ``8g``), it prefetches the
next group in panel order: group ``g+1`` of line ``y``, or group 0 of line
``y+1`` after group 79, or group 0 of line 0 after line 1,279. We call that
next group the prefetch target. A prefetch is nine SRAM reads (R, G and B of
each band), three in each band SRAM of one half, issued in three consecutive
cycles.

The pixel path keeps a current stripe ``c`` (invalid after reset and while
ENABLE is 0). Prefetches are issued only while ENABLE is 1 and the position is
known (see Position tracking).

* Take event. A prefetch whose target lies in a stripe ``t`` other than ``c``
  first releases ``c``'s half if the pixel path still holds it, then sets
  ``c = t``. If half ``t mod 2`` is READY with stripe ``t``, it becomes SHOWN
  and the prefetch is issued. Otherwise stripe ``t`` is an underrun: UNDERRUN
  in STATUS is set, no read of stripe ``t`` is issued, and every pixel of
  stripe ``t`` passes uncorrected.
* Release event. Once the prefetch whose target is group 79 of line ``4c+3``
  has issued its nine reads (the last read of stripe ``c``), half ``c mod 2``
  becomes FREE. This happens about 218 clocks before the first line of the
  next stripe at 90 Hz. An underrun stripe has no release event, because its
  half was never taken.

In normal operation the take event of stripe ``s+1`` is the prefetch issued at
the first pixel of group 79 of line ``4s+3``, and the release of stripe ``s``
came eight pixels earlier. The rebuild window of a stripe thus runs from the
release of the stripe two places earlier to its own take event: four line
periods, 3,367 clocks at 90 Hz and 3,157 at 120 Hz with 125 MHz, against
2,880 clocks of writes plus the transform's fill (2,900 clocks in all).

A group is corrected only if its nine words were staged for that exact group
(line and group) and its stripe is SHOWN. Otherwise it passes uncorrected at
the same latency.

The tile writer and the pixel path never use one half in the same cycle,
because a half is written only while WRITING or in its first FREE cycle after
a stopped rebuild, and read only while SHOWN. The tile buffer asserts this in
simulation.

Passed stripes
~~~~~~~~~~~~~~

The pixel path has passed stripe ``k`` while ``c`` is valid and
``(c - k) mod 320`` is less than 160, so ``k`` is ``c`` itself or one of the
159 stripes before it in the ring. A record for a passed stripe can no longer
be shown in this frame, so it must not hold a half or the writer. The rules
are exact to the cycle, because STRIPE, REBUILD_MAX and MALFORMED show them:

* The pixel path sets ``c`` at the third clock edge after the edge that
  accepts the pixel of a take event. At the next edge, every WRITING or READY
  half whose stripe is then passed becomes FREE, except a READY half that this
  take event takes. The same holds in any cycle in which a half is WRITING or
  READY with a passed stripe, for example in the cycle after the decoder
  starts a passed record.
* A rebuild whose last tile-buffer write is made in the cycle in which its
  stripe is first seen passed, or earlier, has finished: STRIPE and
  REBUILD_MAX take it as usual, and the half is freed with nothing to stop.
* Any other rebuild in a WRITING half is stopped. One more write can land in
  the half in its first FREE cycle and none later. In that cycle the decoder
  leaves the record and releases its coefficient SRAM if it is still reading
  it, rows already released are flushed from the transform, the writer ends
  the rebuild, and the rebuild-time measurement is dropped. A record word that
  waits for that SRAM is accepted from the third edge after the half becomes
  FREE. A stopped rebuild
  changes neither STRIPE nor REBUILD_MAX. MALFORMED is set for a malformed
  row only if the decoder reached that row before the stop. The loader and
  the other coefficient SRAM are not touched.
* A good record whose stripe is passed is dropped as soon as it is the next
  record and the decoder is idle, whether or not its half is free, as a bad
  record is: its coefficient SRAM is released, nothing is written, no flag is
  set, and STRIPE keeps its value. A record that the decoder starts just
  before its stripe becomes passed is stopped by the rules above instead, with
  the same outcome at the ports.

A late record therefore costs its own stripe only, provided the records
behind it arrive in time. The take event of an underrun stripe ``t`` sets
``c = t``, so a rebuild of ``t`` that is still running stops, and its half is
FREE, four clock edges after the pixel of that take event is accepted. The
writer then starts the next record, whose own take event is four line periods
after the take event of ``t`` (3,367 clocks at 90 Hz and 3,157 at 120 Hz with
125 MHz), so a next record that is complete in time still has 463 clocks to
spare at 90 Hz and 253 at 120 Hz. A record that arrives
after its stripe was passed is dropped when it reaches the decoder, and the
records behind it go on as soon as they are complete. The half of an
underrun stripe is FREE from that same take event whatever the lines after it
look like, so a short last line or a frame start in mid-frame holds no half.

A record that arrives after its stripe was passed keeps its coefficient SRAM
until the decoder reaches it and drops it. A record that the stream sends
behind it can only load once that SRAM is free, so when the decoder is still
rebuilding the stripe before, the stripe of that next record underruns if its
load and its rebuild of 2,900 clocks no longer fit before its take event. The
bench's ``late_record`` run sends the records of stripes 11 and 12 ahead of a
record of stripe 10 that comes after its release event. At 90 Hz only stripe
10 passes uncorrected, while at 120 Hz stripe 13 underruns as well, because
its record loads behind the dropped one while stripe 12 is still being
rebuilt. A source that has missed a stripe therefore does best to skip that
record.

The rules assume the record source of the interface: records in ring order,
each complete before its stripe's rebuild window closes. A source that falls
behind the panel, for example after a frame start in mid-frame, sees its
records for passed stripes dropped as fast as the loader accepts them, about
one word a clock, so it catches up after about ``p / (r - 1)`` stripe
periods, where ``p`` is the number of stripes that it is behind and ``r`` is
the number of records that it delivers in one stripe period.

Start, disable and irregular timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ENABLE set. The loader starts to accept records and the writer rebuilds them
  as the halves allow. The pixel path makes take events from its next
  prefetch on, so stripes before the first complete one underrun. A stripe
  rebuilt before that first take event is freed if the take event finds it
  passed, and records for passed stripes are dropped, so a source that starts
  at stripe 0 catches up with the panel as given under Passed stripes.
* ENABLE cleared. The loader drops ``coef_ready`` and forgets any partial
  record, both coefficient SRAMs are marked empty, the transform pipeline
  stops writing from the next cycle, both halves become FREE and the current
  stripe becomes invalid. Every pixel accepted while ENABLE is 0 passes
  uncorrected. Position tracking goes on.
* BYPASS set. Only the offset applied to pixels is forced to zero. Records,
  rebuilds, prefetches, take and release events and UNDERRUN continue as with
  BYPASS clear.
* BYPASS_R, BYPASS_G or BYPASS_B set (release 1.1). The offset applied to
  that color's subpixels is zero, exactly as under BYPASS, and the other two
  colors are corrected as before. A color is bypassed while BYPASS or its own
  bit is set. Nothing else changes.
* One CTRL write changes ENABLE, BYPASS, the color bits and LOW_BYPASS for the
  same pixel. The pixel domain sees all six bits at their new values from the same
  cycle, the cycle of the first pixel accepted at p3 + ``Tp`` (Access timing).
  A write that clears ENABLE and changes a bypass bit therefore corrects every
  pixel before that cycle with the old bypass bits, apart from the group
  rule below, and passes the rest uncorrected. A write that sets ENABLE
  applies the new bypass bits to the stripes that are corrected after it.
* Frame start in mid-frame, or a short line. The group that starts at the
  unexpected marker passes uncorrected, unless its words were staged for it,
  which happens only after a line of 633 to 639 pixels whose next line starts
  8 or more cycles after its pixel at column 632. SYNC_ERROR is set either
  way, and the prefetch order continues from the new position. After a frame start
  in mid-frame, ``c`` becomes 0 at the next take event, which takes stripe 0
  if it is READY and frees every other WRITING or READY half whose stripe is 0
  or 161 to 319, unread. A half that
  holds a stripe from 1 to 160 keeps it for that stripe in the new frame.
  Stripes of both parities then underrun until the halves and the records
  meet the panel again: a half waits for its stripe, at most half a frame,
  and the records for stripes that are now passed are dropped. If frames
  keep restarting before the panel reaches a held stripe, the half is never
  freed and ``coef_ready`` stays low; clearing ENABLE recovers.
* Long line or long frame. Pixels at column 640 or beyond, or on line 1,280 or
  beyond, pass uncorrected, and SYNC_ERROR is set. The frame start that ends
  a long frame is not one in mid-frame: group 0 of line 0 was prefetched from
  line 1,279 and is corrected if its stripe is SHOWN.
* First frame after reset. The position is unknown until the first frame
  start, so the first group of that frame passes uncorrected without an error.

Details of the sequencing
~~~~~~~~~~~~~~~~~~~~~~~~~

* The writer starts the next record only after the last tile-buffer write of
  the stripe before it, or after that rebuild was stopped, so two stripes
  never share the transform pipeline. This costs about 20 clocks of fill per
  stripe.
* No prefetch is made from a pixel at column 640 or beyond or on line 1,280
  or beyond. The group after such a pixel therefore keeps the words staged
  before it and is corrected if they are its own.
* When two group starts come less than three cycles apart (lines of a few
  pixels), the newer prefetch replaces the older one. A take event that the
  older one made still counts.
* A pixel accepted in the cycle in which ENABLE is seen low, or later, passes
  uncorrected. So does every pixel of a group whose first pixel is accepted
  in the cycle just before, because that group's words are dropped with
  ENABLE before its first pixel reaches the staging. The band settings load
  at a frame start whatever ENABLE is. A take event whose ``c`` would be set
  at or after the edge at which ENABLE is first seen low (p3 + ``Tp`` of the
  clearing write) is dropped and sets no UNDERRUN.

Position tracking
~~~~~~~~~~~~~~~~~

The pixel path counts the column and line of accepted pixels (``pix_in_valid``
high). A pixel with ``pix_in_sof`` is column 0 of line 0 and makes the
position known. A pixel with ``pix_in_sol`` and not ``pix_in_sof`` is column 0
of the next line. Every other accepted pixel is one column to the right. A
frame start is expected after the last pixel of line 1,279, and a line start
after the last pixel of any other line. A marker elsewhere sets SYNC_ERROR,
provided the position was known. Markers on a cycle with ``pix_in_valid`` low
are ignored.

Coefficient records
-------------------

Stream
~~~~~~

``coef_data``, ``coef_valid``, ``coef_last`` and ``coef_ready`` form a valid
and ready stream. A word is transferred in a cycle in which both
``coef_valid`` and ``coef_ready`` are high. ``coef_last`` marks the last word
of a record. ``coef_ready`` is low during reset, while ENABLE is 0, and while
the coefficient SRAM that the next word must go to still holds a record that
the decoder has not finished reading.

Record format
~~~~~~~~~~~~~

A record is a header word followed by token words. Each token word holds two
16-bit tokens, the first in bits 15:0. The record is at most 1,024 stream words
(32 kbit), so it carries at most 2,046 tokens.

============= =================================================================
header bits   field
============= =================================================================
31:24         tag, 0xC5
23:19         reserved, ignored
18:10         stripe number, 0 to 319
9:0           length, the number of token words, 1 to 1,023
============= =================================================================

============= =================================================================
token bits    field
============= =================================================================
15:11         run, the number of zero coefficients before this level (0 to 31)
10:8          reserved, ignored
7:0           level, signed; a level of 0 is the end-of-tile token
============= =================================================================

A stripe record holds 720 tiles, band outermost and tile innermost: tile ``t``
of color ``c`` in band ``b`` is tile number ``240b + 80c + t`` of the record,
counting from 0. Each tile's 32 coefficients are scanned in row-major
order, position ``p = 8v + u`` for coefficient row ``v`` (0 to 3, vertical
frequency) and column ``u`` (0 to 7, horizontal frequency). A level token's
position is the previous level's position plus one plus its run, counting from
-1 at the start of each tile. The end-of-tile token closes the tile, and every
position not given a level holds zero.

Header checks
~~~~~~~~~~~~~

The loader stores token word ``i`` (0 to 1,022) in bits ``32(i mod 2)+31`` to
``32(i mod 2)`` of address ``i/2`` of the coefficient SRAM, and checks the
header. The record is bad if the tag is not 0xC5, the stripe number is 320 or
more, the length is 0, or the number of token words up to ``coef_last`` is not
the length. Words after the 1,023rd token word are accepted and dropped. A bad
record still occupies its coefficient SRAM, sets MALFORMED when its last word
is accepted, and is discarded by the decoder without any tile-buffer write, so
its stripe underruns. Records go to coefficient SRAM 0 and 1 in turn, and the
decoder takes them in the same order. A good record whose stripe the pixel
path has passed is dropped in the same way, without a flag (see Prefetch,
take and release).

Token decoding and the row rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder releases one coefficient row per clock, rows 0 to 3 of each tile in
turn. For each row it looks at the tokens from the first one not yet consumed:

* the row's levels are the leading level tokens whose positions lie in the row;
* the row is closed by the next token, which is either the end-of-tile token
  or a level in a later row, or by its own level at position ``8v+7`` when
  ``v < 3``;
* the row consumes its levels, and the end-of-tile token when that closes it;
* after the end-of-tile token, the remaining rows of the tile are zero and
  consume nothing.

The tokens examined for a row are its levels plus its closing token, if that
is another token. A legal record examines at most four tokens for every row,
so the decoder, which reads four tokens per clock, never stalls and the 2,880
rows of a stripe are released in 2,880 consecutive clocks. A row that examines
more is decoded exactly, costs one bubble for each further four tokens, and
makes the record malformed.

The other malformed cases are decoded in a fixed way, so the model and the RTL
agree on every record:

* Row 3 closed by a level token (a position past 31, or a missing end-of-tile
  token). The tile ends after row 3 and that token starts the next tile.
* Tokens that run out. Tokens past the record's token count read as 0x0000,
  which is an end-of-tile token, so the remaining tiles are zero.
* Tokens left after the 720th tile are ignored. This is legal for a single
  padding token in the last word, and malformed otherwise.

An end-of-tile token may carry any run and any reserved bits, and a single
padding token in the last word may hold any value. The length check counts
every token word up to ``coef_last``, the dropped ones included. Tokens read
past the record's end count as examined tokens, so the first one can cost its
row a bubble, and each later one closes a row of its own.

Each of these sets MALFORMED once the decoder reaches it. A stripe decoded from
a malformed record is written normally and may underrun if its bubbles make it
late.

Transform
---------

Dequantization
~~~~~~~~~~~~~~

Each color ``c`` has a quantization table of 32 unsigned 8-bit steps
``Q[c][p]``. A coefficient is ``C[v][u] = level x Q[c][8v+u]``, a signed 16-bit
value. Zero positions stay zero.

Row pass
~~~~~~~~

The row pass is an 8-point inverse DCT of each coefficient row, with 13-bit
signed constants ``K8[x][u]`` (rows are ``x``, columns ``u``):

.. code-block:: text

   x=0:  2896  4017  3784  3406  2896  2276  1567   799
   x=1:  2896  3406  1567  -799 -2896 -4017 -3784 -2276
   x=2:  2896  2276 -1567 -4017 -2896   799  3784  3406
   x=3:  2896   799 -3784 -2276  2896  3406 -1567 -4017
   x=4:  2896  -799 -3784  2276  2896 -3406 -1567  4017
   x=5:  2896 -2276 -1567  4017 -2896  -799  3784 -3406
   x=6:  2896 -3406  1567   799 -2896  4017 -3784  2276
   x=7:  2896 -4017  3784 -3406  2896 -2276  1567  -799

``K8[x][u]`` is ``8192 a(u) cos((2x+1) u pi / 16)`` rounded to the nearest
integer, with ``a(0) = sqrt(1/8)`` and ``a(u) = 1/2`` otherwise. The pass gives

.. code-block:: text

   T[v][x] = (sum over u of K8[x][u] * C[v][u] + 4096) >> 13

where ``>>`` is an arithmetic shift, so each pass rounds half up. ``T`` fits in
18 signed bits for every input.

Column pass
~~~~~~~~~~~

The column pass is a 4-point inverse DCT with ``K4[y][v] = 4096 b(v) cos((2y+1)
v pi / 8)``, ``b(0) = 1/2`` and ``b(v) = sqrt(1/2)`` otherwise:

.. code-block:: text

   y=0:  2048  2676  2048  1108
   y=1:  2048  1108 -2048 -2676
   y=2:  2048 -1108 -2048  2676
   y=3:  2048 -2676  2048 -1108

.. code-block:: text

   O[y][x] = sat8((sum over v of K4[y][v] * T[v][x] + 2048) >> 12)

``sat8`` limits the value to -128 to 127. ``O`` is the offset of pixel ``x``
of the tile on line ``y`` of the stripe, in quarter codes (signed 8 bits).

Tile buffer
-----------

Six 1024x64 SRAMs hold the offsets, one for each half ``h`` and band ``b``
(tile SRAM h.b). A word holds the eight offsets of one color on one line of one
tile, pixel ``x`` in bits ``8x+7`` to ``8x``. The address of color ``c``
(R = 0, G = 1, B = 2), line ``y`` of the stripe and tile ``t`` is
``320c + 80y + t``, so each SRAM uses 960 of its 1,024 words. The tile writer
writes one word per clock, in record order, into the band SRAM of the half that
it owns.

Pixel path
----------

Arithmetic
~~~~~~~~~~

For each subpixel of 10-bit value ``v``, with band levels ``L0``, ``L1``,
``L2`` (10 bits) and reciprocals ``R0``, ``R1`` (16 bits), the pixel path picks
the lower band ``lo``, the upper band ``hi`` and the fraction ``f``:

========================= ==== ==== ==========================================
condition (first match)   lo   hi   f
========================= ==== ==== ==========================================
``v >= L2``               2    2    0
``v >= L1``               1    2    ``min(255, ((v - L1) * R1 + 128) >> 8)``
``v >= L0``               0    1    ``min(255, ((v - L0) * R0 + 128) >> 8)``
otherwise                 0    0    0
========================= ==== ==== ==========================================

Software writes ``Rk = min(65535, round(65536 / (L(k+1) - Lk)))`` for a
non-empty interval. The fraction saturates at 255, because an interval of 512
codes or more would otherwise round up to 256 at its last code. With the
offsets ``Olo`` and ``Ohi`` of that subpixel's color in bands ``lo`` and
``hi``:

.. code-block:: text

   P     = 256 * Olo + f * (Ohi - Olo)          (= Olo (256 - f) + Ohi f)
   delta = (P + 512) >> 10                      (whole codes, -32 to 32)
   out   = min(1023, max(0, v + delta))

An uncorrected pixel has ``out = v``. The three subpixels are R in
``pix_in_data[29:20]``, G in ``[19:10]`` and B in ``[9:0]``.

BYPASS travels with the pixel to stage 3 and clears both offsets of every
color in the byte and band select of stage 4, so ``P`` is 0 and ``delta`` is
``512 >> 10 = 0``. A color bit of release 1.1 is sampled in the same cycle,
travels with the pixel through stages 1 to 5 and clears its own lane's
``delta`` at stage 6, which gives the same ``delta`` of 0 for the same pixel.

LOW_BYPASS (CTRL[5], release 2.3) leaves a subpixel uncorrected when it takes
the last row of the table above. The row is the band code that the lane forms
at stage 2 from the active levels of the pixel's frame, so each subpixel is
judged alone, and with the levels out of order a subpixel below ``L0`` that is
at or above ``L1`` or ``L2`` takes another row and is corrected as before. With
``L0 = 0`` no subpixel takes the last row and the bit changes nothing. For
example, with the levels 64, 256 and 768 and ``O0 = +127`` quarter codes, a
subpixel of code 0 leaves at 32 with the bit at 0 and at 0 with the bit at 1,
while a subpixel of code 64 is corrected either way.

The bit is sampled with the pixel at stage 1, like BYPASS and the color bits,
and travels with it to stage 3. In the cycle in which the pixel moves to stage
4, each lane ANDs it with its band code of the last row, and that flag travels
through stages 4 and 5 and clears the lane's ``delta`` at stage 6 together with
the color bit. A write of LOW_BYPASS therefore takes effect from the same pixel
as a write of the other CTRL bits, the one accepted at p3 + ``Tp`` (Access
timing), in mid-frame too. A subpixel that BYPASS or its color bit bypasses
has ``delta`` = 0 with the bit at 0 or 1.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

======= =======================================================================
stage   work
======= =======================================================================
1       input port register
2       band compare and distance to the lower level
3       fraction product, as two partial products
4       fraction rounded and saturated to 8 bits, byte and band select from
        the staged words
5       interpolation product
6       rounding to whole codes
7       add and clamp
8       output port register
======= =======================================================================

A pixel sampled at rising edge ``n`` is sampled by the receiver at edge
``n + L``, with ``L = 8``, the number of register stages from port to port.
``L`` is the same for every pixel, in every mode of the engine (corrected,
bypassed, disabled, underrun). ``pix_out_valid``, ``pix_out_sol`` and
``pix_out_sof`` are the input markers ``L`` cycles late, with ``sol`` and
``sof`` forced low where ``valid`` was low. ``pix_out_data`` is 0 whenever
``pix_out_valid`` is low, from the assertion of ``pix_rst_n`` on.

At 125 MHz the latency is 64 ns, and 80 ns at 100 MHz. SRAM read data goes
straight into a register beside the macro with no logic between, and each
tile SRAM is clocked ahead of these capture registers, because its read takes
nearly the whole 8 ns period (Timing budgets).

Register access
---------------

Clocks and crossing
~~~~~~~~~~~~~~~~~~~

``pix_clk`` runs at 125 MHz (or 100 MHz, Speed grade) and ``ahb_clk`` at 50
MHz, asynchronous to each other in every mode. All configuration registers live in the pixel domain. The
AHB slave holds an access in ``ahb_clk`` registers (address, direction, write
data) and passes it to the pixel domain over a four-phase request and
acknowledge handshake with two-flop synchronizers. The pixel side performs the
access, holds the read data and the error flag in its own registers, and
raises the acknowledge. These holding registers take no reset, so a reset can
stop a handshake but never change data under it. The slave starts a new
request only after it has seen the previous acknowledge fall.

An access ends with OKAY or with the two-cycle ERROR response. An access that
the pixel side has completed but whose OKAY would start while the pixel domain
is already in reset ends with ERROR instead.

Access timing
~~~~~~~~~~~~~

An access goes through these edges, where a synchronizer takes a change at the
first edge of its clock after the change. ``Tp`` is the ``pix_clk`` period and
``Ta`` the ``ahb_clk`` period.

=============================== ==============================================
edge                            what happens
=============================== ==============================================
``ahb_clk`` edge a0             address phase sampled, ``HREADYOUT`` falls
``ahb_clk`` edge a1             request rises, one cycle after a0, or one
                                cycle after the slave sees the acknowledge of
                                the access before low, if that is later
``pix_clk`` edges p1 and p2     first and second request synchronizer stage
``pix_clk`` edge p3             the access is performed (a written register
                                takes its value) and the acknowledge rises
``ahb_clk`` edges after p3      first and second acknowledge synchronizer
                                stage, then ``HREADYOUT`` rises with OKAY at
                                the third
=============================== ==============================================

A pixel accepted at p3 or before sees the old value of a written register, so
the first pixel that sees a new CTRL value is the one accepted at p3 + ``Tp``,
the fourth ``pix_clk`` edge after a1. The acknowledge falls in the same way
after the request falls with the OKAY, three ``pix_clk`` edges after it, and
the slave sees it low two ``ahb_clk`` edges after that.

With ``t`` the time from a1 to p1 (0 < ``t`` <= ``Tp``), p3 falls
``2 Tp + t`` after a1, and the slave samples the acknowledge at the first
``ahb_clk`` edge after p3, ``m = ceil((2 Tp + t) / Ta)`` cycles after a1
where no two edges coincide. ``HREADYOUT`` is then low for
``3 + m`` cycles when a1 follows a0 at once, and for up to ``m' + m + 3``
cycles when a0 follows the OKAY of the access before at once, where ``m'``
belongs to the falling acknowledge of that access. Both ``m`` and ``m'`` lie
between ``floor(2 Tp / Ta) + 1`` and ``ceil(3 Tp / Ta)``, which gives these
access lengths.

=========== ======= ======= ============ ============= ==================
``pix_clk`` ``Tp``  ``m``   alone        back to back  cycles with
                                                       ``HREADYOUT`` low
=========== ======= ======= ============ ============= ==================
100 MHz     10 ns   2       5            7             5 to 7
125 MHz     8 ns    1 or 2  4 or 5       5 to 7        4 to 7
=========== ======= ======= ============ ============= ==================

An access that does not follow the one before at once, but starts before the
acknowledge of that one is seen low, takes a length in between.

An access that the register file refuses (an unmapped address or a forbidden
write) goes through the same edges. Its two-cycle ERROR response starts at the
edge at which an OKAY would rise, and its request falls at that edge, as after
an OKAY. An access of the wrong size or alignment raises no request, and its
ERROR response starts at a0. The length of the first access after a reset of
either domain is not fixed by these edges, because the handshake may still be
settling from an access that the reset cut short, but it lies in the range
above. In silicon a
change close to an edge can be taken one edge later, which is the same as a
larger ``t`` and stays within these lengths.

Accesses
~~~~~~~~

Only word accesses (``HSIZE`` = 2, ``HADDR[1:0]`` = 0) are served. Any other
size or alignment, an unmapped address, or a forbidden write (below) gets an
ERROR response and changes nothing. IDLE and BUSY transfers get a zero-wait
OKAY. ``HBURST`` and ``HPROT`` are ignored, and NONSEQ and SEQ are served
alike. ``HRDATA`` is 0 after ``ahb_rst_n`` and then holds the data of the last
read that went through the handshake. A read that the register file refuses
leaves HRDATA unchanged. A write to a read-only register gets
OKAY and changes nothing.

Band settings and UPDATE
~~~~~~~~~~~~~~~~~~~~~~~~

The band levels and reciprocals are written into staging registers. Writing 1
to UPDATE arms a load of the whole set into the active registers at the next
frame start, that is, for the first pixel accepted with ``pix_in_sof`` after the
write has been performed in the pixel domain (at p3 + ``Tp`` or later, Access
timing). The load happens at the ``pix_clk`` edge that accepts that pixel, and
an access performed after that edge reads UPDATE as 0. A write of 1 to UPDATE
performed at that edge arms it again, for the next frame start. While UPDATE
is 1, a write to a level or reciprocal gets an ERROR response and changes
nothing, so a frame never mixes two settings. The active set is 0 from reset
until the first load.

Quantization tables can be written only while ENABLE is 0. A write to them
while ENABLE is 1 gets an ERROR response and changes nothing.

Resets
------

``pix_rst_n`` and ``ahb_rst_n`` are active low.

* ``pix_rst_n`` is asserted asynchronously and released through a two-flop
  reset synchronizer in the pixel domain. It clears the registers, the pixel
  pipeline's valid bits, both halves, both coefficient SRAMs' states and the
  pixel side of the handshake. A second two-flop synchronizer of the same pin
  in the AHB domain tells the slave that the pixel domain is in reset: while it
  is asserted, and for two to three ``ahb_clk`` cycles after ``pix_rst_n``
  rises (two synchronizer stages and the phase between the clocks), an access
  gets an ERROR response, and a request in flight is abandoned with an
  ERROR response. An access sampled in that time gets its ERROR response
  from a0, and the ERROR response of a request in flight starts at the first
  or second ``ahb_clk`` edge after ``pix_rst_n`` falls (the second where its
  OKAY would have started at the first).
* ``ahb_rst_n`` is asserted asynchronously and released synchronously to
  ``ahb_clk``, as the AHB protocol defines for HRESETn. It resets the AHB front
  end directly, with recovery and removal timed against ``ahb_clk``, so the
  first address phase after the release is sampled. A write whose request the
  pixel side has already seen can still land after ``ahb_rst_n`` is asserted.
  The pixel domain and its registers are not affected.
* In test mode (``test_mode`` = 1) the reset pins drive the flip-flops
  directly, so the tester controls them.

While the pixel domain is in reset, ``coef_ready`` and ``pix_out_valid`` are
low and pixels are not accepted. The first pixel accepted after ``pix_rst_n``
rises is the one at the third ``pix_clk`` edge after the rise. While the AHB
domain is in reset,
``HREADYOUT`` is high and ``HRESP`` is OKAY, and no transfer is accepted.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop with a reset clears as soon as its reset is asserted, and every
data register without one is qualified by a valid bit or a handshake that has
one. The minimum lengths come from the synchronizers that must see the reset:

* ``pix_rst_n`` low for at least 40 ns: two ``pix_clk`` periods for the pixel
  reset synchronizer and two ``ahb_clk`` periods for its copy in the AHB
  domain, whose assertion is asynchronous but whose two stages must both have
  been set to give the cycles of ERROR after the release.
* ``ahb_rst_n`` low for at least 40 ns, two ``ahb_clk`` periods, which the
  AHB protocol's synchronous release needs.

Both resets may be asserted together or in any order.

Speed grade
-----------

Release 2.0 signs off with ``pix_clk`` at 125 MHz (8 ns), for 640 x 1,280
panels at 120 Hz. A stripe's rebuild of 2,900 clocks then fits in its window
of 3,157 clocks, and the panel rate that a clock serves is
``f / (2,900 x 330)``, so 120 Hz needs at least 114.9 MHz in steady state.
After an underrun the next record starts four clocks after the take event
(Passed stripes), so that a late record costs only its own stripe at 120 Hz
the clock must be at least ``(2,900 + 4) x 330 x 120 Hz``, 115.0 MHz. The block runs
unchanged at any ``pix_clk`` from 100 to 125 MHz, and a 100 MHz product keeps
the 90 Hz of release 1.2. Function, ports, registers, pins, outline and the
pixel latency of 8 clocks are those of release 1.2. ``ahb_clk`` stays at
50 MHz and the shift mode at 25 MHz.

========================== ============= =============
item                       release 1.2   release 2.0
========================== ============= =============
``pix_clk``                100 MHz       125 MHz
panel rate                 90 Hz         120 Hz
stripe window              3,367 clocks  3,157 clocks
pixel latency              8 clocks      8 clocks
crossing bounds            10 ns         8 ns
power goal (typical)       51.0 mW       63.7 mW
========================== ============= =============

The port budgets stay in nanoseconds, because they are the delays of the
neighbouring blocks and not shares of our period. The power goal is release
1.2's scaled by the clock, so the energy per pixel is the same on the same
line timing.

The grades' panels run at 120 and 90 Hz, and 60 Hz below them. A clock
``f`` serves a rate ``r`` when a late record still costs only its own stripe,
that is when ``f >= (2,900 + 4) x 330 x r``, so 120 Hz needs 115.0 MHz and
90 Hz 86.3 MHz. The sustained workload drives the lines of the fastest rate
that its pixel clock serves (Panel and stripes), 120 Hz at 8 ns and 90 Hz at
10 ns, and every run that uses panel lines takes them from the same rule. A
legal rebuild must finish within the stripe window less 67 clocks (3,090 at
120 Hz and 3,300 at 90 Hz) of the moment that it can start. Each grade's
sign-off configuration runs the bench at its own period, so the rebuild
cycles, the constant latency, the stripe deadline and the smallest stripe
margin are checked under both line timings.

Timing budgets
--------------

Every path is judged at the slow corner (1.08 V, 125 C) with 5% derates on
cells and nets, early and late, and hold also at the fast corner. A register
to register path on ``pix_clk`` has 8 ns less 0.3 ns of setup uncertainty,
so about 6.9 ns of logic and wire remain once the clock-to-output and setup
times of a scan flip-flop (about 0.45 and 0.3 ns) are taken off. The
transform's stages take at most about 6.5 ns in synthesis, which leaves
little room for the wires, so synthesis and placement are timed at 8 ns.

The token decoder closes one loop in every clock, from the head offset
through the row outcome to the queue and fetch counters (``allocated``,
``occupancy``, the queue entries' gates), because a legal stripe releases one
row each clock and a stage there would break the 2,880-clock rebuild. Release
1.2's layout, synthesized for 10 ns, misses on it by 0.29 ns at 8 ns, and
synthesis at 8 ns closes it.

The tile SRAM read is the tightest path. The 1024x64's clock-to-data time
is 7.29 to 7.43 ns at the slow corner and 7.65 to 7.80 ns with the derate,
and the capture register needs about 0.3 ns of setup, against 7.7 ns of the
period after uncertainty. Release 1.2's layout, timed at 8 ns, misses on all
384 capture registers by up to 0.63 ns. The final layout's slack shows that
each read needs its SRAM clocked 0.44 to 0.48 ns ahead of the mean arrival at
its capture registers, the derates on the diverging clock paths included.
Each tile
SRAM is therefore clocked about 1 ns ahead of its capture registers (Clock
trees), 1.03 to 1.12 ns in the final layout of release 2.0. The lead comes out
of the SRAM's inputs, whose address, data and select paths had over 5 ns of
setup slack at 8 ns, and it eases hold into the SRAM. The SRAM's
clock-to-data time of 2.67 ns at the fast corner keeps hold at the capture
registers for any lead below about 2.5 ns. The read data still goes straight
into a capture register beside the macro, and the read address and select
come from registers copied for each SRAM. The coefficient SRAMs (512x64,
6.42 ns) keep the registers' clock and leave about 0.5 ns.

Two other ways were weighed. A two-cycle read with a multicycle path would
need the prefetch to space its three reads of each SRAM in a group by two
clocks and an assertion that no access follows a read before its data is
taken. Twelve 512x64 macros in place of the six 1024x64 would read in
6.42 ns but add about 217,500 um2 of macro area in the frozen outline (near
60% utilization) and the pins of six more macros to the read channel. Both
change the design where a clock lead changes only the tree.

========================= ========= ============================================
port group                budget    left inside the block at 8 ns (20 ns)
========================= ========= ============================================
``pix_in_*``              4.0 ns    3.7 ns to the input port register
``pix_out_*``             4.5 ns    3.2 ns from the output port register
``coef_*``                5.5 ns    2.2 ns in and out
``ahb_h*``, ``ahb_rst_n`` 10 ns     9.4 ns of the 20 ns period
``scan_*`` (shift)        10 ns     29.7 ns of the 40 ns period
========================= ========= ============================================

Port budgets count from the mean clock arrival at the registers, so every
port goes straight to or from a register: the input port register of the
pixel path, the output port register, and registers beside the coefficient
and AHB pins. The coefficient stream keeps only 2.2 ns, so ``coef_ready``
leaves from a register and gate beside its pin, and ``coef_valid`` and
``coef_last`` reach the loader's ready register last through its logic. One
exception is older than the clock gates and is kept: ``pix_in_valid`` and
``pix_in_sof`` also reach the lanes' settings through the UPDATE condition in
the same cycle, because the frame-start pixel's stage 2 compares with the new
settings. That path ends at the enable of the three lane settings gates and at
UPDATE's flip-flop, which clears at the same edge, and it has the same 4.0 ns
input budget. Its slack is part of the sign-off slack
check, since the gates' enables are timed as clock gating checks. Each
crossing between the clocks is bounded to one functional pixel period, 8 ns,
in both modes and has no hold check. ``pix_rst_n`` is bounded to 8 ns into
its two synchronizers. The request and the acknowledge are bounded more
tightly, to 4 ns each, because the access lengths of Access timing hold only
while their two delays add up to less than ``2 Ta - 3 Tp``, 10 ns at 100 MHz
and 16 ns at 125 MHz.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge horizontal, sized at RTL
freeze for 56% utilization with the SRAMs counted. The cell area that sizes
it is the synthesized area with every flip-flop counted as its scan version
and an allowance for the clock trees, as the design review asked (R7):

================================================ ==============
item                                             area
================================================ ==============
synthesized cells (registers kept)               725,932 um2
scan flip-flops, 7,480 x 14.5 um2                108,574 um2
clock trees, 1,078 buffers                       25,427 um2
SRAMs, six 1024x64 and two 512x64                1,883,882 um2
total                                            2,743,815 um2
core at 56%                                      4,899,669 um2
================================================ ==============

On the row and track grid this gives a core of 3,147.36 x 1,561.14 um and a
die of 3,167.64 x 1,583.82 um (5.017 mm2), which is frozen.

.. code-block:: text

   north  coef_*, pix_clk, pix_rst_n   [coef SRAM 0][coef SRAM 1]   ahb_*, ahb_clk, scan_*, test_mode
          loader, decoder, dequantizer, transforms, tile writer, registers  (517 um)
          [tile 1.0]   160 um   [tile 1.1]   160 um   [tile 1.2]        pins face south
   west   pix_in_* ==== read channel, 181 um: capture, staging, pixel lanes ==== pix_out_*   east
          [tile 0.0]   160 um   [tile 0.1]   160 um   [tile 0.2]        pins face north
   south

Tile SRAM h.b holds half h of band b. Half 0 sits on the south core edge,
mirrored so that its pins face north, and half 1 sits above it with its pins
facing south across the read channel that both halves share. Each column
holds both halves of one band, so the pixel path meets bands 0, 1 and 2 as it
runs from west to east. The transform's write bus and the configuration reach
the channel through the 160 um gaps, because only Metal5 and TopMetal1 cross
an SRAM. The two coefficient SRAMs sit on the north edge with their pins
facing south into the transform region, so the data flows from north to
south. The halos are 10 um, 15 um on pin edges, and the gaps between the
columns carry soft placement blockages so that the placer leaves them to the
wires. The pin placer chose the pin positions for release 1.0 within these
edge regions. Later releases keep them: ``flow/pins.tsv`` holds every signal
pin's layer and position, taken from release 1.1's final DEF by
``flow/pin_table.py``, and the floorplan places the pins from it.

The power grid uses Metal1 follow-pin rails and TopMetal1 straps, which are
also the block's supply pins. Metal5 straps over each SRAM tie its Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to TopMetal1. TopMetal2 belongs to
the chip and carries no shape of ours. Signals and clocks route on Metal2 to
Metal5.

Clock trees
-----------

Each clock has its own tree of buffers, rooted at a large buffer beside its
pin on the north edge (``pix_clk`` in the north-west, ``ahb_clk`` in the
north-east). Leaf clusters hold at most eight sinks, because IHP's Liberty
limits every fanout to 8, clock nets included. The builder bounds skew at 0.2
ns and slew at 0.15 ns and uses no inverters. The SRAM clock pins are taken
off before the tree is built and hung afterwards on buffers of their own, so
that the builder gives them no early branch that nobody chose. The six tile
SRAMs get a branch of their own: a large buffer in the middle of the read
channel and a buffer beside each SRAM clock pin. The branch hangs on the tree
net whose arrival, with the branch and its wire, comes nearest to 0.95 ns
ahead of the mean arrival at the SRAMs' capture registers, and the flow
stops if a placed lead falls outside 0.6 to 1.25 ns. From release 2.2 the
flow measures the placed branch on each candidate net instead of estimating
its wire, because the estimate rated the root and the first level alike on
the layout with spare cells, and the first level gave leads of 0.53 to
0.77 ns. The aim leaves room
for routing, which moved the SRAM clocks by about 0.1 ns. In release 2.0 the
branch starts at the tree's first buffer after the root, because an SRAM
hung with its own buffer on a tree net beside it reached a placed lead of
only 0.55 to 0.87 ns.
The two coefficient SRAMs are driven from the register tree's leaf level, so
that each sees the latency of the registers around it. Only a buffer whose
loads are all flip-flop clock pins counts as such a leaf, so that an SRAM
never hangs one level above a clock gate. Before the tree is built, each
clock gate is moved to the centre of the flip-flops that it clocks, so the
tree below it starts among them. The constraints are read again once the tree
is built, so that the port budgets count from the mean arrival of the tree.
Hold is then repaired with 0.1 ns of extra margin into the SRAM inputs.

Power
-----

Power is the sign-off power figure of the routed block: the typical corner,
the functional mode, extracted parasitics, and the activity of the whole
sustained-workload run (``+test=workload``) on the final netlist, at each
grade's clock and panel lines. Release 1.1, folded into the sources and laid
out again, draws 56.69 mW (run P0 in ``runs/power-1.2.rst``). The goal is at
most 51.0 mW at 100 MHz, release 1.2's, and at most 63.7 mW at 125 MHz,
which is that goal scaled by the clock.

The 125 MHz figure is measured on 120 Hz lines, which carry 6.7% more pixels,
reads and writes in each clock than the 90 Hz lines. Release 2.1 draws
62.84 mW there and 47.93 mW at 100 MHz on 90 Hz lines. On the 112.5 Hz lines
that release 2.0's workload drove at 125 MHz the same layout drew 59.60 mW,
so the 120 Hz lines cost 3.24 mW, of which the SRAMs take 1.23, the
flip-flops 1.10, the logic 0.59 and the tree with its gates 0.33
(``runs/release-2.1.rst``). The workload
also reads STRIPE over AHB without pause to measure the stripe margins, which
puts the register file and the AHB slave at 0.65 mW against 0.55 mW. The
tables below are those of release 1.2 at 100 MHz.

Where it goes
~~~~~~~~~~~~~

The instances of run P0 grouped by unit and kind (mW). Synthesis names each
logic cell after the module that it was flattened into, so the lanes' logic
counts under the pixel path's control.

==================== ========== ===== ===== ===== ===== ===== ==========
unit                 flip-flops gates tree  SRAMs logic total flip-flops
==================== ========== ===== ===== ===== ===== ===== ==========
coefficient loader   1.07       0.00  --    1.94  0.04  3.06  356
token decoder        2.37       0.00  --    --    0.21  2.58  608
dequantizer          1.12       0.01  --    --    0.19  1.31  258
row transform        3.40       0.01  --    --    0.75  4.17  809
transpose buffer     2.16       0.02  --    --    0.06  2.24  1,283
column transform     1.96       0.01  --    --    3.70  5.66  380
tile writer          0.44       0.01  --    --    0.02  0.46  104
tile buffer          2.50       0.00  --    14.40 0.02  16.93 648
prefetch and staging 4.37       0.00  --    --    0.00  4.37  1,265
pixel lanes          3.37       0.00  --    --    0.01  3.37  684
pixel path control   0.71       0.00  --    --    0.81  1.52  131
half control         0.29       0.00  --    --    0.01  0.29  74
register file        0.48       0.04  --    --    0.00  0.51  878
AHB slave            0.23       0.00  --    --    0.00  0.23  123
top level            0.01       --    --    --    2.07  2.08  4
clock tree           --         --    7.89  --    --    7.89  --
total                24.47      0.09  7.89  16.35 7.89  56.69 7,605
==================== ========== ===== ===== ===== ===== ===== ==========

The SRAMs' Liberty charges energy only per access, about 92 pJ per read and
111 pJ per write of the 1024x64 at typical and nothing while deselected. The
tile SRAMs see nine reads per group of eight pixels and one write per clock of
a rebuild, so their 16.35 mW is close to the floor that the function sets, and
we leave them as they are.

The flip-flops are the largest share. A scan flip-flop that is clocked every
cycle draws 3.4 to 4.3 uW at 100 MHz even while its value holds (the 576
current-group staging flip-flops draw 1.98 mW and change in 2 % of their
cycles). Behind a gate that stays shut it draws almost nothing: the 768
quantization-table flip-flops, whose gates never open in the workload, draw
0.02 uW each. The tree adds about 0.8 uW for each sink that it clocks every
cycle (the leaf buffers of run P0), and a gate at the head of its group stops
the buffers below it too. The release 1.1 layout gates only the quantization
tables, the coefficient capture, the transform passes and the transpose buffer
(42 gates).

Load duty
~~~~~~~~~

The share of ``pix_clk`` cycles in which each group takes a new value, over
the same workload on the RTL (``make power-duty``). The staging words load
once per group of eight pixels while pixels are shown, and a pixel enters the
lanes in 73.2 % of the workload's cycles.

=========================================== ====== ==========
register group                              bits   load duty
=========================================== ====== ==========
next-group staging, each band and color     64     0.048 to 0.079
current-group staging, each band and color  64     0.048 to 0.079
tile capture registers, each SRAM           64     0.096 to 0.133
tile write data, each band                  64     0.041 to 0.169
token decoder queue, each entry             80     0.120 to 0.230
lane settings (levels, reciprocals)         62     0
staged band settings                        62     0
pixel lane stages 2 to 7, each lane         184    0.98 to 1.00
=========================================== ====== ==========

The lane stages change in almost every cycle because they keep computing on
the blanking data, which the output port register then masks.

Changes
~~~~~~~

Each group below gets a ``dmr_clock_gate`` whose enable is the group's own
load condition, so that its flip-flops are clocked only when they load, and
its enable mux goes. The expected saving of a group is its flip-flops' power
in run P0 plus 0.8 uW of tree for each of them, times the share of cycles in
which the gate stays shut, less 2.3 uW for each new gate.

======================== ===== ========== ============================ ===== =======
group                    gates flip-flops enable                       duty  saving
======================== ===== ========== ============================ ===== =======
next-group staging       9     576        the word's read data is in   0.091 2.2 mW
                                          its capture register
current-group staging    9     576        a group starts at stage 2    0.091 2.2 mW
tile capture registers   6     384        the cycle after the SRAM's   0.137 1.5 mW
                                          select with a read
token decoder queue      5     400        the entry shifts, or a       0.127 1.6 mW
                                          fetched word arrives for it
lane and staged settings 4     248        settings load, settings      0.000 1.2 mW
                                          write
tile write data          3     192        a write to the band          0.276 0.6 mW
pixel lane stages 2 to 7 18    498        the stage before holds a     0.732 0.8 mW
                                          pixel
total                    54    2,874                                         10.1 mW
======================== ===== ========== ============================ ===== =======

The tile capture register of SRAM h.b loads at the end of the cycle after the
one in which the macro's select and read are applied, because the macro takes
the address at that cycle's end and its data reaches the register one cycle
later. Its enable is therefore the select with a read, registered once beside
the macro (six new flip-flops with reset). A decoder queue entry at or above
the queue's occupancy is never read, so it now takes a fetched word only when
one arrives, where it took the fetch bus in every cycle before. The expected
figure for release 1.2 was about 46.5 mW, and its layout draws 47.32 mW
(run P3 in ``runs/power-1.2.rst``). Nothing else in the function changes,
and the pixel latency stays 8.

Clock structure
~~~~~~~~~~~~~~~

``pix_clk`` then has 96 gates, each driving one register group. The tree is
built through them: each gate is a sink of the ungated tree and drives a tree
of its own below it. The port registers (stage 1 and stage 8 of the pixel path,
the coefficient stream's input and ready registers) and the SRAM clock pins
stay on ungated leaves, so the port budgets count from the same mean arrival
as before. Each gate's test enable is ``scan_en``, so the shift mode clocks
every flip-flop, and the gates' enable setup and hold are timed as clock
gating checks in both modes. The lane settings gates take their enable from
``pix_in_valid`` and ``pix_in_sof`` through the UPDATE condition, because the
frame-start pixel's stage 2 already uses the new settings. Timing budgets gives
that path.

Gate duty
~~~~~~~~~

Every gate is open in at most the share of its clock's cycles that the table
gives, over the workload. ``make check-gate-duty`` measures each gate on the
RTL and fails where one is open more often. Holding open a capture, write-data
or lane-stage gate changes only power, since the registers behind it are read
only in the cycle after their load, so the testbench cannot see it and the
check must. It runs in the landing check and in ``make checks``, and a copy
with one gate of each of these three kinds held open must fail it. The limits
lie 2 to 10 % above the duties measured on the workload at 8 ns, whose 120 Hz
lines keep the pixel path and the rebuild busier than the 90 Hz lines at
10 ns, so an enable that opens in a few extra cycles passes. Release 2.1 moved
the lane stages from 0.75 to 0.80 and the rebuild's gates from 0.85 to 0.90,
because the 120 Hz workload opens them in 0.780 and 0.881 of their cycles
(640 pixels in a line of 789 or 790 clocks, and 2,880 rebuild clocks in every
stripe window of 3,157).

============================================================================ =======
clock gates                                                                  at most
============================================================================ =======
``u_correction.u_pixel_path.u_prefetch.g_band[*].g_color[*].u_next_gate``    0.10
``u_correction.u_pixel_path.u_prefetch.g_band[*].g_color[*].u_current_gate`` 0.10
``u_correction.u_tile_buffer.g_half[*].g_band[*].u_capture_gate``            0.15
``u_correction.u_tile_buffer.g_band_data[*].u_data_gate``                    0.30
``u_correction.u_pixel_path.g_lane[*].u_lane.g_stage[*].u_stage_gate``       0.80
``u_correction.u_pixel_path.g_lane[*].u_lane.u_settings_gate``               0.01
``u_registers.u_staged_gate``                                                0.01
``u_registers.g_qtable[*].u_gate``                                           0.01
``u_rebuild.u_decoder.g_queue[*].u_entry_gate``                              0.15
``u_rebuild.u_loader.g_slot[*].u_capture_gate``                              0.08
``u_rebuild.u_dequantizer.*``                                                0.90
``u_rebuild.u_row_transform.*``                                              0.90
``u_rebuild.u_transpose.g_bank[*].g_row[*].u_row_gate``                      0.12
``u_rebuild.u_column_transform.*``                                           0.90
``u_rebuild.u_writer.u_write_gate``                                          0.90
============================================================================ =======

DFT
---

The design is full scan with eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``: seven on ``pix_clk`` and one of 93 on ``ahb_clk``. In
release 1.2 the ``pix_clk`` chains hold 1,058 or 1,059 flip-flops. No chain
crosses a clock domain, and none ends on a synchronizer's first stage or on a
holding register of the register-access handshake, whose bound towards the
other clock would then also cover the ``scan_out`` port. Flip-flops are
swapped for scan flip-flops after the floorplan, and the chains are stitched
by location after the first global placement. Every clock gate is
``sg13g2_slgcp_1`` with its test enable on ``scan_en``. The shift mode holds
``scan_en`` and ``test_mode`` at 1, and the functional mode holds both at 0.
The SRAM BIST ports are tied off, ``A_DLY`` is tied to 1, and the SRAMs are
tested through the functional path.

Spare cells
-----------

The layout carries 48 groups of spare cells in its base layers, so that a fix
found in chip-level verification or on first silicon changes only the metal
and via masks. The spares serve no function until such an ECO connects them.
They are not part of the planned size, and the cell counts of the function
are reported without them.

A group holds what one fix of each kind that we expect takes, plus a buffer
for a longer new wire:

=========================================================== =====================================
fix                                                         cells
=========================================================== =====================================
register bit: flip-flop, load multiplexer on an existing    1 flip-flop, 1 mux2, 3 nand2, 1 nor2,
write enable, AND-OR into one read data bit, and a decode   1 inverter
term for a new address
changed term in a compare or select of a lane or of the     1 xor2, 1 mux2, 1 nor2, 1 inverter
token decoder
extra gating term in the rebuild's control, registered      1 flip-flop, 1 nand2, 1 inverter
where timing needs it
longer wire to the fix                                      1 buf_2
=========================================================== =====================================

This gives 15 spare gates a group: two ``sg13g2_dfrbp_1``, two
``sg13g2_mux2_1``, four ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_xor2_1``, three ``sg13g2_inv_1`` and one ``sg13g2_buf_2``. Their 30
inputs are tied, and because IHP's Liberty limits every fanout to 8, a group
needs four tie cells:

=================== ====================================================== =======
tie cell            inputs                                                 loads
=================== ====================================================== =======
``tielo_0``         both flip-flops' D, CLK and RESET_B, the buffer        7
``tielo_1``         both multiplexers, the XOR                             8
``tiehi_0``         the four NANDs                                         8
``tielo_2``         the NORs, the inverters                                7
=================== ====================================================== =======

The NAND inputs are tied high so that every group offers an ECO both
constants (a NAND used as an inverter keeps one input high). A group is thus
19 cells and 254.0 um2 on two abutting rows, 35 um wide.

The spare flip-flops have an asynchronous reset like the block's registers.
With D, CLK and RESET_B low they hold 0 in reset and see no clock edge. An ECO
connects CLK to a leaf net of the ``pix_clk`` or ``ahb_clk`` tree near the
group and RESET_B to that domain's synchronized reset. They are off the clock
trees, so they cost no clock power. 96 idle clock pins on the tree would have
added load and tree buffers to every release for no function. They are plain
flip-flops, not scan flip-flops, and stay off the scan chains, because a spare
on a chain would hold its tied state in shift and break the chain, and because
the chains then keep their lengths and order. A flip-flop that an ECO brings
into use is not scanned, and that ECO lists it.

Placement
~~~~~~~~~

Every flip-flop of the block lies within 250 um of a group's centre, in a
straight line, so that an ECO's new wires stay short next to the 8 ns period.
The floorplan leaves seven regions for standard cells, and each is covered by
its own grid of groups, the column gaps too, although their soft blockages
keep most cells out. A rectangle of height h gets ceil(h / 250 um) rows of
groups, and as many columns as keep the half diagonal of each grid cell
within 250 um. Groups sit at the centres of the grid cells:

=============== ============================ ============ ============ ==================================================
region          rectangle                    grid         half         units by data flow
                                                          diagonal
=============== ============================ ============ ============ ==================================================
``channel``     read channel, 3,147 x 181 um 1 x 7        242 um       pixel lanes, capture and staging
``band``        transform region,            3 x 7        241 um       west: column transform and transpose; middle: row
                3,147 x 516 um                                         transform, loader, token decoder, dequantizer;
                                                                       east: register file, AHB slave, half control;
                                                                       south row: tile writer
``north_west``  beside coefficient SRAM 0,   1 x 2        217 um       north ends of the transpose and column transform
                780 x 191 um
``north_east``  beside coefficient SRAM 1,   1 x 2        217 um       AHB slave, register file
                780 x 191 um
``west``        beside tile column 0, two    2 x 1 each   145 um       pixel input ports, west end of the lanes
                of 237 x 336 um
``east``        beside tile column 2, two    2 x 1 each   145 um       pixel output ports, east end of the lanes
                of 237 x 336 um
``gap``         the four column gaps, each   2 x 1 each   116 um       tile writer's write bus and the configuration on
                160 x 336 um                                           their way to the read channel
=============== ============================ ============ ============ ==================================================

That is 7 + 21 + 2 + 2 + 4 + 4 + 8 = 48 groups and 912 cells, 1.8% of
release 2.1's 50,393 cells. They take 12,193 um2, which raises the
utilization by 0.25 points of the core, and leak 0.14 uW at the typical
corner (0.58 uW slow), against about 63 mW of workload power.

Each group is named by its region and its place in the grid, counted from the
south-west row by row (``band_0`` to ``band_20``, ``west_0`` to ``west_3``
with the lower strip first, ``gap_0`` to ``gap_7`` with the lower half's
gaps first, west before east, and the south group of each gap first). Every spare instance is named
``spare_<group>_<kind>_<n>`` with the kinds ``flop``, ``mux``, ``nand``,
``nor``, ``xor``, ``inv``, ``buf``, ``tielo`` and ``tiehi``, and the tie nets
are ``spare_<group>_low_<n>`` and ``spare_<group>_high_<n>``. No functional
cell starts with ``spare_``.

The groups are inserted after the floorplan and before global placement, and
fixed, so that placement, repair, sizing, buffering, cloning and fill leave
them alone. Their tie nets and gates are marked as not to be touched, which
is all that repair could change. The spare flip-flops keep that flag clear,
because the clock tree builder stops on a flip-flop that may not be touched.

Planned size
------------

The plan's first estimate was about 31,000 cells with about 5,400 flip-flops.
The planned size is the count measured at ``ROW_CLOCKS`` = 1 at RTL freeze,
45,651 cells and 7,480 flip-flops (synthesis at the slow corner with every
register kept, ``build/synth/units.txt``). The locked cell limit of 62,000 is
a ceiling at twice the first estimate. The difference lies in four units:

======================================= ========= ========= ==========
unit                                    estimate  measured  flip-flops
======================================= ========= ========= ==========
loader and token decoder                4,500     5,028     941
dequantizer                             3,500     2,958     258
row transform                           7,000     10,717    809
transpose buffer                        2,500     2,652     1,264
column transform                        6,000     9,236     380
tile writer and tile-buffer muxes       1,000     1,669     752
pixel path with read staging            4,000     10,547    2,033
half control, glue                      --        493       75
register file, AHB slave and top        2,500     2,351     968
total                                   31,000    45,651    7,480
======================================= ========= ========= ==========

The pixel path holds 1,536 flip-flops of staging alone (capture, next group
and current group, 64 bits for each band and color) beside its eight-stage
lanes, which the estimate did not count. The row and column passes are staged
around carry-save trees to meet 10 ns with scan flip-flops in, which costs
adders and pipeline registers. ``ROW_CLOCKS`` = 2 would halve the transform
(21,722 cells for the rebuild unit against 30,765) but limits the panel to
about 52 Hz, so it is not used. The tile writer then writes every other
clock, so REBUILD_MAX reads 5,759 for a legal record and each bubble costs two
clocks.

RTL freeze
----------

The RTL was frozen at commit ``becceda``, with 45,651 synthesized cells and
the outline above. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, and is recorded with it.

One change has followed the freeze. The review of the rule that freed the
half of an underrun stripe at its release event found that a late record
could cost a frame of stripes (design review U1 and U2). The rule of Passed
stripes replaced it, inside the frozen outline, and ``runs/underrun.rst``
records the change with the figures before and after.

Release 1.2 changes the RTL again, for the power goal of the Power section.
Its 54 clock gates replace the enable multiplexers of the registers behind
them, so synthesis gives 43,716 cells and 7,501 flip-flops against 45,813 and
7,495 for release 1.1 with its patch folded in (the six new flip-flops hold
the tile SRAMs' registered read selects). ``runs/power-1.2.rst`` records the
change.

Release 1.1
-----------

Release 1.0 is commit ``b8b75b1``. Release 1.1 (commit ``288e0da``) added the
per-color bypass bits BYPASS_R, BYPASS_G and BYPASS_B to CTRL. Software
written for release 1.0 must write 0 to CTRL[4:2] on 1.1 and later, because
those bits were ignored on 1.0 and now bypass a color. The color bits clear
``delta`` at stage 6 rather than the offsets at stage 4, which gives the same
zero offset for the same pixel as BYPASS. Nothing else that the ports show
changed.

Release 1.1 was made as a functional ECO on the routed database of release
1.0, with the RTL, model and bench changes held as a patch and the fan-in
cones of its 18 new and 24 changed flip-flops copied into the layout
(``runs/eco1.rst``). Commit ``288e0da`` still builds both, and its own
configuration signed the ECO off against the locked limits and a frozen table
of release 1.0's ports, pins, outline, placement and clock tree.

Release 1.2
-----------

Release 1.2 folds the patch of release 1.1 into ``rtl/``, ``model/`` and
``tb/``, so that the sources build the per-color bypass directly, and lays the
block out again in the frozen outline, pin order, floorplan, power grid and
macro placement. It adds the clock gates of the Power section, which stop the
clock of each register group in the cycles in which it holds. The function,
the ports, the registers, the constraints and every target above are those of
release 1.1, and the pixel latency stays 8.

Release 2.0
-----------

Release 2.0 lays release 1.2's sources out again for the 125 MHz speed grade
in the frozen outline, pin order, floorplan, power grid and macro placement.
The tile SRAMs are clocked ahead of their capture registers (Timing budgets,
Clock trees), and the crossing bounds follow the pixel period to 8 ns. The
function, the ports, the registers and the pixel latency of 8 clocks are those
of release 1.2, and the block still serves 100 MHz products.

Release 2.1
-----------

Release 2.1 keeps the RTL and the layout of release 2.0 and signs the same
GDS off at 100 MHz as well, with the constraints of the 125 MHz grade read at
a pixel period of 10 ns. Its testbench drives each grade's panel lines (Panel
and stripes, Speed grade), and the limits of Gate duty follow the 120 Hz
workload.

Release 2.2
-----------

Release 2.2 lays release 2.1's RTL out again with the 48 spare cell groups of
Spare cells, in the same outline, pins, macro places and power grid. The
function, the ports, the registers, the constraints and every target above
are those of release 2.1, and both speed grades are signed off on the new
layout.

Release 2.3
-----------

Release 2.3 (commit ``5f925fa``) added LOW_BYPASS (CTRL[5], Arithmetic) as a
metal-only ECO on the routed database of release 2.2. It brought 28 spare
cells into use and changed only Metal2 to Metal5 and Via1 to Via4. Its RTL,
model and testbench changes are the patches in ``eco/``, which apply to that
commit's sources, beside the ECO's steps. The specification at that commit
gives the ECO's plan, and ``runs/eco2.rst`` compares what was built with it.

Release 2.4
-----------

Release 2.4 folds the patches of release 2.3 into ``rtl/``, ``model/`` and
``tb/`` and lays the block out again in the same outline, pins, macro places,
power grid and spare cell groups. Its one change of function is the edge at
which UPDATE clears (Band settings and UPDATE). Releases 2.2 and 2.3 cleared
it one ``pix_clk`` edge after the load, so an access performed at that later
edge still read 1, and a write of 1 performed at the load edge was lost.
Everything else above, the pixel latency of 8 clocks included, is that of
release 2.3.
