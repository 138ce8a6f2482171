set_thread_count 8

set input [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "build/flow/repair.odb"}]
set output [expr {[info exists ::env(SCAN_OUTPUT)] ? $::env(SCAN_OUTPUT) : "build/flow/scan.odb"}]
set out [file dirname $output]

read_db $input
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# clock roots
# trace to the port, counting inverters
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

proc clock_root {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} { error "clock net [$net getName] is driven by $master, neither a buffer nor a clock gate" }
        if {[string match *inv* $master]} { set inverted [expr {!$inverted}] }
        set net [[lindex $inputs 0] getNet]
    }
}

# scan flops
# Every flop's SCD still loops to its own Q. Synchronizer first stages are
# found by the register names in vtu_sync and vtu_reset_sync.
set flops {}
set roots {}
set plain 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        incr plain
        continue
    }
    set clock_net [$clock_pin getNet]
    if {![dict exists $roots $clock_net]} { dict set roots $clock_net [clock_root $clock_net] }
    lassign [dict get $roots $clock_net] clock inverted
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [$inst getName]
    set first_stage [expr {[string match */first_stage* $name] || [string match */release_first* $name]}]
    dict lappend flops $clock [list $inst $x $y [expr {$falling ^ $inverted}] $first_stage]
}
if {$plain} { error "$plain flops have no scan input" }

set first_stages 0
dict for {clock members} $flops {
    foreach flop $members { incr first_stages [lindex $flop 4] }
}
if {$first_stages == 0} { error "no synchronizer first stage found, so chain ends cannot be checked" }
foreach clock [dict keys $flops] {
    if {$clock ni {clk ring_clk}} { error "[llength [dict get $flops $clock]] scan flops are clocked from $clock" }
}

# chain order
# One chain per column of equal count, west to east. Each climbs the west half
# and returns down the east half so both ends reach the scan pins on the
# south edge. Falling-edge flops go first.
proc serpentine {flops band direction} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set turn 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
        lappend order {*}[lsort -integer -index 1 -[expr {$turn ? "decreasing" : "increasing"}] [dict get $rows $row]]
        set turn [expr {!$turn}]
    }
    return $order
}

proc order_chains {flops count band} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chains {}
    for {set column 0} {$column < $count} {incr column} {
        set members [lrange $flops [expr {$column * $total / $count}] [expr {($column + 1) * $total / $count - 1}]]
        set half [expr {[llength $members] / 2}]
        set chain [concat [serpentine [lrange $members 0 $half-1] $band increasing] \
            [serpentine [lrange $members $half end] $band decreasing]]
        lappend chains [lsort -integer -decreasing -index 3 $chain]
    }
    return $chains
}

# chains numbered west to east
proc chains_by_pin {numbers} {
    set block [ord::get_db_block]
    set pins {}
    foreach number $numbers {
        lappend pins [list $number [[[$block findBTerm "scan_in\[$number\]"] getBBox] xMin]]
    }
    set order {}
    foreach pin [lsort -integer -index 1 $pins] { lappend order [lindex $pin 0] }
    return $order
}

# 20 um bands gave the least wire, 220 mm against 260 mm at 5 um and 300 mm
# at 60 um.
set band [expr {20 * $dbu}]
set chains {}
set moved_ends 0
foreach {clock numbers} {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} ring_clk {16}} {
    foreach number [chains_by_pin $numbers] chain [order_chains [dict get $flops $clock] [llength $numbers] $band] {
        # no chain ends on a synchronizer's first stage
        set last [expr {[llength $chain] - 1}]
        while {[lindex $chain $last 4]} { incr last -1 }
        if {$last < [llength $chain] - 1} {
            set chain [concat [lrange $chain 0 $last-1] [lrange $chain $last+1 end] [list [lindex $chain $last]]]
            incr moved_ends
        }
        dict set chains $number [list $clock $chain]
    }
}

# stitching
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set core_bottom [[$block getCoreArea] yMin]
dict for {number entry} $chains {
    lassign $entry clock chain

    set port [$block findBTerm "scan_in\[$number\]"]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${number}_buffer"]
    set buffered [odb::dbNet_create $block "scan_in_${number}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [[$port getBBox] xMin] $core_bottom
    $buffer setPlacementStatus PLACED

    set previous $buffered
    foreach flop $chain {
        set inst [lindex $flop 0]
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set sink [$block findBTerm "scan_out\[$number\]"]
    set port_net [$sink getNet]
    set driver [net_driver $port_net]
    while {$driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 1} {
        set sink [lindex [signal_inputs [$driver getInst]] 0]
        set port_net [$sink getNet]
        set driver [net_driver $port_net]
    }
    if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$number\] is not tied off as the RTL leaves it"
    }
    $sink disconnect
    $sink connect $previous
    if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $port_net
    }
}

# no flop left on its own output
set loops 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq [[$inst findITerm Q] getNet]} { incr loops }
}
if {$loops} { error "$loops scan flops still shift their own output" }

# electrical repair
# Chain ends lie up to 2 mm from their pins and some steps cross a macro row,
# so repair_design runs with the test inputs free.
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob build/kit/sram/lib/*.lib] { read_liberty $lib }
source build/kit/sky130hd/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
read_sdc constraints/vtu_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set_thread_count 1
repair_design -slew_margin 5 -cap_margin 5
set_thread_count 8

# legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} { error "$floating supply pins are on no net" }

# chain list and report
# wire is the Manhattan sum between cell centres
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

set listing [open $out/scan_chains.txt w]
set report [open $out/scan.rpt w]
puts $listing "# chain position instance clock"
puts $report [format "%-5s %-8s %5s %15s %15s %14s" chain clock flops "flop wire (um)" "longest (um)" "pin wire (um)"]
dict for {number entry} [lsort -integer -stride 2 -index 0 $chains] {
    lassign $entry clock chain
    set position 0
    set wire 0
    set longest 0
    set previous ""
    foreach flop $chain {
        set inst [lindex $flop 0]
        puts $listing "$number $position [$inst getName] $clock"
        incr position
        set point [lrange $flop 1 2]
        if {$previous ne ""} {
            set step [distance $previous $point]
            incr wire $step
            if {$step > $longest} { set longest $step }
        }
        set previous $point
    }
    set pins [expr {[distance [centre [[$block findBTerm "scan_in\[$number\]"] getBBox]] [lrange [lindex $chain 0] 1 2]] +
        [distance $previous [centre [[$block findBTerm "scan_out\[$number\]"] getBBox]]]}]
    puts $report [format "%-5d %-8s %5d %15.0f %15.0f %14.0f" $number $clock [llength $chain] \
        [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}] [expr {double($pins) / $dbu}]]
}
puts $report "synchronizer first stages moved off a chain end: $moved_ends"
puts $report "falling-edge scan flops: [llength [lsearch -all -index 3 [concat {*}[dict values $flops]] 1]]"
estimate_parasitics -placement
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [string trim [sta::redirect_string_end]]
puts $report [expr {$violations eq "" ? "no slew, capacitance or fanout violation" : $violations}]
close $listing
close $report
puts [exec cat $out/scan.rpt]

write_db $output
