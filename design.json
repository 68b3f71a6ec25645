{
  "top": "silverbell_icf",
  "files": [
    "rtl/icf_pkg.sv",
    "rtl/icf_sync.sv",
    "rtl/icf_clock_gate.sv",
    "rtl/icf_data_ram.sv",
    "rtl/icf_tag_ram.sv",
    "rtl/icf_way_pair.sv",
    "rtl/icf_mbist.sv",
    "rtl/icf_tag_lookup.sv",
    "rtl/icf_fill_slots.sv",
    "rtl/icf_fill_writer.sv",
    "rtl/icf_fetch_port.sv",
    "rtl/icf_partition.sv",
    "rtl/icf_reset_sync.sv",
    "rtl/icf_clamp.sv",
    "rtl/icf_partition_boundary.sv",
    "rtl/icf_event_counter.sv",
    "rtl/icf_miss_arbiter.sv",
    "rtl/icf_pending_table.sv",
    "rtl/icf_l2_port.sv",
    "rtl/icf_fill_broadcast.sv",
    "rtl/icf_texture_pipe.sv",
    "rtl/icf_ring_node.sv",
    "rtl/icf_ring_registers.sv",
    "rtl/icf_rail_sequencer.sv",
    "rtl/silverbell_icf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "silverbell_icf_tb",
    "files": [
      "tb/icf_bench_pkg.sv",
      "tb/icf_core_model.sv",
      "tb/icf_l2_model.sv",
      "tb/icf_ring_master.sv",
      "tb/icf_power_model.sv",
      "tb/icf_texture_source.sv",
      "tb/icf_ref_model.sv",
      "tb/silverbell_icf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=collisions +seed=2",
      "+test=dr1",
      "+test=reset",
      "+test=ring",
      "+test=rail",
      "+test=bist",
      "+test=parity",
      "+test=table",
      "+test=starve",
      "+test=l2_reset_cut"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/icf_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46",
    "icf_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.vars",
    "sdc": [
      "constraints/silverbell_icf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
