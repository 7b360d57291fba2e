{
  "top": "llc_slice",
  "files": [
    "build/metal/rtl/llc_pkg.sv",
    "build/metal/rtl/llc_ecc_pkg.sv",
    "build/metal/rtl/llc_ecc_encode.sv",
    "build/metal/rtl/llc_ecc_decode.sv",
    "build/metal/rtl/llc_clock_gate.sv",
    "build/metal/rtl/llc_sync.sv",
    "build/metal/rtl/llc_sram_256x128.sv",
    "build/metal/rtl/llc_sram_256x64.sv",
    "build/metal/rtl/llc_sram_256x32.sv",
    "build/metal/rtl/llc_sram_128x64.sv",
    "build/metal/rtl/llc_bank_command.sv",
    "build/metal/rtl/llc_bank_meta.sv",
    "build/metal/rtl/llc_bank_merge.sv",
    "build/metal/rtl/llc_bank_inject.sv",
    "build/metal/rtl/llc_bank_return.sv",
    "build/metal/rtl/llc_bank.sv",
    "build/metal/rtl/llc_hash.sv",
    "build/metal/rtl/llc_mod127.sv",
    "build/metal/rtl/llc_tag_fifo.sv",
    "build/metal/rtl/llc_tag_way.sv",
    "build/metal/rtl/llc_tag_match.sv",
    "build/metal/rtl/llc_reuse_array.sv",
    "build/metal/rtl/llc_sector_victim.sv",
    "build/metal/rtl/llc_pst.sv",
    "build/metal/rtl/llc_holdoff_queue.sv",
    "build/metal/rtl/llc_tag_op_queue.sv",
    "build/metal/rtl/llc_fill_sequencer.sv",
    "build/metal/rtl/llc_tag.sv",
    "build/metal/rtl/llc_clock_divider.sv",
    "build/metal/rtl/llc_reset.sv",
    "build/metal/rtl/llc_request_port.sv",
    "build/metal/rtl/llc_write_pool.sv",
    "build/metal/rtl/llc_fill_buffer.sv",
    "build/metal/rtl/llc_scheduler.sv",
    "build/metal/rtl/llc_return_path.sv",
    "build/metal/rtl/llc_read_buffer.sv",
    "build/metal/rtl/llc_evict_buffer.sv",
    "build/metal/rtl/llc_miss_queue.sv",
    "build/metal/rtl/llc_registers.sv",
    "build/metal/rtl/llc_axi_slave.sv",
    "build/metal/rtl/llc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_slice_tb",
    "files": [
      "build/metal/tb/llc_model.sv",
      "build/metal/tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "defines": [
      "LLC_REVISION_ECO",
      "LLC_REVISION_C"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=exact +seed=3",
      "+test=exact +seed=4",
      "+test=ecc +seed=5",
      "+test=registers +seed=6",
      "+test=pst_full +seed=7",
      "+test=ordering +seed=8",
      "+test=reset_mid +seed=9",
      "+test=reset_min +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=capacity +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/tb/llc_model.sv",
  "macros": [
    "llc_bank",
    "llc_tag",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_slice/config.mk",
    "sdc": [
      "constraints/llc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
