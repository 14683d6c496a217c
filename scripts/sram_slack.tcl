# SRAM input slack
#
# Worst slack into the SRAMs' data inputs of a routed level at the loaded corner, with the
# SRAM's setup and hold checks derated as the constraints set them. Prints "sram slack: ..."
# and writes REPORT; fails where no SRAM input is timed.

source [file join [file dirname [info script]] read_routed.tcl]

set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
if {![llength $srams]} {
    puts "sram slack: FAIL no $sram_master in the layout"
    exit 1
}
set data_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
        lappend data_inputs $pin
    }
}

# Worst path of each kind into those pins
set lines {}
foreach {kind delay} {hold min setup max} {
    set paths [find_timing_paths -to $data_inputs -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        puts "sram slack: FAIL no $kind path into the SRAM inputs"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} {
        puts "sram slack: FAIL no $kind slack into the SRAM inputs"
        exit 1
    }
    set pin [get_full_name [get_property $path endpoint]]
    lappend lines [format "sram slack: %s %s %s %.1f ps at %s (%d SRAMs)" \
        [file tail $::env(OUT_DIR)] $::env(CORNER) $kind $slack $pin [llength $srams]]
}
set out [open $::env(REPORT) w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
