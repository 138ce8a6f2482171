set_thread_count 8

set out build/eco/flow
file mkdir $out
read_db build/flow/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/vtu_ring_eco_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/routing.tcl

set route_passes 30

# start state
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

# netlist edits
set changed {}
set added {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    return $iterm
}

proc pin_net {name pin} {
    set net [[find_iterm $name $pin] getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
    return $net
}

proc master_of {name} {
    return [[[find_inst $name] getMaster] getName]
}

proc expect_master {name pattern} {
    if {![string match sky130_fd_sc_hd__$pattern [master_of $name]]} {
        error "eco: $name is a [master_of $name], not $pattern"
    }
}

proc touch {net} {
    dict set ::changed [$net getName] 1
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    touch $net
    return $net
}

# a new cell starts on the cell whose signals it takes, and the legalizer
# moves it to the nearest free sites
proc add_cell {master name near} {
    set lib_cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    set inst [odb::dbInst_create [ord::get_db_block] $lib_cell $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    set location [[find_inst $near] getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    lappend ::added $name
    return $inst
}

proc attach {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

proc move_pin {name pin net} {
    set iterm [find_iterm $name $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# every load of a driver's net moves to a new net that a two-input cell
# drives from the old net and a qualifier
proc qualify_loads {driver pin master name qualifier net_name} {
    set net [pin_net $driver $pin]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    if {![llength $loads] || [llength [$net getBTerms]]} { error "eco: unexpected loads on [$net getName]" }
    set qualified [new_net $net_name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $qualified
    }
    set cell [add_cell $master $name $driver]
    attach $cell A $net
    attach $cell B $qualifier
    attach $cell X $qualified
    return $qualified
}

# the cell's input pin takes the old signal through a new two-input cell
proc qualify_input {name pin master cell_name qualifier net_name} {
    set net [pin_net $name $pin]
    set qualified [new_net $net_name]
    move_pin $name $pin $qualified
    set cell [add_cell $master $cell_name $name]
    attach $cell A $net
    attach $cell B $qualifier
    attach $cell X $qualified
}

# a buffer beside the driver takes every load of its net
proc buffer_loads {driver pin name net_name} {
    set net [pin_net $driver $pin]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set buffered [new_net $net_name]
    touch $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set cell [add_cell buf_4 $name $driver]
    attach $cell A $net
    attach $cell X $buffered
}

# new flops are scan flops on the clock and scan enable of the flop beside
# them, and are stitched into a chain further down
proc add_flop {name near} {
    set flop [add_cell sdfxtp_1 $name $near]
    attach $flop CLK [pin_net $near CLK]
    attach $flop SCE [pin_net $near SCE]
    return $flop
}

proc add_sync {prefix clock_of input near} {
    set signal $input
    foreach stage {0 1} {
        set flop [add_flop "$prefix\\\[$stage\\\]\$_DFF_P_" $clock_of]
        attach $flop D $signal
        set signal [new_net "$prefix\\\[$stage\\\]"]
        attach $flop Q $signal
    }
    return $signal
}

# repair buffers sit on several of the nets below, so a signal is followed
# through them to its logic driver or to a given load
proc is_buffer {inst} {
    return [string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]
}

proc logic_driver {net} {
    set driver [[$net getFirstOutput] getInst]
    while {[is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
        set driver [[$net getFirstOutput] getInst]
    }
    return $driver
}

proc reaches {iterm target} {
    if {$iterm eq $target} { return 1 }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} { return 0 }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {![$load isOutputSignal] && [reaches $load $target]} { return 1 }
    }
    return 0
}

# ring node's view of the core reset, which the core samples too
set answer_first {u_ring_node/u_answer_sync/first_stage$_DFF_PN0_}
set pending {u_ring_node/pending$_DFFE_PN0P_}
set core_rst_ring [$block findNet core_rst_ring_n]
if {$core_rst_ring eq "NULL"} { error "eco: no net core_rst_ring_n" }
set ring_core_run [add_sync u_ring_node/core_run_sync $answer_first $core_rst_ring $answer_first]

# configuration unit: the crossing's clear becomes a constant high, the run
# levels qualify the access decode, and the answer toggle is sent one edge
# after its word
set seen {u_config/request_seen$_DFF_PN0_}
set answer {u_config/answer_toggle$_DFFE_PN0P_}
set issued {u_config/table_issued$_DFFE_PN0P_}
set sync_q {u_config/u_request_sync/q$_DFF_PN0_}
set clear_gate {u_config/_8595_}
set clear_inverter {u_config/_8596_}
expect_master $clear_gate nand2_*
expect_master $clear_inverter inv_*
if {[pin_net $clear_gate Y] ne [pin_net $clear_inverter A]} { error "eco: $clear_gate does not drive $clear_inverter" }
set clear_n [pin_net $clear_inverter Y]
foreach flop [list $seen $answer $issued $sync_q {u_config/u_request_sync/first_stage$_DFF_PN0_}] {
    if {[logic_driver [pin_net $flop RESET_B]] ne [find_inst $clear_inverter]} { error "eco: $flop is not reset by the crossing's clear" }
}
set core_rst [pin_net $clear_gate A]
set ring_rst_core [pin_net $clear_gate B]
if {[[logic_driver $ring_rst_core] getName] ne "u_ring_reset_core/_7_"} {
    error "eco: $clear_gate/B is not the ring reset's clk synchronizer"
}
if {[[logic_driver $core_rst] getName] ne "u_core_reset/_7_"} {
    error "eco: $clear_gate/A is not the core reset's synchronizer"
}
set clear_low [pin_net $clear_gate Y]
set location [[find_inst $clear_gate] getLocation]
touch $core_rst
touch $ring_rst_core
touch $clear_low
odb::dbInst_destroy [find_inst $clear_gate]
set tie [add_cell conb_1 u_config/eco_clear_tie $clear_inverter]
$tie setLocation [lindex $location 0] [lindex $location 1]
attach $tie LO $clear_low

set core_run [add_sync u_config/core_run_sync $seen $core_rst $seen]
set ring_run [add_sync u_config/ring_run_sync $seen $ring_rst_core $seen]
set node_run [add_sync u_config/node_run_sync $seen $ring_core_run $seen]
set crossing_run [new_net u_config/crossing_run]
set run_gate [add_cell and3_1 u_config/eco_crossing_run $seen]
attach $run_gate A $core_run
attach $run_gate B $ring_run
attach $run_gate C $node_run
attach $run_gate X $crossing_run

# the request is waiting on the xor of the seen request and the answer state
set waiting_xor {u_config/_4447_}
expect_master $waiting_xor xor2_*
if {[pin_net $waiting_xor A] ne [pin_net $answer Q] || [logic_driver [pin_net $waiting_xor B]] ne [find_inst $seen]} {
    error "eco: $waiting_xor is not the xor of answer_toggle and request_seen"
}
qualify_loads $waiting_xor X and2_1 u_config/eco_request_waiting $crossing_run u_config/request_waiting

# answer state keeps the released flop, and a new flop sends it
set request_sync [pin_net $sync_q Q]
set sent [pin_net $answer Q]
if {[$sent getName] ne "answer_toggle"} { error "eco: answer_toggle flop drives [$sent getName]" }
set ring_first [find_iterm {u_ring_node/u_answer_sync/first_stage$_DFF_PN0_} D]
[find_inst $answer] rename {u_config/answer_state$_DFFE_PN0P_}
set answer {u_config/answer_state$_DFFE_PN0P_}
set state [new_net u_config/answer_state]
touch $sent
set ring_bound 0
foreach iterm [$sent getITerms] {
    if {![$iterm isOutputSignal] && [reaches $iterm $ring_first]} {
        incr ring_bound
        continue
    }
    $iterm disconnect
    $iterm connect $state
}
if {$ring_bound != 1} { error "eco: $ring_bound loads of answer_toggle lead to the ring node" }
set sender [add_flop {u_config/answer_toggle$_DFF_P_} $answer]
attach $sender D $state
attach $sender Q $sent

set state_next [new_net u_config/answer_state_next]
set old_next [pin_net $answer D]
move_pin $answer D $state_next
set state_mux [add_cell mux2_1 u_config/eco_answer_state_next $answer]
attach $state_mux A0 $request_sync
attach $state_mux A1 $old_next
attach $state_mux S $crossing_run
attach $state_mux X $state_next

qualify_input $issued D and2_1 u_config/eco_table_issued_next $crossing_run u_config/table_issued_next

# ring node: the core reset reaches the crossing only through core_run
set ring_clear_driver [logic_driver [pin_net $pending RESET_B]]
expect_master [$ring_clear_driver getName] inv_*
set ring_clear_gate [[[[$ring_clear_driver findITerm A] getNet] getFirstOutput] getInst]
expect_master [$ring_clear_gate getName] nand2_*

set status_pins {}
foreach iterm [$core_rst_ring getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {u_ring_node/core_run_sync*} [$inst getName]]} continue
    lappend status_pins [list [$inst getName] [[$iterm getMTerm] getName]]
}
foreach pin $status_pins {
    lassign $pin name term
    if {$name eq [$ring_clear_gate getName]} {
        set other [expr {$term eq "A" ? "B" : "A"}]
        move_pin $name $term [pin_net $name $other]
        puts "eco: $name/$term joins $name/$other, so the ring node's clear follows the ring reset alone"
    } else {
        expect_master $name nand3_*
        move_pin $name $term $ring_core_run
        puts "eco: status input $name/$term follows core_run"
    }
}

# not outstanding is the xnor of the request toggle and the answer
# synchronizer, and it enables both posting and completion
set not_outstanding ""
foreach iterm [[pin_net {u_ring_node/u_answer_sync/q$_DFF_PN0_} Q] getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__xnor2_* [[$inst getMaster] getName]]} { lappend not_outstanding [$inst getName] }
}
if {[llength $not_outstanding] != 1} { error "eco: answer_sync reaches xnor gates $not_outstanding" }
qualify_loads [lindex $not_outstanding 0] Y and2_1 u_ring_node/eco_not_outstanding $ring_core_run u_ring_node/not_outstanding
qualify_input $pending D and2_1 u_ring_node/eco_pending_next $ring_core_run u_ring_node/pending_next

# Both levels that cross the die into the configuration unit get a buffer
# at their driver: a first run left 1.06 ns of slew at ss on the ring reset's
# clk copy (a nand2_1 output) and 0.91 ns on core_run (a dfxtp_1 output).
buffer_loads u_ring_reset_core/_7_ Y u_config/eco_ring_rst_buffer u_config/ring_rst_core_buffered
buffer_loads {u_ring_node/core_run_sync\[1\]$_DFF_P_} Q u_ring_node/eco_core_run_buffer u_ring_node/core_run

# configuration unit: a table write is answered at its decode and then waits
# in write_waiting for its slot, which keeps the next request in the crossing
set decoded_gate {u_config/_8404_}
set taken_gate {u_table_port/_615_}
set held_write {u_config/table_write$_DFFE_PN0P_}
set answer_nand {u_config/_8411_}
set taken_write_nand {u_config/_8358_}
set arrived_xor {u_config/_6225_}
expect_master $decoded_gate nor2_*
expect_master $taken_gate nor2_*
expect_master $answer_nand nand3_*
expect_master $taken_write_nand nand2_*
expect_master $arrived_xor xor2_*
set decoded [pin_net $decoded_gate Y]
set table_taken [pin_net $taken_gate Y]
set held_write_q [pin_net $held_write Q]
if {[logic_driver [pin_net $taken_write_nand A]] ne [find_inst $taken_gate] || [logic_driver [pin_net $taken_write_nand B]] ne [find_inst $held_write]} {
    error "eco: $taken_write_nand is not the nand of table_taken and the held write"
}
if {[pin_net $answer_nand C] ne [pin_net $taken_write_nand Y]} { error "eco: $taken_write_nand does not reach $answer_nand/C" }
if {[lsort [list [[logic_driver [pin_net $arrived_xor A]] getName] [[logic_driver [pin_net $arrived_xor B]] getName]]] ne [lsort [list $sync_q $seen]]} {
    error "eco: $arrived_xor is not the xor of request_sync and request_seen"
}

set waiting_flop [add_flop {u_config/write_waiting$_DFF_P_} $seen]
set write_waiting [new_net u_config/write_waiting]
attach $waiting_flop Q $write_waiting

qualify_loads $decoded_gate Y or2_1 u_config/eco_table_request $write_waiting u_config/table_request_held
set table_request [pin_net {u_table_port/_614_} A]

set write_decoded_n [new_net u_config/write_decoded_n]
set cell [add_cell nand2_1 u_config/eco_write_decoded $answer_nand]
attach $cell A $decoded
attach $cell B $held_write_q
attach $cell Y $write_decoded_n
move_pin $answer_nand C $write_decoded_n

set waiting_hold [new_net u_config/write_waiting_hold]
set cell [add_cell and2b_1 u_config/eco_write_waiting_hold $seen]
attach $cell A_N $table_taken
attach $cell B $write_waiting
attach $cell X $waiting_hold
set waiting_kept [new_net u_config/write_waiting_kept]
set cell [add_cell nand2b_1 u_config/eco_write_waiting_kept $seen]
attach $cell A_N $waiting_hold
attach $cell B $write_decoded_n
attach $cell Y $waiting_kept
set waiting_next [new_net u_config/write_waiting_next]
set cell [add_cell and2_1 u_config/eco_write_waiting_next $seen]
attach $cell A $crossing_run
attach $cell B $waiting_kept
attach $cell X $waiting_next
attach $waiting_flop D $waiting_next

set seen_next [new_net u_config/request_seen_next]
set seen_d [pin_net $seen D]
move_pin $seen D $seen_next
set cell [add_cell mux2_1 u_config/eco_request_seen_next $seen]
attach $cell A0 $seen_d
attach $cell A1 [pin_net $seen Q]
attach $cell S $write_waiting
attach $cell X $seen_next

set arrived [pin_net $arrived_xor X]
set loads {}
foreach iterm [$arrived getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
set request_taken [new_net u_config/request_taken]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $request_taken
}
touch $arrived
set cell [add_cell and2b_1 u_config/eco_request_taken $arrived_xor]
attach $cell A_N $write_waiting
attach $cell B $arrived
attach $cell X $request_taken

# table port: an access starts in the cycle that ends the one before, and the
# held access loads at the slot edge, on table_taken
set start_gate {u_table_port/_572_}
set start_inverter {u_table_port/_573_}
set answered_gate {u_table_port/_593_}
set write_done_gate {u_table_port/_600_}
set request_inverter {u_table_port/_614_}
set not_two_gate {u_table_port/_594_}
set count_zero_gate {u_table_port/_571_}
set count_flop {u_table_port/slot_count\[0\]$_DFFE_PN0P_}
expect_master $start_gate nand2_*
expect_master $start_inverter inv_*
expect_master $answered_gate nand2_*
expect_master $write_done_gate nand2_*
expect_master $request_inverter inv_*
expect_master $not_two_gate nand3_*
expect_master $count_zero_gate nor2_*
set start_n [pin_net $start_gate Y]
set count_zero [pin_net $count_zero_gate Y]
if {[pin_net $start_gate A] ne $count_zero || [pin_net $start_gate B] ne $table_request} { error "eco: $start_gate is not the nand of count zero and table_request" }
if {[pin_net $start_inverter A] ne $start_n} { error "eco: $start_inverter does not invert $start_gate" }
if {[pin_net $request_inverter A] ne $table_request} { error "eco: $request_inverter does not invert table_request" }
if {[pin_net $taken_gate A] ne [pin_net $request_inverter Y] || [pin_net $taken_gate B] ne [pin_net $not_two_gate Y]} {
    error "eco: $taken_gate is not the nor of the inverted request and the count-two decode"
}
foreach iterm [[pin_net $start_inverter Y] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst] && [[$iterm getMTerm] getName] ne "DE"} { error "eco: start reaches [$inst getName]" }
}

