{
  "top": "dir_slice",
  "files": [
    "build/eco/src/rtl/clk_gate.v",
    "build/eco/src/rtl/dir_array.v",
    "build/eco/src/rtl/dir_channel.v",
    "build/eco/src/rtl/dir_compare.v",
    "build/eco/src/rtl/dir_fill_stage.v",
    "build/eco/src/rtl/dir_ingress.v",
    "build/eco/src/rtl/dir_init.v",
    "build/eco/src/rtl/dir_lag.v",
    "build/eco/src/rtl/dir_outq.v",
    "build/eco/src/rtl/dir_pipe.v",
    "build/eco/src/rtl/dir_port_reg.v",
    "build/eco/src/rtl/dir_regs.v",
    "build/eco/src/rtl/dir_replay.v",
    "build/eco/src/rtl/dir_replay_seq.v",
    "build/eco/src/rtl/dir_retain.v",
    "build/eco/src/rtl/dir_ring.v",
    "build/eco/src/rtl/dir_secded_dec.v",
    "build/eco/src/rtl/dir_secded_enc.v",
    "build/eco/src/rtl/dir_tracker.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/sram_32x46.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/dir_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dir_tb",
    "files": [
      "build/eco/src/model/dir_model.sv",
      "build/eco/src/tb/dir_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/protocol_cases.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflict",
      "+test=replay",
      "+test=replay_blocked",
      "+test=fatal",
      "+test=ecc",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/dir_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dir_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Temporally Staggered Dual-Core Lockstep RV32I SoC with Custom-ISA Sensor Arbitration and Deterministic 3-Cycle Rollback for Brake-by-Wire Systems",
      "Multilayer hardening of a RISC-V system-on-chip with checkpoint and rollback (untitled paper)"
    ]
  }
}
