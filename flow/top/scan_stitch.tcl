source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]

# chains 16p to 16p + 15 are those of partition p, which the top only wires
# from its scan ports to the partition's pins and back
set partition_chains 0
foreach inst [$block getInsts] {
    if {![regexp {^u_part(\d+)$} [$inst getName] -> index] || [[$inst getMaster] getName] ne "trn_partition"} {
        continue
    }
    for {set chain 0} {$chain < 16} {incr chain} {
        set top_chain [expr {16 * $index + $chain}]
        set scan_in [$inst findITerm scan_in\[$chain\]]
        set wanted [buffered_input scan_in\[$top_chain\]]
        set tie [$scan_in getNet]
        if {$tie ne $wanted} {
            if {$tie ne "NULL"} {
                $scan_in disconnect
                foreach iterm [$tie getITerms] {
                    remove_if_unloaded [$iterm getInst]
                }
            }
            $scan_in connect $wanted
        }

        # the RTL may already wire the partition's scan output to the port
        set scan_out [$inst findITerm scan_out\[$chain\]]
        set net [$scan_out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block u_part${index}_scan_out_$chain]
            $scan_out connect $net
        }
        if {[catch {trace_chain scan_in\[$top_chain\] scan_out\[$top_chain\]} through] || $through != 0} {
            drive_output scan_out\[$top_chain\] $net
        }
        incr partition_chains
    }
}
puts "partition chains: $partition_chains"

# the top's own flops: chains 64 to 70 on core_clk, chain 71 on cfg_clk
set flops [dict create]
set domains {core_clk {64 70} cfg_clk {71 71}}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [clock_root [net_of $inst CLK]]
    if {![dict exists $domains $clock]} {
        error "[$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
}
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
dict for {clock range} $domains {
    set chain_ports {}
    for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
        lappend chain_ports [list scan_in\[$chain\] scan_out\[$chain\]]
    }
    set lengths [stitch_domain [dict get $flops $clock] $chain_ports]
    set traced [lmap ports $chain_ports {trace_chain {*}$ports}]
    if {$traced ne $lengths} {
        error "chains on $clock traced as $traced, stitched as $lengths"
    }
    foreach ports $chain_ports length $lengths {
        puts $report "[lindex $ports 0] [lindex $ports 1] $clock $length"
    }
}

# partition chains pass through their partition, so they count no top flops
for {set chain 0} {$chain < $partition_chains} {incr chain} {
    if {[trace_chain scan_in\[$chain\] scan_out\[$chain\]] != 0} {
        error "top chain $chain does not pass straight through its partition"
    }
    puts $report "scan_in\[$chain\] scan_out\[$chain\] partition 0"
}
close $report

puts "scan enable loads: [connect_scan_enable]"

# new port buffers join the supply nets
global_connect

save_stage scan_stitch
