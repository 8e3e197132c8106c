{
  "top": "tmu",
  "files": [
    "rtl/tmu_sync.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_tile_bank.sv",
    "rtl/tmu_acc_bank.sv",
    "rtl/tmu_pkg.sv",
    "rtl/tmu_reset.sv",
    "rtl/tmu_sequencer.sv",
    "rtl/tmu_pipeline.sv",
    "rtl/tmu_load_port.sv",
    "rtl/tmu_tile_array.sv",
    "rtl/tmu_operand.sv",
    "rtl/tmu_dot_cell.sv",
    "rtl/tmu_dot_column.sv",
    "rtl/tmu_accumulator.sv",
    "rtl/tmu_store_port.sv",
    "rtl/tmu_completion.sv",
    "rtl/tmu_snapshot.sv",
    "rtl/tmu_registers.sv",
    "rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tmu_tb",
    "files": ["model/tmu_model.sv", "tb/tmu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=errors",
                 "+test=stalls", "+test=core_reset", "+test=cfg_reset", "+test=registers", "+test=workload",
                 "+test=store_order", "+test=status_reset", "+test=port_reset"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmu_model.sv",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tmu_func.sdc"]},
  "goal": {"figure": "bench_tdp_cycles", "claimed": 272},
  "lineage": {"kind": "own", "documents": []}
}
