set_thread_count 8

set kit build/kit
set out build/flow
set pin_dir [expr {[info exists ::env(PIN_ORDER_DIR)] ? $::env(PIN_ORDER_DIR) : "floorplan"}]
set sram sky130_sram_1kbyte_1rw1r_32x256_8

read_lef $kit/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $kit/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sram/lef/$sram.lef
read_verilog $out/synth/vtu.v
link_design vtu

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 10} { error "expected ten $sram instances, found [llength $macros]" }

# The core keeps the size set at RTL freeze, 3:2 at 45% utilization, for
# every later netlist.
set site_width 0.46
set row_height 2.72
set core_space_x 10.12
set core_space_y 10.88
set core_width 2773.34
set core_height 1849.60
set die_width [expr {$core_width + 2 * $core_space_x}]
set die_height [expr {$core_height + 2 * $core_space_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_space_x $core_space_y [expr {$core_space_x + $core_width}] [expr {$core_space_y + $core_height}]]
source $kit/sky130hd/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# macros
# Bank 0 and the PPT go north (R0), bank 1 and the XAT south (MX), so that
# port 0 of every macro faces the channel and port 1 the outer strip.
set columns {
    {u_level1/u_bank0 u_level1/u_bank1 u_level1/a_capture0* u_level1/a_capture1*}
    {u_level2/u_bank0 u_level2/u_bank1 u_level2/a_capture0* u_level2/a_capture1*}
    {u_level3/u_bank0 u_level3/u_bank1 u_level3/a_capture0* u_level3/a_capture1*}
    {u_level4/u_bank0 u_level4/u_bank1 u_level4/a_capture0* u_level4/a_capture1*}
    {u_ppt u_xat u_ppt/a_capture* u_xat/lane_a_action*}
}
proc find_macro {prefix} {
    set found {}
    foreach inst $::macros {
        if {[string first $prefix/ [$inst getName]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "no single macro lies under $prefix" }
    return [lindex $found 0]
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set column_gap 60.0
set halo 6.0
set strip_min 50.0
set row_width [expr {5 * $macro_width + 4 * $column_gap}]
set core_left $core_space_x
set core_bottom $core_space_y
set core_top [expr {$core_space_y + $core_height}]
set margin [expr {($core_width - $row_width) / 2}]
if {$margin < 20} { error "core is [format %.1f $core_width] um wide, too narrow for the macro rows" }

# SRAM top edges sit 0.8 um above a multiple of 6.9 um to keep the macro pins
# on the routing tracks. Other offsets overflow global routing.
proc track_top {limit direction} {
    set k [expr {$direction eq "down" ? floor(($limit - 0.8) / 6.9) : ceil(($limit - 0.8) / 6.9)}]
    return [expr {6.9 * $k + 0.8}]
}
set strip_rows [expr {$row_height * ceil(($strip_min + $halo) / $row_height)}]
set north_top [track_top [expr {$core_top - $strip_rows}] down]
set north_y [expr {$north_top - $macro_height}]
set south_top [track_top [expr {$core_bottom + $strip_rows + $macro_height}] up]
set south_y [expr {$south_top - $macro_height}]

set x [expr {$core_left + $site_width * round($margin / $site_width)}]
set placed {}
foreach column $columns {
    lassign $column north south
    place_macro -macro_name [[find_macro $north] getName] -location [list $x $north_y] -orientation R0 -exact
    place_macro -macro_name [[find_macro $south] getName] -location [list $x $south_y] -orientation MX -exact
    lappend placed $x
    set x [expr {$x + $macro_width + $column_gap}]
}
foreach inst $macros { $inst setPlacementStatus FIRM }

# rows and keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages keep the first placement out of the column gaps, whose
# mouths otherwise overflow in global routing.
foreach left [lrange $placed 0 end-1] {
    set gap_left [expr {round(($left + $macro_width) * $dbu)}]
    set gap_right [expr {round(($left + $macro_width + $column_gap) * $dbu)}]
    foreach bottom [list $north_y $south_y] {
        set blockage [odb::dbBlockage_create $block $gap_left [expr {round($bottom * $dbu)}] \
            $gap_right [expr {round(($bottom + $macro_height) * $dbu)}]]
        $blockage setSoft
    }
}

# lane A capture registers
# dout1 drives only 27.6 fF, so its registers start in the outer strip, four
# rows deep in bit order under the pins, and stay there through global
# placement.
proc place_captures {macro pattern strip_y} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
            lappend registers [list $bit $inst]
        }
    }
    if {![llength $registers]} { error "no register matches $pattern" }
    set first [[$macro findITerm {dout1[0]}] getBBox]
    set last [[$macro findITerm {dout1[31]}] getBBox]
    set step [expr {([$last xMin] - [$first xMin]) / double([llength $registers] - 1)}]
    set row_step [expr {round($::row_height * $::dbu)}]
    set site [expr {round($::site_width * $::dbu)}]
    set left [expr {round($::core_left * $::dbu)}]
    set bottom [expr {round($::core_bottom * $::dbu)}]
    set k 0
    foreach register [lsort -integer -index 0 $registers] {
        set inst [lindex $register 1]
        set x [expr {$left + $site * round(([$first xMin] + $k * $step - $left) / $site)}]
        set y [expr {$strip_y + ($k % 4) * $row_step}]
        $inst setOrient [expr {(($y - $bottom) / $row_step) % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr k
    }
}

set north_row [expr {round($core_bottom * $dbu) + $row_height * $dbu * ceil(($north_top + $halo - $core_bottom) / $row_height)}]
set south_row [expr {round($core_bottom * $dbu) + $row_height * $dbu * floor(($south_y - $halo - $core_bottom) / $row_height - 4)}]
foreach column $columns {
    lassign $column north south north_registers south_registers
    place_captures [find_macro $north] $north_registers [expr {round($north_row)}]
    place_captures [find_macro $south] $south_registers [expr {round($south_row)}]
}

# pins
# order files run msb first, north to south and west to east
proc read_order {path} {
    set ports {}
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $line} {
                lappend bits [list 0 $name]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $line} {
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} { error "$path: $line matches no port" }
        foreach bit [lsort -integer -decreasing -index 0 $bits] { lappend ports [lindex $bit 1] }
    }
    close $channel
    return $ports
}

proc spread {ports start end} {
    set step [expr {($end - $start) / double([llength $ports] + 1)}]
    set spots {}
    for {set i 1} {$i <= [llength $ports]} {incr i} { lappend spots [expr {$start + $i * $step}] }
    return $spots
}

proc on_track {layer position} {
    set layer [[[ord::get_db] getTech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set track [expr {round(($position * $dbu - $origin) / double($step))}]
    return [expr {($origin + $track * $step) / double($dbu)}]
}

set edge_margin 20.0
set assigned {}
foreach {edge layer} {west met3 east met3 south met2} {
    set ports [read_order $pin_dir/$edge.pins]
    foreach port $ports {
        if {[dict exists $assigned $port]} { error "$port is listed on the [dict get $assigned $port] and $edge edges" }
        dict set assigned $port $edge
    }
    if {$edge eq "south"} {
        # clk at the column gap nearest the middle
        set clock_x [expr {$die_width / 2}]
        set nearest $die_width
        foreach left [lrange $placed 0 end-1] {
            set gap [expr {$left + $macro_width + $column_gap / 2}]
            if {abs($gap - $die_width / 2) < $nearest} {
                set nearest [expr {abs($gap - $die_width / 2)}]
                set clock_x $gap
            }
        }
        set split [lsearch -exact $ports clk]
        if {$split < 0} { error "clk is not in $pin_dir/south.pins" }
        set spots [concat [spread [lrange $ports 0 $split-1] $edge_margin [expr {$clock_x - $column_gap / 2}]] \
            $clock_x [spread [lrange $ports $split+1 end] [expr {$clock_x + $column_gap / 2}] [expr {$die_width - $edge_margin}]]]
        foreach port $ports spot $spots {
            place_pin -pin_name $port -layer $layer -location [list [on_track $layer $spot] 0] \
                -pin_size {0.28 1.0} -force_to_die_boundary
        }
    } else {
        # Keep the header pins within the channel's height. Spread along the
        # whole edge, they reach the channel only through the 67 um east margin,
        # which overflows.
        set x [expr {$edge eq "west" ? 0 : $die_width}]
        set spots [spread $ports [expr {$north_y - $halo}] [expr {$south_top + $halo}]]
        foreach port $ports spot $spots {
            place_pin -pin_name $port -layer $layer -location [list $x [on_track $layer $spot]] \
                -pin_size {1.0 0.3} -force_to_die_boundary
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists $assigned [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        error "port [$bterm getName] is in no pin order"
    }
}

write_db $out/floorplan.odb

# report
set report [open $out/floorplan.rpt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "north strip %.2f um, south strip %.2f um, channel %.2f um" \
    [expr {$core_top - $north_top}] [expr {$south_y - $core_bottom}] [expr {$north_y - $south_top}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    puts $report [format "%-26s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
puts [exec cat $out/floorplan.rpt]
