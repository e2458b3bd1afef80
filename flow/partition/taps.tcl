source $::env(FLOW_DIR)/common/stage.tcl

# rows stop 1 um short of the SRAMs; taps every 25 um keep every cell well
# inside the kit's 30 um
tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 \
    -halo_width_x 1.0 \
    -halo_width_y 1.0

save_stage taps
