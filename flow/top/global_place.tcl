source $::env(FLOW_DIR)/common/stage.tcl

set_routing_layers -signal M2-M7

# the link relays of each partition and the partition's last reset stage,
# which also resets them, stand in the north band right above the partition's
# cmd_ and res_ pins; their registers and clock gates are held in a region
# there, while the arbiters and the intake that they talk to stay free
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set held {^(?:g_relay\[(\d+)\]\.u_(?:cmd|res)_relay/|part_rst_n\[(\d+)\])}
foreach inst [$block getInsts] {
    if {[regexp $held [string map {\\ {}} [$inst getName]] -> relay_index reset_index]} {
        lappend relay([expr {$relay_index ne "" ? $relay_index : $reset_index}]) $inst
    }
}

# the held cells take a third of the region, which leaves room for the
# relays' own logic and the buffers of the long wires
set density 0.33
set margin [expr {4 * $dbu}]
set core_bottom [[$block getCoreArea] yMin]
set report [open $::env(BUILD_DIR)/reports/relay_regions.txt w]
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "trn_partition"} {
        continue
    }
    if {![regexp {^u_part(\d+)$} [$partition getName] -> index] || ![info exists relay($index)]} {
        error "no link relay found for [$partition getName]"
    }

    set west {}
    set east {}
    foreach iterm [$partition getITerms] {
        if {[regexp {^(cmd|res)_} [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend west [$box xMin]
            lappend east [$box xMax]
        }
    }
    set x0 [expr {[tcl::mathfunc::min {*}$west] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$east] + $margin}]

    set area 0.0
    foreach inst $relay($index) {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set rows [expr {int(ceil($area / $density / ($x1 - $x0) / $row_height))}]
    set above [expr {[[$partition getBBox] yMax] + $dbu - $core_bottom}]
    set y0 [expr {$core_bottom + int(ceil(double($above) / $row_height)) * $row_height}]
    set y1 [expr {$y0 + $rows * $row_height}]

    set region [odb::dbRegion_create $block link_relay_$index]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region link_relay_$index]
    foreach inst $relay($index) {
        $group addInst $inst
    }
    puts $report [format "link_relay_%d cells %d area_um2 %.1f x %.3f-%.3f y %.3f-%.3f" $index \
        [llength $relay($index)] [expr {$area / $dbu / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $report

global_placement -timing_driven -routability_driven -density 0.6

# the placer's timing repair puts each buffer that it adds into the group of
# the cell that drives it, which would pin the long wires' repeaters to the
# region; they are let go and placed again along their nets
set released 0
foreach group [$block getGroups] {
    if {![string match link_relay_* [$group getName]]} {
        continue
    }
    foreach inst [$group getInsts] {
        if {![regexp $held [string map {\\ {}} [$inst getName]]]} {
            $group removeInst $inst
            incr released
        }
    }
}
puts "buffers released from the relay regions: $released"
global_placement -incremental -routability_driven -density 0.6

save_stage global_place
