read_liberty $::env(SLOW_LIB)
read_liberty $::env(TYPICAL_LIB)
read_liberty $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# cells that repair must not use, for the layout rules they break
set_dont_use [get_lib_cells $::env(LAYOUT_DONT_USE)]

read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# both modes at the three corners; the SRAMs have their typical view at each
set ::clock_tree_built [expr {[info exists clock_tree_built] && $clock_tree_built}]
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc

# extracted parasitics, where a stage gives them: maximum RC at the slow corner, minimum at the fast one
set corners [list ss_100C_1v60 $::env(SLOW_LIB) max tt_025C_1v80 $::env(TYPICAL_LIB) nom ff_n40C_1v95 $::env(FAST_LIB) min]
if {[info exists spef_dir]} {
    foreach {corner lib rc} $corners {
        read_spef -name $rc $spef_dir/$rc.spef
    }
}
foreach mode {func shift} {
    foreach {corner lib rc} $corners {
        set options [list -mode $mode -liberty [concat [list $lib] $::env(MACRO_LIBS)]]
        if {[info exists spef_dir]} {
            lappend options -spef $rc
        }
        define_scene ${mode}_$corner {*}$options
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
