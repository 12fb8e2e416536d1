module oba
  import oba_pkg::*;
(
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_fe,
  input  logic                   clk_reg,
  input  logic                   scan_clk,
  input  logic                   rst_core_n,
  input  logic                   rst_fe_n,
  input  logic                   rst_reg_n,

  // front end
  input  logic                   fe_valid,
  input  logic [47:0]            fe_data,

  // result stream
  output logic [63:0]            res_tdata,
  output logic                   res_tvalid,
  output logic                   res_tlast,
  input  logic                   res_tready,

  // register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [1:0]             test_capture_sel,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan enable for the flops and clock gates that the flow adds. It is low whenever test_mode is low, so that a
  // static scan_en does nothing in functional operation.
  logic scan_enable;

  oba_scan_enable u_scan_enable (
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_enable (scan_enable)
  );

  // clock controllers
  logic core_clock;
  logic fe_clock;
  logic reg_clock;

  oba_clock_ctrl #(.SELECT(2'd1)) u_clock_core (
    .clk_func    (clk_core),
    .scan_clk    (scan_clk),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .capture_sel (test_capture_sel),
    .clk_out     (core_clock)
  );

  oba_clock_ctrl #(.SELECT(2'd2)) u_clock_fe (
    .clk_func    (clk_fe),
    .scan_clk    (scan_clk),
    .rst_n       (rst_fe_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .capture_sel (test_capture_sel),
    .clk_out     (fe_clock)
  );

  oba_clock_ctrl #(.SELECT(2'd3)) u_clock_reg (
    .clk_func    (clk_reg),
    .scan_clk    (scan_clk),
    .rst_n       (rst_reg_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .capture_sel (test_capture_sel),
    .clk_out     (reg_clock)
  );

  // reset synchronizers
  logic core_rst_n;
  logic fe_rst_n;
  logic reg_rst_n;

  oba_reset_sync u_reset_core (
    .clk         (core_clock),
    .rst_port_n  (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  oba_reset_sync u_reset_fe (
    .clk         (fe_clock),
    .rst_port_n  (rst_fe_n),
    .test_mode   (test_mode),
    .rst_n       (fe_rst_n)
  );

  oba_reset_sync u_reset_reg (
    .clk         (reg_clock),
    .rst_port_n  (rst_reg_n),
    .test_mode   (test_mode),
    .rst_n       (reg_rst_n)
  );

  // register port and configuration loads
  logic [FE_CONFIG_BITS-1:0]   fe_config_bits;
  logic [CORE_CONFIG_BITS-1:0] core_config_bits;
  logic                        fe_load_req;
  logic                        fe_load_ack;
  logic                        fe_reload;
  logic                        core_load_req;
  logic                        core_load_ack;
  logic                        core_reload;
  logic [REMOTE_ADDRESS_BITS-1:0] remote_address;
  logic                        remote_write;
  logic [63:0]                 remote_write_data;
  logic                        fe_remote_req;
  logic                        fe_remote_ack;
  logic [63:0]                 fe_remote_read_data;
  logic                        core_remote_req;
  logic                        core_remote_ack;
  logic [63:0]                 core_remote_read_data;

  oba_reg_port u_reg_port (
    .clk                   (reg_clock),
    .rst_n                 (reg_rst_n),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .fe_config             (fe_config_bits),
    .core_config           (core_config_bits),
    .fe_load_req           (fe_load_req),
    .fe_load_ack           (fe_load_ack),
    .fe_reload             (fe_reload),
    .core_load_req         (core_load_req),
    .core_load_ack         (core_load_ack),
    .core_reload           (core_reload),
    .remote_address        (remote_address),
    .remote_write          (remote_write),
    .remote_write_data     (remote_write_data),
    .fe_remote_req         (fe_remote_req),
    .fe_remote_ack         (fe_remote_ack),
    .fe_remote_read_data   (fe_remote_read_data),
    .core_remote_req       (core_remote_req),
    .core_remote_ack       (core_remote_ack),
    .core_remote_read_data (core_remote_read_data)
  );

  // clk_fe shadow
  logic [FE_CONFIG_BITS-1:0] fe_shadow_bits;
  fe_config_t                fe_config;
  logic                      fe_loaded;

  oba_config_load #(
    .WIDTH       (FE_CONFIG_BITS),
    .RESET_VALUE (FE_CONFIG_RESET)
  ) u_config_fe (
    .clk         (fe_clock),
    .rst_n       (fe_rst_n),
    .load_req    (fe_load_req),
    .load_data   (fe_config_bits),
    .load_ack    (fe_load_ack),
    .reload      (fe_reload),
    .shadow      (fe_shadow_bits),
    .loaded      (fe_loaded)
  );

  assign fe_config = fe_config_t'(fe_shadow_bits);

  // clk_core shadow
  logic [CORE_CONFIG_BITS-1:0] core_shadow_bits;
  core_config_t                core_config;
  logic                        core_loaded;

  oba_config_load #(
    .WIDTH       (CORE_CONFIG_BITS),
    .RESET_VALUE (CORE_CONFIG_RESET)
  ) u_config_core (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .load_req    (core_load_req),
    .load_data   (core_config_bits),
    .load_ack    (core_load_ack),
    .reload      (core_reload),
    .shadow      (core_shadow_bits),
    .loaded      (core_loaded)
  );

  assign core_config = core_config_t'(core_shadow_bits);

  // ingest
  logic        energy_write;
  logic [63:0] energy_write_data;
  logic        energy_full;
  logic        energy_write_flush;
  logic        window_write;
  logic [63:0] window_write_data;
  logic        window_full;
  logic        window_write_flush;
  logic [1:0]  bank_claim;
  logic [1:0]  bank_busy;
  logic [31:0] skipped_count;
  logic [31:0] captured_count;
  logic [31:0] lost_count;

  oba_ingest u_ingest (
    .clk            (fe_clock),
    .rst_n          (fe_rst_n),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .config_in      (fe_config),
    .energy_write   (energy_write),
    .energy_data    (energy_write_data),
    .energy_full    (energy_full),
    .energy_flush   (energy_write_flush),
    .window_write   (window_write),
    .window_data    (window_write_data),
    .window_full    (window_full),
    .window_flush   (window_write_flush),
    .bank_claim     (bank_claim),
    .bank_busy      (bank_busy),
    .skipped_count  (skipped_count),
    .captured_count (captured_count),
    .lost_count     (lost_count)
  );

  // two-clock FIFOs
  logic        energy_read_valid;
  logic [63:0] energy_read_data;
  logic        energy_read_ready;
  logic        energy_read_flush;
  logic        window_read_valid;
  logic [63:0] window_read_data;
  logic        window_read_ready;
  logic        window_read_flush;

  oba_cdc_fifo u_energy_fifo (
    .write_clk   (fe_clock),
    .write_rst_n (fe_rst_n),
    .write_valid (energy_write),
    .write_data  (energy_write_data),
    .write_full  (energy_full),
    .write_flush (energy_write_flush),
    .read_clk    (core_clock),
    .read_rst_n  (core_rst_n),
    .read_valid  (energy_read_valid),
    .read_data   (energy_read_data),
    .read_ready  (energy_read_ready),
    .read_flush  (energy_read_flush)
  );

  oba_cdc_fifo u_window_fifo (
    .write_clk   (fe_clock),
    .write_rst_n (fe_rst_n),
    .write_valid (window_write),
    .write_data  (window_write_data),
    .write_full  (window_full),
    .write_flush (window_write_flush),
    .read_clk    (core_clock),
    .read_rst_n  (core_rst_n),
    .read_valid  (window_read_valid),
    .read_data   (window_read_data),
    .read_ready  (window_read_ready),
    .read_flush  (window_read_flush)
  );

  // activity detector
  logic             occupancy_valid;
  logic [63:0]      occupancy_data;
  logic             occupancy_last;
  logic             occupancy_ready;
  logic             event_valid;
  occupancy_event_t event_data;
  logic [31:0]      dropped_count;

  oba_activity u_activity (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .config_in      (core_config),
    .record_valid   (energy_read_valid),
    .record_data    (energy_read_data),
    .record_ready   (energy_read_ready),
    .record_flush   (energy_read_flush),
    .stream_valid   (occupancy_valid),
    .stream_data    (occupancy_data),
    .stream_last    (occupancy_last),
    .stream_ready   (occupancy_ready),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .dropped_count  (dropped_count)
  );

  // frame store
  logic         bank_ready;
  bank_header_t bank_header;
  logic         bank_start;
  logic         bank_done;
  logic [2:0]   read_request;
  logic [2:0][9:0] read_address;
  logic [2:0]   read_grant;
  logic [2:0]   read_valid;
  logic [127:0] read_data;
  logic [31:0]  partial_count;
  logic [31:0]  orphaned_count;

  oba_frame_store u_frame_store (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .fifo_valid      (window_read_valid),
    .fifo_data       (window_read_data),
    .fifo_ready      (window_read_ready),
    .fifo_flush      (window_read_flush),
    .bank_claim      (bank_claim),
    .bank_busy       (bank_busy),
    .event_valid     (event_valid),
    .event_data      (event_data),
    .bank_ready      (bank_ready),
    .bank_header     (bank_header),
    .bank_start      (bank_start),
    .bank_done       (bank_done),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .partial_count   (partial_count),
    .orphaned_count  (orphaned_count)
  );

  // channel estimator
  logic           estimate_start;
  logic [5:0]     estimate_minislot;
  logic           estimate_done;
  minislot_info_t estimate_info;
  logic [1:0]     coef_request;
  logic [1:0][7:0] coef_address;
  logic [1:0]     coef_grant;
  logic [1:0]     coef_valid;
  logic [63:0]    coef_data;

  oba_estimator u_estimator (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .header         (bank_header),
    .start          (estimate_start),
    .minislot       (estimate_minislot),
    .done           (estimate_done),
    .info           (estimate_info),
    .read_request   (read_request[0]),
    .read_address   (read_address[0]),
    .read_grant     (read_grant[0]),
    .read_valid     (read_valid[0]),
    .read_data      (read_data),
    .coef_request   (coef_request),
    .coef_address   (coef_address),
    .coef_grant     (coef_grant),
    .coef_valid     (coef_valid),
    .coef_data      (coef_data)
  );

  // analysis: hypothesis engine, decision, MER, attribution
  logic        analysis_valid;
  logic [63:0] analysis_data;
  logic        analysis_last;
  logic        analysis_ready;
  logic        modem_request;
  logic        modem_write;
  logic        modem_clear;
  logic [5:0]  modem_index;
  logic [63:0] modem_write_data;
  logic        modem_done;
  logic [63:0] modem_read_data;
  logic [31:0] analysed_count;
  logic [31:0] burst_count;
  logic        window_sent;
  logic        burst_sent;

  oba_analysis u_analysis (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .config_in         (core_config),
    .bank_ready        (bank_ready),
    .bank_header       (bank_header),
    .bank_start        (bank_start),
    .bank_done         (bank_done),
    .estimate_start    (estimate_start),
    .estimate_minislot (estimate_minislot),
    .estimate_done     (estimate_done),
    .estimate_info     (estimate_info),
    .read_request      (read_request[2:1]),
    .read_address      (read_address[2:1]),
    .read_grant        (read_grant[2:1]),
    .read_valid        (read_valid[2:1]),
    .read_data         (read_data),
    .coef_request      (coef_request),
    .coef_address      (coef_address),
    .coef_grant        (coef_grant),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data),
    .stream_valid      (analysis_valid),
    .stream_data       (analysis_data),
    .stream_last       (analysis_last),
    .stream_ready      (analysis_ready),
    .modem_request     (modem_request),
    .modem_write       (modem_write),
    .modem_clear       (modem_clear),
    .modem_index       (modem_index),
    .modem_write_data  (modem_write_data),
    .modem_done        (modem_done),
    .modem_read_data   (modem_read_data),
    .window_sent       (window_sent),
    .burst_sent        (burst_sent),
    .analysed_count    (analysed_count),
    .burst_count       (burst_count)
  );

  // result stream
  oba_result_stream u_result_stream (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .occupancy_valid   (occupancy_valid),
    .occupancy_data    (occupancy_data),
    .occupancy_last    (occupancy_last),
    .occupancy_ready   (occupancy_ready),
    .analysis_valid    (analysis_valid),
    .analysis_data     (analysis_data),
    .analysis_last     (analysis_last),
    .analysis_ready    (analysis_ready),
    .res_tdata         (res_tdata),
    .res_tvalid        (res_tvalid),
    .res_tlast         (res_tlast),
    .res_tready        (res_tready),
    .window_sent       (window_sent),
    .burst_sent        (burst_sent)
  );

  // register access to clk_fe
  oba_fe_status u_fe_status (
    .clk               (fe_clock),
    .rst_n             (fe_rst_n),
    .remote_req        (fe_remote_req),
    .remote_address    (remote_address),
    .remote_ack        (fe_remote_ack),
    .remote_read_data  (fe_remote_read_data),
    .skipped_count     (skipped_count),
    .captured_count    (captured_count),
    .lost_count        (lost_count)
  );

  // register access to clk_core
  oba_core_status u_core_status (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .remote_req        (core_remote_req),
    .remote_address    (remote_address),
    .remote_write      (remote_write),
    .remote_write_data (remote_write_data),
    .remote_ack        (core_remote_ack),
    .remote_read_data  (core_remote_read_data),
    .dropped_count     (dropped_count),
    .partial_count     (partial_count),
    .orphaned_count    (orphaned_count),
    .analysed_count    (analysed_count),
    .burst_count       (burst_count),
    .modem_request     (modem_request),
    .modem_write       (modem_write),
    .modem_clear       (modem_clear),
    .modem_index       (modem_index),
    .modem_write_data  (modem_write_data),
    .modem_done        (modem_done),
    .modem_read_data   (modem_read_data)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
