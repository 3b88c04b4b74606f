read_db $::env(CHECK_SOURCE_DB)

set block [ord::get_db_block]
set chain $::env(CUT_CHAIN)

# walk back from scan_out to the scan flops of the chain
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set flops {}
set net [$block findNet "scan_out\[$chain\]"]
while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdf* $master]} {
        lappend flops $inst
        set back SCD
    } elseif {[string match *__dlx* $master]} {
        set back D
    } else {
        set back A
    }
    set input [$inst findITerm $back]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
}
if {[llength $flops] < 2} {
    error "cut database: chain $chain has [llength $flops] flops"
}

# the middle flop's scan input is taken off the chain
set middle [lindex $flops [expr {[llength $flops] / 2}]]
[$middle findITerm SCD] disconnect
puts "cut database: chain $chain cut at [$middle getName], flop [expr {[llength $flops] - [llength $flops] / 2}] of\
    [llength $flops]"
write_db $::env(CHECK_DB)
