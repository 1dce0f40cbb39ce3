// Reset with asynchronous assertion and synchronized release
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic release_n;

  synchronizer #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_pin_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // The pin drives the reset directly in test mode, so scan can control it. A kit multiplexer
  // keeps this select as one cell in front of every clear, where gates could glitch.
  sg13g2_mux2_1 u_bypass (
    .A0 (release_n),
    .A1 (rst_pin_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
