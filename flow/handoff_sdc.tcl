set folder [file dirname $::env(SDC)]
set without_driving_cell [expr {[info exists ::env(WITHOUT_DRIVING_CELL)] && $::env(WITHOUT_DRIVING_CELL)}]
set first 1

# the mode's file with every file that it sources from its own folder written in place
proc inline {path output} {
    global folder without_driving_cell first
    set input [open $path]
    if {!$first} {
        puts $output ""
    }
    set first 0
    puts $output "# [file tail $path]"
    foreach line [split [string trimright [read $input] \n] \n] {
        if {[regexp {^source \$constraints/(\S+)$} $line -> name]} {
            inline [file join $folder $name] $output
            continue
        }
        if {[string match {*$constraints*} $line]} {
            error "handoff sdc: $path sources a file in a way that is not inlined: $line"
        }
        if {$without_driving_cell && [regexp {^\s*set_driving_cell\s} $line]} {
            continue
        }
        puts $output $line
    }
    close $input
}

# written aside and renamed, so that a failed run leaves no file behind
set output [open $::env(OUTPUT).part w]
inline $::env(SDC) $output
close $output
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
