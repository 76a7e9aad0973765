{
  "top": "siaya_cot",
  "files": [
    "rtl/cot_pkg.sv",
    "rtl/cot_reset_sync.sv",
    "rtl/cot_clock_gate.sv",
    "rtl/cot_sram_256x64.sv",
    "rtl/cot_sram_256x32.sv",
    "rtl/cot_sram_128x64.sv",
    "rtl/cot_regfile_64x64.sv",
    "rtl/cot_ingress.sv",
    "rtl/cot_timebase.sv",
    "rtl/cot_config.sv",
    "rtl/cot_softbit_store.sv",
    "rtl/cot_dmrs_cinit.sv",
    "rtl/cot_dmrs_gold.sv",
    "rtl/cot_dmrs_ring.sv",
    "rtl/cot_dmrs_energy.sv",
    "rtl/cot_dmrs_search.sv",
    "rtl/cot_rr_schedule.sv",
    "rtl/cot_rate_recovery.sv",
    "rtl/cot_dec_pe.sv",
    "rtl/cot_dec_bank.sv",
    "rtl/cot_dec_leaf.sv",
    "rtl/cot_dec_state.sv",
    "rtl/cot_dec_psum.sv",
    "rtl/cot_dec_select.sv",
    "rtl/cot_dec_interleaver.sv",
    "rtl/cot_dec_crc.sv",
    "rtl/cot_dec_schedule.sv",
    "rtl/cot_polar_decoder.sv",
    "rtl/cot_map_dci.sv",
    "rtl/cot_map_slot_format.sv",
    "rtl/cot_map_sequencer.sv",
    "rtl/cot_map_occasions.sv",
    "rtl/cot_map_engine.sv",
    "rtl/cot_egress.sv",
    "rtl/siaya_cot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "siaya_cot_tb",
    "files": [
      "tb/siaya_cot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=close_occasions",
      "+test=backpressure",
      "+test=reset",
      "+test=map_ring",
      "+test=config_order",
      "+test=list_clones",
      "+test=late_occasion",
      "+test=dmrs_handover",
      "+test=drs_burst",
      "+test=edge_values"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/siaya_model",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/siaya_cot_func.sdc",
      "constraints/siaya_cot_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
