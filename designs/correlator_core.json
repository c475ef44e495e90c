{
  "top": "correlator_core",
  "files": [
    "rtl/correlator_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/accumulator_adder.sv",
    "rtl/correlator_cell.sv",
    "rtl/correlator_strip.sv",
    "rtl/alignment_ram.sv",
    "rtl/station_aligner.sv",
    "rtl/block_framer.sv",
    "rtl/edge_feeder.sv",
    "rtl/visibility_collector.sv",
    "rtl/mbist_controller.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/register_bank.sv",
    "rtl/correlator_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "correlator_core_tb",
    "files": [
      "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/correlator_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=delays +seed=3",
      "+test=extremes +seed=12",
      "+test=framing +seed=4",
      "+test=mbist +seed=5",
      "+test=mbist_fail +seed=6 +sram_stuck_station=5 +sram_stuck_address=200 +sram_stuck_bit=31 +sram_stuck_value=1",
      "+test=mbist_fail +seed=11 +sram_stuck_station=2 +sram_stuck_address=0 +sram_stuck_bit=30 +sram_stuck_value=0",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=reset_both +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/correlator_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "correlator_strip"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/correlator_core/setup.tcl",
    "sdc": [
      "constraints/correlator_core/func.sdc"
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
