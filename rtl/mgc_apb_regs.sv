module mgc_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_p,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n_c,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        cfg_enable,
  output logic [19:0] cfg_timeout,
  output logic [19:0] cfg_quarantine,
  input  logic [5:0]  slots_used,
  input  logic        quarantine_active,
  input  logic        ev_request,
  input  logic        ev_response,
  input  logic        ev_malformed,
  input  logic        ev_timeout,
  input  logic [3:0]  ev_stray,
  input  logic [3:0]  ev_redirect
);

  localparam logic [31:0] ID_VALUE = 32'h4D47_4301;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_QUARANTINE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_REQUEST_COUNT = 12'h020;
  localparam logic [11:0] ADDR_RESPONSE_COUNT = 12'h024;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h028;
  localparam logic [11:0] ADDR_STRAY_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_TIMEOUT_COUNT = 12'h030;
  localparam logic [11:0] ADDR_REDIRECT_COUNT = 12'h034;

  localparam logic [19:0] TIMEOUT_RESET = 20'h04000;
  localparam logic [19:0] QUARANTINE_RESET = 20'h04000;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return merged;
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  apb_state_t  apb_state;
  logic        handshake_rst_n_p;
  logic        request_toggle_p;
  logic        ack_toggle_p;
  logic        in_step;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;

  logic        handshake_rst_n_c;
  logic        request_toggle_c;
  logic        request_seen_c;
  logic        ack_stage_c;
  logic        ack_toggle_c;
  logic        new_request;
  logic        access_c;
  logic [11:0] addr_c;
  logic        write_c;
  logic [31:0] wdata_c;
  logic [3:0]  strb_c;
  logic [31:0] read_data_c;
  logic        error_c;

  logic        mapped;
  logic [31:0] read_value;
  logic        write_strobe;
  logic        ctrl_merged;
  logic [19:0] timeout_merged;
  logic [19:0] quarantine_merged;
  logic [3:0]  irq_enable_merged;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_set;
  logic        clear_request;
  logic        clear_response;
  logic        clear_malformed;
  logic        clear_stray;
  logic        clear_timeout;
  logic        clear_redirect;

  logic        enable_reg;
  logic [19:0] timeout_reg;
  logic [19:0] quarantine_reg;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic        irq_c;
  logic [31:0] request_count;
  logic [31:0] response_count;
  logic [31:0] malformed_count;
  logic [31:0] stray_count;
  logic [31:0] timeout_count;
  logic [31:0] redirect_count;

  logic        request_event;
  logic        response_event;
  logic        malformed_event;
  logic        timeout_event;
  logic [3:0]  stray_events;
  logic [3:0]  redirect_events;
  logic [5:0]  slots_used_q;
  logic        quarantine_q;

  // Either reset clears the handshake on both sides, each through its own
  // synchronizer, so a reset of one side alone leaves the toggles in step.
  assign handshake_rst_n_p = apb_rst_n && core_rst_n_p;
  assign handshake_rst_n_c = rst_n && apb_rst_n_c;

  // apb side
  mgc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_n_p),
    .d     (ack_toggle_c),
    .q     (ack_toggle_p)
  );

  // Toggles out of step while idle mean the core side has been cleared and
  // this side has not yet seen its reset, so the access is refused.
  assign in_step = (request_toggle_p == ack_toggle_p);

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n_p) begin
      request_toggle_p <= 1'b0;
    end else if (apb_state == APB_IDLE && psel && in_step) begin
      request_toggle_p <= !request_toggle_p;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && psel) begin
      held_addr <= paddr;
      held_write <= pwrite;
      held_wdata <= pwdata;
      held_strb <= pstrb;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (psel) begin
            if (core_rst_n_p && in_step) begin
              apb_state <= APB_WAIT;
            end else begin
              apb_state <= APB_RESPOND;
              pready <= 1'b1;
              pslverr <= 1'b1;
            end
          end
        end
        APB_WAIT: begin
          if (!core_rst_n_p) begin
            apb_state <= APB_RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (in_step) begin
            apb_state <= APB_RESPOND;
            prdata <= read_data_c;
            pready <= 1'b1;
            pslverr <= error_c;
          end
        end
        default: begin
          if (!psel || penable) begin
            apb_state <= APB_IDLE;
            prdata <= '0;
            pready <= 1'b0;
            pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  // core side
  mgc_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n_c),
    .d     (request_toggle_p),
    .q     (request_toggle_c)
  );

  // The acknowledge follows the read data by one cycle, so the data has
  // settled before the apb side can see the toggle.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n_c) begin
      request_seen_c <= 1'b0;
      access_c <= 1'b0;
      ack_stage_c <= 1'b0;
      ack_toggle_c <= 1'b0;
    end else begin
      request_seen_c <= request_toggle_c;
      access_c <= new_request;
      ack_stage_c <= request_seen_c;
      ack_toggle_c <= ack_stage_c;
    end
  end

  assign new_request = (request_toggle_c != request_seen_c);

  // The held access is copied into clk flops first, so the decode and the
  // counter clears never start from a pclk flop within the crossing bound.
  always_ff @(posedge clk) begin
    if (new_request) begin
      addr_c <= held_addr;
      write_c <= held_write;
      wdata_c <= held_wdata;
      strb_c <= held_strb;
    end
  end

  // address decode
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (addr_c)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CTRL:            read_value = {31'b0, enable_reg};
      ADDR_TIMEOUT:         read_value = {12'b0, timeout_reg};
      ADDR_QUARANTINE:      read_value = {12'b0, quarantine_reg};
      ADDR_STATUS:          read_value = {23'b0, quarantine_q, 2'b0, slots_used_q};
      ADDR_IRQ_STATUS:      read_value = {28'b0, irq_status};
      ADDR_IRQ_ENABLE:      read_value = {28'b0, irq_enable};
      ADDR_REQUEST_COUNT:   read_value = request_count;
      ADDR_RESPONSE_COUNT:  read_value = response_count;
      ADDR_MALFORMED_COUNT: read_value = malformed_count;
      ADDR_STRAY_COUNT:     read_value = stray_count;
      ADDR_TIMEOUT_COUNT:   read_value = timeout_count;
      ADDR_REDIRECT_COUNT:  read_value = redirect_count;
      default:              mapped = 1'b0;
    endcase
  end

  assign write_strobe = access_c && write_c && mapped;

  always_ff @(posedge clk) begin
    if (access_c) begin
      read_data_c <= (write_c || !mapped) ? 32'b0 : read_value;
      error_c <= !mapped;
    end
  end

  // events and status, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event <= 1'b0;
      response_event <= 1'b0;
      malformed_event <= 1'b0;
      timeout_event <= 1'b0;
      stray_events <= '0;
      redirect_events <= '0;
      slots_used_q <= '0;
      quarantine_q <= 1'b0;
    end else begin
      request_event <= ev_request;
      response_event <= ev_response;
      malformed_event <= ev_malformed;
      timeout_event <= ev_timeout;
      stray_events <= ev_stray;
      redirect_events <= ev_redirect;
      slots_used_q <= slots_used;
      quarantine_q <= quarantine_active;
    end
  end

  // configuration
  assign ctrl_merged = 1'(merge_bytes({31'b0, enable_reg}, wdata_c, strb_c));
  assign timeout_merged = 20'(merge_bytes({12'b0, timeout_reg}, wdata_c, strb_c));
  assign quarantine_merged = 20'(merge_bytes({12'b0, quarantine_reg}, wdata_c, strb_c));
  assign irq_enable_merged = 4'(merge_bytes({28'b0, irq_enable}, wdata_c, strb_c));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_reg <= 1'b1;
      timeout_reg <= TIMEOUT_RESET;
      quarantine_reg <= QUARANTINE_RESET;
      irq_enable <= '0;
    end else if (write_strobe) begin
      if (addr_c == ADDR_CTRL) begin
        enable_reg <= ctrl_merged;
      end
      if (addr_c == ADDR_TIMEOUT) begin
        timeout_reg <= timeout_merged;
      end
      if (addr_c == ADDR_QUARANTINE) begin
        quarantine_reg <= quarantine_merged;
      end
      if (addr_c == ADDR_IRQ_ENABLE) begin
        irq_enable <= irq_enable_merged;
      end
    end
  end

  assign cfg_enable = enable_reg;
  assign cfg_timeout = timeout_reg;
  assign cfg_quarantine = quarantine_reg;

  // An event in the cycle of a clearing write still sets its bit.
  assign irq_clear = (write_strobe && addr_c == ADDR_IRQ_STATUS) ? wdata_c[3:0] : 4'b0;
  assign irq_set = {redirect_events != 4'b0, timeout_event, stray_events != 4'b0, malformed_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // A write clears a counter and the events of that cycle still count.
  assign clear_request = write_strobe && (addr_c == ADDR_REQUEST_COUNT);
  assign clear_response = write_strobe && (addr_c == ADDR_RESPONSE_COUNT);
  assign clear_malformed = write_strobe && (addr_c == ADDR_MALFORMED_COUNT);
  assign clear_stray = write_strobe && (addr_c == ADDR_STRAY_COUNT);
  assign clear_timeout = write_strobe && (addr_c == ADDR_TIMEOUT_COUNT);
  assign clear_redirect = write_strobe && (addr_c == ADDR_REDIRECT_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      response_count <= '0;
      malformed_count <= '0;
      stray_count <= '0;
      timeout_count <= '0;
      redirect_count <= '0;
    end else begin
      request_count <= (clear_request ? 32'b0 : request_count) + 32'(request_event);
      response_count <= (clear_response ? 32'b0 : response_count) + 32'(response_event);
      malformed_count <= (clear_malformed ? 32'b0 : malformed_count) + 32'(malformed_event);
      stray_count <= (clear_stray ? 32'b0 : stray_count) + 32'(count_ones(stray_events));
      timeout_count <= (clear_timeout ? 32'b0 : timeout_count) + 32'(timeout_event);
      redirect_count <= (clear_redirect ? 32'b0 : redirect_count) + 32'(count_ones(redirect_events));
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_c <= 1'b0;
    end else begin
      irq_c <= (irq_status & irq_enable) != 4'b0;
    end
  end

  mgc_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (irq_c),
    .q     (irq)
  );

endmodule
