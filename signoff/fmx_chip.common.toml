# Issoudun-FMX chip: sign-off settings of every release

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Pad cells' Liberty beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "tx"
sdc = ["constraints/fmx_chip_tx.sdc"]

[[mode]]
name = "rx"
sdc = ["constraints/fmx_chip_rx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmx_chip_shift.sdc"]

# Scan capture: the scan clock in every domain with scan enable low, so that paths
# between domains get their hold check
[[mode]]
name = "capture"
sdc = ["constraints/fmx_chip_capture.sdc"]

# The codec partition as the flow hardens it
[[macro]]
name = "fmx_fec"
lef = "build/fmx_fec/views/fmx_fec.lef"
gds = "build/fmx_fec/final.gds"
lib = { slow = "build/fmx_fec/views/fmx_fec_slow.lib", typical = "build/fmx_fec/views/fmx_fec_typ.lib", fast = "build/fmx_fec/views/fmx_fec_fast.lib" }
# The block's own whole sign-off run, on this same GDS
report = "build/signoff/fmx_fec/report.json"

# The flow reads the PDK's own LEFs, whose via rules the layout names, and a bond
# pad abstract made from the PDK's bond pad
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "build/kit/bondpad_70x70.lef"]

# Board loads of 8 and 10 pF lie past the pads' Liberty limits
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the board's loads of 8 pF (fiber ports) and 10 pF (other pins) exceed the pad cells' capacitance limits, which lie below any board load. The output-only cells' delay tables reach 30 pF, but the bidirectional cells' tables end at 10 pF, so the 10 pF pins of the bidirectional cells lie past their tables by the pad's own pin and bond pad, as the pending rows say"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps in scan flops and stitches 16 chains, whose tails reach fiber_data[15:0] through muxes on test_mode that the RTL leaves to the flow"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1) that scan stitching inserts where a chain passes from one clock tree to another."

[[allow]]
what = "loop"
names = ["u_core.u_clk_rst.u_mux_wide.u_mux", "u_core.u_clk_rst.u_mux_ret.u_mux", "u_core.u_clk_rst.u_mux_pix.u_mux"]
reason = "The fiber_clk, ret_clk and pix_clk pads forward a domain clock in one role (pix_clk: with the VCXO as source) and bring one in the other, so each closes a path through its own domain multiplexer. The multiplexer takes the pad's input only when the pad's enable is 0, and role and pixel source change only while the domains are held in reset."

# Asynchronous pins

[[crossing]]
scheme = "other"
from = ["fiber_data"]
to = ["u_core.u_wide_rx.captured"]
modes = ["tx"]
reason = "In transmit the chip drives the wide port itself, so the wide receiver samples the chip's own outputs. The role holds the receiver's search at its start (fmx_wide_rx), so these words never lock and reach nothing."

[[crossing]]
scheme = "other"
from = ["ret_data"]
to = ["u_core.u_ret_rx.captured"]
modes = ["rx"]
reason = "In receive the chip drives the return link itself, so the return receiver samples the chip's own outputs. The role keeps the receiver inactive (fmx_ret_rx clears its alignment and delivers no frame)."

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_spi.u_sync.stage1_q"]
reason = "SPI pins, oversampled by the core clock through fmx_sync."

[[crossing]]
scheme = "synchroniser"
from = ["usb_dp", "usb_dm", "usb_rcv"]
to = ["u_core.u_usb.u_sync.stage1_q"]
reason = "USB transceiver outputs, oversampled by the core clock through fmx_sync."

[[crossing]]
scheme = "synchroniser"
from = ["i2s_sck", "i2s_ws", "i2s_sd"]
to = ["u_core.u_i2s.u_pin_sync.stage1_q"]
reason = "I2S pins, oversampled by the core clock through fmx_sync. The unit acts on edges of the synchronized bit clock."

