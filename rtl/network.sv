// Network
module network
  import tile_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  select_load,
  input  logic                                  execute,
  input  logic [SCHEDULE_SRAMS-1:0][127:0]      rows,
  input  logic [CLUSTERS-1:0][PROCESSORS-1:0]   results,
  input  logic [LINK_WIDTH-1:0]                 link_in,
  output logic [CLUSTERS-1:0][LANES-1:0]        lanes,
  output logic [LINK_WIDTH-1:0]                 link_out
);

  localparam int LANE_OUTPUTS = CLUSTERS * LANES;
  localparam int OUTPUTS = LANE_OUTPUTS + LINK_WIDTH;
  localparam int LINK_SOURCE = CLUSTERS;

  logic [OUTPUTS-1:0][SELECT_BITS-1:0]  codes;
  logic [OUTPUTS-1:0][CLUSTERS:0]       source;
  logic [OUTPUTS-1:0][CLUSTERS:0]       select_source;
  logic [OUTPUTS-1:0][4:0]              select_index;
  logic [OUTPUTS-1:0]                   selected;
  logic [CLUSTERS-1:0][31:0]            result_table;
  logic [LINK_WIDTH-1:0]                inbound;
  logic                                 select_clk;
  logic                                 step_clk;

  // Gather the selects of one schedule row
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int l = 0; l < LANES; l++)
        codes[c*LANES + l] = rows[c][8*l +: 8];
      for (int i = 0; i < 4; i++)
        codes[LANE_OUTPUTS + 4*c + i] = rows[c][96 + 8*i +: 8];
    end
    for (int i = 0; i < 16; i++)
      codes[LANE_OUTPUTS + 16 + i] = rows[4][8*i +: 8];
  end

  // Split each code into a source group and an index
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int c = 0; c < CLUSTERS; c++)
        source[o][c] = !codes[o][7] && codes[o][6:5] == 2'(c) && codes[o][4:0] < 5'(PROCESSORS);
      source[o][LINK_SOURCE] = codes[o][7:5] == 3'b100;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_source <= source;
    for (int o = 0; o < OUTPUTS; o++)
      select_index[o] <= codes[o][4:0];
  end

  // Widen each cluster's results to the index range
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++)
      result_table[c] = 32'(results[c]);
  end

  // Pick one source in each group on an index registered a cycle early, then
  // the group by its decoded select, because the cluster results arrive late
  // after crossing the tile
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic [CLUSTERS:0] picked;

    for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
      assign picked[c] = result_table[c][select_index[o]];
    end

    assign picked[LINK_SOURCE] = inbound[select_index[o]];
    assign selected[o] = |(select_source[o] & picked);
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (execute | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Load the step-path registers at execute edges only
  always_ff @(posedge step_clk) begin
    if (reset) begin
      lanes <= '0;
      link_out <= '0;
      inbound <= '0;
    end else begin
      lanes <= selected[LANE_OUTPUTS-1:0];
      link_out <= selected[OUTPUTS-1:LANE_OUTPUTS];
      inbound <= link_in;
    end
  end

endmodule
