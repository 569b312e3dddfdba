# Liberty view against the level's own port timing

set root [file normalize [file join [file dirname [info script]] ..]]
catch {suppress_msg 1212}

proc finish {verdict message} {
    puts "liberty: $message"
    puts "LIBERTY $verdict $::design $::corner"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "lookup_pipe"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
    finish FAIL "CORNER is $corner, not SS, TT or FF"
}

# Tolerance
# An output's view is read at the capacitance of its pin, which holds the port's own wire, and the netlist is
# timed with no load on the port. The view's table is linear between its load points there, which the
# driver's delay is not quite, and a table that the top reads past its first point carries that error too.
set tolerance_ps 2.0

# Check the inputs
foreach name {NETLIST SPEF LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        finish FAIL "set $name"
    }
    if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
        finish FAIL "missing or empty $name $::env($name)"
    }
}
set blocks [expr {[info exists ::env(BLOCK_LIBERTY)] ? $::env(BLOCK_LIBERTY) : ""}]
foreach view $blocks {
    if {![file exists $view] || [file size $view] == 0} {
        finish FAIL "missing or empty block view $view"
    }
}
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$root/constraints/$design.func.sdc"}]
set kit_lib [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]/lib
if {![file exists $sdc]} {
    finish FAIL "missing constraints $sdc"
}
puts "liberty: $design at $corner, view $::env(LIBERTY)"

