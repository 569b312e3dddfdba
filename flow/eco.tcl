# Repair on the routed database
# Hold, slew and clock-leaf misses that show only on extracted parasitics are repaired here, with only the new,
# resized and moved cells legalized, and the design is then routed again on the updated guides. On run P4 the routed partition missed hold by 8.9 ps on six
# scan hops and the slew limit on three pins, all of which the global-route estimate had passed.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/trunk.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/reroute.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 5_2_routed
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
extract_layout $::level_dir/5_2_routed.spef

# Estimate every net that the repairs change
# With the extracted parasitics as their source, the repairs gave new nets no wire (EST-0027) and kept the old
# load on nets they split. In run P5 the slew repair split the net of stage_l1_copy.stored[43], whose scan hop
# then read 17 ps of hold where the routed result had -1.3 ps, and a hold cell's new net reached 374 ps of slew
# unseen. Untouched nets keep their extracted values.
est::set_parasitics_src placement
report_stage_timing eco_before
report_hold eco_before

# Move leaf buffers back to their registers
# A leaf buffer that legalization put far from its registers drives a long wire, and on run P4 one such buffer
# gave 11 clock pins 94.8 ps of slew at TT against 60 ps. Each leaf buffer whose registers' centre lies more
# than ECO_LEAF_DISTANCE_UM away goes to the register nearest that centre, where the rows have room, and is
# legalized from there.
proc move_far_leaves {distance} {
    set moved [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [[$driver getInst] getMaster]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [is_register [[$iterm getInst] getMaster]]} { lappend sinks $iterm }
        }
        if {[llength $sinks] < 2} continue
        set x 0.0
        set y 0.0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + double($pin_x) / [llength $sinks]}]
            set y [expr {$y + double($pin_y) / [llength $sinks]}]
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) <= [dbu $distance]} continue
        set nearest ""
        set best 1e30
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            set gap [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$gap < $best} {
                set best $gap
                set nearest [$iterm getInst]
            }
        }
        set inst [$driver getInst]
        lassign [$nearest getLocation] new_x new_y
        puts [format "eco: %s moved %.1f um to %s, beside its %d registers" [$inst getName] \
            [um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] [$nearest getName] [llength $sinks]]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        dict set moved [$inst getName] 1
    }
    puts "eco: [dict size $moved] leaf buffers moved"
    return $moved
}

# Worst slack of a pin over both edges
proc pin_slack {pin side} {
    set slack 1e30
    foreach edge {rise fall} {
        set value [get_property $pin slack_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} { set slack [expr {min($slack, $value)}] }
    }
    return $slack
}

proc fastest_delay {name} {
    set delay 1e30
    foreach edge {rise fall} {
        set input [get_property [get_pins $name/A] arrival_min_$edge]
        set output [get_property [get_pins $name/Y] arrival_min_$edge]
        if {[string is double -strict $input] && [string is double -strict $output] && abs($input) < 1e20
            && abs($output) < 1e20} {
            set delay [expr {min($delay, $output - $input)}]
        }
    }
    return $delay
}

# Shrink the hold cells that delay more than their paths need
# The cells with the most hold to spare go first, and each one is judged again on the timing that the changes
# before it left. None is removed: remove_buffers stopped the stage with GRT-0703 under incremental global
# routing (run P6).
proc trim_hold_cells {margin} {
    set block [ord::get_db_block]
    set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} continue
        lappend candidates [list $name [expr {[pin_slack [get_pins $name/Y] min] - [fastest_delay $name]}]]
    }
    set resized 0
    foreach item [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $item 0]
        set setup [pin_slack [get_pins $name/A] max]
        set master [[[$block findInst $name] getMaster] getName]
        if {![regexp {^(HB[0-9]xp67)_ASAP7_75t_(.*)$} $master -> size flavor]} continue
        set index [lsearch $sizes $size]
        set kept $index
        for {set smaller [expr {$index - 1}]} {$smaller >= 0} {incr smaller -1} {
            replace_cell $name [lindex $sizes $smaller]_ASAP7_75t_$flavor
            if {[pin_slack [get_pins $name/Y] min] < $margin || [pin_slack [get_pins $name/A] max] < min($setup, 0.0)} break
            set kept $smaller
        }
        if {$kept != $smaller} { replace_cell $name [lindex $sizes $kept]_ASAP7_75t_$flavor }
        if {$kept < $index} { incr resized }
    }
    puts "eco: $resized hold cells made smaller, at $margin ps of hold"
}

set before [net_signatures]
set masters_before [cell_masters]

# Keep the global route open for the changed nets
# A level with partitions is routed afresh instead: on run T20 the top's incremental global route ran for over
# 30 minutes on its 8,684 changed nets without an end.
set afresh [has_setting PARTITION_MASTER]
if {!$afresh} { global_route -start_incremental }
set moved_leaves [move_far_leaves $::env(ECO_LEAF_DISTANCE_UM)]

