module can_frame_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        fd_enable,
  input  logic        xl_enable,
  input  logic        listen_only,
  input  logic        restart,
  input  logic        rx,
  input  logic        sample,
  input  logic        boundary,
  input  logic        data_phase,
  input  logic        ssp_mismatch,
  input  logic        passive,
  input  logic        over_limit,
  input  logic [7:0]  fd_ssp_offset,
  input  logic [7:0]  xl_ssp_offset,
  output logic        can_tx,
  output logic        hard_sync_enable,
  output logic        resync_enable,
  output logic        switch_to_data,
  output logic        data_is_xl,
  output logic        switch_to_nominal,
  output logic        tdc_measure,
  output logic        tdc_armed,
  output logic [7:0]  tdc_offset,
  output logic        tdc_bit_start,
  output logic        tdc_bit_value,
  output logic        tdc_clear,
  output logic        counters_clear,
  output logic        transmit_error,
  output logic        receive_error,
  output logic        receive_error_heavy,
  output logic        transmit_success,
  output logic        receive_success,
  output logic        rx_start,
  output logic [1:0]  rx_format,
  output logic [28:0] rx_id,
  output logic        rx_ide,
  output logic        rx_rtr,
  output logic        rx_brs,
  output logic        rx_esi,
  output logic [7:0]  rx_sdt,
  output logic [7:0]  rx_vcid,
  output logic        rx_sec,
  output logic [31:0] rx_af,
  output logic [11:0] rx_length,
  output logic        rx_byte_valid,
  output logic [7:0]  rx_byte,
  output logic        rx_frame_ok,
  output logic        rx_frame_error,
  input  logic        tx_request,
  input  logic [1:0]  tx_format,
  input  logic [28:0] tx_id,
  input  logic        tx_ide,
  input  logic        tx_rtr,
  input  logic        tx_brs,
  input  logic        tx_esi,
  input  logic [7:0]  tx_sdt,
  input  logic [7:0]  tx_vcid,
  input  logic        tx_sec,
  input  logic [31:0] tx_af,
  input  logic [11:0] tx_length,
  output logic        tx_word_request,
  output logic [8:0]  tx_word_index,
  input  logic        tx_word_valid,
  input  logic [31:0] tx_word,
  output logic        tx_done,
  output logic        bus_off,
  output logic        event_rx_error,
  output logic        event_tx_error,
  output logic        event_arbitration_lost
);

  typedef enum logic [5:0] {
    S_INTEGRATE,
    S_IDLE,
    S_INTERMISSION,
    S_SUSPEND,
    S_BUS_OFF,
    S_ID_BASE,
    S_RTR1,
    S_IDE,
    S_ID_EXT,
    S_RTR2,
    S_FDF,
    S_R0,
    S_XLF,
    S_BRS,
    S_ESI,
    S_DLC,
    S_DATA,
    S_SC,
    S_CRC,
    S_CRC_DELIM,
    S_ACK_SLOT,
    S_ACK_DELIM,
    S_EOF,
    S_RESXL,
    S_ADH,
    S_DH1,
    S_DH2,
    S_DL1,
    S_SDT,
    S_SEC,
    S_XDLC,
    S_SBC,
    S_PCRC,
    S_VCID,
    S_AF,
    S_FCRC,
    S_FCP,
    S_DAH,
    S_AH1,
    S_AL1,
    S_AH2,
    S_FLAG,
    S_FLAG_WAIT,
    S_FLAG_DELIM
  } state_t;

  localparam logic [1:0] CLASSICAL = 2'd0;
  localparam logic [1:0] FD = 2'd1;
  localparam logic [1:0] XL = 2'd2;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_DYNAMIC = 2'd1;
  localparam logic [1:0] KIND_FIXED = 2'd2;

  state_t      state;
  logic [5:0]  count;
  logic        frame;
  logic        is_tx;
  logic [1:0]  format;
  logic        ide;
  logic [11:0] length;
  logic [10:0] byte_count;
  logic [31:0] field;
  logic        load_pending;

  // bit pipeline: sample, processing, preparing
  logic        sample_bit;
  logic        sample_data;
  logic        processing;
  logic        preparing;
  logic [1:0]  current_kind;
  logic        next_tx;
  logic [1:0]  next_kind;
  logic        next_measure;
  logic        prepared;
  logic        late;

  // stuffing
  logic        dynamic_active;
  logic [2:0]  run;
  logic        last_bit;
  logic [2:0]  stuff_count;
  logic        fixed_active;
  logic [3:0]  fixed_count;

  // checks
  logic        crc_bad;
  logic        count_bad;
  logic        check_crc;
  logic        check_pcrc;

  // error and overload frames
  logic        flag_passive;
  logic        flag_overload;
  logic        flag_owner_tx;
  logic        flag_last;
  logic        wait_first;
  logic [2:0]  dominant_run;
  logic        ack_pending;
  logic        was_tx_last;

  // bus-off recovery
  logic        restart_latched;
  logic [6:0]  recovery_count;

  // receive side
  logic        rx_active;
  logic [28:0] pending_id;
  logic        pending_rtr;
  logic        pending_brs;
  logic        pending_esi;
  logic [7:0]  pending_sdt;
  logic        pending_sec;
  logic [7:0]  pending_vcid;

  // transmit payload
  logic [31:0] word;
  logic        word_valid;
  logic [8:0]  word_pointer;
  logic        request_active;
  logic [8:0]  request_index;

  // frame to send, decoded from the request
  logic [1:0]  tx_kind;
  logic        tx_ide_bit;
  logic [10:0] tx_dlc;
  logic [11:0] tx_data_limit;
  logic        byte_due;
  logic        following_due;

  // delay compensation setting of the frame's format
  logic [7:0]  ssp_offset;
  logic        ssp_enabled;

  logic [14:0] crc15;
  logic [16:0] crc17;
  logic [20:0] crc21;
  logic [12:0] pcrc;
  logic [31:0] fcrc;

  function automatic logic [11:0] fd_length(input logic [3:0] code);
    case (code)
      4'd9: fd_length = 12'd12;
      4'd10: fd_length = 12'd16;
      4'd11: fd_length = 12'd20;
      4'd12: fd_length = 12'd24;
      4'd13: fd_length = 12'd32;
      4'd14: fd_length = 12'd48;
      4'd15: fd_length = 12'd64;
      default: fd_length = {8'h00, code};
    endcase
  endfunction

  function automatic logic [3:0] fd_code(input logic [11:0] bytes);
    if (bytes <= 12'd8) begin
      fd_code = bytes[3:0];
    end else if (bytes <= 12'd12) begin
      fd_code = 4'd9;
    end else if (bytes <= 12'd16) begin
      fd_code = 4'd10;
    end else if (bytes <= 12'd20) begin
      fd_code = 4'd11;
    end else if (bytes <= 12'd24) begin
      fd_code = 4'd12;
    end else if (bytes <= 12'd32) begin
      fd_code = 4'd13;
    end else if (bytes <= 12'd48) begin
      fd_code = 4'd14;
    end else begin
      fd_code = 4'd15;
    end
  endfunction

  // request decode, registered because the request is static
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_kind <= CLASSICAL;
      tx_ide_bit <= 1'b0;
      tx_dlc <= '0;
      tx_data_limit <= '0;
    end else begin
      if (tx_format[1]) begin
        tx_kind <= XL;
        tx_ide_bit <= 1'b0;
        tx_dlc <= tx_length == 12'd0 ? 11'd0 : (tx_length > 12'd2048 ? 11'd2047 : tx_length[10:0] - 11'd1);
        tx_data_limit <= tx_length > 12'd2048 ? 12'd2048 : tx_length;
      end else if (tx_format[0]) begin
        tx_kind <= FD;
        tx_ide_bit <= tx_ide;
        tx_dlc <= {7'd0, fd_code(tx_length)};
        tx_data_limit <= tx_length > 12'd64 ? 12'd64 : tx_length;
      end else begin
        tx_kind <= CLASSICAL;
        tx_ide_bit <= tx_ide;
        tx_dlc <= tx_length > 12'd8 ? 11'd8 : tx_length[10:0];
        tx_data_limit <= (tx_rtr || tx_length > 12'd8) ? (tx_rtr ? 12'd0 : 12'd8) : tx_length;
      end
    end
  end

  // the offsets are registered so that the error paths start at a flop.
  // the format is known many bits before the data phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ssp_offset <= '0;
      ssp_enabled <= 1'b0;
    end else if (format == XL) begin
      ssp_offset <= xl_ssp_offset;
      ssp_enabled <= xl_ssp_offset != 8'd0;
    end else begin
      ssp_offset <= fd_ssp_offset;
      ssp_enabled <= fd_ssp_offset != 8'd0;
    end
  end

  // bit value of the processed bit
  logic kind_normal;
  logic arbitration_field;
  logic lost;
  logic value;
  logic tdc_on;
  logic compensated;

  assign kind_normal = current_kind == KIND_NORMAL;
  assign arbitration_field = state == S_ID_BASE || state == S_RTR1 || state == S_IDE || state == S_ID_EXT || state == S_RTR2;
  assign lost = frame && is_tx && arbitration_field && kind_normal && can_tx && !sample_bit;
  assign value = (is_tx && !lost) ? can_tx : sample_bit;
  assign tdc_offset = ssp_offset;
  assign tdc_on = data_phase && ssp_enabled;
  assign compensated = sample_data && ssp_enabled;

  // remote request and data presence at the end of DLC
  logic rtr_of_frame;
  logic dlc_has_data;

  assign rtr_of_frame = format == CLASSICAL && pending_rtr;
  assign dlc_has_data = !rtr_of_frame && {field[2:0], value} != 4'd0;

  // fixed-form bits
  logic form_field;
  logic form_value;

  always_comb begin
    form_field = 1'b1;
    form_value = 1'b1;
    case (state)
      S_CRC_DELIM: form_value = 1'b1;
      S_ACK_DELIM: form_value = 1'b1;
      S_EOF: form_field = count != 6'd0;
      S_ADH: form_value = 1'b1;
      S_DH1: form_value = 1'b1;
      S_DH2: form_value = 1'b1;
      S_DL1: form_value = 1'b0;
      S_FCP: form_value = count[1];
      S_DAH: form_value = 1'b1;
      S_AH1: form_value = 1'b1;
      S_AL1: form_value = 1'b0;
      S_AH2: form_value = 1'b1;
      default: form_field = 1'b0;
    endcase
  end

  // errors found at the processing of a sampled bit
  logic transmitter_check;
  logic bit_error;
  logic stuff_error;
  logic form_error;
  logic ack_error;
  logic crc_error;
  logic delimiter_error;
  logic frame_error;
  logic exception;
  logic arbitration_stuff;

  assign transmitter_check = is_tx && !(arbitration_field && kind_normal && can_tx) && !(state == S_ACK_SLOT && can_tx) && !compensated;
  assign bit_error = frame && ((transmitter_check && sample_bit != can_tx) || (is_tx && ssp_mismatch) || (!is_tx && !can_tx && sample_bit));
  assign stuff_error = frame && !is_tx && !kind_normal && sample_bit == last_bit;
  assign form_error = frame && !is_tx && kind_normal && form_field && sample_bit != form_value;
  assign ack_error = frame && is_tx && kind_normal && state == S_ACK_SLOT && sample_bit;
  assign crc_error = frame && !is_tx && kind_normal && state == S_ACK_DELIM && (crc_bad || count_bad);
  assign delimiter_error = state == S_FLAG_DELIM && !sample_bit && count != 6'd6;
  assign frame_error = bit_error || stuff_error || form_error || ack_error || crc_error;
  assign arbitration_stuff = is_tx && arbitration_field && !kind_normal && can_tx && !sample_bit;
  assign exception = frame && !is_tx && kind_normal && sample_bit && ((state == S_FDF && !fd_enable) || (state == S_XLF && (ide || !xl_enable)) || state == S_RESXL);

  // errors found at the preparation of the next bit
  logic pcrc_error;
  logic underrun;

  assign pcrc_error = check_pcrc && frame && !is_tx && (pcrc != 13'd0 || count_bad);
  assign underrun = load_pending && frame && is_tx && state == S_DATA && byte_due && !word_valid;

  logic enter_error;
  logic error_as_tx;
  logic recovered;

  assign enter_error = (processing && (frame_error || delimiter_error)) || (preparing && (pcrc_error || underrun));
  assign error_as_tx = frame ? is_tx : flag_owner_tx;
  assign recovered = processing && state == S_BUS_OFF && restart_latched && sample_bit && count == 6'd10 && recovery_count == 7'd127;
  assign counters_clear = !enable || recovered;

  // gray-coded stuff count
  logic [2:0] stuff_gray;

  assign stuff_gray = stuff_count ^ {1'b0, stuff_count[2:1]};

  // crc field selection
  logic crc_long;
  logic crc_bit;
  logic crc_residue;

  assign crc_long = length > 12'd16;

  always_comb begin
    if (format == XL) begin
      crc_bit = fcrc[31];
      crc_residue = fcrc != 32'd0;
    end else if (format == FD) begin
      crc_bit = crc_long ? crc21[20] : crc17[16];
      crc_residue = crc_long ? crc21 != 21'd0 : crc17 != 17'd0;
    end else begin
      crc_bit = crc15[14];
      crc_residue = crc15 != 15'd0;
    end
  end

  // value loaded into the field register at the start of a field
  logic [7:0]  tx_byte;
  logic [31:0] load_value;

  always_comb begin
    case (byte_count[1:0])
      2'd0: tx_byte = word[7:0];
      2'd1: tx_byte = word[15:8];
      2'd2: tx_byte = word[23:16];
      default: tx_byte = word[31:24];
    endcase
    if (!byte_due) begin
      tx_byte = 8'h00;
    end
  end

  always_comb begin
    case (state)
      S_ID_BASE: load_value = {(tx_ide_bit ? tx_id[28:18] : tx_id[10:0]), 21'd0};
      S_ID_EXT: load_value = {tx_id[17:0], 14'd0};
      S_DLC: load_value = {tx_dlc[3:0], 28'd0};
      S_DATA: load_value = {tx_byte, 24'd0};
      S_SC: load_value = {stuff_gray, ^stuff_gray, 28'd0};
      S_SDT: load_value = {tx_sdt, 24'd0};
      S_XDLC: load_value = {tx_dlc, 21'd0};
      S_SBC: load_value = {stuff_gray, 29'd0};
      S_VCID: load_value = {tx_vcid, 24'd0};
      default: load_value = tx_af;
    endcase
  end

  // next bit as transmitter
  logic field_msb;
  logic transmit_value;

  assign field_msb = load_pending ? load_value[31] : field[31];

  always_comb begin
    case (state)
      S_RTR1: transmit_value = tx_ide_bit || (tx_kind == CLASSICAL && tx_rtr);
      S_IDE: transmit_value = tx_ide_bit;
      S_RTR2: transmit_value = tx_kind == CLASSICAL && tx_rtr;
      S_FDF: transmit_value = tx_kind != CLASSICAL;
      S_R0: transmit_value = 1'b0;
      S_XLF: transmit_value = tx_kind == XL;
      S_RESXL: transmit_value = 1'b0;
      S_BRS: transmit_value = tx_brs;
      S_ESI: transmit_value = tx_esi || passive;
      S_SEC: transmit_value = tx_sec;
      S_CRC: transmit_value = crc_bit;
      S_PCRC: transmit_value = pcrc[12];
      S_FCRC: transmit_value = fcrc[31];
      S_FCP: transmit_value = count[1];
      S_DL1: transmit_value = 1'b0;
      S_AL1: transmit_value = 1'b0;
      S_ID_BASE: transmit_value = field_msb;
      S_ID_EXT: transmit_value = field_msb;
      S_DLC: transmit_value = field_msb;
      S_DATA: transmit_value = field_msb;
      S_SC: transmit_value = field_msb;
      S_SDT: transmit_value = field_msb;
      S_XDLC: transmit_value = field_msb;
      S_SBC: transmit_value = field_msb;
      S_VCID: transmit_value = field_msb;
      S_AF: transmit_value = field_msb;
      default: transmit_value = 1'b1;
    endcase
  end

  logic next_dynamic;
  logic next_fixed;
  logic start_ok;
  logic prepared_value;

  assign next_dynamic = dynamic_active && run == 3'd5;
  assign next_fixed = fixed_active && fixed_count == (format == XL ? 4'd10 : 4'd4);
  assign start_ok = tx_request && !listen_only && state == S_IDLE && !over_limit;

  always_comb begin
    if (listen_only) begin
      prepared_value = 1'b1;
    end else if (underrun || pcrc_error) begin
      prepared_value = passive;
    end else if (state == S_FLAG) begin
      prepared_value = flag_passive;
    end else if (frame && is_tx && (next_dynamic || next_fixed)) begin
      prepared_value = !last_bit;
    end else if (frame && is_tx) begin
      prepared_value = transmit_value;
    end else if (frame && state == S_ACK_SLOT && !next_dynamic) begin
      prepared_value = crc_bad || count_bad;
    end else if (start_ok) begin
      prepared_value = 1'b0;
    end else begin
      prepared_value = 1'b1;
    end
  end

  // the third intermission bit is counted only in the cycle after the second
  // one is sampled, so an edge in that cycle is let through as well.
  logic intermission_third;

  assign intermission_third = state == S_INTERMISSION && (count == 6'd2 || (count == 6'd1 && processing && sample_bit));

  // the transmitter's own data-phase bits still come back through the loop
  // after the switch to nominal timing, so it takes no resynchronization
  // from the switch to the end of that bit
  logic tx_switched_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_switched_back <= 1'b0;
    end else if (!enable) begin
      tx_switched_back <= 1'b0;
    end else if (switch_to_nominal && is_tx) begin
      tx_switched_back <= 1'b1;
    end else if (boundary) begin
      tx_switched_back <= 1'b0;
    end
  end

  // timing and compensation controls
  assign hard_sync_enable = state == S_IDLE || state == S_SUSPEND || state == S_INTEGRATE || state == S_BUS_OFF || intermission_third;
  assign resync_enable = can_tx && !(is_tx && data_phase) && !tx_switched_back;
  assign data_is_xl = format == XL;
  assign switch_to_data = sample && frame && kind_normal && ((state == S_BRS && (is_tx ? can_tx : rx)) || state == S_ADH);
  assign switch_to_nominal = data_phase && ((sample && frame && kind_normal && (state == S_CRC_DELIM || state == S_DAH)) || enter_error);
  assign tdc_armed = is_tx && frame && tdc_on;
  assign tdc_bit_start = prepared && (boundary || late);
  assign tdc_bit_value = next_tx;
  assign tdc_measure = tdc_bit_start && next_measure;
  assign tdc_clear = processing;

  assign bus_off = state == S_BUS_OFF;

  logic [11:0] byte_next;
  logic        last_byte;

  assign byte_next = {1'b0, byte_count} + 12'd1;
  assign last_byte = byte_next == length;

  // byte_due tells whether the byte to send lies below the payload limit.
  // it takes following_due when the byte count steps, which keeps the
  // comparator off the underrun path to the state register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      following_due <= 1'b0;
    end else begin
      following_due <= byte_next < tx_data_limit;
    end
  end

  // sample and pipeline strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_bit <= 1'b1;
      sample_data <= 1'b0;
      processing <= 1'b0;
      preparing <= 1'b0;
    end else begin
      if (sample) begin
        sample_bit <= rx;
        sample_data <= data_phase;
      end
      processing <= sample && enable;
      preparing <= processing && enable;
    end
  end

  // frame valid and frame sent are decided at the sample itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_frame_ok <= 1'b0;
      tx_done <= 1'b0;
    end else begin
      rx_frame_ok <= enable && sample && frame && !is_tx && rx_active && kind_normal && state == S_EOF && count == 6'd1 && rx;
      tx_done <= enable && sample && frame && is_tx && kind_normal && state == S_EOF && count == 6'd0 && rx && !ssp_mismatch;
    end
  end

  assign transmit_success = tx_done;
  assign receive_success = rx_frame_ok;

  // bus driver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      can_tx <= 1'b1;
      current_kind <= KIND_NORMAL;
      prepared <= 1'b0;
      late <= 1'b0;
      next_tx <= 1'b1;
      next_kind <= KIND_NORMAL;
      next_measure <= 1'b0;
    end else if (!enable) begin
      can_tx <= 1'b1;
      current_kind <= KIND_NORMAL;
      prepared <= 1'b0;
      late <= 1'b0;
      next_tx <= 1'b1;
      next_kind <= KIND_NORMAL;
      next_measure <= 1'b0;
    end else begin
      if (prepared && (boundary || late)) begin
        can_tx <= next_tx;
        current_kind <= next_kind;
        prepared <= 1'b0;
        late <= 1'b0;
      end else if (boundary) begin
        late <= 1'b1;
      end

      if (preparing) begin
        prepared <= 1'b1;
        next_tx <= prepared_value;
        if (underrun || pcrc_error) begin
          next_kind <= KIND_NORMAL;
        end else if (next_dynamic) begin
          next_kind <= KIND_DYNAMIC;
        end else if (next_fixed) begin
          next_kind <= KIND_FIXED;
        end else begin
          next_kind <= KIND_NORMAL;
        end
        next_measure <= is_tx && frame && !next_dynamic && ((state == S_XLF && tx_kind == FD) || state == S_RESXL);
      end
    end
  end

  // crc registers
  logic crc_start;
  logic crc_shift;
  logic crc_shift_destuffed;
  logic start_of_frame;

  assign start_of_frame = !sample_bit && (state == S_IDLE || state == S_SUSPEND || (state == S_INTERMISSION && count == 6'd2));

  assign crc_start = !frame;
  assign crc_shift = processing && !enter_error && (frame ? current_kind != KIND_FIXED : start_of_frame);
  assign crc_shift_destuffed = processing && !enter_error && (frame ? kind_normal : start_of_frame);

  can_crc u_crc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (crc_start),
    .shift           (crc_shift),
    .shift_destuffed (crc_shift_destuffed),
    .value           (value),
    .crc15           (crc15),
    .crc17           (crc17),
    .crc21           (crc21),
    .pcrc            (pcrc),
    .fcrc            (fcrc)
  );

  // protocol state, which moves once a bit
  logic protocol_load;
  logic protocol_clk;

  assign protocol_load = !rst_n || !enable || processing || preparing || (over_limit && state != S_BUS_OFF) || (state == S_BUS_OFF && restart);

  clock_gate u_protocol_gate (
    .clk         (clk),
    .enable      (protocol_load),
    .test_enable (scan_en),
    .gated_clk   (protocol_clk)
  );

  always_ff @(posedge protocol_clk) begin
    if (!rst_n || !enable) begin
      state <= S_INTEGRATE;
      count <= '0;
      frame <= 1'b0;
      is_tx <= 1'b0;
      format <= CLASSICAL;
      ide <= 1'b0;
      length <= '0;
      byte_count <= '0;
      byte_due <= 1'b0;
      field <= '0;
      load_pending <= 1'b0;
      dynamic_active <= 1'b0;
      run <= '0;
      last_bit <= 1'b1;
      stuff_count <= '0;
      fixed_active <= 1'b0;
      fixed_count <= '0;
      crc_bad <= 1'b0;
      count_bad <= 1'b0;
      check_crc <= 1'b0;
      check_pcrc <= 1'b0;
      flag_passive <= 1'b0;
      flag_overload <= 1'b0;
      flag_owner_tx <= 1'b0;
      flag_last <= 1'b1;
      wait_first <= 1'b0;
      dominant_run <= '0;
      ack_pending <= 1'b0;
      was_tx_last <= 1'b0;
      restart_latched <= 1'b0;
      recovery_count <= '0;
      pending_id <= '0;
      pending_rtr <= 1'b0;
      pending_brs <= 1'b0;
      pending_esi <= 1'b0;
      pending_sdt <= '0;
      pending_sec <= 1'b0;
      pending_vcid <= '0;
    end else if (over_limit && state != S_BUS_OFF) begin
      state <= S_BUS_OFF;
      count <= '0;
      frame <= 1'b0;
      is_tx <= 1'b0;
      dynamic_active <= 1'b0;
      fixed_active <= 1'b0;
      restart_latched <= 1'b0;
      recovery_count <= '0;
    end else if (enter_error) begin
      state <= S_FLAG;
      count <= '0;
      frame <= 1'b0;
      is_tx <= 1'b0;
      dynamic_active <= 1'b0;
      fixed_active <= 1'b0;
      check_crc <= 1'b0;
      check_pcrc <= 1'b0;
      load_pending <= 1'b0;
      flag_passive <= passive;
      flag_overload <= 1'b0;
      flag_owner_tx <= error_as_tx;
      ack_pending <= ack_error && passive && processing;
      was_tx_last <= error_as_tx;
    end else if (processing) begin
      if (frame) begin
        last_bit <= value;
        if (dynamic_active) begin
          run <= value == last_bit ? run + 3'd1 : 3'd1;
        end
      end

      if (lost) begin
        is_tx <= 1'b0;
      end

      case (state)
        S_INTEGRATE: begin
          if (!sample_bit) begin
            count <= '0;
          end else if (count == 6'd10) begin
            state <= S_IDLE;
          end else begin
            count <= count + 6'd1;
          end
        end

        S_BUS_OFF: begin
          if (!sample_bit) begin
            count <= '0;
          end else if (restart_latched && count == 6'd10) begin
            count <= '0;
            recovery_count <= recovery_count + 7'd1;
            if (recovery_count == 7'd127) begin
              state <= S_IDLE;
              restart_latched <= 1'b0;
            end
          end else if (restart_latched) begin
            count <= count + 6'd1;
          end
        end

        S_IDLE, S_SUSPEND, S_INTERMISSION: begin
          if (start_of_frame) begin
            state <= S_ID_BASE;
            count <= 6'd10;
            frame <= 1'b1;
            is_tx <= !can_tx;
            format <= CLASSICAL;
            ide <= 1'b0;
            load_pending <= 1'b1;
            byte_count <= '0;
            byte_due <= tx_data_limit != 12'd0;
            dynamic_active <= 1'b1;
            run <= 3'd1;
            last_bit <= 1'b0;
            stuff_count <= '0;
            fixed_active <= 1'b0;
            crc_bad <= 1'b0;
            count_bad <= 1'b0;
            pending_brs <= 1'b0;
            pending_esi <= 1'b0;
            pending_sdt <= '0;
            pending_sec <= 1'b0;
            pending_vcid <= '0;
          end else if (state == S_INTERMISSION && count != 6'd2) begin
            count <= count + 6'd1;
          end else if (state == S_INTERMISSION) begin
            if (passive && was_tx_last) begin
              state <= S_SUSPEND;
            end else begin
              state <= S_IDLE;
            end
            count <= '0;
          end else if (state == S_SUSPEND && count == 6'd7) begin
            state <= S_IDLE;
          end else if (state == S_SUSPEND) begin
            count <= count + 6'd1;
          end

          // dominant in the first two intermission bits is an overload condition
          if (state == S_INTERMISSION && count != 6'd2 && !sample_bit) begin
            state <= S_FLAG;
            count <= '0;
            flag_passive <= 1'b0;
            flag_overload <= 1'b1;
            flag_owner_tx <= 1'b0;
          end
        end

        S_FLAG: begin
          if (flag_passive) begin
            flag_last <= sample_bit;
            if (count == 6'd0 || sample_bit != flag_last) begin
              count <= 6'd1;
            end else begin
              count <= count + 6'd1;
            end
            if (count == 6'd5 && sample_bit == flag_last) begin
              state <= S_FLAG_WAIT;
              wait_first <= 1'b1;
              dominant_run <= '0;
              ack_pending <= 1'b0;
            end
            if (ack_pending && !sample_bit) begin
              ack_pending <= 1'b0;
            end
          end else begin
            count <= count + 6'd1;
            if (count == 6'd5) begin
              state <= S_FLAG_WAIT;
              wait_first <= 1'b1;
              dominant_run <= '0;
            end
          end
        end

        S_FLAG_WAIT: begin
          wait_first <= 1'b0;
          if (sample_bit) begin
            state <= S_FLAG_DELIM;
            count <= '0;
          end else begin
            dominant_run <= dominant_run + 3'd1;
          end
        end

        S_FLAG_DELIM: begin
          if (count == 6'd6 && !sample_bit) begin
            state <= S_FLAG;
            count <= '0;
            flag_passive <= 1'b0;
            flag_overload <= 1'b1;
            flag_owner_tx <= 1'b0;
          end else if (count == 6'd6) begin
            state <= S_INTERMISSION;
            count <= '0;
          end else begin
            count <= count + 6'd1;
          end
        end

        default: begin
          if (exception) begin
            state <= S_INTEGRATE;
            count <= '0;
            frame <= 1'b0;
            dynamic_active <= 1'b0;
            fixed_active <= 1'b0;
          end else if (current_kind == KIND_DYNAMIC) begin
            stuff_count <= stuff_count + 3'd1;
            run <= 3'd1;
          end else if (current_kind == KIND_FIXED) begin
            fixed_count <= '0;
          end else begin
            field <= {field[30:0], value};
            if (fixed_active) begin
              fixed_count <= fixed_count + 4'd1;
            end
            if (count != 6'd0) begin
              count <= count - 6'd1;
            end

            case (state)
              S_ID_BASE: begin
                if (count == 6'd0) begin
                  pending_id <= {18'd0, field[9:0], value};
                  state <= S_RTR1;
                end
              end

              S_RTR1: begin
                pending_rtr <= value;
                state <= S_IDE;
              end

              S_IDE: begin
                ide <= value;
                if (value) begin
                  state <= S_ID_EXT;
                  count <= 6'd17;
                  load_pending <= 1'b1;
                end else begin
                  state <= S_FDF;
                end
              end

              S_ID_EXT: begin
                if (count == 6'd0) begin
                  pending_id <= {pending_id[10:0], field[16:0], value};
                  state <= S_RTR2;
                end
              end

              S_RTR2: begin
                pending_rtr <= value;
                state <= S_FDF;
              end

              S_FDF: begin
                if (value) begin
                  format <= FD;
                  state <= S_XLF;
                end else if (ide) begin
                  state <= S_R0;
                end else begin
                  state <= S_DLC;
                  count <= 6'd3;
                  load_pending <= 1'b1;
                end
              end

              S_R0: begin
                state <= S_DLC;
                count <= 6'd3;
                load_pending <= 1'b1;
              end

              S_XLF: begin
                if (value) begin
                  format <= XL;
                  state <= S_RESXL;
                end else begin
                  state <= S_BRS;
                end
              end

              S_BRS: begin
                pending_brs <= value;
                state <= S_ESI;
              end

              S_ESI: begin
                pending_esi <= value;
                state <= S_DLC;
                count <= 6'd3;
                load_pending <= 1'b1;
              end

              S_DLC: begin
                if (count == 6'd0) begin
                  if (format == FD) begin
                    length <= fd_length({field[2:0], value});
                  end else if (rtr_of_frame) begin
                    length <= '0;
                  end else begin
                    length <= {field[2:0], value} > 4'd8 ? 12'd8 : {8'd0, field[2:0], value};
                  end
                  if (dlc_has_data) begin
                    state <= S_DATA;
                    count <= 6'd7;
                    load_pending <= 1'b1;
                  end else if (format == FD) begin
                    state <= S_SC;
                    count <= 6'd3;
                    load_pending <= 1'b1;
                    dynamic_active <= 1'b0;
                    fixed_active <= 1'b1;
                    fixed_count <= 4'd4;
                  end else begin
                    state <= S_CRC;
                    count <= 6'd14;
                  end
                end
              end

              S_DATA: begin
                if (count == 6'd0) begin
                  byte_count <= byte_next[10:0];
                  byte_due <= following_due;
                  if (!last_byte) begin
                    count <= 6'd7;
                    load_pending <= 1'b1;
                  end else if (format == XL) begin
                    state <= S_FCRC;
                    count <= 6'd31;
                  end else if (format == FD) begin
                    state <= S_SC;
                    count <= 6'd3;
                    load_pending <= 1'b1;
                    dynamic_active <= 1'b0;
                    fixed_active <= 1'b1;
                    fixed_count <= 4'd4;
                  end else begin
                    state <= S_CRC;
                    count <= 6'd14;
                  end
                end
              end

              S_SC: begin
                if (count == 6'd0) begin
                  count_bad <= {field[2:0], value} != {stuff_gray, ^stuff_gray};
                  state <= S_CRC;
                  count <= crc_long ? 6'd20 : 6'd16;
                end
              end

              S_CRC: begin
                if (count == 6'd0) begin
                  state <= S_CRC_DELIM;
                  check_crc <= 1'b1;
                end
              end

              S_CRC_DELIM: begin
                state <= S_ACK_SLOT;
                dynamic_active <= 1'b0;
                fixed_active <= 1'b0;
              end

              S_ACK_SLOT: begin
                state <= S_ACK_DELIM;
              end

              S_ACK_DELIM: begin
                state <= S_EOF;
                count <= 6'd6;
              end

              S_EOF: begin
                if (count == 6'd0) begin
                  was_tx_last <= is_tx;
                  frame <= 1'b0;
                  is_tx <= 1'b0;
                  if (!sample_bit) begin
                    state <= S_FLAG;
                    flag_passive <= 1'b0;
                    flag_overload <= 1'b1;
                    flag_owner_tx <= 1'b0;
                  end else begin
                    state <= S_INTERMISSION;
                  end
                end
              end

              S_RESXL: begin
                state <= S_ADH;
                dynamic_active <= 1'b0;
              end

              S_ADH: begin
                state <= S_DH1;
              end

              S_DH1: begin
                state <= S_DH2;
              end

              S_DH2: begin
                state <= S_DL1;
              end

              S_DL1: begin
                state <= S_SDT;
                count <= 6'd7;
                load_pending <= 1'b1;
                fixed_active <= 1'b1;
                fixed_count <= '0;
              end

              S_SDT: begin
                if (count == 6'd0) begin
                  pending_sdt <= {field[6:0], value};
                  state <= S_SEC;
                end
              end

              S_SEC: begin
                pending_sec <= value;
                state <= S_XDLC;
                count <= 6'd10;
                load_pending <= 1'b1;
              end

              S_XDLC: begin
                if (count == 6'd0) begin
                  length <= {1'b0, field[9:0], value} + 12'd1;
                  state <= S_SBC;
                  count <= 6'd2;
                  load_pending <= 1'b1;
                end
              end

              S_SBC: begin
                if (count == 6'd0) begin
                  count_bad <= {field[1:0], value} != stuff_gray;
                  state <= S_PCRC;
                  count <= 6'd12;
                end
              end

              S_PCRC: begin
                if (count == 6'd0) begin
                  state <= S_VCID;
                  count <= 6'd7;
                  load_pending <= 1'b1;
                  check_pcrc <= 1'b1;
                end
              end

              S_VCID: begin
                if (count == 6'd0) begin
                  pending_vcid <= {field[6:0], value};
                  state <= S_AF;
                  count <= 6'd31;
                  load_pending <= 1'b1;
                end
              end

              S_AF: begin
                if (count == 6'd0) begin
                  state <= S_DATA;
                  count <= 6'd7;
                  load_pending <= 1'b1;
                end
              end

              S_FCRC: begin
                if (count == 6'd0) begin
                  state <= S_FCP;
                  count <= 6'd3;
                  check_crc <= 1'b1;
                end
              end

              S_FCP: begin
                fixed_active <= 1'b0;
                if (count == 6'd0) begin
                  state <= S_DAH;
                end
              end

              S_DAH: begin
                state <= S_AH1;
              end

              S_AH1: begin
                state <= S_AL1;
              end

              S_AL1: begin
                state <= S_AH2;
              end

              S_AH2: begin
                state <= S_ACK_SLOT;
              end

              default: begin
                state <= S_INTEGRATE;
              end
            endcase
          end
        end
      endcase
    end else if (preparing) begin
      if (load_pending) begin
        field <= load_value;
        load_pending <= 1'b0;
      end
      if (check_crc) begin
        crc_bad <= crc_residue;
        check_crc <= 1'b0;
      end
      check_pcrc <= 1'b0;
    end

    if (rst_n && enable && state == S_BUS_OFF && restart) begin
      restart_latched <= 1'b1;
    end
  end

  // error counter and event strobes
  logic flag_bit_error;
  logic wait_dominant_eighth;

  assign flag_bit_error = processing && state == S_FLAG && !flag_passive && !can_tx && sample_bit;
  assign wait_dominant_eighth = processing && state == S_FLAG_WAIT && !sample_bit && dominant_run == 3'd7 && !flag_overload;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      transmit_error <= 1'b0;
      receive_error <= 1'b0;
      receive_error_heavy <= 1'b0;
      event_tx_error <= 1'b0;
      event_rx_error <= 1'b0;
      event_arbitration_lost <= 1'b0;
    end else begin
      transmit_error <= (enter_error && error_as_tx && !(processing && arbitration_stuff && bit_error) && !(processing && ack_error && passive))
                        || ((flag_bit_error || wait_dominant_eighth) && flag_owner_tx)
                        || (processing && state == S_FLAG && flag_passive && ack_pending && !sample_bit);
      receive_error <= enter_error && !error_as_tx;
      receive_error_heavy <= ((flag_bit_error || wait_dominant_eighth) && !flag_owner_tx)
                             || (processing && state == S_FLAG_WAIT && wait_first && !sample_bit && !flag_owner_tx && !flag_overload);
      event_tx_error <= enter_error && error_as_tx;
      event_rx_error <= enter_error && !error_as_tx;
      event_arbitration_lost <= processing && lost && !enter_error;
    end
  end

  // receive outputs
  logic rx_abort;
  logic header_received;
  logic byte_received;

  assign rx_abort = !enable || enter_error || (processing && exception);
  assign header_received = !rx_abort && !rx_frame_ok && processing && frame && !is_tx && kind_normal && count == 6'd0 && (state == S_DLC || state == S_AF);
  assign byte_received = !rx_abort && !rx_frame_ok && processing && frame && !is_tx && rx_active && kind_normal && state == S_DATA && count == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
      rx_start <= 1'b0;
      rx_byte_valid <= 1'b0;
      rx_frame_error <= 1'b0;
    end else begin
      rx_start <= header_received;
      rx_byte_valid <= byte_received;
      rx_frame_error <= rx_abort && rx_active;

      if (rx_abort || rx_frame_ok) begin
        rx_active <= 1'b0;
      end else if (header_received) begin
        rx_active <= 1'b1;
      end
    end
  end

  // received header, once a frame
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (!rst_n || header_received),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      rx_format <= '0;
      rx_id <= '0;
      rx_ide <= 1'b0;
      rx_rtr <= 1'b0;
      rx_brs <= 1'b0;
      rx_esi <= 1'b0;
      rx_sdt <= '0;
      rx_vcid <= '0;
      rx_sec <= 1'b0;
      rx_af <= '0;
      rx_length <= '0;
    end else begin
      rx_format <= format;
      rx_ide <= ide;
      rx_brs <= pending_brs;
      rx_esi <= pending_esi;
      rx_sdt <= pending_sdt;
      rx_vcid <= pending_vcid;
      rx_sec <= pending_sec;
      if (state == S_AF) begin
        rx_id <= {18'd0, pending_id[10:0]};
        rx_rtr <= 1'b0;
        rx_af <= {field[30:0], value};
        rx_length <= length;
      end else begin
        rx_id <= pending_id;
        rx_rtr <= rtr_of_frame;
        rx_af <= '0;
        if (format == FD) begin
          rx_length <= fd_length({field[2:0], value});
        end else if (rtr_of_frame) begin
          rx_length <= '0;
        end else begin
          rx_length <= {field[2:0], value} > 4'd8 ? 12'd8 : {8'd0, field[2:0], value};
        end
      end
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
      rx_byte <= {field[6:0], value};
    end
  end

  // payload words for the frame being sent
  logic word_needed;
  logic pointer_clear;
  logic pointer_step;
  logic word_arrived;

  assign word_needed = frame && is_tx && !word_valid && {1'b0, word_pointer, 2'b00} < tx_data_limit;
  assign pointer_clear = processing && start_of_frame;
  assign pointer_step = !pointer_clear && preparing && load_pending && state == S_DATA && frame && is_tx && byte_count[1:0] == 2'd3;
  assign word_arrived = !pointer_clear && !pointer_step && tx_word_valid && request_active && request_index == word_pointer && !word_valid && frame && is_tx;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      word_valid <= 1'b0;
      request_active <= 1'b0;
      request_index <= '0;
    end else begin
      if (pointer_clear || pointer_step) begin
        word_valid <= 1'b0;
      end else if (word_arrived) begin
        word_valid <= 1'b1;
      end

      if (tx_word_valid) begin
        request_active <= 1'b0;
      end else if (!request_active && word_needed) begin
        request_active <= 1'b1;
        request_index <= word_pointer;
      end
    end
  end

  // word pointer, once a word
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || !enable || pointer_clear || pointer_step),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n || !enable || pointer_clear) begin
      word_pointer <= '0;
    end else begin
      word_pointer <= word_pointer + 9'd1;
    end
  end

  // payload word, once a word
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (!rst_n || !enable || word_arrived),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n || !enable) begin
      word <= '0;
    end else begin
      word <= tx_word;
    end
  end

  assign tx_word_request = request_active;
  assign tx_word_index = request_index;

endmodule
