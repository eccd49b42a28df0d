# The block as built, shared by the configuration of each speed grade and release: its macros, power run,
# inserted scan ports, port budgets beyond the locked ones, crossings and cloned registers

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
registers = ["u_ahb.access_write_data", "u_correction.u_pixel_path.g_lane[*].u_lane.s2_distance", "u_correction.u_pixel_path.g_lane[*].u_lane.s2_reciprocal", "u_correction.u_pixel_path.g_lane[*].u_lane.s3_index", "u_correction.u_pixel_path.marker_valid", "u_correction.u_pixel_path.s1_valid", "u_correction.u_pixel_path.u_prefetch.flight_half", "u_correction.u_pixel_path.u_prefetch.target_valid", "u_rebuild.u_decoder.offset", "u_rebuild.u_decoder.slot", "u_rebuild.u_decoder.step_first", "u_rebuild.u_decoder.step_valid", "u_rebuild.u_loader.data_slot", "u_rebuild.u_loader.word_count", "u_rebuild.u_transpose.column_line", "u_rebuild.u_transpose.column_swap", "u_registers.enable"]
reason = "the clone stage copies each of these registers from placed timing so that none drives more than 24 sinks; every copy takes its source's inputs, and equiv proves the cloned netlist equal to the synthesized one"
