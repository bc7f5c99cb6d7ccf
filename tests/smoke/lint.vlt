`verilator_config
lint_off -rule SPECIFYIGN
lint_off -rule TIMESCALEMOD
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"

// the reset pin feeds the asynchronous and the synchronous synchronizer on purpose
lint_off -rule SYNCASYNCNET -file "*msel_reset_sync.sv"
