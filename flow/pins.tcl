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

# a grade that takes another's slot copies its signal pins, shape for shape, from that layout's DEF
if {$::env(PIN_SOURCE_DEF) ne ""} {
    set file [open $::env(PIN_SOURCE_DEF)]
    set text [read $file]
    close $file
    set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set tech [[ord::get_db] getTech]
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
