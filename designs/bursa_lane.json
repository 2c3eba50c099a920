{
  "top": "bursa_lane",
  "files": [
    "rtl/bursa_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_forward.sv",
    "rtl/async_fifo.sv",
    "rtl/lane_rx_capture.sv",
    "rtl/lane_rx_align.sv",
    "rtl/lane_tx_accept.sv",
    "rtl/lane_tx_frame.sv",
    "rtl/lane_tx_launch.sv",
    "rtl/bursa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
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
    "top": "bursa_map_tb",
    "files": [
      "rtl/sram_64x256.sv",
      "rtl/sram_64x28.sv",
      "rtl/regfile_64x64.sv",
      "rtl/deskew_buffer.sv",
      "rtl/deskew_control.sv",
      "rtl/deskew_serializer.sv",
      "rtl/deskew.sv",
      "rtl/word_info.sv",
      "rtl/gather.sv",
      "rtl/rx_filter.sv",
      "rtl/path_queue.sv",
      "rtl/map_scheduler.sv",
      "rtl/map_output.sv",
      "rtl/rx_path.sv",
      "rtl/demap_input.sv",
      "rtl/scatter_buffer.sv",
      "rtl/scatter.sv",
      "rtl/tx_packer.sv",
      "rtl/calendar_control.sv",
      "rtl/tx_path.sv",
      "rtl/oam_rx_buffer.sv",
      "rtl/oam_tx_buffer.sv",
      "rtl/register_file.sv",
      "rtl/ahb_slave.sv",
      "rtl/bursa_map.sv",
      "tb/bursa_tb_pkg.sv",
      "tb/bursa_ahb_master.sv",
      "tb/bursa_far_end.sv",
      "tb/bursa_framer.sv",
      "tb/bursa_map_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=resize",
      "+test=oam",
      "+test=idle_start",
      "+test=deskew",
      "+test=lock",
      "+test=resets",
      "+test=ahb",
      "+test=backpressure",
      "+test=calendars"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bursa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bursa_lane/config.mk",
    "sdc": [
      "constraints/bursa_lane.func.sdc"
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
