set stage_dir $::env(FLOW_DIR)/reconnect

source flow/liberty.tcl
read_db $::env(PEAK_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $stage_dir

# cells, places and signal nets of the start, to show that only connections change
set start_cells [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "reconnect: no instance $name in the database"
    }
    return $inst
}

# the spare cells' connections from the assignment; the global router follows every net whose pins change
global_route -start_incremental
set changed_nets [dict create]
set created 0
set connected 0
set input [open $::env(PEAK_EDITS)]
while {[gets $input line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
            incr created
        }
        connect {
            lassign [lrange $words 1 3] name pin net_name
            set inst [find_inst $block $name]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "reconnect: $name has no pin $pin"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "reconnect: no net $net_name for $name/$pin"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set changed_nets [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            $inst setDoNotTouch $touch
            dict set changed_nets $net_name 1
            incr connected
        }
        rename {
            [find_inst $block [lindex $words 1]] rename [lindex $words 2]
        }
        default {
            error "reconnect: cannot read '$line'"
        }
    }
}
close $input
puts "reconnect: $created nets created, $connected pins connected, [dict size $changed_nets] nets changed"

# no cell is added, removed, moved, turned or given another master
proc check_cells {block start_cells} {
    set count 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            error "reconnect: $name ([lindex $now 0]) was added"
        }
        if {[dict get $start_cells $name] ne $now} {
            error "reconnect: $name changed from [dict get $start_cells $name] to $now"
        }
        incr count
    }
    if {$count != [dict size $start_cells]} {
        error "reconnect: $count cells against [dict size $start_cells] at the start"
    }
    puts "reconnect: $count cells, each of the start's kind, place and orientation"
}
check_cells $block $start_cells

set output [open $stage_dir/changed_nets.txt w]
puts $output [join [lsort [dict keys $changed_nets]] \n]
close $output
write_db $stage_dir/reconnect.odb

# the changed nets are routed again; every other signal net keeps its wires
set rerouted 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
# The router moves wires of other nets to make way, clock nets too, even under dont_touch: 133 nets moved in the
# first trial. Every other signal net is marked special while the changed nets are routed, so that its wires are
# obstacles that stay as they are.
set held {}
foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && ![$net isSpecial]} {
        $net setSpecial
        lappend held $net
    }
}
puts "reconnect: $rerouted nets to route, [llength $held] held"
global_route -end_incremental
# with the other wires held, the last violations may need a second call, which goes on from the wires of the first;
# the router's own cure of antenna violations adds diodes and load gates, so it is left to the antenna stage
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $stage_dir/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -no_timing \
        -skip_antennas
    if {[file size $stage_dir/violations.rpt] == 0} {
        break
    }
}
# violations left between held wires: the held nets whose wires' extent comes within 2 um of one are let go and routed
# again with the changed nets
proc violation_boxes {path micron} {
    set boxes {}
    set input [open $path]
    while {[gets $input line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list [expr {round(($x1 - 2) * $micron)}] [expr {round(($y1 - 2) * $micron)}] \
                [expr {round(($x2 + 2) * $micron)}] [expr {round(($y2 + 2) * $micron)}]]
        }
    }
    close $input
    return $boxes
}
set released {}
if {[file size $stage_dir/violations.rpt] > 0} {
    set boxes [violation_boxes $stage_dir/violations.rpt [$block getDbUnitsPerMicron]]
    foreach net $held {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shape [$wire getBBox]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
                lappend released $net
                break
            }
        }
    }
    foreach net $released {
        $net clearSpecial
        dict set changed_nets [$net getName] 1
    }
    puts "reconnect: [llength $released] held nets let go at the violations left: [lmap net $released {$net getName}]"
    detailed_route -output_drc $stage_dir/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -no_timing \
        -skip_antennas
}
puts "reconnect: [file size $stage_dir/violations.rpt] bytes of routing violations left"
set output [open $stage_dir/changed_nets.txt w]
puts $output [join [lsort [dict keys $changed_nets]] \n]
close $output
foreach net $held {
    $net clearSpecial
}
check_cells $block $start_cells
global_connect
write_db $stage_dir/route.odb
write_def $stage_dir/route.def
