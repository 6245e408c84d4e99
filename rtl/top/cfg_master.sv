module cfg_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_edge,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [2:0]  request_target,
  input  logic [9:0]  request_address,
  input  logic [3:0]  request_strobe,
  input  logic [31:0] request_wdata,
  output logic        response_toggle,
  output logic [31:0] response_rdata,
  output logic [4:0]  cfg_req_valid,
  output logic        cfg_req_first,
  output logic [15:0] cfg_req_data,
  input  logic [4:0]  cfg_req_ready,
  input  logic        cfg_rsp_valid,
  input  logic [15:0] cfg_rsp_data
);

  localparam logic [2:0] UPLINK_TARGET = 3'd4;

  logic        request_seen;
  logic        sending;
  logic        waiting;
  logic [1:0]  beat;
  logic        response_valid;
  logic [15:0] response_data;
  logic        response_beat;
  logic        beat_done;
  logic [3:0]  first_strobe;
  logic        request_start;
  logic        data_beat;
  logic        request_data_load;
  logic [15:0] response_low;
  logic [15:0] response_high;

  // gated clocks
  logic        request_data_clk;
  logic        response_low_clk;
  logic        response_high_clk;

  // the request fields stay still on the axi side until the response toggle returns
  assign beat_done = sending && |(cfg_req_valid & cfg_req_ready);

  // the partitions take no strobes and keep 0 in those bits
  assign first_strobe = request_target == UPLINK_TARGET ? request_strobe : 4'b0000;

  // the request is sampled only on edges shared with axi_clk
  assign request_start = axi_edge && !sending && !waiting && request_toggle != request_seen;
  assign data_beat = request_write && beat != 2'd2;
  assign request_data_load = request_start || (beat_done && data_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      sending <= 1'b0;
      waiting <= 1'b0;
      beat <= 2'd0;
      response_toggle <= 1'b0;
      response_valid <= 1'b0;
      response_beat <= 1'b0;
      cfg_req_valid <= 5'b00000;
    end else begin
      // responses are registered before use, the chain crosses the die
      response_valid <= cfg_rsp_valid;
      response_data <= cfg_rsp_data;

      if (request_start) begin
        request_seen <= request_toggle;
        sending <= 1'b1;
        beat <= 2'd0;
        cfg_req_valid <= 5'b00001 << request_target;
        cfg_req_first <= 1'b1;
      end else if (beat_done) begin
        beat <= beat + 2'd1;
        cfg_req_first <= 1'b0;
        if (!data_beat) begin
          sending <= 1'b0;
          waiting <= 1'b1;
          response_beat <= 1'b0;
          cfg_req_valid <= 5'b00000;
        end
      end

      // a write has one response beat, a read two
      if (waiting && response_valid) begin
        response_beat <= 1'b1;
        if (request_write || response_beat) begin
          waiting <= 1'b0;
          response_toggle <= request_seen;
        end
      end
    end
  end

  // request beats, one load per beat
  clock_gate u_request_data_gate (
    .clk         (clk),
    .enable      (rst_n && request_data_load),
    .test_enable (scan_en),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    if (request_start) begin
      cfg_req_data <= {request_write, 1'b0, first_strobe, request_address};
    end else begin
      cfg_req_data <= beat == 2'd0 ? request_wdata[15:0] : request_wdata[31:16];
    end
  end

  // response halves
  clock_gate u_response_low_gate (
    .clk         (clk),
    .enable      (rst_n && waiting && response_valid && !response_beat),
    .test_enable (scan_en),
    .gated_clk   (response_low_clk)
  );

  always_ff @(posedge response_low_clk) begin
    response_low <= response_data;
  end

  clock_gate u_response_high_gate (
    .clk         (clk),
    .enable      (rst_n && waiting && response_valid && response_beat),
    .test_enable (scan_en),
    .gated_clk   (response_high_clk)
  );

  always_ff @(posedge response_high_clk) begin
    response_high <= response_data;
  end

  assign response_rdata = {response_high, response_low};

endmodule
