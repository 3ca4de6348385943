module mgc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_mode,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [12:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h14D4_7001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [13:0] status_clk;
  logic [13:0] status_tck;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Test and BIST mode come from their own flops, not from a decode of the
  // instruction, because they select resets and macro inputs and must not glitch.
  // The update stage takes the falling edge of tck, as IEEE 1149.1 requires, so
  // Update-IR and Test-Logic-Reset act within their own tck cycle. Its paths from
  // the rising-edge flops have half a period.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      bist_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode <= (ir_shift == IR_SCAN);
      bist_mode <= (ir_shift == IR_MBIST) || (ir_shift == IR_MBIST_STATUS && bist_mode);
      if (ir_shift == IR_MBIST) begin
        bist_start <= !bist_start;
      end
    end
  end

  // bist status into tck
  assign status_clk = {bist_fail, bist_done};

  // These synchronizers have no reset, because a capture needs more tck edges
  // than they take to fill, and trst_n must not reach them through logic.
  for (genvar index = 0; index < 14; index++) begin : g_status_sync
    mgc_sync u_sync (
      .clk   (tck),
      .rst_n (1'b1),
      .d     (status_clk[index]),
      .q     (status_tck[index])
    );
  end

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {18'b0, status_tck};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[13:0] <= {tdi, dr_shift[13:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
