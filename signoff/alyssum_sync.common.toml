# what every configuration of the block shares: macros, inserted scan, allowed cells and inputs, crossings, the
# reset's port budget and the SRAM pins' slew

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches between scan flops of different clock domains, one at each domain hop of a chain"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "accesses are 32 bits wide, so the byte address bits are ignored, and the slave treats SEQ and NONSEQ alike"

# rst_ahb_n has no entry: in func it is a clk_ahb input with the bus input delay, released after a clk_ahb edge,
# and its paths to the clk_ahb registers that it clears are timed for recovery and removal
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n"]
to = ["u_rst_smp_sync.stage1", "u_rst_smp_sync.stage2"]
reason = "clk_smp reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fec_n"]
to = ["u_rst_fec_sync.stage1", "u_rst_fec_sync.stage2"]
reason = "clk_fec reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_bus_side.request", "u_ahb_regs.u_register_side.acknowledge", "u_ahb_regs.u_register_side.registers_ready", "u_sym_fifo.commit_even_gray", "u_sym_fifo.commit_odd_gray", "u_sym_fifo.u_handshake.beat", "u_sym_fifo.u_handshake.echo", "u_sym_fifo.u_handshake.hold", "u_sym_fifo.u_read.delivered_gray", "u_sym_fifo.u_read.u_handshake.beat", "u_sym_fifo.u_read.u_handshake.echo", "u_sym_fifo.u_read.u_handshake.hold"]
reason = "the bridge's four-phase request, acknowledge and ready levels, the output FIFO's Gray pointers (even and odd commit counts, delivered words) and its flush handshake levels, each bit into a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_bus_side.held_address", "u_ahb_regs.u_bus_side.held_write", "u_ahb_regs.u_bus_side.held_write_data"]
to = ["u_ahb_regs.u_register_side.command_address", "u_ahb_regs.u_register_side.command_write", "u_ahb_regs.u_register_side.command_data"]
reason = "held by the bus side from before the request level rises until the acknowledge returns, and taken on clk_smp only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_register_side.held_read_data"]
to = ["u_ahb_regs.u_bus_side.ahb_hrdata"]
reason = "held on clk_smp from before the acknowledge level rises, and taken on clk_ahb only when the synchronized acknowledge is seen"

# rst_ahb_n is the bus's HRESETn, released after a clk_ahb edge, and takes the AHB-Lite input budget
[[timing.port]]
name = ["rst_ahb_n"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.macro_pin]]
name = ["u_replay_lo.u_sram/addr0*", "u_replay_lo.u_sram/addr1*", "u_replay_lo.u_sram/wmask0*", "u_replay_hi.u_sram/addr0*", "u_replay_hi.u_sram/addr1*", "u_replay_hi.u_sram/wmask0*", "u_pn_table.u_sram/addr0*", "u_pn_table.u_sram/addr1*", "u_pn_table.u_sram/wmask0*", "u_drift_table.u_sram/addr0*", "u_drift_table.u_sram/addr1*", "u_drift_table.u_sram/wmask0*", "u_sym_fifo.u_fifo_lo.u_sram/addr0*", "u_sym_fifo.u_fifo_lo.u_sram/addr1*", "u_sym_fifo.u_fifo_lo.u_sram/wmask0*", "u_sym_fifo.u_fifo_hi.u_sram/addr0*", "u_sym_fifo.u_fifo_hi.u_sram/addr1*", "u_sym_fifo.u_fifo_hi.u_sram/wmask0*"]
reason = "the SRAM views limit the slew on address and mask pins to 0.04 ns, which no cell of the kit meets; the constraints hold them to 0.75 ns instead"
