read_db $::env(SCAN_DATABASE)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set stitch_lengths $::env(STITCH_LENGTHS)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "scan chains: $message"
}

# shift mode and scan clock from the constraints
set shift_values {}
set scan_clock {}
set case_pattern {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]}
set clock_pattern {^\s*create_clock\s+-name\s+\w+\s+-period\s+([0-9.]+)\s+\[get_ports\s+(\w+)\]}
foreach file $::env(SCAN_CONSTRAINTS) {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp $case_pattern $line -> value port]} {
            dict set shift_values $port $value
        }
        if {[regexp $clock_pattern $line -> period port]} {
            set scan_clock [list $period $port]
        }
    }
    close $handle
}
if {![dict exists $shift_values scan_mode] || ![dict exists $shift_values scan_en] || $scan_clock eq ""} {
    fail "no scan_mode, scan_en or scan clock in $::env(SCAN_CONSTRAINTS)"
}

# names as in the Verilog netlist, without the database's escapes
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock domain of a clock net: back through the tree, buffers and gates to the clock mux, then from the mux's
# functional input to its clock port
proc domain_of {net} {
    set start [$net getId]
    if {[info exists ::domains($start)]} {
        return $::domains($start)
    }
    set domain none
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {^u_clk_(\w+)_mux\.} [$inst getName] -> mux]} {
            set functional [[$inst findITerm A0] getNet]
            while {$functional ne "NULL" && [llength [$functional getBTerms]] == 0} {
                set buffer [driver_of $functional]
                if {$buffer eq "NULL" || [[$buffer getInst] findITerm A] eq "NULL"} {
                    set functional NULL
                    break
                }
                set functional [[[$buffer getInst] findITerm A] getNet]
            }
            if {$functional ne "NULL" && [[lindex [$functional getBTerms] 0] getName] eq "clk_$mux"} {
                set domain clk_$mux
            }
            break
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    set ::domains($start) $domain
    return $domain
}

# the scan inputs, lockup latches and scan_out ports that a net reaches through buffers and inverters
set buffer_cells {__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$}
set inverter_cells {__(inv|clkinv|clkinvlp|bufinv)_\d+$}

proc scan_targets {net} {
    set targets {}
    set pending [list [list $net 0 0]]
    array set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted buffers
        if {[info exists seen([$net getId])]} {
            continue
        }
        set seen([$net getId]) 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $inverted $buffers]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match *__sdf* $master]} {
                lappend targets [list flop $inst $inverted $buffers]
            } elseif {$pin eq "D" && [string match *__dlx* $master]} {
                lappend targets [list lockup $inst $inverted $buffers]
            } elseif {$pin eq "A" && [regexp $::buffer_cells $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $inverted [expr {$buffers + 1}]]
                }
            } elseif {$pin eq "A" && [regexp $::inverter_cells $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {!$inverted}] [expr {$buffers + 1}]]
                }
            }
        }
    }
    return $targets
}

# trace each chain from its scan_in port to its scan_out port
array set on_chain {}
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set cells {}
    set lockups {}
    set inverters {}
    set buffers 0
    set inverted 0
    set ending ""
    set last "scan_in\[$chain\]"
    while {$net ne "NULL"} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set names [lmap target $targets {
                expr {[lindex $target 0] eq "port" ? [lindex $target 1] : [plain [[lindex $target 1] getName]]}
            }]
            if {[llength $targets] == 0} {
                fail "chain $chain: [plain $last] reaches no scan input after [llength $cells] flops"
            } else {
                fail "chain $chain: [plain $last] reaches [llength $targets] scan inputs\
                      ([join [lrange $names 0 3] {, }]) after [llength $cells] flops"
            }
            break
        }
        lassign [lindex $targets 0] kind object stage_inverted stage_buffers
        incr buffers $stage_buffers
        if {$stage_inverted} {
            set inverted [expr {!$inverted}]
            lappend inverters [llength $cells]
        }
        if {$kind eq "port"} {
            set ending $object
            break
        }
        set name [plain [$object getName]]
        if {[info exists on_chain($name)]} {
            fail "chain $chain: $name is reached twice"
            break
        }
        set on_chain($name) $chain
        if {$kind eq "flop"} {
            lappend cells [list $name [domain_of [[$object findITerm CLK] getNet]]]
        } else {
            lappend lockups [list $name [llength $cells] [domain_of [[$object findITerm GATE_N] getNet]]]
        }
        set last [$object getName]
        set net [[$object findITerm Q] getNet]
    }
    if {$ending ne "scan_out\[$chain\]"} {
        fail "chain $chain: traced from scan_in\[$chain\] through [llength $cells] flops to\
              [expr {$ending eq "" ? "no scan_out port" : $ending}]"
    }

    # domains, hops and lockup latches
    set length [llength $cells]
    if {$length != [lindex $stitch_lengths $chain]} {
        fail "chain $chain: $length flops, the stitch made [lindex $stitch_lengths $chain]"
    }
    foreach cell $cells {
        if {[lindex $cell 1] eq "none"} {
            fail "chain $chain: [lindex $cell 0] has a clock from no clock mux"
        }
    }
    for {set position 1} {$position < $length} {incr position} {
        set from [lindex $cells [expr {$position - 1}] 1]
        set to [lindex $cells $position 1]
        set latch [lsearch -inline -exact -integer -index 1 $lockups $position]
        if {$from ne $to && $latch eq ""} {
            fail "chain $chain: $from to $to after flop $position without a lockup latch"
        }
        if {$latch ne "" && [lindex $latch 2] ne $from} {
            fail "chain $chain: [lindex $latch 0] after flop $position is clocked by [lindex $latch 2], not $from"
        }
    }
    lappend traced [dict create chain $chain cells $cells lockups $lockups inverters $inverters buffers $buffers \
        inverted $inverted]
}

