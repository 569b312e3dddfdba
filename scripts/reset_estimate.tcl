# Reset assertion on a stage database

# Run it through openroad with the flow's environment, as a stage runs:
#   DATABASE=build/connection_table/5_1_grouted.odb openroad -exit scripts/reset_estimate.tcl
# A placed database (3_*, 4_*) is estimated from placement, a globally routed one (5_1) from its guides, and a
# routed one only with SPEF given. PARASITICS=placement estimates any database from placement, and WIRE_RC
# ("h_res h_cap v_res v_cap", kohm and fF per um) then replaces the kit's average signal layer.
#
# Guides that the routing stages have lifted carry no vias, and the estimate from them leaves those nets
# without wire, so a lifted net is estimated from placement at the trunk layers' RC instead.

proc finish {verdict message} {
    puts "reset_estimate: $message"
    puts "RESET_ESTIMATE $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {DATABASE KIT_DIR FLOW_DIR SDC_FILE BLACK_BOXES PLACE_VT} {
    if {![info exists ::env($name)]} { finish FAIL "set $name" }
}
if {![file exists $::env(DATABASE)]} { finish FAIL "missing $::env(DATABASE)" }
set ::env(CORNERS) SS
set ::env(LEVEL_DIR) [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : [file dirname $::env(DATABASE)]}]
source $::env(FLOW_DIR)/common.tcl

# Time the asynchronous clear arcs
# The variable must be set before the design is linked, or rst_n reaches no ready or valid pin.
set sta_preset_clear_arcs_enabled 1
read_db $::env(DATABASE)
read_timing
set ::clock_tree_built [regexp {^[456]_} [file tail $::env(DATABASE)]]
read_constraints
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Estimate the wires
set stage [file rootname [file tail $::env(DATABASE)]]
set mode [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source "SPEF $::env(SPEF)"
} elseif {$mode eq "" && [regexp {^5_1} $stage]} {
    estimate_parasitics -global_routing
    set source "global route guides"
} elseif {$mode eq "placement" || ($mode eq "" && [regexp {^[34]_} $stage])} {
    set source "placement"
    if {[info exists ::env(WIRE_RC)]} {
        if {[llength $::env(WIRE_RC)] != 4} { finish FAIL "WIRE_RC needs four values, not $::env(WIRE_RC)" }
        lassign $::env(WIRE_RC) h_res h_cap v_res v_cap
        set_wire_rc -signal -h_resistance $h_res -h_capacitance $h_cap -v_resistance $v_res -v_capacitance $v_cap
        set source "placement, signal wires at $::env(WIRE_RC)"
    }
    estimate_parasitics -placement
} else {
    finish FAIL "give SPEF or PARASITICS=placement for $stage"
}
puts "reset_estimate: $stage at SS, wires from $source"

# Bounds from rst_n, the period less each pin's output delay
set limits {ready 600.0 valid 550.0 insert_ready 500.0 learn_valid 450.0}
set failures {}
set ports [lsort [lmap port [get_ports {lookup*_ready result*_valid insert_ready learn_valid}] { get_full_name $port }]]
if {[llength $ports] != 10} { finish FAIL "found [llength $ports] ready and valid ports, not 10" }
set report [open $::level_dir/reset_estimate_paths.txt w]
foreach port $ports {
    set ends [find_timing_paths -path_delay max -from [get_ports rst_n] -to [get_ports $port]]
    if {![llength $ends]} { close $report; finish FAIL "no path from rst_n to $port" }
    set previous 0.0
    set clear ""
    set output ""
    set gate ""
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set master [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        puts $report [format "%-14s %9.1f %8.1f  %-24s %s" $port $arrival [expr {$arrival - $previous}] $master \
            [get_full_name $pin]]
        set previous $arrival
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[regexp {^(lookup\d+|east)_reset_sync} $cell]} {
            if {[get_property $pin direction] eq "input"} { set clear $arrival } else { set output $arrival }
        } elseif {$output ne "" && $gate eq "" && [get_property $pin direction] eq "input" &&
                ![regexp {^(BUF|INV|HB)} $master]} {
            set gate $arrival
        }
    }
    puts $report ""
    if {$clear eq "" || $output eq "" || $gate eq ""} {
        close $report
        finish FAIL "the path to $port does not pass a synchronizer's clear and a gate after it"
    }
    if {[dict exists $limits $port]} {
        set limit [dict get $limits $port]
    } else {
        set limit [dict get $limits [expr {[string match *ready $port] ? "ready" : "valid"}]]
    }
    puts [format "reset_estimate: %-14s %6.1f ps (limit %.0f, margin %6.1f): to clear %.1f, clear to output %.1f, to gate %.1f, gate to pin %.1f" \
        $port $previous $limit [expr {$limit - $previous}] $clear [expr {$output - $clear}] [expr {$gate - $output}] \
        [expr {$previous - $gate}]]
    if {$previous > $limit} { lappend failures $port }
}
close $report
puts "reset_estimate: every point in $::level_dir/reset_estimate_paths.txt"
if {[llength $failures]} { finish FAIL "over the bound: [join $failures {, }]" }
finish PASS "every ready and valid pin within its bound"
