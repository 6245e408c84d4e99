module lin_commander (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             lin_rx,
  output logic             lin_tx,

  // configuration
  input  logic             enable,
  input  logic             schedule_enable,
  input  logic [19:0]      bit_cycles,
  input  logic [15:0]      slot_bits,
  input  logic [3:0][11:0] schedule,

  // responses received to scheduled headers
  output logic             rx_start,
  output logic [5:0]       rx_id,
  output logic             rx_enhanced,
  output logic [3:0]       rx_length,
  output logic             rx_byte_valid,
  output logic [7:0]       rx_byte,
  output logic             rx_frame_ok,
  output logic             rx_frame_error,

  // tunnelled frames to send
  input  logic             tx_request,
  input  logic [5:0]       tx_id,
  input  logic             tx_enhanced,
  input  logic [3:0]       tx_length,
  input  logic [63:0]      tx_data,
  output logic             tx_done
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_BREAK,
    STATE_DELIMITER,
    STATE_SEND,
    STATE_RECEIVE
  } state_t;

  // bus input
  logic line;
  logic line_before;

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_rx_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lin_rx),
    .q     (line)
  );

  // bit grid counting down, realigned on a start bit while receiving; the reload
  // value is registered to keep the configuration out of the decrement's cycle
  logic [19:0] bit_phase;
  logic [19:0] bit_reload;
  logic        bit_tick;
  logic        mid_bit;
  logic        realign;

  assign bit_tick = bit_phase == 20'd0;
  // no sample in the cycle that takes the new grid, whose phase is still the old one
  assign mid_bit  = !realign && bit_phase == {1'b0, bit_cycles[19:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_reload  <= '0;
      bit_phase   <= '0;
      line_before <= 1'b1;
    end else begin
      bit_reload  <= bit_cycles - 20'd1;
      line_before <= line;
      if (realign || bit_tick || !enable) begin
        bit_phase <= bit_reload;
      end else begin
        bit_phase <= bit_phase - 20'd1;
      end
    end
  end

  // slot grid, restarted with each frame and never realigned, so that the
  // start bits of a response do not stretch the slot. the count includes a
  // slot tick in the same cycle.
  logic [19:0] slot_phase;
  logic        slot_tick;
  logic        slot_over;
  logic [15:0] slot_count;
  logic        frame_start;

  assign slot_tick = slot_phase == 20'd0;
  assign slot_over = {1'b0, slot_count} + {16'd0, slot_tick} >= {1'b0, slot_bits};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else if (frame_start || slot_tick || !enable) begin
      slot_phase <= bit_reload;
    end else begin
      slot_phase <= slot_phase - 20'd1;
    end
  end

  // frame sequencer
  state_t      state;
  logic        sending_response;
  logic [5:0]  frame_id;
  logic        frame_enhanced;
  logic [3:0]  frame_length;
  logic [1:0]  entry;
  logic [3:0]  bits_left;
  logic [9:0]  shift;
  logic [3:0]  byte_index;
  logic [7:0]  checksum;
  logic [7:0]  timeout;
  logic        response_started;
  logic        start_seen;
  logic [7:0]  receive_shift;

  logic [11:0] schedule_entry;

  // the header registers hold still until the response ends
  assign rx_id       = frame_id;
  assign rx_enhanced = frame_enhanced;
  assign rx_length   = frame_length;
  logic [7:0]  protected_id;
  logic [7:0]  next_byte;
  logic [8:0]  sum;
  logic [7:0]  response_limit;

  assign schedule_entry = schedule[entry];
  assign protected_id   = {!(frame_id[1] ^ frame_id[3] ^ frame_id[4] ^ frame_id[5]),
                           frame_id[0] ^ frame_id[1] ^ frame_id[2] ^ frame_id[4],
                           frame_id};
  assign sum            = {1'b0, checksum} + {1'b0, receive_shift};

  // lin 2.x allows a response 40 % longer than nominal
  assign response_limit = 8'({4'b0, frame_length} + 8'd1) * 8'd14;

  // the next byte is chosen a cycle early, bytes are at least a bit time apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_byte <= '0;
    end else if (byte_index == 4'd0) begin
      next_byte <= protected_id;
    end else if (byte_index <= frame_length) begin
      // data byte n - 1 for byte index n, selected by decode: an index
      // expression that wraps in three bits reads out of range in 32
      for (int k = 0; k < 8; k++) begin
        if (byte_index[2:0] == 3'(k + 1)) begin
          next_byte <= tx_data[8*k +: 8];
        end
      end
    end else begin
      next_byte <= ~checksum;
    end
  end

  logic [8:0] send_sum;
  assign send_sum = {1'b0, checksum} + {1'b0, next_byte};

  // frame events
  logic receiving;
  logic send_tick;
  logic send_end;
  logic receive_edge;
  logic receive_sample;
  logic response_begin;
  logic byte_end;
  logic byte_received;
  logic frame_end;
  logic timeout_reached;
  logic timeout_exit;

  assign receiving       = state >= STATE_RECEIVE;
  assign send_tick       = state == STATE_SEND && !(mid_bit && line != shift[0]) && bit_tick;
  assign send_end        = send_tick && bits_left == 4'd0 && !(byte_index == 4'd1 && !sending_response) && byte_index == frame_length + 4'd2;
  assign receive_edge    = receiving && !start_seen && line_before && !line;
  assign receive_sample  = receiving && start_seen && mid_bit;
  assign response_begin  = receive_sample && bits_left == 4'd0 && !line && !response_started && enable;
  assign byte_end        = receive_sample && bits_left == 4'd9;
  assign byte_received   = byte_end && line && byte_index != frame_length;
  assign frame_end       = byte_end && line && byte_index == frame_length;
  assign timeout_reached = receiving && timeout >= response_limit;
  assign timeout_exit    = timeout_reached && !byte_end;
  assign frame_start     = state == STATE_IDLE && enable && bit_tick && slot_over && (tx_request || schedule_enable);

  // strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign        <= 1'b0;
      rx_start       <= 1'b0;
      rx_byte_valid  <= 1'b0;
      rx_frame_ok    <= 1'b0;
      rx_frame_error <= 1'b0;
      tx_done        <= 1'b0;
    end else begin
      realign       <= receive_edge;
      rx_start      <= response_begin;
      rx_byte_valid <= byte_received;
      rx_frame_ok   <= frame_end && receive_shift == ~checksum;
      tx_done       <= send_end;
      if (!enable) begin
        rx_frame_error <= state == STATE_RECEIVE && response_started;
      end else begin
        rx_frame_error <= (byte_end && !line) || (frame_end && receive_shift != ~checksum) || (timeout_exit && response_started);
      end
    end
  end

  // slot counter, once a bit of the slot grid
  logic slot_load;
  logic slot_clk;

  assign slot_load = !rst_n || frame_start || (slot_tick && slot_count != 16'hFFFF);

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n || frame_start) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 16'd1;
    end
  end

  // received byte, once a byte
  logic byte_clk;

  clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (!rst_n || byte_received),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    if (!rst_n) begin
      rx_byte <= '0;
    end else begin
      rx_byte <= receive_shift;
    end
  end

  // sequencer, which moves on the bit grid, a start edge or a timeout.
  // lin_tx is already recessive in every idle cycle, so idle needs no other edge.
  logic sequencer_clk;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (!rst_n || !enable || bit_tick || mid_bit || receive_edge || timeout_reached),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      lin_tx           <= 1'b1;
      sending_response <= 1'b0;
      frame_id         <= '0;
      frame_enhanced   <= 1'b0;
      frame_length     <= '0;
      entry            <= '0;
      bits_left        <= '0;
      shift            <= '1;
      byte_index       <= '0;
      checksum         <= '0;
      timeout          <= '0;
      response_started <= 1'b0;
      start_seen       <= 1'b0;
      receive_shift    <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          lin_tx <= 1'b1;
          if (frame_start) begin
            if (tx_request) begin
              state            <= STATE_BREAK;
              sending_response <= 1'b1;
              frame_id         <= tx_id;
              frame_enhanced   <= tx_enhanced;
              frame_length     <= tx_length;
              bits_left        <= 4'd12;
              lin_tx           <= 1'b0;
            end else if (schedule_enable) begin
              entry <= entry + 2'd1;
              if (schedule_entry[7]) begin
                state            <= STATE_BREAK;
                sending_response <= 1'b0;
                frame_id         <= schedule_entry[5:0];
                frame_enhanced   <= schedule_entry[6];
                frame_length     <= schedule_entry[11:8];
                bits_left        <= 4'd12;
                lin_tx           <= 1'b0;
              end
            end
          end
        end

        // thirteen dominant bits, then one recessive delimiter bit
        STATE_BREAK: begin
          if (bit_tick) begin
            if (bits_left == 4'd0) begin
              state  <= STATE_DELIMITER;
              lin_tx <= 1'b1;
            end else begin
              bits_left <= bits_left - 4'd1;
            end
          end
        end

        STATE_DELIMITER: begin
          if (bit_tick) begin
            state      <= STATE_SEND;
            shift      <= {1'b1, 8'h55, 1'b0};
            lin_tx     <= 1'b0;
            bits_left  <= 4'd9;
            byte_index <= '0;
            checksum   <= '0;
          end
        end

        // sync, protected identifier and, for tunnelled frames, the response
        STATE_SEND: begin
          if (mid_bit && line != shift[0]) begin
            state  <= STATE_IDLE;
            lin_tx <= 1'b1;
          end else if (bit_tick) begin
            if (bits_left != 4'd0) begin
              shift     <= {1'b1, shift[9:1]};
              lin_tx    <= shift[1];
              bits_left <= bits_left - 4'd1;
            end else if (byte_index == 4'd1 && !sending_response) begin
              state            <= STATE_RECEIVE;
              timeout          <= '0;
              byte_index       <= '0;
              checksum         <= frame_enhanced ? protected_id : 8'd0;
              response_started <= 1'b0;
              start_seen       <= 1'b0;
            end else if (byte_index == frame_length + 4'd2) begin
              state <= STATE_IDLE;
            end else begin
              shift      <= {1'b1, next_byte, 1'b0};
              lin_tx     <= 1'b0;
              bits_left  <= 4'd9;
              byte_index <= byte_index + 4'd1;
              if (byte_index == 4'd0) begin
                checksum <= frame_enhanced ? protected_id : 8'd0;
              end else if (byte_index <= frame_length) begin
                checksum <= send_sum[7:0] + 8'(send_sum[8]);
              end
            end
          end
        end

        // response from a responder, one start bit at a time
        default: begin
          if (bit_tick) begin
            timeout <= timeout + 8'd1;
          end

          if (!start_seen && line_before && !line) begin
            start_seen <= 1'b1;
            bits_left  <= '0;
          end else if (start_seen && mid_bit) begin
            receive_shift <= {line, receive_shift[7:1]};
            bits_left     <= bits_left + 4'd1;
            if (bits_left == 4'd0 && line) begin
              start_seen <= 1'b0;
            end else if (bits_left == 4'd0 && !response_started && enable) begin
              response_started <= 1'b1;
            end else if (bits_left == 4'd9) begin
              start_seen <= 1'b0;
              if (!line) begin
                state <= STATE_IDLE;
              end else if (byte_index != frame_length) begin
                byte_index <= byte_index + 4'd1;
                checksum   <= sum[7:0] + 8'(sum[8]);
              end else begin
                state <= STATE_IDLE;
              end
            end
          end

          // a header without a response is not reported
          if (timeout >= response_limit && !(start_seen && mid_bit && bits_left == 4'd9)) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (!enable) begin
        state  <= STATE_IDLE;
        lin_tx <= 1'b1;
      end
    end
  end

endmodule
