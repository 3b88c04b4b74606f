read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(SOURCE_DB)
source flow/clock_nets.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell sky130_fd_sc_hd__clkdlybuf4s50_1
set count 6

# the first flip-flop of the clk_fec tree by name, spare cells aside, gets its clock through a chain of delay cells
set mux [$block findInst u_clk_fec_mux.u_mux]
set flops {}
foreach iterm [clock_sinks [[$mux findITerm X] getNet]] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend flops [[$iterm getInst] getName]
    }
}
if {![llength $flops]} {
    error "late sink: no flip-flop on the clk_fec tree"
}
set name [lindex [lsort $flops] 0]
set pin CLK
lassign [inst_centre [$block findInst $name]] x y
set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$pin] -location $location \
        -buffer_name late_sink -net_name late_sink
}
puts "late sink: $name/$pin of clk_fec behind $count $cell"
write_db $::env(BAD_DB)
