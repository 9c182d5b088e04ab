{
  "top": "tru_top",
  "files": [
    "build/eco2/rtl/common/sync_2ff.sv",
    "build/eco2/rtl/common/reset_sync.sv",
    "build/eco2/rtl/common/clk_gate.sv",
    "build/eco2/rtl/common/async_fifo.sv",
    "build/eco2/rtl/common/sram_256x64.sv",
    "build/eco2/rtl/common/sram_512x64.sv",
    "build/eco2/rtl/slice/slice_input.sv",
    "build/eco2/rtl/slice/slice_compact.sv",
    "build/eco2/rtl/slice/slice_record.sv",
    "build/eco2/rtl/slice/slice_packer.sv",
    "build/eco2/rtl/slice/slice_buffer.sv",
    "build/eco2/rtl/slice/slice_trigger.sv",
    "build/eco2/rtl/slice/slice_config.sv",
    "build/eco2/rtl/slice/slice_bist.sv",
    "build/eco2/rtl/slice/tru_slice.sv",
    "build/eco2/rtl/top/link_crc.sv",
    "build/eco2/rtl/top/link_rx.sv",
    "build/eco2/rtl/top/link_tx.sv",
    "build/eco2/rtl/top/ts_counter.sv",
    "build/eco2/rtl/top/ring_node.sv",
    "build/eco2/rtl/top/reg_file.sv",
    "build/eco2/rtl/top/reg_ring.sv",
    "build/eco2/rtl/top/reload.sv",
    "build/eco2/rtl/top/pwr_seq.sv",
    "build/eco2/rtl/top/clamp.sv",
    "build/eco2/rtl/top/trig_seq.sv",
    "build/eco2/rtl/top/merge_reader.sv",
    "build/eco2/rtl/top/merge_select.sv",
    "build/eco2/rtl/top/out_fifo.sv",
    "build/eco2/rtl/top/merger.sv",
    "build/eco2/rtl/top/top_bist.sv",
    "build/eco2/rtl/top/tru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_lnk",  "period_ns": 10.0,  "target_ns": 10.0},
    {"port": "clk_ring", "period_ns": 50.0,  "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lnk_n",  "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tru_tb",
    "files": ["build/eco2/tb/tru_model.sv", "build/eco2/tb/tru_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=link",
      "+test=reepoch",
      "+test=ring",
      "+test=power",
      "+test=resets",
      "+test=axi",
      "+test=bist",
      "+test=quiet",
      "+test=linkclear",
      "+test=armsource"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/tb/tru_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "tru_slice"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tru_top/config.mk",
    "sdc": ["constraints/tru_top.func_on.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
