{
  "top": "osem_engine",
  "files": [
    "rtl/osem_sync.sv", "rtl/osem_clock_gate.sv", "rtl/osem_sram_image.sv", "rtl/osem_sram_ratio.sv",
    "rtl/osem_prefix_adder.sv", "rtl/osem_carry_save_tree.sv", "rtl/osem_seed_table.sv", "rtl/osem_reciprocal.sv",
    "rtl/osem_lane_mult.sv", "rtl/osem_fifo.sv", "rtl/osem_pipe.sv", "rtl/osem_stream_in.sv", "rtl/osem_lane.sv",
    "rtl/osem_ray_sum.sv", "rtl/osem_ratio_unit.sv", "rtl/osem_ratio_store.sv", "rtl/osem_update_queue.sv",
    "rtl/osem_updater.sv", "rtl/osem_bank_port.sv", "rtl/osem_slice_port.sv", "rtl/osem_handshake.sv",
    "rtl/osem_reset_join.sv", "rtl/osem_regs.sv", "rtl/osem_sequencer.sv", "rtl/osem_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "osem_engine_tb",
    "files": ["tb/models/ICGx2_ASAP7_75t_L.sv", "tb/osem_engine_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=basic +seed=1", "+test=extremes +seed=2", "+test=errors +seed=3",
                 "+test=revisit +seed=4", "+test=short +seed=5", "+test=reset_core +seed=6", "+test=reset_cfg +seed=7",
                 "+test=registers +seed=8", "+test=load_forward +seed=9", "+test=stalls +seed=10",
                 "+test=pressure +seed=11"]
  },
  "spec": "doc/plan.rst",
  "model": "model/osem_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/osem_engine.sdc"]},
  "goal": {"figure": "bench_entries_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": ["Design of Fast and Low Power Multiplier"]}
}
