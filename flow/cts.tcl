set_thread_count 8

set out build/flow
read_db $out/scan.odb
source flow/corners.tcl
read_sdc constraints/vtu_func.sdc

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc port_buffer {port} {
    set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} { error "$port drives [llength $loads] pins, not one port buffer" }
    return [[lindex $loads 0] getInst]
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc add_buffer {name master input_net x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    place_at $inst $x $y
    return $inst
}

proc output_net {inst} {
    set iterm [$inst findITerm X]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Y] }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# floorplan figures
set south_top 0
set north_bottom 1e9
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    }
}
set core [$block getCoreArea]
set channel_y [expr {($south_top + $north_bottom) / 2}]

# macro clock pins off the net
set port_buffer [port_buffer clk]
set clock_net [output_net $port_buffer]
set macro_pins {}
foreach inst $macros {
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne $clock_net} { error "[$inst getName]/$name is not on the clk net" }
        $iterm disconnect
        lappend macro_pins $iterm
    }
}

# trunk
$port_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set pin_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2.0 / $dbu}]
place_at $port_buffer [expr {$pin_x - 5}] [expr {[$core yMin] / double($dbu)}]

# ring_clk port buffer
# The ring_clk port buffer is a buf_16 at its pin, because the tree builder
# skips a net driven by its own clock buffer (CTS-0105). The strip is full,
# so it takes the nearest free stretch of row.
proc free_spot {master x y skip} {
    set width [$master getWidth]
    set target_x [expr {round($x * $::dbu)}]
    set target_y [expr {round($y * $::dbu)}]
    set occupied {}
    foreach inst [$::block getInsts] {
        if {$inst eq $skip || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {abs([$box yMin] - $target_y) > 200 * $::dbu} continue
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set best {}
    set best_distance 1e15
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $target_y) > 200 * $::dbu} continue
        set site [[$row getSite] getWidth]
        set start [$box xMin]
        set intervals [expr {[dict exists $occupied $row_y] ? [lsort -integer -index 0 [dict get $occupied $row_y]] : {}}]
        lappend intervals [list [$box xMax] [$box xMax]]
        foreach interval $intervals {
            lassign $interval left right
            set left [expr {min($left, [$box xMax])}]
            if {$left - $start >= $width} {
                set spot [expr {max($start, min($target_x, $left - $width))}]
                set spot [expr {[$box xMin] + $site * int(($spot - [$box xMin] + $site - 1) / $site)}]
                set distance [expr {abs($spot - $target_x) + abs($row_y - $target_y)}]
                if {$spot + $width <= $left && $distance < $best_distance} {
                    set best [list $spot $row_y [$row getOrient]]
                    set best_distance $distance
                }
            }
            set start [expr {max($start, $right)}]
        }
    }
    if {$best eq ""} { error "no free row space for [$master getName] within 200 um of $x $y" }
    return $best
}

set ring_buffer [port_buffer ring_clk]
set ring_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set ring_box [[$block findBTerm ring_clk] getBBox]
$ring_buffer setPlacementStatus NONE
$ring_buffer swapMaster $ring_master
lassign [free_spot $ring_master [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu}] [expr {[$core yMin] / double($dbu)}] $ring_buffer] spot_x spot_y orient
$ring_buffer setOrient $orient
$ring_buffer setLocation $spot_x $spot_y
$ring_buffer setPlacementStatus PLACED
puts [format "ring_clk port buffer at %.2f %.2f" [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}]]

# sinks of clk
set gates {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $port_buffer} continue
    $iterm disconnect
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $inst
    } else {
        lappend free_pins $iterm
    }
}
puts "clk sinks: [llength $gates] clock gates, [llength $free_pins] free registers, [llength $macro_pins] macro pins"

# tree shape
# 16 columns, one for each header stage and one for the rewrite registers.
# Gated and free registers and macro pins sit at the same depth below a
# clkinv_16 H-tree, and a node gives each child an inverter to keep nets near
# 0.2 pF.
set columns 16
set core_left [expr {[$core xMin] / double($dbu)}]
set column_width [expr {[$core dx] / double($dbu) / $columns}]
proc column_of {x} {
    return [expr {max(0, min($::columns - 1, int(($x - $::core_left) / $::column_width)))}]
}
proc column_x {column} { return [expr {$::core_left + ($column + 0.5) * $::column_width}] }

