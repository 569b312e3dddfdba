# Stage set-up

source $::env(KIT_DIR)/kit.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

set ::level_dir $::env(LEVEL_DIR)
set ::design $::env(DESIGN)
file mkdir $::level_dir/reports

proc read_physical {} {
    read_lef $::kit(tech_lef)
    foreach lef $::kit(cell_lefs) { read_lef $lef }
    foreach macro $::env(BLACK_BOXES) {
        set lef $::kit(macro_lef_dir)/$macro.lef
        if {![file exists $lef]} { set lef $::env(ABSTRACT_DIR)/$macro.lef }
        read_lef $lef
    }
}

# Read the Liberty views of each corner
# The first file read sets the units, so a standard-cell view goes first (ps, fF).
proc read_timing {} {
    set corners $::env(CORNERS)
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set files {}
        foreach flavor $::env(PLACE_VT) {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                lappend files {*}[glob $::kit(lib_dir)/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib]
            }
        }
        foreach macro $::env(BLACK_BOXES) {
            set view $::kit(lib_dir)/$macro.lib
            if {![file exists $view]} { set view $::env(ABSTRACT_DIR)/${macro}_$corner.lib }
            lappend files $view
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc read_constraints {} {
    set_dont_use [get_lib_cells $::kit(dont_use)]
    read_sdc $::env(SDC_FILE)
    source $::kit(rc)
    set_wire_rc -clock -layer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
}

# Load the database of the stage before
proc load_stage {name} {
    if {[regexp {^[456]_} $name]} { set ::clock_tree_built 1 }
    read_db $::level_dir/$name.odb
    read_timing
    read_constraints
    puts "stage: loaded $name"
}

proc save_stage {name} {
    write_db $::level_dir/$name.odb
    puts "stage: wrote $::level_dir/$name.odb"
}

proc set_padding {} {
    set_placement_padding -masters $::kit(padded_masters) -left 1 -right 1
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

# Stop on an unconstrained endpoint or an unmatched constraint
proc check_constraints {} {
    set report $::level_dir/reports/check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        puts [join [lrange [split $text \n] 0 19] \n]
        error "constraints: check_setup found problems, see $report"
    }
    puts "constraints: check_setup is clean"
}

# Report timing and size after a stage
proc report_stage_timing {stage} {
    set report $::level_dir/reports/$stage.txt
    set file [open $report w]
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    puts $file [format "stage %s" $stage]
    puts $file [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    puts $file [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $file
    puts [exec cat $report]
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -format full_clock_expanded > $::level_dir/reports/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::level_dir/reports/${stage}_electrical.txt
}

# Estimate congestion by a global route on the placed cells
proc report_congestion {stage} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) 0.25
    global_route -allow_congestion -congestion_report_file $::level_dir/reports/${stage}_congestion.rpt -verbose
}

# Report the clock arrivals at registers and macros
# Arrivals are the slow corner's, at the rising edge, with propagated clocks.
proc report_clock_arrivals {stage} {
    set report [open $::level_dir/reports/${stage}_clock.txt w]
    foreach clock [all_clocks] {
        set groups [dict create registers {} macros {}]
        foreach cell [all_registers -clock $clock -edge_triggered] {
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
                dict lappend groups registers [get_property $pin arrival_max_rise]
            }
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival ne "" && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
                    dict lappend groups macros $arrival
                }
            }
        }
        dict for {group values} $groups {
            set values [lmap value $values { if {$value eq ""} continue; set value }]
            if {![llength $values]} continue
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%s %s: %d pins, arrival min %.1f mean %.1f max %.1f ps" \
                [get_name $clock] $group [llength $values] [lindex $values 0] $mean [lindex $values end]]
        }
    }
    close $report
    puts [exec cat $::level_dir/reports/${stage}_clock.txt]
}

# Report hold at every corner loaded
proc report_hold {stage} {
    set report $::level_dir/reports/${stage}_hold.txt
    set file [open $report w]
    puts $file [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $file
    puts [exec cat $report]
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        >> $report
}
