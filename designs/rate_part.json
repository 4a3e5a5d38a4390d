{
  "top": "rate_part",
  "files": [
    "rtl/matane_pkg.sv",
    "rtl/rate_pkg.sv",
    "rtl/rate_divider.sv",
    "rtl/rate_multiplier.sv",
    "rtl/rate_control.sv",
    "rtl/sram_256x64.sv",
    "rtl/rate_histogram.sv",
    "rtl/rate_search.sv",
    "rtl/rate_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "matane_lane_tb",
    "files": [
      "rtl/coder_pkg.sv",
      "rtl/bpc_engine.sv",
      "rtl/clock_gate.sv",
      "rtl/bpc_fetch.sv",
      "rtl/bpc_flags.sv",
      "rtl/bpc_write.sv",
      "rtl/bpc_coder.sv",
      "rtl/coder_control.sv",
      "rtl/coder_lengths.sv",
      "rtl/coder_load.sv",
      "rtl/coder_ring.sv",
      "rtl/mq_table.sv",
      "rtl/mq_coder.sv",
      "rtl/mq_term.sv",
      "rtl/sram_256x32.sv",
      "rtl/sram_2p_64x64.sv",
      "rtl/coder_unit.sv",
      "rtl/estimator_beats.sv",
      "rtl/estimator_count.sv",
      "rtl/estimator.sv",
      "rtl/coder_part.sv",
      "rtl/sync_bit.sv",
      "rtl/lane_core_config.sv",
      "rtl/lane_column_fifo.sv",
      "rtl/lane_dispatch.sv",
      "rtl/lane_input.sv",
      "rtl/lane_latency.sv",
      "rtl/lane_secded_encode.sv",
      "rtl/lane_secded_decode.sv",
      "rtl/sram_2048x39.sv",
      "rtl/lane_output_buffer.sv",
      "rtl/lane_packer.sv",
      "rtl/lane_registers.sv",
      "rtl/sync_reset.sv",
      "rtl/lane_reset.sv",
      "rtl/lane_stream_out.sv",
      "rtl/lane_tag_table.sv",
      "rtl/matane_lane.sv",
      "tb/matane_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=backpressure",
      "+test=frame_boundary",
      "+test=ecc",
      "+test=partial",
      "+test=sparse",
      "+test=first_frame",
      "+test=steep_pass",
      "+test=back_to_back",
      "+test=biased"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_rate"
  },
  "spec": "doc/rate.rst",
  "model": "model/rate.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rate_part.mk",
    "sdc": [
      "constraints/rate_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel Heterogeneous Computing: A Case Study On Accelerating JPEG2000 Coder (R. Le, Brown University, 2013)"
    ]
  },
  "generated_by": "scripts/gen_designs.py from rtl/ and tb/; do not edit by hand"
}
