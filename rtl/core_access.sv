// Core access engine
module core_access
  import tile_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         request,
  input  logic                         request_write,
  input  logic [19:2]                  request_address,
  input  logic [31:0]                  request_data,
  input  logic [3:0]                   request_strobe,
  output logic                         idle,
  output logic                         acknowledge,
  output logic [1:0]                   response,
  output logic [31:0]                  read_data,
  output logic                         register_access,
  input  logic [1:0]                   register_response,
  input  logic [31:0]                  register_read_data,
  input  logic                         busy,
  output logic [13:0]                  load_addr,
  output logic [31:0]                  load_wdata,
  output logic [3:0]                   load_strobe,
  output logic [CLUSTERS-1:0]          load_write,
  output logic [CLUSTERS-1:0]          load_read,
  input  logic [CLUSTERS-1:0][31:0]    load_rdata,
  input  logic [CLUSTERS-1:0]          load_done,
  input  logic [CLUSTERS-1:0]          load_error,
  output logic                         window_read,
  output logic                         window_write,
  input  logic [31:0]                  window_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    CLUSTER_WAIT,
    SCHEDULE_READ,
    SCHEDULE_WRITE,
    SCHEDULE_CAPTURE,
    RESPOND
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        aborted;
  logic        register_hit;
  logic        schedule_hit;
  logic        instruction_hit;
  logic        no_strobe;
  logic        launch;
  logic        finish;
  logic [1:0]  finish_response;
  logic [31:0] finish_data;
  logic        access_write;
  logic [1:0]  target_cluster;
  logic        command_clk;
  logic        response_clk;

  // Decode the address map
  assign register_hit = request_address[19:8] == '0;
  assign schedule_hit = (request_address[19:16] == 4'h1) & (request_address[15:12] < 4'(SCHEDULE_SRAMS));
  assign instruction_hit = (request_address[19:18] == 2'b01) & (request_address[15:12] < 4'(INSTRUCTION_SRAMS));
  assign no_strobe = request_write & (request_strobe == 4'b0000);

  assign idle = state == IDLE;
  assign acknowledge = state == RESPOND;
  assign register_access = (state == IDLE) & request & ~aborted & register_hit;
  assign window_read = state == SCHEDULE_READ;
  assign window_write = state == SCHEDULE_WRITE;

  // Choose the next step of the access
  always_comb begin
    next_state = state;
    launch = 1'b0;
    finish = 1'b0;
    finish_response = OKAY;
    finish_data = '0;
    case (state)
      IDLE: begin
        if (request && aborted) begin
          finish = 1'b1;
          finish_response = SLVERR;
        end else if (request && register_hit) begin
          finish = 1'b1;
          finish_response = register_response;
          finish_data = register_read_data;
        end else if (request && !(schedule_hit || instruction_hit)) begin
          finish = 1'b1;
          finish_response = DECERR;
        end else if (request && no_strobe) begin
          finish = 1'b1;
        end else if (request && busy) begin
          finish = 1'b1;
          finish_response = SLVERR;
        end else if (request) begin
          launch = 1'b1;
          next_state = instruction_hit ? CLUSTER_WAIT : SCHEDULE_READ;
        end
      end
      CLUSTER_WAIT: begin
        if (load_done[target_cluster]) begin
          finish = 1'b1;
          finish_response = load_error[target_cluster] ? SLVERR : OKAY;
          finish_data = (load_error[target_cluster] || access_write) ? '0 : load_rdata[target_cluster];
        end
      end
      SCHEDULE_READ: begin
        if (busy) begin
          finish = 1'b1;
          finish_response = SLVERR;
        end else begin
          next_state = access_write ? SCHEDULE_WRITE : SCHEDULE_CAPTURE;
        end
      end
      SCHEDULE_WRITE: begin
        finish = 1'b1;
        finish_response = busy ? SLVERR : OKAY;
      end
      SCHEDULE_CAPTURE: begin
        finish = 1'b1;
        finish_data = window_read_data;
      end
      RESPOND: begin
        if (!request)
          next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
    if (finish)
      next_state = RESPOND;
  end

  // Advance the engine
  always_ff @(posedge clk) begin
    if (reset)
      state <= IDLE;
    else
      state <= next_state;
  end

  // Fail a request that was already waiting when the core left reset.
  // The AXI slave can miss a short core reset, so the engine answers it.
  always_ff @(posedge clk) begin
    if (reset)
      aborted <= 1'b1;
    else if (!request)
      aborted <= 1'b0;
  end

  // Hold the window command for the SRAM that serves it
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    load_addr <= {request_address[15:12], request_address[11:4], request_address[3:2]};
    load_wdata <= request_data;
    load_strobe <= request_strobe;
    access_write <= request_write;
    target_cluster <= request_address[17:16];
  end

  // Pulse the addressed cluster for one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      load_write <= '0;
      load_read <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        load_write[c] <= launch & instruction_hit & request_write & (request_address[17:16] == 2'(c));
        load_read[c] <= launch & instruction_hit & ~request_write & (request_address[17:16] == 2'(c));
      end
    end
  end

  // Keep the answer until the slave takes it
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= finish_response;
    read_data <= finish_data;
  end

endmodule
