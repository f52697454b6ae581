module c3d_load_rule_tb;

  c3d_tb bench ();

  // one checker on the load port of each tile, with the tile's own reset
  for (genvar k = 0; k < c3d_pkg::TILES; k++) begin : g_check
    c3d_load_rule_check #(
      .TILE (k)
    ) u_check (
      .clk       (bench.dut.g_tile[k].u_tile.clk),
      .rst_n     (bench.dut.g_tile[k].u_tile.rst_n),
      .ld_valid  (bench.dut.g_tile[k].u_tile.ld_valid),
      .ld_weight (bench.dut.g_tile[k].u_tile.ld_weight),
      .ld_sel    (bench.dut.g_tile[k].u_tile.ld_sel),
      .ld_addr   (bench.dut.g_tile[k].u_tile.ld_addr),
      .ld_lane   (bench.dut.g_tile[k].u_tile.ld_lane),
      .ld_ready  (bench.dut.g_tile[k].u_tile.ld_ready)
    );
  end

endmodule
