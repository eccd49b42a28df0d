include = "signoff/niaouli_dmr.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/niaouli_dmr.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# Release 1.0's finished layout, which the ECO starts from
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.bypass_color*",
  "u_correction.u_pixel_path.color_bypass*",
  "_2758_", "_1716_", "_2757_", "_2319_", "_2318_", "_2724_", "_2222_", "_2413_", "_2320_",
  "_2414_", "_2756_", "_2723_", "_2722_", "_2412_", "_2411_", "_2307_", "_2276_", "_2275_", "_2274_",
  "_2755_", "_2754_", "_2617_", "_2410_", "_2407_", "_2408_", "_2221_", "_2409_",
  "u_correction.u_pixel_path._09993_", "u_correction.u_pixel_path._09991_",
  "u_correction.u_pixel_path._09992_", "u_correction.u_pixel_path._09990_",
  "u_correction.u_pixel_path._09988_", "u_correction.u_pixel_path._09986_",
  "u_correction.u_pixel_path._12231_", "u_correction.u_pixel_path._09982_",
  "u_correction.u_pixel_path._12264_", "u_correction.u_pixel_path._12262_",
  "u_correction.u_pixel_path._12263_", "u_correction.u_pixel_path._12260_",
  "u_correction.u_pixel_path._12261_", "u_correction.u_pixel_path._10141_",
  "u_correction.u_pixel_path._10139_", "u_correction.u_pixel_path._10137_",
  "u_correction.u_pixel_path._10135_", "u_correction.u_pixel_path._09844_",
  "u_correction.u_pixel_path._09842_", "u_correction.u_pixel_path._09843_",
  "u_correction.u_pixel_path._09841_", "u_correction.u_pixel_path._09839_",
  "u_correction.u_pixel_path._09837_", "u_correction.u_pixel_path._09835_",
  "u_correction.u_pixel_path._09833_"
]
reason = "the 18 new flip-flops of the patch hang on leaves of the release clock tree, and the 52 removed cells are the release logic that only the changed registers read, as the ECO's cone report lists it"

[[mode]]
name = "func"
sdc = ["flow/constraints/niaouli_dmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/niaouli_dmr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"
mode = "func"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves single word transfers, so burst type and protection are ignored, and NONSEQ and SEQ are served alike"

# Ports that the locked budgets leave out: the AHB reset is released by the
# bus on an ahb_clk edge and is timed like the other AHB inputs, and in shift
# mode the functional ports keep their functional budgets.
[[timing.port]]
name = "ahb_rst_n"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pix_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_h*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The extra rules of the kit's deck run on one core for over an hour at this
# die size; a release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# Register access between ahb_clk and pix_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_request", "u_registers.access_acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_address*", "u_ahb.access_write*"]
reason = "address, direction and write data are held while the request is high and are read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data*", "u_registers.access_error*"]
reason = "read data and the error flag are held until the next request and are read only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset.stage1", "u_pix_reset.stage2", "u_pix_reset_ahb.stage1", "u_pix_reset_ahb.stage2"]
reason = "the pixel reset is released through a two-flop reset synchronizer in each domain"

# Registers that the clone stage copies after placement, as its report lists
[[retimed]]
registers = ["u_ahb.access_write_data", "u_correction.u_pixel_path.g_lane[*].u_lane.s2_distance", "u_correction.u_pixel_path.g_lane[*].u_lane.s2_reciprocal", "u_correction.u_pixel_path.marker_valid", "u_correction.u_pixel_path.s1_valid", "u_correction.u_pixel_path.u_prefetch.flight_half", "u_correction.u_pixel_path.u_prefetch.target_valid", "u_rebuild.u_decoder.offset", "u_rebuild.u_decoder.slot", "u_rebuild.u_decoder.step_first", "u_rebuild.u_decoder.step_valid", "u_rebuild.u_loader.data_slot", "u_rebuild.u_loader.word_count", "u_rebuild.u_transpose.column_line", "u_rebuild.u_transpose.column_swap", "u_registers.enable"]
reason = "the clone stage copies each of these registers from placed timing so that none drives more than 24 sinks; every copy takes its source's inputs, and equiv proves the cloned netlist equal to the synthesized one"

# The ECO's plan: the patch's cones and new flip-flops with room for hold and antenna cells, no release cell
# moved or resized, and the nets that the patch touches with room for the router's neighbours
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450
