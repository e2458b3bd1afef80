# setup slack at SS or hold slack at FF on a routed DEF with its extracted
# parasitics, or on a placed DEF with estimated wires; a miss passes only
# where a pending list names it
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set level $::env(LEVEL)
set mode $::env(MODE)
set check setup
if {[info exists ::env(CHECK)]} {
    set check $::env(CHECK)
}
switch $check {
    setup { set corner SS; set delay max }
    hold { set corner FF; set delay min }
    default { puts "no check $check"; exit 2 }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}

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
foreach lib $::env(BLOCK_LIBS) {
    read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $lib]
}

read_def $::env(DEF)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    # the port budgets follow the built tree
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
report_checks -path_delay $delay -group_path_count 5

set listed {}
foreach file {signoff/pending} {
    if {![file exists $file]} {
        continue
    }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {$key eq "" || [string index $key 0] eq "#"} {
            continue
        }
        foreach item [list $level:slack $level:slack:$check/$mode/$corner] {
            if {[string match $key $item]} {
                lappend listed $line
            }
        }
    }
    close $handle
}

puts [format "%s slack of %s in %s at %s: %.1f ps" $check $level $mode $corner $slack]
if {$slack >= 0} {
    exit 0
}
if {[llength $listed]} {
    puts "negative, and listed: [lindex $listed 0]"
    exit 0
}
puts "negative, and signoff/pending does not list it"
exit 1
