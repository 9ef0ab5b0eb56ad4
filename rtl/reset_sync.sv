// Reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,   // asynchronous pin
  input  logic test_mode,  // bypass: the pin drives the reset directly
  output logic rst_n_out   // synchronous to clk
);

  logic synced_n;
  logic test_mode_n;

  sync_2ff u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(synced_n)
  );

  // TEST BYPASS
  INVx1_ASAP7_75t_R u_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(rst_n_in),
    .A2(test_mode),
    .B1(synced_n),
    .B2(test_mode_n),
    .Y(rst_n_out)
  );

endmodule