# Read the view's clock arcs
# Each pin of the cell starts at an indent of four and each timing group at six, as write_timing_model and
# flow/abstract.tcl write them. An output has a late and an early rising_edge group. A view written with only
# one has it serve for both.
# Interpolate a table at one load, linearly and past its ends
proc table_value {loads values load} {
    if {[llength $loads] < 2} { return [lindex $values 0] }
    set i 1
    while {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} { incr i }
    set x0 [lindex $loads [expr {$i - 1}]]
    set x1 [lindex $loads $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set file [open $::env(LIBERTY)]
set model [read $file]
close $file
if {![regexp "cell \\(\"?$design\"?\\)" $model]} {
    finish FAIL "$::env(LIBERTY) holds no cell $design"
}
set view {}
set name ""
set lines [split $model \n]
for {set row 0} {$row < [llength $lines]} {incr row} {
    set line [lindex $lines $row]
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
        set pin_row $row
        continue
    }
    if {$line ne "      timing() \{"} continue
    set end [lsearch -start $row -exact $lines "      \}"]
    if {$end < 0 || $name eq ""} {
        finish FAIL "cannot read the timing group at line [expr {$row + 1}] of the view"
    }
    set timing [join [lrange $lines $row $end] \n]
    set row $end
    if {![regexp {timing_type : (rising_edge|setup_rising|hold_rising);} $timing -> type]} continue
    if {![regexp {related_pin : "([^"]+)";} $timing -> related]} {
        finish FAIL "no related pin in a $type group of $name"
    }
    set kind [dict get {rising_edge output setup_rising setup hold_rising hold} $type]
    if {![regexp {capacitance : ([-0-9.eE+]+);} [join [lrange $lines $pin_row $row] \n] -> capacitance]} {
        finish FAIL "no capacitance on pin $name"
    }
    # A constraint group may hold one edge only, as the top's rst_n has for its release to apb_clk
    set edges 0
    foreach edge {rise fall} {
        set table [expr {$kind eq "output" ? "cell_$edge" : "${edge}_constraint"}]
        if {![regexp "$table\\(\[^)\]*\\) \\\{(\[^\}\]*)\\\}" $timing -> content]} {
            if {$kind eq "output"} { finish FAIL "no $table in the $type group of $name" }
            continue
        }
        if {![regexp {values\("([^"]*)"\)} $content -> values]} {
            finish FAIL "no values in the $table of the $type group of $name"
        }
        incr edges
        set loads {}
        regexp {index_1\("([^"]*)"\)} $content -> loads
        if {$kind ne "output" && $loads ne ""} {
            finish FAIL "the $type group of $name is a table, the check reads only scalar constraints"
        }
        set value [table_value [split [string map {" " ""} $loads] ,] [split [string map {" " ""} $values] ,] $capacitance]
        set entries [expr {[dict exists $view $kind,$related,$name $edge] ? [dict get $view $kind,$related,$name $edge] : {}}]
        dict set view $kind,$related,$name $edge [linsert $entries end $value]
    }
    if {!$edges} {
        finish FAIL "no rise_constraint or fall_constraint in the $type group of $name"
    }
}
if {![dict size $view]} {
    finish FAIL "no clock arcs in the view"
}
puts "liberty: [dict size $view] clock arcs of ports in the view"

# Read the kit's views of the corner and the netlist
set flavors {}
set file [open $::env(NETLIST)]
foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} [read $file]] {
    dict set flavors [dict get {R RVT L LVT SL SLVT} $suffix] 1
}
close $file
if {![dict size $flavors]} {
    finish FAIL "no ASAP7 cells in $::env(NETLIST)"
}
foreach flavor [dict keys $flavors] {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib]
        if {[llength $files] != 1} {
            finish FAIL "expected one $group $flavor $corner view in $kit_lib, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
foreach library [concat [lsort [glob -nocomplain $kit_lib/fake*.lib]] $blocks] {
    read_liberty $library
}
read_verilog $::env(NETLIST)
if {[catch {link_design $design} message]} {
    finish FAIL "cannot link $design: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
    finish FAIL "cannot read $::env(SPEF): $message"
}

# Read the constraints as the view's session does
# The view is written without the driving cells, loads and derates, so they are left out here too. Port
# delays are set below, to the ideal clock edge, one clock at a time. Uncertainty is set to zero, because the
# view's arcs do not hold it.
set ::test_controls_free 1
set ::clock_tree_built 1
set left_out {set_driving_cell set_input_delay set_output_delay set_timing_derate set_load}
foreach command $left_out {
    rename $command kept_$command
    proc $command {args} {}
}
set read [catch {read_sdc $sdc} message]
foreach command $left_out {
    rename $command {}
    rename kept_$command $command
}
if {$read} {
    finish FAIL "cannot read $sdc: $message"
}
set clocks {}
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    foreach source [get_property $clock sources] {
        dict set clocks [get_full_name $source] $clock
    }
}
dict for {key tables} $view {
    lassign [split $key ,] kind related port
    if {![dict exists $clocks $related]} {
        finish FAIL "the $kind arc of $port is related to $related, which no clock of $sdc starts at"
    }
}
puts "liberty: $sdc read without drivers, port delays, loads and derates, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Time the ports of each clock
# With each port's delay at the ideal clock edge and no uncertainty, a late clock to output delay and a setup
# constraint are the period less the setup slack, an early clock to output delay is the hold slack, and a hold
# constraint is the hold slack negated.
set measured {}
set excepted {}
dict for {related clock} $clocks {
    set period [get_property $clock period]
    set inputs {}
    set outputs {}
    set needs {}
    dict for {key tables} $view {
        lassign [split $key ,] kind arc_clock port
        if {$arc_clock ne $related} continue
        if {$kind eq "output"} {
            lappend outputs $port
        } else {
            lappend inputs $port
        }
        # An output's arcs need both path delays, a setup arc the late one and a hold arc the early one, at the
        # edges that the view gives. An input without a hold arc may have no early path, as rst_n has none
        # under its hold false path.
        foreach delay [dict get {output {max min} setup max hold min} $kind] {
            foreach edge [dict keys $tables] { dict set needs $port,$delay,$edge 1 }
        }
    }
    set inputs [lsort -unique $inputs]
    set outputs [lsort -unique $outputs]
    foreach port [concat $inputs $outputs] {
        if {[get_ports -quiet $port] eq ""} {
            finish FAIL "the netlist has no port $port of the view"
        }
    }
    # The outputs are timed first and the inputs after, each with no delay on the other side, so that a path
    # from an input straight to an output, which no clock arc of the view holds, is timed in neither. At the
    # top test_mode and the APB inputs reach outputs so, and timed together they gave arcs up to 10 ns off.
    foreach side {outputs inputs} {
        set ports [set $side]
        if {![llength $ports]} continue
        if {$side eq "inputs"} {
            set_input_delay 0 -clock $clock [get_ports $ports]
        } else {
            set_output_delay 0 -clock $clock [get_ports $ports]
        }
        foreach port $ports {
            foreach delay {max min} {
                foreach edge {rise fall} {
                    if {![dict exists $needs $port,$delay,$edge]} continue
                    # Only paths launched and captured by this clock count, as the view's arcs hold them
                    if {$side eq "inputs"} {
                        set ends [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1]
                    } else {
                        set ends [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1]
                    }
                    if {![llength $ends]} {
                        finish FAIL "no $delay path through $port ($edge) from or to [get_name $clock]"
                    }
                    set end [lindex $ends 0]
                    if {[$end is_path_delay]} {
                        # A set_max_delay or set_min_delay bounds the path, not the clock, so the view's arc
                        # and the period cannot be compared
                        dict set excepted $related,$port 1
                        continue
                    }
                    set slack [get_property $end slack]
                    if {![string is double -strict $slack] || abs($slack) > 1e20} {
                        finish FAIL "no $delay slack through $port ($edge) from or to [get_name $clock]"
                    }
                    dict set measured $related,$port,$delay,$edge $slack
                }
            }
        }
        if {$side eq "inputs"} {
            unset_input_delay -clock $clock [get_ports $ports]
        } else {
            unset_output_delay -clock $clock [get_ports $ports]
        }
    }
    dict set clocks $related [list $clock $period]
    puts "liberty: [get_name $clock] timed at [llength $inputs] inputs and [llength $outputs] outputs"
}

