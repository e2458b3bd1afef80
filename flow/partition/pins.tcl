source $::env(FLOW_DIR)/common/stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc bit_index {port} {
    regexp {\[(\d+)\]$} [get_full_name $port] -> index
    return $index
}

# bits of a bus, lowest first
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports $name\[*\]] {
        lappend bits [list [bit_index $port] [get_full_name $port]]
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# nearest track of a vertical layer
proc on_track {layer x} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
    set track [expr {round(($x * $dbu - $origin) / double($pitch))}]
    return [expr {($origin + $track * $pitch) / double($dbu)}]
}

# phy_ buses by what a slice serves: a lane, a byte, a PC or the partition
set lanes 320
set lanes_per_byte 10
set lanes_per_pc 40
dict set slices lane {}
dict set slices byte {}
dict set slices pc {}
dict set slices partition {}
set names [lsort -unique [lmap port [get_ports phy_*] {regsub {\[\d+\]$} [get_full_name $port] {}}]]
foreach name $names {
    set width [llength [get_ports $name\[*\]]]
    if {$width % $lanes == 0} {
        dict lappend slices lane $name
    } elseif {$width % ($lanes / $lanes_per_byte) == 0} {
        dict lappend slices byte $name
    } elseif {$width % ($lanes / $lanes_per_pc) == 0} {
        dict lappend slices pc $name
    } else {
        dict lappend slices partition $name
    }
}

proc slice_of {name count index} {
    set bits [bus_bits $name]
    set width [expr {[llength $bits] / $count}]
    return [lrange $bits [expr {$index * $width}] [expr {($index + 1) * $width - 1}]]
}

# south edge order: each lane's pins, each byte's after its last lane, each
# PC's in the middle of its lanes, the partition's at the centre
set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach name [dict get $slices lane] {
        lappend order {*}[slice_of $name $lanes $lane]
    }
    if {$lane % $lanes_per_byte == $lanes_per_byte - 1} {
        set byte [expr {$lane / $lanes_per_byte}]
        foreach name [dict get $slices byte] {
            lappend order {*}[slice_of $name [expr {$lanes / $lanes_per_byte}] $byte]
        }
    }
    if {$lane % $lanes_per_pc == $lanes_per_pc / 2 - 1} {
        set pc [expr {$lane / $lanes_per_pc}]
        foreach name [dict get $slices pc] {
            lappend order {*}[slice_of $name [expr {$lanes / $lanes_per_pc}] $pc]
        }
    }
    if {$lane == $lanes / 2 - 1} {
        foreach name [dict get $slices partition] {
            lappend order {*}[bus_bits $name]
        }
    }
}

# south pins spread evenly over the core width, M3 and M5 in turn
set missing [expr {[llength [get_ports phy_*]] - [llength $order]}]
if {$missing != 0} {
    error "$missing phy_ ports have no place in the pin order"
}
set pitch [expr {$core_width / [llength $order]}]
set index 0
foreach pin $order {
    set layer [expr {$index % 2 == 0 ? "M3" : "M5"}]
    set x [on_track $layer [expr {$core_left + ($index + 0.5) * $pitch}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
    incr index
}

# north pins around the middle SRAM pair, the clock at the centre
set west [concat [bus_bits scan_in] [bus_bits cmd_data] cmd_valid cmd_ready core_srst_n]
set east [concat scan_en res_valid res_ready [bus_bits res_data] [bus_bits scan_out]]
set north_pitch 0.384
set centre [expr {$core_left + $core_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list [on_track M5 $centre] $die_top] -force_to_die_boundary
set index 1
foreach pin [lreverse $west] {
    set x [on_track M5 [expr {$centre - $index * $north_pitch}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
    incr index
}
set index 1
foreach pin $east {
    set x [on_track M5 [expr {$centre + $index * $north_pitch}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
    incr index
}

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced] > 0} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

save_stage pins
