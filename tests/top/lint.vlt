`verilator_config

// Leave the kit's models alone
lint_off -file "*libs.ref*"
lint_off -rule UNUSEDSIGNAL -file "*libs.ref*"

// Supply pins of the pad cells are connected by the flow
lint_off -rule PINMISSING -file "*rtl/fmx_pad_*.sv"

// The input pad wrapper declares an input where the kit's model has an inout
lint_off -rule ASSIGNIN -file "*rtl/fmx_pad_in.sv"

// Forwarded clocks loop back through their own pads until case analysis on the role breaks the loop
lint_off -rule UNOPTFLAT -file "*rtl/fmx_core.sv" -match "*clk_*"

// Write ports of the SRAMs and the line underrun count are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/fmx_core.sv" -match "*a_rdata*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fmx_core.sv" -match "*cnt_line_underrun*"

// Far reset nets enter synchronizers as data
lint_off -rule SYNCASYNCNET -file "*rtl/fmx_core.sv" -match "*rst_*"

// Stored words are narrower than the SRAM word
lint_off -rule UNUSEDSIGNAL -file "*rtl/fmx_core.sv" -match "*_rd_data*"
