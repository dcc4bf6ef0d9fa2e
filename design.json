{
  "top": "jsc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sample_input.sv",
    "rtl/metrology_frontend.sv",
    "rtl/sine_rom.sv",
    "rtl/timing_lane.sv",
    "rtl/timing_model.sv",
    "rtl/farrow_lane.sv",
    "rtl/sample_output.sv",
    "rtl/ghost_counter.sv",
    "rtl/ghost_solver.sv",
    "rtl/ghost_fit.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/jsc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jsc_tb",
    "files": ["tb/jsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ghost +seed=1",
      "+test=scanstart +seed=1",
      "+test=offsets +seed=1",
      "+test=metrology +seed=1",
      "+test=sync +seed=1",
      "+test=registers +seed=1",
      "+test=stepclamps +seed=1",
      "+test=repairs +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jsc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_samples_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
