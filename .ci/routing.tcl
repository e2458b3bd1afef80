# the router's work on a routed DEF: every signal net with two or more
# terminals has wires, and the router's last violation report lists nothing;
# a miss passes only where a pending list names it. A net that has wires but
# still misses a pin is not seen here; sign-off's routing check finds it.
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# nets without wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# the router's report holds one entry a violation, each opened by its type
set report $::env(DRC_REPORT)
if {![file readable $report]} {
    puts "no router report $report"
    exit 2
}
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set violations 0
set text 0
foreach line $lines {
    if {[string trim $line] ne ""} {
        incr text
    }
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
if {$text > 0 && $violations == 0} {
    puts "the router's report $report has text but no violation entry that this check reads"
    exit 2
}

puts "routing of $level: [llength $unrouted] signal nets without wires, $violations router violations"
foreach name [lrange $unrouted 0 9] {
    puts "  unrouted: $name"
}
if {[llength $unrouted] == 0 && $violations == 0} {
    exit 0
}

set listed {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && [string index $key 0] ne "#" && [string match $key $level:routing]} {
            lappend listed $line
        }
    }
    close $handle
}
if {[llength $listed]} {
    puts "listed: [lindex $listed 0]"
    exit 0
}
puts "signoff/pending does not list it"
exit 1
