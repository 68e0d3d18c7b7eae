{
  "top": "sic_tile",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_micro_rotation.sv",
    "rtl/sic_gain_correction.sv",
    "rtl/sic_forgetting_scale.sv",
    "rtl/sic_vectoring_rotator.sv",
    "rtl/sic_phase_section.sv",
    "rtl/sic_entry_scaling.sv",
    "rtl/sic_givens_section.sv",
    "rtl/sic_back_rotation.sv",
    "rtl/sic_chain_input.sv",
    "rtl/sic_chain_output.sv",
    "rtl/sic_row_state.sv",
    "rtl/sic_ring_stage.sv",
    "rtl/sic_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "chain_in_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sic_top_tb",
    "files": [
      "rtl/sic_swap_pkg.sv",
      "rtl/sic_array_reset.sv",
      "rtl/sic_chain_feeder.sv",
      "rtl/sic_event_counter.sv",
      "rtl/sic_registers.sv",
      "rtl/sic_reset_sync.sv",
      "rtl/sic_residual_buffer.sv",
      "rtl/sic_residual_unit.sv",
      "rtl/sic_snapshot_pairing.sv",
      "rtl/sic_snapshot_queue.sv",
      "rtl/sic_sram.sv",
      "rtl/sic_stream_collector.sv",
      "rtl/sic_swap_sequencer.sv",
      "rtl/sic_top.sv",
      "tb/fakeram_256x128.sv",
      "tb/sic_bench_pkg.sv",
      "tb/sic_axil_master.sv",
      "tb/sic_stream_source.sv",
      "tb/sic_residual_monitor.sv",
      "tb/sic_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=changes",
      "+test=quadrants",
      "+test=freeze",
      "+test=framing",
      "+test=backpressure",
      "+test=saturation",
      "+test=registers",
      "+test=main_reset",
      "+test=axil_reset",
      "+test=weak",
      "+test=reset_edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/sic_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
