{
  "top": "elko_orf",
  "files": [
    "rtl/elko_orf.sv",
    "rtl/orf_arbiter.sv",
    "rtl/orf_bank_sram.sv",
    "rtl/orf_bypass_data.sv",
    "rtl/orf_bypass_tags.sv",
    "rtl/orf_cfg_port.sv",
    "rtl/orf_cfg_target.sv",
    "rtl/orf_clamp.sv",
    "rtl/orf_clock_gate.sv",
    "rtl/orf_collector.sv",
    "rtl/orf_crossbar.sv",
    "rtl/orf_fma.sv",
    "rtl/orf_fma_booth.sv",
    "rtl/orf_fma_compress.sv",
    "rtl/orf_fma_csa.sv",
    "rtl/orf_fma_lzc.sv",
    "rtl/orf_fma_unpack.sv",
    "rtl/orf_iq.sv",
    "rtl/orf_lr_path.sv",
    "rtl/orf_lr_queue.sv",
    "rtl/orf_lr_sram.sv",
    "rtl/orf_lsu_out.sv",
    "rtl/orf_lsu_queue.sv",
    "rtl/orf_part.sv",
    "rtl/orf_port_skid.sv",
    "rtl/orf_pwr_ctrl.sv",
    "rtl/orf_queue.sv",
    "rtl/orf_reset_sync.sv",
    "rtl/orf_scan_gate.sv",
    "rtl/orf_scoreboard.sv",
    "rtl/orf_sequencer.sv",
    "rtl/orf_sync.sv",
    "rtl/orf_ureg.sv",
    "rtl/orf_ureg_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_elko_orf",
    "files": [
      "tb/models/AND2x2_ASAP7_75t_R.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/orf_ref_model.sv",
      "tb/orf_program.sv",
      "tb/orf_lsu_model.sv",
      "tb/orf_port_checker.sv",
      "tb/tb_elko_orf.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=scan +seed=2",
      "+test=banks",
      "+test=lr_stream",
      "+test=uniform",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=power",
      "+test=order",
      "+test=latency",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/orf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "orf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/elko_orf/setup.tcl",
    "sdc": [
      "constraints/elko_orf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
