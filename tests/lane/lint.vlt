`verilator_config
// outputs of the shared CORDIC unit that a pass does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*msel_lane.sv"

// only the carry of the low half is kept, and words drop the two fraction bits
lint_off -rule UNUSEDSIGNAL -file "*msel_lane_kinv.sv" -match "*'low'*"
lint_off -rule UNUSEDSIGNAL -file "*msel_lane.sv" -match "*'diag_plus'*"
lint_off -rule UNUSEDSIGNAL -file "*msel_lane.sv" -match "*'diag_minus'*"

// assertions are disabled by the asynchronous reset
lint_off -rule SYNCASYNCNET -file "*msel_lane.sv"
lint_off -rule SYNCASYNCNET -file "*msel_eig.sv"
