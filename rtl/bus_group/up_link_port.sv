module up_link_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // fragments from the segmenter
  input  logic [5:0]       fragment_valid,
  input  logic [5:0][31:0] fragment_header,
  input  logic [5:0][63:0] fragment_fields,
  input  logic [5:0][63:0] fragment_payload,
  input  logic [5:0]       fragment_in_registers,
  input  logic [3:0]       fragment_buffer,
  output logic [5:0]       fragment_taken,
  output logic [5:0]       fragment_done,

  // segment ram reads
  output logic             ram_read,
  output logic [7:0]       ram_read_address,
  input  logic [63:0]      ram_rdata,

  // up-link
  output logic [31:0]      up_data,
  output logic             up_last,
  output logic             up_valid,
  input  logic             up_ready
);

  // round-robin choice among queued fragments
  logic       busy;
  logic [2:0] pointer;
  logic [2:0] choice;
  logic       choice_valid;

  always_comb begin
    choice       = '0;
    choice_valid = 1'b0;
    for (int i = 5; i >= 0; i--) begin
      if (fragment_valid[i] && 3'(i) >= pointer) begin
        choice       = 3'(i);
        choice_valid = 1'b1;
      end
    end
    if (!choice_valid) begin
      for (int i = 5; i >= 0; i--) begin
        if (fragment_valid[i]) begin
          choice       = 3'(i);
          choice_valid = 1'b1;
        end
      end
    end
  end

  // the choice is registered, and the fragment is taken and its first row read
  // in the next cycle; the first payload word of a ram fragment without field
  // words then comes straight from the memory output, one cycle after the header
  logic start;

  assign start = !busy && choice_valid;

  function automatic logic [6:0] word_count(input logic [8:0] bytes);
    word_count = 7'((bytes + 9'd3) >> 2);
  endfunction

  function automatic logic [5:0] row_count(input logic [8:0] bytes);
    row_count = 6'((bytes + 9'd7) >> 3);
  endfunction

  // fragment in progress, the word select is one-hot to keep the output mux shallow
  localparam int WORD_HEADER   = 0;
  localparam int WORD_FIELD0   = 1;
  localparam int WORD_FIELD1   = 2;
  localparam int WORD_RAM      = 3;
  localparam int WORD_LOW      = 4;
  localparam int WORD_HIGH     = 5;

  logic [2:0]  source;
  logic        source_buffer;
  logic [5:0]  source_select;
  logic [5:0]  word_select;
  logic        first_fragment;
  logic        from_ram;
  logic [6:0]  words_left;
  logic [5:0]  rows_left;
  logic [4:0]  row;

  // two-row word queue fed by the segment ram
  logic [3:0][31:0] queue_word;
  logic [2:0]       queue_count;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic             read_in_flight;
  logic             read_more;

  assign read_more = busy && from_ram && rows_left != 6'd0
                     && (read_in_flight ? queue_count == 3'd0 : queue_count <= 3'd2);

  assign ram_read         = read_more;
  assign ram_read_address = {source[1:0], source_buffer, row};

  // word and row counts of every source are ready before the choice
  logic [5:0][2:0] header_index;
  logic [5:0][6:0] header_words;
  logic [5:0][5:0] header_rows;

  for (genvar i = 0; i < 6; i++) begin : g_source
    assign header_index[i] = fragment_header[i][18:16];
    assign header_words[i] = word_count(fragment_header[i][8:0]);
    assign header_rows[i]  = row_count(fragment_header[i][8:0]);
  end

  // next word for the output register
  logic [31:0] current_header;
  logic [63:0] current_fields;
  logic [63:0] current_payload;
  logic        load;
  logic        take_queue;
  logic        bypass;
  logic        load_last;
  logic [31:0] load_word;
  logic [5:0]  next_select;

  always_comb begin
    current_header  = '0;
    current_fields  = '0;
    current_payload = '0;
    for (int i = 0; i < 6; i++) begin
      current_header  = current_header | ({32{source_select[i]}} & fragment_header[i]);
      current_fields  = current_fields | ({64{source_select[i]}} & fragment_fields[i]);
      current_payload = current_payload | ({64{source_select[i]}} & fragment_payload[i]);
    end
  end

  assign bypass     = queue_count == 3'd0 && read_in_flight;
  assign load       = busy
                      && (!up_valid || up_ready)
                      && (!word_select[WORD_RAM] || queue_count != 3'd0 || read_in_flight);
  assign take_queue = load && word_select[WORD_RAM];

  always_comb begin
    load_word = ({32{word_select[WORD_HEADER]}} & current_header)
                | ({32{word_select[WORD_FIELD0]}} & current_fields[31:0])
                | ({32{word_select[WORD_FIELD1]}} & current_fields[63:32])
                | ({32{word_select[WORD_RAM]}} & (bypass ? ram_rdata[31:0] : queue_word[queue_head]))
                | ({32{word_select[WORD_LOW]}} & current_payload[31:0])
                | ({32{word_select[WORD_HIGH]}} & current_payload[63:32]);
    load_last = word_select[WORD_FIELD1] ? words_left == 7'd0
                                         : !word_select[WORD_HEADER] && !word_select[WORD_FIELD0] && words_left == 7'd1;

    next_select = '0;
    if (word_select[WORD_HEADER] && first_fragment) begin
      next_select[WORD_FIELD0] = 1'b1;
    end else if (word_select[WORD_HEADER] || word_select[WORD_FIELD1]) begin
      next_select[WORD_RAM] = from_ram;
      next_select[WORD_LOW] = !from_ram;
    end else if (word_select[WORD_FIELD0]) begin
      next_select[WORD_FIELD1] = 1'b1;
    end else if (word_select[WORD_RAM]) begin
      next_select[WORD_RAM] = 1'b1;
    end else begin
      next_select[WORD_HIGH] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_last  <= 1'b0;
      up_data  <= '0;
    end else begin
      if (up_valid && up_ready) begin
        up_valid <= 1'b0;
      end
      if (load) begin
        up_valid <= 1'b1;
        up_last  <= load_last;
        up_data  <= load_word;
      end
    end
  end

  // sequencing
  logic fragment_end;

  assign fragment_end = load && load_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      fragment_taken <= '0;
      word_select    <= '0;
      words_left     <= '0;
      rows_left      <= '0;
      row            <= '0;
      fragment_done  <= '0;
      read_in_flight <= 1'b0;
      queue_count    <= '0;
      queue_head     <= '0;
      queue_tail     <= '0;
    end else begin
      fragment_done  <= '0;
      fragment_taken <= '0;
      read_in_flight <= ram_read;

      if (start) begin
        busy                   <= 1'b1;
        fragment_taken[choice] <= 1'b1;
        word_select            <= 6'b1 << WORD_HEADER;
        words_left             <= header_words[choice];
        rows_left              <= header_rows[choice];
        row                    <= 5'd0;
      end

      if (read_more) begin
        rows_left <= rows_left - 6'd1;
        row       <= row + 5'd1;
      end

      if (load) begin
        word_select <= next_select;
        if (word_select[WORD_RAM] || word_select[WORD_LOW] || word_select[WORD_HIGH]) begin
          words_left <= words_left - 7'd1;
        end
      end

      if (read_in_flight) begin
        queue_tail <= queue_tail + 2'd2;
      end
      if (take_queue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + (read_in_flight ? 3'd2 : 3'd0) - (take_queue ? 3'd1 : 3'd0);

      if (fragment_end) begin
        busy                  <= 1'b0;
        fragment_done[source] <= 1'b1;
        queue_count           <= '0;
        queue_head            <= '0;
        queue_tail            <= '0;
      end
    end
  end

  // source of the fragment, loaded at its start
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (!rst_n || start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      pointer        <= '0;
      source         <= '0;
      source_buffer  <= 1'b0;
      source_select  <= '0;
      first_fragment <= 1'b0;
      from_ram       <= 1'b0;
    end else begin
      source         <= choice;
      source_buffer  <= fragment_buffer[choice[1:0]];
      source_select  <= 6'b1 << choice;
      pointer        <= choice == 3'd5 ? 3'd0 : choice + 3'd1;
      first_fragment <= header_index[choice] == 3'd0;
      from_ram       <= !choice[2] && !fragment_in_registers[choice];
    end
  end

  // queue words, a returned row fills the entry at the tail and the next one
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic        low_half;
    logic        high_half;
    logic        entry_clk;
    logic [31:0] entry_word;

    assign low_half  = queue_tail == 2'(entry);
    assign high_half = queue_tail + 2'd1 == 2'(entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!rst_n || (read_in_flight && (low_half || high_half))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= low_half ? ram_rdata[31:0] : ram_rdata[63:32];
      end
    end

    assign queue_word[entry] = entry_word;
  end

endmodule