# Compare each arc with the netlist
# A late arc fails where the view is earlier than the netlist, an early arc where it is later. A setup
# constraint is a late arc and a hold constraint an early one.
set failures 0
set compared 0
set worst {}
dict for {key tables} $view {
    lassign [split $key ,] kind related port
    if {[dict exists $excepted $related,$port]} continue
    incr compared
    lassign [dict get $clocks $related] clock period
    set bus [regsub {\[[0-9]+\]$} $port {}]
    foreach edge [dict keys $tables] {
        set values [dict get $tables $edge]
        if {$kind eq "output"} {
            set arcs [list late [tcl::mathfunc::max {*}$values] \
                [expr {$period - [dict get $measured $related,$port,max,$edge]}] \
                early [tcl::mathfunc::min {*}$values] [dict get $measured $related,$port,min,$edge]]
        } elseif {$kind eq "setup"} {
            set arcs [list setup [tcl::mathfunc::max {*}$values] \
                [expr {$period - [dict get $measured $related,$port,max,$edge]}]]
        } else {
            set arcs [list hold [tcl::mathfunc::min {*}$values] [expr {-[dict get $measured $related,$port,min,$edge]}]]
        }
        foreach {arc library netlist} $arcs {
            set optimism [expr {$arc in {late setup} ? $netlist - $library : $library - $netlist}]
            if {$optimism > $tolerance_ps} {
                incr failures
                puts [format "liberty: %s %-28s %-5s %-4s view %8.2f ps, netlist %8.2f ps, %6.2f ps optimistic, off" \
                    $corner $port $arc $edge $library $netlist $optimism]
            }
            set group $bus,$arc
            if {![dict exists $worst $group] || $optimism > [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $optimism $port $edge $library $netlist]
            }
        }
    }
}

# Report the worst bit of each bus and arc
foreach group [lsort [dict keys $worst]] {
    lassign [split $group ,] bus arc
    lassign [dict get $worst $group] optimism port edge library netlist
    puts [format "liberty: %s worst %-5s of %-22s %-28s %-4s view %8.2f ps, netlist %8.2f ps, optimism %6.2f ps" \
        $corner $arc $bus $port $edge $library $netlist $optimism]
}
if {[dict size $excepted]} {
    puts "liberty: not compared, bounded by a path delay exception: [lsort [dict keys $excepted]]"
}
if {$failures} {
    finish FAIL "$failures arcs more than $tolerance_ps ps optimistic"
}
finish PASS "$compared port arcs, none more than $tolerance_ps ps optimistic"
