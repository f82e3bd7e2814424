rtl/fmx_sync.sv
rtl/fmx_ram_512x32.sv
rtl/fmx_ram_256x32.sv
rtl/fmx_vid_in.sv
rtl/fmx_vid_pack.sv
rtl/fmx_vid_unpack.sv
rtl/fmx_vid_out.sv
rtl/fmx_pixclk_loop.sv
rtl/fmx_i2s.sv
