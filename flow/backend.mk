# layout stages after detailed placement
BACKEND_THREADS := 8

# clock tree
export CTS_MUX_CELL := sky130_fd_sc_hd__mux2_8
export CTS_TRUNK_CELL := sky130_fd_sc_hd__clkbuf_16
export CTS_TRUNK_STEP := 1200
export CTS_ROOT_BUFFER := sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_GATE_FANOUT := 24
export CTS_MAX_SKEW := 0.25

# the plan's local skew on logic-free hops, reported by the clock script
export LOCAL_SKEW_LIMIT := 0.1

# SRAM clock pins and lockup latches this far ahead of their clock's mean arrival get a buffer of their own
export CLOCK_EARLY_LIMIT := 0.10
export CLOCK_BALANCE_CELL := sky130_fd_sc_hd__clkbuf_4

# scan_clk to the three muxes; the delay cell adds about 0.3 ns at the slow corner. Releases 1.2 and 1.5 balance
# the trees' mean arrivals (flow/scan_clock.tcl), release 1.8 the middle of each tree's window of sink arrivals
# (flow/scan_clock_sinks.tcl)
export SCAN_CLOCK_SCRIPT ?= flow/scan_clock.tcl
export SCAN_CLOCK_BALANCE := 0.15
export SCAN_CLOCK_DELAY_CELL := sky130_fd_sc_hd__clkdlybuf4s25_2

# timing repair
export SETUP_MARGIN := 0.05
export HOLD_MARGIN := 0.05

# global route: met1 and met2 lose capacity to pins and rails, met4 to the straps
export ROUTE_LAYER_ADJUSTMENTS := met1 0.45 met2 0.35 met3 0.10 met4 0.10

# antennas; the SRAM views state no gate area on their inputs, so each is given the value of a small gate
export MACRO_ANTENNA_GATE_AREA := 0.06
export ANTENNA_DIODE := sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN := 30

# detailed route
export ROUTE_ITERATIONS := 64

# last repairs on the routed design
export ECO_SETUP_MARGIN := 0.03
export ECO_HOLD_MARGIN := 0.0
export ECO_SLEW_MARGIN := 20
export ECO_CAP_MARGIN := 10
# rounds of slew and load repair on the extracted wires after the first, each with its own detailed route
export ECO_ROUNDS := 4
# buffer for logic that a repair left on a port's net
export PORT_BUFFER_CELL := sky130_fd_sc_hd__buf_2

# fill and extraction
export FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export EXTRACTION_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
