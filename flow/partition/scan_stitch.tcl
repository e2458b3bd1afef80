source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# 16 chains on core_clk, chain c from scan_in[c] to scan_out[c]
set chain_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chain_ports [list scan_in\[$chain\] scan_out\[$chain\]]
}

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [clock_root [net_of $inst CLK]]
    if {$clock ne "core_clk"} {
        error "[$inst getName] is clocked by '$clock', not by core_clk"
    }
    lappend flops $inst
}

set lengths [stitch_domain $flops $chain_ports]
puts "scan enable loads: [connect_scan_enable]"

# every chain traced from its input port to its output port
set traced [lmap ports $chain_ports {trace_chain {*}$ports}]
if {$traced ne $lengths || [tcl::mathop::+ {*}$traced] != [llength $flops]} {
    error "chains traced as $traced, stitched as $lengths"
}
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
foreach ports $chain_ports length $traced {
    puts $report "[lindex $ports 0] [lindex $ports 1] core_clk $length"
}
close $report

# new port buffers join the supply nets
global_connect

save_stage scan_stitch
