#!/usr/bin/env tclsh

set macro sky130_sram_1kbyte_1rw1r_32x256_8
set out [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "build/kit"}]]

foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# platform folder
file delete -force $out
file mkdir $out
file copy $platform $out/sky130hd

# sram views
file mkdir $out/sram/lef $out/sram/gds $out/sram/lib
file copy $sram/gds/$macro.gds $out/sram/gds/$macro.gds

# The macro LEF has no gate area, so check_antennas passes nets that fail in
# the GDS. Every input pin gets 0.06 um2 so that repair protects it.
set lef {}
set pin ""
set added 0
foreach line [split [read_text $sram/lef/$macro.lef] \n] {
    lappend lef $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lef "      ANTENNAGATEAREA 0.06 ;"
        incr added
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
}
if {$added != 57} { error "expected 57 input pins in $macro.lef, found $added" }
write_text $out/sram/lef/$macro.lef [join $lef \n]

# The lib's 0.04 ns limit on addr0, addr1 and wmask0 stalls repair_design at ss,
# so it is removed and the constraints set the limit.
set lib {}
set bus ""
set removed 0
set source [lindex [glob $sram/lib/${macro}_*.lib] 0]
foreach line [split [read_text $source] \n] {
    if {[regexp {^\s*bus\s*\((\w+)\)} $line -> bus]} {}
    if {$bus in {addr0 addr1 wmask0} && [regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr removed
        continue
    }
    lappend lib $line
}
if {$removed != 3} { error "expected 3 pin limits in [file tail $source], found $removed" }
write_text $out/sram/lib/[file tail $source] [join $lib \n]

puts "kit view written to $out"
