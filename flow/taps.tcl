# Tap cells

source $::env(FLOW_DIR)/common.tcl

load_stage 2_4_pins

# Insert taps and end caps
# Rows are cut around every macro by its keep-out, the pin-side width east and west.
tapcell -distance 25 \
    -tapcell_master $::kit(tap_cell) \
    -endcap_master $::kit(tap_cell) \
    -halo_width_x $::env(PIN_SIDE_HALO) \
    -halo_width_y $::env(MACRO_HALO)

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::kit(tap_cell)} { incr taps }
}
puts "taps: $taps tap and end cap cells"

save_stage 2_5_taps
