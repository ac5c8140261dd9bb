{
  "top": "llc_quad",
  "files": [
    "rtl/common/llc_ecc_pkg.sv",
    "rtl/common/llc_icg.sv",
    "rtl/common/llc_ram_256x128.sv",
    "rtl/common/llc_ram_256x64.sv",
    "rtl/common/llc_ram_64x256.sv",
    "rtl/common/llc_rf_128x64.sv",
    "rtl/common/llc_sync2.sv",
    "rtl/quad/llc_quad.sv",
    "rtl/quad/llc_quad_ctrl.sv",
    "rtl/quad/llc_quad_slice.sv",
    "rtl/quad/llc_quad_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "llc_bank_tb",
    "files": [
      "rtl/tag/llc_tag.sv",
      "rtl/tag/llc_tag_array.sv",
      "rtl/tag/llc_tag_command.sv",
      "rtl/tag/llc_tag_compare.sv",
      "rtl/tag/llc_tag_decide.sv",
      "rtl/tag/llc_tag_dirty.sv",
      "rtl/tag/llc_tag_hold.sv",
      "rtl/tag/llc_tag_issue.sv",
      "rtl/tag/llc_tag_plru.sv",
      "rtl/tag/llc_tag_prepare.sv",
      "rtl/tag/llc_tag_queue.sv",
      "rtl/tag/llc_tag_retire.sv",
      "rtl/top/llc_axi_slave.sv",
      "rtl/top/llc_bank.sv",
      "rtl/top/llc_cmd_pipe.sv",
      "rtl/top/llc_counter.sv",
      "rtl/top/llc_errlog.sv",
      "rtl/top/llc_events.sv",
      "rtl/top/llc_fillbuf.sv",
      "rtl/top/llc_fillbuf_pick.sv",
      "rtl/top/llc_fillbuf_queue.sv",
      "rtl/top/llc_near.sv",
      "rtl/top/llc_regs.sv",
      "rtl/top/llc_req_in.sv",
      "rtl/top/llc_reset.sv",
      "rtl/top/llc_reuse.sv",
      "rtl/top/llc_rsp_out.sv",
      "rtl/top/llc_trunk.sv",
      "rtl/top/llc_wbbuf.sv",
      "rtl/top/llc_wbus.sv",
      "rtl/top/llc_wordlog.sv",
      "model/llc_ref_pkg.sv",
      "tb/llc_bank_env_pkg.sv",
      "tb/llc_bank_tb.sv",
      "tb/llc_mem_fabric.sv",
      "tb/llc_mesh_stop.sv",
      "tb/llc_reg_master.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=near",
      "+test=order",
      "+test=ecc_data",
      "+test=ecc_tag",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=reuse",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_quad0"
  },
  "spec": "doc/plan.rst",
  "model": "model/llc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_quad/config.mk",
    "sdc": [
      "constraints/llc_quad_func.sdc"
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
