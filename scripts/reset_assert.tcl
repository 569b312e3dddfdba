# Reset assertion at the ready and valid pins

set check_name reset_assert
set default_corner SS

proc finish {verdict message} {
    puts "reset: $message"
    puts [string trim "RESET $verdict [expr {[info exists ::corner] ? $::corner : ""}]"]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Time the asynchronous clear arcs
# OpenSTA leaves preset and clear arcs out of the graph by default, and rst_n then reaches no ready or valid
# pin at all. The variable must be set before the design is linked.
set sta_preset_clear_arcs_enabled 1

source [file join [file dirname [info script]] flat_session.tcl]

# Bounds from rst_n, the period less each pin's output delay
# rst_n may fall just before an edge, and the pins must be seen low by the receiver at the next one, the
# edge at which the top's registers take the synchronized reset.
set limits {lookup_ready 600.0 result_valid 550.0 insert_ready 500.0 learn_valid 450.0}

# List the ready and valid pins with the synchronizer that gates each
set pipes [llength $partitions]
set pins {}
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
    lappend pins lookup$pipe lookup_ready lookup${pipe}_ready lookup$pipe result_valid result${pipe}_valid
}
lappend pins east insert_ready insert_ready east learn_valid learn_valid
foreach {owner kind port} $pins {
    if {[get_ports -quiet $port] eq ""} {
        finish FAIL "the top has no port $port"
    }
}
if {[get_ports -quiet rst_n] eq ""} {
    finish FAIL "the top has no port rst_n"
}

# Time each pin from rst_n
set failures {}
set worst {}
set report [open $report_dir/paths.txt w]
foreach {owner kind port} $pins {
    set ends [find_timing_paths -path_delay max -from [get_ports rst_n] -to [get_ports $port] -unique_paths_to_endpoint]
    if {![llength $ends]} {
        close $report
        finish FAIL "no path from rst_n to $port, so the clear arcs are not timed"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    if {[llength $points] < 3} {
        close $report
        finish FAIL "the path from rst_n to $port has [llength $points] points"
    }

    # Split the path at the synchronizer
    set clear ""
    set output ""
    set gate ""
    set previous 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {![string is double -strict $arrival]} {
            close $report
            finish FAIL "no arrival at $name on the path to $port"
        }
        set master [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        puts $report [format "%-14s %9.1f %8.1f  %-24s %s" $port $arrival [expr {$arrival - $previous}] $master $name]
        set previous $arrival
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[regexp {^(lookup\d+|east)_reset_sync} $cell_name -> gating]} {
            if {[get_property $pin direction] eq "input"} {
                set clear [list $name $arrival $gating]
            } else {
                set output [list $name $arrival]
            }
        } elseif {$output ne "" && [get_property $pin direction] eq "input" &&
                ![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            set gate [list $name $arrival]
        }
    }
    set total $previous
    puts $report ""
    if {$clear eq "" || $output eq "" || $gate eq ""} {
        close $report
        finish FAIL "the path from rst_n to $port does not pass a reset synchronizer's clear and a gate after it"
    }
    if {[lindex $clear 2] ne $owner} {
        close $report
        finish FAIL "$port is gated by [lindex $clear 2]_reset_sync, not ${owner}_reset_sync"
    }

    # Judge the pin
    set limit [dict get $limits $kind]
    set clear_time [lindex $clear 1]
    set output_time [lindex $output 1]
    set gate_time [lindex $gate 1]
    puts [format "reset: %-14s %7.1f ps (limit %.0f): to clear %.1f, clear to output %.1f, to gate %.1f, gate to pin %.1f" \
        $port $total $limit $clear_time [expr {$output_time - $clear_time}] [expr {$gate_time - $output_time}] \
        [expr {$total - $gate_time}]]
    puts [format "reset: %-14s clear %s, gate %s" "" [lindex $clear 0] [lindex $gate 0]]
    if {$total > $limit} {
        lappend failures [format "%s %.1f ps" $port $total]
    }
    if {$worst eq "" || $total - $limit > [lindex $worst 1] - [lindex $worst 2]} {
        set worst [list $port $total $limit]
    }
}
close $report
puts "reset: paths in $report_dir/paths.txt"

# Judge the bound
if {[llength $failures]} {
    finish FAIL "[llength $failures] pins over their bound at $corner: [join $failures {, }]"
}
finish PASS [format "every ready and valid pin within its bound at %s, worst %s %.1f ps of %.0f" $corner {*}$worst]
