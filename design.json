{
  "top": "lewis_rvc",
  "files": [
    "rtl/common/rvc_pkg.sv",
    "rtl/common/rvc_ecc_pkg.sv",
    "rtl/common/rvc_check_ram.sv",
    "rtl/common/rvc_clock_gate.sv",
    "rtl/common/rvc_data_ram.sv",
    "rtl/common/rvc_ecc_line_decode.sv",
    "rtl/common/rvc_ecc_line_encode.sv",
    "rtl/common/rvc_ecc_word_decode.sv",
    "rtl/common/rvc_ecc_word_encode.sv",
    "rtl/common/rvc_reset_sync.sv",
    "rtl/common/rvc_sync.sv",
    "rtl/common/rvc_tag_decode.sv",
    "rtl/common/rvc_tag_encode.sv",
    "rtl/common/rvc_tag_ram.sv",
    "rtl/common/rvc_wb_ram.sv",
    "rtl/bank/rvc_bank.sv",
    "rtl/bank/rvc_bank_data_stage.sv",
    "rtl/bank/rvc_bank_input.sv",
    "rtl/bank/rvc_bank_output.sv",
    "rtl/bank/rvc_bank_posted.sv",
    "rtl/bank/rvc_bank_state.sv",
    "rtl/bank/rvc_bank_tag_compare.sv",
    "rtl/bank/rvc_bank_way_select.sv",
    "rtl/bank/rvc_repeater.sv",
    "rtl/top/lewis_rvc.sv",
    "rtl/top/rvc_bank_command.sv",
    "rtl/top/rvc_east_port.sv",
    "rtl/top/rvc_output_register.sv",
    "rtl/top/rvc_presence.sv",
    "rtl/top/rvc_recall.sv",
    "rtl/top/rvc_recall_queue.sv",
    "rtl/top/rvc_register_port.sv",
    "rtl/top/rvc_registers.sv",
    "rtl/top/rvc_response.sv",
    "rtl/top/rvc_router.sv",
    "rtl/top/rvc_skid_buffer.sv",
    "rtl/top/rvc_wb_buffer.sv",
    "rtl/top/rvc_west_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "lewis_rvc_tb",
    "files": [
      "tb/rvc_fault_pkg.sv",
      "tb/rvc_ref_pkg.sv",
      "tb/lewis_rvc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=streams",
      "+test=ordering",
      "+test=backpressure",
      "+test=spills",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=ecc",
      "+test=duplicate",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rvc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "rvc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lewis_rvc/config.mk",
    "sdc": [
      "constraints/lewis_rvc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "HK-NUCA: Boosting Data Searches in Dynamic NUCA for CMPs"
    ]
  }
}