# scan hops between domains: in the functional mode scan_en keeps every scan flop on its functional input, so the
# bit that a lockup latch hands to the next domain's scan input is never sampled there; each hop is bounded to one
# period of the fastest clock and has no hold requirement. The latches exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay 11.904 -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
}
