set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)

# the project's constraints of the mode, with the port budgets taken from the tree of this corner
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $output.raw

# A delay given against a -reference_pin counts from the clock arrival at that register, late for -max and early for
# -min, so that arrival is folded into a plain number. The report is built as a list, since register names hold '$'.
proc arrival {pin clock side} {
    global arrivals
    if {[info exists arrivals($pin,$clock,$side)]} {
        return $arrivals($pin,$clock,$side)
    }
    with_output_to_variable text [list report_arrival [get_pins $pin] -digits 6]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) } $line -> name early late] && $name eq $clock
                && [string is double -strict $early] && [string is double -strict $late]} {
            set arrivals($pin,$clock,$side) [expr {$side eq "-min" ? $early : $late}]
            return $arrivals($pin,$clock,$side)
        }
    }
    error "handoff sdc: no rising arrival of $clock at $pin"
}

# commands of the written file, each on one line
set input [open $output.raw]
set commands {}
set command ""
foreach line [split [read $input] \n] {
    if {[string match "#*" $line]} {
        continue
    }
    append command [string trim [string trimright $line \\]] " "
    if {![string match {*\\} $line]} {
        if {[string trim $command] ne ""} {
            lappend commands [string trim $command]
        }
        set command ""
    }
}
close $input

# object lists from write_sdc, one query for each name, become one query of each kind
proc join_queries {command} {
    set spans [regexp -all -indices -inline {\[list ((?:\[get_\w+ \{[^\}]*\}\] *)+)\]} $command]
    foreach {inner span} [lreverse $spans] {
        set queries [dict create]
        foreach {-> kind name} [regexp -all -inline {\[(get_\w+) \{([^\}]*)\}\]} [string range $command {*}$inner]] {
            dict lappend queries $kind $name
        }
        set joined {}
        dict for {kind names} $queries {
            lappend joined "\[$kind {[join $names]}\]"
        }
        if {[llength $joined] > 1} {
            set joined [list "\[list [join $joined]\]"]
        }
        set command [string replace $command {*}$span [lindex $joined 0]]
    }
    return $command
}

# port delays and port loads are gathered by value, and a delay against a register pin gets that pin's arrival
set delays [dict create]
set environment [dict create]
set kept {}
foreach command $commands {
    set command [join_queries $command]
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)(?: -add_delay)?(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
            $command -> name delay clock side pin ports]} {
        # an input launches that much later than the ideal edge, and an output is captured that much later
        if {$pin ne "" && $name eq "set_input_delay"} {
            set delay [expr {$delay + [arrival $pin $clock $side]}]
        } elseif {$pin ne ""} {
            set delay [expr {$delay - [arrival $pin $clock $side]}]
        }
        dict lappend delays [list $name $clock $side [format %.4f $delay]] {*}$ports
    } elseif {[regexp {^set_input_delay|^set_output_delay|-reference_pin} $command]} {
        error "handoff sdc: port delay of an unknown form: $command"
    } elseif {[regexp {^(set_load|set_driving_cell) (.*) \[get_ports \{([^\}]+)\}\]$} $command -> name options ports]} {
        dict lappend environment "$name $options" {*}$ports
    } else {
        lappend kept $command
    }
}

set file [open $output.part w]
puts $file "# $mode mode at $corner, written by flow/handoff_sdc.tcl from constraints/$mode.sdc on the routed design"
puts $file "# the reasons for each exception are given beside it in the project's constraints"
foreach command $kept {
    if {[regexp {^(set_max_delay|set_false_path|set_min_delay|set_multicycle_path)} $command]} {
        continue
    }
    puts $file $command
}

puts $file ""
puts $file "# port budgets from the mean clock arrival at the registers of this corner"
dict for {key ports} $delays {
    lassign $key name clock side delay
    puts $file "$name $delay -clock \[get_clocks {$clock}\] $side \[get_ports {[join [lsort -dictionary $ports]]}\]"
}

puts $file ""
puts $file "# exceptions"
foreach command $kept {
    if {[regexp {^(set_max_delay|set_false_path|set_min_delay|set_multicycle_path)} $command]} {
        puts $file $command
    }
}

puts $file ""
puts $file "# environment"
dict for {command ports} $environment {
    puts $file "$command \[get_ports {[join [lsort -dictionary $ports]]}\]"
}
close $file

file delete $output.raw
file rename -force $output.part $output
puts "handoff sdc: $mode $corner, [dict size $delays] port delays, [llength $kept] other commands"
