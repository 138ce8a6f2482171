set_thread_count 14

set out build/flow
read_db $out/antenna.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/vtu_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/routing.tcl

set route_passes 30

# extracted wires of the routed database
foreach corner {ss ff} { read_spef -corner $corner $out/antenna_$corner.spef }
report_corners "func before the eco, extracted" $out/eco_before.rpt
puts [exec head -5 $out/eco_before.rpt]

# nets whose extraction does not join their pins
# Rerouted wide-rule clock nets can come out of extraction with the driver
# cut off from its loads, and the timer then reads pin loads alone (every
# sink 0.5 ns early). Such nets lose their wires and are routed again.
proc partly_extracted_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set nets {}
    set section 0
    foreach line [split $report \n] {
        if {[string match "Found * partially unannotated drivers." $line]} { set section 1; continue }
        if {[string match "Found *" $line]} { set section 0; continue }
        if {!$section || ![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "partly extracted driver $name is not a pin" }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    return [dict keys $nets]
}
set partly_extracted [partly_extracted_nets]
foreach name $partly_extracted {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $partly_extracted] nets extracted without joining their pins, unrouted: $partly_extracted"

# repair on the routed database
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# clock balance
# Tree cells are only resized towards the median arrival on the extraction,
# so that no wire but theirs is touched. Early heads may take a delay buffer.
proc clock_output {inst} {
    foreach name {X Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}
proc tree_driver {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    set net [clock_output $inst]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}
# sinks below NET as {pin arrival} at ss, with the chain of drivers above each
proc clock_sinks {net chain} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_driver $inst]} {
            lappend sinks {*}[clock_sinks [clock_output $inst] [concat $chain [list $inst]]]
            continue
        }
        # antenna diodes on tree nets are no sinks
        if {[string match *diode* [[$inst getMaster] getName]]} continue
        set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
        if {$pin eq ""} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} { lappend sinks [list $chain [expr {[$path arrival] * 1e9}]] }
    }
    return $sinks
}
proc all_clock_sinks {} {
    set port_buffer [[lindex [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] 0] getInst]
    sta::worst_slack_cmd max
    return [clock_sinks [clock_output $port_buffer] [list $port_buffer]]
}
proc group_means {sinks level} {
    set groups {}
    foreach sink $sinks { dict lappend groups [lindex $sink 0 $level] [lindex $sink 1] }
    set means {}
    dict for {inst values} $groups { dict set means $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
    return $means
}
proc spread {sinks} {
    set values [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}
# The clock slew limit of 150 ps at tt reads about 1.6 times higher at ss, so
# a sink may take 0.21 ns at ss here and a tree cell's input 0.4 ns.
proc clock_slew_ok {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
        if {$pin eq ""} continue
        set limit [expr {[tree_driver [$iterm getInst]] ? 0.4 : 0.21}]
        if {[get_property $pin slew_max] > $limit} { return 0 }
    }
    return 1
}
# Drivers whose sinks arrive over 0.1 ns from the median step one size at a
# time, in two rounds. Leaves only grow, since they set the slew at the flops.
proc resize_towards {inst median grow_only} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|sdlclkp|clkdlybuf4s\d+)_(\d+)$} $master -> family size]} { return 0 }
    set sinks [clock_sinks [clock_output $inst] [list $inst]]
    if {![llength $sinks]} { return 0 }
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    if {abs($mean - $median) < 0.1 || ($mean < $median && $grow_only)} { return 0 }
    if {$mean < $median} {
        set candidates [dict get {
            buf {buf_8 buf_4 buf_2 buf_1}
            clkbuf {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
            sdlclkp {sdlclkp_2 sdlclkp_1}
        } [expr {[string match clkdlybuf* $family] ? "clkbuf" : $family}]]
    } else {
        set candidates [dict get {
            buf {buf_8 buf_12 buf_16}
            clkbuf {clkbuf_4 clkbuf_8 clkbuf_16 buf_16}
            sdlclkp {sdlclkp_4}
        } [expr {[string match clkdlybuf* $family] ? "clkbuf" : $family}]]
    }
    set best $master
    set best_gap [expr {abs($mean - $median)}]
    foreach name $candidates {
        set candidate [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
        if {$candidate eq "NULL" || "sky130_fd_sc_hd__$name" eq $master} continue
        $inst swapMaster $candidate
        sta::worst_slack_cmd max
        set values [lmap sink [clock_sinks [clock_output $inst] [list $inst]] {lindex $sink 1}]
        set gap [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $median)}]
        if {$gap < $best_gap && [clock_slew_ok [clock_output $inst]]} {
            set best sky130_fd_sc_hd__$name
            set best_gap $gap
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    return [expr {$best ne $master}]
}

proc clock_balance {} {
    set sinks [all_clock_sinks]
    lassign [spread $sinks] earliest median latest
    puts [format "clock balance: %d sinks from %.3f to %.3f ns, median %.3f" [llength $sinks] $earliest $latest $median]
    set changes 0
    for {set round 1} {$round <= 2} {incr round} {
        foreach level {5 6 7} {
            set drivers {}
            foreach sink [all_clock_sinks] {
                if {[llength [lindex $sink 0]] > $level} { dict set drivers [lindex $sink 0 $level] 1 }
            }
            foreach inst [dict keys $drivers] {
                incr changes [resize_towards $inst $median [expr {$level == 7}]]
            }
        }
    }
    sta::worst_slack_cmd max
    set sinks [all_clock_sinks]
    lassign [spread $sinks] earliest median latest
    puts [format "clock balance: %d resizes, sinks from %.3f to %.3f ns, median %.3f" $changes $earliest $latest $median]
}

clock_balance

# clock slew
proc clock_slew_repair {} {
    set steps {
        clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16
        buf_1 buf_2 buf_2 buf_4 buf_4 buf_8 buf_8 buf_12 buf_12 buf_16
        sdlclkp_1 sdlclkp_2 sdlclkp_2 sdlclkp_4
    }
    set resized 0
    set drivers {}
    foreach sink [all_clock_sinks] { dict set drivers [lindex $sink 0 end] 1 }
    foreach inst [dict keys $drivers] {
        while {![clock_slew_ok [clock_output $inst]]} {
            set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
            if {![dict exists $steps $master]} break
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $steps $master]]
            sta::worst_slack_cmd max
            incr resized
        }
    }
    set sinks [all_clock_sinks]
    lassign [spread $sinks] earliest median latest
    puts [format "clock slew: %d steps up, sinks from %.3f to %.3f ns, median %.3f" $resized $earliest $latest $median]
}
clock_slew_repair

