set failures 0

proc fail {message} {
    incr ::failures
    puts "flow check: FAIL $message"
}

source flow/liberty.tcl
read_db $::env(CHECK_DB)

# every name in the constraints matches an object
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set objects [unchecked_COMMAND {*}$args]
        if {[llength $objects] == 0 && [lsearch -exact $args -quiet] < 0} {
            fail "COMMAND $args matches nothing"
        }
        return $objects
    }]
}

foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename unchecked_$command $command
}

# endpoints without a constraint in this mode, for the merge across modes
check_setup -verbose -unconstrained_endpoints > $::env(CHECK_ENDPOINTS)

# macros fixed, inside the core, on the grid, in a legal orientation, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is [$inst getOrient]"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [[lindex $macros $first] getBBox]
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# every supply pin on a supply net, and every supply net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr unconnected
            if {$unconnected <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected > 5} {
    fail "[expr {$unconnected - 5}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply net [$net getName]: $message"
    }
}

puts "flow check: $::env(CHECK_MODE) done, $failures failures"
if {$failures > 0} {
    exit 1
}
