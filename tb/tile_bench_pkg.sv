// Tile bench checker and program generator
package tile_bench_pkg;

  import tile_pkg::*;
  import tile_model_pkg::*;

  localparam int HISTORY = 1024;
  localparam int MAX_CANDIDATES = 64;

  typedef struct {
    bit [1:0] response;
    bit [31:0] data;
    bit aborted;
    longint accept_edge;
    longint done_edge;
  } axi_result_t;

  function automatic bit [19:0] instruction_address(int cluster, int sram, int row, int word);
    return 20'h40000 + 20'(cluster) * 20'h10000 + 20'(sram) * 20'h1000 + 20'(row) * 20'd16 + 20'(word) * 20'd4;
  endfunction

  function automatic bit [19:0] schedule_address(int sram, int row, int word);
    return 20'h10000 + 20'(sram) * 20'h1000 + 20'(row) * 20'd16 + 20'(word) * 20'd4;
  endfunction

  function automatic bit [10:0] operand_select(int source, int entry);
    return {5'(source), 6'(entry)};
  endfunction

  function automatic string response_name(bit [1:0] response);
    case (response)
      OKAY: return "OKAY";
      2'd1: return "EXOKAY";
      SLVERR: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  // Model candidates, read checks, random numbers and programs
  class bench_checker;

    bit [31:0] random_state;
    bit [31:0] seed;

    tile_memory memory;
    tile_model candidates[$];
    bit [3:0] status_history [HISTORY];
    bit [31:0] cycles_low [HISTORY];
    bit [31:0] cycles_high [HISTORY];

    bit [127:0] program_instruction [CLUSTERS][INSTRUCTION_SRAMS][ROWS];
    bit [127:0] program_schedule [SCHEDULE_SRAMS][ROWS];
    int program_rows;

    function new(int unsigned run_seed, string test_name);
      tile_model first;
      memory = new();
      first = new(memory);
      candidates.push_back(first);
      seed = run_seed;
      random_state = 32'h2545_F491 ^ (run_seed * 32'h9E37_79B9);
      foreach (test_name[i])
        random_state = random_state * 32'd33 + 32'(test_name[i]);
      if (random_state == 0)
        random_state = 32'd1;
      program_rows = 0;
    endfunction

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    // Link input of a step as a function of its emulated cycle
    function bit [31:0] cycle_link(bit [31:0] cycle, bit [7:0] step);
      bit [31:0] value = cycle * 32'h9E37_79B9 ^ {24'd0, step} * 32'h85EB_CA6B ^ seed;
      value ^= value >> 15;
      value *= 32'h2C1B_3C6D;
      value ^= value >> 12;
      return value;
    endfunction

    function tile_model model();
      return candidates[0];
    endfunction

    // Advance every candidate by one edge and merge those that agree
    function void clock(bit reset_released, bit step_sync, bit [LINK_WIDTH-1:0] link_in, longint edge_number);
      tile_model kept[$];
      bit [3:0] seen = '0;
      bit [31:0] low = '1;
      bit [31:0] high = '0;
      foreach (candidates[i])
        candidates[i].clock(reset_released, step_sync, link_in, edge_number);
      foreach (candidates[i]) begin
        bit duplicate = 1'b0;
        foreach (kept[j])
          if (!duplicate && kept[j].same_as(candidates[i]))
            duplicate = 1'b1;
        if (!duplicate)
          kept.push_back(candidates[i]);
      end
      candidates = kept;
      foreach (candidates[i]) begin
        bit [1:0] state = candidates[i].status();
        seen[state] = 1'b1;
        if (candidates[i].cycles < low)
          low = candidates[i].cycles;
        if (candidates[i].cycles > high)
          high = candidates[i].cycles;
      end
      status_history[edge_number % HISTORY] = seen;
      cycles_low[edge_number % HISTORY] = low;
      cycles_high[edge_number % HISTORY] = high;
    endfunction

    // Keep the candidates that match link_out; none left is a mismatch
    function bit compare_link(logic [LINK_WIDTH-1:0] link_out);
      tile_model kept[$];
      foreach (candidates[i])
        if (((link_out ^ candidates[i].link_out) & candidates[i].link_out_known) === '0)
          kept.push_back(candidates[i]);
      if (kept.size() == 0)
        return 1'b0;
      candidates = kept;
      return 1'b1;
    endfunction

    function bit idle();
      foreach (candidates[i])
        if (candidates[i].busy() || candidates[i].pending.size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Fork the model for each edge from the handshake to four edges later
    // at which a control write can first steer the sequencer
    function string note_write(bit [19:0] address, bit [31:0] data, bit [3:0] strobe, longint accept_edge);
      location_t location = decode(address);
      tile_model forked[$];
      if (location.region != REGION_REGISTER)
        return "";
      if (location.offset != CONTROL_OFFSET && location.offset != LAST_STEP_OFFSET)
        return "";
      foreach (candidates[i]) begin
        if (candidates[i].in_reset()) begin
          forked.push_back(candidates[i]);
          continue;
        end
        for (int delay = 0; delay <= 4; delay++) begin
          tile_model twin = candidates[i].copy();
          twin.post_write(accept_edge + delay, location.offset, data, strobe);
          forked.push_back(twin);
        end
      end
      candidates = forked;
      if (candidates.size() > MAX_CANDIDATES)
        return "too many open landings of control writes";
      return "";
    endfunction

    function void note_window_write(bit [19:0] address, bit [31:0] data, bit [3:0] strobe);
      location_t location = decode(address);
      if (location.region == REGION_INSTRUCTION || location.region == REGION_SCHEDULE)
        memory.write_word(location, data, strobe);
    endfunction

    // A register read served between two edges
    function bit register_matches(bit [7:0] offset, bit [31:0] data, longint first_edge, longint last_edge);
      for (longint e = first_edge; e <= last_edge; e++) begin
        if (offset == STATUS_OFFSET && data[31:2] == 0 && status_history[e % HISTORY][data[1:0]])
          return 1'b1;
        if (offset == CYCLES_OFFSET && data >= cycles_low[e % HISTORY] && data <= cycles_high[e % HISTORY])
          return 1'b1;
      end
      if (offset == STATUS_OFFSET || offset == CYCLES_OFFSET)
        return 1'b0;
      foreach (candidates[i])
        if (candidates[i].register_value(offset) == data)
          return 1'b1;
      return 1'b0;
    endfunction

    function string check_write(bit [19:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected,
                                axi_result_t outcome);
      if (outcome.aborted)
        return $sformatf("write to %h aborted", address);
      if (outcome.response == OKAY)
        note_window_write(address, data, strobe);
      if (outcome.response !== expected)
        return $sformatf("write to %h gave %s, expected %s", address, response_name(outcome.response),
                         response_name(expected));
      return "";
    endfunction

    function string check_read(bit [19:0] address, bit [1:0] expected, axi_result_t outcome);
      location_t location = decode(address);
      bit [31:0] value;
      bit [31:0] known;
      if (outcome.aborted)
        return $sformatf("read of %h aborted", address);
      if (outcome.response !== expected)
        return $sformatf("read of %h gave %s, expected %s", address, response_name(outcome.response),
                         response_name(expected));
      if (expected != OKAY) begin
        if (outcome.data !== 32'd0)
          return $sformatf("read of %h with %s returned %h, expected 0", address, response_name(expected),
                           outcome.data);
        return "";
      end
      if (location.region == REGION_REGISTER) begin
        if (!register_matches(location.offset, outcome.data, outcome.accept_edge - 2, outcome.done_edge))
          return $sformatf("register %h read %h, expected %h (edges %0d to %0d, status seen %b)", location.offset,
                           outcome.data, model().register_value(location.offset), outcome.accept_edge - 2,
                           outcome.done_edge, status_history[outcome.done_edge % HISTORY]);
        return "";
      end
      memory.read_word(location, value, known);
      if (((outcome.data ^ value) & known) !== 32'd0)
        return $sformatf("window %h read %h, expected %h (known %h)", address, outcome.data, value, known);
      return "";
    endfunction

    function bit [63:0] instruction_word(int cluster, int processor, int step);
      bit [127:0] row = program_instruction[cluster][processor / 2][step];
      return processor % 2 == 0 ? row[63:0] : row[127:64];
    endfunction

    function void set_instruction(int cluster, int processor, int step, bit [63:0] word);
      if (processor % 2 == 0)
        program_instruction[cluster][processor / 2][step][63:0] = word;
      else
        program_instruction[cluster][processor / 2][step][127:64] = word;
    endfunction

    // Network code: mostly result copies, some inbound link bits, a few zeros
    function bit [7:0] random_code();
      int pick = random_below(100);
      if (pick < 72) begin
        int processor = random_below(100) < 95 ? random_below(PROCESSORS) : PROCESSORS + random_below(32 - PROCESSORS);
        return {1'b0, 2'(random_below(CLUSTERS)), 5'(processor)};
      end
      if (pick < 92)
        return 8'd128 + 8'(random_below(32));
      return 8'd160 + 8'(random_below(96));
    endfunction

    // Random program of rows 0 to last in which every stack read names an
    // entry written earlier in the same emulated cycle, and each stack port
    // is named with one entry per step
    function void generate_program(int last);
      bit written [CLUSTERS][PROCESSORS][64];
      program_rows = last + 1;
      foreach (written[c, p, e])
        written[c][p][e] = 1'b0;
      for (int t = 0; t <= last; t++) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          int port_entry [OPERANDS][PROCESSORS];
          bit write_enable [PROCESSORS];
          foreach (port_entry[k, q])
            port_entry[k][q] = -1;
          for (int p = 0; p < PROCESSORS; p++) begin
            bit [10:0] select [OPERANDS];
            for (int k = 0; k < OPERANDS; k++)
              select[k] = random_operand(c, t, k, port_entry, written);
            write_enable[p] = random_below(4) != 0;
            set_instruction(c, p, t, {3'(random32()), write_enable[p], select[3], select[2], select[1], select[0],
                                      16'(random32())});
          end
          for (int p = 0; p < PROCESSORS; p++)
            if (write_enable[p])
              written[c][p][t % 64] = 1'b1;
        end
        for (int m = 0; m < SCHEDULE_SRAMS; m++)
          for (int field = 0; field < 16; field++)
            program_schedule[m][t][8*field +: 8] = random_code();
      end
    endfunction

    function bit [10:0] random_operand(int cluster, int step, int position,
                                       ref int port_entry [OPERANDS][PROCESSORS],
                                       ref bit written [CLUSTERS][PROCESSORS][64]);
      int pick = random_below(100);
      if (pick < 45) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          int stack = random_below(PROCESSORS);
          int choices[$];
          if (port_entry[position][stack] >= 0)
            return operand_select(stack, port_entry[position][stack]);
          for (int e = 0; e < step && e < 64; e++)
            if (written[cluster][stack][e])
              choices.push_back(e);
          if (choices.size() > 0) begin
            port_entry[position][stack] = choices[random_below(choices.size())];
            return operand_select(stack, port_entry[position][stack]);
          end
        end
        pick = 50;
      end
      if (pick < 70) begin
        int processor = random_below(100) < 95 ? random_below(PROCESSORS) : PROCESSORS + random_below(32 - PROCESSORS);
        return operand_select(SOURCE_FORWARD, processor);
      end
      if (pick < 92) begin
        int lane_number = random_below(100) < 95 ? random_below(LANES) : LANES + random_below(32 - LANES);
        return operand_select(SOURCE_FORWARD, 32 + lane_number);
      end
      return operand_select(PROCESSORS + random_below(SOURCE_FORWARD - PROCESSORS), random_below(64));
    endfunction

    // Stack sweep of 128 rows. Rows 0 to 63 fill every entry from the inbound
    // link with the write enable set. Rows 64 to 127 read every entry of every
    // stack once on each port and XOR the four values. Each sweep result
    // either goes out on link_out in the next row or is written back with the
    // enable set, so a bad read has a path to the link, and the results that
    // go out are the steps that run with the enable clear.
    function void generate_stack_program();
      int order [OPERANDS][PROCESSORS][STACK_DEPTH];
      program_rows = 2 * STACK_DEPTH;

      // Shuffle the entries read by each port of each stack
      foreach (order[k, q]) begin
        for (int s = 0; s < STACK_DEPTH; s++)
          order[k][q][s] = s;
        for (int s = STACK_DEPTH - 1; s > 0; s--) begin
          int other = random_below(s + 1);
          int held = order[k][q][s];
          order[k][q][s] = order[k][q][other];
          order[k][q][other] = held;
        end
      end

      for (int t = 0; t < program_rows; t++) begin
        int shown [CLUSTERS * PROCESSORS];
        bit shown_next [CLUSTERS][PROCESSORS];

        // Pick the results that go out in the next row
        foreach (shown[j])
          shown[j] = j;
        for (int j = CLUSTERS * PROCESSORS - 1; j > 0; j--) begin
          int other = random_below(j + 1);
          int held = shown[j];
          shown[j] = shown[other];
          shown[other] = held;
        end
        foreach (shown_next[c, p])
          shown_next[c][p] = 1'b0;
        for (int i = 0; i < LINK_WIDTH; i++) begin
          shown_next[shown[i] / PROCESSORS][shown[i] % PROCESSORS] = 1'b1;
          set_outbound((t + 1) % program_rows, i, {1'b0, 2'(shown[i] / PROCESSORS), 5'(shown[i] % PROCESSORS)});
        end

        for (int c = 0; c < CLUSTERS; c++)
          for (int p = 0; p < PROCESSORS; p++) begin
            bit [10:0] select [OPERANDS];
            bit write_enable;
            bit [15:0] truth_table;
            if (t < STACK_DEPTH) begin
              select[0] = operand_select(SOURCE_FORWARD, 32 + (p + t + c) % LANES);
              select[1] = operand_select(SOURCE_FORWARD, (p + 1) % PROCESSORS);
              select[2] = operand_select(PROCESSORS, 0);
              select[3] = operand_select(PROCESSORS, 0);
              truth_table = 16'h6666;
              write_enable = 1'b1;
            end else begin
              int s = t - STACK_DEPTH;
              for (int k = 0; k < OPERANDS; k++) begin
                int q = (p + 4 * k + 1 + s) % PROCESSORS;
                select[k] = operand_select(q, order[k][q][s]);
              end
              truth_table = 16'h6996;
              write_enable = !shown_next[c][p];
            end
            set_instruction(c, p, t, {3'(random32()), write_enable, select[3], select[2], select[1], select[0],
                                      truth_table});
          end

        // Feed every lane from the inbound link
        for (int m = 0; m < CLUSTERS; m++)
          for (int l = 0; l < LANES; l++)
            program_schedule[m][t][8 * l +: 8] = 8'd128 + 8'(random_below(LINK_WIDTH));
      end
    endfunction

    // Value that a step of the stack cell sweep offers to its entry, 0, 1, 1
    // and 0 in the four quarters
    function bit stack_cell_offer(int step);
      return step / STACK_DEPTH == 1 || step / STACK_DEPTH == 2;
    endfunction

    // Stack cell sweep of 256 rows in four quarters of 64 steps. Every entry
    // of every stack is written 0 with the write enable set, offered 1 with it
    // clear, written 1 with it set and offered 0 with it clear. Operand k of
    // processor p reads port k of stack p + k + 1 at the entry of the step
    // before. In the quarters with the enable clear, and in the step after
    // each, the operand at position t mod 4 takes the processor's own last
    // result and port 0 reads two steps back. Each truth table gives the
    // offered value when all four operands are as expected and the opposite
    // otherwise, so one wrong read stays in the results to the end. Half of
    // the results go out on link_out in the next step. The last step's offer
    // of 0 to entry 63 has no read after it.
    function void generate_stack_cell_program();
      program_rows = 4 * STACK_DEPTH;
      for (int t = 0; t < program_rows; t++) begin
        bit write_enable = (t / STACK_DEPTH) % 2 == 0;
        bit carry = !write_enable || t % (2 * STACK_DEPTH) == 0;
        int previous = (t + program_rows - 1) % program_rows;

        for (int c = 0; c < CLUSTERS; c++)
          for (int p = 0; p < PROCESSORS; p++) begin
            bit [10:0] select [OPERANDS];
            bit [3:0] expected;
            bit [15:0] truth_table;

            // Pick each operand and the value it must bring
            for (int k = 0; k < OPERANDS; k++) begin
              int lag = carry && k == 0 ? 2 : 1;
              if (carry && k == t % OPERANDS) begin
                select[k] = operand_select(SOURCE_FORWARD, p);
                expected[k] = stack_cell_offer(previous);
              end else if (t < lag) begin
                select[k] = operand_select(PROCESSORS, 0);
                expected[k] = 1'b0;
              end else begin
                select[k] = operand_select((p + k + 1) % PROCESSORS, (t - lag) % STACK_DEPTH);
                expected[k] = (t - lag) / STACK_DEPTH >= 2;
              end
            end

            // Offer the quarter's value only when every operand matches
            truth_table = 16'd1 << expected;
            if (!stack_cell_offer(t))
              truth_table = ~truth_table;
            set_instruction(c, p, t, {3'b000, write_enable, select[3], select[2], select[1], select[0],
                                      truth_table});
          end

        // Show processors of the step's parity from every cluster
        for (int i = 0; i < LINK_WIDTH; i++)
          set_outbound((t + 1) % program_rows, i, {1'b0, 2'(i / 8), 5'(2 * (i % 8) + t % 2)});

        // Tie the lanes to 0
        for (int m = 0; m < CLUSTERS; m++)
          for (int l = 0; l < LANES; l++)
            program_schedule[m][t][8 * l +: 8] = 8'd160;
      end
    endfunction

    function void set_outbound(int step, int link_bit, bit [7:0] code);
      if (link_bit < 16)
        program_schedule[link_bit / 4][step][96 + 8 * (link_bit % 4) +: 8] = code;
      else
        program_schedule[4][step][8 * (link_bit - 16) +: 8] = code;
    endfunction

    // Cases across the wrap and on the stack ports, observed on link_out
    function void add_wrap_cases();
      bit [15:0] identity [OPERANDS] = '{16'hAAAA, 16'hCCCC, 16'hF0F0, 16'hFF00};
      int entry [OPERANDS] = '{0, 1, 2, 4};
      for (int c = 0; c < CLUSTERS; c++) begin
        // Let stacks 3 and 7 write every early step
        for (int t = 0; t <= 5; t++) begin
          set_instruction(c, 3, t, instruction_word(c, 3, t) | 64'(1) << 60);
          set_instruction(c, 7, t, instruction_word(c, 7, t) | 64'(1) << 60);
        end

        // Keep other readers off the ports under test in step 6
        for (int p = 0; p < PROCESSORS; p++) begin
          bit [63:0] word = instruction_word(c, p, 6);
          for (int k = 0; k < OPERANDS; k++)
            if (word[16 + 11*k + 6 +: 5] == 5'd3 || (k == 2 && word[16 + 11*k + 6 +: 5] == 5'd7))
              word[16 + 11*k +: 11] = operand_select(SOURCE_FORWARD, 0);
          set_instruction(c, p, 6, word);
        end

        // Read all four ports of stack 3 from processors 0 to 3
        for (int k = 0; k < OPERANDS; k++) begin
          bit [10:0] select [OPERANDS];
          for (int n = 0; n < OPERANDS; n++)
            select[n] = operand_select(SOURCE_FORWARD, 1);
          select[k] = operand_select(3, entry[k]);
          set_instruction(c, k, 6, {4'b0001, select[3], select[2], select[1], select[0], identity[k]});
        end

        // Name entries 1 and 2 of stack 7 on one port from processors 4 and 5
        for (int n = 0; n < 2; n++)
          set_instruction(c, 4 + n, 6, {4'b0001, operand_select(SOURCE_FORWARD, 2), operand_select(7, n + 1),
                                        operand_select(SOURCE_FORWARD, 2), operand_select(SOURCE_FORWARD, 2),
                                        identity[2]});
        for (int p = 0; p < 6; p++)
          set_outbound(7, 6 * c + p, {1'b0, 2'(c), 5'(p)});
      end

      // Forward the last step's results into step 0
      for (int p = 8; p < 12; p++) begin
        bit [63:0] word = instruction_word(0, p, 0);
        word[15:0] = identity[0];
        word[26:16] = operand_select(SOURCE_FORWARD, (p + 1) % PROCESSORS);
        set_instruction(0, p, 0, word);
        set_outbound(1, 16 + p, {1'b0, 2'd0, 5'(p)});
        program_schedule[0][0][8 * (p - 8) +: 8] = 8'd128 + 8'(p);
      end

      // Read lanes filled across the wrap in step 1
      for (int p = 12; p < 16 && p < PROCESSORS; p++) begin
        bit [63:0] word = instruction_word(0, p, 1);
        word[15:0] = identity[0];
        word[26:16] = operand_select(SOURCE_FORWARD, 32 + p - 12);
        set_instruction(0, p, 1, word);
        set_outbound(2, 16 + p, {1'b0, 2'd0, 5'(p)});
      end
    endfunction

  endclass

endpackage
