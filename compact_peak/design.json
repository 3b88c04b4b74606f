{
  "top": "alyssum_sync",
  "files": [
    "build/compact_peak/src/rtl/clock_mux.sv",
    "build/compact_peak/src/rtl/clock_gate.sv",
    "build/compact_peak/src/rtl/sync_bit.sv",
    "build/compact_peak/src/rtl/reset_sync.sv",
    "build/compact_peak/src/rtl/sram_512x32.sv",
    "build/compact_peak/src/rtl/sram_256x32.sv",
    "build/compact_peak/src/rtl/smp_input.sv",
    "build/compact_peak/src/rtl/sched_taps.sv",
    "build/compact_peak/src/rtl/burst_sched.sv",
    "build/compact_peak/src/rtl/corr_csa_tree.sv",
    "build/compact_peak/src/rtl/corr_mf.sv",
    "build/compact_peak/src/rtl/corr_delay.sv",
    "build/compact_peak/src/rtl/corr_peak.sv",
    "build/compact_peak/src/rtl/trk_timing.sv",
    "build/compact_peak/src/rtl/trk_resamp.sv",
    "build/compact_peak/src/rtl/trk_carrier.sv",
    "build/compact_peak/src/rtl/trk_ctrl.sv",
    "build/compact_peak/src/rtl/tracker.sv",
    "build/compact_peak/src/rtl/sym_format.sv",
    "build/compact_peak/src/rtl/fifo_handshake.sv",
    "build/compact_peak/src/rtl/fifo_read.sv",
    "build/compact_peak/src/rtl/sym_fifo.sv",
    "build/compact_peak/src/rtl/ahb_bus_side.sv",
    "build/compact_peak/src/rtl/ahb_register_side.sv",
    "build/compact_peak/src/rtl/ahb_regs.sv",
    "build/compact_peak/src/rtl/alyssum_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_fec",
      "period_ns": 11.904,
      "target_ns": 11.904
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alyssum_sync_tb",
    "files": [
      "build/compact_peak/src/tb/bench_random.sv",
      "build/compact_peak/src/tb/sample_player.sv",
      "build/compact_peak/src/tb/descriptor_driver.sv",
      "build/compact_peak/src/tb/ahb_master.sv",
      "build/compact_peak/src/tb/symbol_checker.sv",
      "build/compact_peak/src/tb/alyssum_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/compact_peak/src/tests/cases"
    ],
    "seconds": 70,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sps5p3 +seed=2",
      "+test=sps8 +seed=3",
      "+test=sps16 +seed=4",
      "+test=backpressure +seed=5",
      "+test=reset_smp +seed=6",
      "+test=reset_fec +seed=7",
      "+test=reset_ahb +seed=8",
      "+test=search +seed=9",
      "+test=tables +seed=10",
      "+test=tloop +seed=11",
      "+test=wrap +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/compact_peak/src/model/alyssum_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_mbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Matched filter time and frequency synchronization method for OFDM systems using PN-sequence preambles (PIMRC 2007)"
    ]
  }
}
