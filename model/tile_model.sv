// Tile reference model
package tile_model_pkg;

  import tile_pkg::*;

  localparam int ROWS = 256;
  localparam int ROW_BYTES = 16;

  // AXI responses
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  // Register offsets
  localparam bit [7:0] ID_OFFSET = 8'h00;
  localparam bit [7:0] CONTROL_OFFSET = 8'h04;
  localparam bit [7:0] LAST_STEP_OFFSET = 8'h08;
  localparam bit [7:0] STATUS_OFFSET = 8'h0C;
  localparam bit [7:0] CYCLES_OFFSET = 8'h10;

  localparam bit [31:0] ID_VALUE = {8'd0, 8'd1, 8'(CLUSTERS), 8'(PROCESSORS)};

  typedef enum int {REGION_REGISTER, REGION_SCHEDULE, REGION_INSTRUCTION, REGION_UNMAPPED} region_e;

  typedef struct {
    region_e region;
    int cluster;
    int sram;
    int row;
    int word;
    bit [7:0] offset;
  } location_t;

  typedef struct {
    longint land_edge;
    bit [7:0] offset;
    bit [31:0] data;
    bit [3:0] strobe;
  } control_write_t;

  // Decode a byte address
  function automatic location_t decode(bit [19:0] address);
    location_t location;
    location.region = REGION_UNMAPPED;
    location.cluster = 0;
    location.sram = int'(address[15:12]);
    location.row = int'(address[11:4]);
    location.word = int'(address[3:2]);
    location.offset = {address[7:2], 2'b00};
    if (address[19:8] == 12'h000) begin
      if (location.offset <= CYCLES_OFFSET)
        location.region = REGION_REGISTER;
    end else if (address[19:16] == 4'h1) begin
      if (location.sram < SCHEDULE_SRAMS)
        location.region = REGION_SCHEDULE;
    end else if (address[19:16] >= 4'h4 && address[19:16] < 4'(4 + CLUSTERS)) begin
      location.cluster = int'(address[19:16]) - 4;
      if (location.sram < INSTRUCTION_SRAMS)
        location.region = REGION_INSTRUCTION;
    end
    return location;
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    return merged;
  endfunction

  // SRAM contents with a known flag per byte
  class tile_memory;

    bit [127:0] instruction [CLUSTERS][INSTRUCTION_SRAMS][ROWS];
    bit [ROW_BYTES-1:0] instruction_known [CLUSTERS][INSTRUCTION_SRAMS][ROWS];
    bit [127:0] schedule [SCHEDULE_SRAMS][ROWS];
    bit [ROW_BYTES-1:0] schedule_known [SCHEDULE_SRAMS][ROWS];

    function new();
      foreach (instruction_known[c, j, r])
        instruction_known[c][j][r] = '0;
      foreach (schedule_known[m, r])
        schedule_known[m][r] = '0;
    endfunction

    // The row of a window location and which of its bytes are known
    function void fetch_row(location_t location, output bit [127:0] row, output bit [ROW_BYTES-1:0] known);
      if (location.region == REGION_INSTRUCTION) begin
        row = instruction[location.cluster][location.sram][location.row];
        known = instruction_known[location.cluster][location.sram][location.row];
      end else begin
        row = schedule[location.sram][location.row];
        known = schedule_known[location.sram][location.row];
      end
    endfunction

    // Apply a window write as read-modify-write of one word
    function void write_word(location_t location, bit [31:0] data, bit [3:0] strobe);
      bit [127:0] row;
      bit [ROW_BYTES-1:0] known;
      fetch_row(location, row, known);
      row[32*location.word +: 32] = merge_bytes(row[32*location.word +: 32], data, strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          known[4*location.word + b] = 1'b1;
      if (location.region == REGION_INSTRUCTION) begin
        instruction[location.cluster][location.sram][location.row] = row;
        instruction_known[location.cluster][location.sram][location.row] = known;
      end else begin
        schedule[location.sram][location.row] = row;
        schedule_known[location.sram][location.row] = known;
      end
    endfunction

    // Mark a word unknown after an access whose outcome is open
    function void forget_word(location_t location);
      if (location.region == REGION_INSTRUCTION)
        instruction_known[location.cluster][location.sram][location.row][4*location.word +: 4] = '0;
      else if (location.region == REGION_SCHEDULE)
        schedule_known[location.sram][location.row][4*location.word +: 4] = '0;
    endfunction

    function void read_word(location_t location, output bit [31:0] value, output bit [31:0] known_bits);
      bit [127:0] row;
      bit [ROW_BYTES-1:0] known;
      fetch_row(location, row, known);
      value = row[32*location.word +: 32];
      for (int b = 0; b < 4; b++)
        known_bits[8*b +: 8] = {8{known[4*location.word + b]}};
    endfunction

    function bit [63:0] instruction_of(int cluster, int processor, int step, output bit known);
      bit [127:0] row = instruction[cluster][processor / 2][step];
      bit [ROW_BYTES-1:0] row_known = instruction_known[cluster][processor / 2][step];
      if (processor % 2 == 0) begin
        known = &row_known[7:0];
        return row[63:0];
      end
      known = &row_known[15:8];
      return row[127:64];
    endfunction

    function bit [7:0] select_of(int sram, int field, int step, output bit known);
      known = schedule_known[sram][step][field];
      return schedule[sram][step][8*field +: 8];
    endfunction

  endclass

  // Step-level model of one tile
  class tile_model;

    tile_memory memory;

    // Sequencer and control registers
    bit issuing;
    bit [7:0] step;
    bit [4:0] pipe_valid;
    bit [4:0][7:0] pipe_step;
    bit [4:0][31:0] pipe_cycle;
    bit run;
    bit [7:0] last_step;
    bit [31:0] cycles;
    int reset_hold;
    int reset_edges;
    bit powered_up;
    control_write_t pending[$];

    // Step-path registers, each with a known mask
    bit [CLUSTERS-1:0][PROCESSORS-1:0] result;
    bit [CLUSTERS-1:0][PROCESSORS-1:0] result_known;
    bit [CLUSTERS-1:0][PROCESSORS-1:0][STACK_DEPTH-1:0] stack;
    bit [CLUSTERS-1:0][PROCESSORS-1:0][STACK_DEPTH-1:0] stack_known;
    bit [CLUSTERS-1:0][LANES-1:0] network;
    bit [CLUSTERS-1:0][LANES-1:0] network_known;
    bit [CLUSTERS-1:0][LANES-1:0] lane;
    bit [CLUSTERS-1:0][LANES-1:0] lane_known;
    bit [LINK_WIDTH-1:0] link_out;
    bit [LINK_WIDTH-1:0] link_out_known;
    bit [LINK_WIDTH-1:0] inbound;
    bit [LINK_WIDTH-1:0] inbound_known;

    // Last execute edge, for the bench's records
    bit executed;
    bit [7:0] executed_step;
    bit [31:0] executed_cycle;

    function new(tile_memory shared_memory);
      memory = shared_memory;
      powered_up = 1'b0;
      stack_known = '0;
      clear_core();
      link_out_known = '0;
    endfunction

    function tile_model copy();
      tile_model twin = new(memory);
      twin.issuing = issuing;
      twin.step = step;
      twin.pipe_valid = pipe_valid;
      twin.pipe_step = pipe_step;
      twin.pipe_cycle = pipe_cycle;
      twin.run = run;
      twin.last_step = last_step;
      twin.cycles = cycles;
      twin.reset_hold = reset_hold;
      twin.reset_edges = reset_edges;
      twin.powered_up = powered_up;
      twin.pending = pending;
      twin.result = result;
      twin.result_known = result_known;
      twin.stack = stack;
      twin.stack_known = stack_known;
      twin.network = network;
      twin.network_known = network_known;
      twin.lane = lane;
      twin.lane_known = lane_known;
      twin.link_out = link_out;
      twin.link_out_known = link_out_known;
      twin.inbound = inbound;
      twin.inbound_known = inbound_known;
      twin.executed = executed;
      twin.executed_step = executed_step;
      twin.executed_cycle = executed_cycle;
      return twin;
    endfunction

    function bit same_as(tile_model other);
      if (pending.size() != other.pending.size())
        return 1'b0;
      foreach (pending[i])
        if (pending[i] != other.pending[i])
          return 1'b0;
      return issuing == other.issuing && step == other.step && pipe_valid == other.pipe_valid
          && pipe_step == other.pipe_step && pipe_cycle == other.pipe_cycle && run == other.run
          && last_step == other.last_step && cycles == other.cycles && reset_hold == other.reset_hold
          && reset_edges == other.reset_edges && powered_up == other.powered_up
          && result == other.result && result_known == other.result_known
          && stack == other.stack && stack_known == other.stack_known
          && network == other.network && network_known == other.network_known
          && lane == other.lane && lane_known == other.lane_known
          && link_out == other.link_out && link_out_known == other.link_out_known
          && inbound == other.inbound && inbound_known == other.inbound_known;
    endfunction

    // Return everything that rst_n resets
    function void clear_core();
      issuing = 1'b0;
      step = '0;
      pipe_valid = '0;
      pipe_step = '0;
      pipe_cycle = '0;
      run = 1'b0;
      last_step = 8'd255;
      cycles = '0;
      pending.delete();
      result = '0;
      result_known = '1;
      network = '0;
      network_known = '1;
      lane = '0;
      lane_known = '1;
      link_out = '0;
      link_out_known = '1;
      inbound = '0;
      inbound_known = '1;
      executed = 1'b0;
    endfunction

    function bit busy();
      return |pipe_valid;
    endfunction

    function bit [1:0] status();
      return {busy(), pipe_valid[0]};
    endfunction

    function bit in_reset();
      return !powered_up || reset_hold > 0;
    endfunction

    // Expected read value of a core register, valid once writes have landed
    function bit [31:0] register_value(bit [7:0] offset);
      case (offset)
        ID_OFFSET: return ID_VALUE;
        CONTROL_OFFSET: return {31'd0, run};
        LAST_STEP_OFFSET: return {24'd0, last_step};
        STATUS_OFFSET: return {30'd0, status()};
        CYCLES_OFFSET: return cycles;
        default: return '0;
      endcase
    endfunction

    // Queue a CONTROL or LAST_STEP write for a later edge
    function void post_write(longint land_edge, bit [7:0] offset, bit [31:0] data, bit [3:0] strobe);
      control_write_t entry;
      entry.land_edge = land_edge;
      entry.offset = offset;
      entry.data = data;
      entry.strobe = strobe;
      pending.push_back(entry);
    endfunction

    function void land_writes(longint edge_number);
      control_write_t waiting[$];
      foreach (pending[i]) begin
        if (pending[i].land_edge <= edge_number) begin
          if (pending[i].offset == CONTROL_OFFSET)
            run = merge_bytes({31'd0, run}, pending[i].data, pending[i].strobe) & 32'd1;
          else
            last_step = merge_bytes({24'd0, last_step}, pending[i].data, pending[i].strobe) & 32'hFF;
        end else begin
          waiting.push_back(pending[i]);
        end
      end
      pending = waiting;
    endfunction

    // LUT4 with unknown operands: known when every consistent index agrees
    static function void lut(bit [15:0] table_bits, bit [3:0] operand, bit [3:0] operand_known,
                             output bit value, output bit known);
      bit found = 1'b0;
      value = 1'b0;
      known = 1'b1;
      for (int index = 0; index < 16; index++) begin
        if (((4'(index) ^ operand) & operand_known) == 4'd0) begin
          if (!found) begin
            value = table_bits[index];
            found = 1'b1;
          end else if (table_bits[index] != value) begin
            known = 1'b0;
          end
        end
      end
    endfunction

    // Value of a network select code from pre-step registers
    function void network_source(bit [7:0] code, output bit value, output bit known);
      value = 1'b0;
      known = 1'b1;
      if (code < 8'd128) begin
        if (int'(code[4:0]) < PROCESSORS) begin
          value = result[code[6:5]][code[4:0]];
          known = result_known[code[6:5]][code[4:0]];
        end
      end else if (code < 8'd160) begin
        value = inbound[code - 8'd128];
        known = inbound_known[code - 8'd128];
      end
    endfunction

    // Execute step t: every register loads from values held before the edge
    function void execute(int t, bit [LINK_WIDTH-1:0] link_in);
      bit [CLUSTERS-1:0][PROCESSORS-1:0] next_result;
      bit [CLUSTERS-1:0][PROCESSORS-1:0] next_result_known;
      bit [CLUSTERS-1:0][PROCESSORS-1:0][STACK_DEPTH-1:0] next_stack;
      bit [CLUSTERS-1:0][PROCESSORS-1:0][STACK_DEPTH-1:0] next_stack_known;
      bit [CLUSTERS-1:0][LANES-1:0] next_network;
      bit [CLUSTERS-1:0][LANES-1:0] next_network_known;
      bit [LINK_WIDTH-1:0] next_link;
      bit [LINK_WIDTH-1:0] next_link_known;
      int entry_slot = t % STACK_DEPTH;

      next_stack = stack;
      next_stack_known = stack_known;

      for (int c = 0; c < CLUSTERS; c++) begin
        bit [63:0] word [PROCESSORS];
        bit word_known [PROCESSORS];
        bit all_known = 1'b1;
        bit [5:0] port_address [OPERANDS][PROCESSORS];

        // Fetch instructions
        for (int p = 0; p < PROCESSORS; p++) begin
          word[p] = memory.instruction_of(c, p, t, word_known[p]);
          all_known &= word_known[p];
        end

        // Form stack port addresses
        for (int k = 0; k < OPERANDS; k++)
          for (int q = 0; q < PROCESSORS; q++)
            port_address[k][q] = '0;
        for (int p = 0; p < PROCESSORS; p++)
          for (int k = 0; k < OPERANDS; k++) begin
            bit [10:0] select = word[p][16 + 11*k +: 11];
            if (int'(select[10:6]) < PROCESSORS)
              port_address[k][select[10:6]] |= select[5:0];
          end

        // Evaluate every processor
        for (int p = 0; p < PROCESSORS; p++) begin
          bit [3:0] operand = '0;
          bit [3:0] operand_known = '1;
          bit value;
          bit known;
          for (int k = 0; k < OPERANDS; k++) begin
            bit [10:0] select = word[p][16 + 11*k +: 11];
            int source = int'(select[10:6]);
            if (source < PROCESSORS) begin
              operand[k] = stack[c][source][port_address[k][source]];
              operand_known[k] = stack_known[c][source][port_address[k][source]] & all_known;
            end else if (source == SOURCE_FORWARD && !select[5]) begin
              if (int'(select[4:0]) < PROCESSORS) begin
                operand[k] = result[c][select[4:0]];
                operand_known[k] = result_known[c][select[4:0]];
              end
            end else if (source == SOURCE_FORWARD) begin
              if (int'(select[4:0]) < LANES) begin
                operand[k] = lane[c][select[4:0]];
                operand_known[k] = lane_known[c][select[4:0]];
              end
            end
          end
          lut(word[p][15:0], operand, operand_known, value, known);
          if (!word_known[p]) begin
            known = 1'b0;
            next_stack_known[c][p][entry_slot] = 1'b0;
          end else if (word[p][60]) begin
            next_stack[c][p][entry_slot] = value;
            next_stack_known[c][p][entry_slot] = known;
          end
          next_result[c][p] = value;
          next_result_known[c][p] = known;
        end

        // Network lanes of this cluster
        for (int l = 0; l < LANES; l++) begin
          bit select_known;
          bit [7:0] code = memory.select_of(c, l, t, select_known);
          network_source(code, next_network[c][l], next_network_known[c][l]);
          next_network_known[c][l] &= select_known;
        end
      end

      // Outbound link
      for (int i = 0; i < LINK_WIDTH; i++) begin
        bit select_known;
        bit [7:0] code;
        if (i < 16)
          code = memory.select_of(i / 4, 12 + i % 4, t, select_known);
        else
          code = memory.select_of(4, i - 16, t, select_known);
        network_source(code, next_link[i], next_link_known[i]);
        next_link_known[i] &= select_known;
      end

      lane = network;
      lane_known = network_known;
      network = next_network;
      network_known = next_network_known;
      result = next_result;
      result_known = next_result_known;
      stack = next_stack;
      stack_known = next_stack_known;
      link_out = next_link;
      link_out_known = next_link_known;
      inbound = link_in;
      inbound_known = '1;
    endfunction

    // Advance one rising edge of clk from the inputs held before it
    function void clock(bit reset_released, bit step_sync, bit [LINK_WIDTH-1:0] link_in, longint edge_number);
      bit next_issue;
      bit [7:0] next_step;
      executed = 1'b0;

      // Core reset: step-path state is open until the synchronizer has acted
      if (!reset_released) begin
        if (busy() || issuing)
          stack_known = '0;
        clear_core();
        reset_edges++;
        if (reset_edges < 6)
          link_out_known = '0;
        powered_up = powered_up | (reset_edges >= 6);
        reset_hold = 4;
        return;
      end
      reset_edges = 0;
      if (!powered_up)
        return;
      if (reset_hold > 0) begin
        reset_hold--;
        return;
      end

      land_writes(edge_number);

      if (pipe_valid[4]) begin
        execute(int'(pipe_step[4]), link_in);
        executed = 1'b1;
        executed_step = pipe_step[4];
        executed_cycle = pipe_cycle[4];
      end

      // Sequencer decision
      next_issue = 1'b0;
      next_step = '0;
      if (step_sync && run && (!issuing || step >= last_step)) begin
        next_issue = 1'b1;
        next_step = '0;
        cycles++;
      end else if (issuing && step < last_step) begin
        next_issue = 1'b1;
        next_step = step + 8'd1;
      end
      issuing = next_issue;
      step = next_step;

      pipe_valid = {pipe_valid[3:0], next_issue};
      pipe_step = {pipe_step[3:0], next_step};
      pipe_cycle = {pipe_cycle[3:0], cycles};
    endfunction

    // Step that executes at the coming edge, if any
    function bit next_execute(output bit [7:0] next_step, output bit [31:0] next_cycle);
      next_step = pipe_step[4];
      next_cycle = pipe_cycle[4];
      return pipe_valid[4] && !in_reset();
    endfunction

  endclass

endpackage
