{
  "top": "llc_bank",
  "files": [
    "build/eco/src/rtl/common/llc_ecc_pkg.sv",
    "build/eco/src/rtl/common/llc_icg.sv",
    "build/eco/src/rtl/common/llc_ram_256x128.sv",
    "build/eco/src/rtl/common/llc_ram_256x64.sv",
    "build/eco/src/rtl/common/llc_ram_64x256.sv",
    "build/eco/src/rtl/common/llc_rf_128x64.sv",
    "build/eco/src/rtl/common/llc_sync2.sv",
    "build/eco/src/rtl/quad/llc_quad.sv",
    "build/eco/src/rtl/quad/llc_quad_ctrl.sv",
    "build/eco/src/rtl/quad/llc_quad_slice.sv",
    "build/eco/src/rtl/quad/llc_quad_way.sv",
    "build/eco/src/rtl/tag/llc_tag.sv",
    "build/eco/src/rtl/tag/llc_tag_array.sv",
    "build/eco/src/rtl/tag/llc_tag_command.sv",
    "build/eco/src/rtl/tag/llc_tag_compare.sv",
    "build/eco/src/rtl/tag/llc_tag_decide.sv",
    "build/eco/src/rtl/tag/llc_tag_dirty.sv",
    "build/eco/src/rtl/tag/llc_tag_hold.sv",
    "build/eco/src/rtl/tag/llc_tag_issue.sv",
    "build/eco/src/rtl/tag/llc_tag_plru.sv",
    "build/eco/src/rtl/tag/llc_tag_prepare.sv",
    "build/eco/src/rtl/tag/llc_tag_queue.sv",
    "build/eco/src/rtl/tag/llc_tag_retire.sv",
    "build/eco/src/rtl/top/llc_axi_slave.sv",
    "build/eco/src/rtl/top/llc_bank.sv",
    "build/eco/src/rtl/top/llc_cmd_pipe.sv",
    "build/eco/src/rtl/top/llc_counter.sv",
    "build/eco/src/rtl/top/llc_errlog.sv",
    "build/eco/src/rtl/top/llc_events.sv",
    "build/eco/src/rtl/top/llc_fillbuf.sv",
    "build/eco/src/rtl/top/llc_fillbuf_pick.sv",
    "build/eco/src/rtl/top/llc_fillbuf_queue.sv",
    "build/eco/src/rtl/top/llc_near.sv",
    "build/eco/src/rtl/top/llc_regs.sv",
    "build/eco/src/rtl/top/llc_req_in.sv",
    "build/eco/src/rtl/top/llc_reset.sv",
    "build/eco/src/rtl/top/llc_reuse.sv",
    "build/eco/src/rtl/top/llc_rsp_out.sv",
    "build/eco/src/rtl/top/llc_trunk.sv",
    "build/eco/src/rtl/top/llc_wbbuf.sv",
    "build/eco/src/rtl/top/llc_wbus.sv",
    "build/eco/src/rtl/top/llc_wordlog.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_bank_tb",
    "files": [
      "build/eco/src/model/llc_ref_pkg.sv",
      "build/eco/src/tb/llc_bank_env_pkg.sv",
      "build/eco/src/tb/llc_bank_tb.sv",
      "build/eco/src/tb/llc_mem_fabric.sv",
      "build/eco/src/tb/llc_mesh_stop.sv",
      "build/eco/src/tb/llc_reg_master.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=near",
      "+test=order",
      "+test=ecc_data +eco_merge",
      "+test=ecc_tag",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=reuse",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/llc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "llc_quad",
    "llc_tag"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_bank/config.mk",
    "sdc": [
      "constraints/llc_bank_func.sdc"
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
