# timing summary
proc report_corners {title path} {
    sta::redirect_file_begin $path
    sta::report_line $title
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set slack [sta::worst_slack_scene [sta::find_scene $corner] $delay]
            set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]
            sta::report_line [format "%-3s %-5s worst %8.3f ns tns %10.3f ns" $corner $check \
                [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
        }
    }
    report_design_area
    report_checks -path_delay max -scenes ss -group_path_count 20 -format end
    report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew}
    report_checks -path_delay min -scenes ff -group_path_count 20 -format end
    report_checks -path_delay min -scenes ff -group_path_count 3 -fields {fanout capacitance slew}
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

# electrical repair
# repair_design passes over nets held by case analysis, so the test inputs
# are freed while it runs and scan_en and scan_mode get their buffers. It
# runs on one thread, since the threaded delay update stalls on each small
# edit (over half an hour with eight threads, five minutes with one).
proc repair_electrical {} {
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_thread_count 1
    repair_design -slew_margin 5 -cap_margin 5
    set_thread_count 8
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

