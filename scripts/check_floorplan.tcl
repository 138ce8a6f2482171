proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set floorplan_odb [setting FLOORPLAN_ODB build/flow/floorplan.odb]
set placed_odb [setting PLACED_ODB build/flow/place.odb]
set pin_dir [setting PIN_ORDER_DIR floorplan]

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc um {value} { return [expr {$value / 1000.0}] }

foreach path [list $floorplan_odb $placed_odb $pin_dir/west.pins $pin_dir/east.pins $pin_dir/south.pins] {
    if {![file exists $path]} {
        puts "FAIL $path does not exist"
        exit 1
    }
}

# utilization at the floorplan
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_odb
set block [[$start getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$die dx] != 2793580 || [$die dy] != 1871360} {
    fail [format "die %.2f x %.2f um, frozen at 2793.58 x 1871.36 um" [um [$die dx]] [um [$die dy]]]
}
if {[$core dx] != 2773340 || [$core dy] != 1849600} {
    fail [format "core %.2f x %.2f um, frozen at 2773.34 x 1849.60 um" [um [$core dx]] [um [$core dy]]]
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 45.0) > 1.0} { fail [format "floorplan utilization %.1f%%, planned 45%%" $utilization] }
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.01} { fail [format "core aspect %.3f, planned 3:2" $aspect] }
puts [format "floorplan utilization %.1f%%, core %.1f x %.1f um" $utilization [um [$core dx]] [um [$core dy]]]

read_db $placed_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# macro rows
set columns {
    {u_level1/u_bank0/ u_level1/u_bank1/}
    {u_level2/u_bank0/ u_level2/u_bank1/}
    {u_level3/u_bank0/ u_level3/u_bank1/}
    {u_level4/u_bank0/ u_level4/u_bank1/}
    {u_ppt/ u_xat/}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} { fail "[llength $macros] macros, planned 10" }
proc macro_under {prefix} {
    foreach inst $::macros {
        if {[string first $prefix [$inst getName]] == 0} { return $inst }
    }
    fail "no macro under $prefix"
    return ""
}
set previous_right ""
set north_bottom ""
set south_top ""
foreach column $columns {
    lassign $column north_prefix south_prefix
    set north [macro_under $north_prefix]
    set south [macro_under $south_prefix]
    if {$north eq "" || $south eq ""} continue
    set north_box [$north getBBox]
    set south_box [$south getBBox]
    if {[$north getOrient] ne "R0"} { fail "[$north getName] is [$north getOrient], planned R0" }
    if {[$south getOrient] ne "MX"} { fail "[$south getName] is [$south getOrient], planned MX" }
    if {[$north_box xMin] != [$south_box xMin]} { fail "[$north getName] and [$south getName] are not one column" }
    if {[$north_box yMin] <= [$south_box yMax]} { fail "[$north getName] is not north of [$south getName]" }
    if {$north_bottom eq ""} {
        set north_bottom [$north_box yMin]
        set north_top [$north_box yMax]
        set south_top [$south_box yMax]
        set south_bottom [$south_box yMin]
    } elseif {[$north_box yMin] != $north_bottom || [$south_box yMax] != $south_top} {
        fail "[$north getName] or [$south getName] is out of its row"
    }
    if {$previous_right ne ""} {
        set gap [um [expr {[$north_box xMin] - $previous_right}]]
        if {abs($gap - 60.0) > 0.01} { fail [format "gap west of %s is %.2f um, planned 60" [$north getName] $gap] }
    }
    set previous_right [$north_box xMax]
}

# keep-outs and strips
set halo [expr {round(5.9 * 1000)}]
set north_strip 0
set south_strip 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
            fail "row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
    if {[$box yMin] >= $north_top} { set north_strip [expr {max($north_strip, [$box yMax] - $north_top)}] }
    if {[$box yMax] <= $south_bottom} { set south_strip [expr {max($south_strip, $south_bottom - [$box yMin])}] }
}
foreach {edge depth} [list north $north_strip south $south_strip] {
    if {[um $depth] < 50.0} { fail [format "%s strip of rows is %.1f um deep, planned at least 50" $edge [um $depth]] }
    puts [format "%s strip %.1f um" $edge [um $depth]]
}
# lane A capture registers in the strips
set captured 0
set outside 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_level\d/a_capture[01]|u_ppt/a_capture|u_xat/lane_a_action)} [$inst getName]]} continue
    incr captured
    set box [$inst getBBox]
    if {[$box yMin] < $north_top && [$box yMax] > $south_bottom} { incr outside }
}
if {!$captured} { fail "no lane A capture register found" }
if {$outside} { fail "$outside of $captured lane A capture registers lie outside the strips" }
puts "lane A capture registers: $captured, $outside outside the strips"

# pins
proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set listed {}
foreach {edge layer} {west met3 east met3 south met2} {
    set channel [open $pin_dir/$edge.pins r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set matched 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name ne $line && !([regexp {^(.*)\[\d+\]$} $name -> base] && $base eq $line)} continue
            incr matched
            dict set listed $name 1
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[edge_of $box] ne $edge} { fail "$name is on the [edge_of $box] edge, listed on the $edge" }
                    if {[[$box getTechLayer] getName] ne $layer} { fail "$name is on [[$box getTechLayer] getName], planned $layer" }
                }
            }
        }
        if {!$matched} { fail "$pin_dir/$edge.pins: $line matches no port" }
    }
    close $channel
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { fail "[$bterm getName] is in no pin order" }
}

# routing layers
if {[$block getMinRoutingLayer] < 1 || [$block getMaxRoutingLayer] < 1} {
    fail "the database sets no routing layers"
} else {
    set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    if {$lowest ne "met1" || $highest ne "met4"} { fail "signals route on $lowest to $highest, planned met1 to met4" }
    puts "signals route on $lowest to $highest"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
