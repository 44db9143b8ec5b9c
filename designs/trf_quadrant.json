{
  "top": "trf_quadrant",
  "files": [
    "rtl/trf_pkg.sv",
    "rtl/trf_clock_gate.sv",
    "rtl/trf_slice_buffer.sv",
    "rtl/trf_sweep.sv",
    "rtl/trf_road_lane.sv",
    "rtl/trf_sector_match.sv",
    "rtl/trf_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trf_tb",
    "instance": "dut.u_quadrant0",
    "files": [
      "rtl/trf_sync.sv",
      "rtl/trf_reset_sync.sv",
      "rtl/trf_clock_shaper.sv",
      "rtl/trf_clock_divider.sv",
      "rtl/trf_road_ram.sv",
      "rtl/trf_input_stage.sv",
      "rtl/trf_distribute.sv",
      "rtl/trf_cfg_port.sv",
      "rtl/trf_regfile.sv",
      "rtl/trf_mem_ctrl.sv",
      "rtl/trf_road_port.sv",
      "rtl/trf_merge_rank.sv",
      "rtl/trf_merge.sv",
      "rtl/kedougou_trf.sv",
      "tb/trf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model +case=random +seed=2",
      "+test=model +case=hitmask +seed=3",
      "+test=model +case=masks +seed=4",
      "+test=model +case=duplicates +seed=5",
      "+test=framing +seed=6",
      "+test=walk +seed=7",
      "+test=registers +seed=8",
      "+test=collisions +seed=9",
      "+test=resets +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trf_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/trf_quadrant.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
