# timing of the top with its partition copies as real modules, one mode and
# one corner a session
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL flat-timing: $name is not set"
        exit 2
    }
    return $::env($name)
}

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set top [need FLAT_TOP]
set block [need FLAT_BLOCK]
set copies [need FLAT_COPIES]
set skew_limit [need FLAT_SKEW_PS]
set reports [need FLAT_REPORTS]
set label "flat-timing $mode $corner"
foreach name {FLAT_SDC FLAT_NETLIST_BLOCK FLAT_NETLIST_TOP FLAT_SPEF_BLOCK FLAT_SPEF_TOP} {
    if {![file readable [need $name]]} {
        puts "FAIL $label: missing $::env($name)"
        exit 2
    }
}
switch $corner {
    SS { set check setup; set delay max }
    FF { set check hold; set delay min }
    default { puts "FAIL $label: no corner $corner"; exit 2 }
}
file mkdir $reports

# views
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# the kit ships two SIMPLE_RVT_FF views, so every file is named by its date
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# netlists and parasitics
read_verilog $::env(FLAT_NETLIST_BLOCK)
read_verilog $::env(FLAT_NETLIST_TOP)
link_design -hier $top

# copies are uniquified on linking (trn_partition_u_part1 and so on)
set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match $block* [get_property $cell ref_name]]} {
        lappend instances [get_full_name $cell]
    }
}
if {![llength $instances]} {
    puts "FAIL $label: no instance of $block in $top"
    exit 2
}

read_spef $::env(FLAT_SPEF_TOP)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_SPEF_BLOCK)
}

# constraints
# the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# slack
set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
set failing [sta::endpoint_violation_count $delay]

