{
  "top": "scrb_top",
  "files": [
    "rtl/subch/scrb_rs_pkg.sv",
    "rtl/common/scrb_clock_div.sv",
    "rtl/common/scrb_clock_gate.sv",
    "rtl/common/scrb_clock_mux.sv",
    "rtl/common/scrb_reset_sync.sv",
    "rtl/common/scrb_sram_256x32.sv",
    "rtl/common/scrb_sram_64x21.sv",
    "rtl/common/scrb_sram_64x256.sv",
    "rtl/common/scrb_sync.sv",
    "rtl/subch/scrb_cnt_flop.sv",
    "rtl/subch/scrb_cnt_sram.sv",
    "rtl/subch/scrb_csr_slave.sv",
    "rtl/subch/scrb_dec.sv",
    "rtl/subch/scrb_evt_fifo.sv",
    "rtl/subch/scrb_mgmt.sv",
    "rtl/subch/scrb_patrol_fwd.sv",
    "rtl/subch/scrb_rs_correct.sv",
    "rtl/subch/scrb_rs_encode.sv",
    "rtl/subch/scrb_rs_locate.sv",
    "rtl/subch/scrb_rs_merge.sv",
    "rtl/subch/scrb_rs_syndrome.sv",
    "rtl/subch/scrb_stats.sv",
    "rtl/subch/scrb_subch.sv",
    "rtl/subch/scrb_subch_reset.sv",
    "rtl/subch/scrb_wbq.sv",
    "rtl/top/scrb_axi_slave.sv",
    "rtl/top/scrb_csr_master.sv",
    "rtl/top/scrb_errlog.sv",
    "rtl/top/scrb_evt_slice.sv",
    "rtl/top/scrb_partition_port.sv",
    "rtl/top/scrb_regfile.sv",
    "rtl/top/scrb_tick.sv",
    "rtl/top/scrb_top.sv",
    "rtl/top/scrb_top_reset.sv",
    "rtl/top/scrb_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": true},
    {"port": "ref_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "scrb_tb",
    "files": [
      "model/scrb_ref_pkg.sv",
      "tb/scrb_tb_pkg.sv",
      "tb/scrb_tb.sv",
      "tb/scrb_tb_axi.sv",
      "tb/scrb_tb_mc.sv"
    ],
    "inc": [],
    "plusargs": ["+test=workload", "+test=errors", "+test=gaps,pass_resets", "+test=snoop", "+test=counters", "+test=decay", "+test=errlog,pass_done", "+test=resets,reset_timing", "+test=resets_bus +verilator+rand+reset+2 +verilator+seed+7", "+test=axi", "+test=mixed +seed=1", "+test=mixed +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/scrb_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeram7_256x32",
    "scrb_subch"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/scrb_top.tcl", "sdc": ["constraints/scrb_top_func.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