proc pin_point {iterm} {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# groups of sinks below the column drivers
# The outer strips are reached only through the gap east of each macro, so
# each macro's strip registers and clk1 pin form a group of their own.
set north_top 0
set south_bottom 1e9
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set south_bottom [expr {min($south_bottom, [$box yMin] / double($dbu))}]
    } else {
        set north_top [expr {max($north_top, [$box yMax] / double($dbu))}]
    }
}
proc macro_over {x side} {
    set found ""
    set best 1e9
    foreach inst $::macros {
        if {($side eq "north") == ([$inst getOrient] eq "MX")} continue
        set box [$inst getBBox]
        set distance [expr {max(0, [$box xMin] / double($::dbu) - $x, $x - [$box xMax] / double($::dbu) - 60)}]
        if {$distance < $best} {
            set found $inst
            set best $distance
        }
    }
    return $found
}

# a point inside a macro moves to just outside its nearest edge
proc clear_of_macros {x y} {
    foreach inst $::macros {
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($::dbu) - 3}]
        set right [expr {[$box xMax] / double($::dbu) + 3}]
        set bottom [expr {[$box yMin] / double($::dbu) - 3}]
        set top [expr {[$box yMax] / double($::dbu) + 3}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                       [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}
proc gap_x {macro} {
    return [expr {[[$macro getBBox] xMax] / double($::dbu) + 30}]
}

set groups {}
proc add_sink {key iterm x y} {
    dict lappend ::groups $key [list $iterm $x $y]
}
foreach iterm [concat $free_pins $macro_pins] {
    lassign [pin_point $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set side [expr {[$inst getOrient] eq "MX" ? "south" : "north"}]
        if {[[$iterm getMTerm] getName] eq "clk1"} {
            add_sink [list strip $side [$inst getName]] $iterm $x $y
        } else {
            add_sink [list region $side [column_of $x]] $iterm $x $y
        }
    } elseif {$y > $north_top} {
        add_sink [list strip north [[macro_over $x north] getName]] $iterm $x $y
    } elseif {$y < $south_bottom} {
        add_sink [list strip south [[macro_over $x south] getName]] $iterm $x $y
    } else {
        add_sink [list region [expr {$y >= $channel_y ? "north" : "south"}] [column_of $x]] $iterm $x $y
    }
}

# leaves
# split to 24 pins within 150 um, a clkbuf_8 each
set leaf_size 24
set leaf_spread 150.0
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set macro_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set leaf_count 0
proc halves {points limit} {
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] <= $limit && $spread <= $::leaf_spread} { return [list $points] }
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [halves [lrange $sorted 0 [expr {$cut - 1}]] $limit] [halves [lrange $sorted $cut end] $limit]]
}
proc add_leaves {net points} {
    set macros {}
    set registers {}
    foreach point $points {
        if {[[[[lindex $point 0] getInst] getMaster] isBlock]} { lappend macros $point } else { lappend registers $point }
    }
    set parts [halves $registers $::leaf_size]
    foreach point $macros { lappend parts [list $point] }
    foreach part $parts {
        if {![llength $part]} continue
        set master [expr {[[[[lindex $part 0 0] getInst] getMaster] isBlock] ? $::macro_leaf_master : $::leaf_master}]
        lassign [clear_of_macros {*}[centroid $part]] x y
        set leaf [add_buffer clk_leaf_[incr ::leaf_count] $master $net $x $y]
        foreach point $part { [lindex $point 0] connect [output_net $leaf] }
    }
}

# A small region would be clocked early by a light buffer, so it joins the
# nearest larger region on its side.
set small_group 16
dict for {key points} $groups {
    lassign $key kind side column
    if {$kind ne "region" || [llength $points] >= $small_group} continue
    set nearest ""
    foreach other [dict keys $groups] {
        lassign $other other_kind other_side other_column
        if {$other_kind ne "region" || $other_side ne $side || $other eq $key} continue
        if {[llength [dict get $groups $other]] < $small_group} continue
        if {$nearest eq "" || abs($other_column - $column) < abs([lindex $nearest 2] - $column)} { set nearest $other }
    }
    if {$nearest eq ""} continue
    dict set groups $nearest [concat [dict get $groups $nearest] $points]
    dict unset groups $key
}