[[crossing]]
scheme = "synchroniser"
from = ["gpio"]
to = ["u_core.u_gpio.u_sync.stage1_q"]
reason = "GPIO pins, sampled by the core clock through fmx_sync."

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["tx", "rx"]
reason = "The pad reset asserts every domain reset at once through the domain's fmx_rst_sync, which releases it two edges of the domain clock later."

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.ctrl_run", "u_core.u_regs.rst_req_wide", "u_core.u_regs.rst_req_ret", "u_core.u_regs.rst_req_pix"]
modes = ["tx", "rx"]
reason = "CTRL.run and the RESET bits of the wide, return and pixel domains reach only the asynchronous reset of those domains' fmx_rst_sync."

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.u_rst_dp.stage2_q", "u_core.u_clk_rst.u_rst_wide.stage2_q"]
to = ["u_core.u_ilv.u_core_up.stage1_q", "u_core.u_ilv.u_core_up.stage2_q", "u_core.u_ilv.u_wide_up.stage1_q", "u_core.u_ilv.u_wide_up.stage2_q", "u_core.u_wide_rx.u_core_up.stage1_q", "u_core.u_wide_rx.u_core_up.stage2_q"]
reason = "The interleaver and the marker search see the far domain's reset through fmx_far_up, whose two stages the far reset net clears at once, also while the near clock is stopped. The stages take a constant 1 and rise two edges of the near clock after both resets end, so the far reset reaches only the reset pins of this chain."

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.u_rst_dp.stage2_q", "u_core.u_clk_rst.u_rst_ret.stage2_q"]
to = ["u_core.u_ret_tx.u_box.u_dst_sync.stage1_q", "u_core.u_ret_tx.u_box.u_dst_sync.stage2_q", "u_core.u_ret_rx.u_box.u_dst_sync.stage1_q", "u_core.u_ret_rx.u_box.u_dst_sync.stage2_q"]
reason = "A mailbox source's reset clears the destination's view of the request and of the source at once, also while the destination clock is stopped, so that the destination never takes the word that the reset cleared. The view is 0 for the whole reset and takes the synchronized request and source state again from the destination edges after it ends, values that it can take anyway, so the release needs no synchronizer of its own."

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.u_rst_dp.stage2_q"]
to = ["u_core.u_vid_in.core_down_q", "u_core.u_vid_in.core_down_seen", "u_core.u_vid_out.core_down_q", "u_core.u_vid_out.core_down_seen"]
reason = "The core datapath reset clears the video units' report of having seen the core down at once, also while the pixel clock is stopped, so that the core never comes up on a report from before its latest reset. The report is 0 for the whole reset and takes !core_alive again from the pixel edges after it ends, a value that it can take anyway, so the release needs no synchronizer of its own."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.u_rst_dp.stage2_q", "u_core.u_clk_rst.u_rst_ret.stage2_q", "u_core.u_clk_rst.u_rst_pix.stage2_q"]
reason = "A unit that shares a buffer with another domain learns of that domain's reset by synchronizing the reset net through fmx_sync in its own clock."

# Link

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ilv.u_core_addr.pointer", "u_core.u_ilv.u_wide_addr.pointer"]
reason = "Interleaver indices in the offset Gray code (index + 86), which is cyclic over the 340 values, so one bit changes a step."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ilv.core_run", "u_core.u_ilv.wide_run"]
reason = "Session run flags of the interleaver, each a register."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ilv.u_core_up.stage2_q", "u_core.u_ilv.u_wide_up.stage2_q"]
reason = "Each interleaver side's view of the far side's reset, the last stage of its fmx_far_up, taken back to the far side through fmx_sync, so that a side knows that the far side has seen its latest reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ilv.core_cleared", "u_core.u_ilv.wide_cleared"]
reason = "Report of the interleaver's reader that it waits in IDLE with its published count cleared, a register, for the writer's WAIT."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ilv.u_underrun_cross.request", "u_core.u_ilv.u_underrun_cross.acknowledge", "u_core.u_wide_rx.u_miss_cross.request", "u_core.u_wide_rx.u_miss_cross.acknowledge", "u_core.u_ret_rx.u_fail_cross.request", "u_core.u_ret_rx.u_fail_cross.acknowledge"]
reason = "Request and acknowledge levels of fmx_event_cross. Each is a register that holds until the far side answers."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_wide_rx.locked_wide", "u_core.u_wide_rx.searching_wide"]
reason = "Lock and search status of the wide receiver for the STATUS register, registered in the wide domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_demux.lock_fail", "u_core.u_demux.lock_confirm"]
to = ["u_core.u_wide_rx.u_core_sync.stage1_q"]
reason = "Lock failure and confirmation levels of the demultiplexer, each a register, synchronized into the wide domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.oe_fiber", "u_core.u_regs.oe_ret"]
reason = "OE.fiber and OE.ret, synchronized into the domain that drives the pads."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ret_tx.u_box.request", "u_core.u_ret_tx.u_box.acknowledge", "u_core.u_ret_rx.u_box.request", "u_core.u_ret_rx.u_box.acknowledge"]
reason = "Request and acknowledge levels of the return-link mailboxes."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ret_tx.u_box.held", "u_core.u_ret_rx.u_box.held"]
to = ["u_core.u_ret_tx.u_box.dst_data", "u_core.u_ret_rx.u_box.dst_data"]
reason = "Mailbox word, held from the request until the acknowledge returns and taken once on the synchronized request."

