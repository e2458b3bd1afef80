source $::env(FLOW_DIR)/common/lefs.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $::env(BUILD_DIR)/synth.v
link_design trn_top
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster trn_partition]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set partitions [llength [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $partition ? $inst : [continue]}}]]

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set site [$port_buffer getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# partitions, channels and margins are whole steps common to the sites and
# the M3 and M5 tracks, so that the partitions' pins lie on the top's tracks
proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set step [$site getWidth]
foreach layer {M3 M5} {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set step [expr {$step * $pitch / [gcd $step $pitch]}]
}
set step [expr {double($step) / $dbu}]

# four partitions in a row with channels of about 8 um between them, a south
# band for the PHY port buffers and a north band for the top's own logic
set channel [expr {round(8.0 / $step) * $step}]
set south_band 5.0
set north_band 48.0
set core_width [expr {$partitions * $partition_width + ($partitions - 1) * $channel}]
set core_height [expr {max($core_width / 7.0, $south_band + $partition_height + $north_band)}]

set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
set margin [expr {ceil(4 * $row_height / $step) * $step}]

initialize_floorplan -site [$site getName] -rows $rows -sites $sites -core_space [list [expr {4 * $row_height}] [expr {4 * $row_height}] $margin $margin]
source $platform/openRoad/make_tracks.tcl

set report [open $::env(BUILD_DIR)/reports/floorplan.txt w]
puts $report [format "partition_um %.3f x %.3f" $partition_width $partition_height]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "south_band_um %.1f" $south_band]
puts $report [format "north_band_um %.1f" $north_band]
puts $report [format "core_um %.3f x %.3f" [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
set die [$block getDieArea]
puts $report [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "aspect %.2f" [expr {double([$die dx]) / [$die dy]}]]
close $report

# a third of the M7 tracks stays free for the chip's fabric buses: blockage
# stripes 2 um wide every 6 um over the whole die
set m7 [[ord::get_db_tech] findLayer M7]
set stripe_pitch [expr {6 * $dbu}]
set stripe_width [expr {2 * $dbu}]
for {set x [$die xMin]} {$x + $stripe_width <= [$die xMax]} {incr x $stripe_pitch} {
    odb::dbObstruction_create $block $m7 $x [$die yMin] [expr {$x + $stripe_width}] [$die yMax]
}

buffer_ports -buffer_cell [$port_buffer getName]
set_opt_config -keep_port_buffers 1

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
