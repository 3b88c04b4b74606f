read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN_TOP).def
set block [ord::get_db_block]

# the layout netlist, with supplies, for the top's LVS
write_verilog -include_pwr_gnd $::env(LAYOUT_NETLIST)

# taps, fill and decap have no signal pin; they are deleted from this session only. The antenna diodes stay, as
# loads: without them the scan clock reached the reference register of the port budgets 6 ps early at ss
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals} {
        continue
    }
    dict incr counts [$master getName]
    odb::dbInst_destroy $inst
}
dict for {name count} $counts {
    puts "netlist: $count $name left out"
}
puts "netlist: [llength [$block getInsts]] cells in the timing netlist"
write_verilog $::env(TIMING_NETLIST)
