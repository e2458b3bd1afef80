source $::env(FLOW_DIR)/common/stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails and an M5 and M6 grid for the top's own cells, M7 straps
# down to the partitions' M6 pins, and an M8 and M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# one M7 strap in the middle of each 4 um gap between the fabric stripes
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {6.0 - $m7_width}] -pitch 12.0 \
    -offset [expr {4.0 - $m7_width / 2}] -extend_to_boundary

# each rail's bumps are 40 um apart on its own M9 straps
set bump_pitch 40.0
set mesh_width 1.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$bump_pitch / 4 - $mesh_width}] -pitch [expr {$bump_pitch / 2}] \
    -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] -pitch $bump_pitch \
    -offset 10.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut spacing than pdngen's default, which the kit's via rules refuse
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partition -voltage_domains CORE -macro -cells trn_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# bump sites for the IR analysis: on the M9 straps, VDD and VSS rows 20 um
# apart, each rail every 40 um
set sources [open $::env(BUILD_DIR)/power_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set first [expr {$net eq "VDD" ? $bump_pitch / 2 : $bump_pitch}]
            for {set y $first} {$y < double([$die yMax]) / $dbu} {set y [expr {$y + $bump_pitch}]} {
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

save_stage pdn