# nets that repair can touch
# The global router only routes nets without wires, so every net of a cell
# within 0.1 ns of failing or beside an electrical miss is unrouted first.
proc note_paths {delay} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0.1 -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            foreach inst [get_cells -quiet -of_objects [get_property $point pin]] {
                dict set ::suspects [get_full_name $inst] 1
            }
        }
    }
}

set suspects {}
note_paths max
unset_case_analysis [get_ports {scan_en scan_mode}]
note_paths min
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# pins over a slew, capacitance or fanout limit
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set violators [sta::redirect_string_end]
    set pins {}
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} { lappend pins $pin }
    }
    return $pins
}

# cells beside slew, capacitance or fanout misses
proc electrical_suspects {} {
    set suspects {}
    foreach pin [electrical_violators] {
        dict set suspects [get_full_name [get_cells -of_objects $pin]] 1
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set suspects [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $suspects]
}

# signal nets of the named cells lose their wires
proc unroute_cells {names} {
    set block [ord::get_db_block]
    set unrouted {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set unrouted [$net getName] 1
            }
        }
    }
    return [dict keys $unrouted]
}

foreach name [electrical_suspects] { dict set suspects $name 1 }
set unrouted {}
foreach name [unroute_cells [dict keys $suspects]] { dict set unrouted $name 1 }
puts "eco: [dict size $suspects] cells under repair, [dict size $unrouted] nets unrouted"

# nets with router markers
set markers 0
set report ""
if {[file exists $out/antenna_drc.rpt]} {
    set channel [open $out/antenna_drc.rpt r]
    set report [read $channel]
    close $channel
}
foreach line [split $report \n] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set unrouted $name 1
    }
}
puts "eco: $markers markers left by the antenna stage, [dict size $unrouted] nets unrouted in all"

