set stage_dir $::env(FLOW_DIR)/floorplan

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source flow/liberty.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]

# standard-cell area as it will be placed: the scan swap grows each flip-flop to its scan twin
set scan_twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp)_(\d)$} [$master getName] -> kind drive]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$drive]
        set master $twin
        set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# core: cells over the core less the macros at the planned utilization, about 1.6 wide to 1 high, with room
# for what placement adds
set cell_area [expr {$cell_area * $::env(PLACE_AREA_GROWTH)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {$core_area / $core_height}]

# the south row (two replay macros, the FIFO macro and two channels) sets a least width
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set masters [$inst getName] [$inst getMaster]
    }
}
proc macro_named {masters unit} {
    foreach {name master} $masters {
        if {[string match "$unit.*" $name] || [string match "*.$unit.*" $name]} {
            return [list $name $master]
        }
    }
    error "no macro in $unit"
}
proc size_of {master micron} {
    list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}
lassign [macro_named $masters u_replay_lo] replay_lo replay_master
lassign [macro_named $masters u_replay_hi] replay_hi -
lassign [macro_named $masters u_fifo_lo] fifo_lo table_master
lassign [macro_named $masters u_fifo_hi] fifo_hi -
lassign [macro_named $masters u_pn_table] pn_table -
lassign [macro_named $masters u_drift_table] drift_table -
lassign [size_of $replay_master $micron] replay_width replay_height
lassign [size_of $table_master $micron] table_width table_height
set spacing $::env(MACRO_SPACING)

# the macros set a least width (south row: two replay macros, the FIFO macro, two channels) and a least height
# (a FIFO macro in each east corner with a channel between); a core that misses either grows at the same aspect
set least_width [expr {2 * $replay_width + $table_width + 2 * $spacing}]
set least_height [expr {2 * $table_height + $spacing}]
set scale [expr {max(1.0, $least_width / $core_width, $least_height / $core_height)}]
if {$scale > 1.0} {
    puts [format "floorplan: the planned utilization gives a core of %.1f x %.1f um, too small for the macros; it grows by %.3f" \
        $core_width $core_height $scale]
    set core_width [expr {$core_width * $scale}]
    set core_height [expr {$core_height * $scale}]
}

# the core starts on whole rows and sites; margin and row count put the replay tops and the north edge
# about 0.8 um above a multiple of 6.9 um
set grid $::env(MACRO_TOP_GRID)
set offset $::env(MACRO_TOP_OFFSET)
proc grid_miss {top grid offset} {
    set rest [expr {fmod($top - $offset, $grid)}]
    expr {min($rest, $grid - $rest)}
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set first_row [expr {int(ceil($::env(CORE_MARGIN) / $row_height))}]
set best 1e9
for {set row $first_row} {$row < $first_row + 10} {incr row} {
    set miss [grid_miss [expr {$row * $row_height + $replay_height}] $grid $offset]
    if {$miss < $best - 1e-6} {
        set best $miss
        set margin_y [expr {$row * $row_height}]
    }
}
set rows [expr {round($core_height / $row_height)}]
set best 1e9
set chosen $rows
for {set trial $rows} {$trial <= $rows + 5} {incr trial} {
    set miss [grid_miss [expr {$margin_y + $trial * $row_height}] $grid $offset]
    if {$miss < $best - 1e-6} {
        set best $miss
        set chosen $trial
    }
}
set rows $chosen
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(max($core_area / $core_height, $least_width) / $site_width))}]

# an outline given as a die area and aspect: the core is the die less the margins, with the most rows that put the
# north edge on the macros' grid and keep the die within the area, and the sites that the area leaves for that height
if {$::env(DIE_AREA) ne ""} {
    set die_height [expr {sqrt($::env(DIE_AREA) / $::env(DIE_ASPECT))}]
    set most [expr {int(floor(($die_height - 2 * $margin_y) / $row_height))}]
    set best 1e9
    for {set trial $most} {$trial >= $most - 5} {incr trial -1} {
        set miss [grid_miss [expr {$margin_y + $trial * $row_height}] $grid $offset]
        if {$miss < $best - 1e-6} {
            set best $miss
            set rows $trial
        }
    }
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set sites [expr {int(floor(($::env(DIE_AREA) / $die_height - 2 * $margin_x) / $site_width))}]
}

# a grade that takes another's slot keeps that core, and so its die, macros and pins
if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) width height
    set sites [expr {round($width / $site_width)}]
    set rows [expr {round($height / $row_height)}]
    set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: core %.2f x %.2f um, standard cells %.0f um2 with scan and placement growth, macros %.0f um2" \
    $core_width $core_height $cell_area $macro_area]
puts [format "floorplan: utilization %.1f%% of the core less macros, %.1f%% of the core with macros" \
    [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$::env(DIE_AREA) ne ""} {
    puts [format "floorplan: die %.2f x %.2f um, %.0f um2, %.3f to 1" $die_width $die_height \
        [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
}

source flow/macros.tcl
source flow/pins.tcl

# taps, with rows cut around the macros' halos
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/power.tcl

file mkdir $stage_dir
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
