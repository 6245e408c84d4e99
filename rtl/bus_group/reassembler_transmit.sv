module reassembler_transmit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // frames complete in memory
  input  logic              push_valid,
  input  logic [6:0]        push_index,

  // context pipeline
  output logic              load_request,
  output logic [6:0]        load_index,
  input  logic              load_issue,
  input  logic              load_done,
  input  logic [11:0]       load_length,
  output logic              release_request,
  output logic [6:0]        release_index,
  output logic [1:0]        release_cause,
  input  logic              release_issue,

  // payload readout
  output logic              read_request,
  output logic              read_fields,
  output logic [6:0]        read_owner,
  output logic [8:0]        read_word_index,
  input  logic              read_done,
  input  logic [63:0]       read_data,
  input  logic [31:0]       read_word_data,

  // can controllers
  output logic [3:0]        tx_request,
  output logic [3:0][1:0]   tx_format,
  output logic [3:0][28:0]  tx_id,
  output logic [3:0]        tx_ide,
  output logic [3:0]        tx_rtr,
  output logic [3:0]        tx_brs,
  output logic [3:0]        tx_esi,
  output logic [3:0][7:0]   tx_sdt,
  output logic [3:0][7:0]   tx_vcid,
  output logic [3:0]        tx_sec,
  output logic [3:0][31:0]  tx_af,
  output logic [3:0][11:0]  tx_length,
  input  logic [3:0]        tx_word_request,
  input  logic [3:0][8:0]   tx_word_index,
  output logic [3:0]        tx_word_valid,
  output logic [31:0]       tx_word,
  input  logic [3:0]        tx_done,
  input  logic [3:0]        bus_off
);

  localparam logic [1:0] CAUSE_SENT      = 2'd0;
  localparam logic [1:0] CAUSE_BUS_OFF   = 2'd1;
  localparam logic [1:0] CAUSE_MALFORMED = 2'd2;

  typedef enum logic [2:0] {
    HEAD_EMPTY,
    HEAD_LOAD,
    HEAD_LOAD_WAIT,
    HEAD_FIELDS,
    HEAD_FIELDS_WAIT,
    HEAD_ACTIVE,
    HEAD_RELEASE
  } head_state_t;

  head_state_t       head_state [4];
  logic [3:0][4:0]   head_slot;
  logic [3:0][1:0]   head_cause;
  logic [3:0][63:0]  head_fields;
  logic [3:0][11:0]  head_length;
  logic [3:0][4:0]   pointer;
  logic [127:0]      ready;

  // next ready slot of one bus after the slot taken last, one bus per cycle
  logic [1:0]  take_bus;
  logic [31:0] take_ready;
  logic [31:0] take_after;
  logic        take_valid;
  logic [4:0]  take_slot;

  assign take_ready = ready[32 * take_bus +: 32];
  assign take_after = take_ready & ~((32'd2 << pointer[take_bus]) - 32'd1);
  assign take_valid = head_state[take_bus] == HEAD_EMPTY && take_ready != 32'd0;

  always_comb begin
    take_slot = '0;
    for (int i = 31; i >= 0; i--) begin
      if (take_after == 32'd0 ? take_ready[i] : take_after[i]) begin
        take_slot = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_bus <= '0;
    end else begin
      take_bus <= take_bus + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      if (take_valid) begin
        ready[{take_bus, take_slot}] <= 1'b0;
      end
      if (push_valid) begin
        ready[push_index] <= 1'b1;
      end
    end
  end

  // one load and one release at a time, lowest bus first; a head is released only
  // after its last word read has returned
  logic       read_busy;
  logic [1:0] read_bus;
  logic [1:0] load_bus;
  logic [1:0] release_bus;
  logic       load_found;
  logic       release_found;
  logic [1:0] load_owner;
  logic       load_busy;

  always_comb begin
    load_found = 1'b0;
    load_bus = '0;
    release_found = 1'b0;
    release_bus = '0;
    for (int b = 3; b >= 0; b--) begin
      if (head_state[b] == HEAD_LOAD) begin
        load_found = 1'b1;
        load_bus = 2'(b);
      end
      if (head_state[b] == HEAD_RELEASE && !(read_busy && read_bus == 2'(b))) begin
        release_found = 1'b1;
        release_bus = 2'(b);
      end
    end
  end

  assign load_request = load_found && !load_busy;
  assign load_index = {load_bus, head_slot[load_bus]};
  assign release_request = release_found;
  assign release_index = {release_bus, head_slot[release_bus]};
  assign release_cause = head_cause[release_bus];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_owner <= '0;
    end else begin
      if (load_issue) begin
        load_busy <= 1'b1;
        load_owner <= load_bus;
      end else if (load_done) begin
        load_busy <= 1'b0;
      end
    end
  end

  // readout requests: frame fields of a new head, or a word of an active frame
  logic [1:0] read_turn;
  logic [3:0] word_served;
  logic [3:0] wants_fields;
  logic [3:0] wants_word;
  logic [3:0] wants_read;
  logic       grant_found;
  logic [1:0] grant_bus;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wants_fields[b] = head_state[b] == HEAD_FIELDS;
      wants_word[b] = head_state[b] == HEAD_ACTIVE && tx_word_request[b] && !word_served[b] && !bus_off[b];
    end
  end

  assign wants_read = wants_fields | wants_word;

  always_comb begin
    grant_found = 1'b0;
    grant_bus = '0;
    for (int k = 3; k >= 0; k--) begin
      if (wants_read[2'(read_turn + 2'(k))]) begin
        grant_found = 1'b1;
        grant_bus = 2'(read_turn + 2'(k));
      end
    end
  end

  assign read_request = !read_busy && grant_found;
  assign read_fields = wants_fields[grant_bus];
  assign read_owner = {grant_bus, head_slot[grant_bus]};
  assign read_word_index = tx_word_index[grant_bus];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_bus <= '0;
      read_turn <= '0;
    end else begin
      if (read_request) begin
        read_busy <= 1'b1;
        read_bus <= grant_bus;
        read_turn <= grant_bus + 2'd1;
      end else if (read_done) begin
        read_busy <= 1'b0;
      end
    end
  end

  logic word_done;
  logic fields_done;
  logic word_clk;

  assign word_done = read_done && head_state[read_bus] == HEAD_ACTIVE;
  assign fields_done = read_done && head_state[read_bus] == HEAD_FIELDS_WAIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_word_valid <= '0;
    end else begin
      tx_word_valid <= '0;
      if (word_done) begin
        tx_word_valid[read_bus] <= 1'b1;
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (!rst_n || word_done),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      tx_word <= '0;
    end else begin
      tx_word <= read_word_data;
    end
  end

  // a request is served once; the controller lowers it after tx_word_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_served <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (!tx_word_request[b]) begin
          word_served[b] <= 1'b0;
        end else if (read_request && grant_bus == 2'(b) && !wants_fields[b]) begin
          word_served[b] <= 1'b1;
        end
      end
    end
  end

  // head of each bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        head_state[b] <= HEAD_EMPTY;
      end
      head_cause <= '0;
    end else begin
      if (take_valid) begin
        if (bus_off[take_bus]) begin
          head_state[take_bus] <= HEAD_RELEASE;
          head_cause[take_bus] <= CAUSE_BUS_OFF;
        end else begin
          head_state[take_bus] <= HEAD_LOAD;
        end
      end

      if (load_issue) begin
        head_state[load_bus] <= HEAD_LOAD_WAIT;
      end

      if (load_done) begin
        head_state[load_owner] <= HEAD_FIELDS;
      end

      if (read_request && wants_fields[grant_bus]) begin
        head_state[grant_bus] <= HEAD_FIELDS_WAIT;
      end

      if (fields_done) begin
        if (bus_off[read_bus]) begin
          head_state[read_bus] <= HEAD_RELEASE;
          head_cause[read_bus] <= CAUSE_BUS_OFF;
        end else if (read_data[31:30] == 2'd3) begin
          head_state[read_bus] <= HEAD_RELEASE;
          head_cause[read_bus] <= CAUSE_MALFORMED;
        end else begin
          head_state[read_bus] <= HEAD_ACTIVE;
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (head_state[b] == HEAD_ACTIVE) begin
          if (bus_off[b]) begin
            head_state[b] <= HEAD_RELEASE;
            head_cause[b] <= CAUSE_BUS_OFF;
          end else if (tx_done[b]) begin
            head_state[b] <= HEAD_RELEASE;
            head_cause[b] <= CAUSE_SENT;
          end
        end
      end

      if (release_issue) begin
        head_state[release_bus] <= HEAD_EMPTY;
      end
    end
  end

  // slot, length and frame fields of each head, each loaded once per frame
  for (genvar b = 0; b < 4; b++) begin : g_head
    logic        take_here;
    logic        length_here;
    logic        fields_here;
    logic        slot_clk;
    logic        length_clk;
    logic        fields_clk;
    logic [4:0]  slot_value;
    logic [4:0]  pointer_value;
    logic [11:0] length_value;
    logic [63:0] fields_value;

    assign take_here = take_valid && take_bus == 2'(b);
    assign length_here = load_done && load_owner == 2'(b);
    assign fields_here = fields_done && read_bus == 2'(b);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (!rst_n || take_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_value <= '0;
        pointer_value <= 5'd31;
      end else begin
        slot_value <= take_slot;
        pointer_value <= take_slot;
      end
    end

    clock_gate u_length_gate (
      .clk         (clk),
      .enable      (!rst_n || length_here),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk) begin
      if (!rst_n) begin
        length_value <= '0;
      end else begin
        length_value <= load_length;
      end
    end

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (!rst_n || fields_here),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      if (!rst_n) begin
        fields_value <= '0;
      end else begin
        fields_value <= read_data;
      end
    end

    assign head_slot[b] = slot_value;
    assign pointer[b] = pointer_value;
    assign head_length[b] = length_value;
    assign head_fields[b] = fields_value;
  end

  // frame fields to the controllers
  for (genvar b = 0; b < 4; b++) begin : field_decode
    logic xl;

    assign xl = head_fields[b][31:30] == 2'd2;
    assign tx_request[b] = head_state[b] == HEAD_ACTIVE && !bus_off[b];
    assign tx_format[b] = head_fields[b][31:30];
    assign tx_length[b] = head_length[b];
    assign tx_id[b] = xl ? {18'd0, head_fields[b][10:0]} : head_fields[b][28:0];
    assign tx_ide[b] = !xl && head_fields[b][29];
    assign tx_rtr[b] = !xl && head_fields[b][32];
    assign tx_brs[b] = !xl && head_fields[b][33];
    assign tx_esi[b] = !xl && head_fields[b][34];
    assign tx_sec[b] = xl && head_fields[b][29];
    assign tx_sdt[b] = xl ? head_fields[b][28:21] : 8'd0;
    assign tx_vcid[b] = xl ? head_fields[b][20:13] : 8'd0;
    assign tx_af[b] = xl ? head_fields[b][63:32] : 32'd0;
  end

endmodule
