# kit-update ECO of one level, on its frozen routed database
set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set started [clock seconds]

read_db $::env(ECO_DB)
read_sdc $::env(SDC_FILE)
source $kit/dont_use.tcl
source $kit/setRC.tcl

# routing layers of the level, as the frozen flow set them
switch $::env(ECO_LEVEL) {
    partition { set signal_layers M2-M6; set clock_layers M5-M6; set top_layer M6 }
    top { set signal_layers M2-M7; set clock_layers M6-M7; set top_layer M7 }
    default { error "no level $::env(ECO_LEVEL)" }
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# frozen state
set frozen_master [dict create]
set frozen_status [dict create]
foreach inst [$block getInsts] {
    dict set frozen_master [$inst getName] [[$inst getMaster] getName]
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}

proc log_change {kind name from to} {
    puts $::changes [join [list $kind $name $from $to] \t]
}
set changes [open $reports/changes.tsv w]

# nets whose pins change or move lose their wires, so the router takes them
# up again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
proc touch_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            touch [$iterm getNet]
        }
    }
}

# what each instance is and where, to find what a step changed
proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "-" : [$net getName]}
        }]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

proc touch_changed {before} {
    set count 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            touch_inst $inst
            incr count
            continue
        }
        lassign [dict get $before $name] master location orient nets
        set now [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "-" : [$net getName]}
        }]
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient] || $nets ne $now} {
            foreach net [concat $nets $now] {
                if {$net ne "-"} {
                    touch [$::block findNet $net]
                }
            }
            incr count
        }
    }
    return $count
}

proc loaded {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc new_cell {master_name name x y orient} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

remove_fillers
global_route -start_incremental

# banned cells
# XOR2xp5 and XNOR2xp5 take the next drive of their own cell. FAx1 has no
# larger drive, so its inverted carry becomes MAJIxp5 and its inverted sum
# XOR2x1 into XNOR2x1; an output without a load gets no cell.
set counts [dict create XOR2xp5 0 XNOR2xp5 0 FAx1 0 carry 0 sum 0]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(XOR2xp5|XNOR2xp5|FAx1)_ASAP7_75t_(\w+)$} $master_name -> kind flavour]} {
        continue
    }
    dict incr counts $kind
    set name [$inst getName]
    if {$kind ne "FAx1"} {
        set larger [string map {xp5 x1} $kind]_ASAP7_75t_$flavour
        $inst swapMaster [$db findMaster $larger]
        touch_inst $inst
        log_change resized $name $master_name $larger
        continue
    }

    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    foreach pin {A B CI CON SN} {
        set net($pin) [[$inst findITerm $pin] getNet]
        touch $net($pin)
    }
    odb::dbInst_destroy $inst
    log_change removed $name $master_name {}

    if {[loaded $net(CON)]} {
        set carry [new_cell MAJIxp5_ASAP7_75t_$flavour ${name}_carry $x $y $orient]
        [$carry findITerm A] connect $net(A)
        [$carry findITerm B] connect $net(B)
        [$carry findITerm C] connect $net(CI)
        [$carry findITerm Y] connect $net(CON)
        log_change added [$carry getName] {} [[$carry getMaster] getName]
        dict incr counts carry
    }
    if {[loaded $net(SN)]} {
        set half [odb::dbNet_create $block ${name}_a_xor_b]
        set first [new_cell XOR2x1_ASAP7_75t_$flavour ${name}_half_sum $x $y $orient]
        set second [new_cell XNOR2x1_ASAP7_75t_$flavour ${name}_sum $x $y $orient]
        [$first findITerm A] connect $net(A)
        [$first findITerm B] connect $net(B)
        [$first findITerm Y] connect $half
        [$second findITerm A] connect $half
        [$second findITerm B] connect $net(CI)
        [$second findITerm Y] connect $net(SN)
        touch $half
        log_change added [$first getName] {} [[$first getMaster] getName]
        log_change added [$second getName] {} [[$second getMaster] getName]
        dict incr counts sum
    }
    foreach pin {CON SN} {
        if {$net($pin) ne "NULL" && ![loaded $net($pin)] && [llength [$net($pin) getITerms]] == 0} {
            dict unset touched [$net($pin) getName]
            odb::dbNet_destroy $net($pin)
        }
    }
}
puts [format "eco banned: %d FAx1 split (%d carries, %d sums), %d XOR2xp5 and %d XNOR2xp5 resized" \
    [dict get $counts FAx1] [dict get $counts carry] [dict get $counts sum] \
    [dict get $counts XOR2xp5] [dict get $counts XNOR2xp5]]
global_connect

# every instance that is as frozen is locked, so only new and resized cells
# move into the free sites nearby
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::frozen_master $name] && [dict get $::frozen_master $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [dict get $::frozen_status [$inst getName]]
    }
    check_placement
}

proc reroute {} {
    foreach net [dict values $::touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco reroute: [dict size $::touched] nets"
    set ::touched [dict create]
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer $::top_layer \
        -output_drc $::reports/eco_route_drc.rpt
}

set before [snapshot]
legalize
puts "eco legalized: [touch_changed $before] instances new, changed or moved"
reroute

# timing on the extracted wires, the constraints read after them
proc extract {name} {
    extract_parasitics -ext_model_file $::kit/rcx_eco.rules
    write_spef $::out/$name.spef
    read_spef $::out/$name.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc summary {file} {
    set report [open $file w]
    foreach corner $::corners {
        puts $report [format "setup %s %.1f ps" $corner [worst_slack -max -corner $corner]]
        puts $report [format "hold %s %.1f ps" $corner [worst_slack -min -corner $corner]]
    }
    puts $report [format "setup TNS %.1f ps" [total_negative_slack -max]]
    puts $report [format "hold TNS %.1f ps" [total_negative_slack -min]]
    unset_case_analysis [get_ports scan_en]
    foreach kind {slew capacitance fanout} {
        puts $report "max_$kind [sta::max_${kind}_violation_count]"
    }
    set_case_analysis 0 [get_ports scan_en]
    close $report
    set handle [open $file]
    puts "eco [file rootname [file tail $file]]: [join [split [string trim [read $handle]] \n] {, }]"
    close $handle
}

extract replaced
summary $reports/replaced.txt

# repair against the updated kit: sizes and pin swaps first, then buffers
# where sizes were not enough. Hold is repaired only where it misses its
# margin, because the repair otherwise also pads ends that meet it: at the
# top 1,237 buffers and 693 resizes, most of its 4% of changes.
set setup_margin 5
set hold_margin 5
global_route -start_incremental
set before [snapshot]
repair_limits
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
}
global_connect
legalize
puts "eco repaired: [touch_changed $before] instances new, changed or moved"
reroute

set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "antenna violations: $antennas"

report_threshold_mix $reports/final_vt.txt

# every row filled again, the taps kept
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# the database and DEF go out before extraction, which drops the router's
# patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out/final.v
close $changes

extract final
summary $reports/final.txt
foreach corner $corners {
    report_checks -path_delay max -group_path_count 20 -corner $corner -format full_clock_expanded > $reports/final_setup_$corner.txt
    report_checks -path_delay min -group_path_count 20 -corner $corner -format full_clock_expanded > $reports/final_hold_$corner.txt
}
unset_case_analysis [get_ports scan_en]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/final_limits.txt
set_case_analysis 0 [get_ports scan_en]
report_design_area > $reports/final_area.txt
report_cell_usage > $reports/final_cells.txt
puts "eco run time: [expr {[clock seconds] - $started}] s"
