module mgc_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q <= '0;
    end else begin
      sync_q[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        sync_q[stage] <= sync_q[stage-1];
      end
    end
  end

  assign q = sync_q[STAGES-1];

endmodule
