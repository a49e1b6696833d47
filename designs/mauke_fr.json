{
  "top": "mauke_fr",
  "files": [
    "rtl/mauke_clock_gate.v",
    "rtl/mauke_carry_select_sign.v",
    "rtl/mauke_tile_pixel_base.v",
    "rtl/mauke_tile_sample_test.v",
    "rtl/mauke_tile.v",
    "rtl/mauke_axi_registers.v",
    "rtl/mauke_booth_recoder.v",
    "rtl/mauke_clock_divider.v",
    "rtl/mauke_clock_mux.v",
    "rtl/mauke_collector.v",
    "rtl/mauke_collector_pass_merge.v",
    "rtl/mauke_collector_tag_pipeline.v",
    "rtl/mauke_compaction_buffer.v",
    "rtl/mauke_column_launch.v",
    "rtl/mauke_edge_setup.v",
    "rtl/mauke_late_select.v",
    "rtl/mauke_launch_register.v",
    "rtl/mauke_mask_align.v",
    "rtl/mauke_packer.v",
    "rtl/mauke_packer_count_merge.v",
    "rtl/mauke_packer_prefix.v",
    "rtl/mauke_prefix_adder.v",
    "rtl/mauke_reset_register.v",
    "rtl/mauke_sample_increments.v",
    "rtl/mauke_sample_offset.v",
    "rtl/mauke_setup_stage.v",
    "rtl/mauke_skid_register.v",
    "rtl/mauke_transfer_register.v",
    "rtl/mauke_transfer_precompute.v",
    "rtl/mauke_fr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mauke_fr_tb",
    "files": [
      "tb/mauke_fr_port_checker.sv",
      "tb/mauke_fr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_extreme.hex",
      "tests/cases/model_random.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_core +seed=3",
      "+test=reset_axi +seed=4",
      "+test=reset_both +seed=5",
      "+test=axi +seed=6",
      "+test=extreme +seed=7",
      "+test=packing +seed=8",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mauke_fr_model.py",
  "macros": [
    "mauke_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mauke_fr/config.tcl",
    "sdc": [
      "sdc/mauke_fr_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Low Power High Speed Conditional Select Adder/Subtractor for Next Generation ASIC Library",
      "Asynchronous 16bit Multiplier with micropipelined structure"
    ]
  }
}