# reset nets
# Ten congestion rounds, since two rounds took three reset nets straight
# across a bank of level 2.
set reset_nets [unroute_reset_nets]
foreach name $reset_nets { dict set unrouted $name 1 }
puts "eco: [llength $reset_nets] reset nets unrouted, [dict size $unrouted] nets unrouted in all"
global_route -congestion_iterations 10 -allow_congestion
# parasitics for repair
# Placement estimates lie under the extraction, so that each net that repair
# changes has one (EST-0027). Global route estimates stop repair on nets that
# keep their wires (RSZ-0074).
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $out/antenna_$corner.spef }
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set_thread_count 1
repair_timing -setup -repair_tns 100 -max_passes 20
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_thread_count 14

# legalize new and resized cells, reroute their nets
proc legalize_and_route {before report label} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    # a site of padding each side
    set padded {}
    foreach inst $changed { lappend padded {*}[get_cells -quiet [$inst getName]] }
    if {[llength $padded]} { set_placement_padding -instances $padded -left 1 -right 1 }
    foreach inst $changed { lappend ::padded_cells [$inst getName] }
    detailed_placement
    # Flops in the full header boxes cannot always keep the padding
    # (DPL-0011), and those are legalized again without it.
    if {[catch {check_placement -verbose} message]} {
        puts "$label: padding not kept ($message), legalized again without it"
        set unpadded {}
        foreach name $::padded_cells { lappend unpadded {*}[get_cells -quiet $name] }
        set_placement_padding -instances $unpadded -left 0 -right 0
        detailed_placement
        placement_legal $label
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "$label: [llength $changed] new or resized cells, [llength $padded] padded, [dict size $touched] nets rerouted"
    global_route -end_incremental -congestion_report_file [file rootname $report]_congestion.rpt
    route_until_clean $report
    global_connect
}
set padded_cells {}
# Only a neighbour's padding (DPL-0011) may be broken, since the DRC deck
# judges what it guards against. Any other fault stops the stage.
proc placement_legal {label} {
    utl::teeStringBegin
    set failed [catch {check_placement -verbose} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set faults [regexp -all -inline {WARNING DPL-\d+} $log]
    if {![llength $faults] || [llength [lsearch -all -inline -not $faults "WARNING DPL-0011"]]} { error "$label: $message" }
    puts "$label: placement legal, padding not kept beside [regexp -all -inline -line {^ \S+$} $log]"
}
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName]]
    }
    return $masters
}

legalize_and_route $before $out/eco_drc.rpt eco

# antennas
antenna_rounds 3 $out/eco_antenna_drc.rpt

# repair on the extraction
# repair_design finds and sizes its misses on wire estimates even with the
# extraction read, and these read 2 to 2.5 times low on long repeater hops
# and on nets that detour round the header boxes. The last repair therefore
# scales the signal figures by 2.5 while it runs. Scaled after the diode
# rounds, it found 848 misses and rerouted 1,959 nets, whose incremental
# global route had not ended after 25 minutes, so that repair keeps them.
proc repair_on_extraction {prefix margin scale label} {
    extract_corners $prefix
    signal_wire_rc $scale
    estimate_parasitics -placement
    foreach corner {ss ff} { read_spef -corner $corner ${prefix}_$corner.spef }
    set before [cell_masters]
    global_route -start_incremental
    repair_design -slew_margin $margin -cap_margin $margin
    signal_wire_rc 1
    legalize_and_route $before ${prefix}_drc.rpt $label
}

repair_on_extraction $out/eco_diodes 10 1 "eco after the diodes"
antenna_rounds 1 $out/eco_final_antenna_drc.rpt

# diodes at the gates
# repair_antennas adds no diode to a net that already has one (GRT-0243), so
# each gate of a net still over the rule gets a diode beside it.
proc antenna_nets {} {
    set nets {}
    if {![antenna_count]} { return $nets }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        if {[ant::check_net_violation [$net getName]]} { lappend nets $net }
    }
    return $nets
}
proc gate_diodes {nets report label} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set before [cell_masters]
    global_route -start_incremental
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set gate_master [$inst getMaster]
            if {[$gate_master isBlock] || [string match *diode* [$gate_master getName]]} continue
            while {[$block findInst gate_diode_$count] ne "NULL"} { incr count }
            set diode [odb::dbInst_create $block $master gate_diode_$count]
            [$diode findITerm DIODE] connect $net
            lassign [$inst getLocation] x y
            $diode setOrient [$inst getOrient]
            $diode setLocation [expr {$x + [$gate_master getWidth]}] $y
            $diode setPlacementStatus PLACED
            puts "$label: gate_diode_$count beside [$iterm getName] on [$net getName]"
            incr count
        }
    }
    legalize_and_route $before $report $label
}
set nets [antenna_nets]
puts "eco: [llength $nets] nets over the antenna rule after the diode rounds: [lmap net $nets {$net getName}]"
if {[llength $nets]} {
    gate_diodes $nets $out/eco_gate_diodes_drc.rpt "eco gate diodes"
    puts "antenna violations after the gate diodes: [antenna_count]"
}

