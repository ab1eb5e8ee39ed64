{
  "top": "isu",
  "files": ["build/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "isu_tb",
    "files": ["build/src/tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=wakeup",
      "+test=misses",
      "+test=stall",
      "+test=branch",
      "+test=warps",
      "+test=main_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=returns",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/isu_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/isu.sdc"]},
  "goal": {"figure": "bench_tuples_per_1000_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
