source $::env(FLOW_DIR)/common/stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set centre [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]

proc is_partition {inst} {
    return [expr {[[$inst getMaster] getName] eq "trn_partition"}]
}

# the partition pin that a port reaches, straight or through its port buffer
proc partition_pin {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_partition $inst]} {
            return $iterm
        }
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
            continue
        }
        foreach other [$inst getITerms] {
            set far [$other getNet]
            if {$other eq $iterm || $far eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            foreach load [$far getITerms] {
                if {[is_partition [$load getInst]]} {
                    return $load
                }
            }
        }
    }
    return NULL
}

proc pin_layer {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            return [[$box getTechLayer] getName]
        }
    }
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# every PHY port straight south of the partition pin that it serves, on the
# same layer
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match phy_* $name]} {
        continue
    }
    set iterm [partition_pin $bterm]
    if {$iterm eq "NULL"} {
        error "$name reaches no partition pin"
    }
    place_pin -pin_name $name -layer [pin_layer $iterm] -location [list [pin_x $iterm] $die_bottom] -force_to_die_boundary
}

# scan chain 16p + c of the top is chain c of partition p: its pins stand
# straight north of the partition's scan pins
set own_chains {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
        continue
    }
    set inst [$block findInst u_part[expr {$chain / 16}]]
    if {$inst eq "NULL"} {
        lappend own_chains [list $chain $direction $name]
        continue
    }
    set iterm [$inst findITerm scan_$direction\[[expr {$chain % 16}]\]]
    place_pin -pin_name $name -layer M5 -location [list [pin_x $iterm] $die_top] -force_to_die_boundary
}

proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# the link at the middle of the north edge, request side to the west and
# response side to the east, with the clocks, resets and the top's own scan
# chains between them
set own_in [lmap chain [lsort -integer -index 0 [lsearch -all -inline -index 1 $own_chains in]] {lindex $chain 2}]
set own_out [lmap chain [lsort -integer -index 0 [lsearch -all -inline -index 1 $own_chains out]] {lindex $chain 2}]
set west [concat cfg_rx_valid [bus_bits cfg_rx_data] cfg_rx_ready $own_in cfg_rst_n cfg_clk]
set east [concat core_rst_n scan_en $own_out cfg_tx_ready [bus_bits cfg_tx_data] cfg_tx_valid]
set pitch 0.384
proc on_track {layer x} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    return [expr {($origin + round(($x * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
}
place_pin -pin_name core_clk -layer M5 -location [list [on_track M5 $centre] $die_top] -force_to_die_boundary
set index 1
foreach pin [lreverse $west] {
    place_pin -pin_name $pin -layer M5 -location [list [on_track M5 [expr {$centre - $index * $pitch}]] $die_top] -force_to_die_boundary
    incr index
}
set index 1
foreach pin $east {
    place_pin -pin_name $pin -layer M5 -location [list [on_track M5 [expr {$centre + $index * $pitch}]] $die_top] -force_to_die_boundary
    incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

save_stage pins