# Video

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_in.wr_gray", "u_core.u_vid_in.segment_wr_gray", "u_core.u_vid_in.overflow_gray", "u_core.u_vid_pack.rd_gray", "u_core.u_vid_pack.segment_rd_gray", "u_core.u_vid_out.rd_gray", "u_core.u_vid_out.underflow_gray"]
reason = "Gray-coded pointers and event counts of the video ingress and egress buffers, so one bit changes a step."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_unpack.written_req", "u_core.u_vid_out.written_ack"]
reason = "Toggle request and acknowledge of the hand-over of the egress totals."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vid_in.segments"]
to = ["u_core.u_vid_pack.record_copy"]
reason = "Segment records, written before the record pointer moves and copied only while the synchronized record pointer shows them."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vid_unpack.written_items", "u_core.u_vid_unpack.written_clocks"]
to = ["u_core.u_vid_out.items_seen", "u_core.u_vid_out.clocks_seen"]
reason = "Egress totals, loaded with each toggle of written_req and taken when the synchronized request differs from written_ack."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vid_out.fill_held"]
to = ["u_core.u_vid_unpack.stat_fill"]
reason = "Egress fill, loaded with each acknowledge and taken when the synchronized acknowledge equals written_req."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.loop_kp", "u_core.u_regs.loop_ki", "u_core.u_regs.loop_setpoint"]
to = ["u_core.u_pixclk_loop.u_settings_sync.stage1_q"]
reason = "LOOP fields, synchronized into the pixel domain and taken after two equal samples."

# Static controls

[[crossing]]
scheme = "static"
from = ["u_core.u_regs.ctrl_role"]
reason = "CTRL.role changes only while CTRL.run is 0, which holds the wide, return and pixel domains in reset. Each domain leaves reset two edges of its own clock after the write, when the new role has settled."

[[crossing]]
scheme = "static"
from = ["u_core.u_regs.oe_pix"]
reason = "OE.pix only turns the video pads around, and only in the receive role. The board does not sample the pins while they turn, and fmx_vid_in, which reads the pads back, holds next_valid low in that role and discards what it takes."

# Scan and idle inputs

[[crossing]]
scheme = "other"
from = ["pix_data", "pix_hs", "pix_vs", "pix_de"]
to = ["u_core.u_vid_in.next_rgb", "u_core.u_vid_in.next_hs", "u_core.u_vid_in.next_vs", "u_core.u_vid_in.next_de"]
modes = ["rx"]
reason = "In the receive role the video pins are outputs and fmx_vid_in holds next_valid low, so nothing that its pin registers take is used."

# Lock loss, counted in the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_wide_rx.u_loss_cross.request", "u_core.u_wide_rx.u_loss_cross.acknowledge"]
reason = "Request and acknowledge levels of the lock-loss counter's fmx_event_cross. Each is a register that holds until the far side answers."

# Video buffer restart handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_pack.core_up", "u_core.u_vid_unpack.core_up", "u_core.u_vid_in.core_down_seen", "u_core.u_vid_out.core_down_seen"]
reason = "Levels of the video buffers' restart handshake. core_up falls with the core datapath reset and rises only after the pixel side has answered with core_down_seen, so each holds until the far side has seen it, and a stopped pixel clock only delays the answer."
