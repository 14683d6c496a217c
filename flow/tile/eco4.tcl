# Tile change of the access after a short core reset, in metal alone

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/spare_change.tcl
source $::env(FUNCTION_NETS)
set spare_change_prefix eco4
spare_change_open

# Existing nets that the change reads
set signals [dict create \
  synchronized {function synchronized_reset same} \
  synchronized_q {q u_reset_control.u_reset_sync.second$_DFF_P_} \
  cluster_reset {function cluster_reset same} \
  core_reset {function reset same} \
  core_reset_n {function reset inverse} \
  idle {function idle same} \
  acknowledge {function acknowledge same} \
  aborted_kept_n {function aborted_kept inverse} \
  request {function request same} \
  request_n {function request inverse} \
  identity_read {function identity_read same} \
  identity_clear_16 {function identity_clear_16 same} \
  identity_clear_17 {function identity_clear_17 same} \
  read_18 {pin u_core_access.read_data[18]$_DFF_P_ D}]
set second {u_reset_control.u_reset_sync.second$_DFF_P_}
set aborted_flop {u_core_access.aborted$_SDFFE_PP1P_}

# The request decode sees aborted or a reset on its way: the cluster and core stages and
# aborted come from a spare flop a cycle ahead, and the synchronized reset from its own
# flop, so that the decode reads both straight from registers. The slave's decode beside the
# synchronizer takes a gate of its own, on the synchronizer's own output.
set gates [list \
  {blocked_n nor2 {A blocked_late B synchronized} blocked_n} \
  [list blocked_slave_n nor2 {A blocked_late B synchronized_q} blocked_slave_n $second]]

# A reset is on its way while the synchronized reset or the later stages are high; the
# slave's accept takes a gate of its own near the synchronizer
lappend gates \
  [list pending_slave or2 {A synchronized_q B reset_late} pending_slave $second] \
  [list pending or2 {A synchronized B reset_late} pending $aborted_flop] \
  {pending_n inv {A pending} pending_n}

# An idle engine is held in reset while a reset is on its way. The islands by the engine
# have no AND2 or NAND2 left, so an AOI22 with its inputs paired serves as a NOR2.
lappend gates \
  {engine_run_n aoi22 {A1 pending A2 idle B1 core_reset B2 core_reset} engine_run_n} \
  {answer aoi22 {A1 acknowledge_n A2 acknowledge_n B1 void B2 void} answer}

# The decode's term of a request kept aborted reads blocked too
lappend gates {blocked_kept_n or2 {A request_n B blocked_n} blocked_kept_n}


# The later stages and aborted, a cycle ahead
lappend gates \
  {reset_early_n nor2 {A synchronized B cluster_reset} reset_early_n} \
  {reset_late_n flop {D reset_early_n} reset_late} \
  {reset_early inv {A reset_early_n} reset_early} \
  {blocked_next_n nor2 {A kept_or_reset B reset_early} blocked_next_n} \
  [list blocked_late_n flop {D blocked_next_n} blocked_late $second]

# A spare flop keeps whether the answer was formed with a reset on its way, and the slave
# takes only an answer that was not
lappend gates \
  {answer_void flop {D void_next} void_n} \
  {acknowledge_n inv {A acknowledge} acknowledge_n} \
  {void_mux oai22 {A1 acknowledge_n A2 void_n B1 acknowledge B2 pending_n} void_next} \
  {void inv {A void_n} void}

# ID version 4: bits 16 and 17 back on the nets that revision B reads, and bit 18 set. Bit
# 18 is 0 in every register read but ID's, so an XOR2 serves as the OR.
lappend gates {identity_18 xor2 {A read_18 B identity_read} read_next_18}

# Aborted is set by a reset that begins with a request seen at the edge before, or by the
# engine's reset on a busy engine, and a held engine keeps it while the request stays. A
# spare flop keeps the request a cycle. The core reset reaches aborted through the last gate
# alone, and the start of a reset is read as reset_early & ~cluster_reset, which equals
# synchronized & ~cluster_reset, to keep the synchronized net's load. These gates come last, since the islands by the engine have no AND2, NAND2, NOR2
# or AOI22 left, and their OAI22 serves the answer's void better.
lappend gates \
  {request_seen flop {D request} seen_n} \
  {seen_begins nor2 {A seen_n B cluster_reset} seen_begins} \
  {begin_n nand2 {A seen_begins B reset_early} begin_n} \
  {keep_n and2 {A aborted_kept_n B begin_n} keep_n} \
  {hold and2 {A pending B idle} hold} \
  {aborted_hold oai22 {A1 core_reset_n A2 hold B1 keep_n B2 keep_n} aborted_hold}