set done [new_net u_table_port/done]
set cell [add_cell nand2_1 u_table_port/eco_done $answered_gate]
attach $cell A [pin_net $answered_gate Y]
attach $cell B [pin_net $write_done_gate Y]
attach $cell Y $done

set location [[find_inst $start_gate] getLocation]
touch $start_n
touch $count_zero
touch $table_request
odb::dbInst_destroy [find_inst $start_gate]
set cell [add_cell o21ai_2 u_table_port/eco_start $start_inverter]
$cell setLocation [lindex $location 0] [lindex $location 1]
attach $cell A1 $count_zero
attach $cell A2 $done
attach $cell B1 $table_request
attach $cell Y $start_n

set taken_n [new_net u_table_port/table_taken_n]
set cell [add_cell or2_1 u_table_port/eco_taken_n $start_inverter]
attach $cell A [pin_net $request_inverter Y]
attach $cell B [pin_net $not_two_gate Y]
attach $cell X $taken_n
move_pin $start_inverter A $taken_n

set count_next [new_net u_table_port/slot_count_next0]
set count_d [pin_net $count_flop D]
move_pin $count_flop D $count_next
set cell [add_cell nand2b_1 u_table_port/eco_slot_count_next0 $count_flop]
attach $cell A_N $count_d
attach $cell B $start_n
attach $cell Y $count_next

