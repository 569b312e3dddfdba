# Synthesis

yosys -import

set top $::env(DESIGN)
set out $::env(LEVEL_DIR)
set reports $out/reports
file mkdir $reports
source $::env(KIT_DIR)/kit.tcl

# Collect the slow-corner views
set lib_args {}
foreach flavor $::env(SYNTH_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach file [glob $::kit(lib_dir)/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib] {
            lappend lib_args -liberty $file
        }
    }
}
set dont_use_args {}
foreach cell $::kit(dont_use) {
    lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes
foreach {flag file} $lib_args {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $file
}
foreach macro $::env(BLACK_BOXES) {
    set view $::kit(lib_dir)/$macro.lib
    if {[file exists $view]} {
        read_liberty -lib -ignore_miss_dir -setattr blackbox $view
    } else {
        read_verilog -defer -sv $::env(ABSTRACT_DIR)/$macro.v
        setattr -mod -set blackbox 1 $macro
    }
}

# Read the RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $top
puts "synth: [llength $::env(RTL_FILES)] RTL files read, top $top"

# Run the generic passes
synth -top $top -flatten -run :fine
opt -purge
synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print

# Keep the register names
# Each flop takes the name of the wire that it drives, so the netlist can be compared register by register.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_SDFF*
opt -purge

# Map flops and logic
# No adder map: ripple adders of FAx1 are slow and padded, so ABC maps the arithmetic as logic.
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script {*}$lib_args {*}$dont_use_args \
    -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::kit(tie_high) -locell {*}$::kit(tie_low)

# Report and write
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
