module can_error_counters (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       freeze,
  input  logic       transmit_error,
  input  logic       receive_error,
  input  logic       receive_error_heavy,
  input  logic       transmit_success,
  input  logic       receive_success,
  output logic [7:0] tec,
  output logic [7:0] rec,
  output logic       passive,
  output logic       over_limit
);

  logic [8:0] transmit_count;
  logic [7:0] receive_count;

  // receive error increment, saturating
  logic [8:0] receive_step;
  logic [8:0] receive_sum;

  assign receive_step = receive_error_heavy ? 9'd8 : 9'd1;
  assign receive_sum = {1'b0, receive_count} + receive_step;

  // the counters move once an error or a frame
  logic transmit_raise;
  logic transmit_lower;
  logic transmit_load;
  logic transmit_clk;

  assign transmit_raise = transmit_error && !transmit_count[8];
  assign transmit_lower = transmit_success && transmit_count != 9'd0;
  assign transmit_load = !rst_n || clear || (!freeze && (transmit_raise || transmit_lower));

  clock_gate u_transmit_gate (
    .clk         (clk),
    .enable      (transmit_load),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  always_ff @(posedge transmit_clk) begin
    if (!rst_n || clear) begin
      transmit_count <= '0;
    end else if (transmit_raise) begin
      transmit_count <= transmit_count + 9'd8;
    end else begin
      transmit_count <= transmit_count - 9'd1;
    end
  end

  logic receive_raise;
  logic receive_lower;
  logic receive_load;
  logic receive_clk;

  assign receive_raise = receive_error || receive_error_heavy;
  assign receive_lower = receive_success && receive_count != 8'd0;
  assign receive_load = !rst_n || clear || (!freeze && (receive_raise || receive_lower));

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (receive_load),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    if (!rst_n || clear) begin
      receive_count <= '0;
    end else if (receive_raise) begin
      receive_count <= receive_sum[8] ? 8'hFF : receive_sum[7:0];
    end else if (receive_count[7]) begin
      receive_count <= 8'd127;
    end else begin
      receive_count <= receive_count - 8'd1;
    end
  end

  assign tec = transmit_count[8] ? 8'hFF : transmit_count[7:0];
  assign rec = receive_count;
  assign passive = transmit_count >= 9'd128 || receive_count[7];
  assign over_limit = transmit_count[8];

endmodule
