{
  "top": "msm_tile",
  "files": [
    "rtl/msm_pkg.sv",
    "rtl/msm_bank.sv",
    "rtl/msm_bist_engine.sv",
    "rtl/msm_line_walk.sv",
    "rtl/msm_lane.sv",
    "rtl/msm_tile_access.sv",
    "rtl/msm_tile_conv.sv",
    "rtl/msm_tile_stream.sv",
    "rtl/msm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msm_tb",
    "files": [
      "rtl/msm_addr_gen.sv",
      "rtl/msm_ahb_cdc.sv",
      "rtl/msm_ahb_slave.sv",
      "rtl/msm_bist_ctrl.sv",
      "rtl/msm_clock_mux.sv",
      "rtl/msm_copy_engine.sv",
      "rtl/msm_crossbar.sv",
      "rtl/msm_engine.sv",
      "rtl/msm_filter_pipe.sv",
      "rtl/msm_grid_in.sv",
      "rtl/msm_grid_out.sv",
      "rtl/msm_link.sv",
      "rtl/msm_program.sv",
      "rtl/msm_regs.sv",
      "rtl/msm_sequencer.sv",
      "rtl/msm_staging.sv",
      "rtl/msm_station.sv",
      "rtl/msm_sync.sv",
      "tb/msm_tb_link.sv",
      "tb/msm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=levels",
      "+test=bist +fault_cycle=18000 +fault_addr=90 +fault_bit=22 +fault_value=1",
      "+test=reset_exchange",
      "+test=ahb_resets",
      "+test=link_stress",
      "+test=bist_during_solve",
      "+test=framing",
      "+test=busy_unload",
      "+test=late_neighbour",
      "+test=alignment",
      "+test=reset_ports"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/msm_math.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/msm_tile_func.sdc"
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