# Clock the partitions again on the extracted tree
# The estimates of the tree stage put the top's registers 65 ps early and the partitions' clock pins 58 ps late
# against the extracted run T19, so the partitions' registers came about 140 ps ahead of the top's. Delay
# buffers go one at a time ahead of each partition's clock pin, in the strip beside it, until the partition's
# registers come within half a step of the top's registers at its tap. The tree stage's chain procedures are
# not used here, because they estimate every net again and would drop the extracted parasitics.
#
# Each buffer is the one of CLOCK_BUFFERS that brings the partition nearest its tap while two bounds hold, and
# none is laid where no size improves on the pin without it:
# - the transition at the clock pin stays within PARTITION_CLOCK_SLEW_PS at every corner. The partition's
#   views give its insertion delay for the edge they were written with, where the tree's own pin buffer gives
#   about 42 ps at SS. A BUFx4 driving the pin gave 84 ps in the flow and 90.1 ps in signoff's extraction of
#   run T35, whose flat timing then clocked that partition's registers later than its view, and lost 11.5 ps
#   of hold on its inputs against signoff through the view.
# - every partition's registers, from the view's earliest to its latest, stay within CLOCK_SKEW_BUDGET_PS of
#   the earliest and the latest register of the top and of the partitions aligned before it. Aligned to its
#   tap alone, pipe 1 of run T35 was clocked 42.2 ps after the other partitions, and the registers across the
#   hierarchy spread over 103.2 ps at SS against the 100 ps of the specification.
if {[has_setting PARTITION_MASTER]} {
    source $::env(FLOW_DIR)/connection_table.clock.tcl
    set core_clock [get_clocks $::env(PARTITION_CLOCK)]
    set file [open $::env(PARTITION_CLOCK_REPORT)]
    set text [read $file]
    close $file
    if {![regexp "$::env(PARTITION_CLOCK) registers: \[0-9\]+ pins, arrival min (\[0-9.\]+) mean (\[0-9.\]+) max (\[0-9.\]+)" \
        $text -> latency_min latency latency_max]} {
        error "eco: no register arrivals for $::env(PARTITION_CLOCK) in $::env(PARTITION_CLOCK_REPORT)"
    }
    set values [register_arrivals $core_clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set budget $::env(CLOCK_SKEW_BUDGET_PS)
    set slew_limit $::env(PARTITION_CLOCK_SLEW_PS)
    set step $::env(CLOCK_DELAY_STEP_PS)
    puts [format "eco: the top's registers at %.1f to %.1f ps, the partition's view %.1f to %.1f ps after its pin" \
        $earliest $latest $latency_min $latency_max]

    # How far a partition clocked from its pin lies outside the skew budget, and its pin's transition
    proc skew_excess {pin_arrival} {
        upvar earliest earliest latest latest latency_min latency_min latency_max latency_max budget budget
        set low [expr {min($earliest, $pin_arrival + $latency_min)}]
        set high [expr {max($latest, $pin_arrival + $latency_max)}]
        return [expr {$high - $low - $budget}]
    }
    proc pin_slew {pin} {
        return [get_property $pin slew_max_rise]
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
        set iterm [$inst findITerm clk]
        set pin [get_pins [$inst getName]/clk]
        lassign [$iterm getAvgXY] found pin_x pin_y
        # A partition on a tap of the trunk meets the top's registers at its own tap
        set branch [$block findInst clkbranch_[$inst getName]]
        set here [expr {$branch eq "NULL" ? $mean : [mean_arrival [branch_registers [node_net $branch]] max]}]
        set added 0
        while {$here - $latency - [pin_arrival $iterm] >= 0.5 * $step && $added < 8} {
            set error [expr {abs($here - $latency - [pin_arrival $iterm])}]
            set y [expr {$pin_y + [dbu [expr {$::env(MACRO_HALO) + 0.54 * ($added + 1)}]]}]
            insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -net [get_nets -of_objects $pin] \
                -load_pins $pin -location [list [um $pin_x] [um $y]] -buffer_name clkeco_[$inst getName]_$added \
                -net_name clkeco_[$inst getName]_$added
            set buffer [[[$iterm getNet] getFirstOutput] getInst]
            set best ""
            foreach cell $::env(CLOCK_BUFFERS) {
                replace_cell [$buffer getName] $cell
                set arrival [pin_arrival $iterm]
                set offset [expr {abs($here - $latency - $arrival)}]
                set slew [pin_slew $pin]
                set excess [skew_excess $arrival]
                puts [format "eco: %s ahead of %s/clk: clocked at %.1f ps, %.1f ps from its tap, transition %.1f ps, %.1f ps over the skew budget" \
                    $cell [$inst getName] $arrival $offset $slew $excess]
                if {$slew > $slew_limit || $excess > 0 || $offset >= $error} continue
                if {$best eq "" || $offset < [lindex $best 1]} { set best [list $cell $offset] }
            }
            if {$best eq ""} {
                # No size brings the partition nearer its tap within the bounds: the buffer comes out again
                set input [[$buffer findITerm A] getNet]
                set output [$iterm getNet]
                $iterm disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                $iterm connect $input
                break
            }
            replace_cell [$buffer getName] [lindex $best 0]
            incr added
        }
        set arrival [pin_arrival $iterm]
        set earliest [expr {min($earliest, $arrival + $latency_min)}]
        set latest [expr {max($latest, $arrival + $latency_max)}]
        puts [format "eco: %d buffers ahead of %s/clk, clocked at %.1f ps with a transition of %.1f ps, its registers at about %.1f ps, the top's at %.1f ps" \
            $added [$inst getName] $arrival [pin_slew $pin] [expr {$arrival + $latency}] $here]
        if {[pin_slew $pin] > $slew_limit} {
            error [format "eco: %s/clk has a transition of %.1f ps, over the %.1f ps that the partition's views allow" \
                [$inst getName] [pin_slew $pin] $slew_limit]
        }
    }
    puts [format "eco: registers across the hierarchy at about %.1f to %.1f ps, %.1f ps apart against a budget of %.1f ps" \
        $earliest $latest [expr {$latest - $earliest}] $budget]
    if {$latest - $earliest > $budget} {
        error "eco: the partitions' registers lie outside the skew budget"
    }
}

# Clock the early port registers near the mean again
# On the extracted run T19 the insert port's registers were clocked 111 ps before the mean that their port
# budget counts from, and hold repair then padded insert_valid's paths to -164 ps of setup. The tree stage's
# procedure is used with its parasitic estimates switched off, so the extracted values stay.
if {[has_setting TOP_PORT_BAND_PS]} {
    rename estimate_parasitics estimate_parasitics_kept
    proc estimate_parasitics {args} {}
    band_port_registers [get_clocks $::env(PARTITION_CLOCK)] $::env(TOP_PORT_BAND_PS) \
        {clk apb_clk scan_enable test_mode}
    rename estimate_parasitics {}
    rename estimate_parasitics_kept estimate_parasitics
}

if {[has_setting DATA_SLEW_LIMIT_PS]} {
    set_max_transition $::env(DATA_SLEW_LIMIT_PS) [current_design]
}
repair_design -slew_margin 10 -cap_margin 10

# Repair setup where a level asks for it
# The top goes from its tree to routing without a repair at global route, so its setup misses are taken here.
# Buffer removal stops the stage under incremental global routing (GRT-0703), as it did on run P6.
if {[has_setting ECO_SETUP_REPAIR]} {
    set setup_margin [expr {[has_setting ECO_SETUP_MARGIN_PS] ? $::env(ECO_SETUP_MARGIN_PS) : 0}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 -skip_buffer_removal
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Trim the hold padding to what the routed paths need
# The hold cells were chosen on estimates before the tree's last adjustments, and many now delay more than their
# paths need: in run P5 a 200 ps HB4xp67 on rst_n, where 12 ps was needed at FF, took setup to -0.6 ps. Each
# hold cell is made as small as the trim margin allows, provided setup through it gets no worse. The trim
# margin lies above the repair margin, because the trim brings thousands of paths down at once and the routing
# that follows moves them again.
trim_hold_cells $::env(HOLD_TRIM_MARGIN_PS)

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations -max_buffer_percent 10

# Repair the slews that the hold cells made, then hold once more
# A buffer that splits a register's output net speeds up the register, and its scan hop can then miss hold (a
# hop at -2.4 ps after the last slew repair in a trial on run P5's database).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations -max_buffer_percent 10
repair_design -slew_margin 10 -cap_margin 10

# Legalize only the new, resized and moved cells
legalize_changed $masters_before $moved_leaves

# Route every net again on the updated guides
# Routing only the nets whose pins changed or moved stopped the detailed router on connectivity breaks in
# nets that the repair had not touched (run P5), so every signal wire is taken out and routed again.
puts "eco: [llength [changed_nets $before [net_signatures]]] nets changed"
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$afresh} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTE_ADJUSTMENT)
    set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) $::env(UPPER_ROUTE_ADJUSTMENT)
    set_macro_extension 0
    global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $::level_dir/reports/eco_congestion.rpt -verbose
} else {
    global_route -end_incremental -congestion_report_file $::level_dir/reports/eco_congestion.rpt
}
lift_trunk_guides
lift_reset_guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
detailed_route -output_drc $::level_dir/reports/eco_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1
puts "eco: [detailed_route_num_drvs] violations left"

# Save before extraction, which drops the router's patches
# Saved after it in run P5, the database lost them, and signoff found 3,031 corner-spacing markers on M2 to M6
# and two wires missing from the GDS.
save_stage 5_3_eco
extract_layout $::level_dir/5_3_eco.spef
report_stage_timing eco
report_hold eco
report_clock_arrivals eco
