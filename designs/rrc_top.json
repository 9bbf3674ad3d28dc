{
  "top": "rrc_top",
  "files": [
    "rtl/common/rrc_pkg.sv",
    "rtl/common/rrc_sync.sv",
    "rtl/common/rrc_reset_sync.sv",
    "rtl/common/rrc_clock_gate.sv",
    "rtl/common/rrc_sram_256x128.sv",
    "rtl/common/rrc_sram_256x32.sv",
    "rtl/common/rrc_sram_64x256.sv",
    "rtl/bank/rrc_bank.sv",
    "rtl/bank/rrc_bank_arbiter.sv",
    "rtl/bank/rrc_bank_write_queue.sv",
    "rtl/bank/rrc_secded_decoder.sv",
    "rtl/bank/rrc_secded_syndrome.sv",
    "rtl/bank/rrc_secded_encoder.sv",
    "rtl/directory/rrc_directory.sv",
    "rtl/directory/rrc_directory_arbiter.sv",
    "rtl/directory/rrc_directory_counts.sv",
    "rtl/directory/rrc_directory_headers.sv",
    "rtl/directory/rrc_directory_port.sv",
    "rtl/directory/rrc_directory_queue.sv",
    "rtl/directory/rrc_directory_ring.sv",
    "rtl/directory/rrc_directory_slots.sv",
    "rtl/top/rrc_apb_bridge.sv",
    "rtl/top/rrc_read_crossbar.sv",
    "rtl/top/rrc_register_block.sv",
    "rtl/top/rrc_request_port.sv",
    "rtl/top/rrc_response_port.sv",
    "rtl/top/rrc_top.sv",
    "rtl/top/rrc_write_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrc_tb",
    "files": [
      "tb/rrc_ref_model.sv",
      "tb/rrc_agents.sv",
      "tb/rrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=conflict +seed=3",
      "+test=requests +seed=4",
      "+test=ring_full +seed=5",
      "+test=cancel +seed=6",
      "+test=seal_race +seed=7",
      "+test=ecc +seed=8",
      "+test=registers +seed=9",
      "+test=core_reset +seed=10",
      "+test=apb_held_reset +seed=11 +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rrc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "rrc_bank",
    "rrc_directory"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrc_top/config.mk",
    "sdc": [
      "flow/rrc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
