# Flat timing of the top and its partitions

set check_name flat_timing
set default_corner SS

proc finish {verdict message} {
    puts "flat: $message"
    puts [string trim "FLAT $verdict [expr {[info exists ::corner] ? $::corner : ""}]"]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

source [file join [file dirname [info script]] flat_session.tcl]

# Report setup and hold over the whole design
set failures {}
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        finish FAIL "cannot read the $check slack ($wns, $tns)"
    }
    set failing [sta::endpoint_violation_count $side]
    puts [format "flat: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $wns $tns $failing]
    if {$wns < 0} { lappend failures [format "%s WNS %.1f ps" $check $wns] }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
        -format full_clock_expanded > $report_dir/$check.txt
}

# Report the worst paths across the partition boundary
# A path crosses when it passes a pin of a partition instance, into it, out of it or through it.
set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        finish FAIL "no $check path crosses the partition boundary"
    }
    puts "flat: worst $check paths across the boundary"
    foreach end [lrange $ends 0 9] {
        set start [get_full_name [get_property $end startpoint]]
        set endpoint [get_full_name [get_property $end endpoint]]
        puts [format "flat:   %8.1f ps  %-5s -> %-5s  %s -> %s" [get_property $end slack] \
            [level_of $start] [level_of $endpoint] $start $endpoint]
    }

    # Write the full paths
    # A new path search frees the paths found before, so the report comes after the summary.
    report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -format full_clock_expanded > $report_dir/${check}_crossing.txt
}
puts "flat: paths in $report_dir"

# Judge the slack
if {[llength $failures]} {
    finish FAIL "[join $failures {, }] at $corner"
}
finish PASS "no negative setup or hold slack at $corner"
