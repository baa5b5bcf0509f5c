{
  "top": "iowaite_ime",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/ime_aes_pkg.sv",
    "rtl/ime_aes_lane.sv",
    "rtl/ime_aes_round.sv",
    "rtl/ime_aes_stage.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_gf_clmul.sv",
    "rtl/ime_gf_reduce.sv",
    "rtl/ime_key_store.sv",
    "rtl/ime_keystream.sv",
    "rtl/ime_lookup.sv",
    "rtl/ime_mac_unit.sv",
    "rtl/ime_meta_cache.sv",
    "rtl/ime_reg_counter.sv",
    "rtl/ime_reg_handshake.sv",
    "rtl/ime_reg_port.sv",
    "rtl/ime_reorder_buffer.sv",
    "rtl/ime_request.sv",
    "rtl/ime_reset_sync.sv",
    "rtl/ime_sched_if.sv",
    "rtl/ime_sram_128x64.sv",
    "rtl/ime_sram_256x128.sv",
    "rtl/ime_sram_32x46.sv",
    "rtl/ime_sram_64x256.sv",
    "rtl/ime_status.sv",
    "rtl/ime_sync.sv",
    "rtl/ime_write_buffer.sv",
    "rtl/iowaite_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iowaite_ime_tb",
    "files": [
      "tb/ime_ref_pkg.sv",
      "tb/ime_sched_model.sv",
      "tb/iowaite_ime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load30",
      "+test=idle",
      "+test=release",
      "+test=hazard",
      "+test=miss",
      "+test=tamper",
      "+test=keys",
      "+test=reset",
      "+test=short",
      "+test=workload +seed=3",
      "+test=workload +seed=33"
    ],
    "defines": {
      "IME_LANES": "2"
    }
  },
  "spec": "doc/interface.rst",
  "model": "tb/ime_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_32x46",
    "ime_aes_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top2.mk",
    "sdc": [
      "constraints/iowaite_ime_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "IME_LANES": "2"
  }
}
