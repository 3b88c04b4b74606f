# clock domain of a register: follow its clock back through buffers and gates to the clock mux of its tree
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc domain_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[regexp {u_clk_(smp|fec|ahb)_mux} [$inst getName] -> domain]} {
            return clk_$domain
        }
        set next NULL
        foreach pin {CLK A A0} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return none
        }
        set net $next
    }
    return none
}
