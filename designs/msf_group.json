{
  "top": "msf_group",
  "files": [
    "rtl/msf_pkg.sv",
    "rtl/msf_clock_gate.sv",
    "rtl/msf_sram_256x64.sv",
    "rtl/msf_sram_256x32.sv",
    "rtl/msf_knockout.sv",
    "rtl/msf_writer.sv",
    "rtl/msf_buffer.sv",
    "rtl/msf_desc_queue.sv",
    "rtl/msf_egress.sv",
    "rtl/msf_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msf_tb",
    "files": [
      "rtl/msf_sram_512x32.sv",
      "rtl/msf_reset_sync.sv",
      "rtl/msf_ingress.sv",
      "rtl/msf_lookup.sv",
      "rtl/msf_band.sv",
      "rtl/msf_ahb_port.sv",
      "rtl/msf_regs.sv",
      "rtl/msf_top.sv",
      "tb/msf_upset_pkg.sv",
      "tb/msf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=mix",
      "+test=knockout",
      "+test=workload",
      "+test=latency",
      "+test=header",
      "+test=ahb",
      "+test=reset,reset_shared",
      "+test=r1",
      "+test=r2",
      "+test=r6,reset_pulse",
      "+test=r7",
      "+test=scan_traffic"
    ],
    "instance": "dut.u_group0"
  },
  "spec": "doc/spec.rst",
  "model": "model/msf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/msf_group/config.mk",
    "sdc": [
      "constraints/msf_group_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
