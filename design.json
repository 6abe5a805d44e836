{
  "top": "csitx",
  "files": [
    "rtl/csitx_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/line_ram.sv",
    "rtl/link_ingress.sv",
    "rtl/deskew.sv",
    "rtl/depacketizer.sv",
    "rtl/sample_unpack.sv",
    "rtl/sample_pack.sv",
    "rtl/pixel_gearbox.sv",
    "rtl/pool_writer.sv",
    "rtl/line_buffer.sv",
    "rtl/port_scheduler.sv",
    "rtl/csr_core.sv",
    "rtl/csr.sv",
    "rtl/csitx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "link0_clk",
      "period_ns": 10.666,
      "target_ns": 10.666
    },
    {
      "port": "link1_clk",
      "period_ns": 10.666,
      "target_ns": 10.666
    },
    {
      "port": "link2_clk",
      "period_ns": 10.666,
      "target_ns": 10.666
    },
    {
      "port": "link3_clk",
      "period_ns": 10.666,
      "target_ns": 10.666
    },
    {
      "port": "ahb_hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csitx_tb",
    "files": [
      "model/csitx_model.sv",
      "tb/csitx_tb_pkg.sv",
      "tb/csitx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bonded",
      "+test=formats",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=latency",
      "+test=stalls",
      "+test=lsle",
      "+test=dense",
      "+test=misalign",
      "+test=rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csitx_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csitx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
