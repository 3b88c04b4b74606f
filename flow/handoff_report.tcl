proc lines {path} {
    set input [open $path]
    set text [read $input]
    close $input
    split [string trimright $text \n] \n
}

# clock rows and the hold-buffer count
set clocks {}
set hold {}
foreach line [lines $::env(CLOCKS)] {
    if {[regexp {^(\S+)\s+(clk_\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)$} $line -> corner clock sinks insertion \
            earliest latest skew result]} {
        lappend clocks [list $corner $clock $sinks $insertion $earliest $latest $skew $result]
    } elseif {[regexp {^\S+\s+hold buffers (\d+) cells, (\S+) um2 of (\S+) um2 standard cells, (\S+)% (.+)$} $line -> \
            cells area total share result]} {
        lappend hold [list $cells $area $total $share $result]
    }
}
if {![llength $clocks] || ![llength $hold]} {
    error "handoff report: no clock or hold-buffer rows in $::env(CLOCKS)"
}
if {[llength [lsort -unique $hold]] != 1} {
    error "handoff report: the corners of $::env(CLOCKS) count different hold buffers"
}

# one slack row a scene, named mode_corner
set scenes {}
foreach line [lines $::env(SLACK)] {
    if {[regexp {^(func|shift)_(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> mode corner setup setup_total hold_slack \
            hold_total]} {
        lappend scenes [list $mode $corner $setup $setup_total $hold_slack $hold_total]
    }
}
if {[llength $scenes] != 6} {
    error "handoff report: [llength $scenes] scenes in $::env(SLACK), expected both modes at three corners"
}

set output [open $::env(OUTPUT) w]
puts $output "Alyssum-SYNC hand-off report"
puts $output "routed design $::env(SOURCE), commit $::env(COMMIT)"
puts $output ""
puts $output "Clock insertion delay and skew, functional mode, extracted parasitics (ns)"
puts $output "insertion is the mean clock arrival at the registers, skew the spread of the arrivals"
puts $output [format "%-13s %-8s %6s %9s %9s %9s %7s  %s" corner clock sinks insertion earliest latest skew result]
foreach row $clocks {
    puts $output [format "%-13s %-8s %6d %9.3f %9.3f %9.3f %7.3f  %s" {*}$row]
}
puts $output ""
puts $output "Hold buffers in the final netlist"
lassign [lindex $hold 0] cells area total share result
puts $output [format "%d cells, %.1f um2 of %.1f um2 of standard cells, %.2f%%: %s" $cells $area $total $share $result]
puts $output ""
puts $output "Worst slack, extracted parasitics (ns)"
puts $output [format "%-6s %-13s %9s %9s %9s %9s  %s" mode corner setup_wns setup_tns hold_wns hold_tns result]
foreach row $scenes {
    lassign $row mode corner setup setup_total hold_slack hold_total
    set result [expr {$setup >= 0 && $hold_slack >= 0 ? "met" : "MISSED"}]
    puts $output [format "%-6s %-13s %9.3f %9.3f %9.3f %9.3f  %s" {*}$row $result]
}
close $output
