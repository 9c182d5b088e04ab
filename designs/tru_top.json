{
  "top": "tru_top",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/async_fifo.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/slice/slice_input.sv",
    "rtl/slice/slice_compact.sv",
    "rtl/slice/slice_record.sv",
    "rtl/slice/slice_packer.sv",
    "rtl/slice/slice_buffer.sv",
    "rtl/slice/slice_trigger.sv",
    "rtl/slice/slice_config.sv",
    "rtl/slice/slice_bist.sv",
    "rtl/slice/tru_slice.sv",
    "rtl/top/link_crc.sv",
    "rtl/top/link_rx.sv",
    "rtl/top/link_tx.sv",
    "rtl/top/ts_counter.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/reg_ring.sv",
    "rtl/top/reload.sv",
    "rtl/top/pwr_seq.sv",
    "rtl/top/clamp.sv",
    "rtl/top/trig_seq.sv",
    "rtl/top/merge_reader.sv",
    "rtl/top/merge_select.sv",
    "rtl/top/out_fifo.sv",
    "rtl/top/merger.sv",
    "rtl/top/top_bist.sv",
    "rtl/top/tru_top.sv"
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
    "files": ["tb/tru_model.sv", "tb/tru_tb.sv"],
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
  "model": "tb/tru_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "tru_slice"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tru_top/config.mk",
    "sdc": ["constraints/tru_top.func_on.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
