`verilator_config
// Kit models are read for their ports and behaviour only
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule SPECIFYIGN -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule DECLFILENAME -file "*/sg13g2_sram/verilog/*"
lint_off -rule EOFNEWLINE -file "*/sg13g2_sram/verilog/*"
// Reset in an assertion's disable clause is not a synchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/fmx_*.sv" -match "*'rst_n'*"
