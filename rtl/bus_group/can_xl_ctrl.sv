module can_xl_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        can_rx,
  output logic        can_tx,
  input  logic [7:0]  cfg_ctrl,
  input  logic [31:0] cfg_nbt,
  input  logic [31:0] cfg_dbt,
  input  logic [31:0] cfg_xbt,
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
  output logic [7:0]  tec,
  output logic [7:0]  rec,
  output logic        error_passive,
  output logic        event_rx_error,
  output logic        event_tx_error,
  output logic        event_arbitration_lost
);

  logic enable;
  logic rx;

  assign enable = cfg_ctrl[0];

  logic unused_control;

  assign unused_control = ^cfg_ctrl[7:5];

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_rx_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (can_rx),
    .q     (rx)
  );

  logic sample;
  logic boundary;
  logic data_phase;
  logic hard_sync_enable;
  logic resync_enable;
  logic switch_to_data;
  logic data_is_xl;
  logic switch_to_nominal;

  can_bit_timing u_timing (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .rx                (rx),
    .cfg_nbt           (cfg_nbt),
    .cfg_dbt           (cfg_dbt[23:0]),
    .cfg_xbt           (cfg_xbt[23:0]),
    .hard_sync_enable  (hard_sync_enable),
    .resync_enable     (resync_enable),
    .switch_to_data    (switch_to_data),
    .data_is_xl        (data_is_xl),
    .switch_to_nominal (switch_to_nominal),
    .sample            (sample),
    .boundary          (boundary),
    .data_phase        (data_phase)
  );

  logic       tdc_measure;
  logic       tdc_armed;
  logic [7:0] tdc_offset;
  logic       tdc_bit_start;
  logic       tdc_bit_value;
  logic       tdc_clear;
  logic       ssp_mismatch;

  can_tdc u_tdc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx            (rx),
    .measure_start (tdc_measure),
    .armed         (tdc_armed),
    .offset        (tdc_offset),
    .bit_start     (tdc_bit_start),
    .bit_value     (tdc_bit_value),
    .clear         (tdc_clear),
    .mismatch      (ssp_mismatch)
  );

  logic counters_clear;
  logic transmit_error;
  logic receive_error;
  logic receive_error_heavy;
  logic transmit_success;
  logic receive_success;
  logic passive;
  logic over_limit;

  can_error_counters u_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear               (counters_clear),
    .freeze              (cfg_ctrl[3]),
    .transmit_error      (transmit_error),
    .receive_error       (receive_error),
    .receive_error_heavy (receive_error_heavy),
    .transmit_success    (transmit_success),
    .receive_success     (receive_success),
    .tec                 (tec),
    .rec                 (rec),
    .passive             (passive),
    .over_limit          (over_limit)
  );

  assign error_passive = passive && !bus_off;

  can_frame_engine u_engine (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .enable                 (enable),
    .fd_enable              (cfg_ctrl[1]),
    .xl_enable              (cfg_ctrl[2]),
    .listen_only            (cfg_ctrl[3]),
    .restart                (cfg_ctrl[4]),
    .rx                     (rx),
    .sample                 (sample),
    .boundary               (boundary),
    .data_phase             (data_phase),
    .ssp_mismatch           (ssp_mismatch),
    .passive                (passive),
    .over_limit             (over_limit),
    .fd_ssp_offset          (cfg_dbt[31:24]),
    .xl_ssp_offset          (cfg_xbt[31:24]),
    .can_tx                 (can_tx),
    .hard_sync_enable       (hard_sync_enable),
    .resync_enable          (resync_enable),
    .switch_to_data         (switch_to_data),
    .data_is_xl             (data_is_xl),
    .switch_to_nominal      (switch_to_nominal),
    .tdc_measure            (tdc_measure),
    .tdc_armed              (tdc_armed),
    .tdc_offset             (tdc_offset),
    .tdc_bit_start          (tdc_bit_start),
    .tdc_bit_value          (tdc_bit_value),
    .tdc_clear              (tdc_clear),
    .counters_clear         (counters_clear),
    .transmit_error         (transmit_error),
    .receive_error          (receive_error),
    .receive_error_heavy    (receive_error_heavy),
    .transmit_success       (transmit_success),
    .receive_success        (receive_success),
    .rx_start               (rx_start),
    .rx_format              (rx_format),
    .rx_id                  (rx_id),
    .rx_ide                 (rx_ide),
    .rx_rtr                 (rx_rtr),
    .rx_brs                 (rx_brs),
    .rx_esi                 (rx_esi),
    .rx_sdt                 (rx_sdt),
    .rx_vcid                (rx_vcid),
    .rx_sec                 (rx_sec),
    .rx_af                  (rx_af),
    .rx_length              (rx_length),
    .rx_byte_valid          (rx_byte_valid),
    .rx_byte                (rx_byte),
    .rx_frame_ok            (rx_frame_ok),
    .rx_frame_error         (rx_frame_error),
    .tx_request             (tx_request),
    .tx_format              (tx_format),
    .tx_id                  (tx_id),
    .tx_ide                 (tx_ide),
    .tx_rtr                 (tx_rtr),
    .tx_brs                 (tx_brs),
    .tx_esi                 (tx_esi),
    .tx_sdt                 (tx_sdt),
    .tx_vcid                (tx_vcid),
    .tx_sec                 (tx_sec),
    .tx_af                  (tx_af),
    .tx_length              (tx_length),
    .tx_word_request        (tx_word_request),
    .tx_word_index          (tx_word_index),
    .tx_word_valid          (tx_word_valid),
    .tx_word                (tx_word),
    .tx_done                (tx_done),
    .bus_off                (bus_off),
    .event_rx_error         (event_rx_error),
    .event_tx_error         (event_tx_error),
    .event_arbitration_lost (event_arbitration_lost)
  );

endmodule
