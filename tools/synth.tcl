set options [dict create libs {} sdc_dir {} threads 8]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
set level [dict get $options level]
set out [dict get $options out]
file mkdir $out

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow-corner cells of every threshold, whose first file sets the units
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros and hardened blocks last
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
foreach lib [dict get $options libs] {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# DFFHQx4 and DFFLQx4 have no scan twin, so every register maps to a flop
# that the scan swap can replace.  The fractional drives are barred to ease
# routing, as the platform does.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

set_thread_count [dict get $options threads]
set_flatten_separator /

# registers keep their names, contents and polarity for the sign-off proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$sources

# the constraints source the sign-off's port budget helper
if {[dict get $options sdc_dir] ne ""} {
    read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]
} else {
    read_sdc [dict get $options sdc]
}

# high effort keeps the partition under its cell ceiling: 137,845 cells
# against 141,462 at the default on the same RTL
synthesize -effort high -stages $out/stages

write_netlist $out/synth.v

set reports $out/reports
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt

# cells by threshold, macros and blocks aside
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $reports/synth_vt.txt w]
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts $report [format "%-5s %7d %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
puts $report [format "%-5s %7d" other [dict get $counts other]]
close $report
