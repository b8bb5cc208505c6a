{
  "top": "sfd_top",
  "files": [
    "rtl/sfd_pkg.sv",
    "rtl/sfd_clock_gate.sv",
    "rtl/sfd_sync.sv",
    "rtl/sfd_reset_sync.sv",
    "rtl/sfd_sram_256x64.sv",
    "rtl/sfd_sram_256x32.sv",
    "rtl/sfd_rf_128x64.sv",
    "rtl/sfd_rf_32x46.sv",
    "rtl/sfd_reset_ctrl.sv",
    "rtl/sfd_pixel_in.sv",
    "rtl/sfd_config.sv",
    "rtl/sfd_strip_buffer.sv",
    "rtl/sfd_sequencer.sv",
    "rtl/sfd_fft_butterfly.sv",
    "rtl/sfd_fft_twiddle.sv",
    "rtl/sfd_fft_rotator.sv",
    "rtl/sfd_fft32.sv",
    "rtl/sfd_transpose.sv",
    "rtl/sfd_row_engine.sv",
    "rtl/sfd_column_engine.sv",
    "rtl/sfd_tracker_map.sv",
    "rtl/sfd_peak_tracker.sv",
    "rtl/sfd_detector_cluster.sv",
    "rtl/sfd_detector.sv",
    "rtl/sfd_record_queue.sv",
    "rtl/sfd_capture_pipe.sv",
    "rtl/sfd_top.sv"
  ],
  "inc": [],
  "defines": ["SFD_GATED_WRAPPERS"],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_pix", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_pix_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sfd_tb",
    "files": ["model/sfd_model_pkg.sv", "tb/sfd_tb_pkg.sv", "tb/sfd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=config",
                 "+test=learn_hold",
                 "+test=conjugate",
                 "+test=backpressure",
                 "+test=core_reset",
                 "+test=pix_reset",
                 "+test=capture",
                 "+test=config_full",
                 "+test=limits",
                 "+test=random",
                 "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfd_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_tile", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
