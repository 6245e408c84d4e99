module egress_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  in_data,
  input  logic         in_last,
  input  logic [1:0]   in_bytes,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [31:0]  out_data,
  output logic         out_last,
  output logic [1:0]   out_bytes,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         ram0_ce,
  output logic         ram0_we,
  output logic [7:0]   ram0_addr,
  output logic [127:0] ram0_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ram0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ram1_ce,
  output logic         ram1_we,
  output logic [7:0]   ram1_addr,
  output logic [127:0] ram1_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ram1_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int QUEUE_DEPTH = 8;
  localparam int ROW_LIMIT = 509;

  // output queue
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [1:0]  queue_bytes [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;

  // row store
  logic [31:0]  pack_data [2];
  logic [1:0]   pack_count;
  logic [100:0] row_data;
  logic [8:0]   write_row;
  logic [8:0]   read_row;
  logic [9:0]   rows_stored;
  logic         read_pending;
  logic         read_ram;
  logic [100:0] read_data;

  logic        accept;
  logic        store_empty;
  logic        direct;
  logic        row_complete;
  logic        read_issue;
  logic        pop;
  logic [4:0]  reserved;
  logic [1:0]  read_count;
  logic [1:0]  push_count;
  logic [9:0]  rows_stored_next;
  logic        pack_write;

  // gated clocks
  logic        write_row_clk;
  logic        read_row_clk;

  assign pop = out_valid && out_ready;
  assign out_valid = queue_count != 4'd0;
  assign out_data = queue_data[queue_head];
  assign out_last = queue_last[queue_head];
  assign out_bytes = queue_bytes[queue_head];

  // words bypass the rams while nothing older is stored
  assign accept = in_valid && in_ready;
  assign store_empty = pack_count == 2'd0 && rows_stored == 10'd0 && !read_pending;
  assign direct = store_empty && queue_count != 4'(QUEUE_DEPTH);
  assign row_complete = accept && !direct && (pack_count == 2'd2 || in_last);

  // three words a row, then word count, last flag and last byte count
  always_comb begin
    row_data[31:0] = pack_count == 2'd0 ? in_data : pack_data[0];
    row_data[63:32] = pack_count == 2'd1 ? in_data : pack_data[1];
    row_data[95:64] = in_data;
    row_data[97:96] = pack_count + 2'd1;
    row_data[98] = in_last;
    row_data[100:99] = in_bytes;
  end

  // a row is written in the cycle it completes, and a read for the same ram waits a cycle
  assign reserved = 5'(queue_count) + (read_pending ? 5'd3 : 5'd0);
  assign read_issue = rows_stored != 10'd0
                   && !(row_complete && write_row[0] == read_row[0])
                   && reserved + 5'd3 <= 5'(QUEUE_DEPTH);

  assign ram0_ce = (row_complete && !write_row[0]) || (read_issue && !read_row[0]);
  assign ram0_we = row_complete && !write_row[0];
  assign ram0_addr = ram0_we ? write_row[8:1] : read_row[8:1];
  assign ram0_wdata = {27'd0, row_data};
  assign ram1_ce = (row_complete && write_row[0]) || (read_issue && read_row[0]);
  assign ram1_we = row_complete && write_row[0];
  assign ram1_addr = ram1_we ? write_row[8:1] : read_row[8:1];
  assign ram1_wdata = {27'd0, row_data};

  assign read_data = read_ram ? ram1_rdata[100:0] : ram0_rdata[100:0];
  assign read_count = read_data[97:96];
  assign push_count = read_pending ? read_count : (accept && direct ? 2'd1 : 2'd0);
  assign rows_stored_next = rows_stored + (row_complete ? 10'd1 : 10'd0) - (read_issue ? 10'd1 : 10'd0);
  assign pack_write = rst_n && accept && !direct && !row_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count <= 2'd0;
      rows_stored <= 10'd0;
      read_pending <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_ready <= rows_stored_next < 10'(ROW_LIMIT);
      rows_stored <= rows_stored_next;

      if (accept && !direct) begin
        if (row_complete) begin
          pack_count <= 2'd0;
        end else begin
          pack_count <= pack_count + 2'd1;
        end
      end

      read_pending <= read_issue;
      if (read_issue) begin
        read_ram <= read_row[0];
      end
    end
  end

  // row pointers
  clock_gate u_write_row_gate (
    .clk         (clk),
    .enable      (!rst_n || row_complete),
    .test_enable (scan_en),
    .gated_clk   (write_row_clk)
  );

  always_ff @(posedge write_row_clk) begin
    if (!rst_n) begin
      write_row <= 9'd0;
    end else begin
      write_row <= write_row + 9'd1;
    end
  end

  clock_gate u_read_row_gate (
    .clk         (clk),
    .enable      (!rst_n || read_issue),
    .test_enable (scan_en),
    .gated_clk   (read_row_clk)
  );

  always_ff @(posedge read_row_clk) begin
    if (!rst_n) begin
      read_row <= 9'd0;
    end else begin
      read_row <= read_row + 9'd1;
    end
  end

  // packing words, one clock gate per word
  for (genvar entry = 0; entry < 2; entry++) begin : g_pack
    logic        pack_clk;
    logic [31:0] pack_word;

    clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (pack_write && pack_count[0] == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      pack_word <= in_data;
    end

    assign pack_data[entry] = pack_word;
  end

  // queue fill, from the ram row or straight from the input, one clock gate per entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic [2:0]  offset;
    logic        from_row;
    logic        from_input;
    logic        entry_clk;
    logic [31:0] entry_data;
    logic        entry_last;
    logic [1:0]  entry_bytes;

    assign offset = 3'(entry) - queue_tail;
    assign from_row = read_pending && offset < 3'(read_count);
    assign from_input = accept && direct && offset == 3'd0;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst_n && (from_row || from_input)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (from_row) begin
        entry_data <= read_data[32*offset[1:0] +: 32];
        entry_last <= read_data[98] && offset[1:0] == read_count - 2'd1;
        entry_bytes <= read_data[100:99];
      end else begin
        entry_data <= in_data;
        entry_last <= in_last;
        entry_bytes <= in_bytes;
      end
    end

    assign queue_data[entry] = entry_data;
    assign queue_last[entry] = entry_last;
    assign queue_bytes[entry] = entry_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_tail <= queue_tail + 3'(push_count);
      queue_count <= queue_count + 4'(push_count) - (pop ? 4'd1 : 4'd0);
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

endmodule
