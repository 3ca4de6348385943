module mgc
  import mgc_pkg::*;
#(
  parameter int WQ_DEPTH = WQ_DEPTH_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,

  // request stream
  input  logic [511:0] req_tdata,
  input  logic [63:0]  req_tkeep,
  input  logic         req_tlast,
  input  logic         req_tvalid,
  output logic         req_tready,

  // egress stream
  output logic [511:0] egr_tdata,
  output logic [63:0]  egr_tkeep,
  output logic         egr_tlast,
  output logic         egr_tvalid,
  input  logic         egr_tready,

  // lookup channels
  output logic [95:0]  lkp0_data,
  output logic         lkp0_valid,
  input  logic         lkp0_ready,
  output logic [95:0]  lkp1_data,
  output logic         lkp1_valid,
  input  logic         lkp1_ready,
  output logic [95:0]  lkp2_data,
  output logic         lkp2_valid,
  input  logic         lkp2_ready,
  output logic [95:0]  lkp3_data,
  output logic         lkp3_valid,
  input  logic         lkp3_ready,

  // response channels
  input  logic [127:0] rsp0_data,
  input  logic [10:0]  rsp0_tag,
  input  logic         rsp0_first,
  input  logic         rsp0_last,
  input  logic [1:0]   rsp0_status,
  input  logic [15:0]  rsp0_length,
  input  logic         rsp0_valid,
  output logic         rsp0_credit,
  input  logic [127:0] rsp1_data,
  input  logic [10:0]  rsp1_tag,
  input  logic         rsp1_first,
  input  logic         rsp1_last,
  input  logic [1:0]   rsp1_status,
  input  logic [15:0]  rsp1_length,
  input  logic         rsp1_valid,
  output logic         rsp1_credit,
  input  logic [127:0] rsp2_data,
  input  logic [10:0]  rsp2_tag,
  input  logic         rsp2_first,
  input  logic         rsp2_last,
  input  logic [1:0]   rsp2_status,
  input  logic [15:0]  rsp2_length,
  input  logic         rsp2_valid,
  output logic         rsp2_credit,
  input  logic [127:0] rsp3_data,
  input  logic [10:0]  rsp3_tag,
  input  logic         rsp3_first,
  input  logic         rsp3_last,
  input  logic [1:0]   rsp3_status,
  input  logic [15:0]  rsp3_length,
  input  logic         rsp3_valid,
  output logic         rsp3_credit,

  // apb
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // tap
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // test control
  logic        test_mode;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic [12:0] bist_fail;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_p;
  logic apb_rst_n_c;

  mgc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mgc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  mgc_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_p)
  );

  mgc_reset_sync u_apb_reset_clk (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_c)
  );

  // configuration and status
  logic        cfg_enable;
  logic [19:0] cfg_timeout;
  logic [19:0] cfg_quarantine;
  logic [5:0]  slots_used;
  logic        quarantine_active;
  logic        ev_request;
  logic        ev_malformed;
  logic        ev_response;
  logic        ev_timeout;
  logic [3:0]  ev_stray;
  logic [3:0]  ev_redirect;

  // slot allocation
  logic        alloc_ready;
  logic [4:0]  alloc_slot;
  logic [1:0]  alloc_gen;
  logic        alloc_valid;
  logic [4:0]  alloc_keys;

  // header store writes from the ingress
  logic         hdr_wr_en;
  logic [5:0]   hdr_wr_addr;
  logic [255:0] hdr_wr_data;

  // ingress to splitter
  logic        batch_valid;
  logic        batch_done;
  logic [4:0]  batch_slot;
  logic [1:0]  batch_gen;
  logic [4:0]  batch_keys;
  logic [84:0] batch_desc [16];

  mgc_req_ingress u_req_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_enable  (cfg_enable),
    .req_tdata   (req_tdata),
    .req_tkeep   (req_tkeep),
    .req_tlast   (req_tlast),
    .req_tvalid  (req_tvalid),
    .req_tready  (req_tready),
    .alloc_ready (alloc_ready),
    .alloc_slot  (alloc_slot),
    .alloc_gen   (alloc_gen),
    .alloc_valid (alloc_valid),
    .alloc_keys  (alloc_keys),
    .hdr_wr_en   (hdr_wr_en),
    .hdr_wr_addr (hdr_wr_addr),
    .hdr_wr_data (hdr_wr_data),
    .batch_valid (batch_valid),
    .batch_done  (batch_done),
    .batch_slot  (batch_slot),
    .batch_gen   (batch_gen),
    .batch_keys  (batch_keys),
    .batch_desc  (batch_desc),
    .ev_request  (ev_request),
    .ev_malformed(ev_malformed)
  );

  // lookup channels
  logic [95:0] lkp_data [4];
  logic [3:0]  lkp_valid;
  logic [3:0]  lkp_ready;

  mgc_splitter u_splitter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .batch_valid (batch_valid),
    .batch_done  (batch_done),
    .batch_slot  (batch_slot),
    .batch_gen   (batch_gen),
    .batch_keys  (batch_keys),
    .batch_desc  (batch_desc),
    .lkp_data    (lkp_data),
    .lkp_valid   (lkp_valid),
    .lkp_ready   (lkp_ready)
  );

  assign lkp0_data = lkp_data[0];
  assign lkp1_data = lkp_data[1];
  assign lkp2_data = lkp_data[2];
  assign lkp3_data = lkp_data[3];
  assign lkp0_valid = lkp_valid[0];
  assign lkp1_valid = lkp_valid[1];
  assign lkp2_valid = lkp_valid[2];
  assign lkp3_valid = lkp_valid[3];
  assign lkp_ready = {lkp3_ready, lkp2_ready, lkp1_ready, lkp0_ready};

  // response channels
  logic [127:0] rsp_data [4];
  logic [10:0]  rsp_tag [4];
  logic [3:0]   rsp_first;
  logic [3:0]   rsp_last;
  logic [1:0]   rsp_status [4];
  logic [15:0]  rsp_length [4];
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_credit;

  assign rsp_data = '{rsp0_data, rsp1_data, rsp2_data, rsp3_data};
  assign rsp_tag = '{rsp0_tag, rsp1_tag, rsp2_tag, rsp3_tag};
  assign rsp_first = {rsp3_first, rsp2_first, rsp1_first, rsp0_first};
  assign rsp_last = {rsp3_last, rsp2_last, rsp1_last, rsp0_last};
  assign rsp_status = '{rsp0_status, rsp1_status, rsp2_status, rsp3_status};
  assign rsp_length = '{rsp0_length, rsp1_length, rsp2_length, rsp3_length};
  assign rsp_valid = {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid};
  assign rsp0_credit = rsp_credit[0];
  assign rsp1_credit = rsp_credit[1];
  assign rsp2_credit = rsp_credit[2];
  assign rsp3_credit = rsp_credit[3];

  logic [3:0]   head_valid;
  logic [127:0] head_data [4];
  logic [10:0]  head_tag [4];
  logic [3:0]   head_first;
  logic [3:0]   head_last;
  logic [1:0]   head_status [4];
  logic [15:0]  head_length [4];
  logic [31:0]  head_slot_onehot [4];
  logic [3:0]   head_pop;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_rsp
    mgc_rsp_ingress u_rsp_ingress (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .rsp_data         (rsp_data[channel]),
      .rsp_tag          (rsp_tag[channel]),
      .rsp_first        (rsp_first[channel]),
      .rsp_last         (rsp_last[channel]),
      .rsp_status       (rsp_status[channel]),
      .rsp_length       (rsp_length[channel]),
      .rsp_valid        (rsp_valid[channel]),
      .rsp_credit       (rsp_credit[channel]),
      .head_valid       (head_valid[channel]),
      .head_data        (head_data[channel]),
      .head_tag         (head_tag[channel]),
      .head_first       (head_first[channel]),
      .head_last        (head_last[channel]),
      .head_status      (head_status[channel]),
      .head_length      (head_length[channel]),
      .head_slot_onehot (head_slot_onehot[channel]),
      .head_pop         (head_pop[channel])
    );
  end

  // tracker
  logic [3:0]   beat_valid;
  logic [3:0]   beat_ready;
  logic [2:0]   beat_bank [4];
  logic [7:0]   beat_row [4];
  logic [127:0] beat_data [4];
  logic [4:0]   beat_slot [4];
  logic [7:0]   wr_done;
  logic [4:0]   wr_slot [8];
  logic [3:0]   rf_wr_en;
  logic [6:0]   rf_wr_addr [4];
  logic [63:0]  rf_wr_data [4];
  logic [31:0]  slot_valid;
  logic [31:0]  slot_complete;
  logic         free_valid;
  logic [4:0]   free_slot;

  mgc_tracker u_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_timeout       (cfg_timeout),
    .cfg_quarantine    (cfg_quarantine),
    .alloc_ready       (alloc_ready),
    .alloc_slot        (alloc_slot),
    .alloc_gen         (alloc_gen),
    .alloc_valid       (alloc_valid),
    .alloc_keys        (alloc_keys),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_tag          (head_tag),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_status       (head_status),
    .head_length       (head_length),
    .head_slot_onehot  (head_slot_onehot),
    .head_pop          (head_pop),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_bank         (beat_bank),
    .beat_row          (beat_row),
    .beat_data         (beat_data),
    .beat_slot         (beat_slot),
    .wr_done           (wr_done),
    .wr_slot           (wr_slot),
    .rf_wr_en          (rf_wr_en),
    .rf_wr_addr        (rf_wr_addr),
    .rf_wr_data        (rf_wr_data),
    .slot_valid        (slot_valid),
    .slot_complete     (slot_complete),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .slots_used        (slots_used),
    .quarantine_active (quarantine_active),
    .ev_timeout        (ev_timeout),
    .ev_stray          (ev_stray),
    .ev_redirect       (ev_redirect)
  );

  // gather crossbar
  logic [7:0]   push_valid;
  logic [7:0]   push_ready;
  logic [7:0]   push_row [8];
  logic [127:0] push_data [8];
  logic [4:0]   push_slot [8];

  mgc_gather_xbar u_gather_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_bank  (beat_bank),
    .beat_row   (beat_row),
    .beat_data  (beat_data),
    .beat_slot  (beat_slot),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_row   (push_row),
    .push_data  (push_data),
    .push_slot  (push_slot)
  );

  // bist buses
  logic       bank_bist_ce;
  logic       bank_bist_we;
  logic [7:0] bank_bist_addr;
  logic       bank_bist_wdata;
  logic       bank_bist_check;
  logic       bank_bist_expect;
  logic [7:0] bank_bist_mismatch;
  logic       rf_bist_wr_en;
  logic [6:0] rf_bist_wr_addr;
  logic       rf_bist_wdata;
  logic       rf_bist_rd_en;
  logic [6:0] rf_bist_rd_addr;
  logic       rf_bist_check;
  logic       rf_bist_expect;
  logic [3:0] rf_bist_mismatch;
  logic       hdr_bist_ce;
  logic       hdr_bist_we;
  logic [5:0] hdr_bist_addr;
  logic       hdr_bist_wdata;
  logic       hdr_bist_check;
  logic       hdr_bist_expect;
  logic       hdr_bist_mismatch;

  // reassembly banks
  logic [7:0]   bank_rd_en;
  logic [7:0]   bank_rd_row [8];
  logic [127:0] bank_rdata [8];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic         bank_ce;
    logic         bank_we;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;

    mgc_write_queue #(
      .DEPTH (WQ_DEPTH)
    ) u_write_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .push_valid (push_valid[bank]),
      .push_ready (push_ready[bank]),
      .push_row   (push_row[bank]),
      .push_data  (push_data[bank]),
      .push_slot  (push_slot[bank]),
      .rd_en      (bank_rd_en[bank]),
      .rd_row     (bank_rd_row[bank]),
      .bank_ce    (bank_ce),
      .bank_we    (bank_we),
      .bank_addr  (bank_addr),
      .bank_wdata (bank_wdata),
      .wr_done    (wr_done[bank]),
      .wr_slot    (wr_slot[bank])
    );

    mgc_sram_256x128 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .ce            (bank_ce),
      .we            (bank_we),
      .addr          (bank_addr),
      .wdata         (bank_wdata),
      .rdata         (bank_rdata[bank]),
      .bist_mode     (bist_mode),
      .bist_ce       (bank_bist_ce),
      .bist_we       (bank_bist_we),
      .bist_addr     (bank_bist_addr),
      .bist_wdata    (bank_bist_wdata),
      .bist_check    (bank_bist_check),
      .bist_expect   (bank_bist_expect),
      .bist_mismatch (bank_bist_mismatch[bank])
    );
  end

  // entry register files
  logic [3:0]  rf_rd_en;
  logic [6:0]  rf_rd_addr [4];
  logic [63:0] rf_rd_data [4];

  for (genvar file = 0; file < CHANNELS; file++) begin : gen_entry
    mgc_regfile_128x64 u_entry_rf (
      .clk           (clk),
      .scan_en       (scan_en),
      .wr_en         (rf_wr_en[file]),
      .wr_addr       (rf_wr_addr[file]),
      .wr_data       (rf_wr_data[file]),
      .rd_en         (rf_rd_en[file]),
      .rd_addr       (rf_rd_addr[file]),
      .rd_data       (rf_rd_data[file]),
      .bist_mode     (bist_mode),
      .bist_wr_en    (rf_bist_wr_en),
      .bist_wr_addr  (rf_bist_wr_addr),
      .bist_wdata    (rf_bist_wdata),
      .bist_rd_en    (rf_bist_rd_en),
      .bist_rd_addr  (rf_bist_rd_addr),
      .bist_check    (rf_bist_check),
      .bist_expect   (rf_bist_expect),
      .bist_mismatch (rf_bist_mismatch[file])
    );
  end

  // slot header store
  logic         hdr_ce;
  logic         hdr_we;
  logic [5:0]   hdr_addr;
  logic [255:0] hdr_wdata;
  logic [255:0] hdr_rdata;

  mgc_sram_64x256 u_hdr_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (hdr_ce),
    .we            (hdr_we),
    .addr          (hdr_addr),
    .wdata         (hdr_wdata),
    .rdata         (hdr_rdata),
    .bist_mode     (bist_mode),
    .bist_ce       (hdr_bist_ce),
    .bist_we       (hdr_bist_we),
    .bist_addr     (hdr_bist_addr),
    .bist_wdata    (hdr_bist_wdata),
    .bist_check    (hdr_bist_check),
    .bist_expect   (hdr_bist_expect),
    .bist_mismatch (hdr_bist_mismatch)
  );

  // release and packer
  mgc_release u_release (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_complete (slot_complete),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .rf_rd_en      (rf_rd_en),
    .rf_rd_addr    (rf_rd_addr),
    .rf_rd_data    (rf_rd_data),
    .rf_wr_en      (rf_wr_en),
    .rf_wr_addr    (rf_wr_addr),
    .rf_wr_data    (rf_wr_data),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_row   (bank_rd_row),
    .bank_rdata    (bank_rdata),
    .hdr_wr_en     (hdr_wr_en),
    .hdr_wr_addr   (hdr_wr_addr),
    .hdr_wr_data   (hdr_wr_data),
    .hdr_ce        (hdr_ce),
    .hdr_we        (hdr_we),
    .hdr_addr      (hdr_addr),
    .hdr_wdata     (hdr_wdata),
    .hdr_rdata     (hdr_rdata),
    .egr_tdata     (egr_tdata),
    .egr_tkeep     (egr_tkeep),
    .egr_tlast     (egr_tlast),
    .egr_tvalid    (egr_tvalid),
    .egr_tready    (egr_tready),
    .ev_response   (ev_response)
  );

  // register block
  mgc_apb_regs u_apb_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .core_rst_n_p      (core_rst_n_p),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_rst_n_c       (apb_rst_n_c),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .cfg_enable        (cfg_enable),
    .cfg_timeout       (cfg_timeout),
    .cfg_quarantine    (cfg_quarantine),
    .slots_used        (slots_used),
    .quarantine_active (quarantine_active),
    .ev_request        (ev_request),
    .ev_response       (ev_response),
    .ev_malformed      (ev_malformed),
    .ev_timeout        (ev_timeout),
    .ev_stray          (ev_stray),
    .ev_redirect       (ev_redirect)
  );

  // test access port
  mgc_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // memory bist
  mgc_mbist u_mbist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bank_bist_ce       (bank_bist_ce),
    .bank_bist_we       (bank_bist_we),
    .bank_bist_addr     (bank_bist_addr),
    .bank_bist_wdata    (bank_bist_wdata),
    .bank_bist_check    (bank_bist_check),
    .bank_bist_expect   (bank_bist_expect),
    .bank_bist_mismatch (bank_bist_mismatch),
    .rf_bist_wr_en      (rf_bist_wr_en),
    .rf_bist_wr_addr    (rf_bist_wr_addr),
    .rf_bist_wdata      (rf_bist_wdata),
    .rf_bist_rd_en      (rf_bist_rd_en),
    .rf_bist_rd_addr    (rf_bist_rd_addr),
    .rf_bist_check      (rf_bist_check),
    .rf_bist_expect     (rf_bist_expect),
    .rf_bist_mismatch   (rf_bist_mismatch),
    .hdr_bist_ce        (hdr_bist_ce),
    .hdr_bist_we        (hdr_bist_we),
    .hdr_bist_addr      (hdr_bist_addr),
    .hdr_bist_wdata     (hdr_bist_wdata),
    .hdr_bist_check     (hdr_bist_check),
    .hdr_bist_expect    (hdr_bist_expect),
    .hdr_bist_mismatch  (hdr_bist_mismatch)
  );

endmodule
