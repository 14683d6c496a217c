# Tile scan stitch

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
stage_begin 5_scan_stitch

load_stage 4_global_place
set block [ord::get_db_block]
set last_cluster [$block findInst [lindex $cluster_names end]]

# Walk from a port back to a cluster exit through the buffers that synthesis added
proc exit_buffers {port exit} {
    set net [$port getNet]
    set buffers {}
    while {$net ne "NULL" && $net ne [$exit getNet]} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1 || [llength $loads] > 1 || [llength $buffers] > 16} { return "" }
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} { return "" }
        lappend buffers $inst
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} { return "" }
    return [list $buffers]
}

# Open each chain between the last cluster and scan_out[k]
# Every tile chain runs through chain k of the four clusters and ends on the top's
# segment, so that stitching rewires only the scan_out ports and no cluster input.
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set exit [$last_cluster findITerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $exit eq "NULL"} { error "scan stitch: chain $chain has no scan_out port or cluster exit" }
    set found [exit_buffers $port $exit]
    if {$found eq ""} {
        error "scan stitch: [$last_cluster getName]/scan_out\[$chain\] does not drive scan_out\[$chain\]"
    }

    # Drop the buffers of the old direct connection, which the top's segment replaces
    set buffers [lindex $found 0]
    foreach inst $buffers {
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set net [[lindex $outputs 0] getNet]
        odb::dbInst_destroy $inst
        if {$net ne [$port getNet] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && $old ne [$exit getNet] && [llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    puts "scan: chain $chain opened after [$last_cluster getName], [llength $buffers] buffers removed"
    lappend heads $exit
}

# String the top's scan flops by location, from each cluster exit to its port
set report $build/reports/scan_chains.txt
stitch_scan_chains $scan_chains scan_in scan_out $report $heads
foreach exit $heads {
    set loads [lmap iterm [[$exit getNet] getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
    puts "scan: [$last_cluster getName]/[[$exit getMTerm] getName] feeds $loads"
}

# Check that every endpoint is timed
# Case analysis holds scan_en low, which ties the clusters' scan_en pins, and the timer notes that
# for every cluster. The note is muted, so that the check fails only on a real gap.
suppress_message STA 3793
check_constrained

save_stage 5_scan_stitch
write_verilog -remove_cells $tap_master $build/5_scan_stitch.v
stage_end
