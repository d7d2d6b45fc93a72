{
  "top": "msf_top",
  "files": [
    "build/eco/src/rtl/msf_pkg.sv",
    "build/eco/src/rtl/msf_clock_gate.sv",
    "build/eco/src/rtl/msf_sram_256x64.sv",
    "build/eco/src/rtl/msf_sram_256x32.sv",
    "build/eco/src/rtl/msf_knockout.sv",
    "build/eco/src/rtl/msf_writer.sv",
    "build/eco/src/rtl/msf_buffer.sv",
    "build/eco/src/rtl/msf_desc_queue.sv",
    "build/eco/src/rtl/msf_egress.sv",
    "build/eco/src/rtl/msf_group.sv",
    "build/eco/src/rtl/msf_sram_512x32.sv",
    "build/eco/src/rtl/msf_reset_sync.sv",
    "build/eco/src/rtl/msf_ingress.sv",
    "build/eco/src/rtl/msf_lookup.sv",
    "build/eco/src/rtl/msf_band.sv",
    "build/eco/src/rtl/msf_ahb_port.sv",
    "build/eco/src/rtl/msf_regs.sv",
    "build/eco/src/rtl/msf_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "msf_tb",
    "files": [
      "build/eco/src/tb/msf_upset_pkg.sv",
      "build/eco/src/tb/msf_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=mix",
      "+test=knockout",
      "+test=workload",
      "+test=latency,scan_traffic",
      "+test=header",
      "+test=power_up_read,ahb",
      "+test=power_up,reset,reset_shared",
      "+test=r1",
      "+test=r2",
      "+test=r6,reset_pulse",
      "+test=r7",
      "+test=parity"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/msf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "msf_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/msf_top/config.mk",
    "sdc": [
      "constraints/msf_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
