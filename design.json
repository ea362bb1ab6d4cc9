{
  "top": "mmse_precoder",
  "files": [
    "rtl/mmse_pkg.sv",
    "rtl/mmse_clock_gate.sv",
    "rtl/mmse_sync.sv",
    "rtl/mmse_reset_sync.sv",
    "rtl/mmse_bank_ram.sv",
    "rtl/mmse_fused_ram.sv",
    "rtl/mmse_work_ram.sv",
    "rtl/mmse_ingest.sv",
    "rtl/mmse_descriptor_queue.sv",
    "rtl/mmse_sequencer.sv",
    "rtl/mmse_ring_node.sv",
    "rtl/mmse_ring_registers.sv",
    "rtl/mmse_config_crossing.sv",
    "rtl/mmse_status_crossing.sv",
    "rtl/mmse_ring.sv",
    "rtl/mmse_lane_dot_product.sv",
    "rtl/mmse_fusion.sv",
    "rtl/mmse_lane.sv",
    "rtl/mmse_fix_to_float.sv",
    "rtl/mmse_output_packer.sv",
    "rtl/mmse_lane_engine.sv",
    "rtl/mmse_fma.sv",
    "rtl/mmse_inv_seed.sv",
    "rtl/mmse_inv_read_queue.sv",
    "rtl/mmse_inv_datapath.sv",
    "rtl/mmse_inv_sequencer.sv",
    "rtl/mmse_inv_block_float.sv",
    "rtl/mmse_inv_coef_store.sv",
    "rtl/mmse_inversion.sv",
    "rtl/mmse_precoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "mmse_precoder_tb",
    "files": [
      "tb/mmse_tb_stream_source.sv",
      "tb/mmse_precoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=users",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=framing",
      "+test=numeric",
      "+test=registers",
      "+test=subbands",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mmse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subband",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Floating Point HUB Adder for RISC-V Sargantana Processor"
    ]
  }
}