# last repair
# The diode rounds reroute nets that the repair above had mended.
repair_on_extraction $out/eco_last 5 2.5 "eco last repair"
set nets [antenna_nets]
puts "eco: [llength $nets] nets over the antenna rule after the last repair: [lmap net $nets {$net getName}]"
if {[llength $nets]} {
    gate_diodes $nets $out/eco_last_gate_diodes_drc.rpt "eco last gate diodes"
    puts "antenna violations after the last gate diodes: [antenna_count]"
}

# driver step-up
# The misses that the last repair leaves sit on short nets whose extraction
# reads over twice the estimate, mostly coupling (u_header_b/frame[647]:
# 68 fF and 349 ohm over 175 um, 0.57 ns from an sdfxtp_2 at ss). Their
# drivers step up one size at a time within their family, judged on the
# extraction's wires, and only they and their nets move.
proc step_up_drivers {} {
    set drivers {}
    foreach pin [electrical_violators] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name [get_nets -of_objects $pin]]
        }
    }
    set steps 0
    dict for {name net_name} $drivers {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> family size]} {
            puts "eco step-up: $name ($master) has no larger size"
            continue
        }
        set sizes {}
        foreach candidate [get_lib_cells -quiet */${family}_*] {
            if {[regexp "^${family}_(\\d+)\$" [get_name $candidate] -> other] && $other > $size} { lappend sizes $other }
        }
        foreach other [lsort -integer -unique $sizes] {
            $inst swapMaster [[ord::get_db] findMaster ${family}_$other]
            incr steps
            sta::worst_slack_cmd max
            set left 0
            foreach pin [electrical_violators] {
                if {[get_full_name [get_nets -of_objects $pin]] eq $net_name} { incr left }
            }
            if {!$left} break
        }
        puts "eco step-up: $name from $master to [[$inst getMaster] getName] for $net_name"
    }
    return $steps
}
# extraction of a copy
# Extraction drops the router's patches from a database written after it in
# the same session (route stage), so each check here extracts a written copy
# in sessions of its own.
proc extract_copy {prefix} {
    write_db $prefix.odb
    foreach {corner deck} {ss max ff min} {
        exec env EXTRACT_ODB=$prefix.odb EXTRACT_RULES=$deck EXTRACT_SPEF=${prefix}_$corner.spef \
            openroad -exit -no_init -no_splash flow/extract.tcl >& ${prefix}_$corner.log
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    file delete $prefix.odb
}
for {set round 1} {$round <= 2} {incr round} {
    extract_copy $out/eco_step$round
    if {![llength [electrical_violators]]} break
    set before [cell_masters]
    global_route -start_incremental
    set steps [step_up_drivers]
    puts "eco step-up round $round: $steps size steps"
    if {!$steps} {
        global_route -end_incremental
        break
    }
    legalize_and_route $before $out/eco_step${round}_drc.rpt "eco step-up $round"
    set nets [antenna_nets]
    puts "eco: [llength $nets] nets over the antenna rule after step-up round $round: [lmap net $nets {$net getName}]"
    if {[llength $nets]} {
        gate_diodes $nets $out/eco_step${round}_gate_diodes_drc.rpt "eco step-up $round gate diodes"
        puts "antenna violations after the step-up gate diodes: [antenna_count]"
    }
}

write_db $out/eco.odb

extract_corners $out/eco
report_corners "func after the eco, extracted" $out/eco.rpt
puts [exec head -5 $out/eco.rpt]
set partly_extracted [partly_extracted_nets]
puts "eco: [llength $partly_extracted] nets extracted without joining their pins after the eco: $partly_extracted"
