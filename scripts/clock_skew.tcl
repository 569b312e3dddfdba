# Clock skew across the hierarchy

set check_name clock_skew
set default_corner SS
set limit_ps 100.0
set macro_lead_ps 50.0

proc finish {verdict message} {
    puts "skew: $message"
    puts "SKEW $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

source [file join [file dirname [info script]] flat_session.tcl]

# Read the clock arrival at every register and macro clock pin
# Each arrival is the mean of the early and late arrival of the active edge, so the derates cancel.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$master in $macro_masters ? "macros" : "flops"}]
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        finish FAIL "no clock arrival at $name"
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict lappend arrivals [list [level_of $name] $kind] [list $arrival $name]
    dict lappend arrivals [list all $kind] [list $arrival $name]
}
if {![dict exists $arrivals {all flops}]} {
    finish FAIL "no flop is clocked by core_clk"
}

# Give the earliest and latest entry of a list and their spread
proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    return [list [llength $sorted] $first $last [expr {[lindex $last 0] - [lindex $first 0]}]]
}

proc mean {entries} {
    return [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
}

# Report each level
# Macro clock pins are scheduled ahead of the flops around them, so they are compared with the mean flop
# arrival of their own level and are not part of the flops' spread.
puts [format "skew: %-6s %6s %18s %8s   %s" level flops "arrival (ps)" spread "macros ahead of the flops' mean"]
foreach level [concat top $partitions all] {
    if {![dict exists $arrivals [list $level flops]]} {
        finish FAIL "no flop of core_clk in $level"
    }
    set flops [dict get $arrivals [list $level flops]]
    lassign [spread $flops] count first last width
    set line [format "skew: %-6s %6d %8.1f to %6.1f %8.1f" $level $count [lindex $first 0] [lindex $last 0] $width]
    if {[dict exists $arrivals [list $level macros]]} {
        set reference [mean $flops]
        set leads [lmap entry [dict get $arrivals [list $level macros]] { expr {$reference - [lindex $entry 0]} }]
        set leads [lsort -real $leads]
        append line [format "   %d pins, %.1f to %.1f ps (about %.0f planned)" [llength $leads] \
            [lindex $leads 0] [lindex $leads end] $macro_lead_ps]
    }
    puts $line
}

# Judge the flops' spread over the whole design
lassign [spread [dict get $arrivals {all flops}]] count first last width
puts [format "skew: earliest flop %s at %.1f ps, latest %s at %.1f ps" [lindex $first 1] [lindex $first 0] \
    [lindex $last 1] [lindex $last 0]]
set message [format "core_clk reaches %d flops within %.1f ps at %s, against at most %.0f ps" \
    $count $width $corner $limit_ps]
if {$width <= $limit_ps} {
    finish PASS $message
}
finish FAIL $message
