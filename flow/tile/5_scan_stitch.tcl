# Tile scan stitch

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
stage_begin 5_scan_stitch

load_stage 4_global_place
set block [ord::get_db_block]
set cluster [$block findInst [lindex $cluster_names 0]]

# Walk from a cluster entry back to its port through the buffers that placement added
proc entry_buffers {entry port} {
    set net [$entry getNet]
    set buffers {}
    while {$net ne "NULL" && $net ne [$port getNet]} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength $buffers] > 16} { return "" }
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} { return "" }
        lappend buffers $inst
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} { return "" }
    return [list $buffers]
}

# Open each chain between scan_in[k] and the first cluster
# The stitcher ends a chain on a port, so each cluster entry is held on a temporary
# output port (scan_tail[k]) for the stitch and moved onto the chain afterwards.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set entry [$cluster findITerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || $entry eq "NULL"} { error "scan stitch: chain $chain has no scan_in port or cluster entry" }
    set found [entry_buffers $entry $port]
    if {$found eq ""} {
        error "scan stitch: scan_in\[$chain\] does not drive [$cluster getName]/scan_in\[$chain\]"
    }

    # Drop the buffers of the old direct connection, which the chain replaces
    $entry disconnect
    set buffers [lindex $found 0]
    foreach inst $buffers {
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set net [[lindex $outputs 0] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    puts "scan: chain $chain opened, [llength $buffers] buffers removed"
    set tail [odb::dbNet_create $block "scan_tail_$chain"]
    $entry connect $tail
    set tail_port [odb::dbBTerm_create $tail "scan_tail\[$chain\]"]
    $tail_port setIoType OUTPUT
}

# String the top's scan flops by location
set report $build/reports/scan_chains.txt
stitch_scan_chains $scan_chains scan_in scan_tail $report

# Hand each chain's end to its cluster entry and drop the temporary ports
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tail_port [$block findBTerm "scan_tail\[$chain\]"]
    set last [$tail_port getNet]
    set entry [$cluster findITerm "scan_in\[$chain\]"]
    set tail [$entry getNet]
    $entry disconnect
    $entry connect $last
    odb::dbBTerm_destroy $tail_port
    if {[llength [$tail getITerms]] || [llength [$tail getBTerms]]} {
        error "scan stitch: [$tail getName] still has connections"
    }
    odb::dbNet_destroy $tail
    set drivers [lmap iterm [$last getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }]
    puts "scan: chain $chain enters [$cluster getName] from $drivers"
}

# Name the cluster entry as the end of each segment in the report
set handle [open $report]
set text [read $handle]
close $handle
set handle [open $report w]
puts -nonewline $handle [regsub -all -line {out scan_tail\[(\d+)\]$} $text "out [$cluster getName]/scan_in\[\\1\]"]
close $handle

# Check that every endpoint is timed
# Case analysis holds scan_en low, which ties the clusters' scan_en pins, and the timer notes that
# for every cluster. The note is muted, so that the check fails only on a real gap.
suppress_message STA 3793
check_constrained

save_stage 5_scan_stitch
write_verilog -remove_cells $tap_master $build/5_scan_stitch.v
stage_end
