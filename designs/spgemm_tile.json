{
  "top": "spgemm_tile",
  "files": [
    "rtl/spgemm_accumulate.sv",
    "rtl/spgemm_bf16_multiply.sv",
    "rtl/spgemm_clock_gate.sv",
    "rtl/spgemm_compute.sv",
    "rtl/spgemm_fence_memory.sv",
    "rtl/spgemm_fence_queue.sv",
    "rtl/spgemm_fiber_bank.sv",
    "rtl/spgemm_fiber_walker.sv",
    "rtl/spgemm_fill_unit.sv",
    "rtl/spgemm_fp32_add.sv",
    "rtl/spgemm_group_packer.sv",
    "rtl/spgemm_intersect.sv",
    "rtl/spgemm_match_buffer.sv",
    "rtl/spgemm_multiply_accumulate.sv",
    "rtl/spgemm_output_writer.sv",
    "rtl/spgemm_pair_sequencer.sv",
    "rtl/spgemm_result_bank.sv",
    "rtl/spgemm_skip_ahead.sv",
    "rtl/spgemm_sram_registers.sv",
    "rtl/spgemm_streamer.sv",
    "rtl/spgemm_tile.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spgemm_engine_tb",
    "files": [
      "rtl/spgemm_axil_interface.sv",
      "rtl/spgemm_collector.sv",
      "rtl/spgemm_distributor.sv",
      "rtl/spgemm_engine.sv",
      "rtl/spgemm_register_file.sv",
      "rtl/spgemm_reset_control.sv",
      "tb/spgemm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=arith",
      "+test=errors",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=flow",
      "+test=dims",
      "+test=reset_main",
      "+test=reset_axil",
      "+test=registers +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spgemm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/spgemm_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}