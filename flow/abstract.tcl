# Partition views

source $::env(FLOW_DIR)/common.tcl

set views $::env(VIEW_DIR)
set part $::env(VIEW_PART)
file mkdir $views
read_db $::level_dir/$::env(VIEW_SOURCE).odb
set block [ord::get_db_block]

# Write the layout abstract and the port stub
# Every layer that the partition uses is obstructed over its whole outline, so the top can route over it
# only on the layers above. The M6 supply bundles stay pins of VDD and VSS.
if {$part eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$::design.lef
    foreach net_name {VDD VSS} {
        set shapes [llength [[$block findBTerm $net_name] getBPins]]
        if {!$shapes} { error "abstract: $::design has no $net_name pin" }
        puts "abstract: $shapes $net_name pins"
    }
    puts "abstract: wrote $views/$::design.lef"

    # Order the ports as the partition's header does
    source constraints/pin_order.tcl
    set order {clk rst_n scan_enable test_mode scan_in scan_out}
    foreach edge {south north west east} {
        if {[info exists pin_order($::design,$edge)]} { lappend order {*}$pin_order($::design,$edge) }
    }
    set bterms {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set base [$bterm getName]
        regexp {^(.*)\[[0-9]+\]$} $base -> base
        set rank [lsearch -exact $order $base]
        if {$rank < 0} { error "abstract: port $base is not in the pin order" }
        lappend bterms [list $rank $bterm]
    }

    # Group the port bits into buses
    set buses {}
    foreach item [lsort -integer -index 0 $bterms] {
        set bterm [lindex $item 1]
        set name [$bterm getName]
        set index ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        if {![dict exists $buses $name]} {
            dict set buses $name [list [string tolower [$bterm getIoType]] $index $index]
        } elseif {$index ne ""} {
            lassign [dict get $buses $name] direction low high
            dict set buses $name [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
        }
    }
    set stub_file [expr {[info exists ::env(VIEW_STUB)] ? $::env(VIEW_STUB) : "$views/$::design.v"}]
    set stub [open $stub_file w]
    puts $stub "// $::design ports, written from [file tail $::level_dir]/$::env(VIEW_SOURCE).odb by flow/abstract.tcl"
    puts $stub ""
    puts $stub "module $::design ("
    set lines {}
    dict for {name shape} $buses {
        lassign $shape direction low high
        set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
        lappend lines [format "    %-7s %s%s" $direction $range $name]
    }
    puts $stub [join $lines ",\n"]
    puts $stub ");"
    puts $stub "endmodule"
    close $stub
    puts "abstract: wrote $stub_file with [dict size $buses] ports"
    exit
}

# Write the timing model of one corner
# Each corner has a session of its own, because with several corners loaded every view gets the slow
# clock-to-output. The driving cells and output loads are left out of the constraints, because the model
# would otherwise count them into every arc, and the top adds its own drivers and loads. With the 10 fF load
# read, the clock-to-output arcs of run P6's views came out 35 ps late at SS and 15 ps at FF.
set ::env(CORNERS) $part
read_timing
source $::kit(rc)
set ::test_controls_free 1
set routed [string match 6_* $::env(VIEW_SOURCE)]
if {$routed} { set ::clock_tree_built 1 }
foreach command {set_driving_cell set_load} {
    rename $command ${command}_kept
    proc $command {args} {}
}
read_sdc $::env(VIEW_SDC)
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename ${command}_kept $command
}
if {$routed} {
    source $::env(FLOW_DIR)/extract.tcl
    extract_layout $views/${::design}_$part.spef

    # Report the register clock arrivals that the view implies
    # The top aligns its tree to this report, taken like the view with no driver on the clock port.
    set report [expr {[info exists ::env(VIEW_REPORT)] ? $::env(VIEW_REPORT) : "view"}]
    report_clock_arrivals ${report}_$part

    # Add each memory's lead over the registers that launch into it
    source $::env(FLOW_DIR)/clock.tcl
    set memories [lsort -unique [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} continue
        [$inst getMaster] getName
    }]]
    set file [open $::level_dir/reports/${report}_${part}_clock.txt a]
    foreach iterm [expr {$::env(PARTITION_MASTER) eq "" ? [block_clock_pins $memories] : {}}] {
        set name [[$iterm getInst] getName]
        set arrival [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
        set launching [lsort -real [lmap register [launching_registers [$iterm getInst]] {
            get_property [get_pins [$register getName]/CLK] arrival_max_rise
        }]]
        if {![llength $launching]} continue
        set mean [expr {[tcl::mathop::+ {*}$launching] / [llength $launching]}]
        puts $file [format "memory %s: clocked at %.1f ps, %d launching registers at mean %.1f ps, lead %.1f ps, lead on the earliest %.1f ps" \
            $name $arrival [llength $launching] $mean [expr {$mean - $arrival}] [expr {[lindex $launching 0] - $arrival}]]
    }
    close $file
    puts [exec cat $::level_dir/reports/${report}_${part}_clock.txt]
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${::design}_$part -cell_name $::design $views/${::design}_$part.lib.model

# Drop the supply pins from the model
# write_timing_model writes VDD and VSS as signal inputs, which neither the RTL nor the LEF has.
set file [open $views/${::design}_$part.lib.model]
set text [read $file]
close $file
file delete $views/${::design}_$part.lib.model
set supply_pins [regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text]
if {$supply_pins != 2} { error "abstract: found $supply_pins supply pins in the timing model, expected 2" }

# Add the early clock-to-output arcs
# write_timing_model takes each output's clock-to-output tables from its latest path alone, so the top would time
# hold from the latest launching register. Each output therefore gets a second rising_edge group with the
# tables of its earliest path. The sdf_cond keeps OpenSTA from dropping it as a duplicate of the first group,
# and OpenSTA then takes the smaller arc for early and the larger for late arrival. The model is written
# without derates, so they are taken off for the measurement.
unset_timing_derate
set outputs {}
set lines [split $text \n]
for {set row 0} {$row < [llength $lines]} {incr row} {
    set line [lindex $lines $row]
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} continue
    if {$line ne "      timing() \{"} continue
    set end [lsearch -start $row -exact $lines "      \}"]
    if {$end < 0} { error "abstract: no end to the timing group at line [expr {$row + 1}] of the model" }
    set timing [join [lrange $lines $row $end] \n]
    if {[regexp {timing_type : rising_edge;} $timing]} {
        regexp {related_pin : "([^"]+)";} $timing -> related
        regexp {cell_rise\([^)]*\) \{\s*index_1\("([^"]*)"\)} $timing -> loads
        dict set outputs $name,$related [list $name $related [split [string map {" " ""} $loads] ,] $timing $end]
    }
    set row $end
}
if {![dict size $outputs]} { error "abstract: no clock-to-output arcs in the timing model" }
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clocks [get_full_name $source] $clock
    }
}

