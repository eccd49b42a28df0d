First full-size synthesis
=========================

The first synthesis of the whole RTL at the slow corner (1.08 V, 125 C), with
every register kept, gave 45,169 cells and 8,117 flip-flops against the
planned 31,000 and 5,400. Timing from synthesis, with ideal clocks and wire
loads from fan-out, missed the 10 ns period by 1.87 ns on 604 endpoints.

============================================ ======= ========= ========== =========
unit                                         plan    cells     flip-flops area um2
============================================ ======= ========= ========== =========
loader and token decoder                     4,500   4,961     941        81,137
dequantizer                                  3,500   2,945     258        39,500
row transform                                7,000   9,425     1,011      133,526
transpose buffer                             2,500   2,532     1,159      68,351
column transform                             6,000   10,633    1,035      145,067
tile writer and tile-buffer muxes            1,000   1,677     752        44,744
pixel path with read staging                 4,000   10,103    1,920      169,321
half control                                 --      370       73         6,013
register file, AHB slave and top             2,500   2,353     968        61,031
total                                        31,000  45,169    8,117      749,874
============================================ ======= ========= ========== =========

The worst paths were the five-operand sums of the row pass, the products of
the column pass and the fraction product of the pixel lanes::

  u_row_transform/even_2896[1][1] -> even_sum[1][29]         slack -1.87 ns
  u_column_transform/operand_y[5][0] -> partial_b[5][29]     slack -1.80 ns
  g_lane[0].u_lane.s2_code -> s3_fraction                    slack -1.49 ns

Fixes
-----

The row and column passes were restaged around carry-save trees: the sums of
a pass stay in carry-save form across a stage boundary and only the last stage
resolves the carry. The column pass uses the even and odd butterfly, so it
needs four constant products per lane. The fraction product of the pixel lane
was split into two 10 x 8 partial products in stage 3, summed, rounded and
saturated in stage 4 beside the byte select. The latency stays at eight.

========================== ============= ============
figure                     before        after
========================== ============= ============
cells                      45,169        45,659
flip-flops                 8,117         7,480
worst slack, synthesis     -1.87 ns      -0.84 ns
failing endpoints          604           19
column transform cells     10,633        9,236
========================== ============= ============

The remaining misses of synthesis's estimate are on the token decoder's word
queue (``words_left`` to ``queue``). They are met once placed and repaired
(see the placement record), so the RTL was left as it is.

``ROW_CLOCKS`` = 2 halves the transform (21,722 cells for the rebuild unit
against 30,765 at 1) but limits the panel to about 52 Hz, so the design keeps
the planned setting of 1. The count stays about 47% over the plan, mostly in
the pixel path's staging (384 capture, 576 next-group and 576 current-group
flip-flops) and in the transform. The outline is sized from the measured
area, so the core grew from the planned 4.6 mm2 to 4.91 mm2.
