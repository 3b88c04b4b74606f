# hold repair in every scene; the cells that it adds take the prefix, which the hold-buffer count reads
proc repair_hold {prefix {margin ""}} {
    if {$margin eq ""} {
        set margin $::env(HOLD_MARGIN)
    }
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $margin
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst rename ${prefix}_$added
            incr added
        }
    }
    return $added
}
