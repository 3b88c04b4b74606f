source flow/liberty.tcl
read_db $::env(CHECK_SOURCE_DB)

# one macro laid over another, turned a quarter, and one cell's ground pin taken off its net
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set moved [lindex $macros 0]
set target [[lindex $macros 1] getBBox]
$moved setPlacementStatus PLACED
$moved setOrient R90
$moved setLocation [expr {[$target xMin] + 20000}] [expr {[$target yMin] + 20000}]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__dfxtp_1" && ![string match "*sdfxtp*" [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
            $iterm disconnect
            break
        }
    }
    break
}

write_db $::env(CHECK_DB)
