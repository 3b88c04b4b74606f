read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN_TOP).def
set block [ord::get_db_block]

# the grid's met4 straps become pin shapes beside the met5 ones, so the top can join either layer
foreach name {VPWR VGND} {
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    $bpin setPlacementStatus FIRM
    puts "abstract: $name, $straps met4 straps added to [llength [[lindex [$bterm getBPins] 0] getBoxes]] met5 shapes"
}

# every routing layer is taken whole, since the grid and the signal wires cover the core
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
