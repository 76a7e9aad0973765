{
  "top": "siaya_cot",
  "files": [
    "build/eco/src/rtl/cot_pkg.sv",
    "build/eco/src/rtl/cot_reset_sync.sv",
    "build/eco/src/rtl/cot_clock_gate.sv",
    "build/eco/src/rtl/cot_sram_256x64.sv",
    "build/eco/src/rtl/cot_sram_256x32.sv",
    "build/eco/src/rtl/cot_sram_128x64.sv",
    "build/eco/src/rtl/cot_regfile_64x64.sv",
    "build/eco/src/rtl/cot_ingress.sv",
    "build/eco/src/rtl/cot_timebase.sv",
    "build/eco/src/rtl/cot_config.sv",
    "build/eco/src/rtl/cot_softbit_store.sv",
    "build/eco/src/rtl/cot_dmrs_cinit.sv",
    "build/eco/src/rtl/cot_dmrs_gold.sv",
    "build/eco/src/rtl/cot_dmrs_ring.sv",
    "build/eco/src/rtl/cot_dmrs_energy.sv",
    "build/eco/src/rtl/cot_dmrs_search.sv",
    "build/eco/src/rtl/cot_rr_schedule.sv",
    "build/eco/src/rtl/cot_rate_recovery.sv",
    "build/eco/src/rtl/cot_dec_pe.sv",
    "build/eco/src/rtl/cot_dec_bank.sv",
    "build/eco/src/rtl/cot_dec_leaf.sv",
    "build/eco/src/rtl/cot_dec_state.sv",
    "build/eco/src/rtl/cot_dec_psum.sv",
    "build/eco/src/rtl/cot_dec_select.sv",
    "build/eco/src/rtl/cot_dec_interleaver.sv",
    "build/eco/src/rtl/cot_dec_crc.sv",
    "build/eco/src/rtl/cot_dec_schedule.sv",
    "build/eco/src/rtl/cot_polar_decoder.sv",
    "build/eco/src/rtl/cot_map_dci.sv",
    "build/eco/src/rtl/cot_map_slot_format.sv",
    "build/eco/src/rtl/cot_map_sequencer.sv",
    "build/eco/src/rtl/cot_map_occasions.sv",
    "build/eco/src/rtl/cot_map_engine.sv",
    "build/eco/src/rtl/cot_egress.sv",
    "build/eco/src/rtl/siaya_cot.sv"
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
      "tests/cases",
      "build/eco/src/tests/cases/close_occasions"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=close_occasions +case_dir=build/eco/src/tests/cases/close_occasions",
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
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/siaya_model",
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