# The table port's taken decode, a nor2_1, reaches across to the
# configuration unit, and with write_waiting's load it showed 0.64 ns of slew
# at ss, so a buffer beside it takes the loads. The new start gate drives the
# inv_8 of the held access's enable and is an o21ai_2 for the same reason.
buffer_loads $taken_gate Y u_table_port/eco_taken_buffer u_table_port/table_taken_buffered

# scan chains
# Each group of new flops follows a released flop of its clock in that flop's
# chain, and the chain list is written again with them and the renamed flop.
set channel [open build/flow/scan_chains.txt]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
set chain_list {}
foreach line $chain_lines {
    if {[string index $line 0] eq "#"} continue
    lappend chain_list [split $line " "]
}

proc splice {after flops} {
    set index -1
    set position 0
    foreach line $::chain_list {
        if {[lindex $line 2] eq $after} { set index $position }
        incr position
    }
    if {$index < 0} { error "eco: $after is in no chain" }
    lassign [lindex $::chain_list $index] chain order name clock
    lassign [lindex $::chain_list $index+1] next_chain next_order next_name
    if {$next_chain ne $chain} { error "eco: $after ends chain $chain" }
    set previous [pin_net $next_name SCD]
    foreach flop $flops {
        attach [find_inst $flop] SCD $previous
        set previous [pin_net $flop Q]
    }
    move_pin $next_name SCD $previous
    set inserted {}
    foreach flop $flops { lappend inserted [list $chain 0 $flop $clock] }
    set ::chain_list [concat [lrange $::chain_list 0 $index] $inserted [lrange $::chain_list $index+1 end]]
}

