# the views of the standard cells and macros at one corner, the slow one
# unless CORNER names TT or FF; a stage that sets corners (say {SS FF}) gets
# each of them as a corner of its own.  The SRAMs have a typical view only,
# which serves every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

proc corner_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib

    # hardened blocks of the level, by their abstracts
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach lib $::env(BLOCK_LIBS) {
            lappend files [string map [list _ss.lib _[string tolower $corner].lib] $lib]
        }
    }
    return $files
}

if {[info exists corners]} {
    define_corners {*}$corners
    foreach name $corners {
        foreach file [corner_libraries $name] {
            read_liberty -corner $name $file
        }
    }
} else {
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
}

# fractional drives are barred to ease routing, and flops without a scan twin
# are never added
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
