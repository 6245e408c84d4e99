module reassembler_context #(
  parameter int AGE_TICK_LOG2 = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        running,

  // fragment headers from the framer
  input  logic        header_accept,
  input  logic        header_valid,
  input  logic [23:0] header_word,

  // configuration
  input  logic [15:0] age_limit,

  // context memory
  output logic        ctx_ce,
  output logic        ctx_we,
  output logic [6:0]  ctx_addr,
  output logic [63:0] ctx_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ctx_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // page table
  output logic [1:0]  query_bus,
  input  logic        quota_ok,
  input  logic        page_available,
  input  logic [4:0]  free_page,
  output logic        alloc_valid,
  output logic [4:0]  alloc_page,
  output logic [6:0]  alloc_owner,
  output logic [2:0]  alloc_fragment,
  output logic        free_valid,
  output logic [6:0]  free_owner,

  // transmit side
  input  logic        load_request,
  input  logic [6:0]  load_index,
  output logic        load_issue,
  output logic        load_done,
  output logic [11:0] load_length,
  input  logic        release_request,
  input  logic [6:0]  release_index,
  input  logic [1:0]  release_cause,
  output logic        release_issue,

  // lin holding registers
  input  logic [1:0]  lin_held,

  // decision of the last fragment, held until the next one
  output logic        decision_new,
  output logic        decision_store,
  output logic        decision_lin,
  output logic [6:0]  decision_index,
  output logic [2:0]  decision_fragment,
  output logic [8:0]  decision_length,
  output logic [4:0]  decision_page,
  output logic        decision_complete,

  output logic [15:0] event_pulse
);

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_OPEN     = 3'd1;
  localparam logic [2:0] STATE_DROPPED  = 3'd2;
  localparam logic [2:0] STATE_COMPLETE = 3'd3;
  localparam logic [2:0] STATE_DONE     = 3'd4;

  localparam logic [1:0] OP_FRAGMENT = 2'd0;
  localparam logic [1:0] OP_SCAN     = 2'd1;
  localparam logic [1:0] OP_LOAD     = 2'd2;
  localparam logic [1:0] OP_RELEASE  = 2'd3;

  localparam logic [1:0] CAUSE_SENT      = 2'd0;
  localparam logic [1:0] CAUSE_BUS_OFF   = 2'd1;
  localparam logic [1:0] CAUSE_MALFORMED = 2'd2;

  // context word fields; the upper memory bits are written as zero and never read.
  // The stamp has one bit more than the age limit, so an expired frame is still
  // seen as old for 2^16 ticks after it reached the limit.
  localparam int STAMP_BITS = 17;

  typedef struct packed {
    logic [STAMP_BITS-1:0] stamp;
    logic [8:0]  last_length;
    logic [2:0]  last_index;
    logic        last_known;
    logic [7:0]  received;
    logic [2:0]  high;
    logic [2:0]  state;
  } context_t;

  // reset clears every context before the first fragment is taken
  logic       initializing;
  logic [6:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_index <= '0;
    end else if (initializing) begin
      init_index <= init_index + 7'd1;
      if (init_index == 7'd127) begin
        initializing <= 1'b0;
      end
    end
  end

  assign running = !initializing;

  // age time base and scanner
  logic [AGE_TICK_LOG2-1:0] tick_count;
  logic [STAMP_BITS-1:0]    now;
  logic                     tick;
  logic                     scan_active;
  logic [6:0]               scan_index;
  logic                     scan_request;

  assign tick = &tick_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  logic now_clk;

  clock_gate u_now_gate (
    .clk         (clk),
    .enable      (!rst_n || tick),
    .test_enable (scan_en),
    .gated_clk   (now_clk)
  );

  always_ff @(posedge now_clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  assign scan_request = scan_active && age_limit != 16'd0;

  // issue stage: a header waiting since the last cycle, else a background operation
  // in a slot that no header can need; operations are at least two cycles apart
  logic        read_last;
  logic        issue_fragment;
  logic        issue_background;
  logic        issue_valid;
  logic [1:0]  issue_op;
  logic [6:0]  issue_index;
  logic        issue_reads;
  logic        scan_issue;
  logic        write_now;

  logic [2:0]  header_bus;
  logic [4:0]  header_slot;

  assign header_bus = header_word[23:21];
  assign header_slot = header_word[17:13];

  assign issue_fragment = header_valid;
  assign issue_background = running && !header_valid && !read_last && !header_accept;
  assign release_issue = issue_background && release_request;
  assign load_issue = issue_background && !release_request && load_request;
  assign scan_issue = issue_background && !release_request && !load_request && scan_request;
  assign issue_valid = issue_fragment || release_issue || load_issue || scan_issue;

  always_comb begin
    issue_op = OP_FRAGMENT;
    issue_index = {header_bus[1:0], header_slot};
    if (release_issue) begin
      issue_op = OP_RELEASE;
      issue_index = release_index;
    end else if (load_issue) begin
      issue_op = OP_LOAD;
      issue_index = load_index;
    end else if (scan_issue) begin
      issue_op = OP_SCAN;
      issue_index = scan_index;
    end
  end

  assign issue_reads = issue_valid && !(issue_fragment && header_bus[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index <= '0;
    end else begin
      if (scan_issue) begin
        scan_index <= scan_index + 7'd1;
        if (scan_index == 7'd127) begin
          scan_active <= 1'b0;
        end
      end else if (tick) begin
        scan_active <= 1'b1;
      end
    end
  end

  // context memory port: a read, else the pending update
  logic        pending_valid;
  logic [6:0]  pending_index;
  context_t    pending_word;

  assign write_now = pending_valid && !issue_reads;

  always_comb begin
    ctx_ce = 1'b0;
    ctx_we = 1'b0;
    ctx_addr = issue_index;
    ctx_wdata = {20'd0, pending_word};
    if (initializing) begin
      ctx_ce = 1'b1;
      ctx_we = 1'b1;
      ctx_addr = init_index;
      ctx_wdata = '0;
    end else if (issue_reads) begin
      ctx_ce = 1'b1;
    end else if (pending_valid) begin
      ctx_ce = 1'b1;
      ctx_we = 1'b1;
      ctx_addr = pending_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= issue_valid;
    end
  end

  // select stage
  logic        s_valid;
  logic [1:0]  s_op;
  logic [6:0]  s_index;
  logic [23:0] s_header;
  logic [1:0]  s_cause;
  context_t    selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_op <= OP_FRAGMENT;
      s_index <= '0;
      s_header <= '0;
      s_cause <= CAUSE_SENT;
    end else begin
      s_valid <= issue_valid;
      s_op <= issue_op;
      s_index <= issue_index;
      s_header <= header_word;
      s_cause <= release_cause;
    end
  end

  // the pending update is taken when it is for the same context, because the
  // memory was read before that update was written
  assign selected = (pending_valid && pending_index == s_index) ? pending_word : context_t'(ctx_rdata[43:0]);

  assign query_bus = s_header[22:21];

  // update stage
  logic        u_valid;
  logic [1:0]  u_op;
  logic [6:0]  u_index;
  logic [23:0] u_header;
  logic [1:0]  u_cause;
  context_t    u_word;
  logic        u_quota_ok;
  logic        u_page_available;
  logic [4:0]  u_free_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_op <= OP_FRAGMENT;
      u_index <= '0;
      u_header <= '0;
      u_cause <= CAUSE_SENT;
      u_word <= '0;
      u_quota_ok <= 1'b0;
      u_page_available <= 1'b0;
      u_free_page <= '0;
    end else begin
      u_valid <= s_valid;
      u_op <= s_op;
      u_index <= s_index;
      u_header <= s_header;
      u_cause <= s_cause;
      u_word <= selected;
      u_quota_ok <= quota_ok;
      u_page_available <= page_available;
      u_free_page <= free_page;
    end
  end

  // fragment header fields
  logic [2:0]  bus;
  logic [7:0]  seq;
  logic [2:0]  fragment;
  logic        last;
  logic [8:0]  length;
  logic        malformed;
  logic        needs_page;
  logic [7:0]  fragment_bit;
  logic [7:0]  above_fragment;

  assign bus = u_header[23:21];
  assign seq = u_header[20:13];
  assign fragment = u_header[12:10];
  assign last = u_header[9];
  assign length = u_header[8:0];
  assign malformed = (length > 9'd256) || (!last && length != 9'd256);
  assign needs_page = length != 9'd0;
  assign fragment_bit = 8'd1 << fragment;
  assign above_fragment = ~((fragment_bit << 1) - 8'd1);

  // relation to the frame held in the slot, modulo 256
  logic [2:0]  high_distance;
  logic        same;
  logic        newer;
  logic        older;
  logic        state_idle;
  logic        state_open;
  logic        state_dropped;
  logic        state_complete;
  logic        state_done;

  assign high_distance = seq[7:5] - u_word.high;
  assign same = high_distance == 3'd0;
  assign newer = !high_distance[2] && !same;
  assign older = high_distance[2];
  assign state_idle = u_word.state == STATE_IDLE;
  assign state_open = u_word.state == STATE_OPEN;
  assign state_dropped = u_word.state == STATE_DROPPED;
  assign state_complete = u_word.state == STATE_COMPLETE;
  assign state_done = u_word.state == STATE_DONE;

  logic duplicate;
  logic inconsistent;
  logic open_frame;
  logic evict;
  logic take;
  logic page_ok;

  assign duplicate = same && (state_complete || state_done || (state_open && (u_word.received & fragment_bit) != 8'd0));
  assign inconsistent = (last && (u_word.last_known || (u_word.received & above_fragment) != 8'd0))
                     || (!last && u_word.last_known && fragment >= u_word.last_index);
  assign open_frame = state_idle || (newer && (state_open || state_dropped || state_done));
  assign evict = !state_idle && newer && state_open;
  assign take = open_frame || (same && state_open && !duplicate && !inconsistent);
  assign page_ok = !needs_page || (u_quota_ok && u_page_available);

  // frame after the fragment is taken
  context_t base;
  context_t taken;
  context_t dropped;
  logic [7:0] received_mask;
  logic       complete;

  always_comb begin
    base = u_word;
    if (open_frame) begin
      base = '0;
      base.state = STATE_OPEN;
      base.high = seq[7:5];
      base.stamp = now;
    end
  end

  always_comb begin
    taken = base;
    taken.received = base.received | fragment_bit;
    if (last) begin
      taken.last_known = 1'b1;
      taken.last_index = fragment;
      taken.last_length = length;
    end
    received_mask = (8'd2 << taken.last_index) - 8'd1;
    complete = taken.last_known && taken.received == received_mask;
    if (complete) begin
      taken.state = STATE_COMPLETE;
    end
  end

  always_comb begin
    dropped = '0;
    dropped.state = STATE_DROPPED;
    dropped.high = u_word.high;
    dropped.stamp = u_word.stamp;
    if (open_frame) begin
      dropped.high = seq[7:5];
      dropped.stamp = now;
    end
  end

  // lin frames need no context: last sequence number per bus
  logic [7:0] lin_last_seq [2];
  logic [1:0] lin_seen;
  logic       lin_bus;
  logic [7:0] lin_distance;
  logic       lin_malformed;
  logic       lin_duplicate;
  logic       lin_late;
  logic       lin_busy;

  assign lin_bus = bus[0];
  assign lin_distance = seq - lin_last_seq[lin_bus];
  assign lin_malformed = fragment != 3'd0 || !last || length > 9'd8;
  assign lin_duplicate = lin_seen[lin_bus] && lin_distance == 8'd0;
  assign lin_late = lin_seen[lin_bus] && lin_distance[7];
  assign lin_busy = lin_held[lin_bus];

  // age of the frame in the slot
  logic [STAMP_BITS-1:0] age;
  logic                  expired;

  assign age = now - u_word.stamp;
  assign expired = state_open && age_limit != 16'd0 && age >= STAMP_BITS'(age_limit);

  // decisions
  logic       is_fragment;
  logic       is_can;
  logic       is_lin;
  logic       write_next;
  context_t   word_next;
  logic       store_next;
  logic       lin_store_next;
  logic [15:0] event_next;

  assign is_fragment = u_valid && u_op == OP_FRAGMENT;
  assign is_can = is_fragment && !bus[2];
  assign is_lin = is_fragment && bus[2:1] == 2'b10;

  always_comb begin
    write_next = 1'b0;
    word_next = u_word;
    store_next = 1'b0;
    lin_store_next = 1'b0;
    event_next = '0;
    alloc_valid = 1'b0;
    free_valid = 1'b0;
    load_done = 1'b0;

    if (is_can) begin
      if (malformed) begin
        event_next[5] = 1'b1;
      end else if (take && page_ok) begin
        write_next = 1'b1;
        word_next = taken;
        store_next = 1'b1;
        alloc_valid = needs_page;
        free_valid = evict;
        event_next[0] = 1'b1;
        event_next[10] = evict;
      end else if (take) begin
        write_next = 1'b1;
        word_next = dropped;
        free_valid = 1'b1;
        event_next[8] = !u_page_available;
        event_next[9] = u_page_available;
        event_next[10] = evict;
      end else if (duplicate) begin
        event_next[1] = 1'b1;
      end else if (older) begin
        event_next[2] = 1'b1;
      end else if (newer && state_complete) begin
        event_next[3] = 1'b1;
      end else if (same && state_dropped) begin
        event_next[4] = 1'b1;
      end else begin
        event_next[5] = 1'b1;
      end
    end else if (is_lin) begin
      if (lin_malformed) begin
        event_next[5] = 1'b1;
      end else if (lin_duplicate) begin
        event_next[1] = 1'b1;
      end else if (lin_late) begin
        event_next[2] = 1'b1;
      end else if (lin_busy) begin
        event_next[7] = 1'b1;
      end else begin
        lin_store_next = 1'b1;
        event_next[0] = 1'b1;
      end
    end else if (is_fragment) begin
      event_next[6] = 1'b1;
    end else if (u_valid && u_op == OP_SCAN) begin
      if (expired) begin
        write_next = 1'b1;
        word_next = '0;
        word_next.state = STATE_DROPPED;
        word_next.high = u_word.high;
        word_next.stamp = u_word.stamp;
        free_valid = 1'b1;
        event_next[11] = 1'b1;
      end
    end else if (u_valid && u_op == OP_LOAD) begin
      load_done = 1'b1;
    end else if (u_valid && u_op == OP_RELEASE) begin
      write_next = 1'b1;
      word_next.state = STATE_DONE;
      free_valid = 1'b1;
      event_next[13] = u_cause == CAUSE_SENT;
      event_next[12] = u_cause == CAUSE_BUS_OFF;
      event_next[15] = u_cause == CAUSE_MALFORMED;
    end
  end

  assign alloc_page = u_free_page;
  assign alloc_owner = u_index;
  assign alloc_fragment = fragment;
  assign free_owner = u_index;
  assign load_length = {1'b0, u_word.last_index, 8'd0} + {3'd0, u_word.last_length};

  // pending update, written in the next cycle without a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_index <= '0;
      pending_word <= '0;
    end else begin
      if (write_next) begin
        pending_valid <= 1'b1;
        pending_index <= u_index;
        pending_word <= word_next;
      end else if (write_now) begin
        pending_valid <= 1'b0;
      end
    end
  end

  for (genvar lin = 0; lin < 2; lin++) begin : g_lin_sequence
    logic       sequence_clk;
    logic       seen;
    logic [7:0] last_seq;

    clock_gate u_sequence_gate (
      .clk         (clk),
      .enable      (!rst_n || (lin_store_next && lin_bus == 1'(lin))),
      .test_enable (scan_en),
      .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
      if (!rst_n) begin
        seen <= 1'b0;
        last_seq <= '0;
      end else begin
        seen <= 1'b1;
        last_seq <= seq;
      end
    end

    assign lin_seen[lin] = seen;
    assign lin_last_seq[lin] = last_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_new <= 1'b0;
      decision_store <= 1'b0;
      decision_lin <= 1'b0;
      decision_index <= '0;
      decision_fragment <= '0;
      decision_length <= '0;
      decision_page <= '0;
      decision_complete <= 1'b0;
      event_pulse <= '0;
    end else begin
      decision_new <= is_fragment;
      if (is_fragment) begin
        decision_store <= store_next || lin_store_next;
        decision_lin <= is_lin;
        decision_index <= is_lin ? {6'd0, lin_bus} : u_index;
        decision_fragment <= fragment;
        decision_length <= length;
        decision_page <= u_free_page;
        decision_complete <= store_next && complete;
      end
      event_pulse <= event_next;
    end
  end

endmodule
