# the parasitics of a level's final layout for the hand-off, one file for
# each corner; the kit gives one set of extraction rules for every corner,
# so the files hold the same parasitics under each corner's name
read_db $::env(BUILD_DIR)/final.odb
source $::env(RC_FILE)
extract_parasitics -ext_model_file $::env(RULES_FILE)
foreach out $::env(SPEF_OUTS) {
    write_spef $out
}