# every scan flop on a chain
set unchained {}
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]] && ![info exists on_chain([plain [$inst getName]])]} {
        lappend unchained [plain [$inst getName]]
    }
}
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops on no chain ([join [lrange $unchained 0 3] {, }])"
}
if {[llength $stitch_lengths] != $chains} {
    fail "the stitch reports [llength $stitch_lengths] chains, $chains expected"
}
if {[llength $failures]} {
    puts "scan chains: FAIL, [llength $failures] [expr {[llength $failures] == 1 ? "fault" : "faults"}] in\
        $::env(SCAN_DATABASE)"
    exit 1
}

# domain runs of a chain, as first and last flop
proc domain_runs {cells} {
    set runs {}
    set position 0
    foreach cell $cells {
        incr position
        set domain [lindex $cell 1]
        if {[llength $runs] && [lindex $runs end 0] eq $domain} {
            lset runs end 2 $position
        } else {
            lappend runs [list $domain $position $position]
        }
    }
    return $runs
}

# description for test generation
set source $::env(SCAN_DATABASE)
lassign $scan_clock clock_period clock_port
set json [open $::env(SCAN_DESCRIPTION) w]
puts $json "\{"
puts $json "  \"generator\": \"flow/scan_chains.tcl\","
puts $json "  \"design\": [json_string [$block getName]],"
puts $json "  \"source\": [json_string $source],"
set scan_mode [dict get $shift_values scan_mode]
set scan_enable [dict get $shift_values scan_en]
puts $json "  \"shift\": \{\"scan_mode\": $scan_mode, \"scan_en\": $scan_enable, \"clock\": [json_string $clock_port],\
    \"period_ns\": $clock_period\},"
puts $json "  \"chains\": \["
set chain_count 0
foreach chain $traced {
    set index [dict get $chain chain]
    set cells [dict get $chain cells]
    puts $json "    \{"
    puts $json "      \"index\": $index,"
    puts $json "      \"scan_in\": \"scan_in\[$index\]\","
    puts $json "      \"scan_out\": \"scan_out\[$index\]\","
    puts $json "      \"length\": [llength $cells],"
    puts $json "      \"inversion\": [expr {[dict get $chain inverted] ? "true" : "false"}],"
    set counts {}
    foreach cell $cells {
        dict incr counts [lindex $cell 1]
    }
    puts $json "      \"domains\": \{[join [lmap {domain count} $counts {expr {"\"$domain\": $count"}}] {, }]\},"
    puts $json "      \"lockups\": \[[join [lmap lockup [dict get $chain lockups] {
        lassign $lockup name after domain
        expr {"\{\"name\": [json_string $name], \"after\": $after, \"clock\": \"$domain\"\}"}
    }] {, }]\],"
    puts $json "      \"buffers\": [dict get $chain buffers],"
    puts $json "      \"inverting_stages_after\": \[[join [dict get $chain inverters] {, }]\],"
    puts $json "      \"cells\": \["
    set lines [lmap cell $cells {
        expr {"        \{\"name\": [json_string [lindex $cell 0]], \"clock\": \"[lindex $cell 1]\"\}"}
    }]
    puts $json [join $lines ",\n"]
    puts $json "      \]"
    puts $json "    \}[expr {[incr chain_count] < [llength $traced] ? "," : ""}]"
}
puts $json "  \]"
puts $json "\}"
close $json

# summary for the reader
set summary [open $::env(SCAN_SUMMARY) w]
puts $summary "Scan chains of [$block getName] in $source, written by flow/scan_chains.tcl"
puts $summary ""
puts $summary "Shift: scan_mode $scan_mode, scan_en $scan_enable, $clock_port at $clock_period ns into every\
    clock tree."
puts $summary "Lengths count scan flip-flops from scan_in. A lockup latch after flop n holds flop n's bit for the\
    next domain."
puts $summary ""
puts $summary [format "%-6s %-12s %-12s %7s %8s %10s  %s" chain "scan in" "scan out" length lockups inversion \
    "domains (flops)"]
set total 0
set lockup_total 0
foreach chain $traced {
    set index [dict get $chain chain]
    set cells [dict get $chain cells]
    set runs [lmap run [domain_runs $cells] {
        lassign $run domain first last
        expr {"$domain $first-$last"}
    }]
    puts $summary [format "%-6s %-12s %-12s %7d %8d %10s  %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
        [llength $cells] [llength [dict get $chain lockups]] [expr {[dict get $chain inverted] ? "inverted" : "none"}] \
        [join $runs {, }]]
    incr total [llength $cells]
    incr lockup_total [llength [dict get $chain lockups]]
}
set lengths [lmap chain $traced { llength [dict get $chain cells] }]
puts $summary ""
puts $summary "$total scan flip-flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], $lockup_total lockup latches."
foreach chain $traced {
    foreach lockup [dict get $chain lockups] {
        lassign $lockup name after domain
        set cells [dict get $chain cells]
        puts $summary "Chain [dict get $chain chain]: $name after flop $after, $domain to\
            [lindex $cells $after 1], gated by $domain."
    }
}
close $summary

puts "scan chains: PASS, $chains chains, $total flops, $lockup_total lockup latches, lengths [join $lengths { }]"
