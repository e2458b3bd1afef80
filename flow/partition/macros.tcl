source $::env(FLOW_DIR)/common/stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# SRAMs by the bank that holds them
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    # counter bank of PC k: u_bank<k> or a u_bank in the k-th PC's block
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(?:^|/)u_bank(\d+)/} $name -> bank] || [regexp {\[(\d+)\]\.u_bank/} $name -> bank]} {
        set macro(bank$bank) $inst
    } elseif {[regexp {(?:^|/)u_result(\d+)/} $name -> bank]} {
        set macro(result$bank) $inst
    }
}

# five back-to-back pairs, west to east; counter banks stand over their PCs,
# whose columns are an eighth of the width each
set pairs {
    {bank0 bank1 0.125}
    {bank2 bank3 0.375}
    {result0 result1 0.5}
    {bank4 bank5 0.625}
    {bank6 bank7 0.875}
}
foreach pair $pairs {
    foreach key [lrange $pair 0 1] {
        if {![info exists macro($key)]} {
            error "no SRAM found for $key"
        }
    }
}
set master [$macro(bank0) getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width}]

# channels narrower than this get no taps in their rows
set min_channel 16.0
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

set centres {}
foreach pair $pairs {
    lappend centres [expr {$core_left + [lindex $pair 2] * $core_width}]
}

# push pairs away from the middle one until every channel is wide enough
set middle 2
for {set index [expr {$middle - 1}]} {$index >= 0} {incr index -1} {
    set limit [expr {[lindex $centres [expr {$index + 1}]] - $pair_width - $min_channel}]
    lset centres $index [expr {min([lindex $centres $index], $limit)}]
}
for {set index [expr {$middle + 1}]} {$index < [llength $pairs]} {incr index} {
    set limit [expr {[lindex $centres [expr {$index - 1}]] + $pair_width + $min_channel}]
    lset centres $index [expr {max([lindex $centres $index], $limit)}]
}
set west_channel [expr {[lindex $centres 0] - $macro_width - $core_left}]
set east_channel [expr {$core_right - [lindex $centres end] - $macro_width}]
if {min($west_channel, $east_channel) < $min_channel - $site_width} {
    error [format "core too narrow for the SRAM pairs: edge channels %.2f and %.2f um" $west_channel $east_channel]
}

# the west SRAM of a pair is R0 and the east one MY, so that both face their
# pins outward into the channels

# the SRAMs' pins lie on the M4 tracks only if their origin does
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_pitch [expr {double([lindex [$m4 getGridPatternY 0] 2]) / $dbu}]
set y [expr {floor(($core_top - $macro_height) / $track_pitch) * $track_pitch}]
foreach pair $pairs centre $centres {
    set centre [expr {$core_left + round(($centre - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [$macro([lindex $pair 0]) getName] -location [list [expr {$centre - $macro_width}] $y] -orientation R0
    place_macro -macro_name [$macro([lindex $pair 1]) getName] -location [list $centre $y] -orientation MY
}
foreach key [array names macro] {
    $macro($key) setPlacementStatus FIRM
}

set report [open $::env(BUILD_DIR)/reports/macros.txt w]
foreach key [lsort [array names macro]] {
    set box [$macro($key) getBBox]
    puts $report [format "%-8s %-28s %-3s x %.3f-%.3f y %.3f-%.3f" $key [$macro($key) getName] \
        [$macro($key) getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

save_stage macros
