# a picture of a routed level from its DEF: macros and the clock routing,
# without fill, supplies and signal wires, which would cover everything at
# this scale
source $::env(FLOW_DIR)/common/lefs.tcl
read_def $::env(DEF_FILE)

set options {}
foreach layer {V0 M1 V1} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
foreach kind {Power Ground Signal Reset} {
    lappend options -display_option [list Nets/$kind false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
