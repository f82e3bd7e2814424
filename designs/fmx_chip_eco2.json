{
  "top": "fmx_chip",
  "files": [
    "build/fmx_chip_eco2/src/rtl/fmx_chip.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_clk_gate.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_clk_mux.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_clk_rst.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_core.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_demux.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_event_cross.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_fec.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_gf_cmul.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_gf_inv.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_gf_mul.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_gpio.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_i2s.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_ilv.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_ilv_addr.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_ilv_track.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_mailbox.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_mux.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_pad_in.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_pad_io.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_pad_iovdd.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_pad_iovss.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_pad_out.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_pad_vdd.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_pad_vss.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_pixclk_loop.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_ram_256x32.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_ram_512x32.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_regs.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_ret_rx.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_ret_tx.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_revision.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_rs_chien.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_rs_correct.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_rs_forney.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_rs_solver.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_rs_syndrome.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_rsdec.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_rsenc.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_rst_sync.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_spi.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_sync.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_usb.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_usb_buffer.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_usb_downstream.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_usb_link_rx.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_usb_link_tx.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_usb_rx.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_usb_tx.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_usb_upstream.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_vid_in.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_vid_out.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_vid_pack.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_vid_unpack.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_wide_rx.sv",
    "build/fmx_chip_eco2/src/rtl/fmx_wide_tx.sv"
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
      "build/fmx_chip_eco2/src/tb/fmx_tb_fiber_far_end.sv",
      "build/fmx_chip_eco2/src/tb/fmx_tb_i2s_sink.sv",
      "build/fmx_chip_eco2/src/tb/fmx_tb_i2s_source.sv",
      "build/fmx_chip_eco2/src/tb/fmx_tb_ret_far_end.sv",
      "build/fmx_chip_eco2/src/tb/fmx_tb_spi_master.sv",
      "build/fmx_chip_eco2/src/tb/fmx_tb_usb_model.sv",
      "build/fmx_chip_eco2/src/tb/fmx_tb_vcxo.sv",
      "build/fmx_chip_eco2/src/tb/fmx_tb_video_sink.sv",
      "build/fmx_chip_eco2/src/tb/fmx_tb_video_source.sv",
      "build/fmx_chip_eco2/src/tb/fmx_chip_tb.sv"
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
