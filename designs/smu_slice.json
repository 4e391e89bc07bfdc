{
  "top": "smu_slice",
  "files": [
    "build/metal/source/rtl/smu_pkg.sv",
    "build/metal/source/rtl/smu_clock_gate.sv",
    "build/metal/source/rtl/smu_bank.sv",
    "build/metal/source/rtl/smu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "erodium_smu_tb",
    "files": [
      "build/metal/source/rtl/smu_sync.sv",
      "build/metal/source/rtl/smu_reset_sync.sv",
      "build/metal/source/rtl/smu_ingest.sv",
      "build/metal/source/rtl/smu_sequencer.sv",
      "build/metal/source/rtl/smu_registers.sv",
      "build/metal/source/rtl/smu_tie_pair.sv",
      "build/metal/source/rtl/smu_reg_host.sv",
      "build/metal/source/rtl/smu_reg_core.sv",
      "build/metal/source/rtl/erodium_smu.sv",
      "build/metal/source/tb/smu_tb_pkg.sv",
      "build/metal/source/tb/erodium_smu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=heights +seed=1",
      "+test=tall +seed=2",
      "+test=boundaries +seed=3",
      "+test=streams +seed=4",
      "+test=drops +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=both_resets +seed=9",
      "+test=registers",
      "+test=random +seed=10"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/source/model/smu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/smu_slice_func.sdc"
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
