set corner $::env(MODE)_$::env(CORNER)
set view $::env(VIEW)
set library $::env(DESIGN_TOP)_$corner

# the view read back, then the block's ports from its netlist
if {[catch {read_liberty $view} message]} {
    puts "liberty check: $corner FAIL, $view does not read: $message"
    exit 1
}
if {[catch {get_lib_cells $library/$::env(DESIGN_TOP)} cell] || ![llength $cell]} {
    puts "liberty check: $corner FAIL, no cell $::env(DESIGN_TOP) in library $library"
    exit 1
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_liberty $::env(CELL_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# bus groups stand beside their bits in the view, so only scalar and bit pins are compared
set view_pins [dict create]
foreach pin [get_lib_pins $library/$::env(DESIGN_TOP)/*] {
    if {![$pin is_bus]} {
        dict set view_pins [get_name $pin] [get_property $pin direction]
    }
}
set faults {}
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    incr ports
    if {![dict exists $view_pins $name]} {
        lappend faults "$name missing"
    } elseif {[dict get $view_pins $name] ne $direction} {
        lappend faults "$name is [dict get $view_pins $name] in the view, $direction in the netlist"
    }
    dict unset view_pins $name
}
foreach name [dict keys $view_pins] {
    lappend faults "$name is no port of the netlist"
}

if {[llength $faults]} {
    puts "liberty check: $corner FAIL, [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
    exit 1
}
puts "liberty check: $corner PASS, $ports ports"
