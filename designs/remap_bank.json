{
  "top": "remap_bank",
  "files": [
    "rtl/common/rmc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64_1r1w.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/common/sync_bits.sv",
    "rtl/bank/bank_pkg.sv",
    "rtl/bank/bank_clear.sv",
    "rtl/bank/bank_dispatch.sv",
    "rtl/bank/bank_hot_list.sv",
    "rtl/bank/bank_input.sv",
    "rtl/bank/bank_lookup.sv",
    "rtl/bank/bank_miss.sv",
    "rtl/bank/bank_queue.sv",
    "rtl/bank/bank_sketch.sv",
    "rtl/bank/bank_watch.sv",
    "rtl/bank/hot_list_tree.sv",
    "rtl/bank/remap_bank.sv",
    "rtl/bank/secded_correct.sv",
    "rtl/bank/secded_encode.sv",
    "rtl/bank/secded_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1,
      "target_ns": 1
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "brodick_rmc_tb",
    "files": [
      "rtl/common/rmc_pkg.sv",
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_128x64_1r1w.sv",
      "rtl/common/sram_256x128.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/common/sram_64x28.sv",
      "rtl/common/sync_bits.sv",
      "rtl/top/brodick_rmc.sv",
      "rtl/top/rmc_clock_reset.sv",
      "rtl/top/rmc_crossbar.sv",
      "rtl/top/rmc_csr.sv",
      "rtl/top/rmc_csr_core.sv",
      "rtl/top/rmc_csr_pll.sv",
      "rtl/top/rmc_free_list.sv",
      "rtl/top/rmc_ingress.sv",
      "rtl/top/rmc_load_monitor.sv",
      "rtl/top/rmc_migration.sv",
      "rtl/top/rmc_migration_beats.sv",
      "rtl/top/rmc_migration_slot.sv",
      "rtl/top/rmc_passthrough.sv",
      "rtl/top/rmc_pll.sv",
      "rtl/top/rmc_return_router.sv",
      "rtl/top/rmc_table_unit.sv",
      "rtl/top/rmc_xbar_fifo.sv",
      "rtl/top/rmc_xbar_port.sv",
      "model/rmc_ref_model.sv",
      "tb/rmc_axi_master.sv",
      "tb/rmc_ddr_channel.sv",
      "tb/rmc_host_driver.sv",
      "tb/rmc_scoreboard.sv",
      "tb/brodick_rmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +period_ns=10",
      "+test=latency +period_ns=10",
      "+test=passthrough +period_ns=10",
      "+test=migration +period_ns=10",
      "+test=miss +period_ns=10",
      "+test=ecc +period_ns=10",
      "+test=credits +period_ns=10",
      "+test=reset_core +period_ns=10",
      "+test=reset_other +period_ns=10",
      "+test=reset_all +period_ns=10",
      "+test=axi +period_ns=10",
      "+test=counterexamples +period_ns=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rmc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/remap_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
