module mgc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [12:0] bist_fail,
  output logic        bank_bist_ce,
  output logic        bank_bist_we,
  output logic [7:0]  bank_bist_addr,
  output logic        bank_bist_wdata,
  output logic        bank_bist_check,
  output logic        bank_bist_expect,
  input  logic [7:0]  bank_bist_mismatch,
  output logic        rf_bist_wr_en,
  output logic [6:0]  rf_bist_wr_addr,
  output logic        rf_bist_wdata,
  output logic        rf_bist_rd_en,
  output logic [6:0]  rf_bist_rd_addr,
  output logic        rf_bist_check,
  output logic        rf_bist_expect,
  input  logic [3:0]  rf_bist_mismatch,
  output logic        hdr_bist_ce,
  output logic        hdr_bist_we,
  output logic [5:0]  hdr_bist_addr,
  output logic        hdr_bist_wdata,
  output logic        hdr_bist_check,
  output logic        hdr_bist_expect,
  input  logic        hdr_bist_mismatch
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] BANK_LAST_ADDRESS = 8'd255;
  localparam logic [7:0] FILE_LAST_ADDRESS = 8'd127;
  localparam logic [2:0] DRAIN_LAST = 3'd5;

  logic       mode_clk;
  logic       start_clk;
  logic       start_seen;
  logic       start;
  logic       running;
  logic       draining;
  logic [2:0] drain_count;
  logic       file_phase;
  logic [2:0] element;
  logic       second_operation;
  logic [7:0] address;
  logic       read_expect;

  logic       descending;
  logic       next_descending;
  logic       is_read;
  logic       write_value;
  logic       read_value;
  logic       last_operation;
  logic [7:0] last_address;
  logic       address_end;

  // mode and start from tck
  mgc_sync u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode_clk)
  );

  // The start toggle takes one stage more than the mode, so a start is never
  // seen before its mode. It is followed through a core reset, so a reset while
  // the TAP still holds MBIST does not start the test again.
  mgc_sync #(
    .STAGES (3)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_start),
    .q     (start_clk)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_clk;
  end

  assign start = mode_clk && (start_clk != start_seen);

  // march c- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign is_read = (element != 3'd0) && !second_operation;
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign last_operation = (element == 3'd0) || (element == LAST_ELEMENT) || second_operation;
  assign last_address = file_phase ? FILE_LAST_ADDRESS : BANK_LAST_ADDRESS;
  assign address_end = descending ? (address == 8'd0) : (address == last_address);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      file_phase <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      address <= '0;
      bist_done <= 1'b0;
    end else if (!mode_clk) begin
      running <= 1'b0;
      draining <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
      file_phase <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      address <= '0;
      bist_done <= 1'b0;
    end else if (running) begin
      if (!last_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (!address_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= next_descending ? last_address : 8'd0;
        end else if (!file_phase) begin
          file_phase <= 1'b1;
          element <= '0;
          address <= '0;
        end else begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= '0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == DRAIN_LAST) begin
        draining <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // Operations leave from flops. A read is checked in the next cycle, when
  // its data is at the macro output, and the collar registers the result.
  always_ff @(posedge clk) begin
    if (!rst_n || !mode_clk) begin
      bank_bist_ce <= 1'b0;
      rf_bist_wr_en <= 1'b0;
      rf_bist_rd_en <= 1'b0;
      hdr_bist_ce <= 1'b0;
      bank_bist_check <= 1'b0;
      rf_bist_check <= 1'b0;
      hdr_bist_check <= 1'b0;
    end else begin
      bank_bist_ce <= running && !file_phase;
      rf_bist_wr_en <= running && file_phase && !is_read;
      rf_bist_rd_en <= running && file_phase && is_read;
      hdr_bist_ce <= running && file_phase && !address[6];
      bank_bist_check <= bank_bist_ce && !bank_bist_we;
      rf_bist_check <= rf_bist_rd_en;
      hdr_bist_check <= hdr_bist_ce && !hdr_bist_we;
    end
  end

  always_ff @(posedge clk) begin
    bank_bist_we <= !is_read;
    bank_bist_addr <= address;
    bank_bist_wdata <= write_value;
    rf_bist_wr_addr <= address[6:0];
    rf_bist_rd_addr <= address[6:0];
    rf_bist_wdata <= write_value;
    hdr_bist_we <= !is_read;
    hdr_bist_addr <= address[5:0];
    hdr_bist_wdata <= write_value;
    read_expect <= read_value;
    bank_bist_expect <= read_expect;
    rf_bist_expect <= read_expect;
    hdr_bist_expect <= read_expect;
  end

  // sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (start) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | {hdr_bist_mismatch, rf_bist_mismatch, bank_bist_mismatch};
    end
  end

endmodule
