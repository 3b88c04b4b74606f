# Spare cells for later metal-only fixes, sourced by detail_place.tcl ahead of legalization when SPARE_CELLS is set.
#
# A group is one tie cell, the logic cells of SPARE_CELLS and SPARE_FLOPS flip-flops. Groups stand on a grid of
# SPARE_PITCH um over the core where placed logic lies (at least SPARE_NEIGHBOURS cells within half a pitch), one
# more at the middle of the standard cells of each unit in SPARE_UNITS, and one among the flip-flops of clk_fec or
# clk_ahb wherever a square of a pitch holds SPARE_DOMAIN_FLOPS of them. Every input is tied low through the
# group's tie cell and every output is left open. The flip-flops are non-scan cells of the group's domain (the
# domain of most of a unit's flip-flops for a unit's group, else the domain with most flip-flops within a pitch),
# on that domain's clock net before the tree, so that the tree reaches them; no chain and no lockup latch changes.
# Names start with spare_<domain>_g<number>_, which the spare-cell list reads back.

source flow/clock_domain.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $micron)}]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set logic_masters {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    lappend logic_masters $master
}
if {$tie_master eq "NULL" || $flop_master eq "NULL"} {
    error "spares: no cell $::env(SPARE_TIE) or $::env(SPARE_FLOP)"
}

# placed standard cells and flip-flops with their domains, in buckets of a pitch
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc bucket_of {x y pitch} {
    return [expr {$x / $pitch}],[expr {$y / $pitch}]
}
set cells {}
set flops {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    incr cell_count
    lassign [centre $inst] x y
    dict lappend cells [bucket_of $x $y $pitch] [list $x $y]
    if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        dict lappend flops [bucket_of $x $y $pitch] [list $x $y [domain_of $inst] $inst]
    }
}
proc near {buckets x y reach pitch} {
    set found {}
    lassign [split [bucket_of $x $y $pitch] ,] bx by
    set span [expr {int(ceil(double($reach) / $pitch))}]
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
        for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
            if {![dict exists $buckets $i,$j]} {
                continue
            }
            foreach item [dict get $buckets $i,$j] {
                if {abs([lindex $item 0] - $x) <= $reach && abs([lindex $item 1] - $y) <= $reach} {
                    lappend found $item
                }
            }
        }
    }
    return $found
}

# each domain's clock net ahead of the tree: the net from its clock mux that reaches the most flip-flops directly
set clock_net {}
foreach domain {clk_smp clk_fec clk_ahb} {
    set counts {}
    foreach {bucket items} $flops {
        foreach item $items {
            if {[lindex $item 2] ne $domain} {
                continue
            }
            set net [[[lindex $item 3] findITerm CLK] getNet]
            set driver [driver_of $net]
            if {$driver ne "NULL" && [regexp {u_clk_(smp|fec|ahb)_mux} [[$driver getInst] getName]]} {
                dict incr counts [$net getName]
            }
        }
    }
    if {![dict size $counts]} {
        error "spares: no flip-flop of $domain hangs on its clock mux"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict set clock_net $domain [$block findNet $best]
}

# group places: the grid where logic lies, then each unit's middle
set core [$block getCoreArea]
set places {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        if {[llength [near $cells $x $y [expr {$pitch / 2}] $pitch]] >= $::env(SPARE_NEIGHBOURS)} {
            lappend places [list $x $y grid {}]
        }
    }
}
# where changes land (flip-flops that match SPARE_FOCUS) groups stand at the middle of each square of
# SPARE_FOCUS_PITCH that holds SPARE_FOCUS_FLOPS of them, and replace the grid places within half a grid pitch
if {[info exists ::env(SPARE_FOCUS)] && $::env(SPARE_FOCUS) ne ""} {
    set focus_pitch [expr {round($::env(SPARE_FOCUS_PITCH) * $micron)}]
    set focus_flops {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pattern $::env(SPARE_FOCUS) {
            if {[string match $pattern [$inst getName]]} {
                lassign [centre $inst] x y
                dict lappend focus_flops [bucket_of $x $y $focus_pitch] [list $x $y]
                break
            }
        }
    }
    set focus_places {}
    foreach {bucket points} $focus_flops {
        if {[llength $points] < $::env(SPARE_FOCUS_FLOPS)} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set count [llength $points]
        lappend focus_places [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] focus {}]
    }
    set kept {}
    foreach place $places {
        set replaced 0
        foreach focus $focus_places {
            if {abs([lindex $focus 0] - [lindex $place 0]) <= $pitch / 2
                && abs([lindex $focus 1] - [lindex $place 1]) <= $pitch / 2} {
                set replaced 1
                break
            }
        }
        if {!$replaced} {
            lappend kept $place
        }
    }
    puts [format "spares: %d focus groups, %d grid places replaced" [llength $focus_places] \
        [expr {[llength $places] - [llength $kept]}]]
    set places [concat $kept $focus_places]
}

