# Kit set-up

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
file mkdir $kit/lib

# Unpack the Liberty views
# Every flavor and corner is unpacked so that each stage can pick its own set; yosys-abc can't read gzip.
set lib_files {}
foreach source [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_{SS,TT,FF}_*.lib*] {
    if {[string match *_250407* $source]} continue
    set name [file rootname [file tail $source]]
    if {[file extension $source] ne ".gz"} { set name [file tail $source] }
    exec gzip -dcf $source > $kit/lib/$name
    lappend lib_files $kit/lib/$name
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    file copy -force $platform/lib/NLDM/$macro.lib $kit/lib/$macro.lib
}
puts "kit: [llength $lib_files] Liberty views unpacked"

# Read the physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {R L SL} { expr {"$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"} }]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }

# Find the masters that need placement padding
# A master with five or more signal pins gets one empty site on each side.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals >= 5} { lappend padded [$master getName] }
    }
}
set padded [lsort $padded]
puts "kit: [llength $padded] masters with five or more signal pins"

# Build the don't-use list
# The platform bars every *xp* and *x1p* size, SDF* and ICG*. Scan flops and clock gates are freed here,
# and DFFHQx4 is barred because it has no scan twin.
set dont_use {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match *x1p*_ASAP7* $name] || [string match *xp*_ASAP7* $name] || [string match DFFHQx4_* $name]} {
            lappend dont_use $name
        }
    }
}
set dont_use [lsort $dont_use]
puts "kit: [llength $dont_use] masters in don't-use"

# Write the track definition
# M6 and M7 get four patterns at five times the pitch, so the fifth track of every group exists nowhere.
# The patterns start at the die origin, and a partition origin on the 0.96 um grid keeps them in line.
set tracks [open $kit/tracks.tcl w]
puts $tracks "make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036"
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    puts $tracks "make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270"
}
puts $tracks "make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036"
puts $tracks "make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048"
puts $tracks "make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048"
foreach layer {M6 M7} direction {y x} other {x y} other_pitch {0.048 0.064} {
    for {set track 0} {$track < 4} {incr track} {
        set offset [format %.3f [expr {0.016 + 0.064 * $track}]]
        set other_offset [expr {$layer eq "M6" ? 0.012 : 0.016}]
        puts $tracks "make_tracks $layer -${direction}_offset $offset -${direction}_pitch 0.320 -${other}_offset $other_offset -${other}_pitch $other_pitch"
    }
}
foreach layer {M8 M9 Pad} {
    puts $tracks "make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080"
}
close $tracks

# Write the layer resistance and capacitance
# The platform gives M8 and M9 none; the extraction rules' sheet values stand in.
set rc [open $kit/rc.tcl w]
set source [open $platform/setRC.tcl]
puts $rc [read $source]
close $source
puts $rc "set_layer_rc -layer M8 -resistance 8.4e-3"
puts $rc "set_layer_rc -layer M9 -resistance 8.9e-3"
close $rc

# Write the settings for the stages
set settings [open $kit/kit.tcl w]
puts $settings "set ::kit(tech_lef) [list $tech_lef]"
puts $settings "set ::kit(cell_lefs) [list $cell_lefs]"
puts $settings "set ::kit(macro_lef_dir) [list $platform/lef]"
puts $settings "set ::kit(lib_dir) [list [file normalize $kit/lib]]"
puts $settings "set ::kit(padded_masters) [list $padded]"
puts $settings "set ::kit(dont_use) [list $dont_use]"
puts $settings "set ::kit(site) asap7sc7p5t"
puts $settings "set ::kit(tap_cell) TAPCELL_ASAP7_75t_R"
puts $settings "set ::kit(tie_high) {TIEHIx1_ASAP7_75t_R H}"
puts $settings "set ::kit(tie_low) {TIELOx1_ASAP7_75t_R L}"
puts $settings "set ::kit(tracks) [list [file normalize $kit/tracks.tcl]]"
puts $settings "set ::kit(rc) [list [file normalize $kit/rc.tcl]]"
close $settings

# Write the don't-use list for synthesis
set synth [open $kit/dont_use.txt w]
puts $synth [join $dont_use \n]
close $synth

puts "kit: written to $kit"
