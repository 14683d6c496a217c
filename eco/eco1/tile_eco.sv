// Tile cells of the mid-cycle stop
module tile_eco1 (
  input  logic        clk,
  input  logic        step_sync,
  input  logic        core_reset_n,
  input  logic        issue_valid_n,
  input  logic [7:0]  issue_step_n,
  input  logic [7:0]  last_step_n,
  input  logic        run_n,
  input  logic [4:1]  stage_valid_n,
  input  logic [7:0]  fetch_address_n,
  input  logic [1:0]  axi_state_n,
  input  logic [2:0]  access_state_n,
  input  logic        aborted_n,
  input  logic [19:2] request_address_n,
  input  logic        request_write_n,
  input  logic [1:0]  request_strobe_n,
  input  logic [8:0]  request_data_n,
  input  logic        run_next,
  input  logic [4:1]  stage_valid_next,
  input  logic        idle,
  input  logic [1:0]  response_next,
  input  logic [8:0]  read_data_next,
  input  logic [17:16] id_next,
  output logic        issue_next_eco,
  output logic        step_enable_eco,
  output logic [7:0]  issue_step_next_eco,
  output logic        run_next_eco,
  output logic [4:1]  stage_valid_next_eco,
  output logic        cycles_enable_eco,
  output logic        idle_eco,
  output logic [1:0]  response_next_eco,
  output logic [8:0]  read_data_next_eco,
  output logic [17:16] id_next_eco,
  output logic        cancel
);

  logic        reset;
  logic        issue_valid;
  logic [7:0]  issue_step;
  logic [7:0]  last_step;
  logic        run;
  logic        execute;
  logic [7:0]  fetch_address;
  logic        register_access;
  logic [7:2]  offset;
  logic        write;
  logic        final_step;
  logic        cycle_start;
  logic        advance;
  logic        resume;
  logic        mark;
  logic        stop;
  logic [4:1]  stop_marks;
  logic [7:0]  stop_step;
  logic        stopped;
  logic [4:3]  step_zero;
  logic [7:0]  breakpoint;
  logic        breakpoint_enable;
  logic        control_write;
  logic        breakpoint_hit;
  logic        status_read;
  logic        id_read;

  // Register values from the inverted scan flop outputs
  assign reset = ~core_reset_n;
  assign issue_valid = ~issue_valid_n;
  assign issue_step = ~issue_step_n;
  assign last_step = ~last_step_n;
  assign run = ~run_n;
  assign execute = ~stage_valid_n[4];
  assign fetch_address = ~fetch_address_n;
  assign offset = ~request_address_n[7:2];
  assign write = ~request_write_n;

  // Decode a register access as the access engine does
  assign register_access = (access_state_n == 3'b111) & (axi_state_n == 2'b10) & aborted_n & (request_address_n[19:8] == 12'hfff);
  assign control_write = register_access & write & ~request_strobe_n[0] & (offset == 6'h01);
  assign breakpoint_hit = register_access & (offset == 6'h05);
  assign status_read = register_access & ~write & (offset == 6'h03);
  assign id_read = register_access & ~write & (offset == 6'h00);

  // Mark the issued step at the breakpoint or after run is cleared
  assign final_step = issue_step >= last_step;
  assign mark = issue_valid & ~(|stop_marks) & ((breakpoint_enable & (issue_step == breakpoint)) | ~run);
  assign stop = stop_marks[4];
  assign cancel = stop_marks[4];

  always_ff @(posedge clk) begin
    if (reset)
      stop_marks <= '0;
    else
      stop_marks <= {stop_marks[3:1], mark};
  end

  always_ff @(posedge clk) begin
    if (reset)
      stop_step <= '0;
    else if (mark)
      stop_step <= issue_step;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stopped <= 1'b0;
    else if (stop)
      stopped <= 1'b1;
    else if (resume)
      stopped <= 1'b0;
  end

  // Stop issuing at the stop edge and hold the stopped step; resume after it
  assign resume = ~reset & stopped & step_sync & run;
  assign cycle_start = ~reset & ~stop & ~stopped & step_sync & run & (~issue_valid | final_step);
  assign advance = ~reset & ~stop & issue_valid & ~final_step;
  assign issue_next_eco = ~reset & (cycle_start | advance | resume);
  assign step_enable_eco = cycle_start | advance | resume | stop;
  assign issue_step_next_eco = stop ? stop_step : ((cycle_start | (resume & final_step)) ? 8'd0 : issue_step + 8'd1);

  // Clear run at the stop unless a write lands on the same edge
  assign run_next_eco = run_next & ~(stop & ~control_write);

  // Cancel the top's steps in flight
  assign stage_valid_next_eco = stage_valid_next & {4{~stop}};

  // Count emulated cycles at the execute edge of step 0
  always_ff @(posedge clk) begin
    step_zero <= {step_zero[3], fetch_address == 8'd0};
  end

  assign cycles_enable_eco = reset | (execute & step_zero[4]);

  // Refuse window accesses while stopped
  assign idle_eco = idle & ~stopped;

  // Breakpoint register
  always_ff @(posedge clk) begin
    if (reset) begin
      breakpoint <= '0;
      breakpoint_enable <= 1'b0;
    end else begin
      if (breakpoint_hit & write & ~request_strobe_n[0])
        breakpoint <= ~request_data_n[7:0];
      if (breakpoint_hit & write & ~request_strobe_n[1])
        breakpoint_enable <= ~request_data_n[8];
    end
  end

  // Read data and response of the new and changed fields
  assign response_next_eco = response_next & {2{~breakpoint_hit}};

  always_comb begin
    read_data_next_eco[7:0] = read_data_next[7:0] | ({8{breakpoint_hit}} & breakpoint);
    read_data_next_eco[8] = read_data_next[8] | (breakpoint_hit & breakpoint_enable);
    read_data_next_eco[2] = read_data_next[2] | (breakpoint_hit & breakpoint[2]) | (status_read & stopped);
  end

  // Read version 2 in the identity
  assign id_next_eco[16] = id_next[16] & ~id_read;
  assign id_next_eco[17] = id_next[17] | id_read;

endmodule
