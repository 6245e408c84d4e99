module reassembler_payload (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fragment words, three cycles after the link
  input  logic         word_valid,
  input  logic         word_last,
  input  logic [31:0]  word_data,

  // decision of the fragment whose words arrive
  input  logic         decision_new,
  input  logic         decision_store,
  input  logic         decision_lin,
  input  logic [6:0]   decision_index,
  input  logic [2:0]   decision_fragment,
  input  logic [8:0]   decision_length,
  input  logic [4:0]   decision_page,
  input  logic         decision_complete,

  // frame complete in memory
  output logic         push_valid,
  output logic [6:0]   push_index,

  // lin holding registers
  output logic         lin_fields_load,
  output logic         lin_data_load,
  output logic         lin_commit,
  output logic         lin_bus,
  output logic [63:0]  lin_row,

  // payload memories
  output logic         pay0_ce,
  output logic         pay0_we,
  output logic [7:0]   pay0_addr,
  output logic         pay1_ce,
  output logic         pay1_we,
  output logic [7:0]   pay1_addr,
  output logic [127:0] pay_wdata,
  input  logic [127:0] pay0_rdata,
  input  logic [127:0] pay1_rdata,

  // readout for the transmit side
  input  logic         read_request,
  input  logic         read_fields,
  input  logic [6:0]   read_owner,
  input  logic [8:0]   read_word_index,
  output logic         read_done,
  output logic [63:0]  read_data,
  output logic [31:0]  read_word_data,
  output logic [6:0]   lookup_owner,
  output logic [2:0]   lookup_fragment,
  input  logic         lookup_hit,
  input  logic [4:0]   lookup_page
);

  // row assembly: fragment 0 starts with the two field words; the decision of a
  // fragment arrives in the same cycle as its first word
  logic         field_phase;
  logic [1:0]   position;
  logic [3:0]   row;
  logic         field_base;
  logic [1:0]   position_base;
  logic [3:0]   row_base;
  logic [31:0]  hold [4];
  logic         write_pending;
  logic         write_fields;
  logic         write_last;
  logic [3:0]   write_row;
  logic         row_done;

  assign field_base = decision_new ? decision_fragment == 3'd0 : field_phase;
  assign position_base = decision_new ? 2'd0 : position;
  assign row_base = decision_new ? 4'd0 : row;
  assign row_done = word_valid && (word_last || (field_base ? position_base == 2'd1 : position_base == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_phase <= 1'b0;
      position <= '0;
      row <= '0;
    end else begin
      field_phase <= field_base && !row_done;
      position <= position_base;
      row <= row_base;
      if (word_valid) begin
        position <= row_done ? 2'd0 : position_base + 2'd1;
        if (row_done && !field_base) begin
          row <= row_base + 4'd1;
        end
      end
    end
  end

  // hold registers, only the last three are clock-gated because the first one
  // takes every word of a run of one-word fragments
  logic [31:0] first_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_word <= '0;
    end else if (word_valid && position_base == 2'd0) begin
      first_word <= word_data;
    end
  end

  assign hold[0] = first_word;

  for (genvar entry = 1; entry < 4; entry++) begin : g_hold
    logic        hold_clk;
    logic [31:0] hold_word;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (!rst_n || (word_valid && position_base == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (!rst_n) begin
        hold_word <= '0;
      end else begin
        hold_word <= word_data;
      end
    end

    assign hold[entry] = hold_word;
  end

  // every row is written in the cycle after its last word, from the hold registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_fields <= 1'b0;
      write_last <= 1'b0;
      write_row <= '0;
    end else begin
      write_pending <= row_done;
      write_fields <= field_base;
      write_last <= word_last;
      write_row <= row_base;
    end
  end

  logic can_write;
  logic lin_write;
  logic write0;
  logic write1;

  assign can_write = write_pending && decision_store && !decision_lin;
  assign lin_write = write_pending && decision_store && decision_lin;
  assign write0 = can_write && !write_fields && !decision_page[4];
  assign write1 = can_write && (write_fields || decision_page[4]);
  assign pay_wdata = {hold[3], hold[2], hold[1], hold[0]};

  assign lin_fields_load = lin_write && write_fields;
  assign lin_data_load = lin_write && !write_fields;
  assign lin_commit = lin_write && write_last;
  assign lin_bus = decision_index[0];
  assign lin_row = {hold[1], hold[0]};

  // a fragment without words completes its frame at once
  logic no_words;

  assign no_words = decision_fragment != 3'd0 && decision_length == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_index <= '0;
    end else begin
      push_valid <= decision_store && !decision_lin && decision_complete
                 && ((decision_new && no_words) || (write_pending && write_last));
      push_index <= decision_index;
    end
  end

  // readout: page lookup, read when the memory is not written, select the word
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_LOOKUP,
    READ_ACCESS,
    READ_DATA
  } read_state_t;

  read_state_t read_state;
  logic        read_is_fields;
  logic [6:0]  read_index;
  logic [8:0]  read_word;
  logic        read_hit;
  logic [4:0]  read_page;
  logic        read_memory1;
  logic        read_issue;
  logic [7:0]  read_addr;
  logic [127:0] read_row;

  assign lookup_owner = read_index;
  assign lookup_fragment = read_word[8:6];
  assign read_memory1 = read_is_fields || read_page[4];
  assign read_issue = read_state == READ_ACCESS && !(read_memory1 ? write1 : write0);
  assign read_addr = read_is_fields ? {1'b1, read_index} : {read_page[3:0], read_word[5:2]};

  logic read_start;

  assign read_start = read_state == READ_IDLE && read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_hit <= 1'b0;
      read_page <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_request) begin
            read_state <= READ_LOOKUP;
          end
        end
        READ_LOOKUP: begin
          read_state <= READ_ACCESS;
          read_hit <= lookup_hit || read_is_fields;
          read_page <= lookup_page;
        end
        READ_ACCESS: begin
          if (read_issue || !read_hit) begin
            read_state <= READ_DATA;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // request of the transmit side
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!rst_n || read_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      read_is_fields <= 1'b0;
      read_index <= '0;
      read_word <= '0;
    end else begin
      read_is_fields <= read_fields;
      read_index <= read_owner;
      read_word <= read_word_index;
    end
  end

  always_comb begin
    pay0_ce = write0;
    pay0_we = write0;
    pay0_addr = {decision_page[3:0], write_row};
    pay1_ce = write1;
    pay1_we = write1;
    pay1_addr = write_fields ? {1'b1, decision_index} : {1'b0, decision_page[2:0], write_row};
    if (read_issue && read_hit) begin
      if (read_memory1) begin
        pay1_ce = 1'b1;
        pay1_addr = read_addr;
      end else begin
        pay0_ce = 1'b1;
        pay0_addr = read_addr;
      end
    end
  end

  // a word of no page reads as zero
  assign read_row = !read_hit ? '0 : (read_memory1 ? pay1_rdata : pay0_rdata);

  // the data is valid only with read_done and is registered by the transmit side
  assign read_done = read_state == READ_DATA;
  assign read_data = read_row[63:0];
  assign read_word_data = read_row[32 * read_word[1:0] +: 32];

endmodule
