module classifier #(
  parameter int WINDOWS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  // register access
  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  input  logic [28:0]      reg_wdata,
  input  logic [7:0]       reg_read_address,
  output logic [31:0]      reg_rdata,

  // frame headers of the four CAN controllers
  input  logic [3:0]       rx_start,
  input  logic [3:0][1:0]  rx_format,
  input  logic [3:0][28:0] rx_id,
  input  logic [3:0]       rx_ide,
  input  logic [3:0][7:0]  rx_sdt,
  input  logic [3:0][7:0]  rx_vcid,

  // verdict per bus
  output logic [3:0]       result_valid,
  output logic [3:0]       result_accept
);

  // each comparator lane tests four windows, one per phase
  localparam int LANES = (WINDOWS + 3) / 4;
  localparam int SLOTS = 4 * LANES;

  localparam logic [1:0] FORMAT_XL = 2'd2;

  // window registers
  logic [SLOTS-1:0][28:0] id_low;
  logic [SLOTS-1:0][28:0] id_high;
  logic [SLOTS-1:0]       window_enable;
  logic [SLOTS-1:0]       extended;
  logic [SLOTS-1:0]       sdt_enable;
  logic [SLOTS-1:0][3:0]  bus_mask;
  logic [SLOTS-1:0][2:0]  format_mask;
  logic [SLOTS-1:0][7:0]  sdt_value;
  logic [SLOTS-1:0][7:0]  vcid_low;
  logic [SLOTS-1:0][7:0]  vcid_high;
  logic [SLOTS-1:0][31:0] window_word;

  for (genvar w = 0; w < SLOTS; w++) begin : g_window
    if (w < WINDOWS) begin : g_used
      logic [28:0] low;
      logic [28:0] high;
      logic        enabled;
      logic        extended_id;
      logic        sdt_check;
      logic [3:0]  buses;
      logic [2:0]  formats;
      logic [7:0]  sdt;
      logic [7:0]  vcid_min;
      logic [7:0]  vcid_max;
      logic        selected;
      logic        low_clk;
      logic        high_clk;
      logic        control_clk;
      logic        vcid_clk;

      // a gate for each word of the window
      assign selected = reg_write && reg_address[7:2] == 6'(w);

      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (!rst_n || (selected && reg_address[1:0] == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      always_ff @(posedge low_clk) begin
        if (!rst_n) begin
          low <= '0;
        end else begin
          low <= reg_wdata;
        end
      end

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (!rst_n || (selected && reg_address[1:0] == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge high_clk) begin
        if (!rst_n) begin
          high <= '0;
        end else begin
          high <= reg_wdata;
        end
      end

      clock_gate u_control_gate (
        .clk         (clk),
        .enable      (!rst_n || (selected && reg_address[1:0] == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
      );

      always_ff @(posedge control_clk) begin
        if (!rst_n) begin
          enabled     <= 1'b0;
          extended_id <= 1'b0;
          sdt_check   <= 1'b0;
          buses       <= '0;
          formats     <= '0;
          sdt         <= '0;
        end else begin
          enabled     <= reg_wdata[0];
          extended_id <= reg_wdata[1];
          sdt_check   <= reg_wdata[2];
          buses       <= reg_wdata[7:4];
          formats     <= reg_wdata[10:8];
          sdt         <= reg_wdata[23:16];
        end
      end

      clock_gate u_vcid_gate (
        .clk         (clk),
        .enable      (!rst_n || (selected && reg_address[1:0] == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (vcid_clk)
      );

      always_ff @(posedge vcid_clk) begin
        if (!rst_n) begin
          vcid_min <= '0;
          vcid_max <= '0;
        end else begin
          vcid_min <= reg_wdata[7:0];
          vcid_max <= reg_wdata[15:8];
        end
      end

      assign id_low[w]        = low;
      assign id_high[w]       = high;
      assign window_enable[w] = enabled;
      assign extended[w]      = extended_id;
      assign sdt_enable[w]    = sdt_check;
      assign bus_mask[w]      = buses;
      assign format_mask[w]   = formats;
      assign sdt_value[w]     = sdt;
      assign vcid_low[w]      = vcid_min;
      assign vcid_high[w]     = vcid_max;
    end else begin : g_unused
      assign id_low[w]        = '0;
      assign id_high[w]       = '0;
      assign window_enable[w] = 1'b0;
      assign extended[w]      = 1'b0;
      assign sdt_enable[w]    = 1'b0;
      assign bus_mask[w]      = '0;
      assign format_mask[w]   = '0;
      assign sdt_value[w]     = '0;
      assign vcid_low[w]      = '0;
      assign vcid_high[w]     = '0;
    end

    always_comb begin
      case (reg_read_address[1:0])
        2'd0: window_word[w] = {3'b0, id_low[w]};
        2'd1: window_word[w] = {3'b0, id_high[w]};
        2'd2: window_word[w] = {8'b0, sdt_value[w], 5'b0, format_mask[w], bus_mask[w], 1'b0, sdt_enable[w], extended[w], window_enable[w]};
        default: window_word[w] = {16'b0, vcid_high[w], vcid_low[w]};
      endcase
    end
  end

  // register read back
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      read_word = read_word | ({32{reg_read_address[7:2] == 6'(w)}} & window_word[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_word;
    end
  end

  // buses waiting for a verdict
  logic [3:0] pending;
  logic       scan_active;
  logic [3:0] scan_phase;
  logic       load;
  logic [1:0] load_bus;

  always_comb begin
    load_bus = '0;
    for (int b = 3; b >= 0; b--) begin
      if (pending[b]) begin
        load_bus = 2'(b);
      end
    end
  end

  // the phase is one-hot because it selects every window register
  assign load = (!scan_active || scan_phase[3]) && pending != 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (rx_start[b]) begin
          pending[b] <= 1'b1;
        end else if (load && load_bus == 2'(b)) begin
          pending[b] <= 1'b0;
        end
      end
    end
  end

  // key of the bus under test
  logic [1:0]  key_bus;
  logic [1:0]  key_format;
  logic [28:0] key_id;
  logic        key_ide;
  logic [7:0]  key_sdt;
  logic [7:0]  key_vcid;
  logic [28:0] load_id;
  logic [1:0]  load_format;

  assign load_id     = rx_id[load_bus];
  assign load_format = rx_format[load_bus];

  logic phase_clk;
  logic key_clk;

  // phase state moves only while a key is loaded or tested
  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (!rst_n || load || scan_active),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_phase  <= 4'b0001;
    end else if (load) begin
      scan_active <= 1'b1;
      scan_phase  <= 4'b0001;
    end else begin
      scan_phase  <= {scan_phase[2:0], scan_phase[3]};
      scan_active <= !scan_phase[3];
    end
  end

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (!rst_n || load),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      key_bus    <= '0;
      key_format <= '0;
      key_id     <= '0;
      key_ide    <= 1'b0;
      key_sdt    <= '0;
      key_vcid   <= '0;
    end else begin
      key_bus    <= load_bus;
      key_format <= load_format;
      key_sdt    <= rx_sdt[load_bus];
      key_vcid   <= rx_vcid[load_bus];

      // xl priority identifiers and base identifiers use bits 10:0 only
      if (load_format == FORMAT_XL || !rx_ide[load_bus]) begin
        key_id  <= {18'b0, load_id[10:0]};
        key_ide <= 1'b0;
      end else begin
        key_id  <= load_id;
        key_ide <= 1'b1;
      end
    end
  end

  // comparator lanes, the identifier range is registered apart from the rest
  logic [LANES-1:0] lane_id_ok;
  logic [LANES-1:0] lane_rest_ok;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [28:0] low;
    logic [28:0] high;
    logic        enabled;
    logic        extended_id;
    logic        sdt_check;
    logic [3:0]  buses;
    logic [2:0]  formats;
    logic [7:0]  vcid_min;
    logic [7:0]  vcid_max;
    logic [7:0]  sdt;
    logic        format_ok;

    always_comb begin
      low         = '0;
      high        = '0;
      enabled     = 1'b0;
      extended_id = 1'b0;
      sdt_check   = 1'b0;
      buses       = '0;
      formats     = '0;
      vcid_min    = '0;
      vcid_max    = '0;
      sdt         = '0;
      for (int phase = 0; phase < 4; phase++) begin
        low         = low | ({29{scan_phase[phase]}} & id_low[4*lane+phase]);
        high        = high | ({29{scan_phase[phase]}} & id_high[4*lane+phase]);
        enabled     = enabled | (scan_phase[phase] & window_enable[4*lane+phase]);
        extended_id = extended_id | (scan_phase[phase] & extended[4*lane+phase]);
        sdt_check   = sdt_check | (scan_phase[phase] & sdt_enable[4*lane+phase]);
        buses       = buses | ({4{scan_phase[phase]}} & bus_mask[4*lane+phase]);
        formats     = formats | ({3{scan_phase[phase]}} & format_mask[4*lane+phase]);
        vcid_min    = vcid_min | ({8{scan_phase[phase]}} & vcid_low[4*lane+phase]);
        vcid_max    = vcid_max | ({8{scan_phase[phase]}} & vcid_high[4*lane+phase]);
        sdt         = sdt | ({8{scan_phase[phase]}} & sdt_value[4*lane+phase]);
      end
    end

    // sdt and vcid exist only in xl frames, the identifier type only in the others
    always_comb begin
      if (key_format == FORMAT_XL) begin
        format_ok = key_vcid >= vcid_min
                    && key_vcid <= vcid_max
                    && (!sdt_check || key_sdt == sdt);
      end else begin
        format_ok = key_ide == extended_id;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_id_ok[lane]   <= 1'b0;
        lane_rest_ok[lane] <= 1'b0;
      end else begin
        lane_id_ok[lane]   <= key_id >= low && key_id <= high;
        lane_rest_ok[lane] <= enabled
                              && buses[key_bus]
                              && key_format != 2'd3
                              && formats[key_format]
                              && format_ok;
      end
    end
  end

  // verdict over four phases
  logic       phase_valid;
  logic       phase_last;
  logic [1:0] phase_bus;
  logic       phase_match;
  logic       accumulated;

  assign phase_match = |(lane_id_ok & lane_rest_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid   <= 1'b0;
      phase_last    <= 1'b0;
      phase_bus     <= '0;
      accumulated   <= 1'b0;
      result_valid  <= '0;
      result_accept <= '0;
    end else begin
      phase_valid <= scan_active;
      phase_last  <= scan_phase[3];
      phase_bus   <= key_bus;

      if (phase_valid) begin
        accumulated <= phase_last ? 1'b0 : accumulated || phase_match;
      end

      for (int b = 0; b < 4; b++) begin
        result_valid[b] <= phase_valid && phase_last && phase_bus == 2'(b);
        if (phase_valid && phase_last && phase_bus == 2'(b)) begin
          result_accept[b] <= enable && (accumulated || phase_match);
        end
      end
    end
  end

endmodule
