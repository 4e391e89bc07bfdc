{
  "top": "erodium_smu",
  "files": [
    "build/h128/source/rtl/smu_pkg.sv",
    "build/h128/source/rtl/smu_clock_gate.sv",
    "build/h128/source/rtl/smu_bank.sv",
    "build/h128/source/rtl/smu_slice.sv",
    "build/h128/source/rtl/smu_sync.sv",
    "build/h128/source/rtl/smu_reset_sync.sv",
    "build/h128/source/rtl/smu_ingest.sv",
    "build/h128/source/rtl/smu_sequencer.sv",
    "build/h128/source/rtl/smu_registers.sv",
    "build/h128/source/rtl/smu_tie_pair.sv",
    "build/h128/source/rtl/smu_reg_host.sv",
    "build/h128/source/rtl/smu_reg_core.sv",
    "build/h128/source/rtl/erodium_smu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erodium_smu_tb",
    "files": [
      "build/h128/source/tb/smu_tb_pkg.sv",
      "build/h128/source/tb/erodium_smu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=heights +seed=1 +also=tiles",
      "+test=tall +seed=2",
      "+test=boundaries +seed=3",
      "+test=streams +seed=4",
      "+test=drops +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7 +also=id",
      "+test=both_resets +seed=8",
      "+test=both_resets +seed=9",
      "+test=registers +also=shape_reserved",
      "+test=random +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/h128/source/model/smu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "smu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/erodium_smu_func.sdc"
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
