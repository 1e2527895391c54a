{
  "top": "channel_encoder",
  "files": [
    "rtl/enc_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "channel_encoder_tb",
    "files": [
      "tb/channel_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases", "tests/cycles"
    ],
    "seconds": 20,
    "plusargs": [
      "+case=smoke +regs=1 +ready=random +gaps=1 +hold=200",
      "+case=ldpc_bg1",
      "+case=ldpc_bg2 +reset=reg",
      "+case=nr_qm +gaps=1",
      "+case=turbo",
      "+case=polar +regs=1 +ready=random",
      "+case=family_change +pairs=1",
      "+case=errors +ready=random +gaps=1",
      "+case=workload",
      "+case=family_change +pairs=1 +reset=core +ready=random",
      "+case=family_change +reset=both +gaps=1",
      "+case=workload +reset=min"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ldpc_bg1_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TS 36.212",
      "TS 38.212"
    ]
  }
}
