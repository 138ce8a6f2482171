set kit build/kit
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
source flow/common.tcl

# corners
# The macro ships a typical view only, which both corners read. The
# constraints derate it twice as much as the cells.
define_corners ss ff
read_liberty -corner ss $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $kit/sram/lib/*.lib] {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# wire parasitics before extraction
# The layer figures are fitted to the extraction of a routed database, with
# the max rules at ss and the min rules at ff, so that coupling to neighbours
# is included. Global route repair reads them with the kit's vias.
set_layer_rc -corner ss -layer li1 -capacitance 1.60e-04 -resistance 9.54e-02
set_layer_rc -corner ss -layer met1 -capacitance 1.79e-04 -resistance 1.55e-03
set_layer_rc -corner ss -layer met2 -capacitance 1.73e-04 -resistance 1.55e-03
set_layer_rc -corner ss -layer met3 -capacitance 2.17e-04 -resistance 2.11e-04
set_layer_rc -corner ss -layer met4 -capacitance 1.82e-04 -resistance 1.73e-04
set_layer_rc -corner ss -layer met5 -capacitance 1.70e-04 -resistance 2.28e-05
set_layer_rc -corner ff -layer li1 -capacitance 1.37e-04 -resistance 5.36e-02
set_layer_rc -corner ff -layer met1 -capacitance 1.56e-04 -resistance 8.60e-04
set_layer_rc -corner ff -layer met2 -capacitance 1.41e-04 -resistance 8.60e-04
set_layer_rc -corner ff -layer met3 -capacitance 1.85e-04 -resistance 1.07e-04
set_layer_rc -corner ff -layer met4 -capacitance 1.56e-04 -resistance 7.00e-05
set_layer_rc -corner ff -layer met5 -capacitance 1.46e-04 -resistance 1.35e-05
foreach corner {ss ff} {
    set_layer_rc -corner $corner -via mcon -resistance 9.249e-03
    set_layer_rc -corner $corner -via via -resistance 4.5e-03
    set_layer_rc -corner $corner -via via2 -resistance 3.369e-03
    set_layer_rc -corner $corner -via via3 -resistance 3.766e-04
    set_layer_rc -corner $corner -via via4 -resistance 5.8e-06
}

# Steiner estimates have neither the router's vias nor its detours, so their
# figures stand above every layer's. The layer lists give the via stacks.
foreach corner {ss ff} {
    set_wire_rc -corner $corner -signal -layers {met1 met2 met3 met4}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
}
set_wire_rc -corner ss -clock -resistance 3.25e-04 -capacitance 2.33e-04
set_wire_rc -corner ff -clock -resistance 1.81e-04 -capacitance 1.95e-04
proc signal_wire_rc {scale} {
    foreach {corner resistance capacitance} {ss 1.49e-03 2.02e-04 ff 9.21e-04 1.65e-04} {
        set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $scale}] \
            -capacitance [expr {$capacitance * $scale}]
    }
}
signal_wire_rc 1

# The kit's probe cells carry metal on every layer and the low-power cells
# need a second supply.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# extracted parasitics
proc extract_corners {prefix} {
    foreach {corner deck} {ss max ff min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$deck.calibre
        write_spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
