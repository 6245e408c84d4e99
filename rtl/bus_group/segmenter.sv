module segmenter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // can controllers
  input  logic [3:0]       can_rx_start,
  input  logic [3:0][1:0]  can_rx_format,
  input  logic [3:0][28:0] can_rx_id,
  input  logic [3:0]       can_rx_ide,
  input  logic [3:0]       can_rx_rtr,
  input  logic [3:0]       can_rx_brs,
  input  logic [3:0]       can_rx_esi,
  input  logic [3:0][7:0]  can_rx_sdt,
  input  logic [3:0][7:0]  can_rx_vcid,
  input  logic [3:0]       can_rx_sec,
  input  logic [3:0][31:0] can_rx_af,
  input  logic [3:0][11:0] can_rx_length,
  input  logic [3:0]       can_rx_byte_valid,
  input  logic [3:0][7:0]  can_rx_byte,
  input  logic [3:0]       can_rx_frame_ok,
  input  logic [3:0]       can_rx_frame_error,

  // classifier verdicts
  input  logic [3:0]       class_valid,
  input  logic [3:0]       class_accept,

  // lin commanders
  input  logic [1:0]       lin_rx_start,
  input  logic [1:0][5:0]  lin_rx_id,
  input  logic [1:0]       lin_rx_enhanced,
  input  logic [1:0][3:0]  lin_rx_length,
  input  logic [1:0]       lin_rx_byte_valid,
  input  logic [1:0][7:0]  lin_rx_byte,
  input  logic [1:0]       lin_rx_frame_ok,
  input  logic [1:0]       lin_rx_frame_error,

  // fragments offered to the up-link port, sources 0-3 can, 4-5 lin
  output logic [5:0]       fragment_valid,
  output logic [5:0][31:0] fragment_header,
  output logic [5:0][63:0] fragment_fields,
  output logic [5:0][63:0] fragment_payload,
  output logic [5:0]       fragment_in_registers,
  output logic [3:0]       fragment_buffer,
  input  logic [5:0]       fragment_taken,
  input  logic [5:0]       fragment_done,

  // segment ram, reads from the up-link port take precedence
  input  logic             port_read,
  input  logic [7:0]       port_read_address,
  output logic             ram_ce,
  output logic             ram_we,
  output logic [7:0]       ram_address,
  output logic [63:0]      ram_wdata,

  // events for the counters
  output logic [5:0]       event_tunnelled,
  output logic [3:0]       event_reject,
  output logic [5:0]       event_overflow,
  output logic [5:0]       event_frame_error
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_CLASSIFY,
    FRAME_STORE,
    FRAME_SKIP
  } frame_state_t;

  typedef enum logic [2:0] {
    BUFFER_EMPTY,
    BUFFER_FILLING,
    BUFFER_CLOSED,
    BUFFER_QUEUED,
    BUFFER_SENDING
  } buffer_state_t;

  localparam logic [1:0] FORMAT_XL  = 2'd2;
  localparam logic [1:0] FORMAT_LIN = 2'd3;

  // segment ram write requests, one row per bus at a time
  logic [3:0]       write_pending;
  logic [3:0][5:0]  write_row;
  logic [3:0][63:0] write_data;
  logic [3:0]       write_grant;
  logic             write_any;
  logic [1:0]       write_bus;

  always_comb begin
    write_grant = '0;
    write_any   = 1'b0;
    write_bus   = '0;
    for (int b = 3; b >= 0; b--) begin
      if (write_pending[b]) begin
        write_bus = 2'(b);
      end
    end
    if (!port_read && write_pending != 4'b0) begin
      write_any              = 1'b1;
      write_grant[write_bus] = 1'b1;
    end
  end

  always_comb begin
    ram_ce      = port_read || write_any;
    ram_we      = write_any;
    ram_address = port_read ? port_read_address : {write_bus, write_row[write_bus]};
    ram_wdata   = write_data[write_bus];
  end

  // can buses
  for (genvar b = 0; b < 4; b++) begin : g_can
    frame_state_t  frame_state;
    buffer_state_t buffer_state [2];
    logic [1:0]    buffer_released;
    logic [2:0]    buffer_index [2];
    logic [8:0]    buffer_length [2];
    logic [1:0]    buffer_last;
    logic          fill_buffer;
    logic          send_buffer;
    logic [11:0]   byte_count;
    logic          short_frame;
    logic [7:0]    frame_sequence;
    logic [63:0]   fields;
    logic [63:0]   assembly;
    logic          pending;
    logic [5:0]    row;

    logic          byte_accepted;
    logic          last_byte;
    logic          buffer_full;
    logic          buffer_start;
    logic          overflow_now;
    logic          frame_ok_now;
    logic          frame_bad_now;
    logic [1:0]    queue_now;
    logic          reject_event;
    logic          overflow_event;
    logic          frame_error_event;
    logic          tunnelled_event;
    logic          verdict_now;
    logic          verdict_store;
    logic          byte_store;
    logic          row_load;
    logic          buffer_close;

    logic [11:0]   frame_length;

    // the controller holds the length until its next header
    assign frame_length         = can_rx_length[b];
    assign write_pending[b]     = pending;
    assign event_reject[b]      = reject_event;
    assign event_overflow[b]    = overflow_event;
    assign event_frame_error[b] = frame_error_event;
    assign event_tunnelled[b]   = tunnelled_event;
    assign write_row[b]         = row;
    assign write_data[b]        = assembly;

    always_comb begin
      byte_accepted = can_rx_byte_valid[b]
                      && frame_state == FRAME_STORE
                      && byte_count != frame_length;
      last_byte    = byte_count + 12'd1 == frame_length;
      buffer_full  = byte_count[7:0] == 8'hFF;
      buffer_start = byte_count[7:0] == 8'h00 && byte_count != 12'd0;
      overflow_now  = byte_accepted
                      && buffer_start
                      && buffer_state[fill_buffer] != BUFFER_EMPTY
                      && !(fragment_done[b] && send_buffer == fill_buffer);
      frame_ok_now  = can_rx_frame_ok[b]
                      && frame_state == FRAME_STORE
                      && byte_count == frame_length;
      frame_bad_now = (can_rx_frame_error[b] || can_rx_frame_ok[b] || can_rx_start[b])
                      && (frame_state == FRAME_CLASSIFY || frame_state == FRAME_STORE)
                      && !frame_ok_now;

      // an error or a new header in the verdict's cycle ends the frame first
      verdict_now   = class_valid[b]
                      && frame_state == FRAME_CLASSIFY
                      && !frame_bad_now;
      verdict_store = verdict_now
                      && class_accept[b]
                      && buffer_state[0] == BUFFER_EMPTY
                      && buffer_state[1] == BUFFER_EMPTY;
      byte_store    = byte_accepted && !overflow_now;
      row_load      = byte_store && !short_frame && (byte_count[2:0] == 3'd7 || last_byte);
      buffer_close  = byte_store && (buffer_full || last_byte);

      // the buffer holding the last byte waits for the crc verdict
      for (int k = 0; k < 2; k++) begin
        queue_now[k] = buffer_state[k] == BUFFER_CLOSED
                       && (buffer_released[k] || frame_ok_now)
                       && !(pending && row[5] == 1'(k));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_state       <= FRAME_IDLE;
        buffer_state[0]   <= BUFFER_EMPTY;
        buffer_state[1]   <= BUFFER_EMPTY;
        buffer_released   <= '0;
        fill_buffer       <= 1'b0;
        send_buffer       <= 1'b0;
        pending           <= 1'b0;
        row               <= '0;
        reject_event      <= 1'b0;
        overflow_event    <= 1'b0;
        frame_error_event <= 1'b0;
        tunnelled_event   <= 1'b0;
      end else begin
        reject_event      <= 1'b0;
        overflow_event    <= 1'b0;
        frame_error_event <= 1'b0;
        tunnelled_event   <= 1'b0;

        if (write_grant[b]) begin
          pending <= 1'b0;
        end

        // queue and hand-over to the port
        for (int k = 0; k < 2; k++) begin
          if (queue_now[k]) begin
            buffer_state[k] <= BUFFER_QUEUED;
          end
        end
        if (fragment_taken[b]) begin
          buffer_state[send_buffer] <= BUFFER_SENDING;
        end
        if (fragment_done[b]) begin
          buffer_state[send_buffer] <= BUFFER_EMPTY;
          send_buffer               <= !send_buffer;
        end

        // end of frame, a new header also ends an unfinished frame
        if (frame_ok_now) begin
          frame_state     <= FRAME_IDLE;
          tunnelled_event <= 1'b1;
          for (int k = 0; k < 2; k++) begin
            if (buffer_state[k] == BUFFER_CLOSED) begin
              buffer_released[k] <= 1'b1;
            end
          end
        end else if (frame_bad_now) begin
          frame_state       <= FRAME_IDLE;
          frame_error_event <= 1'b1;
          pending           <= 1'b0;
          for (int k = 0; k < 2; k++) begin
            if (buffer_state[k] == BUFFER_FILLING || buffer_state[k] == BUFFER_CLOSED) begin
              buffer_state[k] <= BUFFER_EMPTY;
            end
          end
        end else if ((can_rx_frame_ok[b] || can_rx_frame_error[b]) && frame_state == FRAME_SKIP) begin
          frame_state <= FRAME_IDLE;
        end

        if (can_rx_start[b]) begin
          frame_state <= FRAME_CLASSIFY;
        end

        // verdict, with the fields still held by the controller
        if (verdict_now) begin
          if (!class_accept[b]) begin
            frame_state  <= FRAME_SKIP;
            reject_event <= 1'b1;
          end else if (buffer_state[0] != BUFFER_EMPTY || buffer_state[1] != BUFFER_EMPTY) begin
            frame_state    <= FRAME_SKIP;
            overflow_event <= 1'b1;
          end else begin
            frame_state        <= FRAME_STORE;
            fill_buffer        <= 1'b0;
            send_buffer        <= 1'b0;
            buffer_released[0] <= 1'b0;
            if (frame_length == 12'd0) begin
              buffer_state[0] <= BUFFER_CLOSED;
            end else begin
              buffer_state[0] <= BUFFER_FILLING;
            end
          end
        end

        // payload bytes
        if (overflow_now) begin
          frame_state    <= FRAME_SKIP;
          overflow_event <= 1'b1;
          pending        <= 1'b0;
          for (int k = 0; k < 2; k++) begin
            if (buffer_state[k] == BUFFER_FILLING || buffer_state[k] == BUFFER_CLOSED) begin
              buffer_state[k] <= BUFFER_EMPTY;
            end
          end
        end else if (byte_accepted) begin
          if (buffer_start) begin
            buffer_state[fill_buffer] <= BUFFER_FILLING;
          end
          if (row_load) begin
            pending <= 1'b1;
            row     <= {fill_buffer, byte_count[7:3]};
          end
          if (buffer_close) begin
            buffer_state[fill_buffer]    <= BUFFER_CLOSED;
            buffer_released[fill_buffer] <= !last_byte;
            fill_buffer                  <= !fill_buffer;
          end
        end
      end
    end

    // frame fields and sequence number, taken at an accepted verdict
    logic frame_clk;

    clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (!rst_n || verdict_store),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      if (!rst_n) begin
        short_frame    <= 1'b0;
        frame_sequence <= 8'hFF;
        fields         <= '0;
      end else begin
        frame_sequence <= frame_sequence + 8'd1;
        short_frame    <= frame_length <= 12'd8;
        if (can_rx_format[b] == FORMAT_XL) begin
          fields <= {can_rx_af[b],
                     FORMAT_XL, can_rx_sec[b], can_rx_sdt[b], can_rx_vcid[b], 2'b0, can_rx_id[b][10:0]};
        end else begin
          fields <= {29'b0, can_rx_esi[b], can_rx_brs[b], can_rx_rtr[b],
                     can_rx_format[b], can_rx_ide[b], can_rx_id[b]};
        end
      end
    end

    // byte count
    logic count_clk;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (!rst_n || verdict_store || byte_store),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        byte_count <= '0;
      end else if (verdict_store) begin
        byte_count <= '0;
      end else begin
        byte_count <= byte_count + 12'd1;
      end
    end

    // row assembly by byte lane, the first byte of a row clears the other lanes
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic       lane_write;
      logic       lane_clear;
      logic       lane_clk;
      logic [7:0] lane_data;

      assign lane_write = byte_store && byte_count[2:0] == 3'(lane);
      assign lane_clear = verdict_store || (byte_store && byte_count[2:0] == 3'd0);

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (!rst_n || lane_write || lane_clear),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
          lane_data <= '0;
        end else begin
          lane_data <= lane_write ? can_rx_byte[b] : 8'd0;
        end
      end

      assign assembly[8*lane +: 8] = lane_data;
    end

    // fragment header of each buffer, opened at the verdict and closed at its last byte
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      logic       open_now;
      logic       close_now;
      logic       buffer_clk;
      logic [2:0] index_value;
      logic [8:0] length_value;
      logic       last_value;

      assign open_now  = buffer == 0 && verdict_store;
      assign close_now = buffer_close && fill_buffer == 1'(buffer);

      clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (!rst_n || open_now || close_now),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      always_ff @(posedge buffer_clk) begin
        if (!rst_n) begin
          index_value  <= '0;
          length_value <= '0;
          last_value   <= 1'b0;
        end else if (close_now) begin
          index_value  <= byte_count[10:8];
          length_value <= {1'b0, byte_count[7:0]} + 9'd1;
          last_value   <= last_byte;
        end else begin
          index_value  <= '0;
          length_value <= '0;
          last_value   <= 1'b1;
        end
      end

      assign buffer_index[buffer]  = index_value;
      assign buffer_length[buffer] = length_value;
      assign buffer_last[buffer]   = last_value;
    end

    // fragment offered to the port
    assign fragment_valid[b]        = buffer_state[send_buffer] == BUFFER_QUEUED;
    assign fragment_header[b]       = {2'b00, 3'(b), frame_sequence,
                                       buffer_index[send_buffer], buffer_last[send_buffer],
                                       6'b0, buffer_length[send_buffer]};
    assign fragment_fields[b]       = fields;
    assign fragment_payload[b]      = assembly;
    assign fragment_in_registers[b] = short_frame;
    assign fragment_buffer[b]       = send_buffer;
  end

  // lin buses, every frame is tunnelled
  for (genvar m = 0; m < 2; m++) begin : g_lin
    frame_state_t  frame_state;
    buffer_state_t buffer_state;
    logic [5:0]    frame_id;
    logic          enhanced;
    logic [3:0]    frame_length;
    logic [3:0]    byte_count;
    logic [63:0]   data;
    logic [7:0]    frame_sequence;
    logic          frame_ok_now;
    logic          frame_end;
    logic          start_store;
    logic          byte_store;
    logic          overflow_event;
    logic          frame_error_event;
    logic          tunnelled_event;

    assign event_overflow[4+m]    = overflow_event;
    assign event_frame_error[4+m] = frame_error_event;
    assign event_tunnelled[4+m]   = tunnelled_event;
    assign frame_ok_now = lin_rx_frame_ok[m]
                          && frame_state == FRAME_STORE
                          && byte_count == frame_length;
    assign frame_end    = lin_rx_frame_ok[m] || lin_rx_frame_error[m];
    assign start_store  = lin_rx_start[m]
                          && (buffer_state == BUFFER_EMPTY || buffer_state == BUFFER_FILLING);
    assign byte_store   = !lin_rx_start[m]
                          && lin_rx_byte_valid[m]
                          && frame_state == FRAME_STORE
                          && byte_count != frame_length;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_state       <= FRAME_IDLE;
        buffer_state      <= BUFFER_EMPTY;
        byte_count        <= '0;
        overflow_event    <= 1'b0;
        frame_error_event <= 1'b0;
        tunnelled_event   <= 1'b0;
      end else begin
        overflow_event    <= 1'b0;
        frame_error_event <= 1'b0;
        tunnelled_event   <= 1'b0;

        if (fragment_taken[4+m]) begin
          buffer_state <= BUFFER_SENDING;
        end
        if (fragment_done[4+m]) begin
          buffer_state <= BUFFER_EMPTY;
        end

        if (start_store) begin
          frame_state  <= FRAME_STORE;
          buffer_state <= BUFFER_FILLING;
          byte_count   <= '0;
        end else if (lin_rx_start[m]) begin
          frame_state    <= FRAME_SKIP;
          overflow_event <= 1'b1;
        end else if (byte_store) begin
          byte_count <= byte_count + 4'd1;
        end else if (frame_ok_now) begin
          frame_state     <= FRAME_IDLE;
          buffer_state    <= BUFFER_QUEUED;
          tunnelled_event <= 1'b1;
        end else if (frame_end && frame_state == FRAME_STORE) begin
          frame_state       <= FRAME_IDLE;
          buffer_state      <= BUFFER_EMPTY;
          frame_error_event <= 1'b1;
        end else if (frame_end && frame_state == FRAME_SKIP) begin
          frame_state <= FRAME_IDLE;
        end
      end
    end

    // frame header, taken at the start
    logic frame_clk;

    clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (!rst_n || start_store),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      if (!rst_n) begin
        frame_id       <= '0;
        enhanced       <= 1'b0;
        frame_length   <= '0;
        frame_sequence <= 8'hFF;
      end else begin
        frame_id       <= lin_rx_id[m];
        enhanced       <= lin_rx_enhanced[m];
        frame_length   <= lin_rx_length[m];
        frame_sequence <= frame_sequence + 8'd1;
      end
    end

    // data bytes, one gate per byte lane, cleared at the start
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic       lane_write;
      logic       lane_clk;
      logic [7:0] lane_data;

      assign lane_write = byte_store && byte_count[2:0] == 3'(lane);

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (!rst_n || start_store || lane_write),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
          lane_data <= '0;
        end else begin
          lane_data <= lane_write ? lin_rx_byte[m] : 8'd0;
        end
      end

      assign data[8*lane +: 8] = lane_data;
    end

    assign fragment_valid[4+m]        = buffer_state == BUFFER_QUEUED;
    assign fragment_header[4+m]       = {2'b00, 3'(4 + m), frame_sequence, 3'd0, 1'b1, 6'b0, 5'b0, frame_length};
    assign fragment_fields[4+m]       = {32'b0, FORMAT_LIN, enhanced, 23'b0, frame_id};
    assign fragment_payload[4+m]      = data;
    assign fragment_in_registers[4+m] = 1'b1;
  end

endmodule
