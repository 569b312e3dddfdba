# Partition Liberty against its own port timing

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

# Arcs compared, as port, kind and Liberty timing type
# An output arc is read at the view's own capacitance of its pin and timed with no load on the port, the one
# load at which the view's table holds the delay that it was written from. Input arcs are scalar.
set tolerance_ps 1.0
set arcs {
    result_valid    clock_to_output rising_edge
    candidate_valid clock_to_output rising_edge
    lookup_valid    setup           setup_rising
    lookup_valid    hold            hold_rising
    update_valid    setup           setup_rising
    update_valid    hold            hold_rising
}

# Check the inputs
foreach name {NETLIST SPEF LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        finish FAIL "set $name"
    }
    if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
        finish FAIL "missing or empty $name $::env($name)"
    }
}
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$root/constraints/$design.func.sdc"}]
set kit_lib [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]/lib
if {![file exists $sdc]} {
    finish FAIL "missing constraints $sdc"
}
puts "liberty: $design at $corner, view $::env(LIBERTY)"

# Read one timing group of a port from the view
# Returns the pin's capacitance and the rise and fall tables, each as a list of load points and a list of
# values.
proc liberty_arc {text port type} {
    set start [string first "pin(\"$port\") \{" $text]
    if {$start < 0} { error "no pin $port in the view" }
    set depth 0
    for {set end $start} {$end < [string length $text]} {incr end} {
        set char [string index $text $end]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}" && [incr depth -1] == 0} break
    }
    set found {}
    set body [string range $text $start $end]
    foreach timing [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
        if {![regexp {related_pin : "clk";} $timing] || ![regexp "timing_type : $type;" $timing]} continue
        foreach edge {rise fall} {
            set table [expr {$type eq "rising_edge" ? "cell_$edge" : "${edge}_constraint"}]
            if {![regexp "$table\\(\[^)\]*\\) \\{(\[^\}\]*)\\}" $timing -> content]} {
                error "no $table in the $type arc of $port"
            }
            set loads {}
            regexp {index_1\("([^"]*)"\)} $content -> loads
            regexp {values\("([^"]*)"\)} $content -> values
            dict set found $edge [list [split [string map {" " ""} $loads] ,] [split [string map {" " ""} $values] ,]]
        }
    }
    if {![dict size $found]} { error "no $type arc from clk to $port in the view" }
    if {![regexp {capacitance : ([-0-9.eE+]+);} $body -> capacitance]} { error "no capacitance on pin $port" }
    dict set found capacitance $capacitance
    return $found
}

# Interpolate a table at one load, linearly and past its ends
proc table_value {table load} {
    lassign $table loads values
    if {[llength $loads] == 0} { return [lindex $values 0] }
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
foreach view [lsort [glob -nocomplain $kit_lib/fake*.lib]] {
    read_liberty $view
}
read_verilog $::env(NETLIST)
if {[catch {link_design $design} message]} {
    finish FAIL "cannot link $design: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
    finish FAIL "cannot read $::env(SPEF): $message"
}

# Read the constraints as the view's session does
# The view is meant to be written without the driving cells, port delays, loads and derates, so they are
# left out here too.
# Port delays are set on the compared ports alone, to the ideal clock edge. Uncertainty is set to zero,
# because the view's arcs do not hold it.
set ::test_controls_free 1
set ::clock_tree_built 1
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate set_load} {
    rename $command kept_$command
    proc $command {args} {}
}
set read [catch {read_sdc $sdc} message]
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate set_load} {
    rename $command {}
    rename kept_$command $command
}
if {$read} {
    finish FAIL "cannot read $sdc: $message"
}
set clock [get_clocks core_clk]
if {$clock eq ""} {
    finish FAIL "$sdc defines no core_clk"
}
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
puts [format "liberty: %s read without drivers, port delays, loads and derates, period %.1f ps" $sdc $period]

# Find the worst slack of one edge at a port
proc port_slack {edge direction port delay} {
    set object [get_ports -quiet $port]
    if {$object eq ""} { error "no port $port" }
    set paths [find_timing_paths -${edge}_$direction $object -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "no $delay path $direction $port" }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Measure the clock to output delays, then the setup and hold constraints of the inputs
# With the port's delay at the ideal clock edge and no uncertainty, a clock to output delay and a setup
# constraint are the period less the setup slack, and a hold constraint is the hold slack negated.
set figures {}
set timed [catch {
    foreach {port kind type} $arcs {
        if {$kind ne "clock_to_output"} continue
        set_output_delay 0 -clock core_clk [get_ports $port]
        foreach edge {rise fall} {
            dict set figures $port,$kind,$edge [expr {$period - [port_slack $edge to $port max]}]
        }
    }
    foreach {port kind type} $arcs {
        if {$kind eq "clock_to_output"} continue
        set_input_delay 0 -clock core_clk [get_ports $port]
        foreach edge {rise fall} {
            if {$kind eq "setup"} {
                dict set figures $port,$kind,$edge [expr {$period - [port_slack $edge from $port max]}]
            } else {
                dict set figures $port,$kind,$edge [expr {-[port_slack $edge from $port min]}]
            }
        }
    }
} message]
if {$timed} {
    finish FAIL "cannot time the ports: $message"
}

# Compare each arc with the view
set failures 0
foreach {port kind type} $arcs {
    if {[catch {liberty_arc $model $port $type} tables]} {
        finish FAIL "cannot read the view: $tables"
    }
    foreach edge {rise fall} {
        set library [table_value [dict get $tables $edge] [dict get $tables capacitance]]
        set measured [dict get $figures $port,$kind,$edge]
        set difference [expr {$library - $measured}]
        set verdict [expr {abs($difference) <= $tolerance_ps ? "ok" : "off"}]
        if {$verdict ne "ok"} { incr failures }
        puts [format "liberty: %s %-15s %-15s %-4s view %8.2f ps, timing %8.2f ps, difference %6.2f ps, tolerance %.1f ps, %s" \
            $corner $port $kind $edge $library $measured $difference $tolerance_ps $verdict]
    }
}
if {$failures} {
    finish FAIL "$failures arcs differ by more than $tolerance_ps ps"
}
finish PASS "[expr {[llength $arcs] / 3 * 2}] arcs within $tolerance_ps ps"
