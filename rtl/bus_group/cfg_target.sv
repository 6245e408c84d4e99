module cfg_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration beats
  input  logic        cfg_req_valid,
  input  logic        cfg_req_first,
  input  logic [15:0] cfg_req_data,
  output logic        cfg_req_ready,
  output logic        cfg_rsp_valid,
  output logic [15:0] cfg_rsp_data,

  // register access
  output logic        reg_write,
  output logic        reg_read,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_rdata_valid
);

  localparam logic [1:0] EXPECT_FIRST = 2'd0;
  localparam logic [1:0] EXPECT_LOW   = 2'd1;
  localparam logic [1:0] EXPECT_HIGH  = 2'd2;

  logic        beat;
  logic [1:0]  expect_beat;
  logic        read_waiting;
  logic        write_response;
  logic        high_pending;
  logic [15:0] high_half;

  assign beat = cfg_req_valid && cfg_req_ready;

  // beats are refused while a read is in the register pipeline, so a read
  // response can never be taken for a later access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_ready <= 1'b0;
    end else begin
      cfg_req_ready <= !((beat && cfg_req_first && !cfg_req_data[15]) || (read_waiting && !reg_rdata_valid));
    end
  end

  // request beats
  logic address_beat;
  logic low_beat;
  logic high_beat;

  always_comb begin
    address_beat = beat && cfg_req_first;
    low_beat     = beat && !cfg_req_first && expect_beat == EXPECT_LOW;
    high_beat    = beat && !cfg_req_first && expect_beat == EXPECT_HIGH;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_beat    <= EXPECT_FIRST;
      reg_write      <= 1'b0;
      reg_read       <= 1'b0;
      read_waiting   <= 1'b0;
      write_response <= 1'b0;
    end else begin
      reg_write      <= 1'b0;
      reg_read       <= 1'b0;
      write_response <= reg_write;

      if (reg_rdata_valid) begin
        read_waiting <= 1'b0;
      end

      // a first beat always starts a new access and drops an unfinished one
      if (address_beat) begin
        read_waiting <= !cfg_req_data[15];
        reg_read     <= !cfg_req_data[15];
        expect_beat  <= cfg_req_data[15] ? EXPECT_LOW : EXPECT_FIRST;
      end else if (low_beat) begin
        expect_beat <= EXPECT_HIGH;
      end else if (high_beat) begin
        reg_write   <= 1'b1;
        expect_beat <= EXPECT_FIRST;
      end
    end
  end

  // address and data halves, each loaded by its own beat
  logic        address_clk;
  logic        low_clk;
  logic        high_clk;
  logic [15:0] wdata_low;
  logic [15:0] wdata_high;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (!rst_n || address_beat),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      reg_address <= '0;
    end else begin
      reg_address <= cfg_req_data[9:0];
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (!rst_n || low_beat),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      wdata_low <= '0;
    end else begin
      wdata_low <= cfg_req_data;
    end
  end

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (!rst_n || high_beat),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      wdata_high <= '0;
    end else begin
      wdata_high <= cfg_req_data;
    end
  end

  assign reg_wdata = {wdata_high, wdata_low};

  // responses
  logic read_done;
  logic response_clk;
  logic high_half_clk;

  assign read_done = reg_rdata_valid && read_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      high_pending  <= 1'b0;
    end else begin
      cfg_rsp_valid <= 1'b0;
      high_pending  <= 1'b0;
      if (high_pending) begin
        cfg_rsp_valid <= 1'b1;
      end else if (read_done) begin
        cfg_rsp_valid <= 1'b1;
        high_pending  <= 1'b1;
      end else if (write_response) begin
        cfg_rsp_valid <= 1'b1;
      end
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n || high_pending || read_done || write_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      cfg_rsp_data <= '0;
    end else if (high_pending) begin
      cfg_rsp_data <= high_half;
    end else if (read_done) begin
      cfg_rsp_data <= reg_rdata[15:0];
    end else begin
      cfg_rsp_data <= '0;
    end
  end

  clock_gate u_high_half_gate (
    .clk         (clk),
    .enable      (!rst_n || (!high_pending && read_done)),
    .test_enable (scan_en),
    .gated_clk   (high_half_clk)
  );

  always_ff @(posedge high_half_clk) begin
    if (!rst_n) begin
      high_half <= '0;
    end else begin
      high_half <= reg_rdata[31:16];
    end
  end

endmodule
