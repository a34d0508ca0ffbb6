{
  "top": "usrx_top",
  "files": [
    "rtl/common/usrx_pkg.sv",
    "rtl/part/usrx_gf_pkg.sv",
    "rtl/common/usrx_clkgate.sv",
    "rtl/common/usrx_lockup.sv",
    "rtl/common/usrx_rst_sync.sv",
    "rtl/common/usrx_sram_1p512x64.sv",
    "rtl/common/usrx_sram_2p256x32.sv",
    "rtl/common/usrx_sync2.sv",
    "rtl/part/usrx_chien_forney.sv",
    "rtl/part/usrx_descrambler.sv",
    "rtl/part/usrx_feedthrough.sv",
    "rtl/part/usrx_frontend.sv",
    "rtl/part/usrx_kes.sv",
    "rtl/part/usrx_parser.sv",
    "rtl/part/usrx_parser_aligner.sv",
    "rtl/part/usrx_parser_closeq.sv",
    "rtl/part/usrx_parser_crc8.sv",
    "rtl/part/usrx_parser_field.sv",
    "rtl/part/usrx_parser_frame.sv",
    "rtl/part/usrx_parser_hec.sv",
    "rtl/part/usrx_parser_msgq.sv",
    "rtl/part/usrx_parser_table.sv",
    "rtl/part/usrx_part.sv",
    "rtl/part/usrx_part_if.sv",
    "rtl/part/usrx_part_regs.sv",
    "rtl/part/usrx_rs_decoder.sv",
    "rtl/part/usrx_rx_fifo.sv",
    "rtl/part/usrx_scheduler.sv",
    "rtl/part/usrx_slot_manager.sv",
    "rtl/part/usrx_syndrome.sv",
    "rtl/top/usrx_bank_port.sv",
    "rtl/top/usrx_burst_buffer.sv",
    "rtl/top/usrx_clk_rst.sv",
    "rtl/top/usrx_dbru_merge.sv",
    "rtl/top/usrx_grant_dist.sv",
    "rtl/top/usrx_msg_queue.sv",
    "rtl/top/usrx_page_manager.sv",
    "rtl/top/usrx_reg_port.sv",
    "rtl/top/usrx_streamer.sv",
    "rtl/top/usrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "rx_clk1",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "rx_clk2",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "rx_clk3",
      "period_ns": 12.86,
      "target_ns": 12.86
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
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usrx_tb",
    "files": [
      "tb/usrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_soft",
      "+test=reset_rx",
      "+test=reset_reg",
      "+test=reset_all",
      "+test=stop_restart",
      "+test=stop_race",
      "+test=errors",
      "+test=fragments",
      "+test=frame_marks"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "usrx_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/usrx_top/setup.tcl",
    "sdc": [
      "flow/sdc/usrx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