# a unit's group takes the domain of most of the unit's own flip-flops
foreach unit $::env(SPARE_UNITS) {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            dict incr domains [domain_of $inst]
        }
    }
    if {!$count} {
        error "spares: unit $unit has no standard cell"
    }
    set domain [expr {[dict size $domains] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0] : {}}]
    lappend places [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $unit $domain]
}
# the smaller domains get a group of their own in each square of a pitch that holds SPARE_DOMAIN_FLOPS of their
# flip-flops, at those flip-flops' middle, so that a fix in their logic finds a spare flip-flop of its clock nearby
foreach domain {clk_fec clk_ahb} {
    foreach {bucket items} $flops {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach item $items {
            if {[lindex $item 2] eq $domain} {
                set sum_x [expr {$sum_x + [lindex $item 0]}]
                set sum_y [expr {$sum_y + [lindex $item 1]}]
                incr count
            }
        }
        if {$count >= $::env(SPARE_DOMAIN_FLOPS)} {
            lappend places [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $domain $domain]
        }
    }
}

# the groups, each cell beside the one before along its row, left to legalization
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added 0
set per_domain {}
set group 0
foreach place $places {
    lassign $place x y reason domain
    if {$domain eq ""} {
        set domains {}
        foreach item [near $flops $x $y $pitch $pitch] {
            dict incr domains [lindex $item 2]
        }
        set domain clk_smp
        if {[dict size $domains]} {
            set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
        }
    }
    set prefix [format "spare_%s_g%02d_" $domain $group]
    set low [odb::dbNet_create $block ${prefix}lo]
    set tie [odb::dbInst_create $block $tie_master ${prefix}tie]
    [$tie findITerm LO] connect $low
    set members [list $tie]
    set index 0
    foreach master $logic_masters {
        set kind [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
        set inst [odb::dbInst_create $block $master ${prefix}${kind}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend members $inst
        incr index
    }
    for {set k 0} {$k < $::env(SPARE_FLOPS)} {incr k} {
        set inst [odb::dbInst_create $block $flop_master ${prefix}ff_$k]
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [dict get $clock_net $domain]
        lappend members $inst
        dict incr per_domain $domain
    }
    # two rows of the group around the place
    set left [expr {$x - 12 * $micron}]
    set row_x [list $left $left]
    set row_y [list [expr {$y - $site_height}] $y]
    set index 0
    foreach inst $members {
        set row [expr {$index % 2}]
        $inst setLocation [lindex $row_x $row] [lindex $row_y $row]
        $inst setPlacementStatus PLACED
        lset row_x $row [expr {[lindex $row_x $row] + [[$inst getMaster] getWidth]}]
        incr index
    }
    # repair leaves the tie and logic cells as they are; the tree builder must reach the flip-flops, so they stay free
    foreach inst $members {
        if {[$inst getMaster] ne $flop_master} {
            $inst setDoNotTouch 1
        }
    }
    incr added [llength $members]
    incr group
}
global_connect
puts [format "spares: %d groups, %d cells (%.2f%% of %d placed cells), flip-flops by domain: %s" \
    $group $added [expr {100.0 * $added / $cell_count}] $cell_count $per_domain]
