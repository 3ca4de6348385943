module mgc_gather_xbar
  import mgc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   beat_valid,
  output logic [3:0]   beat_ready,
  input  logic [2:0]   beat_bank [4],
  input  logic [7:0]   beat_row [4],
  input  logic [127:0] beat_data [4],
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   beat_slot [4],
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   push_valid,
  input  logic [7:0]   push_ready,
  output logic [7:0]   push_row [8],
  output logic [127:0] push_data [8],
  output logic [4:0]   push_slot [8]
);

  logic [3:0] grant [BANKS];
  logic [1:0] priority_ptr [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [3:0] request;
    logic [3:0] rotated;
    logic [1:0] winner;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_request
      assign request[channel] = beat_valid[channel] && (beat_bank[channel] == 3'(bank));
    end

    // round robin from the pointer
    assign rotated = 4'({request, request} >> priority_ptr[bank]);

    always_comb begin
      winner = priority_ptr[bank];
      if (rotated[0]) begin
        winner = priority_ptr[bank];
      end else if (rotated[1]) begin
        winner = priority_ptr[bank] + 2'd1;
      end else if (rotated[2]) begin
        winner = priority_ptr[bank] + 2'd2;
      end else if (rotated[3]) begin
        winner = priority_ptr[bank] + 2'd3;
      end
    end

    assign grant[bank] = (push_ready[bank] && (request != 4'd0)) ? (4'd1 << winner) : 4'd0;

    assign push_valid[bank] = |grant[bank];
    assign push_row[bank] = beat_row[winner];
    assign push_data[bank] = beat_data[winner];
    assign push_slot[bank] = beat_row[winner][7:3];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_ptr[bank] <= '0;
      end else if (push_valid[bank]) begin
        priority_ptr[bank] <= winner + 2'd1;
      end
    end
  end

  always_comb begin
    beat_ready = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      beat_ready = beat_ready | grant[bank];
    end
  end

endmodule
