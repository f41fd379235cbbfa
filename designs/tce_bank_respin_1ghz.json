{
  "top": "tce_bank",
  "files": [
    "build/eco/respin_1ghz/rtl/tce_pkg.sv",
    "build/eco/respin_1ghz/rtl/tce_secded_pkg.sv",
    "build/eco/respin_1ghz/rtl/tce_bank_pkg.sv",
    "build/eco/respin_1ghz/rtl/tce_bank.sv",
    "build/eco/respin_1ghz/rtl/tce_bank_intake.sv",
    "build/eco/respin_1ghz/rtl/tce_bank_registers.sv",
    "build/eco/respin_1ghz/rtl/tce_clock_gate.sv",
    "build/eco/respin_1ghz/rtl/tce_counter_loop.sv",
    "build/eco/respin_1ghz/rtl/tce_fire_queue.sv",
    "build/eco/respin_1ghz/rtl/tce_list_manager.sv",
    "build/eco/respin_1ghz/rtl/tce_reset_sync.sv",
    "build/eco/respin_1ghz/rtl/tce_ring_node.sv",
    "build/eco/respin_1ghz/rtl/tce_sram_counter.sv",
    "build/eco/respin_1ghz/rtl/tce_sram_trigger.sv",
    "build/eco/respin_1ghz/rtl/tce_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "tce_tb",
    "instance": "dut.u_bank0",
    "files": [
      "build/eco/respin_1ghz/rtl/tce_fire_arbiter.sv",
      "build/eco/respin_1ghz/rtl/tce_port_ingress.sv",
      "build/eco/respin_1ghz/rtl/tce_response_return.sv",
      "build/eco/respin_1ghz/rtl/tce_slot_arbiter.sv",
      "build/eco/respin_1ghz/rtl/tce_spine.sv",
      "build/eco/respin_1ghz/rtl/tce_spine_registers.sv",
      "build/eco/respin_1ghz/rtl/tce_top.sv",
      "build/eco/respin_1ghz/tb/tce_sram_fault_pkg.sv",
      "build/eco/respin_1ghz/tb/tce_tb_pkg.sv",
      "build/eco/respin_1ghz/tb/tce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=latency +seed=1 +period_ns=1.0",
      "+test=idle +seed=1 +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=gaps +seed=2 +period_ns=1.0",
      "+test=lists +seed=3 +steady +stream +period_ns=1.0",
      "+test=errors +seed=4 +queued +period_ns=1.0",
      "+test=resets +seed=5 +period_ns=1.0",
      "+test=ring +seed=6 +period_ns=1.0",
      "+test=turns +seed=7 +credits +period_ns=1.0",
      "+test=saturate +seed=8 +period_ns=1.0",
      "+test=allocation +seed=9 +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}