proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc passes_clock {master} {
    regexp {__(sdlclkp|dlclkp|clkbuf|buf|clkinv|inv|clkdlybuf|dlygate|mux2)} [$master getName]
}

# sequential sinks behind a clock net, through gates, buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [passes_clock [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
                continue
            }
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sink_centre {block net} {
    set sum_x 0.0
    set sum_y 0.0
    set sinks [clock_sinks $net]
    foreach iterm $sinks {
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
}

# buffers between the scan_clk port and the clock muxes
proc scan_clock_buffers {block} {
    set buffers {}
    set todo [list [[$block findBTerm scan_clk] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
                continue
            }
            lappend buffers [$inst getName]
            lappend todo [[$inst findITerm X] getNet]
        }
    }
    return $buffers
}

# halves a set of sinks across its longer side until each part holds at most size
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [inst_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks x $xs y $ys {
        lappend keyed [list [expr {$index ? $y : $x}] $iterm]
    }
    set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set half [expr {[llength $ordered] / 2}]
    concat [split_sinks [lrange $ordered 0 $half-1] $size] [split_sinks [lrange $ordered $half end] $size]
}

# a clock gate with many sinks gets a copy for each local group of them, placed at the group's centre, so that
# the gate drives its registers as a leaf of the tree and its branch is as deep as the ungated ones
proc split_clock_gates {block size} {
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
        set groups [split_sinks $sinks $size]
        for {set group 1} {$group < [llength $groups]} {incr group} {
            set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$group]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block [$net getName]_copy$group]
            [$copy findITerm GCLK] connect $copy_net
            set sum_x 0
            set sum_y 0
            foreach iterm [lindex $groups $group] {
                $iterm disconnect
                $iterm connect $copy_net
                lassign [inst_centre [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength [lindex $groups $group]]
            $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $copy setPlacementStatus PLACED
            incr copies
        }
        set sum_x 0
        set sum_y 0
        foreach iterm [lindex $groups 0] {
            lassign [inst_centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength [lindex $groups 0]]
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    global_connect
    return $copies
}
