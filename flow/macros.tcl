set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set grid_step 0.005

proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

# south edge: replay lo and hi side by side from the west corner, read ports up to the tracker
set replay_lo_x $core_left
set replay_hi_x [expr {$replay_lo_x + $replay_width + $spacing}]

# east corners: FIFO lo with its read port up, FIFO hi mirrored so its read port faces down, the output logic between;
# the north row keeps a band of rows above it, where the buffers of the port-0 pins on the macros' top edges stand
set fifo_x [expr {$core_right - $table_width}]
set fifo_hi_y [expr {$core_top - $table_height - $::env(MACRO_NORTH_BAND)}]

# north edge: the two tables mirrored, read ports down to the scheduler and tracker, centred but kept a channel
# (NORTH_CHANNEL) away from FIFO hi; or, with NORTH_PAIR east, that channel exactly from FIFO hi
set pair_width [expr {2 * $table_width + $spacing}]
set pn_x [expr {($core_left + $core_right - $pair_width) / 2}]
set pn_x [expr {min($pn_x, $fifo_x - $::env(NORTH_CHANNEL) - $pair_width)}]
if {$::env(NORTH_PAIR) eq "east"} {
    set pn_x [expr {$fifo_x - $::env(NORTH_CHANNEL) - $pair_width}]
}
set drift_x [expr {$pn_x + $table_width + $spacing}]

set placements [list \
    $replay_lo $replay_lo_x $core_bottom R0 \
    $replay_hi $replay_hi_x $core_bottom R0 \
    $fifo_lo $fifo_x $core_bottom R0 \
    $fifo_hi $fifo_x $fifo_hi_y MX \
    $pn_table $pn_x $fifo_hi_y MX \
    $drift_table $drift_x $fifo_hi_y MX]
foreach {name x y orientation} $placements {
    set x [on_grid $x $grid_step]
    set y [on_grid $y $grid_step]
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-22s %-4s at %9.3f %9.3f, top edge %9.3f" $name $orientation \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# halos keep cells off the macro edges, where the pins need routing room
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
foreach {name x y orientation} $placements {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# the corners of the macro edges that face the band keep a square free of cells: the overflow that was left after the
# other changes lay in the gcells at these corners, where the wires turn round the macros
set corner [expr {round($::env(MACRO_CORNER_KEEPOUT) * $micron)}]
proc corner_keepout {block box corner xside yside} {
    set x [expr {$xside eq "left" ? [$box xMin] : [$box xMax]}]
    set y [expr {$yside eq "lower" ? [$box yMin] : [$box yMax]}]
    set x0 [expr {$xside eq "left" ? $x - $corner : $x}]
    set x1 [expr {$xside eq "left" ? $x : $x + $corner}]
    set y0 [expr {$yside eq "lower" ? $y - $corner : $y}]
    set y1 [expr {$yside eq "lower" ? $y : $y + $corner}]
    cut_rows_in $block $x0 $y0 $x1 $y1
}
# rows are cut out of the square, so that it holds no cell and needs no tap
proc cut_rows_in {block x0 y0 x1 y1} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$row getSite]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] ox oy
        set count [$row getSiteCount]
        set name [$row getName]
        set orient [$row getOrient]
        set left [expr {max(0, min($count, int(floor(double($x0 - $ox) / $spacing))))}]
        set right_start [expr {max(0, min($count, int(ceil(double($x1 - $ox) / $spacing))))}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $ox $oy $orient HORIZONTAL $left $spacing
        }
        if {$right_start < $count} {
            odb::dbRow_create $block ${name}_e $site [expr {$ox + $right_start * $spacing}] $oy $orient HORIZONTAL \
                [expr {$count - $right_start}] $spacing
        }
    }
}
foreach name [list $pn_table $drift_table $fifo_hi] {
    set box [[$block findInst $name] getBBox]
    foreach xside {left right} {
        corner_keepout $block $box $corner $xside lower
    }
}
foreach name [list $replay_lo $replay_hi $fifo_lo] {
    set box [[$block findInst $name] getBBox]
    foreach xside {left right} {
        corner_keepout $block $box $corner $xside upper
    }
}

# channels between facing macros take buffers only
proc channel {block first second micron} {
    set one [[$block findInst $first] getBBox]
    set two [[$block findInst $second] getBBox]
    set blockage [odb::dbBlockage_create $block [$one xMax] [$one yMin] [$two xMin] [$one yMax]]
    $blockage setSoft
}
channel $block $replay_lo $replay_hi $micron
channel $block $pn_table $drift_table $micron
channel $block $drift_table $fifo_hi $micron

# with SOUTH_POCKET (um), so does the foot of the channel between replay hi and FIFO lo, up to that height: in a
# narrow core the logic placed deep in that channel sends all its wires up through the channel's mouth
if {$::env(SOUTH_POCKET) ne ""} {
    set west [[$block findInst $replay_hi] getBBox]
    set east [[$block findInst $fifo_lo] getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$core yMin] [$east xMin] \
        [expr {[$core yMin] + round($::env(SOUTH_POCKET) * $micron)}]]
    $blockage setSoft
}

# so does the band of rows above the north macros, kept for the buffers and registers of their top-edge pins
foreach name [list $pn_table $drift_table $fifo_hi] {
    set box [[$block findInst $name] getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
    $blockage setSoft
}
