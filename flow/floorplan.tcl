# Floorplan

source $::env(FLOW_DIR)/common.tcl

load_stage 2_1_scan
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 at %s%%" \
    $cell_area $macro_area $core_area $::env(CORE_UTILIZATION)]

# Size the die by the level's own plan
source $::env(FLOW_DIR)/$::env(DESIGN).floorplan.tcl

initialize_floorplan -site $::kit(site) -die_area $die -core_area $core
source $::kit(tracks)

# Record the outline
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
    [um [$die_box dx]] [um [$die_box dy]] [um [$core_box dx]] [um [$core_box dy]] \
    [um [$core_box xMin]] [um [$core_box yMin]]]
puts [format "floorplan: starting utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ([um [$core_box dx]] * [um [$core_box dy]])}]]

save_stage 2_2_floorplan
