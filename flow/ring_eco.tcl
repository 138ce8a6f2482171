set_thread_count 8

set out build/eco/flow
file mkdir $out
read_db build/flow/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/vtu_func.sdc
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

proc add_sync {prefix clock_of input near} {
    set clock [pin_net $clock_of CLK]
    set signal $input
    foreach stage {0 1} {
        set flop [add_cell dfxtp_1 "$prefix\\\[$stage\\\]\$_DFF_P_" $near]
        attach $flop CLK $clock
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
set sender [add_cell dfxtp_1 {u_config/answer_toggle$_DFF_P_} $answer]
attach $sender CLK [pin_net $answer CLK]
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

# the released scan chains stay as they are, and the new flops are not scanned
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
