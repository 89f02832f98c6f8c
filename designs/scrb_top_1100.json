{
  "top": "scrb_top",
  "files": [
    "build/eco/src/rtl/subch/scrb_rs_pkg.sv",
    "build/eco/src/rtl/common/scrb_clock_div.sv",
    "build/eco/src/rtl/common/scrb_clock_gate.sv",
    "build/eco/src/rtl/common/scrb_clock_mux.sv",
    "build/eco/src/rtl/common/scrb_reset_sync.sv",
    "build/eco/src/rtl/common/scrb_sram_256x32.sv",
    "build/eco/src/rtl/common/scrb_sram_64x21.sv",
    "build/eco/src/rtl/common/scrb_sram_64x256.sv",
    "build/eco/src/rtl/common/scrb_sync.sv",
    "build/eco/src/rtl/subch/scrb_cnt_flop.sv",
    "build/eco/src/rtl/subch/scrb_cnt_sram.sv",
    "build/eco/src/rtl/subch/scrb_csr_slave.sv",
    "build/eco/src/rtl/subch/scrb_dec.sv",
    "build/eco/src/rtl/subch/scrb_evt_fifo.sv",
    "build/eco/src/rtl/subch/scrb_mgmt.sv",
    "build/eco/src/rtl/subch/scrb_patrol_fwd.sv",
    "build/eco/src/rtl/subch/scrb_rs_correct.sv",
    "build/eco/src/rtl/subch/scrb_rs_encode.sv",
    "build/eco/src/rtl/subch/scrb_rs_locate.sv",
    "build/eco/src/rtl/subch/scrb_rs_merge.sv",
    "build/eco/src/rtl/subch/scrb_rs_syndrome.sv",
    "build/eco/src/rtl/subch/scrb_stats.sv",
    "build/eco/src/rtl/subch/scrb_subch.sv",
    "build/eco/src/rtl/subch/scrb_subch_reset.sv",
    "build/eco/src/rtl/subch/scrb_wbq.sv",
    "build/eco/src/rtl/top/scrb_axi_slave.sv",
    "build/eco/src/rtl/top/scrb_csr_master.sv",
    "build/eco/src/rtl/top/scrb_errlog.sv",
    "build/eco/src/rtl/top/scrb_evt_slice.sv",
    "build/eco/src/rtl/top/scrb_partition_port.sv",
    "build/eco/src/rtl/top/scrb_regfile.sv",
    "build/eco/src/rtl/top/scrb_tick.sv",
    "build/eco/src/rtl/top/scrb_top.sv",
    "build/eco/src/rtl/top/scrb_top_reset.sv",
    "build/eco/src/rtl/top/scrb_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scrb_tb",
    "files": [
      "build/eco/src/model/scrb_ref_pkg.sv",
      "build/eco/src/tb/scrb_tb_pkg.sv",
      "build/eco/src/tb/scrb_tb.sv",
      "build/eco/src/tb/scrb_tb_axi.sv",
      "build/eco/src/tb/scrb_tb_mc.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=errors,stats_clear,flags_clear",
      "+test=gaps,pass_resets",
      "+test=snoop",
      "+test=counters",
      "+test=decay",
      "+test=errlog,pass_done",
      "+test=resets,reset_timing",
      "+test=resets_bus,pat_hold +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi",
      "+test=mixed +seed=1",
      "+test=mixed,stats_total +seed=2"
    ]
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/model/scrb_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeram7_256x32",
    "scrb_subch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scrb_top.tcl",
    "sdc": [
      "constraints/scrb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
