set commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
    set_max_transition current_design set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing set_load set_driving_cell}
set queries {get_ports get_pins get_cells get_clocks get_lib_cells list current_design}

# every command on one line, every object by its full name, every value a number
set faults {}
foreach path $argv {
    set input [open $path]
    set number 0
    foreach line [split [read $input] \n] {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        set where "[file tail $path]:$number"
        set words [regsub -all {\{[^\{\}]*\}} $line NAME]
        foreach name [regexp -all -inline {\{[^\{\}]*\}} $line] {
            if {[regexp {[*?\\]} $name]} {
                lappend faults "$where: pattern $name"
            }
        }
        if {[regexp {[\{\}"\\;]} $words]} {
            lappend faults "$where: quoting beyond one level of braces"
            continue
        }
        foreach {-> query} [regexp -all -inline {\[([^\s\[\]]*)} $words] {
            if {$query ni $queries} {
                lappend faults "$where: query $query"
            }
        }
        set words [string map {\[ " " \] " "} $words]
        if {[lindex $words 0] ni $commands} {
            lappend faults "$where: command [lindex $words 0]"
            continue
        }
        foreach word [lrange $words 1 end] {
            if {!([string is double -strict $word] || [regexp {^-[a-z_]+$} $word] || [regexp {^[A-Za-z_]\w*$} $word] || $word eq "NAME")} {
                lappend faults "$where: word $word"
            }
        }
    }
    close $input
    if {$number < 2} {
        lappend faults "[file tail $path]: empty"
    }
}

if {[llength $faults]} {
    puts "plain sdc: FAIL, [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
    exit 1
}
puts "plain sdc: PASS, [llength $argv] files"