# The blocked stage needs no start-of-reset term, which reset_early covers, so it reads
# aborted's next state without it, two gates shorter
lappend gates \
  {kept_or_reset oai22 {A1 core_reset_n A2 hold B1 aborted_kept_n B2 aborted_kept_n} kept_or_reset}

# Input pins in the fan-in cone of a pin, through combinational cells, whose net is one of
# the given nets
proc cone_pins {iterm nets depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  if {[$net getName] in $nets} {
    return [list $iterm]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set master [[$driver getInst] getMaster]
  if {[$master isSequential] || [[$driver getInst] getName] eq ""} {
    return $found
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[cone_pins $input $nets [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

proc function_net_names {name polarity} {
  lindex [dict get $::function_nets $name] [expr {$polarity eq "same" ? 0 : 1}]
}

proc pin_load {iterm signal} {
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $signal
}

# Base pins that move onto the change's signals: aborted's next state and the version bits
# of the read data
set loads {}
lappend loads {u_core_access.aborted$_SDFFE_PP1P_ D aborted_hold} \
  {u_core_access.read_data[16]$_DFF_P_ D identity_clear_16} \
  {u_core_access.read_data[17]$_DFF_P_ D identity_clear_17} \
  {u_core_access.read_data[18]$_DFF_P_ D read_next_18}

# The engine's state: its next state's last gate reads the core reset inverted, and reads
# the engine's own reset instead
set block [ord::get_db_block]
for {set bit 0} {$bit < 3} {incr bit} {
  set net [[[spare_instance "u_core_access.state\[$bit\]\$_SDFFE_PP0P_"] findITerm D] getNet]
  set found 0
  foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] in [function_net_names reset inverse]} {
      lappend loads [pin_load $iterm engine_run_n]
      incr found
    }
  }
  if {!$found} {
    error "change: the next state of state\[$bit\] does not read the core reset at its last gate"
  }
}

# The slave's accept: where its ready registers read the core reset, they read the pending
# reset instead
set accept_pins {}
set reset_nets [concat [function_net_names reset same] [function_net_names reset inverse]]
foreach ready {axi_awready axi_arready} {
  set iterm [[spare_instance "u_axi_slave.$ready\$_SDFF_PP0_"] findITerm D]
  lappend accept_pins {*}[cone_pins $iterm $reset_nets 12]
}
foreach iterm [lsort -unique $accept_pins] {
  set same [expr {[[$iterm getNet] getName] in [function_net_names reset same]}]
  if {!$same} {
    error "change: the slave's accept reads the core reset inverted"
  }
  lappend loads [pin_load $iterm pending_slave]
}

# The slave's response and read data registers take the answer instead of the acknowledge
set answer_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![string match {u_axi_slave.response*} [$inst getName]] && ![string match {u_axi_slave.axi_rdata*} [$inst getName]]} continue
  lappend answer_pins {*}[cone_pins [$inst findITerm D] [function_net_names acknowledge same] 12]
}
foreach iterm [lsort -unique $answer_pins] {
  lappend loads [pin_load $iterm answer]
}

# Every reader of aborted but its own next state and the scan chain reads blocked; those by
# the slave read the slave's copy
set feedback [cone_pins [[spare_instance {u_core_access.aborted$_SDFFE_PP1P_}] findITerm D] \
  [function_net_names aborted inverse] 12]
set aborted_nets [function_net_names aborted inverse]
lassign [[spare_instance {u_core_access.aborted$_SDFFE_PP1P_}] getLocation] engine_x engine_y
foreach name $aborted_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm in $feedback} continue
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
    set inst [$iterm getInst]
    set output [lindex [lmap o [$inst getITerms] { expr {[$o isOutputSignal] ? $o : [continue]} }] 0]
    if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getName] in $aborted_nets} continue
    lassign [$inst getLocation] x y
    set near_engine [expr {abs($x - $engine_x) + abs($y - $engine_y) < [ord::microns_to_dbu 30.0]}]
    lappend loads [pin_load $iterm [expr {$near_engine ? "blocked_n" : "blocked_slave_n"}]]
  }
}
# The same for the readers of a request kept aborted, which aborted's own next state shares
set feedback [cone_pins [[spare_instance $aborted_flop] findITerm D] [function_net_names aborted_kept inverse] 12]
foreach name [function_net_names aborted_kept inverse] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal] || $iterm in $feedback} continue
    lappend loads [pin_load $iterm blocked_kept_n]
  }
}
foreach load $loads {
  puts "change: load [join $load { }]"
}

set touched [spare_change_apply $signals $gates $loads]

# Route only the changed nets, report them, and save the stage that the finish reads
spare_change_route $touched
spare_change_report $touched
save_stage 9_detail_route