set boundary [get_pins [lmap copy $instances { string cat $copy /* }]]
set crossing [find_timing_paths -through $boundary -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
set crossing_worst ""
set crossing_failing 0
foreach end $crossing {
    set slack [expr {[$end slack] * 1e12}]
    if {$crossing_worst eq "" || $slack < $crossing_worst} {
        set crossing_worst $slack
    }
    if {$slack < 0} {
        incr crossing_failing
    }
}

with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap input_pins} -digits 2
}
set handle [open $reports/worst.rpt w]
puts $handle $text
close $handle
with_output_to_variable text {
    report_checks -path_delay $delay -through $boundary -group_path_count 20 -fields {slew cap input_pins} -digits 2
}
set handle [open $reports/crossing.rpt w]
puts $handle $text
close $handle

# parasitics
# a driver whose net has no load has no wire in the layout, so nothing can be
# annotated there; a driver with a load and no parasitics fails
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial -1
set listing 0
foreach line [split $text \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line]} {
        set listing 1
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
        set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
        lappend unannotated [string trim $line]
    }
}
if {$partial < 0} {
    puts "FAIL $label: no parasitic annotation report"
    exit 2
}
set unloaded {}
set loaded {}
foreach name $unannotated {
    set loads 0
    foreach pin [get_fanout -from [get_pins $name] -pin_levels 1] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] ne "output"} {
            incr loads
        }
    }
    if {$loads} {
        lappend loaded $name
    } else {
        lappend unloaded $name
    }
}
set handle [open $reports/unannotated.txt w]
foreach name $loaded { puts $handle "loaded $name" }
foreach name $unloaded { puts $handle "unloaded $name" }
close $handle
set unloaded_cells {}
foreach name $unloaded {
    dict incr unloaded_cells "[get_property [[get_pins $name] instance] ref_name]/[get_property [get_pins $name] name]"
}

# clock latency by level
proc level_of {name} {
    foreach copy $::instances {
        if {[string first $copy/ $name] == 0} {
            return $copy
        }
    }
    return top
}

set latency {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set latency [get_full_name $cell] [list $early $late [expr {($early + $late) / 2.0}]]
}
if {![dict size $latency]} {
    puts "FAIL $label: no register on core_clk"
    exit 2
}
set spread {}
dict for {name times} $latency {
    set level [level_of $name]
    lassign $times early late
    if {![dict exists $spread $level]} {
        dict set spread $level [list $early $late]
    } else {
        lassign [dict get $spread $level] low high
        dict set spread $level [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
    }
}

# arrival at each copy's clock pin, at the first cells behind it
set pin_arrival {}
foreach copy $instances {
    set low ""
    set high ""
    foreach pin [get_fanout -from [get_pins $copy/core_clk] -pin_levels 1] {
        if {[get_property $pin is_hierarchical] || [level_of [get_full_name $pin]] ne $copy} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$low eq "" || $early < $low} { set low $early }
        if {$high eq "" || $late > $high} { set high $late }
    }
    dict set pin_arrival $copy [list $low $high]
}

# skew across each boundary pin, between the top's registers on one side and
# the copy's registers on the other, at the mean of early and late arrival
proc registers_of {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $::latency $cell]} {
            dict set found $cell 1
        }
    }
    return [dict keys $found]
}

set skew_worst 0.0
set skew_pair {}
set pairs 0
foreach copy $instances {
    foreach pin [get_pins $copy/*] {
        if {[get_property $pin direction] eq "input"} {
            set outside [registers_of [get_fanin -to $pin -startpoints_only]]
            set inside [registers_of [get_fanout -from $pin -endpoints_only]]
        } else {
            set inside [registers_of [get_fanin -to $pin -startpoints_only]]
            set outside [registers_of [get_fanout -from $pin -endpoints_only]]
        }
        set tops [lmap name $outside { expr {[level_of $name] eq "top" ? $name : [continue]} }]
        if {![llength $tops] || ![llength $inside]} {
            continue
        }
        foreach near $inside {
            set near_time [lindex [dict get $latency $near] 2]
            foreach far $tops {
                set skew [expr {[lindex [dict get $latency $far] 2] - $near_time}]
                incr pairs
                if {abs($skew) > abs($skew_worst) || ![llength $skew_pair]} {
                    set skew_worst $skew
                    set skew_pair [list $far $near]
                }
            }
        }
    }
}

# figures
puts [format "%s: worst %s slack %.1f ps, TNS %.1f ps, %d failing endpoints" $label $check $worst $tns $failing]
if {$crossing_worst ne ""} {
    puts [format "%s: %d paths cross a partition boundary, worst %s slack %.1f ps, %d failing" \
        $label [llength $crossing] $check $crossing_worst $crossing_failing]
}
puts [format "%s: %d drivers without parasitics, %d of them loaded, %d partial" \
    $label [llength $unannotated] [llength $loaded] $partial]
dict for {pin count} $unloaded_cells {
    puts "$label: unloaded output $pin, $count nets with a driver and no load"
}
foreach name [lrange $loaded 0 9] {
    puts "$label: loaded net without parasitics at $name"
}
foreach level [concat top $instances] {
    if {![dict exists $spread $level]} {
        puts "$label: core_clk reaches no register in $level"
        continue
    }
    lassign [dict get $spread $level] low high
    set line [format "%s: core_clk latency to the registers of %s %.1f to %.1f ps" $label $level $low $high]
    if {[dict exists $pin_arrival $level]} {
        lassign [dict get $pin_arrival $level] pin_low pin_high
        if {$pin_low ne ""} {
            append line [format ", %.1f to %.1f ps at its clock pin" $pin_low $pin_high]
        }
    }
    puts $line
}
if {$pairs} {
    puts [format "%s: top registers against partition registers over %d pairs, worst skew %+.1f ps (%s against %s)" \
        $label $pairs $skew_worst {*}$skew_pair]
}

# verdicts
set pending {}
if {[info exists ::env(FLAT_PENDING)] && [file exists $::env(FLAT_PENDING)]} {
    set handle [open $::env(FLAT_PENDING)]
    foreach line [split [read $handle] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {$key eq "" || [string index $key 0] eq "#" || [string first : $key] >= 0} {
            continue
        }
        lappend pending $key [string trim $line]
    }
    close $handle
}

set status 0
proc verdict {item ok figure} {
    global label pending status
    if {$ok} {
        puts "PASS flat-timing $item: $figure"
        return
    }
    foreach {key line} $pending {
        if {[string match $key flat-timing/$item]} {
            puts "OPEN flat-timing $item: $figure, listed in signoff/pending as $key"
            return
        }
    }
    puts "FAIL flat-timing $item: $figure"
    set status 1
}

verdict $check/$mode/$corner [expr {$worst >= 0}] \
    [format "worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $tns $failing]
verdict parasitics/$mode/$corner [expr {![llength $loaded] && $partial == 0}] \
    [format "%d loaded nets without parasitics, %d partly annotated" [llength $loaded] $partial]
if {$pairs} {
    verdict skew/$mode/$corner [expr {abs($skew_worst) <= $skew_limit}] \
        [format "top registers %.1f ps from the partitions' at worst, limit %s ps" [expr {abs($skew_worst)}] $skew_limit]
} else {
    verdict skew/$mode/$corner 0 "no register pair across a partition boundary"
}
exit $status
