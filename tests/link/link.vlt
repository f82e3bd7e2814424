`verilator_config
lint_off -file "*libs.ref*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fmx_ilv.sv" -match "*ram_?_rdata*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fmx_ret_rx.sv" -match "*src_ready*"
