{
  "top": "sbd",
  "files": [
    "rtl/sbd_sync.v",
    "rtl/sbd_reset_sync.v",
    "rtl/sbd_clock_gate.v",
    "rtl/sbd_sram_sp.v",
    "rtl/sbd_sram_tp.v",
    "rtl/sbd_line_select.v",
    "rtl/sbd_edge_filter.v",
    "rtl/sbd_sync_step.v",
    "rtl/sbd_bit_timing.v",
    "rtl/sbd_frame_decoder.v",
    "rtl/sbd_match.v",
    "rtl/sbd_record_writer.v",
    "rtl/sbd_ring_segment.v",
    "rtl/sbd_slot.v",
    "rtl/sbd_trigger_combine.v",
    "rtl/sbd_record_drain.v",
    "rtl/sbd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sbd_tb",
    "files": ["model/sbd_model.sv", "tb/sbd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.666",
      "+test=resets +period_ns=6.666",
      "+test=ring +period_ns=6.666",
      "+test=records +period_ns=6.666",
      "+test=enable +period_ns=6.666",
      "+test=uart +period_ns=6.666",
      "+test=can +period_ns=6.666",
      "+test=can_resync +period_ns=6.666",
      "+test=spi +period_ns=6.666",
      "+test=i2c +period_ns=6.666",
      "+test=random +seed=1 +period_ns=6.666",
      "+test=random +seed=2 +period_ns=6.666"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbd_model.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sbd_func.sdc"]},
  "goal": {"figure": "bench_max_trigger_latency", "claimed": 11},
  "lineage": {"kind": "own", "documents": []}
}
