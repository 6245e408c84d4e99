module ingress_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_rst_n,
  input  logic         scan_en,
  input  logic [31:0]  store_data,
  input  logic         store_valid,
  input  logic         frame_end,
  input  logic         frame_good,
  output logic [31:0]  release_data,
  output logic         release_last,
  output logic         release_valid,
  input  logic         release_ready,
  output logic         frame_stored,
  output logic         drop_overflow,
  output logic         ram0_ce,
  output logic         ram0_we,
  output logic [7:0]   ram0_addr,
  output logic [127:0] ram0_wdata,
  input  logic [127:0] ram0_rdata,
  output logic         ram1_ce,
  output logic         ram1_we,
  output logic [7:0]   ram1_addr,
  output logic [127:0] ram1_wdata,
  input  logic [127:0] ram1_rdata
);

  // write side
  logic [31:0]  pack_data [3];
  logic [1:0]   pack_count;
  logic         overflow;
  logic [8:0]   write_row;
  logic [8:0]   frame_row;
  logic [8:0]   committed_row;

  logic         word;
  logic         full_row;
  logic         row_complete;
  logic         write_enable;
  logic         row_wanted;
  logic         space;
  logic         commit;
  logic [127:0] row_data;
  logic [8:0]   rows_used;
  logic         pack_write;

  // read side
  logic [8:0]   read_row;
  logic         read_pending;
  logic         read_ram;
  logic         read_issue;
  logic [127:0] slot_data [2];
  logic [1:0]   slot_count;
  logic         slot_head;
  logic         slot_tail;
  logic [1:0]   word_index;
  logic [7:0]   words_left;
  logic [7:0]   header_keep;
  logic         pop;

  // frame-aligned rows
  assign word = store_valid && !overflow;
  assign full_row = word && pack_count == 2'd3;
  assign rows_used = write_row - read_row;
  assign space = rows_used != 9'd511;
  assign row_wanted = full_row || (frame_end && frame_good && !overflow && (word || pack_count != 2'd0));
  assign commit = frame_end && frame_good && !overflow && (space || !row_wanted);
  assign row_complete = row_wanted && space;
  assign pack_write = rst_n && write_rst_n && !frame_end && word;

  always_comb begin
    row_data[31:0] = pack_count == 2'd0 ? store_data : pack_data[0];
    row_data[63:32] = pack_count == 2'd1 ? store_data : pack_data[1];
    row_data[95:64] = pack_count == 2'd2 ? store_data : pack_data[2];
    row_data[127:96] = store_data;
  end

  assign frame_stored = write_rst_n && commit;
  assign drop_overflow = write_rst_n && frame_end && frame_good && !commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count <= 2'd0;
      overflow <= 1'b0;
      write_row <= 9'd0;
      frame_row <= 9'd0;
      committed_row <= 9'd0;
    end else if (!write_rst_n) begin
      pack_count <= 2'd0;
      overflow <= 1'b0;
      write_row <= frame_row;
    end else begin
      if (frame_end) begin
        pack_count <= 2'd0;
        overflow <= 1'b0;
        if (commit) begin
          write_row <= write_row + (row_complete ? 9'd1 : 9'd0);
          frame_row <= write_row + (row_complete ? 9'd1 : 9'd0);
          committed_row <= write_row + (row_complete ? 9'd1 : 9'd0);
        end else begin
          write_row <= frame_row;
        end
      end else if (word) begin
        if (full_row) begin
          pack_count <= 2'd0;
          overflow <= !space;
          if (space) begin
            write_row <= write_row + 9'd1;
          end
        end else begin
          pack_count <= pack_count + 2'd1;
        end
      end
    end
  end

  // packing words, one clock gate per word
  for (genvar entry = 0; entry < 3; entry++) begin : g_pack
    logic        pack_clk;
    logic [31:0] pack_word;

    clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (pack_write && pack_count == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      pack_word <= store_data;
    end

    assign pack_data[entry] = pack_word;
  end

  // a row is written in the cycle it completes, and a read for the same ram waits a cycle
  assign write_enable = row_complete && write_rst_n;
  assign read_issue = committed_row != read_row
                   && 3'(slot_count) + (read_pending ? 3'd1 : 3'd0) < 3'd2
                   && !(write_enable && write_row[0] == read_row[0]);

  assign ram0_ce = (write_enable && !write_row[0]) || (read_issue && !read_row[0]);
  assign ram0_we = write_enable && !write_row[0];
  assign ram0_addr = ram0_we ? write_row[8:1] : read_row[8:1];
  assign ram0_wdata = row_data;
  assign ram1_ce = (write_enable && write_row[0]) || (read_issue && read_row[0]);
  assign ram1_we = write_enable && write_row[0];
  assign ram1_addr = ram1_we ? write_row[8:1] : read_row[8:1];
  assign ram1_wdata = row_data;

  // fragment length from the tunnel header at the head of each frame
  assign release_valid = slot_count != 2'd0;
  assign release_data = slot_data[slot_head][32*word_index +: 32];
  assign header_keep = (release_data[18:16] == 3'd0 ? 8'd2 : 8'd0) + 8'((10'(release_data[8:0]) + 10'd3) >> 2);
  assign release_last = words_left == 8'd0 ? header_keep == 8'd0 : words_left == 8'd1;
  assign pop = release_valid && release_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= 9'd0;
      read_pending <= 1'b0;
      slot_count <= 2'd0;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
      word_index <= 2'd0;
      words_left <= 8'd0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_ram <= read_row[0];
        read_row <= read_row + 9'd1;
      end

      if (read_pending) begin
        slot_tail <= !slot_tail;
      end

      if (pop) begin
        words_left <= words_left == 8'd0 ? header_keep : words_left - 8'd1;
        word_index <= release_last ? 2'd0 : word_index + 2'd1;
        if (release_last || word_index == 2'd3) begin
          slot_head <= !slot_head;
        end
      end

      slot_count <= slot_count + (read_pending ? 2'd1 : 2'd0) - (pop && (release_last || word_index == 2'd3) ? 2'd1 : 2'd0);
    end
  end

  // release slots, one clock gate per slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_row;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (rst_n && read_pending && slot_tail == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_row <= read_ram ? ram1_rdata : ram0_rdata;
    end

    assign slot_data[slot] = slot_row;
  end

endmodule
