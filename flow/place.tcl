set_thread_count 8

set kit build/kit
set out build/flow
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set steps [expr {[info exists ::env(PLACE_STEPS)] ? $::env(PLACE_STEPS) : "global"}]

if {$steps eq "global"} {
    read_db $out/pdn.odb
} else {
    read_db $out/gpl.odb
}
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $kit/sram/lib/*.lib] { read_liberty $lib }
source $kit/sky130hd/setRC.tcl
set block [ord::get_db_block]
source flow/common.tcl

# no probe or lpflow cells
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

proc load_constraints {} {
    set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/vtu_func.sdc"}]

    # unmatched names fail CI
    set log [open build/flow/sdc_check.log w]
    sta::redirect_string_begin
    read_sdc $sdc
    set messages [sta::redirect_string_end]
    puts $log $messages
    close $log
    puts $messages
    if {[regexp {STA-0\d+\] \S+ '[^']*' not found} $messages]} {
        error "the constraints name objects that are not in the design (build/flow/sdc_check.log)"
    }
}

if {$steps eq "global"} {
    # taps
    # Capture registers held by the floorplan would keep taps out of their rows,
    # so they are lifted meanwhile.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            lappend held $inst
            $inst setPlacementStatus NONE
        }
    }
    tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
    foreach inst $held { $inst setPlacementStatus FIRM }

    # macros inside the core, on the manufacturing grid and apart
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { error "macro $name is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $placed {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend placed $name $box
    }

    # scan flops
    # The sdlclkp clock gates already have SCE on scan_en and are left alone.
    scan_replace
    set scan_en [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set enable [$inst findITerm SCE]
        if {$enable eq "NULL" || [string match *sdlclkp* [[$inst getMaster] getName]]} continue
        $enable connect $scan_en
        # self loop until stitching
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $net
        }
        [$inst findITerm SCD] connect $net
        incr swapped
    }
    puts "scan flops: $swapped"
    global_connect

    # every supply pin on its net
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
        }
    }
    if {$floating} { error "$floating supply pins are on no net" }

    load_constraints
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set findings [sta::redirect_string_end]
    puts $findings
    if {[string trim $findings] ne ""} { error "check_setup found unconstrained or unclocked timing points" }

    # header stage boxes
    # Left to the placer, a stage's 275 to 290 flops spread up to 1.0 x 0.8 mm,
    # so each stage gets a box at 55%, lane A north and lane B south, 60 um
    # clear of the macro pins. Boxes are filled after global placement, since
    # fences (dbRegion) stop the placer with GPL-0305.
    proc stage_boxes {} {
        set block [ord::get_db_block]
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set row [expr {round(2.72 * $dbu)}]
        set site [expr {round(0.46 * $dbu)}]
        set south_top 0
        set north_bottom [expr {1 << 40}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$inst getOrient] eq "MX"} {
                set south_top [expr {max($south_top, [$box yMax])}]
            } else {
                set north_bottom [expr {min($north_bottom, [$box yMin])}]
            }
        }
        set core [$block getCoreArea]
        set stages 15
        set clearance [expr {round(60.0 * $dbu)}]
        set middle [expr {($south_top + $north_bottom) / 2}]
        set rows [expr {($middle - $south_top - $clearance - round(10.0 * $dbu)) / $row}]
        set height [expr {$rows * $row}]
        set pitch [expr {(([$core xMax] - [$core xMin]) / ($stages + 1)) / $site * $site}]
        set boxes {}
        foreach lane {u_header_a u_header_b} {
            set by_stage {}
            foreach inst [$block getInsts] {
                if {[string match $lane/* [$inst getName]] && [$inst findITerm GCLK] ne "NULL" &&
                    [regexp {g_stage\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
                    dict set by_stage $number $inst
                }
            }
            if {[dict size $by_stage] != $stages} { error "$lane has [dict size $by_stage] stage gates, not $stages" }
            if {$lane eq "u_header_a"} {
                set top [expr {($north_bottom - $clearance - [$core yMin]) / $row * $row + [$core yMin]}]
                set bottom [expr {$top - $height}]
            } else {
                set bottom [expr {($south_top + $clearance - [$core yMin] + $row - 1) / $row * $row + [$core yMin]}]
            }
            foreach number [lsort -integer [dict keys $by_stage]] {
                set gate [dict get $by_stage $number]
                set members [list $gate]
                foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                    if {[$iterm getInst] ne $gate} { lappend members [$iterm getInst] }
                }
                set area 0.0
                foreach inst $members {
                    set master [$inst getMaster]
                    set area [expr {$area + ([$master getWidth] + 2 * $site) * double([$master getHeight])}]
                }
                set width [expr {int(ceil($area / 0.55 / $height / $site)) * $site}]
                if {$width > $pitch} { error "$lane stage $number needs [expr {$width / $dbu}] um, more than its pitch" }
                set left [expr {[$core xMin] + round(10.12 * $dbu) + $number * $pitch}]
                lappend boxes [list [string range $lane 2 end]_stage$number $left $bottom $width $rows $members]
            }
        }
        return $boxes
    }

    # fill in columns by placed height
    proc pack_stages {boxes} {
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set row [expr {round(2.72 * $dbu)}]
        set site [expr {round(0.46 * $dbu)}]
        set core_bottom [[[ord::get_db_block] getCoreArea] yMin]
        set total 0
        foreach box $boxes {
            lassign $box name left bottom width rows members
            set placed {}
            foreach inst $members { lappend placed [list [lindex [$inst getLocation] 1] $inst] }
            set columns [expr {int(ceil([llength $members] / double($rows)))}]
            set step [expr {$width / $columns / $site * $site}]
            set k 0
            foreach entry [lsort -integer -index 0 $placed] {
                set inst [lindex $entry 1]
                set y [expr {$bottom + ($k % $rows) * $row}]
                $inst setOrient [expr {(($y - $core_bottom) / $row) % 2 ? "MX" : "R0"}]
                $inst setLocation [expr {$left + ($k / $rows) * $step}] $y
                incr k
            }
            incr total $k
            puts [format "box %s: %d cells, %.1f x %.1f um at (%.1f, %.1f)" $name $k [expr {$width / double($dbu)}] \
                [expr {$rows * $row / double($dbu)}] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
        }
        puts "header stage boxes: $total cells"
    }

    # global placement
    # A density of 0.3 keeps the root's entry muxes from overflowing met1. The
    # cells take 17% of the free core, so it costs little wire.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    global_placement -density 0.3 -pad_left 1 -pad_right 1 -routability_driven

    set boxes [stage_boxes]
    pack_stages $boxes

    # second global placement around the boxes
    foreach box $boxes {
        foreach inst [lindex $box end] { $inst setPlacementStatus FIRM }
    }
    global_placement -density 0.3 -pad_left 1 -pad_right 1 -routability_driven
    foreach box $boxes {
        foreach inst [lindex $box end] { $inst setPlacementStatus PLACED }
    }

    # release capture registers
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }

    estimate_parasitics -placement
    sta::redirect_file_begin $out/gpl.rpt
    report_design_area
    report_worst_slack -max
    report_tns -max
    sta::redirect_file_end
    write_db $out/gpl.odb
    exit
}

# high-fanout nets
# The scan enable and core reset nets stall repair_design, so their loads are
# split by place first, one buf_8 for each 250 um square.
proc split_by_place {net} {
    set block [ord::get_db_block]
    set bin [expr {250 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
    set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [expr {$x / $bin}]_[expr {$y / $bin}] $iterm
    }
    foreach {key iterms} $groups {
        set branch [odb::dbNet_create $block ${base}_$key]
        set inst [odb::dbInst_create $block $buffer ${base}_${key}_buffer]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $branch
        set x 0
        set y 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $inst setPlacementStatus PLACED
    }
    puts "[$net getName]: [dict size $groups] branches"
}

set spread_nets [list [$block findNet scan_en]]
foreach net [$block getNets] {
    if {[llength [$net getITerms]] < 200} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match u_*reset*/* [[$iterm getInst] getName]]} { lappend spread_nets $net }
    }
}
foreach net $spread_nets { split_by_place $net }

# buffer_ports skips inputs under case analysis, so it runs before the
# constraints are read.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2
global_connect

load_constraints

# electrical repair
repair_electrical
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO

# legalization
# Repeaters dropped over a macro land up to 200 um away, so repair runs again
# after the first legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
sta::redirect_file_begin $out/place.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [exec head -4 $out/place.rpt]
write_db $out/place.odb
