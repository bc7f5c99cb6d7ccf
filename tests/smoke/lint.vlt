`verilator_config
lint_off -rule SPECIFYIGN
lint_off -rule TIMESCALEMOD
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"

// the reset pin feeds the asynchronous and the synchronous synchronizer on purpose
lint_off -rule SYNCASYNCNET -file "*msel_reset_sync.sv"

// the decision reads back only the stored mode, the SINR fields are kept for the store word format
lint_off -rule UNUSEDSIGNAL -file "*msel_decide.sv" -match "*store_dout*"

// protection bits are ignored, and scan_in is connected when the layout stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*msel_top.sv" -match "*s_axi_awprot*"
lint_off -rule UNUSEDSIGNAL -file "*msel_top.sv" -match "*s_axi_arprot*"
lint_off -rule UNUSEDSIGNAL -file "*msel_top.sv" -match "*scan_in*"

// no register has a field in byte 3
lint_off -rule UNUSEDSIGNAL -file "*msel_regs.sv" -match "*'merged'*"
