# pins by side, each on the stretch of edge that faces its logic and no macro
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set reach 20
set west_low [expr {[[[$block findInst $replay_lo] getBBox] yMax] / double($micron) + $reach}]
set east_low [expr {[[[$block findInst $fifo_lo] getBBox] yMax] / double($micron) + $reach}]
set east_high [expr {[[[$block findInst $fifo_hi] getBBox] yMin] / double($micron) - $reach}]
# the AHB and descriptor pins stand over the channel between the drift table and FIFO hi, whose south mouth opens
# on the AHB register side and the scheduler; over the north-west region their nets crossed the correlator and
# turned east at the PN table's corner with it
set north_centre [expr {([[[$block findInst $drift_table] getBBox] xMax] + [[[$block findInst $fifo_hi] getBBox] xMin]) \
    / 2.0 / $micron}]
# with NORTH_PINS northwest they stand over the mouth of the north-west region instead, between the core's west
# edge and the PN table, with the bridge and the scheduler beneath them
if {$::env(NORTH_PINS) eq "northwest"} {
    set north_centre [expr {([$core xMin] + [[[$block findInst $pn_table] getBBox] xMin]) / 2.0 / $micron}]
}
set north_low [expr {$north_centre - $::env(NORTH_PIN_SPAN) / 2.0}]
set north_high [expr {$north_centre + $::env(NORTH_PIN_SPAN) / 2.0}]
set south_low [expr {[[[$block findInst $replay_hi] getBBox] xMax] / double($micron) + $reach}]
set south_high [expr {[[[$block findInst $fifo_lo] getBBox] xMin] / double($micron) - $reach}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

set west [port_names {clk_smp rst_smp_n smp_valid smp_data[*]}]
set east [port_names {clk_fec rst_fec_n sym_valid sym_data[*] sym_ready}]
set north [port_names {clk_ahb rst_ahb_n desc_valid desc_data[*] desc_ready ahb_*}]
set south [port_names {scan_clk scan_mode scan_en scan_in[*] scan_out[*]}]

# clk_smp enters at the height of the middle band, so the trunk to the root at the centre of its sinks runs
# straight east instead of down the west edge first
set band_low [expr {[[[$block findInst $replay_lo] getBBox] yMax] / double($micron)}]
set band_high [expr {[[[$block findInst $pn_table] getBBox] yMin] / double($micron)}]
place_pin -pin_name clk_smp -layer $::env(PIN_LAYER_HORIZONTAL) -location [list 0 [expr {($band_low + $band_high) / 2}]] \
    -pin_size {0.3 0.3}
set west [lsearch -all -inline -not -exact $west clk_smp]

set_io_pin_constraint -pin_names $west -region left:[format %.2f $west_low]-[format %.2f [expr {$die_height - $reach}]]
set_io_pin_constraint -pin_names $east -region right:[format %.2f $east_low]-[format %.2f $east_high]
set_io_pin_constraint -pin_names $north -region top:[format %.2f $north_low]-[format %.2f $north_high]
set_io_pin_constraint -pin_names $south -region bottom:[format %.2f $south_low]-[format %.2f $south_high]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# the offset of each source pin: its edge is the nearest edge of the source die; the group on an edge moves along it
# so that its middle meets the middle of the pins that place_pins put on that edge, by a whole track pitch of its
# layer, and within that edge's stretch (regions, um), and across it by the change of the die's size
proc pin_group_shifts {block section text regions} {
    set micron [$block getDbUnitsPerMicron]
    regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> - - source_width source_height
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set groups {}
    foreach statement [split $section ";"] {
        if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET\s} $statement -> name] || [string match "* SPECIAL *" $statement]} {
            continue
        }
        regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y
        set distances [list west $x east [expr {$source_width - $x}] south $y north [expr {$source_height - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict lappend groups $side [list $name $x $y]
    }
    set shifts {}
    dict for {side pins} $groups {
        # the middle of the pins that place_pins put on this edge, and of the source's group
        set placed {}
        set source {}
        foreach pin $pins {
            lassign $pin name x y
            set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
            if {$side in {west east}} {
                lappend placed [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend source $y
            } else {
                lappend placed [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend source $x
            }
        }
        set placed [lsort -integer $placed]
        set source [lsort -integer $source]
        set along [expr {([lindex $placed 0] + [lindex $placed end]) / 2.0 - ([lindex $source 0] + [lindex $source end]) / 2.0}]
        if {$side in {west east}} {
            set coordinates [[$block findTrackGrid [[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)]] getGridY]
        } else {
            set coordinates [[$block findTrackGrid [[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)]] getGridX]
        }
        set pitch [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
        set along [expr {round($along / $pitch) * $pitch}]
        # the group stays within the stretch of edge that faces its logic and no macro
        lassign [dict get $regions $side] low high
        set low [expr {round($low * $micron)}]
        set high [expr {round($high * $micron)}]
        if {[lindex $source 0] + $along < $low} {
            set along [expr {int(ceil(double($low - [lindex $source 0]) / $pitch)) * $pitch}]
        } elseif {[lindex $source end] + $along > $high} {
            set along [expr {int(floor(double($high - [lindex $source end]) / $pitch)) * $pitch}]
        }
        # a group longer than its stretch is spread over the stretch instead, in the same order, each pin on a track
        # at least two tracks from the one before
        set first [lindex $source 0]
        set span [expr {[lindex $source end] - $first}]
        set scale 1.0
        if {$first + $along < $low || $first + $span + $along > $high} {
            set scale [expr {double($high - $low - 2 * [llength $pins] * $pitch) / $span}]
            set along [expr {int(ceil(double($low - $first) / $pitch)) * $pitch}]
        }
        set previous ""
        foreach pin [lsort -integer -index [expr {$side in {west east} ? 2 : 1}] $pins] {
            lassign $pin name x y
            set position [expr {$side in {west east} ? $y : $x}]
            set moved [expr {$first + $along + round(($position - $first) * $scale / $pitch) * $pitch}]
            if {$previous ne "" && $moved < $previous + 2 * $pitch} {
                set moved [expr {$previous + 2 * $pitch}]
            }
            set previous $moved
            set offset [expr {$moved - $position}]
            switch $side {
                west { dict set shifts $name [list 0 $offset] }
                east { dict set shifts $name [list [expr {$width - $source_width}] $offset] }
                south { dict set shifts $name [list $offset 0] }
                north { dict set shifts $name [list $offset [expr {$height - $source_height}]] }
            }
        }
        if {$previous > $high} {
            error "pins: the $side group of [llength $pins] pins does not fit between $low and $high"
        }
        if {$scale < 1.0} {
            puts [format "pins: %d %s pins spread over %.2f um, %.3f of their spacing" [llength $pins] $side \
                [expr {($high - $low) / double($micron)}] $scale]
            continue
        }
        puts [format "pins: %d %s pins moved by %.2f um along the edge" [llength $pins] $side [expr {$along / double($micron)}]]
    }
    return $shifts
}

# a grade that takes another's slot copies its signal pins, shape for shape, from that layout's DEF; with
# PIN_SOURCE_SHIFT each edge's group keeps its shapes and order and moves onto this outline's edge, centred where
# the pins placed by side above stand, by whole routing tracks, and closer together where its stretch is shorter
if {$::env(PIN_SOURCE_DEF) ne ""} {
    set file [open $::env(PIN_SOURCE_DEF)]
    set text [read $file]
    close $file
    set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set tech [[ord::get_db] getTech]
    set shift {}
    if {$::env(PIN_SOURCE_SHIFT) ne ""} {
        set regions [dict create west [list $west_low [expr {$die_height - $reach}]] east [list $east_low $east_high] \
            north [list $north_low $north_high] south [list $south_low $south_high]]
        set shift [pin_group_shifts $block $section $text $regions]
    }
    set copied 0
    foreach statement [split $section ";"] {
        if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET\s} $statement -> name] || [string match "* SPECIAL *" $statement]} {
            continue
        }
        if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> \
                  layer left bottom right top]
            || ![regexp {(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} $statement -> status x y]} {
            error "pins: pin $name of $::env(PIN_SOURCE_DEF) is not one box placed north"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of $::env(PIN_SOURCE_DEF) is not a port of this design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        if {$shift ne ""} {
            lassign [dict get $shift $name] dx dy
            set x [expr {$x + $dx}]
            set y [expr {$y + $dy}]
        }
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] \
            [expr {$x + $right}] [expr {$y + $top}]
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr copied
    }
    set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] \
        {POWER|GROUND}]]
    if {$copied != $signals} {
        error "pins: $copied pins copied from $::env(PIN_SOURCE_DEF), $signals signal ports"
    }
    puts "pins: $copied signal pins copied from $::env(PIN_SOURCE_DEF)"
}
