# Power grid

source $::env(FLOW_DIR)/common.tcl

load_stage 2_5_taps
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the partition grid
# pdngen builds the rails on M1 and M2, the M5 straps over the rows and the macros, and the macro connections.
# The straps stand 2.7 um apart. At 5.4 um the rows ended up to 3.8 um past the last strap at the aisles' sides,
# and the north-edge port buffers and memory clock buffers there dropped 4.5 mV on the thin rails (run P5).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the macros
# Their supply stripes run east-west on M4 under the M5 straps.
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else continue
}]]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY MX R180} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

source $::env(FLOW_DIR)/bundles.tcl

# Join every rail to each strap of its net that crosses it
# pdngen leaves out the via stacks where the south band's top rail runs along the memories' keep-out, so under
# the three macro columns that rail was fed only from the aisles, up to 22 um away (run P5: 3.9 mV at the
# clock gate of hash.partial_register). The stack that pdngen used at another crossing is copied there.
join_rails M2 M5

# Lay the M6 bundles as supply pins
# A wide wire needs 0.072 um of spacing, so power on M6 is built from minimum-width wires on the four free
# tracks of a group. VDD takes one group and VSS the next, and the pair repeats every 5.12 um.
add_bundles M6 5.12 4
connect_bundles M5 M6
make_bundle_pins M6

# Check the supply connectivity
set grid_report [open $::level_dir/reports/pdn_check.txt w]
set failed {}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} result]} {
        puts $grid_report "$net_name: check_power_grid failed ($result)"
        lappend failed $net_name
    } else {
        puts $grid_report "$net_name: check_power_grid passed"
    }
}
close $grid_report
if {[llength $failed]} { error "pdn: supply not connected on $failed" }
puts "pdn: VDD and VSS connected"

save_stage 2_6_pdn
