set out build/views
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "vtu"}]
file mkdir $out
read_db build/flow/final.odb

if {[info exists ::env(VIEW_CORNER)]} {
    # timing model and parasitics of one corner
    # A corner has a session of its own, so that its model sees only that
    # corner's libraries and parasitics.
    set corner $::env(VIEW_CORNER)
    set deck [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib [glob build/kit/sram/lib/*.lib] { read_liberty $lib }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$deck.calibre
    write_spef $out/vtu_$corner.spef
    read_spef $out/vtu_$corner.spef

    # The model takes the functional mode's clocks and case values, and drops
    # its port delays and derates. The ports' driving cells are left out too,
    # since write_timing_model adds the clock port's driver to every arc and
    # the top would then read hold from the block about 25 ps better.
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    read_sdc constraints/${constraints}_func.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name vtu_$corner $out/vtu_$corner.lib
} elseif {[info exists ::env(VIEW_MODE)]} {
    # constraints of one mode, as sign-off times them
    # The committed constraints place each port budget at the register
    # nearest the mean clock arrival, through a helper that chip integration
    # does not have. Read with the tree built and the final extraction, as
    # the flow's timing does, they are written back as plain SDC that names
    # that register.
    set mode $::env(VIEW_MODE)
    source flow/corners.tcl
    foreach corner {ss ff} { read_spef -corner $corner build/flow/final_$corner.spef }
    set ::clock_tree_built 1
    read_sdc constraints/${constraints}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 5 $out/vtu_$mode.sdc
} else {
    # netlist and abstract
    # The abstract is the file that make looks for, so it is written last.
    # Fill and tap cells carry no logic and have no Liberty view, so the
    # netlist leaves them out.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/vtu.v
    write_abstract_lef -bloat_occupied_layers $out/vtu.lef
}
