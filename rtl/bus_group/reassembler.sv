module reassembler #(
  parameter int AGE_TICK_LOG2 = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [31:0]       in_data,
  input  logic              in_last,
  input  logic              in_valid,
  output logic              in_ready,

  input  logic [15:0]       age_limit,
  input  logic [23:0]       page_quota,

  output logic [3:0]        can_tx_request,
  output logic [3:0][1:0]   can_tx_format,
  output logic [3:0][28:0]  can_tx_id,
  output logic [3:0]        can_tx_ide,
  output logic [3:0]        can_tx_rtr,
  output logic [3:0]        can_tx_brs,
  output logic [3:0]        can_tx_esi,
  output logic [3:0][7:0]   can_tx_sdt,
  output logic [3:0][7:0]   can_tx_vcid,
  output logic [3:0]        can_tx_sec,
  output logic [3:0][31:0]  can_tx_af,
  output logic [3:0][11:0]  can_tx_length,
  input  logic [3:0]        can_tx_word_request,
  input  logic [3:0][8:0]   can_tx_word_index,
  output logic [3:0]        can_tx_word_valid,
  output logic [31:0]       can_tx_word,
  input  logic [3:0]        can_tx_done,
  input  logic [3:0]        can_bus_off,

  output logic [1:0]        lin_tx_request,
  output logic [1:0][5:0]   lin_tx_id,
  output logic [1:0]        lin_tx_enhanced,
  output logic [1:0][3:0]   lin_tx_length,
  output logic [1:0][63:0]  lin_tx_data,
  input  logic [1:0]        lin_tx_done,

  output logic [16:0]       event_pulse
);

  // framer: a header is never taken in the cycle after a one-word fragment, so
  // fragment operations stay two cycles apart; the group and reserved header bits
  // are dropped
  logic        running;
  logic        expect_header;
  logic        single_word;
  logic        accept;
  logic        header_accept;
  logic        header_valid;
  logic [23:0] header_word;

  assign in_ready = running && !single_word;
  assign accept = in_valid && in_ready;
  assign header_accept = accept && expect_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      single_word <= 1'b0;
      header_valid <= 1'b0;
      header_word <= '0;
    end else begin
      if (accept) begin
        expect_header <= in_last;
      end
      single_word <= header_accept && in_last;
      header_valid <= header_accept;
      if (header_accept) begin
        header_word <= {in_data[29:15], in_data[8:0]};
      end
    end
  end

  // words wait three cycles for the decision of their fragment
  logic [2:0]       line_valid;
  logic [2:0]       line_last;
  logic [2:0][31:0] line_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_last <= '0;
      line_data <= '0;
    end else begin
      line_valid <= {line_valid[1:0], accept && !expect_header};
      line_last <= {line_last[1:0], in_last};
      line_data <= {line_data[1:0], in_data};
    end
  end

  // memories
  logic         ctx_ce;
  logic         ctx_we;
  logic [6:0]   ctx_addr;
  logic [63:0]  ctx_wdata;
  logic [63:0]  ctx_rdata;
  logic         pay0_ce;
  logic         pay0_we;
  logic [7:0]   pay0_addr;
  logic         pay1_ce;
  logic         pay1_we;
  logic [7:0]   pay1_addr;
  logic [127:0] pay_wdata;
  logic [127:0] pay0_rdata;
  logic [127:0] pay1_rdata;

  sram_128x64 u_ctx_ram (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ctx_ce),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  sram_256x128 u_pay_ram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (pay0_ce),
    .we    (pay0_we),
    .addr  (pay0_addr),
    .wdata (pay_wdata),
    .rdata (pay0_rdata)
  );

  sram_256x128 u_pay_ram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (pay1_ce),
    .we    (pay1_we),
    .addr  (pay1_addr),
    .wdata (pay_wdata),
    .rdata (pay1_rdata)
  );

  // context pipeline and page table
  logic [1:0]  query_bus;
  logic        quota_ok;
  logic        page_available;
  logic [4:0]  free_page;
  logic        alloc_valid;
  logic [4:0]  alloc_page;
  logic [6:0]  alloc_owner;
  logic [2:0]  alloc_fragment;
  logic        free_valid;
  logic [6:0]  free_owner;
  logic [6:0]  lookup_owner;
  logic [2:0]  lookup_fragment;
  logic        lookup_hit;
  logic [4:0]  lookup_page;
  logic        load_request;
  logic [6:0]  load_index;
  logic        load_issue;
  logic        load_done;
  logic [11:0] load_length;
  logic        release_request;
  logic [6:0]  release_index;
  logic [1:0]  release_cause;
  logic        release_issue;
  logic [1:0]  lin_held;
  logic        decision_new;
  logic        decision_store;
  logic        decision_lin;
  logic [6:0]  decision_index;
  logic [2:0]  decision_fragment;
  logic [8:0]  decision_length;
  logic [4:0]  decision_page;
  logic        decision_complete;
  logic [15:0] context_events;
  logic [1:0]  lin_sent;

  reassembler_context #(
    .AGE_TICK_LOG2 (AGE_TICK_LOG2)
  ) u_context (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .running           (running),
    .header_accept     (header_accept),
    .header_valid      (header_valid),
    .header_word       (header_word),
    .age_limit         (age_limit),
    .ctx_ce            (ctx_ce),
    .ctx_we            (ctx_we),
    .ctx_addr          (ctx_addr),
    .ctx_wdata         (ctx_wdata),
    .ctx_rdata         (ctx_rdata),
    .query_bus         (query_bus),
    .quota_ok          (quota_ok),
    .page_available    (page_available),
    .free_page         (free_page),
    .alloc_valid       (alloc_valid),
    .alloc_page        (alloc_page),
    .alloc_owner       (alloc_owner),
    .alloc_fragment    (alloc_fragment),
    .free_valid        (free_valid),
    .free_owner        (free_owner),
    .load_request      (load_request),
    .load_index        (load_index),
    .load_issue        (load_issue),
    .load_done         (load_done),
    .load_length       (load_length),
    .release_request   (release_request),
    .release_index     (release_index),
    .release_cause     (release_cause),
    .release_issue     (release_issue),
    .lin_held          (lin_held),
    .decision_new      (decision_new),
    .decision_store    (decision_store),
    .decision_lin      (decision_lin),
    .decision_index    (decision_index),
    .decision_fragment (decision_fragment),
    .decision_length   (decision_length),
    .decision_page     (decision_page),
    .decision_complete (decision_complete),
    .event_pulse       (context_events)
  );

  reassembler_page_table u_page_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .query_bus       (query_bus),
    .page_quota      (page_quota),
    .quota_ok        (quota_ok),
    .page_available  (page_available),
    .free_page       (free_page),
    .alloc_valid     (alloc_valid),
    .alloc_page      (alloc_page),
    .alloc_owner     (alloc_owner),
    .alloc_fragment  (alloc_fragment),
    .free_valid      (free_valid),
    .free_owner      (free_owner),
    .lookup_owner    (lookup_owner),
    .lookup_fragment (lookup_fragment),
    .lookup_hit      (lookup_hit),
    .lookup_page     (lookup_page)
  );

  // payload rows and readout
  logic        push_valid;
  logic [6:0]  push_index;
  logic        lin_fields_load;
  logic        lin_data_load;
  logic        lin_commit;
  logic        lin_row_bus;
  logic [63:0] lin_row;
  logic        read_request;
  logic        read_fields;
  logic [6:0]  read_owner;
  logic [8:0]  read_word_index;
  logic        read_done;
  logic [63:0] read_data;
  logic [31:0] read_word_data;

  reassembler_payload u_payload (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .word_valid        (line_valid[2]),
    .word_last         (line_last[2]),
    .word_data         (line_data[2]),
    .decision_new      (decision_new),
    .decision_store    (decision_store),
    .decision_lin      (decision_lin),
    .decision_index    (decision_index),
    .decision_fragment (decision_fragment),
    .decision_length   (decision_length),
    .decision_page     (decision_page),
    .decision_complete (decision_complete),
    .push_valid        (push_valid),
    .push_index        (push_index),
    .lin_fields_load   (lin_fields_load),
    .lin_data_load     (lin_data_load),
    .lin_commit        (lin_commit),
    .lin_bus           (lin_row_bus),
    .lin_row           (lin_row),
    .pay0_ce           (pay0_ce),
    .pay0_we           (pay0_we),
    .pay0_addr         (pay0_addr),
    .pay1_ce           (pay1_ce),
    .pay1_we           (pay1_we),
    .pay1_addr         (pay1_addr),
    .pay_wdata         (pay_wdata),
    .pay0_rdata        (pay0_rdata),
    .pay1_rdata        (pay1_rdata),
    .read_request      (read_request),
    .read_fields       (read_fields),
    .read_owner        (read_owner),
    .read_word_index   (read_word_index),
    .read_done         (read_done),
    .read_data         (read_data),
    .read_word_data    (read_word_data),
    .lookup_owner      (lookup_owner),
    .lookup_fragment   (lookup_fragment),
    .lookup_hit        (lookup_hit),
    .lookup_page       (lookup_page)
  );

  reassembler_transmit u_transmit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_index      (push_index),
    .load_request    (load_request),
    .load_index      (load_index),
    .load_issue      (load_issue),
    .load_done       (load_done),
    .load_length     (load_length),
    .release_request (release_request),
    .release_index   (release_index),
    .release_cause   (release_cause),
    .release_issue   (release_issue),
    .read_request    (read_request),
    .read_fields     (read_fields),
    .read_owner      (read_owner),
    .read_word_index (read_word_index),
    .read_done       (read_done),
    .read_data       (read_data),
    .read_word_data  (read_word_data),
    .tx_request      (can_tx_request),
    .tx_format       (can_tx_format),
    .tx_id           (can_tx_id),
    .tx_ide          (can_tx_ide),
    .tx_rtr          (can_tx_rtr),
    .tx_brs          (can_tx_brs),
    .tx_esi          (can_tx_esi),
    .tx_sdt          (can_tx_sdt),
    .tx_vcid         (can_tx_vcid),
    .tx_sec          (can_tx_sec),
    .tx_af           (can_tx_af),
    .tx_length       (can_tx_length),
    .tx_word_request (can_tx_word_request),
    .tx_word_index   (can_tx_word_index),
    .tx_word_valid   (can_tx_word_valid),
    .tx_word         (can_tx_word),
    .tx_done         (can_tx_done),
    .bus_off         (can_bus_off)
  );

  reassembler_lin u_lin (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .claim_valid  (decision_new && decision_store && decision_lin),
    .claim_bus    (decision_index[0]),
    .claim_length (decision_length[3:0]),
    .held         (lin_held),
    .fields_load  (lin_fields_load),
    .data_load    (lin_data_load),
    .commit       (lin_commit),
    .row_bus      (lin_row_bus),
    .row          (lin_row),
    .tx_request   (lin_tx_request),
    .tx_id        (lin_tx_id),
    .tx_enhanced  (lin_tx_enhanced),
    .tx_length    (lin_tx_length),
    .tx_data      (lin_tx_data),
    .tx_done      (lin_tx_done),
    .sent         (lin_sent)
  );

  always_comb begin
    event_pulse = {lin_sent[1], context_events};
    event_pulse[14] = lin_sent[0];
  end

endmodule
