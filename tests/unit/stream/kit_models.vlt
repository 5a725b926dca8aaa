`verilator_config
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/ric_*.sv" -match "*read_live*"
