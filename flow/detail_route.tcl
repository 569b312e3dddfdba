# Detailed route

source $::env(FLOW_DIR)/common.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 5_1_grouted

# Remove buffers that drive nothing
# Stitching takes the tie cells off the scan outputs, and moving a macro's clock pin up its branch leaves the
# buffers below it without a load. The detailed router stops on a pin that only a one-pin net reaches, so
# such buffers are removed until none is left.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
    }
}
puts "detail_route: $removed buffers without a load removed"

# Route on the global router's guides
# The top's detailed route of run T19 reached 66 violations, all M5 spacing, in four rounds and then spent five
# minutes a round on them in the stubborn-tile rounds without a change, so the top stops after four rounds.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
detailed_route -output_drc $::level_dir/reports/detail_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left"

save_stage 5_2_routed
