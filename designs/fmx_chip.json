{
  "top": "fmx_chip",
  "files": [
    "rtl/fmx_chip.sv",
    "rtl/fmx_clk_gate.sv",
    "rtl/fmx_clk_mux.sv",
    "rtl/fmx_clk_rst.sv",
    "rtl/fmx_core.sv",
    "rtl/fmx_demux.sv",
    "rtl/fmx_event_cross.sv",
    "rtl/fmx_far_up.sv",
    "rtl/fmx_fec.sv",
    "rtl/fmx_gf_cmul.sv",
    "rtl/fmx_gf_inv.sv",
    "rtl/fmx_gf_mul.sv",
    "rtl/fmx_gpio.sv",
    "rtl/fmx_i2s.sv",
    "rtl/fmx_ilv.sv",
    "rtl/fmx_ilv_addr.sv",
    "rtl/fmx_ilv_track.sv",
    "rtl/fmx_mailbox.sv",
    "rtl/fmx_mux.sv",
    "rtl/fmx_pad_in.sv",
    "rtl/fmx_pad_io.sv",
    "rtl/fmx_pad_iovdd.sv",
    "rtl/fmx_pad_iovss.sv",
    "rtl/fmx_pad_out.sv",
    "rtl/fmx_pad_vdd.sv",
    "rtl/fmx_pad_vss.sv",
    "rtl/fmx_pixclk_loop.sv",
    "rtl/fmx_ram_256x32.sv",
    "rtl/fmx_ram_512x32.sv",
    "rtl/fmx_regs.sv",
    "rtl/fmx_ret_rx.sv",
    "rtl/fmx_ret_tx.sv",
    "rtl/fmx_revision.sv",
    "rtl/fmx_rs_chien.sv",
    "rtl/fmx_rs_correct.sv",
    "rtl/fmx_rs_forney.sv",
    "rtl/fmx_rs_solver.sv",
    "rtl/fmx_rs_syndrome.sv",
    "rtl/fmx_rsdec.sv",
    "rtl/fmx_rsenc.sv",
    "rtl/fmx_rst_sync.sv",
    "rtl/fmx_spi.sv",
    "rtl/fmx_sync.sv",
    "rtl/fmx_usb.sv",
    "rtl/fmx_usb_buffer.sv",
    "rtl/fmx_usb_downstream.sv",
    "rtl/fmx_usb_link_rx.sv",
    "rtl/fmx_usb_link_tx.sv",
    "rtl/fmx_usb_pair.sv",
    "rtl/fmx_usb_rx.sv",
    "rtl/fmx_usb_tx.sv",
    "rtl/fmx_usb_upstream.sv",
    "rtl/fmx_vid_in.sv",
    "rtl/fmx_vid_out.sv",
    "rtl/fmx_vid_pack.sv",
    "rtl/fmx_vid_unpack.sv",
    "rtl/fmx_wide_rx.sv",
    "rtl/fmx_wide_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "line_ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "vcxo_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "pix_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "fiber_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ret_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fmx_chip_tb",
    "files": [
      "tb/fmx_tb_fiber_far_end.sv",
      "tb/fmx_tb_i2s_sink.sv",
      "tb/fmx_tb_i2s_source.sv",
      "tb/fmx_tb_ret_far_end.sv",
      "tb/fmx_tb_spi_master.sv",
      "tb/fmx_tb_usb_model.sv",
      "tb/fmx_tb_vcxo.sv",
      "tb/fmx_tb_video_sink.sv",
      "tb/fmx_tb_video_source.sv",
      "tb/fmx_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=transmit",
      "+test=registers",
      "+test=pads",
      "+test=retlink",
      "+test=usb_host",
      "+test=usb_device",
      "+test=lock",
      "+test=resets_tx",
      "+test=resets_rx",
      "+test=vcxo",
      "+test=ingress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fmxmodel/line.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fmx_fec"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fmx_chip/config.mk",
    "sdc": [
      "constraints/fmx_chip_tx.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