# Measure how much earlier each output's earliest path is than its latest at each load of its table
# The early tables are the late ones less that lead, so that they keep the model's own reading of a load
# index, which includes the port's wire capacitance that the view gives as the pin's.
set points [llength [lindex [dict values $outputs] 0 2]]
set arrivals {}
for {set index 0} {$index < $points} {incr index} {
    dict for {key output} $outputs {
        lassign $output name related loads
        set_load [lindex $loads $index] [get_ports $name]
    }
    dict for {related clock} $clocks {
        set names [lsort -unique [lmap {key output} $outputs {
            expr {[lindex $output 1] eq $related ? [lindex $output 0] : [continue]}
        }]]
        if {![llength $names]} continue
        set launch [all_registers -clock $clock -edge_triggered -clock_pins]
        foreach delay {min max} {
            foreach edge {rise fall} {
                set paths [find_timing_paths -from $launch -${edge}_to [get_ports $names] -path_delay $delay \
                    -group_path_count [expr {[llength $names] + 1}] -endpoint_path_count 1]
                foreach path $paths {
                    set point [lindex [get_property $path points] end]
                    set port [get_full_name [get_property $point pin]]
                    dict set arrivals $port,$related,$index $delay,cell_$edge [get_property $point arrival]
                    dict set arrivals $port,$related,$index $delay,${edge}_transition \
                        [get_property [get_ports $port] slew_${delay}_$edge]
                }
            }
        }
    }
    puts "abstract: measured the outputs at load point [expr {$index + 1}] of $points"
}

# Write the early group after the late one
set additions {}
set widest -1.0
set widest_port ""
dict for {key output} $outputs {
    lassign $output name related loads timing end
    set copy [string map [list "timing_type : rising_edge;" "timing_type : rising_edge;\n        sdf_cond : \"early\";"] $timing]
    set lead 0.0
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
        if {![regexp "$table\\(\[^)\]*\\) \\\{\[^\}\]*values\\(\"(\[^\"\]*)\"\\)" $timing -> late]} {
            error "abstract: no $table in the clock-to-output group of $name"
        }
        set late [split [string map {" " ""} $late] ,]
        set values {}
        for {set index 0} {$index < $points} {incr index} {
            if {![dict exists $arrivals $key,$index min,$table] || ![dict exists $arrivals $key,$index max,$table]} {
                error "abstract: no early or late path from $related to $name"
            }
            set difference [expr {[dict get $arrivals $key,$index max,$table] - [dict get $arrivals $key,$index min,$table]}]
            if {[string match cell_* $table]} { set lead [expr {max($lead, $difference)}] }
            lappend values [format %.5f [expr {[lindex $late $index] - $difference}]]
        }
        regsub "($table\\(\[^)\]*\\) \\\{\[^\}\]*values\\(\")\[^\"\]*" $copy "\\1[join $values ,]" copy
    }
    if {$lead > $widest} {
        set widest $lead
        set widest_port $name
    }
    dict set additions $end $copy
}
foreach end [lsort -integer -decreasing [dict keys $additions]] {
    set lines [linsert $lines [expr {$end + 1}] [dict get $additions $end]]
}
set text [join $lines \n]
puts [format "abstract: added %d early clock-to-output arcs, the widest %.1f ps ahead of its late arc (%s)" \
    [dict size $additions] $widest $widest_port]

set file [open $views/${::design}_$part.lib w]
puts -nonewline $file $text
close $file
puts "abstract: wrote $views/${::design}_$part.lib"