set released_answer {u_config/answer_toggle$_DFFE_PN0P_}
set renamed {}
foreach line $chain_list {
    if {[lindex $line 2] eq $released_answer} { lset line 2 $answer }
    lappend renamed $line
}
set chain_list $renamed

set core_flops {}
foreach group {core_run_sync ring_run_sync node_run_sync} {
    foreach stage {0 1} { lappend core_flops "u_config/$group\\\[$stage\\\]\$_DFF_P_" }
}
lappend core_flops {u_config/answer_toggle$_DFF_P_} {u_config/write_waiting$_DFF_P_}
splice $seen $core_flops
splice $pending [list {u_ring_node/core_run_sync\[0\]$_DFF_P_} {u_ring_node/core_run_sync\[1\]$_DFF_P_}]

set channel [open $out/scan_chains.txt w]
puts $channel "# chain position instance clock"
set last_chain ""
foreach line $chain_list {
    lassign $line chain order name clock
    if {$chain ne $last_chain} {
        set position 0
        set last_chain $chain
    }
    puts $channel [join [list $chain $position $name $clock] " "]
    incr position
}
close $channel

set unchained 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} { incr unchained }
}
if {$unchained} { error "eco: $unchained scan flops have no scan input" }
puts "eco: [llength $chain_list] flops in the chain list"

global_connect

# placement of the new cells, with every other cell held
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach name $added {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "eco: $moved released cells moved" }
puts "eco: [llength $added] cells added: $added"

# changed nets and new cells for the route stage
set channel [open $out/eco_changed.txt w]
foreach name [dict keys $changed] {
    if {[$block findNet $name] ne "NULL"} { puts $channel $name }
}
close $channel
set channel [open $out/eco_added.txt w]
puts -nonewline $channel [join $added \n]
close $channel
puts "eco: [dict size $changed] nets changed"
write_db $out/eco_placed.odb
