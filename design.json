{
  "top": "dir_slice",
  "files": [
    "rtl/clk_gate.v",
    "rtl/dir_array.v",
    "rtl/dir_channel.v",
    "rtl/dir_compare.v",
    "rtl/dir_entry_address.v",
    "rtl/dir_fatal_flag.v",
    "rtl/dir_fill_stage.v",
    "rtl/dir_ingress.v",
    "rtl/dir_init.v",
    "rtl/dir_init_twin.v",
    "rtl/dir_lag.v",
    "rtl/dir_outq.v",
    "rtl/dir_pipe.v",
    "rtl/dir_port_reg.v",
    "rtl/dir_regs.v",
    "rtl/dir_replay.v",
    "rtl/dir_replay_seq.v",
    "rtl/dir_retain.v",
    "rtl/dir_ring.v",
    "rtl/dir_secded_addr.v",
    "rtl/dir_secded_dec.v",
    "rtl/dir_secded_enc.v",
    "rtl/dir_tracker.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x64.v",
    "rtl/sram_32x46.v",
    "rtl/sync_2ff.v",
    "rtl/dir_slice.v"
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
      "model/dir_model.sv",
      "tb/dir_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/protocol_cases.txt"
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
  "model": "model/dir_model.sv",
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
