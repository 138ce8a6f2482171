set_thread_count 8

set kit build/kit
set out build/flow
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
source flow/common.tcl
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "flow"}]

if {$mode eq "flow"} {
    read_db $out/place.odb
} else {
    read_db $out/repair.odb
}

# corners
# Both corners read the macro's only view, typical. The constraints derate it
# twice as much as the cells.
define_corners ss ff
read_liberty -corner ss $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $kit/sram/lib/*.lib] {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# wire parasitics
# The kit's layer figures are nominal, so each corner scales them by the
# sign-off rule ratio (max RC at ss, min RC at ff) for an isolated wire.
proc rule_figures {path} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set figures {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^Metal (\d) RESOVER 0$} $line -> metal]} {
            dict set figures $metal r [lindex [lindex $lines $i+2] 3]
        } elseif {[regexp {^Metal (\d) OVER 0$} $line -> metal]} {
            lassign [lindex $lines $i+4] spacing coupling fringe
            dict set figures $metal c [expr {$coupling + $fringe}]
        }
    }
    return $figures
}

set nominal_rc {}
set channel [open $kit/sky130hd/setRC.tcl r]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer cap res]} {
        dict set nominal_rc $layer [list $cap $res]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
        dict set nominal_rc $via [list {} $res]
    }
}
close $channel

set nominal [rule_figures $rules_dir/rules.openrcx.sky130A.nom.calibre]
set layers {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}
foreach {corner deck} {ss max ff min} {
    set scaled [rule_figures $rules_dir/rules.openrcx.sky130A.$deck.calibre]
    foreach {metal layer} $layers {
        lassign [dict get $nominal_rc $layer] cap res
        set cap [expr {$cap * [dict get $scaled $metal c] / [dict get $nominal $metal c]}]
        set res [expr {$res * [dict get $scaled $metal r] / [dict get $nominal $metal r]}]
        set_layer_rc -corner $corner -layer $layer -capacitance $cap -resistance $res
    }
    foreach via {mcon via via2 via3 via4} {
        set_layer_rc -corner $corner -via $via -resistance [lindex [dict get $nominal_rc $via] 1]
    }
    set_wire_rc -corner $corner -signal -layers {met1 met2 met3 met4}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
}

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# constraints
read_sdc constraints/vtu_[expr {$mode eq "flow" ? "func" : $mode}].sdc
estimate_parasitics -placement

if {$mode ne "flow"} {
    report_corners "mode $mode" $out/repair_$mode.rpt
    puts [exec head -5 $out/repair_$mode.rpt]
    exit
}

report_corners "func before repair" $out/repair_before.rpt
puts [exec head -5 $out/repair_before.rpt]

# repair
repair_electrical
set_thread_count 1
repair_timing -setup -repair_tns 100
set_thread_count 8
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
repair_electrical
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "mode func" $out/repair.rpt
puts [exec head -5 $out/repair.rpt]
write_db $out/repair.odb

# picture
# density map, cells too small to draw
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $out/place.png
