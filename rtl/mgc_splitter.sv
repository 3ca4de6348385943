module mgc_splitter
  import mgc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        batch_valid,
  output logic        batch_done,
  input  logic [4:0]  batch_slot,
  input  logic [1:0]  batch_gen,
  input  logic [4:0]  batch_keys,
  input  logic [84:0] batch_desc [16],
  output logic [95:0] lkp_data [4],
  output logic [3:0]  lkp_valid,
  input  logic [3:0]  lkp_ready
);

  // Channel c carries keys r, r + 4, r + 8 and r + 12 of the batch, where r = (c - slot) mod 4,
  // and finds them in descriptor entries 4 c to 4 c + 3.
  logic [2:0] sent [CHANNELS];
  logic [3:0] channel_idle;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    logic [1:0] first_key;
    logic [3:0] key;
    logic       pending;
    logic       load;

    assign first_key = 2'(channel) - batch_slot[1:0];
    assign key = {sent[channel][1:0], first_key};
    assign pending = batch_valid && !batch_done && !sent[channel][2] && ({1'b0, sent[channel][1:0], first_key} < batch_keys);
    assign load = pending && (!lkp_valid[channel] || lkp_ready[channel]);
    assign channel_idle[channel] = !pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent[channel] <= '0;
        lkp_valid[channel] <= 1'b0;
      end else begin
        if (batch_done) begin
          sent[channel] <= '0;
        end else if (load) begin
          sent[channel] <= sent[channel] + 3'd1;
        end
        if (load) begin
          lkp_valid[channel] <= 1'b1;
        end else if (lkp_ready[channel]) begin
          lkp_valid[channel] <= 1'b0;
        end
      end
    end

    logic lookup_clk;

    mgc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      lkp_data[channel] <= {batch_desc[4 * channel + 32'(sent[channel][1:0])], batch_gen, batch_slot, key};
    end
  end

  // every key has left the descriptor buffer
  // The flag is set a cycle after the last load, from the key counters alone, to keep lkp_ready
  // (an input with a late budget) off this flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_done <= 1'b0;
    end else begin
      batch_done <= batch_valid && !batch_done && (&channel_idle);
    end
  end

endmodule
