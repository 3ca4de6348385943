module mgc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_q;

  // The port is sampled without an asynchronous clear, so assertion is
  // synchronous too and every flop of the domain sees the reset at one edge.
  always_ff @(posedge clk) begin
    sync_q[0] <= rst_n_in;
    sync_q[1] <= sync_q[0];
  end

  // scan takes the reset from its port
  assign rst_n_out = test_mode ? rst_n_in : sync_q[1];

endmodule
