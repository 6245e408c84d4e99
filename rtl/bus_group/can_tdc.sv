module can_tdc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       rx,
  input  logic       measure_start,
  input  logic       armed,
  input  logic [7:0] offset,
  input  logic       bit_start,
  input  logic       bit_value,
  input  logic       clear,
  output logic       mismatch
);

  // loop delay from the dominant edge on can_tx to the synchronizer output
  logic       measuring;
  logic [7:0] delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      delay <= '0;
    end else if (measure_start) begin
      measuring <= 1'b1;
      delay <= '0;
    end else if (measuring) begin
      if (!rx) begin
        measuring <= 1'b0;
      end else if (delay != 8'hFF) begin
        delay <= delay + 8'd1;
      end
    end
  end

  logic [8:0] ssp_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ssp_delay <= '0;
    end else begin
      ssp_delay <= {1'b0, delay} + {1'b0, offset};
    end
  end

  // The transmitter does not resynchronize in the data phase, so every data
  // bit has the same length and the secondary sample point of bit k falls at
  // a fixed cycle of bit k + lag. Both are found once by counting.
  logic        running;
  logic        located;
  logic [8:0]  elapsed;
  logic [8:0]  position;
  logic [3:0]  bits;
  logic [3:0]  lag;
  logic [8:0]  ssp_position;
  logic [15:0] history;

  logic locate_now;
  logic check_now;
  logic checked_bit;

  assign locate_now = running && !located && elapsed == ssp_delay && bits != 4'hF;
  assign check_now = locate_now || (running && located && position == ssp_position);
  assign checked_bit = located ? history[lag] : history[bits];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      located <= 1'b0;
      elapsed <= '0;
      position <= '0;
      bits <= '0;
      history <= '0;
    end else if (!armed) begin
      running <= 1'b0;
      located <= 1'b0;
    end else begin
      if (bit_start) begin
        history <= {history[14:0], bit_value};
        position <= '0;
      end else if (position != 9'h1FF) begin
        position <= position + 9'd1;
      end

      if (bit_start && !running) begin
        running <= 1'b1;
        elapsed <= '0;
        bits <= '0;
      end else begin
        if (elapsed != 9'h1FF) begin
          elapsed <= elapsed + 9'd1;
        end
        if (bit_start && bits != 4'hF) begin
          bits <= bits + 4'd1;
        end
      end

      if (locate_now) begin
        located <= 1'b1;
      end
    end
  end

  // secondary sample point, found once a frame
  logic locate_clk;

  clock_gate u_locate_gate (
    .clk         (clk),
    .enable      (!rst_n || (armed && locate_now)),
    .test_enable (scan_en),
    .gated_clk   (locate_clk)
  );

  always_ff @(posedge locate_clk) begin
    if (!rst_n) begin
      lag <= '0;
      ssp_position <= '0;
    end else begin
      lag <= bits;
      ssp_position <= position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if (check_now && rx != checked_bit) begin
      mismatch <= 1'b1;
    end else if (clear) begin
      mismatch <= 1'b0;
    end
  end

endmodule
