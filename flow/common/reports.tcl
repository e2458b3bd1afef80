# cells of the kit by threshold; the specification allows SLVT in at most a
# quarter of them
proc report_threshold_mix {file} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set report [open $file w]
    foreach {vt name} {L LVT R RVT SL SLVT} {
        puts $report [format "%-5s %7d %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
    }
    close $report
}
