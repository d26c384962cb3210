{
  "top": "unbrx_cancel",
  "files": [
    "rtl/unbrx_pkg.sv",
    "rtl/search_pkg.sv",
    "rtl/cancel_buffers.sv",
    "rtl/cancel_fft.sv",
    "rtl/cancel_regen.sv",
    "rtl/cancel_rewrite.sv",
    "rtl/cancel_subtract.sv",
    "rtl/cancel_track.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/log_power.sv",
    "rtl/mbist_cmp.sv",
    "rtl/nco_sincos.sv",
    "rtl/sram_64x64.sv",
    "rtl/unbrx_cancel.sv"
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
      "rtl/unbrx_pkg.sv",
      "rtl/search_pkg.sv",
      "rtl/burst_cordic.sv",
      "rtl/burst_crc.sv",
      "rtl/burst_decimator.sv",
      "rtl/burst_dedup.sv",
      "rtl/burst_demod.sv",
      "rtl/burst_engine.sv",
      "rtl/burst_framer.sv",
      "rtl/burst_job_queue.sv",
      "rtl/burst_mixer.sv",
      "rtl/burst_pll.sv",
      "rtl/burst_reader.sv",
      "rtl/burst_timing.sv",
      "rtl/clamp_hi.sv",
      "rtl/clamp_lo.sv",
      "rtl/clock_gate.sv",
      "rtl/fft_butterfly.sv",
      "rtl/fft_twiddle_rom.sv",
      "rtl/host_arbiter.sv",
      "rtl/host_fifo.sv",
      "rtl/host_if.sv",
      "rtl/host_stream.sv",
      "rtl/ingest.sv",
      "rtl/live_fft.sv",
      "rtl/live_fft_groups.sv",
      "rtl/log_power.sv",
      "rtl/mbist.sv",
      "rtl/mbist_cmp.sv",
      "rtl/mbist_march.sv",
      "rtl/nco_sincos.sv",
      "rtl/partition_clamps.sv",
      "rtl/pwr_ctrl.sv",
      "rtl/pwr_job.sv",
      "rtl/pwr_trace.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_bank.sv",
      "rtl/ring_ctrl.sv",
      "rtl/ring_rdq.sv",
      "rtl/search_chunks.sv",
      "rtl/search_detect.sv",
      "rtl/search_entry.sv",
      "rtl/search_link.sv",
      "rtl/sram_1024x64.sv",
      "rtl/sram_64x64.sv",
      "rtl/sync_bit.sv",
      "rtl/track_search.sv",
      "rtl/unbrx_slice.sv",
      "rtl/wf_ctrl.sv",
      "rtl/wf_readback.sv",
      "rtl/wf_request_buffer.sv",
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
