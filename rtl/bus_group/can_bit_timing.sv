module can_bit_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        rx,
  input  logic [31:0] cfg_nbt,
  input  logic [23:0] cfg_dbt,
  input  logic [23:0] cfg_xbt,
  input  logic        hard_sync_enable,
  input  logic        resync_enable,
  input  logic        switch_to_data,
  input  logic        data_is_xl,
  input  logic        switch_to_nominal,
  output logic        sample,
  output logic        boundary,
  output logic        data_phase
);

  logic       rx_previous;
  logic [9:0] prescale;
  logic [9:0] quantum;
  logic [9:0] sample_quantum;
  logic [9:0] end_quantum;
  logic       synced;
  logic       sampled;

  // segment lengths of both timings
  logic [23:0] data_timing;
  logic [9:0]  nominal_brp;
  logic [9:0]  nominal_tseg1;
  logic [9:0]  nominal_end;
  logic [9:0]  nominal_sjw;
  logic [9:0]  data_brp;
  logic [9:0]  data_tseg1;
  logic [9:0]  data_end;
  logic [9:0]  data_sjw;

  assign data_timing = data_is_xl ? cfg_xbt : cfg_dbt;

  // the configuration is registered so that no counter path starts at a
  // port. it is static while enabled, so the extra cycle costs nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nominal_brp <= '0;
      nominal_tseg1 <= '0;
      nominal_end <= '0;
      nominal_sjw <= '0;
      data_brp <= '0;
      data_tseg1 <= '0;
      data_end <= '0;
      data_sjw <= '0;
    end else begin
      nominal_brp <= cfg_nbt[9:0];
      nominal_sjw <= {3'b000, cfg_nbt[31:25]} + 10'd1;
      data_brp <= {2'b00, data_timing[7:0]};
      data_sjw <= {5'b00000, data_timing[23:19]} + 10'd1;
      nominal_tseg1 <= {2'b00, cfg_nbt[17:10]} + 10'd1;
      nominal_end <= {2'b00, cfg_nbt[17:10]} + {3'b000, cfg_nbt[24:18]} + 10'd2;
      data_tseg1 <= {4'b0000, data_timing[13:8]} + 10'd1;
      data_end <= {4'b0000, data_timing[13:8]} + {5'b00000, data_timing[18:14]} + 10'd2;
    end
  end

  logic [9:0] brp;
  logic [9:0] tseg1;
  logic [9:0] bit_end;
  logic [9:0] sjw;

  assign brp = data_phase ? data_brp : nominal_brp;
  assign tseg1 = data_phase ? data_tseg1 : nominal_tseg1;
  assign bit_end = data_phase ? data_end : nominal_end;
  assign sjw = data_phase ? data_sjw : nominal_sjw;

  // position in the bit
  logic quantum_end;
  logic at_end;
  logic edge_seen;
  logic hard_sync;

  assign quantum_end = prescale == brp;
  assign at_end = quantum_end && quantum == end_quantum;
  assign edge_seen = enable && rx_previous && !rx && !synced;
  assign hard_sync = edge_seen && hard_sync_enable;

  // a hard sync in the sample cycle takes no sample. the edge starts the
  // start-of-frame bit, which is sampled once, at its own sample point.
  assign sample = enable && quantum_end && quantum == sample_quantum && !hard_sync;

  // synchronization
  logic       resync;
  logic [9:0] phase_error;
  logic [9:0] lengthen;
  logic [9:0] remaining;
  logic       restart;

  assign resync = edge_seen && !hard_sync_enable && resync_enable && !sample && quantum != 10'd0;
  assign phase_error = quantum;
  assign lengthen = phase_error < sjw ? phase_error : sjw;
  assign remaining = end_quantum - quantum + 10'd1;

  // with one quantum more than SJW left, the shortened bit ends with the
  // edge's own quantum. when that quantum ends in this cycle the counter
  // would step past the new end, so the bit restarts here instead.
  assign restart = hard_sync || (resync && sampled && (remaining <= sjw || (remaining == sjw + 10'd1 && quantum_end)));

  assign boundary = enable && !switch_to_nominal && ((at_end && !restart) || (restart && sampled));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_previous <= 1'b1;
    end else begin
      rx_previous <= rx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      quantum <= '0;
      sample_quantum <= '0;
      end_quantum <= '0;
      synced <= 1'b0;
      sampled <= 1'b0;
      data_phase <= 1'b0;
    end else if (!enable) begin
      prescale <= '0;
      quantum <= '0;
      sample_quantum <= nominal_tseg1;
      end_quantum <= nominal_end;
      synced <= 1'b0;
      sampled <= 1'b0;
      data_phase <= 1'b0;
    end else if (switch_to_nominal) begin
      // the rest of the bit is nominal phase segment 2
      data_phase <= 1'b0;
      prescale <= '0;
      quantum <= nominal_tseg1 + 10'd1;
      sample_quantum <= nominal_tseg1;
      end_quantum <= nominal_end;
      sampled <= 1'b1;
      synced <= 1'b0;
    end else if (switch_to_data && sample) begin
      data_phase <= 1'b1;
      prescale <= '0;
      quantum <= data_tseg1 + 10'd1;
      sample_quantum <= data_tseg1;
      end_quantum <= data_end;
      sampled <= 1'b1;
      synced <= 1'b0;
    end else if (restart) begin
      prescale <= '0;
      quantum <= '0;
      sample_quantum <= tseg1;
      end_quantum <= bit_end;
      synced <= 1'b1;
      sampled <= 1'b0;
    end else if (at_end) begin
      prescale <= '0;
      quantum <= '0;
      sample_quantum <= tseg1;
      end_quantum <= bit_end;
      synced <= 1'b0;
      sampled <= 1'b0;
    end else begin
      if (quantum_end) begin
        prescale <= '0;
        quantum <= quantum + 10'd1;
      end else begin
        prescale <= prescale + 10'd1;
      end

      if (sample) begin
        sampled <= 1'b1;
        synced <= 1'b0;
      end else if (resync) begin
        synced <= 1'b1;
      end

      // phase error before the sample point lengthens phase segment 1
      if (resync && !sampled) begin
        sample_quantum <= sample_quantum + lengthen;
        end_quantum <= end_quantum + lengthen;
      end else if (resync) begin
        end_quantum <= end_quantum - sjw;
      end
    end
  end

endmodule
