{
  "top": "bursa_map",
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
    "rtl/bursa_lane.sv",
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
    "rtl/bursa_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_fclk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_fclk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_fclk3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bursa_map_tb",
    "files": [
      "tb/bursa_tb_pkg.sv",
      "tb/bursa_ahb_master.sv",
      "tb/bursa_far_end.sv",
      "tb/bursa_framer.sv",
      "tb/bursa_map_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=calendars",
      "+test=receive_rules",
      "+test=transmit_rules"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bursa_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "bursa_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bursa_map/config.mk",
    "sdc": [
      "constraints/bursa_map.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carried_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
