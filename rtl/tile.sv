// Tile top level
module tile
  import tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_axi_n,
  input  logic        axi_phase,
  input  logic        step_sync,
  input  logic [31:0] link_in,
  output logic [31:0] link_out,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [19:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [19:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                                 synchronized_reset;
  logic                                 cluster_reset;
  logic                                 core_reset;
  logic                                 axi_clk;
  logic                                 axi_reset;
  logic                                 run;
  logic [STEP_BITS-1:0]                 last_step;
  logic                                 issue_valid;
  logic [STEP_BITS-1:0]                 issue_step;
  logic                                 cycle_start;
  logic                                 busy;
  logic                                 select_load;
  logic                                 execute;
  logic [SCHEDULE_SRAMS-1:0][127:0]     schedule_rows;
  logic [CLUSTERS-1:0][PROCESSORS-1:0]  results;
  logic [CLUSTERS-1:0][LANES-1:0]       lanes;
  logic                                 request;
  logic                                 request_write;
  logic [19:2]                          request_address;
  logic [31:0]                          request_data;
  logic [3:0]                           request_strobe;
  logic                                 engine_idle;
  logic                                 engine_acknowledge;
  logic [1:0]                           engine_response;
  logic [31:0]                          engine_read_data;
  logic                                 register_access;
  logic [1:0]                           register_response;
  logic [31:0]                          register_read_data;
  logic                                 window_read;
  logic                                 window_write;
  logic [31:0]                          window_read_data;
  logic [13:0]                          load_addr;
  logic [31:0]                          load_wdata;
  logic [3:0]                           load_strobe;
  logic [CLUSTERS-1:0]                  load_write;
  logic [CLUSTERS-1:0]                  load_read;
  logic [CLUSTERS-1:0][31:0]            load_rdata;
  logic [CLUSTERS-1:0]                  load_done;
  logic [CLUSTERS-1:0]                  load_error;
  logic [3:0]                           scan_0_to_1;
  logic [3:0]                           scan_1_to_2;
  logic [3:0]                           scan_2_to_3;
  logic [CLUSTERS-1:0][3:0]             unused_spares;

  // Resets and the AXI clock
  reset_control u_reset_control (
    .clk                (clk),
    .reset_n            (rst_n),
    .synchronized_reset (synchronized_reset),
    .cluster_reset      (cluster_reset),
    .core_reset         (core_reset)
  );

  clock_divider u_clock_divider (
    .clk       (clk),
    .reset     (synchronized_reset),
    .axi_phase (axi_phase),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  reset_sync u_axi_reset_sync (
    .clk     (axi_clk),
    .reset_n (rst_axi_n),
    .reset   (axi_reset)
  );

  // Step issue, schedule and network
  sequencer u_sequencer (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .step_sync   (step_sync),
    .run         (run),
    .last_step   (last_step),
    .issue_valid (issue_valid),
    .issue_step  (issue_step),
    .cycle_start (cycle_start)
  );

  schedule_fetch u_schedule_fetch (
    .clk              (clk),
    .reset            (core_reset),
    .issue_valid      (issue_valid),
    .issue_step       (issue_step),
    .window_read      (window_read),
    .window_write     (window_write),
    .window_address   (load_addr),
    .window_data      (load_wdata),
    .window_strobe    (load_strobe),
    .window_read_data (window_read_data),
    .busy             (busy),
    .select_load      (select_load),
    .execute          (execute),
    .rows             (schedule_rows)
  );

  network u_network (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .select_load (select_load),
    .execute     (execute),
    .rows        (schedule_rows),
    .results     (results),
    .link_in     (link_in),
    .lanes       (lanes),
    .link_out    (link_out)
  );

  // Register and window access
  axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .reset              (axi_reset),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .engine_idle        (engine_idle),
    .engine_acknowledge (engine_acknowledge),
    .engine_response    (engine_response),
    .engine_read_data   (engine_read_data)
  );

  core_access u_core_access (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .idle               (engine_idle),
    .acknowledge        (engine_acknowledge),
    .response           (engine_response),
    .read_data          (engine_read_data),
    .register_access    (register_access),
    .register_response  (register_response),
    .register_read_data (register_read_data),
    .busy               (busy),
    .load_addr          (load_addr),
    .load_wdata         (load_wdata),
    .load_strobe        (load_strobe),
    .load_write         (load_write),
    .load_read          (load_read),
    .load_rdata         (load_rdata),
    .load_done          (load_done),
    .load_error         (load_error),
    .window_read        (window_read),
    .window_write       (window_write),
    .window_read_data   (window_read_data)
  );

  control_registers u_control_registers (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .access       (register_access),
    .write        (request_write),
    .offset       (request_address[7:2]),
    .write_data   (request_data),
    .write_strobe (request_strobe),
    .cycle_start  (cycle_start),
    .issuing      (issue_valid),
    .busy         (busy),
    .run          (run),
    .last_step    (last_step),
    .response     (register_response),
    .read_data    (register_read_data)
  );

  // Cluster 0, southwest
  cluster u_cluster_0 (
    .clk         (clk),
    .rst         (cluster_reset),
    .fetch_valid (issue_valid),
    .fetch_step  (issue_step),
    .lane_in     (lanes[0]),
    .result_out  (results[0]),
    .load_addr   (load_addr),
    .load_wdata  (load_wdata),
    .load_strobe (load_strobe),
    .load_write  (load_write[0]),
    .load_read   (load_read[0]),
    .load_rdata  (load_rdata[0]),
    .load_done   (load_done[0]),
    .load_error  (load_error[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_0_to_1),
    .spare_in    (4'b0000),
    .spare_out   (unused_spares[0])
  );

  // Cluster 1, southeast
  cluster u_cluster_1 (
    .clk         (clk),
    .rst         (cluster_reset),
    .fetch_valid (issue_valid),
    .fetch_step  (issue_step),
    .lane_in     (lanes[1]),
    .result_out  (results[1]),
    .load_addr   (load_addr),
    .load_wdata  (load_wdata),
    .load_strobe (load_strobe),
    .load_write  (load_write[1]),
    .load_read   (load_read[1]),
    .load_rdata  (load_rdata[1]),
    .load_done   (load_done[1]),
    .load_error  (load_error[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_0_to_1),
    .scan_out    (scan_1_to_2),
    .spare_in    (4'b0000),
    .spare_out   (unused_spares[1])
  );

  // Cluster 2, northwest
  cluster u_cluster_2 (
    .clk         (clk),
    .rst         (cluster_reset),
    .fetch_valid (issue_valid),
    .fetch_step  (issue_step),
    .lane_in     (lanes[2]),
    .result_out  (results[2]),
    .load_addr   (load_addr),
    .load_wdata  (load_wdata),
    .load_strobe (load_strobe),
    .load_write  (load_write[2]),
    .load_read   (load_read[2]),
    .load_rdata  (load_rdata[2]),
    .load_done   (load_done[2]),
    .load_error  (load_error[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_1_to_2),
    .scan_out    (scan_2_to_3),
    .spare_in    (4'b0000),
    .spare_out   (unused_spares[2])
  );

  // Cluster 3, northeast
  cluster u_cluster_3 (
    .clk         (clk),
    .rst         (cluster_reset),
    .fetch_valid (issue_valid),
    .fetch_step  (issue_step),
    .lane_in     (lanes[3]),
    .result_out  (results[3]),
    .load_addr   (load_addr),
    .load_wdata  (load_wdata),
    .load_strobe (load_strobe),
    .load_write  (load_write[3]),
    .load_read   (load_read[3]),
    .load_rdata  (load_rdata[3]),
    .load_done   (load_done[3]),
    .load_error  (load_error[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_2_to_3),
    .scan_out    (scan_out),
    .spare_in    (4'b0000),
    .spare_out   (unused_spares[3])
  );

endmodule
