set stage_dir $::env(FLOW_DIR)/scan_swap

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/floorplan/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# each flip-flop becomes its muxed-scan twin: D stays functional, SCE joins scan_en, SCD waits for the stitch
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp)_(\d)$} [[$inst getMaster] getName] -> kind drive]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops"

file mkdir $stage_dir
write_db $stage_dir/scan_swap.odb
write_def $stage_dir/scan_swap.def