# branches
set gate_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set branches {}
set gate_buffers {}
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_point $iterm] x y
        lappend points [list $iterm $x $y]
        $iterm disconnect
    }
    lassign [centre $gate] x y
    set gate_buffer [add_buffer [$gate getName]_buffer $gate_buffer_master $net $x $y]
    lappend gate_buffers $gate_buffer
    add_leaves [output_net $gate_buffer] $points
    dict lappend branches [list [expr {$y >= $channel_y ? "north" : "south"}] [column_of $x]] [$gate findITerm CLK]
}
set head_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set heads {}
set region_buffers {}
dict for {key points} $groups {
    lassign $key kind side where
    if {$kind eq "region"} {
        lassign [clear_of_macros {*}[centroid $points]] x y
        set head_x $x
        set head_y $y
        set column $where
        set name clk_region_${side}_$column
    } else {
        set macro [$block findInst $where]
        set head_x [gap_x $macro]
        set head_y [expr {$side eq "north" ? $north_bottom - 5 : $south_top + 5}]
        lassign [clear_of_macros {*}[centroid $points]] x y
        set column [column_of $head_x]
        set name clk_strip_${side}_[string map {/ _} [file dirname [file dirname $where]]]
    }
    set head [odb::dbInst_create $block $head_master ${name}_head]
    set head_net [odb::dbNet_create $block ${name}_head_out]
    $head_net setSigType CLOCK
    [$head findITerm X] connect $head_net
    place_at $head $head_x $head_y
    lappend heads $head
    set buffer [add_buffer $name $gate_buffer_master $head_net $x $y]
    lappend region_buffers $buffer
    add_leaves [output_net $buffer] $points
    dict lappend branches [list $side $column] [$head findITerm A]
}

# upper tree
# node NAME X Y CHILDREN
proc node {name x y inputs} {
    set drivers {}
    set count 0
    foreach child $inputs {
        set buffer [odb::dbInst_create $::block $::node_master ${name}_[incr count]]
        set net [odb::dbNet_create $::block ${name}_${count}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $child { $iterm connect $net }
        place_at $buffer $x $y
        lappend drivers [$buffer findITerm A]
    }
    return $drivers
}

set node_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]

# column drivers, one for each side of a column
set column_inputs {}
for {set column 0} {$column < $columns} {incr column} {
    set inputs {}
    foreach side {north south} {
        if {![dict exists $branches [list $side $column]]} continue
        lappend inputs {*}[node clk_column_${side}_$column [column_x $column] $channel_y \
            [list [dict get $branches [list $side $column]]]]
    }
    lappend column_inputs $inputs
}

# quarters, halves and root
set quarter_inputs {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set first [expr {4 * $quarter}]
    set x [expr {([column_x $first] + [column_x [expr {$first + 3}]]) / 2}]
    lappend quarter_inputs [node clk_quarter_$quarter $x $channel_y [list \
        [concat [lindex $column_inputs $first] [lindex $column_inputs [expr {$first + 1}]]] \
        [concat [lindex $column_inputs [expr {$first + 2}]] [lindex $column_inputs [expr {$first + 3}]]]]]
}
set half_inputs {}
for {set half 0} {$half < 2} {incr half} {
    set x [expr {([column_x [expr {8 * $half}]] + [column_x [expr {8 * $half + 7}]]) / 2}]
    lappend half_inputs [node clk_half_$half $x $channel_y \
        [list [lindex $quarter_inputs [expr {2 * $half}]] [lindex $quarter_inputs [expr {2 * $half + 1}]]]]
}
set root_inputs [node clk_root [expr {([column_x 7] + [column_x 8]) / 2}] $channel_y $half_inputs]
foreach iterm $root_inputs { $iterm connect $clock_net }
set root_nets {}
foreach iterm $root_inputs { lappend root_nets [output_net [$iterm getInst]] }

# heavy branches
# Drivers loaded over 0.15 pF get up to six clones, so every branch keeps its
# depth. A gate's clones stand beside it, since the gate is weak.
proc parts_of {points parts} {
    if {$parts <= 1 || [llength $points] < 2} { return [list $points] }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set left [expr {$parts / 2}]
    set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($left) / $parts)))}]
    return [concat [parts_of [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                   [parts_of [lrange $sorted $cut end] [expr {$parts - $left}]]]
}
set branch_bound 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clones 0
foreach driver [concat $gate_buffers $region_buffers] {
    set net [output_net $driver]
    set load [expr {[[get_nets [string map {\\ {}} [$net getName]]] capacitance [sta::cmd_scene] max] * 1e12}]
    if {$load <= $branch_bound} continue
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend points [list $iterm {*}[pin_point $iterm]]
    }
    set parts [expr {min(6, [llength $points], int(ceil($load / $branch_bound)))}]
    set count 0
    set gated [expr {[lsearch -exact $gate_buffers $driver] >= 0}]
    foreach part [parts_of $points $parts] {
        lassign [clear_of_macros {*}[centroid $part]] x y
        if {$gated} { lassign [centre $driver] x y }
        if {[incr count] == 1} {
            place_at $driver $x $y
            continue
        }
        set clone [add_buffer [$driver getName]_$count [$driver getMaster] [[$driver findITerm A] getNet] $x $y]
        foreach point $part {
            [lindex $point 0] disconnect
            [lindex $point 0] connect [output_net $clone]
        }
        if {[lsearch -exact $region_buffers $driver] >= 0} { lappend region_buffers $clone }
        incr clones
    }
}
puts "heavy branches: $clones clones"

