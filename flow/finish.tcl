set_thread_count 8

set out build/flow
read_db $out/eco.odb
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# supply feed points
# one source at the centre of each VDD and VSS pin
set sources [open $out/power_sources.toml w]
puts $sources {[power]}
foreach name {VDD VSS} {
    set points {}
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend points [format {["%s", %.2f, %.2f]} [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    if {![llength $points]} { error "$name has no pins to feed it" }
    puts $sources "sources.$name = \[[join $points {, }]\]"
}
close $sources

# picture
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/final.png
