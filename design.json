{
  "top": "fru",
  "files": [
    "rtl/fru_pkg.sv",
    "rtl/fru_cell_writer.sv",
    "rtl/fru_clock_gate.sv",
    "rtl/fru_context_lookup.sv",
    "rtl/fru_crossbar.sv",
    "rtl/fru_descriptor_pool.sv",
    "rtl/fru_free_list.sv",
    "rtl/fru_gather_align.sv",
    "rtl/fru_gather_engine.sv",
    "rtl/fru_gather_fifo.sv",
    "rtl/fru_header_extract.sv",
    "rtl/fru_insert_engine.sv",
    "rtl/fru_insert_lane.sv",
    "rtl/fru_insert_levels.sv",
    "rtl/fru_insert_queue.sv",
    "rtl/fru_insert_settle.sv",
    "rtl/fru_insert_write_queue.sv",
    "rtl/fru_lookup_queue.sv",
    "rtl/fru_lookup_refused.sv",
    "rtl/fru_registers.sv",
    "rtl/fru_reset_pipe.sv",
    "rtl/fru_sram.sv",
    "rtl/fru_writer_beat_buffer.sv",
    "rtl/fru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fru_tb",
    "files": [
      "tests/bench/fru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=ordered,overlap",
      "+test=invalid,collision,urgentpass",
      "+test=timeout",
      "+test=exhaust",
      "+test=reset_core,reset_axil,reset_both",
      "+test=train,outoforder,longlists,longmisses",
      "+test=registers,descriptors",
      "+test=admission,passthrough,padding,padding_pops",
      "+test=line_rate",
      "+test=completions,freelists,singleruns,cutruns",
      "+test=signatures,interleaved,searches,sharedsig"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fru_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/fru_func.sdc"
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