# ring_clk tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets [[output_net [port_buffer ring_clk]] getName] -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrivals
# The timer's pin names carry no escapes, the database's do.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set register_pins [get_full_name $pin] $pin }
proc leaf_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend arrivals {*}[leaf_arrivals [[$inst findITerm GCLK] getNet]]
            continue
        }
        if {[$inst findITerm X] ne "NULL" || [$inst findITerm Y] ne "NULL"} {
            lappend arrivals {*}[leaf_arrivals [output_net $inst]]
            continue
        }
        set name [string map {\\ {}} [$iterm getName]]
        if {[dict exists $::register_pins $name]} {
            set pin [dict get $::register_pins $name]
        } else {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} { lappend arrivals [expr {[$path arrival] * 1e9}] }
    }
    return $arrivals
}
proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# branch balance
# head sized to the gated mean arrival
sta::worst_slack_cmd max
set gated {}
foreach gate $gates { lappend gated {*}[leaf_arrivals [[$gate findITerm GCLK] getNet]] }
set target [mean $gated]
puts [format "gated registers: %d, mean arrival %.3f ns" [llength $gated] $target]
set sizes {}
foreach buffer $heads {
    set best ""
    set best_gap 1e9
    foreach size {16 8 4 2} {
        $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
        sta::worst_slack_cmd max
        set gap [expr {abs([mean [leaf_arrivals [output_net $buffer]]] - $target)}]
        if {$gap < $best_gap} {
            set best $size
            set best_gap $gap
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$best]
    dict incr sizes clkbuf_$best
}
puts "region and strip heads: $sizes"

estimate_parasitics -placement
sta::worst_slack_cmd max
set all {}
foreach net $root_nets { lappend all {*}[leaf_arrivals $net] }
set sorted [lsort -real $all]
puts [format "clk sinks %d: earliest %.3f, median %.3f, latest %.3f ns (estimated at ss)" [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]

# gates of consecutive stages
# skew between neighbouring stage gates
proc gate_driver {gate} {
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc gate_arrival {gate} {
    set pin [get_pins [string map {\\ {}} [$gate getName]]/CLK]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {[$path arrival] * 1e9}]
}
sta::worst_slack_cmd max
set shared 0
set siblings 0
set pairs 0
set pair_skew 0.0
foreach lane {u_header_a u_header_b} {
    set by_stage {}
    set arrival {}
    foreach gate $gates {
        if {[string match $lane/* [$gate getName]] && [regexp {g_stage\\?\[(\d+)\\?\]\.u_gate} [$gate getName] -> number]} {
            dict set by_stage $number [gate_driver $gate]
            dict set arrival $number [gate_arrival $gate]
        }
    }
    for {set number 0} {$number < [dict size $by_stage] - 1} {incr number} {
        incr pairs
        set pair_skew [expr {max($pair_skew, abs([dict get $arrival $number] - [dict get $arrival [expr {$number + 1}]]))}]
        set this [dict get $by_stage $number]
        set next [dict get $by_stage [expr {$number + 1}]]
        if {$this eq $next} {
            incr shared
        } elseif {[[$this findITerm A] getNet] eq [[$next findITerm A] getNet]} {
            incr siblings
        }
    }
}
puts "consecutive header stages on one local buffer: $shared of $pairs, on two buffers of one net: $siblings"
puts [format "largest gate clock skew between consecutive header stages: %.3f ns" $pair_skew]

# legalization of the tree
detailed_placement
check_placement -verbose

# constraints with the tree
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/vtu_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "func after the tree" $out/cts_before.rpt
puts [exec head -5 $out/cts_before.rpt]

# timing repair
# Hold is repaired with the test inputs free, so that shift paths from Q to
# the next SCD are fixed too. The margin covers extracted wires.
set_thread_count 1
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_thread_count 2

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# trunk wiring rule
# Only the trunk and the root's two nets get double width and spacing. The
# rule goes on after repair, which stops on such nets (ODB-0445), and on more
# tree nets the global router drops it net by net (GRT-0273).
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net [concat [list $clock_net] $root_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
estimate_parasitics -placement
report_corners "func after the tree and repair" $out/cts.rpt
report_cts -out_file $out/cts_tree.rpt
puts [exec head -5 $out/cts.rpt]
write_db $out/cts.odb
