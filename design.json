{
  "top": "ilheus_ifft",
  "files": [
    "rtl/ifft_clock_gate.sv",
    "rtl/ifft_clock_mux.sv",
    "rtl/ifft_clock_reset.sv",
    "rtl/ifft_cp_insert.sv",
    "rtl/ifft_fft.sv",
    "rtl/ifft_fft_add_round.sv",
    "rtl/ifft_fft_booth_row.sv",
    "rtl/ifft_fft_csa_tree.sv",
    "rtl/ifft_fft_delay_flops.sv",
    "rtl/ifft_fft_delay_sram.sv",
    "rtl/ifft_fft_multiplier.sv",
    "rtl/ifft_fft_quadrant.sv",
    "rtl/ifft_fft_saturate.sv",
    "rtl/ifft_fft_stage.sv",
    "rtl/ifft_fft_twiddle.sv",
    "rtl/ifft_fft_twiddle_ram.sv",
    "rtl/ifft_grid.sv",
    "rtl/ifft_loader.sv",
    "rtl/ifft_out_serializer.sv",
    "rtl/ifft_ring_node.sv",
    "rtl/ifft_rotator.sv",
    "rtl/ifft_scheduler.sv",
    "rtl/ifft_sram_1p.sv",
    "rtl/ifft_sram_2p.sv",
    "rtl/ifft_sync_bit.sv",
    "rtl/ifft_twiddle_rom_w1024.sv",
    "rtl/ifft_twiddle_rom_w16.sv",
    "rtl/ifft_twiddle_rom_w256.sv",
    "rtl/ifft_twiddle_rom_w64.sv",
    "rtl/ifft_uplink_pipe.sv",
    "rtl/ilheus_ifft.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ul",
      "period_ns": 2.03451,
      "target_ns": 2.03451
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ul_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilheus_ifft_tb",
    "files": [
      "tb/clock_order_cells.sv",
      "tb/twiddle_ram_cells.sv",
      "tb/ilheus_ifft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fullscale",
      "+test=errors",
      "+test=lookahead",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=ring",
      "+test=reset_ul +zero_delay_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilheus_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ifft_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
