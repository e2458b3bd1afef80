set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# thresholds of the logic alone, before the fill
report_threshold_mix $reports/final_vt.txt

# every row filled, the taps kept
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# the database and DEF go out before extraction, which drops the router's
# patches
save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $::env(BUILD_DIR)/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef

report_clock_latency > $reports/final_latency.txt
report_clock_skew >> $reports/final_latency.txt
foreach corner $corners {
    report_checks -path_delay max -group_path_count 20 -corner $corner -format full_clock_expanded > $reports/final_setup_$corner.txt
    report_checks -path_delay min -group_path_count 20 -corner $corner -format full_clock_expanded > $reports/final_hold_$corner.txt
}
unset_case_analysis [get_ports scan_en]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/final_limits.txt
set_case_analysis 0 [get_ports scan_en]
report_design_area > $reports/final_area.txt
report_cell_usage > $reports/final_cells.txt
report_worst_slack -max > $reports/final_summary.txt
report_tns >> $reports/final_summary.txt
report_worst_slack -min >> $reports/final_summary.txt
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format slack_only >> $reports/final_summary.txt
    report_checks -path_delay min -corner $corner -format slack_only >> $reports/final_summary.txt
}
