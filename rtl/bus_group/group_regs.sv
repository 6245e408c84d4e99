module group_regs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register access from the configuration target
  input  logic                  reg_write,
  input  logic                  reg_read,
  input  logic [9:0]            reg_address,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_rdata_valid,

  // window registers, held in the classifier
  output logic                  window_write,
  input  logic [31:0]           window_rdata,

  // group control
  output logic                  group_enable,
  output logic [15:0]           age_limit,
  output logic [3:0][5:0]       page_quota,

  // can controllers
  output logic [3:0][7:0]       can_ctrl,
  output logic [3:0][31:0]      can_nbt,
  output logic [3:0][31:0]      can_dbt,
  output logic [3:0][31:0]      can_xbt,
  input  logic [3:0][7:0]       can_tec,
  input  logic [3:0][7:0]       can_rec,
  input  logic [3:0]            can_error_passive,
  input  logic [3:0]            can_bus_off,
  input  logic [3:0]            can_bus_error,

  // lin commanders
  output logic [1:0]            lin_enable,
  output logic [1:0]            lin_schedule_enable,
  output logic [1:0][15:0]      lin_slot_bits,
  output logic [1:0][19:0]      lin_bit_cycles,
  output logic [1:0][3:0][11:0] lin_schedule,

  // events, one pulse per frame or fragment
  input  logic [5:0]            event_tunnelled,
  input  logic [3:0]            event_reject,
  input  logic [5:0]            event_overflow,
  input  logic [5:0]            event_frame_error,
  input  logic [16:0]           event_down,

  output logic                  irq
);

  localparam int COUNTERS = 22;

  // address decode
  logic       region_group;
  logic       region_can;
  logic       region_lin;
  logic       region_counter;
  logic       region_window;
  logic [1:0] can_bus;
  logic [2:0] can_word;
  logic       lin_bus;
  logic [1:0] lin_word;

  always_comb begin
    region_group   = reg_address[9:6] == 4'b0000;
    region_can     = reg_address[9:5] == 5'b00010;
    region_lin     = reg_address[9:3] == 7'b0001100;
    region_counter = reg_address[9:6] == 4'b0010;
    region_window  = reg_address[9:8] == 2'b01;
    can_bus        = reg_address[4:3];
    can_word       = reg_address[2:0];
    lin_bus        = reg_address[2];
    lin_word       = reg_address[1:0];
  end

  assign window_write = reg_write && region_window;

  // write strobes
  logic group_write;
  logic status_write;
  logic irq_enable_write;
  logic age_limit_write;
  logic page_quota_write;

  always_comb begin
    group_write      = reg_write && region_group;
    status_write     = group_write && reg_address[5:0] == 6'd1;
    irq_enable_write = group_write && reg_address[5:0] == 6'd2;
    age_limit_write  = group_write && reg_address[5:0] == 6'd3;
    page_quota_write = group_write && reg_address[5:0] == 6'd4;
  end

  // group registers
  logic [13:0] irq_status;
  logic [13:0] irq_enable;
  logic [13:0] irq_set;
  logic        irq_enable_clk;
  logic        age_limit_clk;
  logic        page_quota_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable <= 1'b0;
    end else if (group_write && reg_address[5:0] == 6'd0) begin
      group_enable <= reg_wdata[0];
    end
  end

  clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (!rst_n || irq_enable_write),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= reg_wdata[13:0];
    end
  end

  clock_gate u_age_limit_gate (
    .clk         (clk),
    .enable      (!rst_n || age_limit_write),
    .test_enable (scan_en),
    .gated_clk   (age_limit_clk)
  );

  always_ff @(posedge age_limit_clk) begin
    if (!rst_n) begin
      age_limit <= 16'hFFFF;
    end else begin
      age_limit <= reg_wdata[15:0];
    end
  end

  clock_gate u_page_quota_gate (
    .clk         (clk),
    .enable      (!rst_n || page_quota_write),
    .test_enable (scan_en),
    .gated_clk   (page_quota_clk)
  );

  always_ff @(posedge page_quota_clk) begin
    if (!rst_n) begin
      page_quota <= {4{6'd8}};
    end else begin
      for (int n = 0; n < 4; n++) begin
        page_quota[n] <= reg_wdata[8*n +: 6];
      end
    end
  end

  // can registers, a gate for each word of each bus
  logic [3:0][7:0] can_ctrl_read;

  for (genvar n = 0; n < 4; n++) begin : g_can
    logic        selected;
    logic        ctrl_write;
    logic        nbt_write;
    logic        dbt_write;
    logic        xbt_write;
    logic        ctrl_clk;
    logic        nbt_clk;
    logic        dbt_clk;
    logic        xbt_clk;
    logic [6:0]  control;
    logic        restart;
    logic [31:0] nbt;
    logic [31:0] dbt;
    logic [31:0] xbt;

    always_comb begin
      selected   = reg_write && region_can && can_bus == 2'(n);
      ctrl_write = selected && can_word == 3'd0;
      nbt_write  = selected && can_word == 3'd1;
      dbt_write  = selected && can_word == 3'd2;
      xbt_write  = selected && can_word == 3'd3;
    end

    // restart is a one-cycle pulse to the controller
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart <= 1'b0;
      end else begin
        restart <= ctrl_write && reg_wdata[4];
      end
    end

    clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (!rst_n || ctrl_write),
      .test_enable (scan_en),
      .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
      if (!rst_n) begin
        control <= '0;
      end else begin
        control <= {reg_wdata[7:5], reg_wdata[3:0]};
      end
    end

    clock_gate u_nbt_gate (
      .clk         (clk),
      .enable      (!rst_n || nbt_write),
      .test_enable (scan_en),
      .gated_clk   (nbt_clk)
    );

    always_ff @(posedge nbt_clk) begin
      if (!rst_n) begin
        nbt <= '0;
      end else begin
        nbt <= reg_wdata;
      end
    end

    clock_gate u_dbt_gate (
      .clk         (clk),
      .enable      (!rst_n || dbt_write),
      .test_enable (scan_en),
      .gated_clk   (dbt_clk)
    );

    always_ff @(posedge dbt_clk) begin
      if (!rst_n) begin
        dbt <= '0;
      end else begin
        dbt <= reg_wdata;
      end
    end

    clock_gate u_xbt_gate (
      .clk         (clk),
      .enable      (!rst_n || xbt_write),
      .test_enable (scan_en),
      .gated_clk   (xbt_clk)
    );

    always_ff @(posedge xbt_clk) begin
      if (!rst_n) begin
        xbt <= '0;
      end else begin
        xbt <= reg_wdata;
      end
    end

    assign can_ctrl[n]      = {control[6:4], restart, control[3:0]};
    assign can_ctrl_read[n] = {control[6:4], 1'b0, control[3:0]};
    assign can_nbt[n]  = nbt;
    assign can_dbt[n]  = dbt;
    assign can_xbt[n]  = xbt;
  end

  // lin registers, 19.2 kbit/s out of reset
  for (genvar m = 0; m < 2; m++) begin : g_lin
    logic             selected;
    logic             ctrl_write;
    logic             baud_write;
    logic             schedule_a_write;
    logic             schedule_b_write;
    logic             ctrl_clk;
    logic             baud_clk;
    logic             schedule_a_clk;
    logic             schedule_b_clk;
    logic [17:0]      control;
    logic [19:0]      baud;
    logic [1:0][11:0] schedule_a;
    logic [1:0][11:0] schedule_b;

    always_comb begin
      selected         = reg_write && region_lin && lin_bus == 1'(m);
      ctrl_write       = selected && lin_word == 2'd0;
      baud_write       = selected && lin_word == 2'd1;
      schedule_a_write = selected && lin_word == 2'd2;
      schedule_b_write = selected && lin_word == 2'd3;
    end

    clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (!rst_n || ctrl_write),
      .test_enable (scan_en),
      .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
      if (!rst_n) begin
        control <= '0;
      end else begin
        control <= {reg_wdata[31:16], reg_wdata[1:0]};
      end
    end

    clock_gate u_baud_gate (
      .clk         (clk),
      .enable      (!rst_n || baud_write),
      .test_enable (scan_en),
      .gated_clk   (baud_clk)
    );

    always_ff @(posedge baud_clk) begin
      if (!rst_n) begin
        baud <= 20'd41961;
      end else begin
        baud <= reg_wdata[19:0];
      end
    end

    clock_gate u_schedule_a_gate (
      .clk         (clk),
      .enable      (!rst_n || schedule_a_write),
      .test_enable (scan_en),
      .gated_clk   (schedule_a_clk)
    );

    always_ff @(posedge schedule_a_clk) begin
      if (!rst_n) begin
        schedule_a <= '0;
      end else begin
        schedule_a[0] <= reg_wdata[11:0];
        schedule_a[1] <= reg_wdata[27:16];
      end
    end

    clock_gate u_schedule_b_gate (
      .clk         (clk),
      .enable      (!rst_n || schedule_b_write),
      .test_enable (scan_en),
      .gated_clk   (schedule_b_clk)
    );

    always_ff @(posedge schedule_b_clk) begin
      if (!rst_n) begin
        schedule_b <= '0;
      end else begin
        schedule_b[0] <= reg_wdata[11:0];
        schedule_b[1] <= reg_wdata[27:16];
      end
    end

    assign lin_enable[m]          = control[0];
    assign lin_schedule_enable[m] = control[1];
    assign lin_slot_bits[m]       = control[17:2];
    assign lin_bit_cycles[m]      = baud;
    assign lin_schedule[m]        = {schedule_b, schedule_a};
  end

  // interrupt sources
  logic [3:0] bus_off_before;
  logic [3:0] passive_before;

  always_comb begin
    irq_set[3:0]   = can_bus_off & ~bus_off_before;
    irq_set[7:4]   = can_error_passive & ~passive_before;
    irq_set[8]     = |event_overflow;
    irq_set[9]     = |event_frame_error[3:0];
    irq_set[10]    = |{event_down[15], event_down[12:1]};
    irq_set[12:11] = event_frame_error[5:4];
    irq_set[13]    = |can_bus_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_off_before <= '0;
      passive_before <= '0;
      irq            <= 1'b0;
    end else begin
      bus_off_before <= can_bus_off;
      passive_before <= can_error_passive;
      irq            <= |(irq_status & irq_enable);
    end
  end

  // status changes only on a write or a new event
  logic irq_status_clk;

  clock_gate u_irq_status_gate (
    .clk         (clk),
    .enable      (!rst_n || status_write || irq_set != '0),
    .test_enable (scan_en),
    .gated_clk   (irq_status_clk)
  );

  always_ff @(posedge irq_status_clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (status_write) begin
      irq_status <= (irq_status & ~reg_wdata[13:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  // counters: events, increments and sums each take a cycle
  logic [5:0]                tunnelled_held;
  logic [3:0]                reject_held;
  logic [5:0]                overflow_held;
  logic [5:0]                frame_error_held;
  logic [16:0]               down_held;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][2:0]  increment_next;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       saturated;

  function automatic logic [2:0] ones(input logic [5:0] bits);
    ones = '0;
    for (int i = 0; i < 6; i++) begin
      ones = ones + 3'(bits[i]);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tunnelled_held   <= '0;
      reject_held      <= '0;
      overflow_held    <= '0;
      frame_error_held <= '0;
      down_held        <= '0;
    end else begin
      tunnelled_held   <= event_tunnelled;
      reject_held      <= event_reject;
      overflow_held    <= event_overflow;
      frame_error_held <= event_frame_error;
      down_held        <= event_down;
    end
  end

  // the reassembler raises at most one of events 0 to 9 per cycle
  always_comb begin
    increment_next[0]  = ones(tunnelled_held);
    increment_next[1]  = ones({3'b0, down_held[16], down_held[14:13]});
    increment_next[2]  = ones({2'b0, reject_held});
    increment_next[3]  = ones(overflow_held);
    increment_next[4]  = ones(frame_error_held);
    increment_next[5]  = {2'b0, down_held[8]};
    increment_next[6]  = {2'b0, down_held[9]};
    increment_next[7]  = {2'b0, down_held[10]};
    increment_next[8]  = {2'b0, down_held[11]};
    increment_next[9]  = {2'b0, down_held[2]};
    increment_next[10] = {2'b0, down_held[1]};
    increment_next[11] = {2'b0, down_held[12]};
    increment_next[12] = {2'b0, down_held[6]};
    increment_next[13] = {2'b0, |down_held[9:0]};
    increment_next[14] = {2'b0, down_held[0]};
    increment_next[15] = {2'b0, down_held[3]};
    increment_next[16] = {2'b0, down_held[4]};
    increment_next[17] = {2'b0, down_held[5]};
    increment_next[18] = {2'b0, down_held[7]};
    increment_next[19] = {2'b0, down_held[15]};
    increment_next[20] = {2'b0, down_held[13]};
    increment_next[21] = ones({4'b0, down_held[16], down_held[14]});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= increment_next;
    end
  end

  // a carry out freezes the counter and makes it read as all ones, so no
  // saturation select sits behind the adder
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic        stopped;
    logic [32:0] sum;

    assign sum = {1'b0, count} + 33'(increment[i]);

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (!rst_n || (increment[i] != 3'd0 && !stopped)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count   <= '0;
        stopped <= 1'b0;
      end else begin
        count   <= sum[31:0];
        stopped <= sum[32];
      end
    end

    assign counter[i]   = count;
    assign saturated[i] = stopped;
  end

  // read, stage 1: within each region
  logic [31:0] group_word;
  logic [31:0] can_word_data;
  logic [31:0] lin_word_data;
  logic [31:0] counter_word;
  logic [3:0][11:0] lin_entries;

  always_comb begin
    case (reg_address[5:0])
      6'd0: group_word = {31'b0, group_enable};
      6'd1: group_word = {18'b0, irq_status};
      6'd2: group_word = {18'b0, irq_enable};
      6'd3: group_word = {16'b0, age_limit};
      6'd4: group_word = {2'b0, page_quota[3], 2'b0, page_quota[2], 2'b0, page_quota[1], 2'b0, page_quota[0]};
      default: group_word = '0;
    endcase

    case (can_word)
      3'd0: can_word_data = {24'b0, can_ctrl_read[can_bus]};
      3'd1: can_word_data = can_nbt[can_bus];
      3'd2: can_word_data = can_dbt[can_bus];
      3'd3: can_word_data = can_xbt[can_bus];
      3'd4: can_word_data = {14'b0, can_bus_off[can_bus], can_error_passive[can_bus], can_rec[can_bus], can_tec[can_bus]};
      default: can_word_data = '0;
    endcase

    lin_entries = lin_schedule[lin_bus];
    case (lin_word)
      2'd0: lin_word_data = {lin_slot_bits[lin_bus], 14'b0, lin_schedule_enable[lin_bus], lin_enable[lin_bus]};
      2'd1: lin_word_data = {12'b0, lin_bit_cycles[lin_bus]};
      2'd2: lin_word_data = {4'b0, lin_entries[1], 4'b0, lin_entries[0]};
      default: lin_word_data = {4'b0, lin_entries[3], 4'b0, lin_entries[2]};
    endcase

    counter_word = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (reg_address[5:0] == 6'(i)) begin
        counter_word = counter[i] | {32{saturated[i]}};
      end
    end
  end

  logic        read_stage;
  logic [2:0]  read_region;
  logic [31:0] local_word;

  localparam logic [2:0] READ_NONE   = 3'd0;
  localparam logic [2:0] READ_LOCAL  = 3'd1;
  localparam logic [2:0] READ_WINDOW = 3'd2;

  logic        read_clk;
  logic        rdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= reg_read;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || reg_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_region <= READ_NONE;
      local_word  <= '0;
    end else begin
      read_region <= region_window ? READ_WINDOW
                   : (region_group || region_can || region_lin || region_counter) ? READ_LOCAL
                   : READ_NONE;
      local_word  <= region_group ? group_word
                   : region_can ? can_word_data
                   : region_lin ? lin_word_data
                   : counter_word;
    end
  end

  // read, stage 2: region select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata_valid <= 1'b0;
    end else begin
      reg_rdata_valid <= read_stage;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (!rst_n || read_stage),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      case (read_region)
        READ_LOCAL:  reg_rdata <= local_word;
        READ_WINDOW: reg_rdata <= window_rdata;
        default:     reg_rdata <= '0;
      endcase
    end
  end

endmodule
