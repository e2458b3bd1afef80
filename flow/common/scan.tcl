# mux-D scan: flop swap after the floorplan, stitching after global placement

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# every plain flop becomes the scan flop of the same drive and threshold;
# flops with an asynchronous set or reset have no scan twin and stay
proc scan_swap {} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
            continue
        }
        set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan flop for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    global_connect
    return $swapped
}

# the clock port that reaches a clock pin, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set next [net_of $inst $pin]
            if {$next ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [regexp {^SDF[HL]x\d_} [[$inst getMaster] getName]]
}

# a buffer between a port and a net inside, at the pin
proc port_buffer {bterm name inside} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master $name]
    set outside [$bterm getNet]
    if {$outside eq "NULL"} {
        set outside [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $outside
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $outside
        [$inst findITerm Y] connect $inside
    } else {
        [$inst findITerm A] connect $inside
        [$inst findITerm Y] connect $outside
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc buffer_name {port_name} {
    return [regsub -all {[][]} ${port_name}_scan_buffer _]
}

# the net behind an input port's buffer; a port without one, such as an
# input under case analysis, gets one before all its loads
proc buffered_input {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[is_buffer [$iterm getInst]]} {
                return [net_of [$iterm getInst] Y]
            }
            lappend loads $iterm
        }
    }
    set inside [odb::dbNet_create $block [buffer_name $port_name]_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inside
    }
    port_buffer $bterm [buffer_name $port_name] $inside
    return $inside
}

proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    odb::dbInst_destroy $inst
}

# an output port that the RTL ties low, driven from a net instead; its
# buffer behind the tie cell stays as the port buffer
proc drive_output {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set outside [$bterm getNet]
    set driver NULL
    if {$outside ne "NULL"} {
        foreach iterm [$outside getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver ne "NULL" && [is_buffer $driver]} {
        set tie [net_of $driver A]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        foreach iterm [$tie getITerms] {
            remove_if_unloaded [$iterm getInst]
        }
        return
    }
    if {$driver ne "NULL"} {
        if {![regexp {^TIE} [[$driver getMaster] getName]]} {
            error "$port_name is driven by [$driver getName], not by a tie"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq $outside} {
                $iterm disconnect
            }
        }
        remove_if_unloaded $driver
    }
    port_buffer $bterm [buffer_name $port_name] $net
}

proc only_load {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return NULL
    }
    return [lindex $loads 0]
}

# a flop whose output feeds only the data pin of one other flop of its clock
# is stitched right before that flop, so that no chain ends on the first
# stage of a synchronizer and no stage gets a second reader. The flops have
# only an inverted output, so one inverter or buffer may stand between them.
proc successor_of {inst} {
    set load [only_load [net_of $inst QN]]
    if {$load eq "NULL"} {
        return NULL
    }
    set next [$load getInst]
    if {[regexp {^(INV|BUF)x} [[$next getMaster] getName]]} {
        set load [only_load [net_of $next Y]]
        if {$load eq "NULL"} {
            return NULL
        }
        set next [$load getInst]
    }
    if {![is_scan_flop $next] || [[$load getMTerm] getName] ne "D"} {
        return NULL
    }
    return $next
}

# flops of one clock in chains of one piece each: the chains share the core
# in columns of equal flop count from west to east, and each chain snakes
# down and up its column in 2 um strips, so both its ends lie at the north
# edge beside the scan pins
proc stitch_domain {flops chain_ports} {
    set chain_count [llength $chain_ports]

    # a falling-edge flop would have to lead its chain, which this order
    # does not ensure
    foreach inst $flops {
        if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
            error "[$inst getName] takes the falling edge, which the stitching does not order"
        }
    }

    set follows {}
    set after {}
    foreach inst $flops {
        dict set follows [$inst getName] 0
    }
    foreach inst $flops {
        set next [successor_of $inst]
        if {$next ne "NULL" && [dict exists $follows [$next getName]]} {
            dict set follows [$next getName] 1
            dict set after [$inst getName] $next
        }
    }
    set units {}
    foreach inst $flops {
        if {[dict get $follows [$inst getName]]} {
            continue
        }
        set unit [list $inst]
        set name [$inst getName]
        while {[dict exists $after $name]} {
            set inst [dict get $after $name]
            lappend unit $inst
            set name [$inst getName]
        }
        set origin [[lindex $unit 0] getLocation]
        lappend units [list [dbu_to_um [lindex $origin 0]] [dbu_to_um [lindex $origin 1]] $unit]
    }
    set placed 0
    foreach unit $units {
        incr placed [llength [lindex $unit 2]]
    }
    if {$placed != [llength $flops]} {
        error "[expr {[llength $flops] - $placed}] flops are on a loop of direct flop-to-flop nets"
    }

    set units [lsort -real -index 0 $units]
    set total [llength $flops]
    set chains {}
    set chain {}
    set count 0
    set done 0
    foreach unit $units {
        lappend chain $unit
        incr count [llength [lindex $unit 2]]
        if {[llength $chains] < $chain_count - 1 && $count >= ($total - $done) / ($chain_count - [llength $chains])} {
            lappend chains $chain
            incr done $count
            set chain {}
            set count 0
        }
    }
    lappend chains $chain

    set strip 2.0
    set lengths {}
    foreach chain $chains ports $chain_ports {
        set west [lindex [lindex $chain 0] 0]
        set east [lindex [lindex $chain end] 0]
        set strips [expr {max(2, 2 * int(round(($east - $west) / $strip / 2)))}]
        set width [expr {max(($east - $west) / $strips, 1e-3)}]
        set keyed {}
        foreach unit $chain {
            set index [expr {min($strips - 1, int(([lindex $unit 0] - $west) / $width))}]
            set y [lindex $unit 1]
            lappend keyed [list $index [expr {$index % 2 == 0 ? -$y : $y}] [lindex $unit 2]]
        }
        set order {}
        foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend order {*}[lindex $unit 2]
        }

        lassign $ports scan_in scan_out
        set net [buffered_input $scan_in]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [net_of $inst QN]
        }
        drive_output $scan_out $net
        lappend lengths [llength $order]
    }
    return $lengths
}

# scan_en reaches every scan flop and the test enable of every clock gate
proc connect_scan_enable {} {
    set enable [buffered_input scan_en]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst] || [regexp {^ICGx} $master]} {
            set iterm [$inst findITerm SE]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $enable
            incr count
        }
    }
    return $count
}

# follows a chain from its scan input port to its scan output port and
# returns the number of flops on it
proc trace_chain {scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set flops 0
    set seen [dict create]
    while {1} {
        if {[dict exists $seen [$net getName]]} {
            error "the chain from $scan_in loops at [$net getName]"
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                return $flops
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                set next [net_of $inst QN]
                incr flops
            } elseif {[is_buffer $inst] && $pin eq "A"} {
                set out [net_of $inst Y]
                foreach bterm [$out getBTerms] {
                    if {[$bterm getName] eq $scan_out} {
                        set next $out
                    }
                }
                if {$next eq "NULL" && [llength [$out getBTerms]] == 0 && [dict size $seen] == 1} {
                    set next $out
                }
            } elseif {[[$inst getMaster] getName] eq "trn_partition" && [string match scan_in* $pin]} {
                set next [net_of $inst [string map {scan_in scan_out} $pin]]
            }
            if {$next ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL"} {
            error "the chain from $scan_in ends at [$net getName] after $flops flops"
        }
        set net $next
    }
}
