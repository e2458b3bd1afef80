source $::env(FLOW_DIR)/common/stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# partitions west to east by their index, SRAMs by the unit that holds them
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[$master getName] eq "trn_partition" && [regexp {^u_part(\d+)$} $name -> index]} {
        set partition($index) $inst
    } elseif {[regexp {(?:^|/)u_(trained_rd|trained_wr|repair_map|fail_log)/} $name -> unit]} {
        set sram($unit) $inst
    } else {
        error "no place is planned for $name"
    }
}
foreach unit {trained_rd trained_wr repair_map fail_log} {
    if {![info exists sram($unit)]} {
        error "no SRAM found for $unit"
    }
}

# partitions R0 in a row above the south band, west to east with equal
# channels, flush with the core's west and east edges
set south_band 5.0
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set y [expr {$core_bottom + round($south_band / $row_height) * $row_height}]
set indexes [lsort -integer [array names partition]]
set partition_width [expr {double([[$partition(0) getMaster] getWidth]) / $dbu}]
set channel [expr {($core_width - [llength $indexes] * $partition_width) / ([llength $indexes] - 1)}]
foreach index $indexes {
    set x [expr {$core_left + $index * ($partition_width + $channel)}]
    place_macro -macro_name [$partition($index) getName] -location [list $x $y] -orientation R0 -exact
    $partition($index) setPlacementStatus FIRM
}
set partition_top [expr {double([[$partition(0) getBBox] yMax]) / $dbu}]

# the top's own logic, without the PHY port buffers of the south band
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set phy_buffer 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match phy_* [$bterm getName]]} {
                    set phy_buffer 1
                }
            }
        }
    }
    if {!$phy_buffer} {
        set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# the SRAMs flank the middle of the north band, where the link, decoder,
# sequencer, intake and repair logic stand at half density; each faces its
# pins to the middle across a channel of at least 16 um
set north_band [expr {$core_top - $partition_top}]
set middle_width [expr {max(40.0, $logic_area / ($north_band * 0.5))}]
set min_channel 16.0
set centre [expr {$core_left + $core_width / 2}]
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_pitch [expr {double([lindex [$m4 getGridPatternY 0] 2]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

set west [expr {$centre - $middle_width / 2}]
foreach unit {trained_rd repair_map} {
    set width [expr {double([[$sram($unit) getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$sram($unit) getMaster] getHeight]) / $dbu}]
    set x [expr {floor(($west - $width) / $site_width) * $site_width}]
    set y [expr {floor(($core_top - $height) / $track_pitch) * $track_pitch}]
    place_macro -macro_name [$sram($unit) getName] -location [list $x $y] -orientation MY
    set west [expr {$x - $min_channel}]
}
set east [expr {$centre + $middle_width / 2}]
foreach unit {trained_wr fail_log} {
    set width [expr {double([[$sram($unit) getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$sram($unit) getMaster] getHeight]) / $dbu}]
    set x [expr {ceil($east / $site_width) * $site_width}]
    set y [expr {floor(($core_top - $height) / $track_pitch) * $track_pitch}]
    place_macro -macro_name [$sram($unit) getName] -location [list $x $y] -orientation R0
    set east [expr {$x + $width + $min_channel}]
}
foreach unit [array names sram] {
    $sram($unit) setPlacementStatus FIRM
}

set report [open $::env(BUILD_DIR)/reports/macros.txt w]
puts $report [format "logic_area_um2 %.1f" $logic_area]
puts $report [format "north_band_um %.2f" $north_band]
puts $report [format "middle_width_um %.1f" $middle_width]
foreach inst [concat [lmap index [lsort -integer [array names partition]] {set partition($index)}] [lmap unit [lsort [array names sram]] {set sram($unit)}]] {
    set box [$inst getBBox]
    puts $report [format "%-32s %-3s x %.3f-%.3f y %.3f-%.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

save_stage macros
