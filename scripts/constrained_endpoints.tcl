# Unconstrained endpoints of one level and mode

set root [file normalize [file join [file dirname [info script]] ..]]
set kit_lib [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]/lib
catch {suppress_msg 1212}

proc finish {verdict message} {
    puts "constrained: $message"
    puts "CONSTRAINED $verdict $::design $::mode"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : ""}]
set mode ""

# Check the inputs
foreach name {DESIGN NETLIST SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        finish FAIL "set $name"
    }
}
set sdc $::env(SDC)
regexp {\.([a-z]+)\.sdc$} [file tail $sdc] -> mode
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]
foreach file [concat $::env(NETLIST) $sdc $views] {
    if {![file exists $file] || [file size $file] == 0} {
        finish FAIL "missing or empty $file"
    }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
    finish FAIL "CORNER is $corner, not SS, TT or FF"
}
puts "constrained: $design, mode $mode, $sdc at $corner"

# Read the kit's views of the flavors in the netlist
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

# Read the macros' and partitions' views
set macro_views [lsort [glob -nocomplain $kit_lib/fake*.lib]]
if {![llength $macro_views]} {
    finish FAIL "no macro views in $kit_lib"
}
foreach view [concat $macro_views $views] {
    read_liberty $view
}

# Link the netlist
read_verilog $::env(NETLIST)
if {[catch {link_design $design} message]} {
    finish FAIL "cannot link $design: $message"
}

# Check that every leaf cell has a timing view
# The linker turns a module that it cannot find into an empty black box and goes on.
set leaves 0
set missing {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} { lappend missing [get_full_name $cell] }
}
if {[llength $missing]} {
    finish FAIL "[llength $missing] cells have no timing view, such as [lrange $missing 0 2]"
}
puts "constrained: $leaves cells linked"

# Read the constraints
if {[catch {read_sdc $sdc} message]} {
    finish FAIL "cannot read $sdc: $message"
}

# List the unconstrained endpoints and unclocked registers
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$root/build/checks"}]
file mkdir $report_dir
set report $report_dir/constrained_${design}_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set lines [split [string trim [read $file]] \n]
close $file

# Count the pins of each warning
# Scan inputs are counted apart, because a register left without a clock shows at the scan input of the
# register after it. SI is a pin of the scan flops alone in this kit.
set counts {unconstrained 0 unclocked 0}
set scan_inputs 0
set kind ""
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        set kind unconstrained
        dict set counts $kind $count
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        set kind unclocked
        dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
        if {$kind eq "unconstrained" && [string match */SI $name]} { incr scan_inputs }
    } elseif {[string trim $line] ne ""} {
        finish FAIL "cannot read the line '$line' of $report"
    }
}
puts [format "constrained: %d unconstrained endpoints, %d of them scan inputs, %d unclocked register pins" \
    [dict get $counts unconstrained] $scan_inputs [dict get $counts unclocked]]
foreach line [lrange $lines 0 5] {
    puts "constrained:   $line"
}

# Judge the counts
if {[dict get $counts unconstrained] || [dict get $counts unclocked]} {
    finish FAIL "$mode mode leaves endpoints unconstrained, see $report"
}
finish PASS "every endpoint of $mode mode is constrained"
