# SRAM clock pins stay off the tree builder's macro tree: they are taken off
# their net before the tree is built and then joined to the register tree

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
            continue
        }
        set iterm [$inst findITerm clk]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc detach_macro_clocks {} {
    set pins [macro_clock_pins]
    foreach iterm $pins {
        $iterm disconnect
    }
    return $pins
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# true where the clock reaches the net through buffers and inverters alone
proc ungated_clock_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# each SRAM gets a buffer of its own beside the leaf buffer of the nearest
# ungated register, fed from the same net, so that it is clocked with the
# registers and its pin load stays off theirs
proc attach_macro_clocks {pins} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set clock [$inst findITerm CLK]
            if {[$clock getNet] ne "NULL"} {
                lappend flops [list {*}[pin_centre $clock] $clock]
            }
        }
    }
    set report {}
    foreach iterm $pins {
        lassign [pin_centre $iterm] x y
        set ranked [lsort -integer -index 0 [lmap flop $flops {
            list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]
        }]]
        set leaf NULL
        foreach candidate $ranked {
            set net [[lindex $candidate 1] getNet]
            if {![ungated_clock_net $net]} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
                    set leaf [$load getInst]
                }
            }
            if {$leaf ne "NULL"} {
                break
            }
        }
        if {$leaf eq "NULL"} {
            error "no leaf buffer of an ungated register near [[$iterm getInst] getName]"
        }
        set base [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]
        set buffer [odb::dbInst_create $block [$leaf getMaster] ${base}_clock_buffer]
        set net [odb::dbNet_create $block ${base}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        lassign [[[lindex $candidate 1] getInst] getLocation] flop_x flop_y
        $buffer setLocation $flop_x $flop_y
        $buffer setPlacementStatus PLACED
        lappend report [list [[$iterm getInst] getName] [$leaf getName] [[$leaf getMaster] getName] [lindex $candidate 0]]
    }
    return $report
}

# a clock of a few registers can be left without a tree, which leaves the
# port's own buffer to drive them; such a clock gets a buffer of its own
proc buffer_bare_clocks {cell} {
    set block [ord::get_db_block]
    set buffered {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [get_full_name $source]
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                continue
            }
            set net [$bterm getNet]
            set bare 0
            foreach iterm [$net getITerms] {
                if {[regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                    set bare 1
                }
            }
            if {$bare} {
                insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${port}_root -net_name ${port}_root
                lappend buffered $port
            }
        }
    }
    return $buffered
}
