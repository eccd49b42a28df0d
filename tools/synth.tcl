# Synthesis of niaouli_dmr at the slow corner

# arguments: output folder, threads, sources
set out [lindex $argv 0]
set sources [lrange $argv 2 end]

# libraries, the SRAMs last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flip-flops come in after the floorplan, and clock gates, latches, delay cells and three-state drivers
# only where the RTL places them.
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_dl* sg13g2_sighold
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# design
read_rtl -top niaouli_dmr {*}$sources
set_reset_inputs {pix_rst_n ahb_rst_n}

# The units keep their instance paths in the cell names, for the cell report by unit and for placement. The
# register file, the AHB slave and the synchronizers are flattened into the top, where the constraints name
# their registers.
set_keep_hierarchy {
  dmr_rebuild dmr_coef_loader dmr_token_decoder dmr_dequantizer dmr_row_transform dmr_transpose_buffer
  dmr_column_transform dmr_tile_writer dmr_correction dmr_tile_buffer dmr_half_control dmr_pixel_path
}

# Every register of the RTL keeps its own flip-flop, also where it is constant or equal to another, so that
# later netlists pair with this one by name until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [lindex $argv 1]
read_sdc -read_dir /opt/signoff flow/constraints/niaouli_dmr_func.sdc
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -slack_max 0 -path_count 100000 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt

write_netlist -flat -paths $out/niaouli_dmr.v
write_register_record -flat $out/registers.tsv
