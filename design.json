{
  "top": "candytuft_mf",
  "files": [
    "rtl/mf_butterfly.sv",
    "rtl/mf_class_tracker.sv",
    "rtl/mf_clock_gate.sv",
    "rtl/mf_detector.sv",
    "rtl/mf_edge_buffer.sv",
    "rtl/mf_forward_engine.sv",
    "rtl/mf_input_buffer.sv",
    "rtl/mf_inverse_engine.sv",
    "rtl/mf_loader.sv",
    "rtl/mf_output_slice.sv",
    "rtl/mf_pairing.sv",
    "rtl/mf_pass_address.sv",
    "rtl/mf_peak_list.sv",
    "rtl/mf_reg_core.sv",
    "rtl/mf_reg_cpu.sv",
    "rtl/mf_replica_access.sv",
    "rtl/mf_reset_sync.sv",
    "rtl/mf_sram_1p_512x64.sv",
    "rtl/mf_sram_2p_256x32.sv",
    "rtl/mf_sync.sv",
    "rtl/mf_twiddle_rom.sv",
    "rtl/candytuft_mf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "cpu_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cpu_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "candytuft_mf_tb",
    "files": [
      "tb/candytuft_mf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+11",
      "+test=throughput +verilator+rand+reset+2 +verilator+seed+12",
      "+test=quarter +verilator+rand+reset+2 +verilator+seed+13",
      "+test=idle +verilator+rand+reset+2 +verilator+seed+14",
      "+test=stalls +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=edges +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=threshold +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=replica_switch +verilator+rand+reset+2 +verilator+seed+18",
      "+test=overflow +verilator+rand+reset+2 +verilator+seed+19",
      "+test=framing +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=core_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=cpu_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/candytuft_mf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/candytuft_mf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}