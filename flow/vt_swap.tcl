# Threshold-voltage swap on the routed database
# The touch-up round repairs on estimates of the nets that it changes, and their route can move away from them:
# on run T35 the round ended at +11.3 ps of setup on its estimates and at -113.9 ps extracted, on the paths from
# the arbiter's part select into filter.f1_record, whose buffer tree and gates are RVT and LVT. The kit's
# flavors of a cell share its footprint and pins, so a cell that takes its SLVT twin keeps its place and its
# wires, and the extracted parasitics of the touch-up route stay valid. This stage therefore gives every data
# cell on a path below the setup margin its SLVT twin, pass by pass on the extracted route, and stops on a hold
# miss that a swap would cause. Clock buffers, clock gates, registers and dont-touch cells keep their flavor: a
# register's SLVT twin shortens the scan hop that it launches, which took hold at FF from +9.6 to +5.2 ps
# on T35's first try of this stage.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/reroute.tcl

set source_stage [expr {[info exists ::env(VT_SWAP_SOURCE)] ? $::env(VT_SWAP_SOURCE) : "5_4_touchup"}]
set setup_margin 10
set hold_margin 5
set passes 6

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage $source_stage
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
rename_shared_nets
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::level_dir/$source_stage.spef
}
report_stage_timing vt_swap_before
report_hold vt_swap_before

# The clock network's cells
# A clock buffer or gate that changed flavor would move the clock arrivals that the tree stage balanced.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
    }
}
puts "vt_swap: [dict size $clock_cells] cells drive clock nets"

set swapped {}
for {set pass 1} {$pass <= $passes} {incr pass} {
    set candidates {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin \
            -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set name [$inst getName]
            if {[dict exists $clock_cells $name] || [dict exists $candidates $name] || [$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || [is_register [$inst getMaster]]} continue
            if {![regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL twin]} continue
            if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
            dict set candidates $name [list $inst $master $twin]
        }
    }
    if {![dict size $candidates]} break
    dict for {name item} $candidates {
        lassign $item inst master twin
        $inst swapMaster [[ord::get_db] findMaster $twin]
    }
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold < $hold_margin} {
        # Take back the swaps of this pass whose cells lie on a path under the hold margin
        set back 0
        foreach end [find_timing_paths -path_delay min -slack_max $hold_margin \
                -group_path_count 5000 -endpoint_path_count 1] {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
                if {![dict exists $candidates $name]} continue
                lassign [dict get $candidates $name] inst master twin
                if {[[$inst getMaster] getName] ne $twin} continue
                $inst swapMaster [[ord::get_db] findMaster $master]
                dict unset candidates $name
                incr back
            }
        }
        puts "vt_swap: pass $pass, $back swaps taken back for hold"
    }
    lappend swapped {*}[dict keys $candidates]
    puts [format "vt_swap: pass %d, %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" $pass [dict size $candidates] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {![dict size $candidates]} break
}
puts "vt_swap: [llength [lsort -unique $swapped]] cells swapped to SLVT"

report_stage_timing vt_swap
report_hold vt_swap
save_stage 5_5_vt_swap
file copy -force $::level_dir/$source_stage.spef $::level_dir/5_5_vt_swap.spef
