set_thread_count 8

set out build/flow
read_db $out/floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros
# met5 straps land on each macro ring's met4 verticals
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Only the met5 strap ends on the west and east edges become supply pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pin_length [expr {4 * $dbu}]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] ne $met5 || [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            foreach x [list [$die xMin] [expr {[$die xMax] - $pin_length}]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $x [$box yMin] [expr {$x + $pin_length}] [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {!$ends} { error "no met5 strap of $name reaches both edges" }
}

# checks
set report [open $out/pdn.rpt w]
foreach name {VDD VSS} {
    check_power_grid -net $name
    puts $report "$name: [llength [[$block findBTerm $name] getBPins]] pins at met5 strap ends, grid connected"
}
close $report

write_db $out/pdn.odb
