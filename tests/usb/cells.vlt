`verilator_config
lint_off -rule SPECIFYIGN -file "*sg13g2_stdcell.v"
lint_off -file "*sg13g2_stdcell.v"
lint_off -file "*sg13g2_udp.v"
