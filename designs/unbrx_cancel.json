{
  "top": "unbrx_cancel",
  "files": [
    "build/eco/rtl/unbrx_pkg.sv",
    "build/eco/rtl/search_pkg.sv",
    "build/eco/rtl/cancel_buffers.sv",
    "build/eco/rtl/cancel_fft.sv",
    "build/eco/rtl/cancel_regen.sv",
    "build/eco/rtl/cancel_rewrite.sv",
    "build/eco/rtl/cancel_subtract.sv",
    "build/eco/rtl/cancel_track.sv",
    "build/eco/rtl/fft_butterfly.sv",
    "build/eco/rtl/fft_twiddle_rom.sv",
    "build/eco/rtl/log_power.sv",
    "build/eco/rtl/mbist_cmp.sv",
    "build/eco/rtl/nco_sincos.sv",
    "build/eco/rtl/sram_64x64.sv",
    "build/eco/rtl/unbrx_cancel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "unbrx_tb",
    "files": [
      "build/eco/rtl/unbrx_pkg.sv",
      "build/eco/rtl/search_pkg.sv",
      "build/eco/rtl/burst_cordic.sv",
      "build/eco/rtl/burst_crc.sv",
      "build/eco/rtl/burst_decimator.sv",
      "build/eco/rtl/burst_dedup.sv",
      "build/eco/rtl/burst_demod.sv",
      "build/eco/rtl/burst_engine.sv",
      "build/eco/rtl/burst_framer.sv",
      "build/eco/rtl/burst_job_queue.sv",
      "build/eco/rtl/burst_mixer.sv",
      "build/eco/rtl/burst_pll.sv",
      "build/eco/rtl/burst_reader.sv",
      "build/eco/rtl/burst_timing.sv",
      "build/eco/rtl/clamp_hi.sv",
      "build/eco/rtl/clamp_lo.sv",
      "build/eco/rtl/clock_gate.sv",
      "build/eco/rtl/fft_butterfly.sv",
      "build/eco/rtl/fft_twiddle_rom.sv",
      "build/eco/rtl/host_arbiter.sv",
      "build/eco/rtl/host_fifo.sv",
      "build/eco/rtl/host_if.sv",
      "build/eco/rtl/host_stream.sv",
      "build/eco/rtl/ingest.sv",
      "build/eco/rtl/live_fft.sv",
      "build/eco/rtl/live_fft_groups.sv",
      "build/eco/rtl/log_power.sv",
      "build/eco/rtl/mbist.sv",
      "build/eco/rtl/mbist_cmp.sv",
      "build/eco/rtl/mbist_march.sv",
      "build/eco/rtl/nco_sincos.sv",
      "build/eco/rtl/partition_clamps.sv",
      "build/eco/rtl/pwr_ctrl.sv",
      "build/eco/rtl/pwr_job.sv",
      "build/eco/rtl/pwr_trace.sv",
      "build/eco/rtl/reset_sync.sv",
      "build/eco/rtl/ring_bank.sv",
      "build/eco/rtl/ring_ctrl.sv",
      "build/eco/rtl/ring_rdq.sv",
      "build/eco/rtl/search_chunks.sv",
      "build/eco/rtl/search_detect.sv",
      "build/eco/rtl/search_entry.sv",
      "build/eco/rtl/search_link.sv",
      "build/eco/rtl/sram_1024x64.sv",
      "build/eco/rtl/sram_64x64.sv",
      "build/eco/rtl/sync_bit.sv",
      "build/eco/rtl/track_search.sv",
      "build/eco/rtl/unbrx_slice.sv",
      "build/eco/rtl/wf_ctrl.sv",
      "build/eco/rtl/wf_readback.sv",
      "build/eco/rtl/wf_request_buffer.sv",
      "tb/unbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=1 +ready_pct=70",
      "+test=collision +seed=1",
      "+test=overlap +seed=1",
      "+test=power +seed=1",
      "+test=longoff +seed=1",
      "+test=midcol +seed=1",
      "+test=start +seed=1",
      "+test=resets +seed=3",
      "+test=resets_min +seed=4",
      "+test=backpressure +seed=1",
      "+test=config +seed=1",
      "+test=mbist +seed=1"
    ],
    "instance": "dut.u_cancel"
  },
  "spec": "doc/interface.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/unbrx_cancel.sdc"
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
