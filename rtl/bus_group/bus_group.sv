module bus_group #(
  parameter int WINDOWS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // up-link
  output logic [31:0] up_data,
  output logic        up_last,
  output logic        up_valid,
  input  logic        up_ready,

  // down-link
  input  logic [31:0] dn_data,
  input  logic        dn_last,
  input  logic        dn_valid,
  output logic        dn_ready,

  // configuration
  input  logic        cfg_req_valid,
  input  logic        cfg_req_first,
  input  logic [15:0] cfg_req_data,
  output logic        cfg_req_ready,
  output logic        cfg_rsp_valid,
  output logic [15:0] cfg_rsp_data,
  output logic        irq,

  // buses
  output logic [3:0]  can_tx,
  input  logic [3:0]  can_rx,
  output logic [1:0]  lin_tx,
  input  logic [1:0]  lin_rx,

  // test, chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

  // configuration target and registers
  logic        reg_write;
  logic        reg_read;
  logic [9:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_rdata_valid;
  logic        window_write;
  logic [31:0] window_rdata;

  cfg_target u_cfg_target (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_first   (cfg_req_first),
    .cfg_req_data    (cfg_req_data),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_data    (cfg_rsp_data),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_rdata_valid (reg_rdata_valid)
  );

  logic                  group_enable;
  logic [15:0]           age_limit;
  logic [3:0][5:0]       page_quota;
  logic [3:0][7:0]       can_ctrl;
  logic [3:0][31:0]      can_nbt;
  logic [3:0][31:0]      can_dbt;
  logic [3:0][31:0]      can_xbt;
  logic [3:0][7:0]       can_tec;
  logic [3:0][7:0]       can_rec;
  logic [3:0]            can_error_passive;
  logic [3:0]            can_bus_off;
  logic [3:0]            can_rx_error;
  logic [3:0]            can_tx_error;
  logic [1:0]            lin_enable;
  logic [1:0]            lin_schedule_enable;
  logic [1:0][15:0]      lin_slot_bits;
  logic [1:0][19:0]      lin_bit_cycles;
  logic [1:0][3:0][11:0] lin_schedule;

  logic [5:0]  event_tunnelled;
  logic [3:0]  event_reject;
  logic [5:0]  event_overflow;
  logic [5:0]  event_frame_error;
  logic [16:0] event_down;

  group_regs u_group_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_address         (reg_address),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_rdata_valid     (reg_rdata_valid),
    .window_write        (window_write),
    .window_rdata        (window_rdata),
    .group_enable        (group_enable),
    .age_limit           (age_limit),
    .page_quota          (page_quota),
    .can_ctrl            (can_ctrl),
    .can_nbt             (can_nbt),
    .can_dbt             (can_dbt),
    .can_xbt             (can_xbt),
    .can_tec             (can_tec),
    .can_rec             (can_rec),
    .can_error_passive   (can_error_passive),
    .can_bus_off         (can_bus_off),
    .can_bus_error       (can_rx_error | can_tx_error),
    .lin_enable          (lin_enable),
    .lin_schedule_enable (lin_schedule_enable),
    .lin_slot_bits       (lin_slot_bits),
    .lin_bit_cycles      (lin_bit_cycles),
    .lin_schedule        (lin_schedule),
    .event_tunnelled     (event_tunnelled),
    .event_reject        (event_reject),
    .event_overflow      (event_overflow),
    .event_frame_error   (event_frame_error),
    .event_down          (event_down),
    .irq                 (irq)
  );

  // can controllers
  logic [3:0]       can_rx_start;
  logic [3:0][1:0]  can_rx_format;
  logic [3:0][28:0] can_rx_id;
  logic [3:0]       can_rx_ide;
  logic [3:0]       can_rx_rtr;
  logic [3:0]       can_rx_brs;
  logic [3:0]       can_rx_esi;
  logic [3:0][7:0]  can_rx_sdt;
  logic [3:0][7:0]  can_rx_vcid;
  logic [3:0]       can_rx_sec;
  logic [3:0][31:0] can_rx_af;
  logic [3:0][11:0] can_rx_length;
  logic [3:0]       can_rx_byte_valid;
  logic [3:0][7:0]  can_rx_byte;
  logic [3:0]       can_rx_frame_ok;
  logic [3:0]       can_rx_frame_error;

  logic [3:0]       can_tx_request;
  logic [3:0][1:0]  can_tx_format;
  logic [3:0][28:0] can_tx_id;
  logic [3:0]       can_tx_ide;
  logic [3:0]       can_tx_rtr;
  logic [3:0]       can_tx_brs;
  logic [3:0]       can_tx_esi;
  logic [3:0][7:0]  can_tx_sdt;
  logic [3:0][7:0]  can_tx_vcid;
  logic [3:0]       can_tx_sec;
  logic [3:0][31:0] can_tx_af;
  logic [3:0][11:0] can_tx_length;
  logic [3:0]       can_tx_word_request;
  logic [3:0][8:0]  can_tx_word_index;
  logic [3:0]       can_tx_word_valid;
  logic [31:0]      can_tx_word;
  logic [3:0]       can_tx_done;

  for (genvar n = 0; n < 4; n++) begin : g_can
    can_xl_ctrl u_can (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .can_rx                 (can_rx[n]),
      .can_tx                 (can_tx[n]),
      .cfg_ctrl               (can_ctrl[n]),
      .cfg_nbt                (can_nbt[n]),
      .cfg_dbt                (can_dbt[n]),
      .cfg_xbt                (can_xbt[n]),
      .rx_start               (can_rx_start[n]),
      .rx_format              (can_rx_format[n]),
      .rx_id                  (can_rx_id[n]),
      .rx_ide                 (can_rx_ide[n]),
      .rx_rtr                 (can_rx_rtr[n]),
      .rx_brs                 (can_rx_brs[n]),
      .rx_esi                 (can_rx_esi[n]),
      .rx_sdt                 (can_rx_sdt[n]),
      .rx_vcid                (can_rx_vcid[n]),
      .rx_sec                 (can_rx_sec[n]),
      .rx_af                  (can_rx_af[n]),
      .rx_length              (can_rx_length[n]),
      .rx_byte_valid          (can_rx_byte_valid[n]),
      .rx_byte                (can_rx_byte[n]),
      .rx_frame_ok            (can_rx_frame_ok[n]),
      .rx_frame_error         (can_rx_frame_error[n]),
      .tx_request             (can_tx_request[n]),
      .tx_format              (can_tx_format[n]),
      .tx_id                  (can_tx_id[n]),
      .tx_ide                 (can_tx_ide[n]),
      .tx_rtr                 (can_tx_rtr[n]),
      .tx_brs                 (can_tx_brs[n]),
      .tx_esi                 (can_tx_esi[n]),
      .tx_sdt                 (can_tx_sdt[n]),
      .tx_vcid                (can_tx_vcid[n]),
      .tx_sec                 (can_tx_sec[n]),
      .tx_af                  (can_tx_af[n]),
      .tx_length              (can_tx_length[n]),
      .tx_word_request        (can_tx_word_request[n]),
      .tx_word_index          (can_tx_word_index[n]),
      .tx_word_valid          (can_tx_word_valid[n]),
      .tx_word                (can_tx_word),
      .tx_done                (can_tx_done[n]),
      .bus_off                (can_bus_off[n]),
      .tec                    (can_tec[n]),
      .rec                    (can_rec[n]),
      .error_passive          (can_error_passive[n]),
      .event_rx_error         (can_rx_error[n]),
      .event_tx_error         (can_tx_error[n]),
      /* verilator lint_off PINCONNECTEMPTY */
      .event_arbitration_lost ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // lin commanders
  logic [1:0]       lin_rx_start;
  logic [1:0][5:0]  lin_rx_id;
  logic [1:0]       lin_rx_enhanced;
  logic [1:0][3:0]  lin_rx_length;
  logic [1:0]       lin_rx_byte_valid;
  logic [1:0][7:0]  lin_rx_byte;
  logic [1:0]       lin_rx_frame_ok;
  logic [1:0]       lin_rx_frame_error;

  logic [1:0]       lin_tx_request;
  logic [1:0][5:0]  lin_tx_id;
  logic [1:0]       lin_tx_enhanced;
  logic [1:0][3:0]  lin_tx_length;
  logic [1:0][63:0] lin_tx_data;
  logic [1:0]       lin_tx_done;

  for (genvar m = 0; m < 2; m++) begin : g_lin
    lin_commander u_lin (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .lin_rx          (lin_rx[m]),
      .lin_tx          (lin_tx[m]),
      .enable          (lin_enable[m]),
      .schedule_enable (lin_schedule_enable[m]),
      .bit_cycles      (lin_bit_cycles[m]),
      .slot_bits       (lin_slot_bits[m]),
      .schedule        (lin_schedule[m]),
      .rx_start        (lin_rx_start[m]),
      .rx_id           (lin_rx_id[m]),
      .rx_enhanced     (lin_rx_enhanced[m]),
      .rx_length       (lin_rx_length[m]),
      .rx_byte_valid   (lin_rx_byte_valid[m]),
      .rx_byte         (lin_rx_byte[m]),
      .rx_frame_ok     (lin_rx_frame_ok[m]),
      .rx_frame_error  (lin_rx_frame_error[m]),
      .tx_request      (lin_tx_request[m]),
      .tx_id           (lin_tx_id[m]),
      .tx_enhanced     (lin_tx_enhanced[m]),
      .tx_length       (lin_tx_length[m]),
      .tx_data         (lin_tx_data[m]),
      .tx_done         (lin_tx_done[m])
    );
  end

  // acceptance
  logic [3:0] class_valid;
  logic [3:0] class_accept;

  classifier #(
    .WINDOWS (WINDOWS)
  ) u_classifier (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (group_enable),
    .reg_write        (window_write),
    .reg_address      (reg_address[7:0]),
    .reg_wdata        (reg_wdata[28:0]),
    .reg_read_address (reg_address[7:0]),
    .reg_rdata        (window_rdata),
    .rx_start         (can_rx_start),
    .rx_format        (can_rx_format),
    .rx_id            (can_rx_id),
    .rx_ide           (can_rx_ide),
    .rx_sdt           (can_rx_sdt),
    .rx_vcid          (can_rx_vcid),
    .result_valid     (class_valid),
    .result_accept    (class_accept)
  );

  // segmentation and up-link
  logic [5:0]       fragment_valid;
  logic [5:0][31:0] fragment_header;
  logic [5:0][63:0] fragment_fields;
  logic [5:0][63:0] fragment_payload;
  logic [5:0]       fragment_in_registers;
  logic [3:0]       fragment_buffer;
  logic [5:0]       fragment_taken;
  logic [5:0]       fragment_done;
  logic             seg_read;
  logic [7:0]       seg_read_address;
  logic             seg_ce;
  logic             seg_we;
  logic [7:0]       seg_address;
  logic [63:0]      seg_wdata;
  logic [63:0]      seg_rdata;

  segmenter u_segmenter (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .can_rx_start          (can_rx_start),
    .can_rx_format         (can_rx_format),
    .can_rx_id             (can_rx_id),
    .can_rx_ide            (can_rx_ide),
    .can_rx_rtr            (can_rx_rtr),
    .can_rx_brs            (can_rx_brs),
    .can_rx_esi            (can_rx_esi),
    .can_rx_sdt            (can_rx_sdt),
    .can_rx_vcid           (can_rx_vcid),
    .can_rx_sec            (can_rx_sec),
    .can_rx_af             (can_rx_af),
    .can_rx_length         (can_rx_length),
    .can_rx_byte_valid     (can_rx_byte_valid),
    .can_rx_byte           (can_rx_byte),
    .can_rx_frame_ok       (can_rx_frame_ok),
    .can_rx_frame_error    (can_rx_frame_error),
    .class_valid           (class_valid),
    .class_accept          (class_accept),
    .lin_rx_start          (lin_rx_start),
    .lin_rx_id             (lin_rx_id),
    .lin_rx_enhanced       (lin_rx_enhanced),
    .lin_rx_length         (lin_rx_length),
    .lin_rx_byte_valid     (lin_rx_byte_valid),
    .lin_rx_byte           (lin_rx_byte),
    .lin_rx_frame_ok       (lin_rx_frame_ok),
    .lin_rx_frame_error    (lin_rx_frame_error),
    .fragment_valid        (fragment_valid),
    .fragment_header       (fragment_header),
    .fragment_fields       (fragment_fields),
    .fragment_payload      (fragment_payload),
    .fragment_in_registers (fragment_in_registers),
    .fragment_buffer       (fragment_buffer),
    .fragment_taken        (fragment_taken),
    .fragment_done         (fragment_done),
    .port_read             (seg_read),
    .port_read_address     (seg_read_address),
    .ram_ce                (seg_ce),
    .ram_we                (seg_we),
    .ram_address           (seg_address),
    .ram_wdata             (seg_wdata),
    .event_tunnelled       (event_tunnelled),
    .event_reject          (event_reject),
    .event_overflow        (event_overflow),
    .event_frame_error     (event_frame_error)
  );

  sram_256x64 u_seg_ram (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (seg_ce),
    .we    (seg_we),
    .addr  (seg_address),
    .wdata (seg_wdata),
    .rdata (seg_rdata)
  );

  up_link_port u_up_link_port (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .fragment_valid        (fragment_valid),
    .fragment_header       (fragment_header),
    .fragment_fields       (fragment_fields),
    .fragment_payload      (fragment_payload),
    .fragment_in_registers (fragment_in_registers),
    .fragment_buffer       (fragment_buffer),
    .fragment_taken        (fragment_taken),
    .fragment_done         (fragment_done),
    .ram_read              (seg_read),
    .ram_read_address      (seg_read_address),
    .ram_rdata             (seg_rdata),
    .up_data               (up_data),
    .up_last               (up_last),
    .up_valid              (up_valid),
    .up_ready              (up_ready)
  );

  // down-link and reassembly
  logic [31:0] down_data;
  logic        down_last;
  logic        down_valid;
  logic        down_ready;

  down_link_port u_down_link_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .dn_data   (dn_data),
    .dn_last   (dn_last),
    .dn_valid  (dn_valid),
    .dn_ready  (dn_ready),
    .out_data  (down_data),
    .out_last  (down_last),
    .out_valid (down_valid),
    .out_ready (down_ready)
  );

  // the reassembler holds u_ctx_ram, u_pay_ram0 and u_pay_ram1, and answers one
  // word request at a time on a word bus shared by the controllers
  reassembler u_reassembler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_data             (down_data),
    .in_last             (down_last),
    .in_valid            (down_valid),
    .in_ready            (down_ready),
    .age_limit           (age_limit),
    .page_quota          (page_quota),
    .can_tx_request      (can_tx_request),
    .can_tx_format       (can_tx_format),
    .can_tx_id           (can_tx_id),
    .can_tx_ide          (can_tx_ide),
    .can_tx_rtr          (can_tx_rtr),
    .can_tx_brs          (can_tx_brs),
    .can_tx_esi          (can_tx_esi),
    .can_tx_sdt          (can_tx_sdt),
    .can_tx_vcid         (can_tx_vcid),
    .can_tx_sec          (can_tx_sec),
    .can_tx_af           (can_tx_af),
    .can_tx_length       (can_tx_length),
    .can_tx_word_request (can_tx_word_request),
    .can_tx_word_index   (can_tx_word_index),
    .can_tx_word_valid   (can_tx_word_valid),
    .can_tx_word         (can_tx_word),
    .can_tx_done         (can_tx_done),
    .can_bus_off         (can_bus_off),
    .lin_tx_request      (lin_tx_request),
    .lin_tx_id           (lin_tx_id),
    .lin_tx_enhanced     (lin_tx_enhanced),
    .lin_tx_length       (lin_tx_length),
    .lin_tx_data         (lin_tx_data),
    .lin_tx_done         (lin_tx_done),
    .event_pulse         (event_down)
  );

endmodule
