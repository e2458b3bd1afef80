# the functional constraints hold scan_en by case analysis, which leaves the
# slew and load of its nets unchecked; sign-off checks them in every mode, so
# the repair of slew and load sees the enable free
proc repair_limits {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
}
