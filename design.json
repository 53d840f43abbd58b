{
  "top": "dmttx_lane",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/axi_slave.sv",
    "rtl/ccdm_block_input.sv",
    "rtl/ccdm_decode_loop.sv",
    "rtl/ccdm_matcher.sv",
    "rtl/ccdm_reciprocal.sv",
    "rtl/ccdm_staging.sv",
    "rtl/cyclic_prefix.sv",
    "rtl/deskew.sv",
    "rtl/dmttx_lane.sv",
    "rtl/elastic_buffer.sv",
    "rtl/gearbox.sv",
    "rtl/ifft.sv",
    "rtl/ifft_butterfly.sv",
    "rtl/ifft_commutator.sv",
    "rtl/ifft_input.sv",
    "rtl/ifft_stage.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/lane_read.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_rx.sv",
    "rtl/loading_control.sv",
    "rtl/loading_table.sv",
    "rtl/prefix_buffer.sv",
    "rtl/reassembly_queue.sv",
    "rtl/reorder_buffer.sv",
    "rtl/symbol_timer.sv",
    "rtl/tone_mapper.sv",
    "rtl/macros/fakeram7_64x28.sv",
    "rtl/macros/fakeregfile_32x46.sv",
    "rtl/macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "hrx0_clk",
      "period_ns": 5.713,
      "target_ns": 5.713
    },
    {
      "port": "hrx1_clk",
      "period_ns": 5.713,
      "target_ns": 5.713
    },
    {
      "port": "hrx2_clk",
      "period_ns": 5.713,
      "target_ns": 5.713
    },
    {
      "port": "hrx3_clk",
      "period_ns": 5.713,
      "target_ns": 5.713
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmttx_lane_tb",
    "files": [
      "tb/host_lane_driver.sv",
      "tb/axi_lite_master.sv",
      "tb/dac_checker.sv",
      "tb/dmttx_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offset_skew",
      "+test=resets",
      "+test=axi",
      "+test=swap",
      "+test=sync",
      "+test=stop_restart",
      "+test=lengths",
      "+test=tone32",
      "+test=events",
      "+test=pause",
      "+test=clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmttx/lane.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 36.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel FFT Algorithms on Network-on-Chips"
    ]
  }
}
