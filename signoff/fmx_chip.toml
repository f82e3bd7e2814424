# Issoudun-FMX chip

include = ["signoff/fmx_chip.limits.toml", "signoff/fmx_chip.common.toml"]
design = "designs/fmx_chip.json"

[files]
synth = "build/fmx_chip/synth.v"
def = "build/fmx_chip/final.def"
gds = "build/fmx_chip/final.gds"


# Session restarts with a stopped far clock, each in four orders around RESET.core_dp, the
# transmit session after two core datapath resets with a nearly stopped line clock, a line
# clock that stops before the transmit reader's first word, the video ingress after two
# resets in one stop of pix_clk, a host resume longer than the downstream port's own
# minimum, which takes 28 ms of simulated time, and the upstream port's held OUTs after a
# halt that finds its four notes in use
[[extra_bench]]
top = "fmx_chip_tb"
files = ["tb/fmx_tb_fiber_far_end.sv", "tb/fmx_tb_i2s_sink.sv", "tb/fmx_tb_i2s_source.sv", "tb/fmx_tb_ret_far_end.sv",
         "tb/fmx_tb_spi_master.sv", "tb/fmx_tb_usb_model.sv", "tb/fmx_tb_vcxo.sv", "tb/fmx_tb_video_sink.sv",
         "tb/fmx_tb_video_source.sv", "tb/fmx_chip_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=restart_tx_line_ref", "+test=restart_tx_ret", "+test=restart_tx_pix",
            "+test=restart_rx_fiber", "+test=restart_rx_line_ref", "+test=restart_rx_pix",
            "+test=restart_tx_line_ref_twice", "+test=restart_tx_line_ref_start", "+test=restart_tx_pix_twice",
            "+test=usb_resume", "+test=usb_halt"]
