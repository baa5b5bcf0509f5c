{
  "top": "ime_aes_lane",
  "files": [
    "rtl/ime_aes_pkg.sv",
    "rtl/ime_aes_lane.sv",
    "rtl/ime_aes_round.sv",
    "rtl/ime_aes_stage.sv",
    "rtl/ime_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iowaite_ime_tb",
    "files": [
      "rtl/ime_pkg.sv",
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
      "rtl/iowaite_ime.sv",
      "tb/ime_ref_pkg.sv",
      "tb/ime_sched_model.sv",
      "tb/iowaite_ime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": {
      "IME_LANES": "2"
    },
    "instance": "dut.u_keystream.u_lane[0]",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ime_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/ime_aes_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
