{
  "top": "alyssum_sync",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/smp_input.sv",
    "rtl/sched_taps.sv",
    "rtl/burst_sched.sv",
    "rtl/corr_csa_tree.sv",
    "rtl/corr_mf.sv",
    "rtl/corr_delay.sv",
    "rtl/corr_peak.sv",
    "rtl/trk_timing.sv",
    "rtl/trk_resamp.sv",
    "rtl/trk_carrier.sv",
    "rtl/trk_ctrl.sv",
    "rtl/tracker.sv",
    "rtl/sym_format.sv",
    "rtl/fifo_handshake.sv",
    "rtl/fifo_read.sv",
    "rtl/sym_fifo.sv",
    "rtl/ahb_bus_side.sv",
    "rtl/ahb_register_side.sv",
    "rtl/ahb_regs.sv",
    "rtl/alyssum_sync.sv"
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
      "tb/bench_random.sv",
      "tb/sample_player.sv",
      "tb/descriptor_driver.sv",
      "tb/ahb_master.sv",
      "tb/symbol_checker.sv",
      "tb/alyssum_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "model": "model/alyssum_model.py",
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
