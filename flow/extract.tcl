# Parasitic extraction

# Extract the routed layout and read its parasitics back into every corner
# Timing on the extractor's own annotation clocked the partition's registers 303 ps after its pin, where the
# same parasitics written out and read back give 476 ps, as signoff does.
proc extract_layout {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    set corners $::env(CORNERS)
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}
