# The SRAM inputs' launch registers of a routed level at FF: how many, how many on SLVT, their
# clock arrival, and the hold buffers on the SRAM inputs. The grade keeps these registers off
# SLVT and their clock no earlier than in the base, so that the SRAMs' input hold does not
# fall to hold buffers (design review G4). Prints "sram launch: ..." and writes REPORT.

source [file join [file dirname [info script]] read_routed.tcl]
source flow/common/clock_taps.tcl

set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
if {![llength $srams]} {
    puts "sram launch: FAIL no $sram_master in the layout"
    exit 1
}
set inputs [get_pins -of_objects $srams -filter "direction == input"]
set data_inputs {}
foreach pin $inputs {
    if {![get_property $pin is_clock]} {
        lappend data_inputs $pin
    }
}

# Launch registers: the register clock pins in the fan-in of the SRAMs' data inputs
set registers {}
foreach cell [get_fanin -to $data_inputs -startpoints_only -flat -only_cells] {
    if {[get_full_name $cell] ne "" && [regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}
if {![llength $registers]} {
    puts "sram launch: FAIL no launch register found"
    exit 1
}
set slvt 0
set sum 0.0
set earliest 1e9
foreach cell $registers {
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set arrival [get_property [lindex $clock_pin 0] arrival_min_rise]
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
}
set count [llength $registers]
set mean [expr {$sum / $count}]

# The logic between them and the SRAMs, and its SLVT cells
set cone 0
set cone_slvt 0
foreach cell [get_fanin -to $data_inputs -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [lsearch -exact $registers $cell] >= 0 || [string match hold* $name]} continue
    incr cone
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr cone_slvt
    }
}

# The SRAMs' own clock arrival, latest first, since the latest SRAM clock binds hold
set sram_latest -1e9
set sram_sum 0.0
foreach pin $inputs {
    if {[get_property $pin is_clock]} {
        set arrival [get_property $pin arrival_max_rise]
        set sram_latest [expr {max($sram_latest, $arrival)}]
        set sram_sum [expr {$sram_sum + $arrival}]
    }
}
set sram_mean [expr {$sram_sum / [llength $srams]}]

# Hold buffers in front of the SRAM inputs, counted by the flow's own walk
count_hold_buffers sram_launch $sram_master
set line [format "sram launch: %d registers, %d on SLVT, clock arrival at FF earliest %.1f ps, mean %.1f ps; SRAM clocks mean %.1f ps, latest %.1f ps; %d logic cells between, %d on SLVT" \
    $count $slvt $earliest $mean $sram_mean $sram_latest $cone $cone_slvt]
puts $line
set out [open $::env(REPORT) w]
puts $out $line
close $out
