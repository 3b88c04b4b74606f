lassign $argv reference
set logs [lrange $argv 1 end]

# the block's own figures, one row a scene named mode_corner
set input [open $reference]
set rows [dict create]
set faults {}
foreach line [split [read $input] \n] {
    if {[regexp {^\s*$} $line] || [regexp {^scene\s+setup_wns\s+setup_tns\s+hold_wns\s+hold_tns$} $line]} {
        continue
    }
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> scene setup setup_total hold hold_total]
            && [string is double -strict $setup] && [string is double -strict $hold]} {
        dict set rows $scene [list $setup $hold]
    } else {
        lappend faults "unparsed line in [file tail $reference]: $line"
    }
}
close $input

# setup may differ by 2% of the shortest clock period of the mode, hold by 5 ps
set hold_tolerance 0.005
set table {}
foreach log $logs {
    set input [open $log]
    set verdicts [regexp -all -inline -line {^handoff timing: .*$} [read $input]]
    close $input
    if {[llength $verdicts] != 1
            || ![regexp {^handoff timing: (\S+) (\S+) setup (\S+) hold (\S+) period (\S+)$} [lindex $verdicts 0] -> mode corner \
                setup hold period]
            || ![string is double -strict $setup] || ![string is double -strict $hold] || ![string is double -strict $period]} {
        lappend faults "no figures in [file tail $log]"
        continue
    }
    if {![dict exists $rows ${mode}_$corner]} {
        lappend faults "no reference for ${mode}_$corner"
        continue
    }
    lassign [dict get $rows ${mode}_$corner] reference_setup reference_hold
    set setup_tolerance [expr {0.02 * $period}]
    set result PASS
    if {abs($setup - $reference_setup) > $setup_tolerance + 1e-9} {
        set result FAIL
        lappend faults "${mode}_$corner setup [format %.3f $setup] against [format %.3f $reference_setup]"
    }
    if {abs($hold - $reference_hold) > $hold_tolerance + 1e-9} {
        set result FAIL
        lappend faults "${mode}_$corner hold [format %.3f $hold] against [format %.3f $reference_hold]"
    }
    lappend table [format "%-6s %-13s %8.3f %8.3f %6.3f %8.3f %8.3f %6.3f  %s" $mode $corner $setup $reference_setup \
        $setup_tolerance $hold $reference_hold $hold_tolerance $result]
}
if {![llength $logs]} {
    lappend faults "no timing logs"
}

puts [format "%-6s %-13s %8s %8s %6s %8s %8s %6s  %s" mode corner setup ref_setup within hold ref_hold within result]
puts [join $table \n]
if {[llength $faults]} {
    puts "handoff check: FAIL, [join $faults {; }]"
    exit 1
}
puts "handoff check: PASS, [llength $logs] scenes"
