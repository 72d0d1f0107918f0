{
  "top": "bicm",
  "files": [
    "build/bicm_pause/rtl/bicm_pkg.sv",
    "build/bicm_pause/rtl/bicm_bch_matrix_pkg.sv",
    "build/bicm_pause/rtl/bicm_sram.sv",
    "build/bicm_pause/rtl/bicm_rst_sync.sv",
    "build/bicm_pause/rtl/bicm_clock_gate.sv",
    "build/bicm_pause/rtl/bicm_regs_context.sv",
    "build/bicm_pause/rtl/bicm_regs.sv",
    "build/bicm_pause/rtl/bicm_stats.sv",
    "build/bicm_pause/rtl/bicm_sched_pipe.sv",
    "build/bicm_pause/rtl/bicm_sched.sv",
    "build/bicm_pause/rtl/bicm_ingress.sv",
    "build/bicm_pause/rtl/bicm_bch.sv",
    "build/bicm_pause/rtl/bicm_ldpc_rom.sv",
    "build/bicm_pause/rtl/bicm_ldpc.sv",
    "build/bicm_pause/rtl/bicm_bil_columns.sv",
    "build/bicm_pause/rtl/bicm_bil_demux.sv",
    "build/bicm_pause/rtl/bicm_bil_column.sv",
    "build/bicm_pause/rtl/bicm_bil_cell_fifo.sv",
    "build/bicm_pause/rtl/bicm_bil_drain.sv",
    "build/bicm_pause/rtl/bicm_bil.sv",
    "build/bicm_pause/rtl/bicm_cil_permutation.sv",
    "build/bicm_pause/rtl/bicm_cil_shift.sv",
    "build/bicm_pause/rtl/bicm_cil_writer.sv",
    "build/bicm_pause/rtl/bicm_cil_drain.sv",
    "build/bicm_pause/rtl/bicm_cil.sv",
    "build/bicm_pause/rtl/bicm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.152,
      "target_ns": 12.152
    },
    {
      "port": "clk_cfg",
      "period_ns": 24.304,
      "target_ns": 24.304
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bicm_tb",
    "files": [
      "build/bicm_pause/tb/bicm_tb_check.sv",
      "build/bicm_pause/tb/bicm_tb_trace.sv",
      "build/bicm_pause/tb/bicm_tb.sv"
    ],
    "inc": [
      "build/bicm_pause/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=constellations +seed=2",
      "+test=faults +seed=3",
      "+test=stalls +seed=4",
      "+test=axil +seed=5",
      "+test=deadlines +seed=6",
      "+test=contexts +seed=7",
      "+test=frames +seed=8",
      "+test=resets +seed=9",
      "+test=pause +seed=10",
      "+test=backtoback +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bicm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/bicm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fec_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 755 V1.4.1, Digital Video Broadcasting (DVB); Frame structure channel coding and modulation for a second generation digital terrestrial television broadcasting system (DVB-T2)"
    ]
  }
}
