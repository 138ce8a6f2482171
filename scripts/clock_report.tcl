set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set insertion_limit 3.5
# Skew is the spread of the late arrivals, so the derates count only once.
set skew_limit 0.6

read_db $odb
source flow/corners.tcl
read_sdc constraints/vtu_func.sdc

# Clocks are propagated before estimate_parasitics, which skips the nets of
# ideal clocks and makes the tree read about 2 ns fast.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$spef ne ""} { read_spef -corner ss $spef }

# A net whose extraction leaves its driver apart from its loads is timed on
# pin loads alone, so the arrivals behind it read early.
set split_drivers {}
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section 0
    foreach line [split $annotation \n] {
        if {[string match "Found * partially unannotated drivers." $line]} { set section 1; continue }
        if {[string match "Found *" $line]} { set section 0; continue }
        if {$section && [regexp {^ (\S+)$} $line -> name]} { lappend split_drivers $name }
    }
    if {![regexp {Found \d+ partially unannotated drivers} $annotation]} {
        puts "FAIL the parasitic annotation report has no count of partially unannotated drivers"
        exit 1
    }
}

# arrivals need a timer update
sta::worst_slack_cmd max

# sinks of clk
# macro clock pins by name
set sinks {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -clock clk]] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        set pin [get_pins [$inst getName]/$name]
        dict set sinks [get_full_name $pin] $pin
        incr macro_pins
    }
}
if {[dict size $sinks] == 0 || $macro_pins == 0} {
    puts "FAIL no clock sinks found ([dict size $sinks] pins, $macro_pins macro pins)"
    exit 1
}

# latest rising arrival at ss
proc late_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop} [$path tag] -> corner clock]} continue
        if {$corner ne "ss" || $clock ne "clk"} continue
        set arrival [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    return $latest
}

set latest -1.0
set earliest 1.0e9
set latest_pin ""
set earliest_pin ""
set missing 0
dict for {name pin} $sinks {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
        if {$missing < 5} { puts "no clk arrival at $name" }
        incr missing
        continue
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
    }
}
set skew [expr {$latest - $earliest}]

puts [format "sinks %d (%d macro pins), without an arrival %d" [dict size $sinks] $macro_pins $missing]
puts [format "latest arrival %.3f ns at %s" $latest $latest_pin]
puts [format "earliest arrival %.3f ns at %s" $earliest $earliest_pin]
puts [format "FIGURE clock_insertion_max_ns %.3f" $latest]
puts [format "FIGURE clock_skew_all_sinks_ns %.3f" $skew]

set failed 0
if {[llength $split_drivers]} {
    puts "FAIL [llength $split_drivers] nets extracted without joining driver and loads: [lrange $split_drivers 0 9]"
    set failed 1
}
if {$missing} {
    puts "FAIL $missing clock sinks have no arrival"
    set failed 1
}
if {$latest > $insertion_limit} {
    puts [format "FAIL insertion delay %.3f ns is over %.1f ns" $latest $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.3f ns is over %.1f ns" $skew $skew_limit]
    set failed 1
}
if {$failed} { exit 1 }
puts "CLOCK PASS"
exit 0
