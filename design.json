{
  "top": "windermere",
  "files": [
    "rtl/windermere_pkg.sv",
    "rtl/compressor_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_row.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_bank.sv",
    "rtl/coef_crossing.sv",
    "rtl/compressor_level.sv",
    "rtl/compressor_stage.sv",
    "rtl/config_crossing.sv",
    "rtl/event_crossing.sv",
    "rtl/host_interface.sv",
    "rtl/keystone_pass.sv",
    "rtl/ks_ctrl.sv",
    "rtl/ks_lane.sv",
    "rtl/ks_out_buffer.sv",
    "rtl/ks_position_gen.sv",
    "rtl/ks_read_ctrl.sv",
    "rtl/ks_set_queue.sv",
    "rtl/ks_writer.sv",
    "rtl/partner_reset.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sp_cordic.sv",
    "rtl/sp_ctrl.sv",
    "rtl/sp_lane.sv",
    "rtl/sp_phase_gen.sv",
    "rtl/sp_phasor_fifo.sv",
    "rtl/spectral_pass.sv",
    "rtl/stream_skid.sv",
    "rtl/synchronizer.sv",
    "rtl/tap_crossbar.sv",
    "rtl/windermere.sv",
    "rtl/window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "windermere_tb",
    "files": [
      "model/windermere_model.sv",
      "tb/windermere_tb_pkg.sv",
      "tb/gate_idle_checker.sv",
      "tb/windermere_scoreboard.sv",
      "tb/ahb_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/windermere_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=errors",
      "+test=coefficients",
      "+test=reconfigure",
      "+test=short_frames",
      "+test=long_frames",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/windermere_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/windermere_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectral_chirp_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
