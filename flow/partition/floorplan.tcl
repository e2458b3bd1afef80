source $::env(FLOW_DIR)/common/lefs.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $::env(BUILD_DIR)/synth.v
link_design trn_partition
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# synthesized area, by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# every port but the clock gets a buffer before the placer starts
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]
set port_count [llength [get_ports -filter "name != core_clk"]]
set port_buffer_area [expr {$port_count * $buffer_area}]

# the outline is fixed at RTL freeze: 492 rows of 6,152 sites, from the
# synthesized area at 63% starting utilization and 5:2
set rows 492
set sites 6152

set site [$port_buffer getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {4 * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_area [expr {$core_width * $rows * $row_height}]
set utilization [expr {($cell_area + $port_buffer_area + $macro_area) / $core_area}]

# the SRAMs stand in one row of back-to-back pairs, with a channel of at
# least 16 um beside every pair
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set pair_count [expr {[llength $macros] / 2}]
set row_width [expr {2 * $pair_count * $macro_width + ($pair_count + 1) * 16.0}]
if {$core_width < $row_width} {
    error "core width $core_width um holds no SRAM row of $row_width um"
}

initialize_floorplan -site [$site getName] -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl

set report [open $::env(BUILD_DIR)/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "port_buffers %d" $port_count]
puts $report [format "port_buffer_area_um2 %.1f" $port_buffer_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.2f" $utilization]
puts $report [format "core_um %.3f x %.3f" [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
set die [$block getDieArea]
puts $report [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $report

buffer_ports -buffer_cell [$port_buffer getName]
set_opt_config -keep_port_buffers 1

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
