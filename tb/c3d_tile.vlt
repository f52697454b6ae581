`verilator_config
lint_off -rule INITIALDLY -file "*/c3d_tile_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*/c3d_tile.sv" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*/c3d_tile.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/c3d_mac_array.sv" -match "*operand_half*"
lint_off -rule UNUSEDPARAM -file "*/c3d_pkg.sv"
