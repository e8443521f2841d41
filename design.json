{
  "top": "ddm_demux",
  "files": [
    "rtl/ddm_pkg.sv",
    "rtl/ddm_sync.sv",
    "rtl/ddm_reset_sync.sv",
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_sram.sv",
    "rtl/ddm_cube_ingest.sv",
    "rtl/ddm_tile_ctrl.sv",
    "rtl/ddm_bank.sv",
    "rtl/ddm_band_energy.sv",
    "rtl/ddm_gather_ctrl.sv",
    "rtl/ddm_empty_pair.sv",
    "rtl/ddm_band_rotate.sv",
    "rtl/ddm_rx_fft.sv",
    "rtl/ddm_spectrum_buf.sv",
    "rtl/ddm_channel_buf.sv",
    "rtl/ddm_phasor.sv",
    "rtl/ddm_cmul.sv",
    "rtl/ddm_hyp_engine.sv",
    "rtl/ddm_hyp_select.sv",
    "rtl/ddm_out_comp.sv",
    "rtl/ddm_result_tx.sv",
    "rtl/ddm_ring_node.sv",
    "rtl/ddm_cfg_cdc.sv",
    "rtl/ddm_demux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddm_demux_tb",
    "files": [
      "tb/ddm_demux_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=3",
      "+test=tiles +seed=4",
      "+test=numeric +seed=5",
      "+test=ring +seed=6",
      "+test=commit +seed=7",
      "+test=resets +seed=8",
      "+test=resets_core_steps +seed=9",
      "+test=resets_ring_steps +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddm_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
