`timescale 1ns/1ps

module isu_tb;

  localparam int WARPS = 56;
  localparam int STAGE_SLOTS = 16;
  localparam int NEVER = -1000000;

  // warp states as the ports show them
  localparam int FREE = 0;
  localparam int WAITING = 1;
  localparam int ISSUING = 2;
  localparam int BRANCHING = 3;
  localparam int DRAINING = 4;

  // clause mixes
  localparam int MIX_SMOKE = 0;
  localparam int MIX_WORKLOAD = 1;
  localparam int MIX_BRANCH = 2;
  localparam int MIX_RANDOM = 3;
  localparam int MIX_DEPEND = 4;
  localparam int MIX_ROTATE = 5;

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_FORCED = 2;

  // return ports
  localparam int PORT_LS = 0;
  localparam int PORT_TEX = 1;
  localparam int PORT_VAR = 2;
  localparam int PORT_ATTR = 3;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_WARP_LIMIT = 8'h01;
  localparam logic [7:0] REG_CODE_BASE = 8'h02;
  localparam logic [7:0] REG_INVALIDATE = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_COUNT_CLEAR = 8'h05;
  localparam logic [7:0] REG_CLAUSES = 8'h10;
  localparam logic [7:0] REG_TUPLES = 8'h11;
  localparam logic [7:0] REG_CONSTANTS = 8'h12;
  localparam logic [7:0] REG_LOOKUPS = 8'h13;
  localparam logic [7:0] REG_MISSES = 8'h14;
  localparam logic [7:0] REG_STRAY_RETURNS = 8'h15;
  localparam logic [7:0] REG_STRAY_BRANCHES = 8'h16;
  localparam logic [7:0] REG_LAUNCHES = 8'h17;
  localparam logic [7:0] REG_RETIRES = 8'h18;
  localparam logic [7:0] REG_CYCLES = 8'h19;
  localparam logic [7:0] REG_PIPE0_STALLS = 8'h1A;
  localparam logic [7:0] REG_PIPE1_STALLS = 8'h1B;
  localparam logic [31:0] ID_VALUE = 32'h015C1A55;

  typedef struct packed {
    logic [27:0] pc;
    logic [43:0] const_base;
    logic [11:0] tag;
  } launch_item;

  typedef struct packed {
    int due;
    int warp;
    int slot;
    int port;
  } return_item;

  typedef struct packed {
    int due;
    int warp;
    logic [27:0] pc;
  } branch_item;

  // ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [41:0]  l2_req_addr;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [127:0] l2_fill_data;
  logic         launch_valid;
  logic         launch_ready;
  logic [27:0]  launch_pc;
  logic [43:0]  launch_const_base;
  logic [11:0]  launch_tag;
  logic         retire_valid;
  logic         retire_ready;
  logic [11:0]  retire_tag;
  logic         return_ls_valid;
  logic [5:0]   return_ls_warp;
  logic [2:0]   return_ls_slot;
  logic         return_tex_valid;
  logic [5:0]   return_tex_warp;
  logic [2:0]   return_tex_slot;
  logic         return_var_valid;
  logic [5:0]   return_var_warp;
  logic [2:0]   return_var_slot;
  logic         return_attr_valid;
  logic [5:0]   return_attr_warp;
  logic [2:0]   return_attr_slot;
  logic         pipe0_valid;
  logic         pipe0_ready;
  logic [127:0] pipe0_data;
  logic         pipe0_first;
  logic         pipe0_last;
  logic         pipe0_constant;
  logic [5:0]   pipe0_warp;
  logic [27:0]  pipe0_pc;
  logic [43:0]  pipe0_const_base;
  logic         pipe1_valid;
  logic         pipe1_ready;
  logic [127:0] pipe1_data;
  logic         pipe1_first;
  logic         pipe1_last;
  logic         pipe1_constant;
  logic [5:0]   pipe1_warp;
  logic [27:0]  pipe1_pc;
  logic [43:0]  pipe1_const_base;
  logic         branch0_valid;
  logic         branch0_ready;
  logic [5:0]   branch0_warp;
  logic [27:0]  branch0_pc;
  logic         branch1_valid;
  logic         branch1_ready;
  logic [5:0]   branch1_warp;
  logic [27:0]  branch1_pc;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_done;
  logic         ring_in_error;
  logic [3:0]   ring_in_hop;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic         ring_out_error;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  isu dut (.*);

  isu_tb_l2 l2_model (
    .clk           (clk),
    .rst_n         (rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data)
  );

  isu_tb_ring ring_model (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_error  (ring_in_error),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // pipe and return ports as arrays
  logic         pipe_valid [2];
  logic [127:0] pipe_data [2];
  logic         pipe_first [2];
  logic         pipe_last [2];
  logic         pipe_constant [2];
  logic [5:0]   pipe_warp [2];
  logic [27:0]  pipe_pc [2];
  logic [43:0]  pipe_const_base [2];
  logic         pipe_ready [2];
  logic         branch_valid [2];
  logic [5:0]   branch_warp [2];
  logic [27:0]  branch_pc [2];
  logic         branch_ready [2];
  logic         return_valid [4];
  logic [5:0]   return_warp [4];
  logic [2:0]   return_slot [4];

  assign pipe_valid[0] = pipe0_valid;
  assign pipe_valid[1] = pipe1_valid;
  assign pipe_data[0] = pipe0_data;
  assign pipe_data[1] = pipe1_data;
  assign pipe_first[0] = pipe0_first;
  assign pipe_first[1] = pipe1_first;
  assign pipe_last[0] = pipe0_last;
  assign pipe_last[1] = pipe1_last;
  assign pipe_constant[0] = pipe0_constant;
  assign pipe_constant[1] = pipe1_constant;
  assign pipe_warp[0] = pipe0_warp;
  assign pipe_warp[1] = pipe1_warp;
  assign pipe_pc[0] = pipe0_pc;
  assign pipe_pc[1] = pipe1_pc;
  assign pipe_const_base[0] = pipe0_const_base;
  assign pipe_const_base[1] = pipe1_const_base;
  assign pipe0_ready = pipe_ready[0];
  assign pipe1_ready = pipe_ready[1];
  assign branch0_valid = branch_valid[0];
  assign branch1_valid = branch_valid[1];
  assign branch0_warp = branch_warp[0];
  assign branch1_warp = branch_warp[1];
  assign branch0_pc = branch_pc[0];
  assign branch1_pc = branch_pc[1];
  assign branch_ready[0] = branch0_ready;
  assign branch_ready[1] = branch1_ready;
  assign return_ls_valid = return_valid[PORT_LS];
  assign return_ls_warp = return_warp[PORT_LS];
  assign return_ls_slot = return_slot[PORT_LS];
  assign return_tex_valid = return_valid[PORT_TEX];
  assign return_tex_warp = return_warp[PORT_TEX];
  assign return_tex_slot = return_slot[PORT_TEX];
  assign return_var_valid = return_valid[PORT_VAR];
  assign return_var_warp = return_warp[PORT_VAR];
  assign return_var_slot = return_slot[PORT_VAR];
  assign return_attr_valid = return_valid[PORT_ATTR];
  assign return_attr_warp = return_warp[PORT_ATTR];
  assign return_attr_slot = return_slot[PORT_ATTR];

  // clocks
  real period_ns;
  real ring_period_ns;

  initial begin
    clk = 0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    ring_period_ns = 9.93;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(3.7);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // run control
  int warp_total;
  string test_name;
  int seed;
  int errors;
  int cycle;
  int watchdog_cycles;
  bit checks_on;
  bit finished;
  logic [7:0] reset_history;

  // programs
  int program_total;
  int program_first [2048];
  int program_length [2048];
  logic [15:0] program_window [2048];
  logic [27:0] program_end [2048];
  int clause_total;
  logic [27:0] clause_pc [8192];
  int clause_program [8192];
  int clause_lookup [logic [43:0]];

  // bench view of each warp
  int          warp_state [WARPS];
  bit          warp_pipe [WARPS];
  logic [11:0] warp_tag [WARPS];
  logic [43:0] warp_const_base [WARPS];
  logic [27:0] warp_pc [WARPS];
  logic [5:0]  warp_pending [WARPS];
  logic [5:0]  warp_wait [WARPS];
  int          warp_clear_edge [WARPS][6];
  int          warp_clear_starts [WARPS][6];
  int          warp_clear_share [WARPS][6];
  int          warp_branch_starts [WARPS];
  int          warp_branch_share [WARPS];
  int          warp_end_edge [WARPS];
  int          warp_offer_edge [WARPS];
  int          warp_previous_end [WARPS];
  int          warp_first_edge [WARPS];
  int          warp_starts [WARPS];
  int          warp_clauses [WARPS];
  int          warp_backward [WARPS];
  bit          warp_hold [WARPS];
  int          warp_hint [WARPS];
  int          warp_due_since [WARPS];
  int          warp_branch_edge [WARPS];
  bit          warp_stalled_reported [WARPS];
  logic [15:0] warp_alt_window [WARPS];
  int          warp_alt_clauses [WARPS];
  int          resident [2];

  // what each warp number has seen in the run
  int          seen_clauses [WARPS][2];
  int          seen_waits [WARPS];
  int          seen_branches [WARPS];
  int          seen_strays [WARPS];
  int          seen_retires [WARPS];

  // launch side
  launch_item launch_queue [$];
  launch_item holding;
  bit holding_valid;
  int holding_since;
  int holding_empty_since;
  int launch_check_resume;
  int launch_presented_since;
  int last_retire_edge;
  int last_launch_edge;
  int last_branch_edge;
  int retire_block_until;
  int next_tag;
  int warp_limit_model;
  bit hold_new_warps;
  int backward_budget;
  int assigned_order [$];

  // automatic launcher
  int active_target;
  int launches_left;
  int program_choices [$];

  // retire side
  bit retire_waiting;
  logic [11:0] retire_waiting_tag;
  int retire_ready_percent;

  // pipes
  int pipe_ready_mode [2];
  int pipe_ready_percent [2];
  bit pipe_ready_force [2];
  int pipe_release_edge [2];
  int pipe_ready_run [2];
  bit pipe_busy [2];
  int pipe_current_warp [2];
  logic [27:0] pipe_current_pc [2];
  logic [127:0] pipe_header [2];
  int pipe_index [2];
  int pipe_length [2];
  int pipe_tuples [2];
  bit pipe_waiting [2];
  logic [127:0] pipe_held_data [2];
  logic [5:0] pipe_held_warp [2];
  logic [27:0] pipe_held_pc [2];
  logic [43:0] pipe_held_const_base [2];
  logic [2:0] pipe_held_flags [2];
  int pipe_transfers [2];
  int pipe_clause_starts [2];
  int pipe_launches [2];

  // branch results
  branch_item branch_queue [2][$];
  int branch_delay_min;
  int branch_delay_max;
  int branch_presented_since [2];
  int branch_accept_edge [2];
  bit stray_on_branch_end;
  int dual_branch_percent;

  // result returns
  return_item return_queue [$];
  return_item held_returns [$];
  int return_delay_min;
  int return_delay_max;

  // configuration as the bench sees it
  logic [15:0] code_base_model;

  // event counts
  int count_clauses;
  int count_tuples;
  int count_constants;
  int count_stray_returns;
  int count_stray_branches;
  int count_launches;
  int count_retires;
  int count_hits;
  int requests_at_clear;
  int cycles_base_low;
  int cycles_base_high;
  int count_pipe_stalls [2];
  int stalls_in_clear [2];

  // stall edges while logging
  bit stall_logging;
  int stall_edges [2][$];

  // an access that runs beside the sequence
  bit background_done;

  // range of the resident count since a mark
  int resident_low;
  int resident_high;
  int last_invalidate_edge;

  // measurement
  bit measuring;
  int measure_tuples;
  int measure_words [2];
  int measure_beats;
  int wake_samples;
  longint wake_total;
  int wake_worst;
  int wake_list [$];
  int wake_ahead_worst;

  // reporting

  function automatic void report(string text);
    errors++;
    $display("error: cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + l2_model.errors + ring_model.errors;
  endfunction

  function automatic logic [7:0] stall_register(int p);
    return (p == 0) ? REG_PIPE0_STALLS : REG_PIPE1_STALLS;
  endfunction

  // clause format

  function automatic logic [127:0] make_header(int tuples, int consts, logic [5:0] wait_mask, bit set, int slot,
                                               bit branch, bit end_flag);
    logic [127:0] header;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[2:0] = 3'(tuples - 1);
    header[5:3] = 3'(consts);
    header[11:6] = wait_mask;
    header[12] = set;
    header[15:13] = 3'(slot);
    header[16] = branch;
    header[17] = end_flag;
    return header;
  endfunction

  function automatic int header_tuples(logic [127:0] header);
    return int'(header[2:0]) + 1;
  endfunction

  function automatic int header_consts(logic [127:0] header);
    int tuples;
    int consts;
    tuples = int'(header[2:0]) + 1;
    consts = int'(header[5:3]);
    if (tuples + consts > 8) begin
      consts = 8 - tuples;
    end
    return consts;
  endfunction

  function automatic logic [127:0] code_word(logic [27:0] pc);
    return l2_model.read_word({code_base_model, pc});
  endfunction

  function automatic logic [5:0] wait_mask_at(logic [27:0] pc);
    logic [127:0] header;
    header = code_word(pc);
    return header[11:6];
  endfunction

  function automatic int clause_lookups(logic [27:0] pc, int words);
    logic [27:0] last;
    logic [25:0] span;
    last = pc + 28'(words);
    span = last[27:2] - pc[27:2];
    return (int'(span) + 1 > 2) ? int'(span) + 1 : 2;
  endfunction

  // program building

  function automatic int new_program(logic [15:0] window, logic [27:0] start);
    int program_index;
    program_index = program_total;
    program_total++;
    if (program_total > 2048 || clause_total > 8000) begin
      report("bench: program table full");
      finish_run();
    end
    program_first[program_index] = clause_total;
    program_length[program_index] = 0;
    program_window[program_index] = window;
    program_end[program_index] = start;
    return program_index;
  endfunction

  function automatic void direct_add_clause(int program_index, int tuples, int consts, logic [5:0] wait_mask, bit set, int slot,
                                     bit branch, bit end_flag);
    logic [127:0] header;
    logic [27:0] pc;
    logic [15:0] window;
    int words;
    window = program_window[program_index];
    pc = program_end[program_index];
    header = make_header(tuples, consts, wait_mask, set, slot, branch, end_flag);
    words = header_tuples(header) + header_consts(header);
    l2_model.write_word({window, pc}, header);
    for (int i = 0; i < words; i++) begin
      l2_model.write_word({window, pc + 28'(1 + i)}, {$urandom, $urandom, $urandom, $urandom});
    end
    clause_pc[clause_total] = pc;
    clause_program[clause_total] = program_index;
    clause_lookup[{window, pc}] = clause_total;
    clause_total++;
    program_length[program_index]++;
    program_end[program_index] = pc + 28'(1 + words);
  endfunction

  function automatic int direct_build_program(logic [15:0] window, logic [27:0] start, int clauses, int mix);
    int program_index;
    int last_set;
    int tuples;
    int consts;
    logic [5:0] wait_mask;
    bit set;
    int slot;
    bit branch;
    bit end_flag;
    program_index = new_program(window, start);
    last_set = -1;
    for (int i = 0; i < clauses; i++) begin
      end_flag = (i == clauses - 1);
      wait_mask = '0;
      case (mix)
        MIX_WORKLOAD: begin
          tuples = $urandom_range(8, 4);
          consts = $urandom_range(1, 0);
          set = $urandom_range(1, 0);
          slot = $urandom_range(5, 0);
          branch = !end_flag && ($urandom_range(7, 0) == 0);
          if (last_set >= 0 && $urandom_range(3, 0) == 0) begin
            wait_mask[last_set] = 1;
          end
        end
        MIX_BRANCH: begin
          tuples = $urandom_range(2, 1);
          consts = $urandom_range(1, 0);
          set = ($urandom_range(9, 0) < 4);
          slot = $urandom_range(5, 0);
          branch = end_flag ? ($urandom_range(2, 0) == 0) : ($urandom_range(9, 0) < 6);
          if (last_set >= 0 && $urandom_range(1, 0) == 0) begin
            wait_mask[last_set] = 1;
          end
        end
        MIX_DEPEND: begin
          tuples = $urandom_range(4, 1);
          consts = $urandom_range(1, 0);
          set = 1;
          slot = i % 6;
          branch = !end_flag && ($urandom_range(9, 0) == 0);
          if (last_set >= 0) begin
            wait_mask[last_set] = 1;
          end
        end
        MIX_ROTATE: begin
          tuples = $urandom_range(4, 1);
          consts = $urandom_range(1, 0);
          set = 1;
          slot = i % 6;
          branch = !end_flag && (i == 0 || $urandom_range(3, 0) == 0);
          if (last_set >= 0) begin
            wait_mask[last_set] = 1;
          end
        end
        default: begin
          tuples = $urandom_range(8, 1);
          consts = $urandom_range(7, 0);
          set = $urandom_range(1, 0);
          slot = $urandom_range(7, 0);
          branch = end_flag ? ($urandom_range(4, 0) == 0) : ($urandom_range(4, 0) == 0);
          for (int s = 0; s < 6; s++) begin
            if ($urandom_range(5, 0) == 0) begin
              wait_mask[s] = 1;
            end
          end
        end
      endcase
      if (set && slot < 6) begin
        wait_mask[slot] = 1;
        last_set = slot;
      end
      direct_add_clause(program_index, tuples, consts, wait_mask, set, slot, branch, end_flag);
    end
    return program_index;
  endfunction

  // launcher

  function automatic void launch(int program_index);
    launch_item item;
    item.pc = clause_pc[program_first[program_index]];
    item.tag = 12'(next_tag);
    item.const_base = {$urandom, 12'(next_tag)};
    next_tag++;
    launch_queue.push_back(item);
  endfunction

  function automatic int live_warps();
    int count;
    count = 0;
    for (int w = 0; w < warp_total; w++) begin
      if (warp_state[w] != FREE) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void assign_warp(int w);
    int pipe;
    pipe = (resident[0] <= resident[1]) ? 0 : 1;
    resident[pipe]++;
    pipe_launches[pipe]++;
    warp_state[w] = WAITING;
    warp_pipe[w] = 1'(pipe);
    warp_tag[w] = holding.tag;
    warp_const_base[w] = holding.const_base;
    warp_pc[w] = holding.pc;
    warp_pending[w] = '0;
    warp_wait[w] = wait_mask_at(holding.pc);
    for (int s = 0; s < 6; s++) begin
      warp_clear_edge[w][s] = NEVER;
    end
    warp_end_edge[w] = NEVER;
    warp_offer_edge[w] = NEVER;
    warp_previous_end[w] = cycle;
    warp_first_edge[w] = NEVER;
    warp_starts[w] = 0;
    warp_clauses[w] = 0;
    warp_backward[w] = backward_budget;
    warp_hold[w] = hold_new_warps;
    warp_hint[w] = NEVER;
    warp_due_since[w] = cycle;
    warp_branch_edge[w] = NEVER;
    warp_stalled_reported[w] = 0;
    warp_alt_window[w] = '0;
    warp_alt_clauses[w] = 0;
    holding_valid = 0;
    holding_empty_since = cycle + 1;
    assigned_order.push_back(w);
  endfunction

  function automatic void try_assign();
    int limit;
    if (!holding_valid) begin
      return;
    end
    limit = (warp_limit_model > WARPS) ? WARPS : warp_limit_model;
    for (int w = 0; w < limit; w++) begin
      if (warp_state[w] == FREE) begin
        assign_warp(w);
        return;
      end
    end
  endfunction

  // branch targets: forward, or anywhere in the program while the warp's budget lasts

  function automatic logic [27:0] choose_target(int w, logic [27:0] pc);
    int global_index;
    int program_index;
    int index;
    int length;
    int target;
    int last;
    global_index = clause_lookup[{code_base_model, pc}];
    program_index = clause_program[global_index];
    index = global_index - program_first[program_index];
    length = program_length[program_index];
    if (warp_backward[w] > 0 && $urandom_range(99, 0) < 30) begin
      target = $urandom_range(length - 1, 0);
      if (target <= index) begin
        warp_backward[w]--;
      end
    end
    else begin
      last = (index + 4 < length - 1) ? index + 4 : length - 1;
      target = $urandom_range(last, index + 1);
    end
    return clause_pc[program_first[program_index] + target];
  endfunction

  // returns

  function automatic void schedule_return(int w, int slot, int sample_edge, int port);
    return_item item;
    item.due = sample_edge;
    item.warp = w;
    item.slot = slot;
    item.port = port;
    return_queue.push_back(item);
  endfunction

  function automatic void release_returns(int w, int delay);
    return_item kept [$];
    warp_hold[w] = 0;
    foreach (held_returns[i]) begin
      if (held_returns[i].warp == w) begin
        schedule_return(w, held_returns[i].slot, cycle + delay, -1);
      end
      else begin
        kept.push_back(held_returns[i]);
      end
    end
    held_returns = kept;
  endfunction

  // pipe words

  function automatic void finish_clause(int p);
    int w;
    logic [127:0] header;
    int slot;
    w = pipe_current_warp[p];
    header = pipe_header[p];
    slot = int'(header[15:13]);
    pipe_busy[p] = 0;
    warp_clauses[w]++;
    warp_previous_end[w] = cycle;
    if (header[12] && slot < 6) begin
      if (warp_hold[w]) begin
        return_item item;
        item.due = 0;
        item.warp = w;
        item.slot = slot;
        item.port = -1;
        held_returns.push_back(item);
      end
      else begin
        schedule_return(w, slot, cycle + $urandom_range(return_delay_max, return_delay_min), -1);
      end
    end
    if (header[17]) begin
      warp_state[w] = DRAINING;
      warp_end_edge[w] = cycle;
      if (header[16] && stray_on_branch_end) begin
        branch_item item;
        item.due = cycle + $urandom_range(branch_delay_max, branch_delay_min);
        item.warp = w;
        item.pc = $urandom;
        branch_queue[p].push_back(item);
      end
    end
    else if (header[16]) begin
      branch_item item;
      warp_state[w] = BRANCHING;
      item.due = cycle + $urandom_range(branch_delay_max, branch_delay_min);
      item.warp = w;
      item.pc = choose_target(w, pipe_current_pc[p]);
      branch_queue[p].push_back(item);
      if ($urandom_range(99, 0) < dual_branch_percent) begin
        branch_queue[1 - p].push_back(item);
      end
    end
    else begin
      warp_state[w] = WAITING;
      warp_pc[w] = pipe_current_pc[p] + 28'(1 + header_tuples(header) + header_consts(header));
      warp_wait[w] = wait_mask_at(warp_pc[w]);
      warp_due_since[w] = cycle;
    end
  endfunction

  // a clause staged across a CODE_BASE write may take each word from either window
  function automatic bit data_matches(int w, int clause, logic [27:0] address, logic [127:0] data);
    if (data == code_word(address)) begin
      return 1;
    end
    if (clause < warp_alt_clauses[w] && data == l2_model.read_word({warp_alt_window[w], address})) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic string word_text(int p);
    return $sformatf("warp %0d pc %h const base %h first %0d last %0d constant %0d data %h",
                     pipe_warp[p], pipe_pc[p], pipe_const_base[p], pipe_first[p], pipe_last[p], pipe_constant[p],
                     pipe_data[p]);
  endfunction

  function automatic void check_word(int p, bit transfer);
    int w;
    int index;
    int length;
    int tuples;
    logic [27:0] pc;
    logic [127:0] header;
    logic [127:0] expected;
    string problems;
    w = int'(pipe_warp[p]);
    problems = "";

    // words after the first one of a clause
    if (pipe_busy[p]) begin
      index = pipe_index[p];
      length = pipe_length[p];
      tuples = pipe_tuples[p];
      pc = pipe_current_pc[p];
      expected = code_word(pc + 28'(1 + index));
      if (w != pipe_current_warp[p]) problems = {problems, $sformatf(" warp (expected %0d)", pipe_current_warp[p])};
      if (pipe_pc[p] != pc) problems = {problems, $sformatf(" pc (expected %h)", pc)};
      if (pipe_const_base[p] != warp_const_base[pipe_current_warp[p]]) problems = {problems, " const base"};
      if (pipe_first[p]) problems = {problems, " first"};
      if (pipe_last[p] != (index == length - 1)) problems = {problems, " last"};
      if (pipe_constant[p] != (index >= tuples)) problems = {problems, " constant"};
      if (!data_matches(pipe_current_warp[p], warp_starts[pipe_current_warp[p]] - 1, pc + 28'(1 + index), pipe_data[p])) begin
        problems = {problems, $sformatf(" data (expected %h)", expected)};
      end
      if (problems != "") begin
        report($sformatf("pipe %0d word %0d of the clause at %h: %s; wrong:%s", p, index, pc, word_text(p), problems));
        return;
      end
      if (transfer) begin
        pipe_transfers[p]++;
        if (index < tuples) begin
          count_tuples++;
        end
        else begin
          count_constants++;
        end
        if (measuring) begin
          measure_words[p]++;
          if (index < tuples) measure_tuples++;
        end
        pipe_index[p]++;
        if (pipe_index[p] == length) begin
          finish_clause(p);
        end
      end
      return;
    end

    // first word of a clause
    pc = pipe_pc[p];
    if (!pipe_first[p]) begin
      report($sformatf("pipe %0d word without first while no clause is open: %s", p, word_text(p)));
      return;
    end
    if (warp_state[w] != WAITING || warp_pipe[w] != p || warp_pc[w] != pc) begin
      string why;
      why = "";
      for (int v = 0; v < warp_total; v++) begin
        if (warp_state[v] != FREE && warp_const_base[v] == pipe_const_base[p] && v != w) begin
          why = $sformatf("; the warp launched with this const base is warp %0d on pipe %0d", v, warp_pipe[v]);
        end
      end
      report($sformatf("pipe %0d clause not due: %s; bench state of warp %0d is %0d on pipe %0d, next pc %h%s",
                       p, word_text(p), w, warp_state[w], warp_pipe[w], warp_pc[w], why));
      return;
    end
    header = code_word(pc);
    tuples = header_tuples(header);
    length = tuples + header_consts(header);
    expected = code_word(pc + 28'd1);
    for (int s = 0; s < 6; s++) begin
      if (header[6 + s] && (warp_hint[w] == NEVER || warp_hint[w] > cycle)) begin
        if (warp_pending[w][s]) begin
          problems = {problems, $sformatf(" issued with slot %0d pending", s)};
        end
        else if (warp_clear_edge[w][s] + 4 > cycle) begin
          problems = {problems, $sformatf(" first word %0d edges after the return that cleared slot %0d",
                                          cycle - warp_clear_edge[w][s], s)};
        end
      end
    end
    if (pipe_last[p] != (length == 1)) problems = {problems, " last"};
    if (pipe_constant[p]) problems = {problems, " constant"};
    if (pipe_const_base[p] != warp_const_base[w]) problems = {problems, $sformatf(" const base (expected %h)", warp_const_base[w])};
    if (!data_matches(w, warp_starts[w], pc + 28'd1, pipe_data[p])) begin
      problems = {problems, $sformatf(" data (expected %h)", expected)};
    end
    if (problems != "") begin
      report($sformatf("pipe %0d first word of the clause at %h: %s; wrong:%s", p, pc, word_text(p), problems));
      return;
    end
    if (!transfer) begin
      return;
    end

    // the clause starts
    pipe_transfers[p]++;
    if (warp_hint[w] != NEVER) begin
      if (cycle != warp_hint[w] + 2) begin
        report($sformatf("warp %0d clause at %h sampled at edge %0d, expected %0d (grant at %0d)",
                         w, pc, cycle, warp_hint[w] + 2, warp_hint[w]));
      end
      warp_hint[w] = NEVER;
    end
    else if (header[12] && header[15:13] < 3'd6) begin
      warp_pending[w][header[15:13]] = 1;
    end
    if (measuring && header[11:6] != 6'd0) begin
      int latest;
      int last_slot;
      int starts;
      int share;
      int ahead;
      int bound;
      bit idle;
      latest = NEVER;
      last_slot = 0;
      for (int s = 0; s < 6; s++) begin
        if (header[6 + s] && warp_clear_edge[w][s] > latest) begin
          latest = warp_clear_edge[w][s];
          last_slot = s;
        end
      end
      if (latest > warp_previous_end[w]) begin
        wake_samples++;
        wake_total += cycle - latest;
        wake_list.push_back(cycle - latest);
        if (cycle - latest > wake_worst) begin
          wake_worst = cycle - latest;
        end

        // The bound holds for a warp that has no other slot pending from its wakeup on, because the eager
        // staging rule may hold a warp with a pending slot in FETCH for as long as its returns take.
        idle = 1;
        for (int s = 0; s < 6; s++) begin
          if (!header[6 + s] && (warp_pending[w][s] || warp_clear_edge[w][s] > latest)) begin
            idle = 0;
          end
        end
        starts = warp_clear_starts[w][last_slot];
        share = warp_clear_share[w][last_slot];
        if (warp_branch_edge[w] > latest) begin
          starts = warp_branch_starts[w];
          share = warp_branch_share[w];
        end
        ahead = pipe_clause_starts[p] - starts;
        bound = STAGE_SLOTS + 2 * (share + pipe_launches[p] - 1);
        if (idle && ahead > wake_ahead_worst) begin
          wake_ahead_worst = ahead;
        end
        if (idle && ahead > bound) begin
          report($sformatf("warp %0d on pipe %0d waited %0d cycles behind %0d clauses of its pipe after the return at edge %0d, above the specification's bound of %0d",
                           w, p, cycle - latest, ahead, latest, bound));
        end
      end
    end
    pipe_clause_starts[p]++;
    warp_state[w] = ISSUING;
    warp_first_edge[w] = cycle;
    warp_starts[w]++;
    seen_clauses[w][p]++;
    if (header[11:6] != 6'd0) begin
      seen_waits[w]++;
    end
    count_clauses++;
    count_tuples++;
    count_hits += clause_lookups(pc, length);
    if (measuring) begin
      measure_words[p]++;
      measure_tuples++;
    end
    pipe_busy[p] = 1;
    pipe_current_warp[p] = w;
    pipe_current_pc[p] = pc;
    pipe_header[p] = header;
    pipe_index[p] = 1;
    pipe_length[p] = length;
    pipe_tuples[p] = tuples;
    if (length == 1) begin
      finish_clause(p);
    end
  endfunction

  function automatic void observe_pipe(int p);
    bit ready;
    bit transfer;
    ready = pipe_ready[p];
    if (ready) begin
      pipe_ready_run[p]++;
    end
    else begin
      pipe_ready_run[p] = 0;
    end
    if (pipe_valid[p] && !ready && reset_history[2]) begin
      count_pipe_stalls[p]++;
      if (stall_logging) begin
        stall_edges[p].push_back(cycle);
      end
    end
    if (!checks_on) begin
      pipe_waiting[p] = 0;
      return;
    end
    if (pipe_waiting[p] && reset_history[2]) begin
      if (!pipe_valid[p]) begin
        report($sformatf("pipe %0d withdrew a word before it was accepted", p));
      end
      else if (pipe_data[p] != pipe_held_data[p] || pipe_warp[p] != pipe_held_warp[p] || pipe_pc[p] != pipe_held_pc[p]
               || pipe_const_base[p] != pipe_held_const_base[p]
               || {pipe_first[p], pipe_last[p], pipe_constant[p]} != pipe_held_flags[p]) begin
        report($sformatf("pipe %0d changed a word before it was accepted: %s", p, word_text(p)));
      end
    end
    if (pipe_busy[p] && !pipe_valid[p] && pipe_ready_run[p] >= 8) begin
      report($sformatf("pipe %0d gap inside the clause of warp %0d at %h, word %0d", p, pipe_current_warp[p],
                       pipe_current_pc[p], pipe_index[p]));
    end
    // from the first reset edge on the pipe resets with the unit and takes nothing
    transfer = pipe_valid[p] && ready && reset_history[2];
    if (pipe_valid[p] && reset_history[2]) begin
      check_word(p, transfer);
    end
    pipe_waiting[p] = pipe_valid[p] && !ready && reset_history[2];
    pipe_held_data[p] = pipe_data[p];
    pipe_held_warp[p] = pipe_warp[p];
    pipe_held_pc[p] = pipe_pc[p];
    pipe_held_const_base[p] = pipe_const_base[p];
    pipe_held_flags[p] = {pipe_first[p], pipe_last[p], pipe_constant[p]};
  endfunction

  // returns as the unit samples them

  function automatic void observe_returns();
    bit done [4];
    int w;
    int slot;
    int ports;
    if (!checks_on) begin
      return;
    end

    // a return in the two edges around a reset edge is dropped
    if (!reset_history[1] || !reset_history[2]) begin
      return;
    end
    for (int q = 0; q < 4; q++) begin
      done[q] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      if (!return_valid[q] || done[q]) begin
        continue;
      end
      w = int'(return_warp[q]);
      slot = int'(return_slot[q]);
      ports = 0;
      for (int r = q; r < 4; r++) begin
        if (return_valid[r] && !done[r] && return_warp[r] == return_warp[q] && return_slot[r] == return_slot[q]) begin
          done[r] = 1;
          ports++;
        end
      end
      if (slot < 6 && w < WARPS && warp_pending[w][slot]) begin
        warp_pending[w][slot] = 0;
        warp_clear_edge[w][slot] = cycle;
        warp_clear_starts[w][slot] = pipe_clause_starts[warp_pipe[w]];
        warp_clear_share[w][slot] = resident[warp_pipe[w]] - pipe_launches[warp_pipe[w]];
      end
      else begin
        count_stray_returns += ports;
      end
    end
  endfunction

  // branch results as the unit accepts them

  function automatic void observe_branches();
    for (int p = 0; p < 2; p++) begin
      if (branch_valid[p] && branch_queue[p].size() > 0) begin
        if (cycle - branch_presented_since[p] > 8000) begin
          report($sformatf("branch port %0d not ready for %0d cycles", p, cycle - branch_presented_since[p]));
          branch_presented_since[p] = cycle;
        end
      end
      if (branch_valid[p] && branch_ready[p] && reset_history[2] && branch_queue[p].size() > 0) begin
        branch_item item;
        int w;
        item = branch_queue[p].pop_front();
        w = item.warp;
        last_branch_edge = cycle;
        branch_accept_edge[p] = cycle;
        if (w < WARPS && warp_state[w] == BRANCHING) begin
          warp_state[w] = WAITING;
          warp_branch_edge[w] = cycle;
          warp_branch_starts[w] = pipe_clause_starts[warp_pipe[w]];
          warp_branch_share[w] = resident[warp_pipe[w]] - pipe_launches[warp_pipe[w]];
          seen_branches[w]++;
          warp_pc[w] = item.pc;
          warp_wait[w] = wait_mask_at(item.pc);
          warp_due_since[w] = cycle;
        end
        else begin
          count_stray_branches++;
          if (w < WARPS && warp_state[w] == WAITING) begin
            seen_strays[w]++;
          end
        end
      end
    end
  endfunction

  // retire

  function automatic int eligible_edge(int w);
    int drained;
    drained = warp_end_edge[w];
    for (int s = 0; s < 6; s++) begin
      if (warp_clear_edge[w][s] + 1 > drained) begin
        drained = warp_clear_edge[w][s] + 1;
      end
    end
    return drained;
  endfunction

  function automatic void observe_retire();
    int w;
    if (!checks_on) begin
      retire_waiting = 0;
      return;
    end
    if (retire_waiting && reset_history[2] && (!retire_valid || retire_tag != retire_waiting_tag)) begin
      report("retire withdrawn or changed before it was accepted");
    end
    if (retire_valid && reset_history[2]) begin
      w = -1;
      for (int v = 0; v < warp_total; v++) begin
        if (warp_state[v] != FREE && warp_tag[v] == retire_tag) begin
          w = v;
        end
      end
      if (w < 0) begin
        report($sformatf("retire of tag %h, which no resident warp carries", retire_tag));
      end
      else if (warp_state[w] != DRAINING) begin
        report($sformatf("retire of warp %0d (tag %h) before its end clause left the pipe", w, retire_tag));
      end
      else if (warp_pending[w] != 6'd0) begin
        report($sformatf("retire of warp %0d with slots %b pending", w, warp_pending[w]));
      end
      else if (cycle <= eligible_edge(w)) begin
        report($sformatf("retire of warp %0d offered at edge %0d, not after it drained at %0d", w, cycle, eligible_edge(w)));
      end
      else begin
        if (warp_offer_edge[w] == NEVER) begin
          warp_offer_edge[w] = cycle;
          for (int v = 0; v < w; v++) begin
            if (warp_state[v] == DRAINING && warp_pending[v] == 6'd0 && warp_offer_edge[v] == NEVER
                && eligible_edge(v) + 3 <= eligible_edge(w)) begin
              report($sformatf("warp %0d retired ahead of warp %0d, which drained first", w, v));
            end
          end
        end
        if (retire_ready && reset_history[2]) begin
          warp_state[w] = FREE;
          resident[warp_pipe[w]]--;
          count_retires++;
          seen_retires[w]++;
          last_retire_edge = cycle;
          retire_block_until = cycle + 8;
        end
      end
    end
    retire_waiting = retire_valid && !retire_ready && reset_history[2];
    retire_waiting_tag = retire_tag;

    // every drained warp is retired in time
    for (int v = 0; v < warp_total; v++) begin
      if (warp_state[v] == DRAINING && warp_pending[v] == 6'd0 && !warp_stalled_reported[v]
          && cycle - eligible_edge(v) > 8000) begin
        report($sformatf("warp %0d drained at %0d and was never retired", v, eligible_edge(v)));
        warp_stalled_reported[v] = 1;
      end
    end
  endfunction

  // launch

  function automatic void observe_launch();
    if (!checks_on) begin
      return;
    end
    if (launch_valid && launch_ready && reset_history[2]) begin
      if (launch_queue.size() == 0) begin
        report("launch accepted with nothing presented");
      end
      else begin
        if (holding_valid) begin
          report("launch accepted while the holding register still waits for a free warp");
        end
        holding = launch_queue.pop_front();
        holding_valid = 1;
        holding_since = cycle;
        last_launch_edge = cycle;
        count_launches++;
        retire_block_until = cycle + 8;
      end
    end
    try_assign();
  endfunction

  // levels of ready and valid outputs

  function automatic void check_levels();
    if (!checks_on) begin
      return;
    end
    if (!reset_history[2]) begin
      if (launch_ready) report("launch ready high in reset");
      if (l2_fill_ready) report("fill ready high in reset");
      if (branch0_ready) report("branch 0 ready high in reset");
      if (branch1_ready) report("branch 1 ready high in reset");
    end
    if (!reset_history[2] || !reset_history[3]) begin
      if (l2_req_valid) report("request valid high in reset");
      if (retire_valid) report("retire valid high in reset");
      if (pipe0_valid) report("pipe 0 valid high in reset");
      if (pipe1_valid) report("pipe 1 valid high in reset");
    end

    // pipe flags in reset
    if (!reset_history[3]) begin
      for (int p = 0; p < 2; p++) begin
        if (pipe_first[p] || pipe_last[p] || pipe_constant[p]) begin
          report($sformatf("pipe %0d flags first %0d last %0d constant %0d in reset, not 0", p, pipe_first[p], pipe_last[p],
                           pipe_constant[p]));
        end
      end
    end

    // a holding register empties within a few cycles of taking a result
    if (reset_history[5:0] == 6'h3f) begin
      for (int p = 0; p < 2; p++) begin
        if (!branch_ready[p] && cycle > branch_accept_edge[p] + 8) begin
          report($sformatf("branch %0d ready low with no result taken for %0d cycles", p, cycle - branch_accept_edge[p]));
          branch_accept_edge[p] = cycle;
        end
      end
    end

    // a drained warp is offered once the retire port is free
    if (reset_history[5:0] == 6'h3f && !retire_valid && cycle > last_retire_edge + 16) begin
      for (int w = 0; w < warp_total; w++) begin
        if (warp_state[w] == DRAINING && warp_pending[w] == 6'd0 && eligible_edge(w) + 16 < cycle) begin
          report($sformatf("warp %0d drained at edge %0d and is not offered on the retire port", w, eligible_edge(w)));
          last_retire_edge = cycle;
        end
      end
    end

    if (reset_history[5:0] == 6'h3f && cycle > launch_check_resume) begin
      if (holding_valid && holding_since < cycle && launch_ready) begin
        report("launch ready high while the holding register waits for a free warp");
      end
      if (!holding_valid && cycle >= holding_empty_since + 4 && !launch_ready) begin
        report("launch ready low with the holding register empty");
      end
    end
  endfunction

  // every due clause is issued in time
  function automatic void check_progress();
    for (int w = 0; w < warp_total; w++) begin
      if (warp_state[w] == WAITING && (warp_pending[w] & warp_wait[w]) == 6'd0) begin
        if (cycle - warp_due_since[w] > 8000 && !warp_stalled_reported[w]) begin
          report($sformatf("warp %0d clause at %h due since %0d and never issued", w, warp_pc[w], warp_due_since[w]));
          warp_stalled_reported[w] = 1;
        end
      end
      else begin
        warp_due_since[w] = cycle;
      end
    end
    if (launch_valid && cycle - launch_presented_since > 8000 && live_warps() < warp_limit_model) begin
      report("launch presented for 8000 cycles with a free warp");
      launch_presented_since = cycle;
    end
    if (cycle > watchdog_cycles) begin
      report($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (total_errors() > 30) begin
      $display("too many errors");
      finish_run();
    end
  endfunction

  // drivers, for the next edge

  function automatic void drive_launch();
    if (launch_valid && !(launch_ready && reset_history[2])) begin
      return;
    end
    if (launch_queue.size() > 0 && cycle >= last_retire_edge + 4) begin
      if (!launch_valid || launch_ready) begin
        launch_presented_since = cycle;
      end
      launch_valid <= 1;
      launch_pc <= launch_queue[0].pc;
      launch_const_base <= launch_queue[0].const_base;
      launch_tag <= launch_queue[0].tag;
    end
    else begin
      launch_valid <= 0;
      launch_pc <= 28'($urandom);
      launch_const_base <= {$urandom, 12'($urandom)};
      launch_tag <= 12'($urandom);
    end
  endfunction

  function automatic void drive_ready();
    bit value;
    if (cycle + 1 <= retire_block_until) begin
      retire_ready <= 0;
    end
    else begin
      retire_ready <= ($urandom_range(99, 0) < retire_ready_percent);
    end
    for (int p = 0; p < 2; p++) begin
      if (pipe_release_edge[p] != NEVER && cycle + 1 >= pipe_release_edge[p]) begin
        pipe_ready_mode[p] = READY_ALWAYS;
        pipe_release_edge[p] = NEVER;
      end
      case (pipe_ready_mode[p])
        READY_RANDOM: value = ($urandom_range(99, 0) < pipe_ready_percent[p]);
        READY_FORCED: value = pipe_ready_force[p];
        default: value = 1;
      endcase
      pipe_ready[p] <= value;
    end
  endfunction

  function automatic void drive_branches();
    for (int p = 0; p < 2; p++) begin
      if (branch_valid[p] && !(branch_ready[p] && reset_history[2])) begin
        continue;
      end
      if (branch_queue[p].size() > 0 && branch_queue[p][0].due <= cycle + 1) begin
        branch_valid[p] <= 1;
        branch_warp[p] <= 6'(branch_queue[p][0].warp);
        branch_pc[p] <= branch_queue[p][0].pc;
        branch_presented_since[p] = cycle;
      end
      else begin
        branch_valid[p] <= 0;
        branch_warp[p] <= 6'($urandom);
        branch_pc[p] <= 28'($urandom);
      end
    end
  endfunction

  function automatic void drive_returns();
    return_item kept [$];
    bit used [4];
    int port;
    int start;
    for (int q = 0; q < 4; q++) begin
      used[q] = 0;
    end
    foreach (return_queue[i]) begin
      return_item item;
      item = return_queue[i];
      port = -1;
      if (item.due <= cycle + 1) begin
        if (item.port >= 0) begin
          if (!used[item.port]) begin
            port = item.port;
          end
        end
        else begin
          start = $urandom_range(3, 0);
          for (int k = 0; k < 4; k++) begin
            if (port < 0 && !used[(start + k) % 4]) begin
              port = (start + k) % 4;
            end
          end
        end
      end
      if (port >= 0) begin
        used[port] = 1;
        return_valid[port] <= 1;
        return_warp[port] <= 6'(item.warp);
        return_slot[port] <= 3'(item.slot);
      end
      else begin
        kept.push_back(item);
      end
    end
    return_queue = kept;
    for (int q = 0; q < 4; q++) begin
      if (!used[q]) begin
        return_valid[q] <= 0;
        return_warp[q] <= 6'($urandom);
        return_slot[q] <= 3'($urandom);
      end
    end
  endfunction

  function automatic void auto_launch();
    int program_index;
    if (launches_left <= 0 || program_choices.size() == 0) begin
      return;
    end
    if (live_warps() + launch_queue.size() + (holding_valid ? 1 : 0) < active_target) begin
      program_index = program_choices[$urandom_range(program_choices.size() - 1, 0)];
      launch(program_index);
      launches_left--;
    end
  endfunction

  // bench state after a main reset: the L2, pipes and return sources reset with the unit

  function automatic void clear_models();
    for (int w = 0; w < warp_total; w++) begin
      warp_state[w] = FREE;
      warp_pending[w] = '0;
      warp_hint[w] = NEVER;
    end
    resident[0] = 0;
    resident[1] = 0;
    holding_valid = 0;
    holding_empty_since = cycle;
    launch_queue.delete();
    launch_valid <= 0;
    for (int p = 0; p < 2; p++) begin
      pipe_busy[p] = 0;
      pipe_waiting[p] = 0;
      branch_queue[p].delete();
    end
    return_queue.delete();
    held_returns.delete();
    retire_waiting = 0;
    warp_limit_model = 64;
    code_base_model = '0;
    l2_model.code_base = '0;
    count_clauses = 0;
    count_tuples = 0;
    count_constants = 0;
    count_stray_returns = 0;
    count_stray_branches = 0;
    count_launches = 0;
    count_retires = 0;
    count_hits = 0;
    for (int p = 0; p < 2; p++) begin
      count_pipe_stalls[p] = 0;
      stalls_in_clear[p] = 0;
    end
    requests_at_clear = l2_model.requests;
  endfunction

  // one edge of clk

  always @(posedge clk) begin
    cycle = cycle + 1;
    reset_history = {reset_history[6:0], rst_n};
    if (!reset_history[2] && reset_history[3]) begin
      clear_models();
    end
    if (!reset_history[2]) begin
      cycles_base_low = cycle;
      cycles_base_high = cycle;
    end
    if (!finished) begin
      for (int w = 0; w < warp_total; w++) begin
        if (warp_hint[w] == cycle && warp_state[w] == WAITING) begin
          logic [127:0] header;
          header = code_word(warp_pc[w]);
          for (int s = 0; s < 6; s++) begin
            if (header[6 + s] && (warp_pending[w][s] || warp_clear_edge[w][s] + 2 > cycle)) begin
              report($sformatf("warp %0d cannot be granted at edge %0d: slot %0d not clear", w, cycle, s));
            end
          end
          if (header[12] && header[15:13] < 3'd6) begin
            warp_pending[w][header[15:13]] = 1;
          end
        end
      end
      observe_pipe(0);
      observe_pipe(1);
      observe_returns();
      observe_branches();
      observe_retire();
      observe_launch();
      check_levels();
      check_progress();
      if (measuring && l2_fill_valid && l2_fill_ready) begin
        measure_beats++;
      end
      if (resident[0] + resident[1] < resident_low) resident_low = resident[0] + resident[1];
      if (resident[0] + resident[1] > resident_high) resident_high = resident[0] + resident[1];
      auto_launch();
      drive_launch();
      drive_ready();
      drive_branches();
      drive_returns();
    end
  end

  // sequencing helpers

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit quiet();
    if (live_warps() != 0 || launch_queue.size() != 0 || holding_valid || launch_valid) return 0;
    if (return_queue.size() != 0 || held_returns.size() != 0) return 0;
    if (branch_queue[0].size() != 0 || branch_queue[1].size() != 0) return 0;
    if (l2_model.outstanding() != 0 || pipe_busy[0] || pipe_busy[1]) return 0;
    return 1;
  endfunction

  function automatic void dump_warps();
    for (int w = 0; w < warp_total; w++) begin
      if (warp_state[w] != FREE) begin
        $display("  warp %0d state %0d pipe %0d pc %h pending %b wait %b clauses %0d", w, warp_state[w],
                 warp_pipe[w], warp_pc[w], warp_pending[w], warp_wait[w], warp_clauses[w]);
      end
    end
  endfunction

  task automatic wait_quiet(int limit, string what);
    int start;
    start = cycle;
    while (!quiet()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report($sformatf("%s: not quiet after %0d cycles (%0d warps resident, %0d launches queued)",
                         what, limit, live_warps(), launch_queue.size()));
        dump_warps();
        finish_run();
      end
    end
    clocks(10);
  endtask

  task automatic wait_until_starts(int w, int starts, int limit, string what);
    int start;
    start = cycle;
    while (warp_starts[w] < starts) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report($sformatf("%s: warp %0d has not started clause %0d after %0d cycles", what, w, starts, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_clauses(int w, int clauses, int limit, string what);
    int start;
    start = cycle;
    while (warp_clauses[w] < clauses) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report($sformatf("%s: warp %0d has not finished %0d clauses after %0d cycles", what, w, clauses, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_assigned(int count, int limit);
    int start;
    start = cycle;
    while (assigned_order.size() < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report($sformatf("only %0d of %0d launches reached a warp", assigned_order.size(), count));
        finish_run();
      end
    end
  endtask

  task automatic direct_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] read_data,
                             output bit error, output bit answered, output int send_edge, output int answer_edge);
    send_edge = cycle;
    ring_model.request_pass = 0;
    ring_model.request_write = write;
    ring_model.request_addr = addr;
    ring_model.request_data = data;
    ring_model.request_done = 0;
    ring_model.request = 1;
    while (!ring_model.request_done) begin
      @(negedge clk);
    end
    ring_model.request = 0;
    read_data = ring_model.result_data;
    error = ring_model.result_error;
    answered = ring_model.result_answered;
    answer_edge = cycle;
  endtask

  task automatic direct_read(logic [7:0] addr, output logic [31:0] value);
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    direct_access(0, addr, 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered) report($sformatf("read of %h not answered", addr));
    if (error) report($sformatf("read of %h answered with the error bit", addr));
  endtask

  task automatic direct_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    direct_access(1, addr, value, unused, error, answered, send_edge, answer_edge);
    if (!answered) report($sformatf("write of %h not answered", addr));
    if (error) report($sformatf("write of %h answered with the error bit", addr));
  endtask

  task automatic direct_expect(logic [7:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    direct_read(addr, value);
    if (value !== expected) begin
      report($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic direct_count_clear();
    int send_edge;
    int answer_edge;
    logic [31:0] unused;
    bit error;
    bit answered;
    int stalls_before [2];
    stalls_before[0] = count_pipe_stalls[0];
    stalls_before[1] = count_pipe_stalls[1];
    direct_access(1, REG_COUNT_CLEAR, $urandom, unused, error, answered, send_edge, answer_edge);
    if (!answered || error) report("COUNT_CLEAR write failed");
    count_clauses = 0;
    count_tuples = 0;
    count_constants = 0;
    count_stray_returns = 0;
    count_stray_branches = 0;
    count_launches = 0;
    count_retires = 0;
    count_hits = 0;
    requests_at_clear = l2_model.requests;
    cycles_base_low = send_edge;
    cycles_base_high = answer_edge;

    // a stall seen while the write was in flight may fall on either side of the clear
    for (int p = 0; p < 2; p++) begin
      stalls_in_clear[p] = count_pipe_stalls[p] - stalls_before[p];
      count_pipe_stalls[p] = 0;
    end
  endtask

  // counters and status at a quiet point
  task automatic direct_check_counters(string where);
    logic [31:0] value;
    logic [31:0] lookups;
    logic [31:0] misses;
    int requests;
    int send_edge;
    int answer_edge;
    bit error;
    bit answered;
    direct_expect(REG_CLAUSES, count_clauses, {where, ": CLAUSES"});
    direct_expect(REG_TUPLES, count_tuples, {where, ": TUPLES"});
    direct_expect(REG_CONSTANTS, count_constants, {where, ": CONSTANTS"});
    direct_expect(REG_STRAY_RETURNS, count_stray_returns, {where, ": STRAY_RETURNS"});
    direct_expect(REG_STRAY_BRANCHES, count_stray_branches, {where, ": STRAY_BRANCHES"});
    direct_expect(REG_LAUNCHES, count_launches, {where, ": LAUNCHES"});
    direct_expect(REG_RETIRES, count_retires, {where, ": RETIRES"});
    for (int p = 0; p < 2; p++) begin
      direct_read(stall_register(p), value);
      if (int'(value) < count_pipe_stalls[p] || int'(value) > count_pipe_stalls[p] + stalls_in_clear[p]) begin
        report($sformatf("%s: PIPE%0d_STALLS reads %0d, expected %0d to %0d", where, p, value, count_pipe_stalls[p],
                         count_pipe_stalls[p] + stalls_in_clear[p]));
      end
    end
    direct_read(REG_LOOKUPS, lookups);
    direct_read(REG_MISSES, misses);
    requests = l2_model.requests - requests_at_clear;
    if (requests == 0) begin
      if (misses != 0) report($sformatf("%s: MISSES reads %0d with no line requested", where, misses));
      if (lookups != count_hits) report($sformatf("%s: LOOKUPS reads %0d, expected %0d with every lookup a hit", where, lookups, count_hits));
    end
    else begin
      if (misses < requests) report($sformatf("%s: MISSES reads %0d, below the %0d lines requested", where, misses, requests));
      if (lookups < misses || lookups - misses < count_hits) begin
        report($sformatf("%s: LOOKUPS %0d and MISSES %0d leave fewer hits than the %0d lines the clauses needed",
                         where, lookups, misses, count_hits));
      end
    end
    direct_access(0, REG_CYCLES, 32'd0, value, error, answered, send_edge, answer_edge);
    if (error || !answered) report($sformatf("%s: CYCLES read failed", where));
    if (int'(value) < send_edge - cycles_base_high - 3 || int'(value) > answer_edge - cycles_base_low + 3) begin
      report($sformatf("%s: CYCLES reads %0d, expected %0d to %0d", where, value, send_edge - cycles_base_high - 3,
                       answer_edge - cycles_base_low + 3));
    end
    direct_expect(REG_STATUS, {19'd0, 1'b0, 1'b0, 3'd0, 1'b0, 7'(live_warps())}, {where, ": STATUS"});
    $display("%s: %0d clauses, %0d tuples, %0d constants, %0d lookups, %0d misses, %0d stray returns, %0d stray branches, %0d launches",
             where, count_clauses, count_tuples, count_constants, lookups, misses, count_stray_returns,
             count_stray_branches, count_launches);
  endtask

  // sequence-side calls, served by one process so that their bodies are compiled once
  localparam int SERVE_ACCESS = 0;
  localparam int SERVE_READ = 1;
  localparam int SERVE_WRITE = 2;
  localparam int SERVE_EXPECT = 3;
  localparam int SERVE_CLEAR = 4;
  localparam int SERVE_COUNTERS = 5;
  localparam int SERVE_CLAUSE = 6;
  localparam int SERVE_PROGRAM = 7;

  bit service_request;
  bit service_done;
  int service_kind;
  bit service_write;
  logic [7:0] service_addr;
  logic [31:0] service_data;
  logic [31:0] service_value;
  bit service_error;
  bit service_answered;
  int service_send_edge;
  int service_answer_edge;
  string service_name;
  int service_program;
  int service_tuples;
  int service_consts;
  logic [5:0] service_wait;
  bit service_set;
  int service_slot;
  bit service_branch;
  bit service_end;
  logic [15:0] service_window;
  logic [27:0] service_start;
  int service_clauses;
  int service_mix;

  task automatic call_service(int kind);
    service_kind = kind;
    service_done = 0;
    service_request = 1;
    while (!service_done) begin
      @(negedge clk);
    end
    service_request = 0;
  endtask

  initial begin
    service_request = 0;
    service_done = 0;
    forever begin
      @(negedge clk);
      if (service_request && !service_done) begin
        case (service_kind)
          SERVE_ACCESS: direct_access(service_write, service_addr, service_data, service_value, service_error,
                                      service_answered, service_send_edge, service_answer_edge);
          SERVE_READ: direct_read(service_addr, service_value);
          SERVE_WRITE: direct_write(service_addr, service_data);
          SERVE_EXPECT: direct_expect(service_addr, service_data, service_name);
          SERVE_CLEAR: direct_count_clear();
          SERVE_COUNTERS: direct_check_counters(service_name);
          SERVE_CLAUSE: direct_add_clause(service_program, service_tuples, service_consts, service_wait, service_set,
                                          service_slot, service_branch, service_end);
          default: service_program = direct_build_program(service_window, service_start, service_clauses, service_mix);
        endcase
        service_done = 1;
      end
    end
  end

  task automatic ring_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] read_data,
                             output bit error, output bit answered, output int send_edge, output int answer_edge);
    service_write = write;
    service_addr = addr;
    service_data = data;
    call_service(SERVE_ACCESS);
    read_data = service_value;
    error = service_error;
    answered = service_answered;
    send_edge = service_send_edge;
    answer_edge = service_answer_edge;
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    service_addr = addr;
    call_service(SERVE_READ);
    value = service_value;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    service_addr = addr;
    service_data = value;
    call_service(SERVE_WRITE);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string name);
    service_addr = addr;
    service_data = expected;
    service_name = name;
    call_service(SERVE_EXPECT);
  endtask

  task automatic count_clear();
    call_service(SERVE_CLEAR);
  endtask

  task automatic check_counters(string where);
    service_name = where;
    call_service(SERVE_COUNTERS);
  endtask

  task automatic add_clause(int program_index, int tuples, int consts, logic [5:0] wait_mask, bit set, int slot,
                            bit branch, bit end_flag);
    service_program = program_index;
    service_tuples = tuples;
    service_consts = consts;
    service_wait = wait_mask;
    service_set = set;
    service_slot = slot;
    service_branch = branch;
    service_end = end_flag;
    call_service(SERVE_CLAUSE);
  endtask

  task automatic build_program(logic [15:0] window, logic [27:0] start, int clauses, int mix, output int program_index);
    service_window = window;
    service_start = start;
    service_clauses = clauses;
    service_mix = mix;
    call_service(SERVE_PROGRAM);
    program_index = service_program;
  endtask

  // a raised limit may allocate before the answer returns, a lowered one only counts after it
  task automatic set_warp_limit(logic [31:0] value);
    int limit;
    limit = (value > 32'd64) ? 64 : int'(value);
    launch_check_resume = cycle + 100000;
    if (limit > warp_limit_model) begin
      warp_limit_model = limit;
    end
    reg_write(REG_WARP_LIMIT, value);
    warp_limit_model = limit;
    launch_check_resume = cycle + 6;
  endtask

  task automatic set_code_base(logic [15:0] value);
    l2_model.code_base_known = 0;
    reg_write(REG_CODE_BASE, {16'($urandom), value});
    code_base_model = value;
    l2_model.code_base = value;
    l2_model.code_base_known = 1;
    l2_model.forget_on_drain = 1;
  endtask

  // resets

  task automatic reset_both();
    rst_n = 0;
    checks_on = 0;
    clocks(6);
    checks_on = 1;
    ring_model.checking = 0;
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_model.checking = 1;
    @(negedge clk);
    rst_n = 1;
    clocks(8);
    l2_model.checking = 1;
  endtask

  task automatic main_reset(int length);
    rst_n = 0;
    clocks(length);
    rst_n = 1;
  endtask

  // bench start and end

  task automatic start_bench();
    l2_model.latency_min = 8;
    l2_model.latency_max = 16;
    reset_both();
    clocks(4);
  endtask

  function automatic void finish_run();
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void init_state();
    warp_total = WARPS;
    errors = 0;
    cycle = 0;
    watchdog_cycles = 100000;
    checks_on = 0;
    finished = 0;
    reset_history = 8'hff;
    program_total = 0;
    clause_total = 0;
    for (int w = 0; w < warp_total; w++) begin
      warp_state[w] = FREE;
      warp_pipe[w] = 0;
      warp_tag[w] = '0;
      warp_const_base[w] = '0;
      warp_pc[w] = '0;
      warp_pending[w] = '0;
      warp_wait[w] = '0;
      for (int s = 0; s < 6; s++) begin
        warp_clear_edge[w][s] = NEVER;
      end
      warp_end_edge[w] = NEVER;
      warp_offer_edge[w] = NEVER;
      warp_previous_end[w] = 0;
      warp_first_edge[w] = NEVER;
      warp_starts[w] = 0;
      warp_clauses[w] = 0;
      warp_backward[w] = 0;
      warp_hold[w] = 0;
      warp_hint[w] = NEVER;
      warp_due_since[w] = 0;
      warp_branch_edge[w] = NEVER;
      warp_stalled_reported[w] = 0;
      warp_alt_window[w] = '0;
      warp_alt_clauses[w] = 0;
      seen_clauses[w][0] = 0;
      seen_clauses[w][1] = 0;
      seen_waits[w] = 0;
      seen_branches[w] = 0;
      seen_strays[w] = 0;
      seen_retires[w] = 0;
    end
    resident[0] = 0;
    resident[1] = 0;
    holding_valid = 0;
    holding_since = 0;
    holding_empty_since = 0;
    launch_check_resume = 0;
    launch_presented_since = 0;
    last_retire_edge = NEVER;
    last_launch_edge = NEVER;
    last_branch_edge = NEVER;
    retire_block_until = 0;
    next_tag = 1;
    warp_limit_model = 64;
    hold_new_warps = 0;
    backward_budget = 2;
    active_target = 0;
    launches_left = 0;
    retire_waiting = 0;
    retire_waiting_tag = '0;
    retire_ready_percent = 100;
    for (int p = 0; p < 2; p++) begin
      pipe_ready_mode[p] = READY_ALWAYS;
      pipe_ready_percent[p] = 100;
      pipe_ready_force[p] = 1;
      pipe_release_edge[p] = NEVER;
      pipe_ready_run[p] = 0;
      pipe_busy[p] = 0;
      pipe_current_warp[p] = 0;
      pipe_current_pc[p] = '0;
      pipe_header[p] = '0;
      pipe_index[p] = 0;
      pipe_length[p] = 0;
      pipe_tuples[p] = 0;
      pipe_waiting[p] = 0;
      pipe_held_data[p] = '0;
      pipe_held_warp[p] = '0;
      pipe_held_pc[p] = '0;
      pipe_held_const_base[p] = '0;
      pipe_held_flags[p] = '0;
      pipe_transfers[p] = 0;
      branch_presented_since[p] = 0;
      branch_accept_edge[p] = 0;
      measure_words[p] = 0;
    end
    branch_delay_min = 2;
    branch_delay_max = 10;
    stray_on_branch_end = 1;
    dual_branch_percent = 0;
    return_delay_min = 20;
    return_delay_max = 200;
    code_base_model = '0;
    count_clauses = 0;
    count_tuples = 0;
    count_constants = 0;
    count_stray_returns = 0;
    count_stray_branches = 0;
    count_launches = 0;
    count_retires = 0;
    count_hits = 0;
    requests_at_clear = 0;
    cycles_base_low = 0;
    cycles_base_high = 0;
    for (int p = 0; p < 2; p++) begin
      count_pipe_stalls[p] = 0;
      stalls_in_clear[p] = 0;
      stall_edges[p].delete();
    end
    stall_logging = 0;
    background_done = 0;
    resident_low = 0;
    resident_high = 0;
    last_invalidate_edge = NEVER;
    measuring = 0;
    measure_tuples = 0;
    measure_beats = 0;
    wake_samples = 0;
    wake_total = 0;
    wake_worst = 0;
    wake_list.delete();
    wake_ahead_worst = 0;
    pipe_clause_starts[0] = 0;
    pipe_clause_starts[1] = 0;
    pipe_launches[0] = 0;
    pipe_launches[1] = 0;

    // pins
    rst_n = 0;
    ring_rst_n = 0;
    l2_fill_data = '0;
    launch_valid = 0;
    launch_pc = '0;
    launch_const_base = '0;
    launch_tag = '0;
    retire_ready = 0;
    for (int q = 0; q < 4; q++) begin
      return_valid[q] = 0;
      return_warp[q] = '0;
      return_slot[q] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      pipe_ready[p] = 1;
      branch_valid[p] = 0;
      branch_warp[p] = '0;
      branch_pc[p] = '0;
    end
    scan_en = 0;
    scan_in = '0;
  endfunction

  // test helpers

  function automatic void send_held(int w, int slot, int sample_edge, int port);
    return_item kept [$];
    bit found;
    found = 0;
    foreach (held_returns[i]) begin
      if (!found && held_returns[i].warp == w && held_returns[i].slot == slot) begin
        found = 1;
      end
      else begin
        kept.push_back(held_returns[i]);
      end
    end
    held_returns = kept;
    if (!found) begin
      report($sformatf("bench: no held return for warp %0d slot %0d", w, slot));
    end
    schedule_return(w, slot, sample_edge, port);
  endfunction

  function automatic void drop_held(int w, int slot);
    return_item kept [$];
    bit found;
    found = 0;
    foreach (held_returns[i]) begin
      if (!found && held_returns[i].warp == w && held_returns[i].slot == slot) begin
        found = 1;
      end
      else begin
        kept.push_back(held_returns[i]);
      end
    end
    held_returns = kept;
  endfunction

  // a warp whose next clause waits on a slot that no return clears soon cannot be in BRANCH_WAIT, once its
  // last branch result has been written (a result in a holding register keeps the warp waiting until then)
  function automatic int blocked_warp_from(int start, logic [WARPS-1:0] allowed);
    int w;
    bit soon;
    for (int k = 0; k < warp_total; k++) begin
      w = (start + k) % warp_total;
      if (allowed[w] && warp_state[w] == WAITING && (warp_pending[w] & warp_wait[w]) != 6'd0
          && cycle > warp_branch_edge[w] + 50) begin
        soon = 0;
        for (int q = 0; q < 4; q++) begin
          if (return_valid[q] && return_warp[q] == 6'(w)) begin
            soon = 1;
          end
        end
        foreach (return_queue[i]) begin
          if (return_queue[i].warp == w && return_queue[i].due < cycle + 30) begin
            soon = 1;
          end
        end
        if (!soon) begin
          return w;
        end
      end
    end
    return -1;
  endfunction

  function automatic int blocked_warp();
    return blocked_warp_from($urandom_range(warp_total - 1, 0), '1);
  endfunction

  function automatic void push_branch(int p, int w, logic [27:0] pc, int sample_edge);
    branch_item item;
    item.due = sample_edge;
    item.warp = w;
    item.pc = pc;
    branch_queue[p].push_back(item);
  endfunction

  task automatic expect_strays(string where);
    reg_expect(REG_STRAY_RETURNS, count_stray_returns, {where, ": STRAY_RETURNS"});
  endtask

  task automatic wait_free(int w, int limit, string what);
    int start;
    start = cycle;
    while (warp_state[w] != FREE) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report($sformatf("%s: warp %0d not retired after %0d cycles", what, w, limit));
        finish_run();
      end
    end
  endtask

  function automatic void l2_timing(int latency_min, int latency_max, int pause_percent, int pause_max, int ready_percent);
    l2_model.latency_min = latency_min;
    l2_model.latency_max = latency_max;
    l2_model.pause_percent = pause_percent;
    l2_model.pause_max = pause_max;
    l2_model.request_ready_percent = ready_percent;
  endfunction

  // programs laid end to end from start, so the code stays within the cache when it is small enough
  task automatic build_block(logic [15:0] window, logic [27:0] start, int programs, int clauses, int mix);
    logic [27:0] pc;
    int program_index;
    pc = start;
    program_choices.delete();
    for (int i = 0; i < programs; i++) begin
      build_program(window, pc, clauses, mix, program_index);
      program_choices.push_back(program_index);
      pc = program_end[program_index];
    end
  endtask

  // a counter read under traffic lies between the bench's counts before and after the access
  task automatic check_counter_live(logic [7:0] addr, string name, ref int count);
    logic [31:0] value;
    int count_before;
    int count_after;
    int send_edge;
    int answer_edge;
    bit error;
    bit answered;
    count_before = count;
    ring_access(0, addr, 32'd0, value, error, answered, send_edge, answer_edge);
    count_after = count;
    if (error || !answered) begin
      report($sformatf("%s read failed", name));
    end
    else if (int'(value) < count_before || int'(value) > count_after) begin
      report($sformatf("%s reads %0d under traffic, expected %0d to %0d", name, value, count_before, count_after));
    end
  endtask

  // smoke: a few warps, short programs, cold and then warm

  task automatic test_smoke();
    int programs [4];
    watchdog_cycles = 30000;
    start_bench();
    build_program(16'h0000, 28'h0000400, 5, MIX_SMOKE, programs[0]);
    build_program(16'h0000, program_end[programs[0]], 4, MIX_SMOKE, programs[1]);
    build_program(16'h0000, program_end[programs[1]], 6, MIX_SMOKE, programs[2]);
    build_program(16'h0000, 28'hFFFFFF0, 4, MIX_SMOKE, programs[3]);
    reg_expect(REG_ID, ID_VALUE, "ID");
    for (int i = 0; i < 6; i++) begin
      launch(programs[i % 4]);
    end
    wait_quiet(15000, "smoke cold");
    check_counters("smoke cold");
    count_clear();
    for (int i = 0; i < 6; i++) begin
      launch(programs[(i + 1) % 4]);
    end
    wait_quiet(15000, "smoke warm");
    check_counters("smoke warm");
  endtask

  // workload: the benchmark mix, measured after a warm-up

  task automatic test_workload();
    int window;
    int start_cycle;
    logic [31:0] lookups_start;
    logic [31:0] lookups_end;
    logic [31:0] stalls [2];
    realtime start_time;
    realtime end_time;
    window = 20000;
    watchdog_cycles = 60000;
    start_bench();
    l2_timing(20, 40, 0, 0, 100);
    build_block(16'h0000, 28'h0100000, 4, 24, MIX_WORKLOAD);
    backward_budget = 2;
    branch_delay_min = 2;
    branch_delay_max = 8;
    return_delay_min = 20;
    return_delay_max = 200;
    active_target = 56;
    launches_left = 100000;
    clocks(4000);

    measuring = 1;
    measure_tuples = 0;
    measure_words[0] = 0;
    measure_words[1] = 0;
    measure_beats = 0;
    start_cycle = cycle;
    start_time = $realtime;
    reg_read(REG_LOOKUPS, lookups_start);
    while (cycle < start_cycle + window) begin
      @(negedge clk);
    end
    measuring = 0;
    end_time = $realtime;
    reg_read(REG_LOOKUPS, lookups_end);

    $display("FIGURE tuples_per_1000_cycles %0d", measure_tuples * 1000 / window);
    $display("FIGURE loaded_wakeup_cycles %0d", (wake_samples == 0) ? 0 : int'((wake_total + wake_samples - 1) / wake_samples));
    $display("FIGURE loaded_wakeup_max_cycles %0d", wake_worst);
    wake_list.sort();
    $display("FIGURE loaded_wakeup_p99_cycles %0d", (wake_samples == 0) ? 0 : wake_list[(wake_samples - 1) * 99 / 100]);
    $display("FIGURE loaded_wakeup_max_clauses_ahead %0d", wake_ahead_worst);
    $display("FIGURE pipe0_port_occupancy_pct %0d", measure_words[0] * 100 / window);
    $display("FIGURE pipe1_port_occupancy_pct %0d", measure_words[1] * 100 / window);
    $display("FIGURE cache_lookups_per_1000_cycles %0d", (lookups_end - lookups_start) * 1000 / window);
    $display("FIGURE fill_beats_per_1000_cycles %0d", measure_beats * 1000 / window);
    $display("FIGURE measure_start_ns %0d", int'(start_time));
    $display("FIGURE measure_end_ns %0d", int'(end_time));

    launches_left = 0;
    wait_quiet(30000, "workload drain");
    reg_read(REG_PIPE0_STALLS, stalls[0]);
    reg_read(REG_PIPE1_STALLS, stalls[1]);
    $display("FIGURE pipe0_stall_cycles %0d", stalls[0]);
    $display("FIGURE pipe1_stall_cycles %0d", stalls[1]);
    for (int p = 0; p < 2; p++) begin
      if (int'(stalls[p]) != count_pipe_stalls[p]) begin
        report($sformatf("PIPE%0d_STALLS reads %0d at the end of the workload, the bench counted %0d stall cycles", p,
                         stalls[p], count_pipe_stalls[p]));
      end
    end
    check_counters("workload");
  endtask

  // wakeup latency with the woken clause staged and its pipe idle

  task automatic test_wakeup();
    int p_wake;
    int p_long;
    int p_short;
    int sample_edge;
    int latency;
    int other;
    int worst;
    int a;
    int b;
    int pointer;
    int base;
    int p_single;
    int p_park;
    int crowd;
    int group [10];
    int woken_edge [10];
    int lone;
    int lone_port;
    int port;
    string text;
    string rule_text;
    int p_turn;
    int turn [4][4];
    int starts [4];
    int expected_order [4];
    int port_order [4];
    int place;
    int latest;
    watchdog_cycles = 60000;
    start_bench();
    l2_timing(8, 12, 0, 0, 100);
    hold_new_warps = 1;
    p_wake = new_program(16'h0000, 28'h0002000);
    add_clause(p_wake, 1, 0, 6'b000001, 1, 0, 0, 0);
    add_clause(p_wake, 2, 1, 6'b000011, 1, 1, 0, 0);
    add_clause(p_wake, 1, 0, 6'b000010, 0, 0, 0, 1);
    p_long = new_program(16'h0000, program_end[p_wake]);
    add_clause(p_long, 8, 0, 6'b000000, 0, 0, 0, 1);
    p_short = new_program(16'h0000, program_end[p_long]);
    add_clause(p_short, 1, 0, 6'b000000, 0, 0, 0, 1);
    worst = 0;

    // lone wakeups
    launch(p_wake);
    wait_assigned(1, 2000);
    a = assigned_order[0];
    wait_until_clauses(a, 1, 4000, "lone wakeup");
    clocks(300);
    sample_edge = cycle + 3;
    send_held(a, 0, sample_edge, PORT_LS);
    wait_until_starts(a, 2, 2000, "lone wakeup");
    latency = warp_first_edge[a] - sample_edge;
    $display("lone wakeup: %0d cycles", latency);
    if (latency != 4) report($sformatf("lone wakeup took %0d cycles, the specification's path is 4", latency));
    if (latency > worst) worst = latency;
    wait_until_clauses(a, 2, 4000, "lone wakeup");
    clocks(300);
    sample_edge = cycle + 3;
    send_held(a, 1, sample_edge, PORT_ATTR);
    wait_until_starts(a, 3, 2000, "lone wakeup");
    latency = warp_first_edge[a] - sample_edge;
    $display("lone wakeup: %0d cycles", latency);
    if (latency != 4) report($sformatf("lone wakeup took %0d cycles, the specification's path is 4", latency));
    if (latency > worst) worst = latency;
    wait_quiet(4000, "lone wakeup");

    // two wakeups in one cycle, one on each pipe
    launch(p_wake);
    launch(p_wake);
    wait_assigned(3, 2000);
    a = assigned_order[1];
    b = assigned_order[2];
    if (warp_pipe[a] == warp_pipe[b]) report("bench: the two warps share a pipe");
    wait_until_clauses(a, 1, 4000, "double wakeup");
    wait_until_clauses(b, 1, 4000, "double wakeup");
    for (int round = 0; round < 2; round++) begin
      clocks(300);
      sample_edge = cycle + 3;
      send_held(a, round, sample_edge, round == 0 ? PORT_TEX : PORT_VAR);
      send_held(b, round, sample_edge, round == 0 ? PORT_VAR : PORT_TEX);
      wait_until_starts(a, round + 2, 2000, "double wakeup");
      wait_until_starts(b, round + 2, 2000, "double wakeup");
      latency = warp_first_edge[a] - sample_edge;
      other = warp_first_edge[b] - sample_edge;
      $display("double wakeup: %0d and %0d cycles", latency, other);
      if (latency > worst) worst = latency;
      if (other > worst) worst = other;
      if ((latency < other ? latency : other) != 4 || (latency > other ? latency : other) > 5) begin
        report($sformatf("two wakeups in one cycle took %0d and %0d cycles, the specification gives 4 and 5", latency, other));
      end
      wait_until_clauses(a, round + 2, 4000, "double wakeup");
      wait_until_clauses(b, round + 2, 4000, "double wakeup");
    end
    wait_quiet(4000, "double wakeup");

    // Warp 3 of the other pipe is woken in the same cycle as warp 0 and granted first, because warp 4 took the
    // last grant on the pipe of warp 0.
    base = assigned_order.size();
    launch(p_wake);
    launch(p_wake);
    launch(p_short);
    launch(p_wake);
    launch(p_wake);
    wait_assigned(base + 5, 2000);
    a = assigned_order[base];
    b = assigned_order[base + 1];
    other = assigned_order[base + 3];
    pointer = assigned_order[base + 4];
    if (a != 0 || b != 1 || other != 3 || pointer != 4 || warp_pipe[a] != 0 || warp_pipe[b] != 1 || warp_pipe[other] != 1
        || warp_pipe[pointer] != 0) begin
      report("bench: warps not numbered and bound as planned");
    end
    wait_until_clauses(a, 1, 4000, "competing wakeup");
    wait_until_clauses(b, 1, 4000, "competing wakeup");
    wait_until_clauses(other, 1, 4000, "competing wakeup");
    wait_until_clauses(pointer, 1, 4000, "competing wakeup");
    for (int round = 0; round < 2; round++) begin
      clocks(300);
      sample_edge = cycle + 50;
      send_held(b, round, sample_edge - 45, PORT_LS);
      send_held(pointer, round, sample_edge - 40, PORT_ATTR);
      send_held(other, round, sample_edge, PORT_TEX);
      send_held(a, round, sample_edge, PORT_VAR);
      wait_until_starts(a, round + 2, 2000, "competing wakeup");
      latency = warp_first_edge[a] - sample_edge;
      $display("wakeup with a warp of the other pipe granted first: %0d cycles", latency);
      if (latency > worst) worst = latency;
      if (latency != 5) begin
        report($sformatf("wakeup behind one competing grant took %0d cycles, the specification's path gives 5", latency));
      end
      wait_until_clauses(a, round + 2, 4000, "competing wakeup");
      wait_until_clauses(b, round + 2, 4000, "competing wakeup");
      wait_until_clauses(other, round + 2, 4000, "competing wakeup");
      wait_until_clauses(pointer, round + 2, 4000, "competing wakeup");
    end
    wait_quiet(6000, "competing wakeup");

    // four returns at one edge for three pipe 0 warps and the pipe 1 warp granted last, then the same with
    // two more pipe 0 warps woken a cycle before or after the four
    p_single = new_program(16'h0000, 28'h0002400);
    add_clause(p_single, 1, 0, 6'b000001, 1, 0, 0, 0);
    add_clause(p_single, 1, 0, 6'b000001, 0, 0, 0, 1);
    p_park = new_program(16'h0000, program_end[p_single]);
    add_clause(p_park, 1, 0, 6'b000001, 1, 0, 0, 1);
    for (int round = 0; round < 3; round++) begin
      crowd = (round == 0) ? 3 : 5;
      base = assigned_order.size();

      // launches alternate between the pipes, and every pipe 1 warp but the last parks in DRAIN
      for (int i = 0; i < 2 * crowd; i++) begin
        launch((i % 2 == 0 || i == 2 * crowd - 1) ? p_single : p_park);
      end
      wait_assigned(base + 2 * crowd, 2000);
      for (int i = 0; i < 2 * crowd; i++) begin
        group[i] = assigned_order[base + i];
        if (warp_pipe[group[i]] != 1'(i % 2)) report("bench: four-return warps not bound as planned");
        wait_until_clauses(group[i], 1, 4000, "four returns");
      end
      lone = group[2 * crowd - 1];
      for (int i = 0; i < 2 * crowd - 1; i++) begin
        if (warp_first_edge[group[i]] >= warp_first_edge[lone]) report("bench: the pipe 1 warp was not granted last");
      end
      clocks(300);

      // the last three pipe 0 warps and the pipe 1 warp on the four ports
      sample_edge = cycle + 4;
      lone_port = 3 - round;
      port = 0;
      for (int i = 2 * crowd - 6; i < 2 * crowd; i += 2) begin
        if (port == lone_port) port++;
        woken_edge[i] = sample_edge;
        send_held(group[i], 0, sample_edge, port);
        port++;
      end
      woken_edge[2 * crowd - 1] = sample_edge;
      send_held(lone, 0, sample_edge, lone_port);
      for (int i = 0; i < 2 * crowd - 6; i += 2) begin
        woken_edge[i] = (round == 1) ? sample_edge - 1 : sample_edge + 1;
        send_held(group[i], 0, woken_edge[i], i / 2);
      end

      for (int i = 0; i < 2 * crowd; i++) begin
        if (i % 2 == 0 || i == 2 * crowd - 1) begin
          wait_until_starts(group[i], 2, 2000, "four returns");
        end
      end
      latency = warp_first_edge[lone] - sample_edge;
      text = "four returns at one edge";
      if (round == 1) text = {text, ", two pipe 0 warps a cycle earlier"};
      if (round == 2) text = {text, ", two pipe 0 warps a cycle later"};
      text = {text, $sformatf(": pipe 1 warp %0d cycles, pipe 0 warps", latency)};
      for (int i = 0; i < 2 * crowd; i += 2) begin
        text = {text, $sformatf(" %0d", warp_first_edge[group[i]] - woken_edge[i])};
      end
      $display("%s cycles", text);
      if (latency > worst) worst = latency;
      if (latency > 6) begin
        report($sformatf("pipe 1 wakeup among four returns took %0d cycles, above the limit of 6", latency));
      end

      for (int i = 1; i < 2 * crowd - 1; i += 2) begin
        release_returns(group[i], 5);
      end
      wait_quiet(6000, "four returns");
    end

    // Four pipe 0 warps are woken at one edge in each round. In several rounds warp 16 or 18 is granted while the
    // pointer is in another group of eight, and a warp less than four above it must still come next.
    p_turn = new_program(16'h0000, 28'h0002800);
    add_clause(p_turn, 1, 0, 6'b000000, 1, 0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      add_clause(p_turn, 1, 0, 6'b000001, 1, 0, 0, 0);
    end
    add_clause(p_turn, 1, 0, 6'b000001, 0, 0, 0, 1);
    turn = '{'{2, 16, 18, 30}, '{12, 18, 22, 30}, '{2, 16, 20, 22}, '{12, 16, 18, 30}};

    // warps 0 to 30 alternate between the pipes, and those outside the rounds park in DRAIN
    base = assigned_order.size();
    for (int w = 0; w <= 30; w++) begin
      launch((w inside {2, 12, 16, 18, 20, 22, 30}) ? p_turn : p_park);
    end
    wait_assigned(base + 31, 2000);
    for (int w = 0; w <= 30; w++) begin
      if (assigned_order[base + w] != w || warp_pipe[w] != 1'(w % 2)) begin
        report("bench: rotation warps not numbered and bound as planned");
      end
      wait_until_clauses(w, 1, 4000, "rotation on pipe 0");
    end

    // last grant on pipe 0
    latest = NEVER;
    pointer = 0;
    for (int w = 0; w <= 30; w += 2) begin
      if (warp_first_edge[w] > latest) begin
        latest = warp_first_edge[w];
        pointer = w;
      end
    end

    for (int round = 0; round < 4; round++) begin
      clocks(300);
      sample_edge = cycle + 4;
      for (int i = 0; i < 4; i++) begin
        starts[i] = warp_starts[turn[round][i]];
        send_held(turn[round][i], 0, sample_edge, i);
      end
      for (int i = 0; i < 4; i++) begin
        wait_until_starts(turn[round][i], starts[i] + 1, 2000, "rotation on pipe 0");
      end

      // order by the rule and at the port
      for (int i = 0; i < 4; i++) begin
        a = turn[round][i];
        place = 0;
        for (int j = 0; j < 4; j++) begin
          b = turn[round][j];
          if ((b - pointer - 1 + WARPS) % WARPS < (a - pointer - 1 + WARPS) % WARPS) place++;
        end
        expected_order[place] = a;
        place = 0;
        for (int j = 0; j < 4; j++) begin
          if (warp_first_edge[turn[round][j]] < warp_first_edge[a]) place++;
        end
        port_order[place] = a;
      end
      text = "";
      rule_text = "";
      for (int i = 0; i < 4; i++) begin
        text = {text, $sformatf(" %0d", port_order[i])};
        rule_text = {rule_text, $sformatf(" %0d", expected_order[i])};
      end
      $display("rotation on pipe 0 after warp %0d: warps%s", pointer, text);
      if (port_order != expected_order) begin
        report($sformatf("pipe 0 issued warps%s after warp %0d, rotating priority gives%s", text, pointer, rule_text));
      end
      pointer = port_order[3];
    end

    for (int w = 0; w <= 30; w++) begin
      release_returns(w, 5 + w);
    end
    wait_quiet(6000, "rotation on pipe 0");

    $display("FIGURE wakeup_cycles %0d", worst);
    if (worst > 6) begin
      report($sformatf("worst wakeup %0d cycles, above the limit of 6", worst));
    end
  endtask

  // cache misses: one line from many warps, one set from many lines, paused fills

  task automatic test_misses();
    int p_line;
    int program_index;
    int chains [$];
    int tuples;
    logic [31:0] status;
    int outstanding;
    int replacement [5][63];
    int order [10];
    int requests;
    watchdog_cycles = 80000;
    start_bench();

    // pseudo-LRU: in every set, a line used again after three others survives the next miss there
    // The sequence runs four times on new lines, because each pass meets the replacement state at other cycles.
    l2_timing(8, 12, 0, 0, 100);
    for (int pass = 0; pass < 4; pass++) begin
      for (int k = 0; k < 5; k++) begin
        for (int set = 0; set < 63; set++) begin
          program_index = new_program(16'h0000, 28'h0050000 + 28'((pass * 5 + k) * 4096 + set * 4));
          add_clause(program_index, 1, 0, 6'b000000, 0, 0, 0, 1);
          replacement[k][set] = program_index;
        end
      end
      // four misses fill the four ways, two to each half of the tree, so after A B C D A the next miss replaces B
      order = '{0, 1, 2, 3, 0, 4, 2, 3, 0, 1};
      for (int phase = 0; phase < 10; phase++) begin
        requests = l2_model.requests;
        for (int set = 0; set < 63; set++) begin
          launch(replacement[order[phase]][set]);
        end
        wait_quiet(20000, "replacement");
        if (phase == 4 || phase >= 6 && phase <= 8) begin
          if (l2_model.requests != requests) begin
            report($sformatf("replacement pass %0d phase %0d: %0d lines fetched again that pseudo-LRU keeps", pass, phase,
                             l2_model.requests - requests));
          end
        end
        if (phase == 9 && l2_model.requests - requests != 64) begin
          report($sformatf("replacement pass %0d: %0d lines fetched for the 64 lines that pseudo-LRU replaced", pass,
                           l2_model.requests - requests));
        end
      end
    end

    // several warps miss on one line
    l2_timing(20, 60, 50, 12, 60);
    build_program(16'h0000, 28'h0010000, 6, MIX_SMOKE, p_line);
    for (int i = 0; i < 8; i++) begin
      launch(p_line);
    end
    wait_quiet(20000, "one line");

    // many lines of one set, reached by branches
    for (int k = 0; k < 8; k++) begin
      program_index = new_program(16'h0000, 28'h0020000 + 28'(k * 8 * 256));
      for (int j = 0; j < 6; j++) begin
        program_end[program_index] = 28'h0020000 + 28'((k * 8 + j) * 256);
        tuples = $urandom_range(8, 1);
        add_clause(program_index, tuples, $urandom_range(3, 0), 6'b000000, 0, 0, j < 5, j == 5);
      end
      chains.push_back(program_index);
    end
    program_choices = chains;
    backward_budget = 2;
    active_target = 16;
    launches_left = 40;
    while (launches_left > 0) begin
      clocks(100);
    end
    wait_quiet(40000, "one set");

    // four fills held with their lines partly written
    l2_model.pause_percent = 0;
    l2_model.hold_fills = 1;
    for (int i = 0; i < 4; i++) begin
      build_program(16'h0000, 28'h0030000 + 28'(i * 64), 2, MIX_SMOKE, program_index);
      launch(program_index);
    end
    clocks(600);
    outstanding = l2_model.outstanding();
    if (outstanding == 0) report("no fill outstanding with the L2 held");
    reg_read(REG_STATUS, status);
    if (int'(status[10:8]) != outstanding || l2_model.outstanding() != outstanding) begin
      report($sformatf("STATUS shows %0d fills outstanding, the L2 holds %0d", status[10:8], outstanding));
    end
    if (int'(status[6:0]) != live_warps()) begin
      report($sformatf("STATUS shows %0d resident warps, expected %0d", status[6:0], live_warps()));
    end
    l2_model.hold_fills = 0;
    l2_model.pause_percent = 50;
    wait_quiet(20000, "held fills");
    $display("misses: %0d lines requested, at most %0d outstanding", l2_model.requests, l2_model.peak_outstanding);
    check_counters("misses");

    beat_gaps();
  endtask

  // The L2 pauses before one beat of line X, which the pipe 0 stager requests as the line after a clause
  // that ends in line W. Warps on pipe 1 (header in X) and pipe 0 (header in the cached line Y) are launched
  // a swept number of cycles after the request, so that their lookups fall before, between and after the beats.
  task automatic beat_gaps();
    int p_warm;
    int p_first;
    int p_gap;
    int p_hit;
    logic [25:0] line_w;
    logic [41:0] line_x;
    int base;
    int order [3];
    int runs;
    watchdog_cycles = cycle + 150000;
    l2_timing(16, 16, 0, 0, 100);
    hold_new_warps = 1;

    // line Y
    p_hit = new_program(16'h0000, 28'h0090000);
    add_clause(p_hit, 2, 0, 6'b000000, 0, 0, 0, 1);
    launch(p_hit);
    wait_quiet(4000, "beat gaps");

    runs = 0;
    for (int beat_index = 1; beat_index < 4; beat_index++) begin
      for (int gap = 1; gap < 4; gap++) begin
        for (int offset = 0; offset < 20; offset++) begin

          // W cached, X not
          line_w = 26'h0028000 + 26'(runs * 64 + 11);
          line_x = {16'h0000, line_w + 26'd1};
          p_warm = new_program(16'h0000, {line_w - 26'd1, 2'd3});
          add_clause(p_warm, 2, 0, 6'b000000, 0, 0, 0, 1);
          p_first = new_program(16'h0000, {line_w, 2'd2});
          add_clause(p_first, 1, 0, 6'b000001, 1, 0, 0, 1);
          p_gap = new_program(16'h0000, {line_w + 26'd1, 2'd0});
          add_clause(p_gap, 2, 0, 6'b000000, 0, 0, 0, 1);
          launch(p_warm);
          wait_quiet(4000, "beat gaps");

          // the first warp parks in DRAIN on a held slot, so the next two go to pipes 1 and 0
          l2_model.set_beat_gap(line_x, beat_index, gap);
          base = assigned_order.size();
          launch(p_first);
          while (l2_model.times_requested(line_x) == 0) begin
            clocks(1);
          end
          clocks(offset);
          launch(p_gap);
          launch(p_hit);
          wait_assigned(base + 3, 400);
          for (int i = 0; i < 3; i++) begin
            order[i] = assigned_order[base + i];
            if (warp_pipe[order[i]] != 1'(i % 2)) report("bench: beat gap warps not bound as planned");
          end
          for (int i = 0; i < 3; i++) begin
            wait_until_clauses(order[i], 1, 300, $sformatf("gap of %0d before beat %0d, offset %0d", gap, beat_index, offset));
          end
          release_returns(order[0], 2);
          wait_quiet(2000, "beat gaps");
          if (l2_model.times_requested(line_x) != 1) begin
            report($sformatf("gap of %0d before beat %0d, offset %0d: line X requested %0d times", gap, beat_index, offset,
                             l2_model.times_requested(line_x)));
          end
          runs++;
        end
      end
    end
    hold_new_warps = 0;
    $display("beat gaps: %0d runs, gaps of 1 to 3 cycles before beats 1 to 3", runs);
    check_counters("beat gaps");
  endtask

  // one pipe holding ready low for long periods

  task automatic test_stall();
    int stalled;
    int other;
    int transfers_before;
    int busy;
    watchdog_cycles = 60000;
    start_bench();
    l2_timing(10, 20, 0, 0, 100);
    build_block(16'h0000, 28'h0200000, 6, 10, MIX_WORKLOAD);
    active_target = 24;
    launches_left = 1000;
    clocks(1000);
    for (int round = 0; round < 6; round++) begin
      stalled = (round < 4) ? 0 : 1;
      other = 1 - stalled;
      pipe_ready_mode[stalled] = READY_FORCED;
      pipe_ready_force[stalled] = 0;
      busy = 0;
      for (int w = 0; w < warp_total; w++) begin
        if (warp_state[w] != FREE && warp_state[w] != DRAINING && warp_pipe[w] == other) busy++;
      end
      transfers_before = pipe_transfers[other];
      clocks($urandom_range(700, 400));
      if (busy >= 4 && pipe_transfers[other] - transfers_before < 10) begin
        report($sformatf("pipe %0d moved %0d words while pipe %0d held ready low", other, pipe_transfers[other] - transfers_before, stalled));
      end
      pipe_ready_force[stalled] = 1;
      clocks($urandom_range(80, 20));
    end
    pipe_ready_mode[0] = READY_ALWAYS;
    pipe_ready_mode[1] = READY_ALWAYS;
    launches_left = 0;
    wait_quiet(30000, "stall drain");
    check_counters("stall");
  endtask

  // pipe stall counters

  // ready low on pipe p until the first stalled edge, which is the current cycle on return
  task automatic hold_pipe(int p, string what);
    int stalls_before;
    int start;
    stalls_before = count_pipe_stalls[p];
    start = cycle;
    pipe_ready_force[p] = 0;
    pipe_ready_mode[p] = READY_FORCED;
    while (count_pipe_stalls[p] == stalls_before) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        report($sformatf("%s: pipe %0d offered no word for %0d cycles", what, p, cycle - start));
        finish_run();
      end
    end
  endtask

  // the edge after the call still samples ready low
  task automatic release_pipe(int p);
    pipe_ready_force[p] = 1;
    pipe_ready_mode[p] = READY_ALWAYS;
    clocks(2);
  endtask

  // stall of exactly length cycles
  task automatic stall_pipe(int p, int length, string what);
    int stalls_before;
    int transfers_before;
    stalls_before = count_pipe_stalls[p];
    transfers_before = pipe_transfers[1 - p];
    hold_pipe(p, what);
    clocks(length - 2);
    release_pipe(p);
    if (count_pipe_stalls[p] - stalls_before != length) begin
      report($sformatf("%s: pipe %0d stalled %0d cycles, the bench held it for %0d", what, p,
                       count_pipe_stalls[p] - stalls_before, length));
    end
    if (length >= 16 && pipe_transfers[1 - p] == transfers_before) begin
      report($sformatf("%s: pipe %0d moved no word while pipe %0d stalled", what, 1 - p, p));
    end
  endtask

  function automatic int stalls_from(int p, int first_edge);
    int count;
    count = 0;
    for (int i = 0; i < stall_edges[p].size(); i++) begin
      if (stall_edges[p][i] >= first_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic expect_stalls(int expected0, int expected1, string what);
    reg_expect(REG_PIPE0_STALLS, expected0, {what, ": PIPE0_STALLS"});
    reg_expect(REG_PIPE1_STALLS, expected1, {what, ": PIPE1_STALLS"});
  endtask

  // a read during a stall lies between the bench's counts before and after the access
  task automatic check_stalls_live(int p, string what);
    logic [31:0] value;
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    int count_before;
    count_before = count_pipe_stalls[p];
    ring_access(0, stall_register(p), 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered || error) begin
      report($sformatf("%s: PIPE%0d_STALLS read answered %0d with error %0d", what, p, answered, error));
    end
    else if (int'(value) < count_before || int'(value) > count_pipe_stalls[p]) begin
      report($sformatf("%s: PIPE%0d_STALLS reads %0d during a stall, expected %0d to %0d", what, p, value, count_before,
                       count_pipe_stalls[p]));
    end
  endtask

  // stall counters: known stalls, refused writes, a clear and each reset in mid-count

  task automatic test_stall_counters();
    logic [31:0] value;
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    int held [2];
    int length;
    int last_edge;
    int first_counted;
    int expected;
    int transfers_before;
    int low_edge;
    int high_edge;
    int counts_before [2];
    watchdog_cycles = 40000;
    start_bench();
    l2_timing(10, 20, 0, 0, 100);
    build_block(16'h0000, 28'h0300000, 6, 10, MIX_WORKLOAD);

    // reset values and address 1c
    expect_stalls(0, 0, "at reset");
    ring_access(0, 8'h1c, 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered || !error || value != 32'd0) begin
      report($sformatf("read of unmapped 1c answered %0d with error %0d and data %h", answered, error, value));
    end
    ring_access(1, 8'h1c, 32'hffffffff, value, error, answered, send_edge, answer_edge);
    if (!answered || !error) report($sformatf("write to unmapped 1c answered %0d with error %0d", answered, error));

    // known stalls on each pipe
    active_target = 24;
    launches_left = 1000;
    clocks(800);
    held[0] = 0;
    held[1] = 0;
    for (int round = 0; round < 6; round++) begin
      length = (round < 2) ? 2 : $urandom_range(90, 20);
      stall_pipe(round % 2, length, "known stalls");
      held[round % 2] += length;
      clocks($urandom_range(60, 10));
    end
    expect_stalls(held[0], held[1], "after known stalls");

    // refused writes during a stall
    hold_pipe(0, "writes");
    pipe_ready_percent[1] = 60;
    pipe_ready_mode[1] = READY_RANDOM;
    check_stalls_live(0, "pipe 0 stalled");
    ring_access(1, REG_PIPE0_STALLS, ~count_pipe_stalls[0], value, error, answered, send_edge, answer_edge);
    if (!answered || !error || value != 32'd0) begin
      report($sformatf("write to PIPE0_STALLS answered %0d with error %0d and data %h", answered, error, value));
    end
    ring_access(1, REG_PIPE1_STALLS, 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered || !error || value != 32'd0) begin
      report($sformatf("write to PIPE1_STALLS answered %0d with error %0d and data %h", answered, error, value));
    end
    release_pipe(0);
    release_pipe(1);
    expect_stalls(count_pipe_stalls[0], count_pipe_stalls[1], "after writes");

    // clear in mid-count
    stall_edges[0].delete();
    stall_edges[1].delete();
    stall_logging = 1;
    hold_pipe(1, "clear");
    pipe_ready_percent[0] = 50;
    pipe_ready_mode[0] = READY_RANDOM;
    clocks(5);
    count_clear();
    send_edge = cycles_base_low;
    answer_edge = cycles_base_high;
    clocks($urandom_range(40, 10));
    release_pipe(0);
    release_pipe(1);
    stall_logging = 0;
    last_edge = stall_edges[1][$];
    if (stalls_from(1, send_edge) != last_edge - send_edge + 1) begin
      report("bench: pipe 1 did not stall on every edge across the COUNT_CLEAR");
    end

    // Pipe 1 stalls on every edge across the clear, so its count gives the first edge counted after it. That is
    // the write's edge or the next one, as a counter may lag its event by one cycle. Pipe 0 must count from the
    // same edge.
    reg_read(REG_PIPE1_STALLS, value);
    first_counted = last_edge - int'(value) + 1;
    $display("COUNT_CLEAR in mid-count: sent at edge %0d, answered at edge %0d, first counted edge %0d", send_edge,
             answer_edge, first_counted);
    if (first_counted <= send_edge || first_counted > answer_edge) begin
      report($sformatf("PIPE1_STALLS reads %0d after a COUNT_CLEAR in mid-count, expected %0d to %0d", value,
                       last_edge - answer_edge + 1, last_edge - send_edge));
      first_counted = answer_edge;
    end
    expected = stalls_from(0, first_counted);
    reg_read(REG_PIPE0_STALLS, value);
    if (int'(value) != expected) begin
      report($sformatf("PIPE0_STALLS reads %0d after a COUNT_CLEAR in mid-count, expected %0d from edge %0d", value,
                       expected, first_counted));
    end
    count_pipe_stalls[0] = expected;
    count_pipe_stalls[1] = stalls_from(1, first_counted);
    stalls_in_clear[0] = 0;
    stalls_in_clear[1] = 0;

    // main reset in mid-stall
    stall_pipe(1, $urandom_range(40, 10), "before the main reset");
    hold_pipe(0, "main reset");
    clocks(20);
    rst_n = 0;
    low_edge = cycle + 1;
    clocks(10);
    release_pipe(0);
    ring_access(0, REG_PIPE0_STALLS, 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered || !error || value != 32'd0) begin
      report($sformatf("PIPE0_STALLS read during the main reset answered %0d with error %0d and data %h, expected error and 0",
                       answered, error, value));
    end
    while (cycle < low_edge + 150) begin
      @(negedge clk);
    end
    rst_n = 1;
    high_edge = cycle + 1;
    ring_access(0, REG_PIPE0_STALLS, 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered || value != 32'd0 || (error && send_edge > high_edge + 1)) begin
      report($sformatf("first PIPE0_STALLS read after the main reset answered %0d with error %0d and data %h", answered,
                       error, value));
    end
    expect_stalls(0, 0, "after the main reset");

    // later stalls count from zero
    clocks(600);
    held[0] = $urandom_range(60, 20);
    held[1] = $urandom_range(60, 20);
    stall_pipe(0, held[0], "after the main reset");
    stall_pipe(1, held[1], "after the main reset");
    expect_stalls(held[0], held[1], "stalls after the main reset");

    // ring reset in mid-stall
    hold_pipe(0, "ring reset");
    pipe_ready_percent[1] = 70;
    pipe_ready_mode[1] = READY_RANDOM;
    transfers_before = pipe_transfers[1];
    ring_reset_pulse(6);
    ring_model.cycles(1);
    check_stalls_live(0, "first access after the ring reset");
    release_pipe(0);
    release_pipe(1);
    if (pipe_transfers[1] == transfers_before) report("pipe 1 moved no word across the ring reset");
    expect_stalls(count_pipe_stalls[0], count_pipe_stalls[1], "after the ring reset");
    launches_left = 0;
    wait_quiet(20000, "stall counters drain");
    check_counters("stall counters");

    // Both pipes stall with the unit otherwise idle. The counters sit behind a clock gate, so a stall must
    // open it on its own.
    for (int p = 0; p < 2; p++) begin
      pipe_ready_force[p] = 0;
      pipe_ready_mode[p] = READY_FORCED;
      counts_before[p] = count_pipe_stalls[p];
    end
    launch(program_choices[0]);
    launch(program_choices[1]);
    low_edge = cycle;
    while (count_pipe_stalls[0] == counts_before[0] || count_pipe_stalls[1] == counts_before[1]) begin
      @(negedge clk);
      if (cycle - low_edge > 2000) begin
        report("idle stalls: a pipe offered no word for 2000 cycles");
        finish_run();
      end
    end
    clocks($urandom_range(300, 200));
    release_pipe(0);
    clocks($urandom_range(100, 50));
    release_pipe(1);
    wait_quiet(20000, "idle stalls");
    check_counters("after stalls on an idle unit");
  endtask

  // short branching clauses and stray branch results

  task automatic test_branch();
    int blocked;
    int blocked_strays;
    watchdog_cycles = 60000;
    start_bench();
    l2_timing(8, 16, 0, 0, 100);
    build_block(16'h0000, 28'h0300000, 8, 10, MIX_BRANCH);
    backward_budget = 6;
    branch_delay_min = 1;
    branch_delay_max = 12;
    stray_on_branch_end = 1;
    dual_branch_percent = 15;
    blocked_strays = 0;
    active_target = 16;
    launches_left = 64;
    while (launches_left > 0 || live_warps() > 4) begin
      clocks($urandom_range(200, 100));
      push_branch($urandom_range(1, 0), $urandom_range(63, 40), 28'($urandom), cycle + 2);
      blocked = blocked_warp();
      if (blocked >= 0) begin
        push_branch($urandom_range(1, 0), blocked, 28'($urandom), cycle + 2);
        blocked_strays++;
      end
    end
    $display("branch: %0d stray results for resident warps blocked on a slot", blocked_strays);
    launches_left = 0;
    wait_quiet(30000, "branch drain");

    // a long run of stray branch results on both ports
    for (int i = 0; i < 150; i++) begin
      push_branch(0, $urandom_range(63, 0), 28'($urandom), cycle + 2);
      push_branch(1, $urandom_range(63, 0), 28'($urandom), cycle + 2);
    end
    clocks(600);
    check_counters("branch");
  endtask

  // Every warp is parked in DRAIN on a held slot and the chosen ones are then freed, so the parked warps decide the
  // pipe of each launch into a chosen one. A parked warp holds no staging slot.
  task automatic rotation_round(int p_park, logic [WARPS-1:0] chosen, int launches, string what);
    int base;
    int pointer;
    int blocked;
    bit stray_return [WARPS];
    hold_new_warps = 1;
    base = assigned_order.size();
    for (int i = 0; i < warp_total; i++) begin
      launch(p_park);
    end
    wait_assigned(base + warp_total, 4000);
    for (int w = 0; w < warp_total; w++) begin
      wait_until_clauses(w, 1, 8000, what);
    end
    hold_new_warps = 0;
    for (int w = 0; w < warp_total; w++) begin
      if (chosen[w]) begin
        release_returns(w, 5 + w % 8);
      end
    end
    for (int w = 0; w < warp_total; w++) begin
      if (chosen[w]) begin
        wait_free(w, 4000, what);
      end
    end

    // traffic on the chosen warps, with a stray branch result or a stray return for each blocked one in turn
    active_target = WARPS;
    launches_left = launches;
    pointer = 0;
    for (int w = 0; w < warp_total; w++) begin
      stray_return[w] = 0;
    end
    while (launches_left > 0 || live_warps() > WARPS - $countones(chosen)) begin
      clocks(20);
      blocked = blocked_warp_from(pointer, chosen);
      if (blocked >= 0) begin
        if (stray_return[blocked]) begin
          schedule_return(blocked, $urandom_range(7, 6), cycle + 2, -1);
        end
        else begin
          push_branch($urandom_range(1, 0), blocked, 28'($urandom), cycle + 2);
        end
        stray_return[blocked] = !stray_return[blocked];
        pointer = blocked + 1;
      end
    end

    for (int w = 0; w < warp_total; w++) begin
      if (!chosen[w]) begin
        release_returns(w, 5 + 2 * w);
      end
    end
    wait_quiet(20000, what);
  endtask

  // every warp resident, the warp limit, a launch waiting for a retire, every warp number on both pipes

  task automatic test_warps();
    int p_hold;
    int p_all;
    int blocked;
    int p_park;
    logic [WARPS-1:0] chosen;
    logic [31:0] value;
    watchdog_cycles = 80000;
    start_bench();
    l2_timing(8, 12, 0, 0, 100);
    hold_new_warps = 1;
    p_hold = new_program(16'h0000, 28'h0004000);
    add_clause(p_hold, 2, 1, 6'b000001, 1, 0, 0, 0);
    add_clause(p_hold, 1, 0, 6'b000001, 0, 0, 0, 1);
    p_all = new_program(16'h0000, program_end[p_hold]);
    for (int slot = 0; slot < 6; slot++) begin
      add_clause(p_all, 1, 0, 6'(1 << slot), 1, slot, 0, 0);
    end
    add_clause(p_all, 2, 1, 6'b111111, 0, 0, 0, 1);

    // every slot of every warp pending at once, then cleared from random ports
    for (int i = 0; i < warp_total; i++) begin
      launch(p_all);
    end
    wait_assigned(WARPS, 4000);
    for (int w = 0; w < warp_total; w++) begin
      wait_until_clauses(w, 6, 8000, "every slot");
    end
    reg_expect(REG_STATUS, 32'(WARPS), "STATUS with every slot pending");
    for (int w = 0; w < warp_total; w++) begin
      release_returns(w, $urandom_range(200, 5));
    end
    wait_quiet(10000, "every slot");
    assigned_order.delete();

    // every warp resident and waiting on one slot
    for (int i = 0; i < warp_total; i++) begin
      launch(p_hold);
    end
    wait_assigned(WARPS, 4000);
    for (int w = 0; w < warp_total; w++) begin
      wait_until_clauses(w, 1, 8000, "all warps");
    end
    reg_expect(REG_STATUS, 32'(WARPS), "STATUS with every warp resident");

    // no free warp: one launch waits in the holding register, the next at the port
    launch(p_hold);
    launch(p_hold);
    clocks(300);
    if (!holding_valid || launch_queue.size() != 1) report("bench: launches not waiting as planned");
    release_returns(37, 5);
    wait_assigned(WARPS + 1, 4000);
    if (assigned_order[WARPS] != 37) report($sformatf("bench: launch went to warp %0d", assigned_order[WARPS]));
    clocks(100);
    if (!holding_valid) report("bench: second launch not held");

    // warp limit below every free warp
    set_warp_limit(8);
    reg_expect(REG_WARP_LIMIT, 32'd8, "WARP_LIMIT");
    for (int w = 40; w < 46; w++) begin
      release_returns(w, 5);
      wait_free(w, 4000, "warp limit");
    end
    clocks(200);
    if (!holding_valid) report("bench: launch allocated above the warp limit");
    reg_expect(REG_STATUS, 32'(WARPS - 6), "STATUS after six retires");
    release_returns(3, 5);
    wait_assigned(WARPS + 2, 4000);
    if (assigned_order[WARPS + 1] != 3) report($sformatf("bench: launch went to warp %0d", assigned_order[WARPS + 1]));

    // limit read back
    set_warp_limit(65);
    reg_expect(REG_WARP_LIMIT, 32'd64, "WARP_LIMIT written 65");
    set_warp_limit(200);
    reg_expect(REG_WARP_LIMIT, 32'd64, "WARP_LIMIT written 200");
    set_warp_limit(127);
    reg_expect(REG_WARP_LIMIT, 32'd64, "WARP_LIMIT written 127");
    set_warp_limit(5);
    reg_expect(REG_WARP_LIMIT, 32'd5, "WARP_LIMIT written 5");
    set_warp_limit(0);
    reg_expect(REG_WARP_LIMIT, 32'd0, "WARP_LIMIT written 0");
    launch(p_hold);
    clocks(300);
    if (!holding_valid) report("bench: launch allocated with a warp limit of 0");
    set_warp_limit(64);
    wait_assigned(WARPS + 3, 4000);
    if (assigned_order[WARPS + 2] != 40) report($sformatf("bench: launch went to warp %0d", assigned_order[WARPS + 2]));
    for (int i = 0; i < 5; i++) begin
      launch(p_hold);
    end
    wait_assigned(WARPS + 8, 4000);
    reg_expect(REG_STATUS, 32'(WARPS), "STATUS full again");

    // drain
    for (int w = 0; w < warp_total; w++) begin
      release_returns(w, 5 + 3 * w);
    end
    hold_new_warps = 0;
    wait_quiet(20000, "warps drain");
    check_counters("warps");

    // dependent programs on every warp at once
    build_block(16'h0000, 28'h0005000, 8, 8, MIX_DEPEND);
    active_target = WARPS;
    launches_left = 128;
    while (launches_left > 0) begin
      clocks(20);
      blocked = blocked_warp();
      if (blocked >= 0) begin
        push_branch($urandom_range(1, 0), blocked, 28'($urandom), cycle + 2);
      end
    end
    wait_quiet(20000, "dependent programs on every warp");
    check_counters("dependent programs on every warp");

    // dependent and branching programs on every warp number, on both pipes
    p_park = new_program(16'h0000, 28'h0007000);
    add_clause(p_park, 1, 0, 6'b000001, 1, 0, 0, 1);
    build_block(16'h0000, 28'h0006000, 12, 8, MIX_ROTATE);
    // a run of twelve warps from an odd number frees as many warps of each pipe, so its odd warps go to pipe 0
    for (int first = 1; first < WARPS - 1; first += 12) begin
      for (int w = 0; w < warp_total; w++) begin
        chosen[w] = w >= first && w < first + 12 && w < WARPS - 1;
      end
      rotation_round(p_park, chosen, 3 * $countones(chosen), $sformatf("rotation from warp %0d", first));
    end
    chosen = '0;
    chosen[0] = 1;
    chosen[1] = 1;
    chosen[3] = 1;
    chosen[WARPS - 1] = 1;
    rotation_round(p_park, chosen, 16, "rotation over the end warps");

    // warp 55 is allocated only with every other warp resident, which leaves pipe 1 the lighter
    for (int w = 0; w < warp_total; w++) begin
      if (seen_clauses[w][0] == 0 && w != WARPS - 1) report($sformatf("bench: warp %0d issued nothing on pipe 0", w));
      if (seen_clauses[w][1] == 0) report($sformatf("bench: warp %0d issued nothing on pipe 1", w));
      if (seen_waits[w] == 0) report($sformatf("bench: warp %0d issued no clause that waits on a slot", w));
      if (seen_branches[w] == 0) report($sformatf("bench: warp %0d took no branch", w));
      if (seen_strays[w] == 0) report($sformatf("bench: warp %0d got no stray branch result while blocked", w));
      if (seen_retires[w] < 2) report($sformatf("bench: warp %0d retired fewer than two times", w));
    end
    check_counters("rotation over every warp");
  endtask

  // returns: one slot on several ports, set against return, strays, slots 6 and 7

  task automatic test_returns();
    int p_ret;
    int p_four;
    int p_rule;
    int w;
    int sample_edge;
    int four [4];
    watchdog_cycles = 60000;
    start_bench();
    l2_timing(8, 12, 0, 0, 100);
    hold_new_warps = 1;
    p_ret = new_program(16'h0000, 28'h0003000);
    add_clause(p_ret, 1, 0, 6'b000010, 1, 1, 0, 0);
    add_clause(p_ret, 1, 0, 6'b000110, 1, 2, 0, 0);
    add_clause(p_ret, 1, 0, 6'b001100, 1, 3, 0, 0);
    add_clause(p_ret, 1, 0, 6'b001000, 1, 6, 0, 0);
    add_clause(p_ret, 1, 0, 6'b000000, 1, 7, 0, 0);
    add_clause(p_ret, 1, 0, 6'b000001, 1, 0, 0, 0);
    add_clause(p_ret, 1, 0, 6'b010001, 1, 4, 0, 0);
    add_clause(p_ret, 1, 0, 6'b010000, 0, 0, 0, 1);
    p_four = new_program(16'h0000, program_end[p_ret]);
    add_clause(p_four, 2, 0, 6'b100000, 1, 5, 0, 0);
    add_clause(p_four, 1, 0, 6'b100000, 0, 0, 0, 1);
    p_rule = new_program(16'h0000, program_end[p_four]);
    add_clause(p_rule, 1, 0, 6'b001000, 1, 3, 0, 0);
    add_clause(p_rule, 1, 0, 6'b100000, 1, 5, 0, 0);
    add_clause(p_rule, 1, 0, 6'b001000, 1, 5, 0, 0);
    add_clause(p_rule, 1, 0, 6'b100000, 0, 0, 0, 1);

    launch(p_ret);
    wait_assigned(1, 2000);
    w = assigned_order[0];
    wait_until_clauses(w, 1, 4000, "returns");
    clocks(300);

    // two ports on one pending slot; a return in the cycle that sets slot 2
    sample_edge = cycle + 3;
    send_held(w, 1, sample_edge, PORT_LS);
    schedule_return(w, 1, sample_edge, PORT_TEX);
    schedule_return(w, 2, sample_edge + 1, PORT_VAR);
    warp_hint[w] = sample_edge + 2;
    wait_until_starts(w, 2, 2000, "set wins");
    wait_until_clauses(w, 2, 2000, "set wins");
    clocks(300);
    if (warp_starts[w] != 2) report("clause waiting on slot 2 issued after the set won");
    if (count_stray_returns != 1) report("bench: stray count after the set");
    expect_strays("set wins");

    // a return in the cycle after the grant that sets slot 3 clears it
    sample_edge = cycle + 3;
    send_held(w, 2, sample_edge, PORT_ATTR);
    schedule_return(w, 3, sample_edge + 2, PORT_LS);
    warp_hint[w] = sample_edge + 2;
    wait_until_starts(w, 3, 2000, "return after set");
    wait_until_clauses(w, 3, 2000, "return after set");
    drop_held(w, 3);
    wait_until_starts(w, 4, 4000, "return after set");
    expect_strays("return after set");

    // strays: a slot never set, one slot on two ports, slots 6 and 7, a free warp
    wait_until_clauses(w, 6, 4000, "strays");
    clocks(300);
    sample_edge = cycle + 3;
    schedule_return(w, 4, sample_edge, PORT_LS);
    schedule_return(w, 5, sample_edge, PORT_TEX);
    schedule_return(w, 5, sample_edge, PORT_VAR);
    schedule_return(w, 6, sample_edge, PORT_ATTR);
    schedule_return(w, 7, sample_edge + 1, PORT_LS);
    schedule_return(40, 0, sample_edge + 1, PORT_TEX);
    clocks(20);
    if (count_stray_returns != 7) report("bench: stray count after the strays");
    expect_strays("strays");

    // all four ports on one pending slot
    sample_edge = cycle + 3;
    send_held(w, 0, sample_edge, PORT_LS);
    schedule_return(w, 0, sample_edge, PORT_TEX);
    schedule_return(w, 0, sample_edge, PORT_VAR);
    schedule_return(w, 0, sample_edge, PORT_ATTR);
    wait_until_starts(w, 7, 2000, "four ports");
    wait_until_clauses(w, 7, 2000, "four ports");
    clocks(300);
    expect_strays("four ports");

    // one slot on consecutive edges: the second is stray
    sample_edge = cycle + 3;
    send_held(w, 4, sample_edge, PORT_LS);
    schedule_return(w, 4, sample_edge + 1, PORT_LS);
    wait_until_starts(w, 8, 2000, "consecutive returns");
    clocks(50);
    if (count_stray_returns != 8) report("bench: stray count after consecutive returns");
    expect_strays("consecutive returns");
    wait_quiet(4000, "returns");

    // four warps on four ports in one cycle
    for (int i = 0; i < 4; i++) begin
      launch(p_four);
    end
    wait_assigned(5, 2000);
    for (int i = 0; i < 4; i++) begin
      four[i] = assigned_order[1 + i];
      wait_until_clauses(four[i], 1, 4000, "four warps");
    end
    clocks(300);
    sample_edge = cycle + 3;
    for (int i = 0; i < 4; i++) begin
      send_held(four[i], 5, sample_edge, i);
    end
    for (int i = 0; i < 4; i++) begin
      wait_until_starts(four[i], 2, 2000, "four warps");
    end
    wait_quiet(4000, "four warps");
    expect_strays("four warps");

    // the set wins over a return for a slot that was pending
    launch(p_rule);
    wait_assigned(6, 2000);
    w = assigned_order[5];
    wait_until_clauses(w, 2, 4000, "set over pending");
    clocks(300);
    sample_edge = cycle + 3;
    send_held(w, 3, sample_edge, PORT_VAR);
    send_held(w, 5, sample_edge + 1, PORT_TEX);
    warp_hint[w] = sample_edge + 2;
    wait_until_starts(w, 3, 2000, "set over pending");
    wait_until_clauses(w, 3, 2000, "set over pending");
    clocks(300);
    if (warp_starts[w] != 3) report("clause waiting on slot 5 issued after the set won");
    sample_edge = cycle + 3;
    send_held(w, 5, sample_edge, PORT_ATTR);
    wait_until_starts(w, 4, 2000, "set over pending");
    wait_quiet(4000, "set over pending");

    // a long run of stray returns on every port, enough to reach bit 9 of the counter
    for (int i = 0; i < 160; i++) begin
      for (int q = 0; q < 4; q++) begin
        schedule_return($urandom_range(63, 0), $urandom_range(7, 0), cycle + 3 + i, q);
      end
    end
    clocks(200);
    check_counters("returns");
  endtask

  // main reset alone, in mid-traffic

  task automatic test_main_reset();
    int before_programs [$];
    int after_programs [$];
    logic [31:0] value;
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    int low_edge;
    int high_edge;
    watchdog_cycles = 60000;
    start_bench();
    l2_timing(10, 30, 20, 6, 100);
    build_block(16'h0042, 28'h0400000, 4, 12, MIX_WORKLOAD);
    before_programs = program_choices;
    build_block(16'h0000, 28'h0400000, 4, 12, MIX_WORKLOAD);
    after_programs = program_choices;

    // an odd number of accesses before the reset, the last a write
    reg_expect(REG_ID, ID_VALUE, "ID");
    set_code_base(16'h0042);
    program_choices = before_programs;
    active_target = 24;
    launches_left = 1000;
    clocks(1500);

    // a write just before the reset
    launches_left = 0;
    background_done = 0;
    fork
      begin
        ring_access(1, REG_WARP_LIMIT, 32'd40, value, error, answered, send_edge, answer_edge);
        background_done = 1;
      end
    join_none
    clocks(20);
    rst_n = 0;
    low_edge = cycle + 1;
    while (!background_done) begin
      @(negedge clk);
    end
    if (!answered) report("write just before the main reset not answered");
    if (answer_edge < low_edge + 2 && error) report("write answered with the error bit before the main reset");
    clocks(10);

    // during the reset: a launch and a branch result wait at their ports, returns are dropped
    launch(after_programs[0]);
    push_branch(0, 50, 28'h1234567, cycle + 1);
    for (int i = 0; i < 12; i++) begin
      schedule_return($urandom_range(63, 0), $urandom_range(7, 0), cycle + 2 + i, -1);
    end
    ring_access(0, REG_WARP_LIMIT, 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered || !error || value != 32'd0) begin
      report($sformatf("read during the main reset answered %0d with error %0d and data %h, expected error and 0",
                       answered, error, value));
    end
    while (cycle < low_edge + 150) begin
      @(negedge clk);
    end

    // release, with returns on the edges around the end of the reset and an access in its first cycles
    rst_n = 1;
    high_edge = cycle + 1;
    $display("main reset: rst_n sampled low first at edge %0d and high again at edge %0d", low_edge, high_edge);
    for (int k = 1; k <= 4; k++) begin
      schedule_return(1, 7, high_edge + k, PORT_LS);
    end
    background_done = 0;
    fork
      begin
        ring_access(0, REG_WARP_LIMIT, 32'd0, value, error, answered, send_edge, answer_edge);
        background_done = 1;
      end
    join_none
    clocks(8);
    $display("after the main reset: launch taken at edge %0d, branch result at edge %0d", last_launch_edge, last_branch_edge);
    if (last_launch_edge < high_edge || last_launch_edge > high_edge + 4) begin
      report($sformatf("launch accepted at edge %0d, the reset ended at edge %0d", last_launch_edge, high_edge + 1));
    end
    if (last_branch_edge < high_edge || last_branch_edge > high_edge + 4) begin
      report($sformatf("branch result accepted at edge %0d, the reset ended at edge %0d", last_branch_edge, high_edge + 1));
    end
    while (!background_done) begin
      @(negedge clk);
    end
    if (!answered) report("read after the main reset not answered");
    if (error && value != 32'd0) report($sformatf("read answered with error and data %h", value));
    if (!error && value != 32'd64) report($sformatf("WARP_LIMIT reads %0d after the main reset, expected 64", value));
    if (send_edge > high_edge + 1 && error) report("read after the main reset answered with the error bit");

    // traffic from the reset code window
    program_choices = after_programs;
    active_target = 16;
    launches_left = 40;
    while (launches_left > 0) begin
      clocks(100);
    end
    wait_quiet(30000, "after the main reset");
    reg_expect(REG_WARP_LIMIT, 32'd64, "WARP_LIMIT after the main reset");
    reg_expect(REG_CODE_BASE, 32'd0, "CODE_BASE after the main reset");
    check_counters("after the main reset");
  endtask

  // ring reset alone, in mid-traffic

  task automatic ring_reset_pulse(int length);
    ring_model.cycles(1);
    ring_rst_n = 0;
    ring_model.cycles(length);
    ring_rst_n = 1;
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    watchdog_cycles = 60000;
    start_bench();
    l2_timing(10, 20, 0, 0, 100);
    build_block(16'h0000, 28'h0500000, 4, 12, MIX_WORKLOAD);
    active_target = 16;
    launches_left = 1000;
    clocks(500);
    set_warp_limit(48);

    // a write in flight when the ring reset starts completes in the main domain
    launch_check_resume = cycle + 100000;
    background_done = 0;
    fork
      begin
        ring_access(1, REG_WARP_LIMIT, 32'd33, value, error, answered, send_edge, answer_edge);
        background_done = 1;
      end
    join_none
    ring_model.cycles(3);
    ring_rst_n = 0;
    ring_model.cycles(8);
    while (!background_done) begin
      @(negedge clk);
    end
    if (answered && error) report("write answered with the error bit");
    warp_limit_model = 33;
    launch_check_resume = cycle + 6;

    // an access in the first cycle after the ring reset ends
    ring_model.cycles(1);
    ring_rst_n = 1;
    ring_model.cycles(1);
    ring_access(0, REG_WARP_LIMIT, 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered || error || value != 32'd33) begin
      report($sformatf("first read after the ring reset answered %0d with error %0d and data %0d, expected 33",
                       answered, error, value));
    end

    // a packet that reaches the node in reset is dropped
    ring_model.cycles(1);
    ring_rst_n = 0;
    ring_model.cycles(4);
    ring_access(1, REG_WARP_LIMIT, 32'd7, value, error, answered, send_edge, answer_edge);
    if (answered) report("packet answered by a ring node in reset");
    ring_model.cycles(2);
    ring_rst_n = 1;
    ring_model.cycles(4);
    reg_expect(REG_WARP_LIMIT, 32'd33, "WARP_LIMIT after a write sent into the ring reset");

    // COUNT_CLEAR in flight across a ring reset takes effect once
    launches_left = 0;
    wait_quiet(30000, "ring reset traffic");
    check_counters("before the ring reset");
    background_done = 0;
    fork
      begin
        ring_access(1, REG_COUNT_CLEAR, $urandom, value, error, answered, send_edge, answer_edge);
        background_done = 1;
      end
    join_none
    ring_model.cycles(3);
    ring_rst_n = 0;
    ring_model.cycles(8);
    while (!background_done) begin
      @(negedge clk);
    end
    ring_model.cycles(1);
    ring_rst_n = 1;
    ring_model.cycles(4);
    count_clauses = 0;
    count_tuples = 0;
    count_constants = 0;
    count_stray_returns = 0;
    count_stray_branches = 0;
    count_launches = 0;
    count_retires = 0;
    count_hits = 0;
    count_pipe_stalls[0] = 0;
    count_pipe_stalls[1] = 0;
    requests_at_clear = l2_model.requests;
    cycles_base_low = send_edge;
    cycles_base_high = send_edge + 80;
    clocks(300);
    check_counters("after a COUNT_CLEAR across the ring reset");

    // a ring reset one or two cycles after a COUNT_CLEAR arrives: the clear is made once or not at all, never again later
    for (int delay = 0; delay < 3; delay++) begin
      int base_low;
      int base_high;
      int read_send;
      int read_answer;
      logic [31:0] cycles_value;
      base_low = cycles_base_low;
      base_high = cycles_base_high;
      background_done = 0;
      fork
        begin
          ring_access(1, REG_COUNT_CLEAR, $urandom, value, error, answered, send_edge, answer_edge);
          background_done = 1;
        end
      join_none
      while (!ring_model.held) begin
        ring_model.cycles(1);
      end
      ring_model.cycles(delay);
      ring_rst_n = 0;
      ring_model.cycles(8);
      while (!background_done) begin
        @(negedge clk);
      end
      ring_model.cycles(1);
      ring_rst_n = 1;
      ring_model.cycles(2);
      ring_access(0, REG_CYCLES, 32'd0, cycles_value, error, answered, read_send, read_answer);
      if (!answered || error) report("CYCLES read after a ring reset failed");
      if (int'(cycles_value) >= read_send - send_edge - 43 && int'(cycles_value) <= read_answer - send_edge + 3) begin
        cycles_base_low = send_edge;
        cycles_base_high = send_edge + 40;
        $display("COUNT_CLEAR cut by a ring reset %0d cycles after it arrived: made once", delay + 1);
      end
      else if (int'(cycles_value) >= read_send - base_high - 3 && int'(cycles_value) <= read_answer - base_low + 3) begin
        $display("COUNT_CLEAR cut by a ring reset %0d cycles after it arrived: not made", delay + 1);
      end
      else if (int'(cycles_value) < read_send - base_high - 3 || int'(cycles_value) > read_answer - base_low + 3) begin
        report($sformatf("CYCLES reads %0d after a COUNT_CLEAR cut by a ring reset %0d cycles after it arrived", cycles_value, delay + 1));
      end
    end
    check_counters("after COUNT_CLEARs cut by ring resets");

    // packets for other nodes pass after the reset
    for (int i = 0; i < 6; i++) begin
      ring_model.pass(1'($urandom), 0, 1'($urandom), 4'(1 + $urandom_range(14, 0)), 8'($urandom), $urandom);
    end
    launches_left = 30;
    while (launches_left > 0) begin
      clocks(100);
    end
    wait_quiet(30000, "after the ring reset");
    check_counters("after the ring reset");

    ring_cut_accesses();
  endtask

  // The master starts an access at a ring falling edge, and the node takes the packet at the second rising edge.
  task automatic start_access(bit write, logic [7:0] addr, logic [31:0] data);
    @(negedge ring_clk);
    ring_model.request_pass = 0;
    ring_model.request_write = write;
    ring_model.request_addr = addr;
    ring_model.request_data = data;
    ring_model.request_done = 0;
    ring_model.request = 1;
  endtask

  task automatic end_access(output logic [31:0] value, output bit error, output bit answered);
    while (!ring_model.request_done) begin
      @(negedge clk);
    end
    ring_model.request = 0;
    value = ring_model.result_data;
    error = ring_model.result_error;
    answered = ring_model.result_answered;
  endtask

  // An access cut by a ring reset whose pin is first sampled low delay edges after the node takes the packet,
  // and held low for length cycles. The task returns in the first ring cycle after the pin rises.
  task automatic cut_access(bit write, logic [7:0] addr, logic [31:0] data, int delay, int length,
                            output logic [31:0] value, output bit error, output bit answered);
    start_access(write, addr, data);
    repeat (delay + 1) @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (length) @(negedge ring_clk);
    end_access(value, error, answered);
    ring_rst_n = 1;
    @(negedge ring_clk);
  endtask

  // a read whose answer must be its own
  task automatic read_own(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    ring_access(0, addr, 32'd0, value, error, answered, send_edge, answer_edge);
    if (!answered || error || value != expected) begin
      report($sformatf("%s: read of %h answered %0d with error %0d and data %h, expected %h", what, addr, answered, error,
                       value, expected));
    end
  endtask

  // accesses cut by resets: each is made at most once, never replayed later, and the next access gets its own answer
  task automatic ring_cut_accesses();
    logic [31:0] value;
    logic [31:0] limit;
    logic [31:0] fresh;
    bit error;
    bit answered;
    bit made;
    int send_edge;
    int answer_edge;
    int p_warm;
    logic [41:0] line;
    int requests;
    int ring_errors;
    string what;
    string outcomes;
    watchdog_cycles = cycle + 120000;
    launch_check_resume = cycle + 1000000;
    reg_read(REG_WARP_LIMIT, limit);

    // WARP_LIMIT writes and ID reads cut in every phase of the handshake, then a new value that must stay
    for (int length = 4; length <= 7; length += 3) begin
      outcomes = "";
      for (int delay = 0; delay < 8; delay++) begin
        for (int kind = 0; kind < 2; kind++) begin
          what = kind ? "ID read" : "WARP_LIMIT write";
          what = {what, $sformatf(" cut %0d ring cycles after it was taken, reset for %0d", delay, length)};
          fresh = 32'(10 + delay * 5 + length);
          ring_errors = ring_model.errors;
          cut_access(kind == 0, kind ? REG_ID : REG_WARP_LIMIT, fresh, delay, length, value, error, answered);
          if (ring_model.errors != ring_errors) $display("%s: the node sent its answer in reset", what);
          if (answered && (error || (kind == 1 && value != ID_VALUE))) begin
            report($sformatf("%s: answered with error %0d and data %h", what, error, value));
          end
          ring_access(0, REG_WARP_LIMIT, 32'd0, value, error, answered, send_edge, answer_edge);
          made = kind == 0 && value == fresh;
          if (!answered || error || !(value == limit || made)) begin
            report($sformatf("%s: first read after the reset answered %0d with error %0d and data %h, expected %h or the written %h",
                             what, answered, error, value, limit, fresh));
          end
          if (kind == 0 && made) outcomes = {outcomes, " made"};
          if (kind == 0 && !made) outcomes = {outcomes, " not made"};
          if (made) limit = fresh;
          limit = (limit == 32'd61) ? 32'd62 : 32'd61;
          reg_write(REG_WARP_LIMIT, limit);
          read_own(REG_WARP_LIMIT, limit, what);
          clocks(200);
          read_own(REG_WARP_LIMIT, limit, {what, ", 200 cycles later"});
        end
      end
      $display("WARP_LIMIT writes cut by a ring reset of %0d cycles, 0 to 7 cycles after the node took them:%s", length, outcomes);
    end
    set_warp_limit(64);
    launch_check_resume = cycle + 6;

    // INVALIDATE cut in every phase: line L is fetched again at most once, and not after later accesses
    p_warm = new_program(16'h0000, 28'h0510000);
    add_clause(p_warm, 2, 0, 6'b000000, 0, 0, 0, 1);
    line = {16'h0000, 26'(28'h0510000 >> 2)};
    outcomes = "";
    for (int delay = 0; delay < 8; delay++) begin
      what = $sformatf("INVALIDATE cut %0d ring cycles after it was taken", delay);
      launch(p_warm);
      wait_quiet(4000, what);
      requests = l2_model.times_requested(line);
      ring_errors = ring_model.errors;
      cut_access(1, REG_INVALIDATE, $urandom, delay, 4, value, error, answered);
      if (ring_model.errors != ring_errors) $display("%s: the node sent its answer in reset", what);
      if (answered && error) report($sformatf("%s: answered with the error bit", what));
      read_own(REG_ID, ID_VALUE, what);
      l2_model.forget_on_drain = 1;
      launch(p_warm);
      wait_quiet(4000, what);
      made = l2_model.times_requested(line) != requests;
      if (made) outcomes = {outcomes, " made"};
      if (!made) outcomes = {outcomes, " not made"};
      if (l2_model.times_requested(line) > requests + 1) begin
        report($sformatf("%s: line L fetched %0d times", what, l2_model.times_requested(line) - requests));
      end
      requests = l2_model.times_requested(line);
      for (int i = 0; i < 3; i++) begin
        clocks(150);
        read_own(REG_ID, ID_VALUE, what);
        launch(p_warm);
        wait_quiet(4000, what);
      end
      if (l2_model.times_requested(line) != requests) report($sformatf("%s: invalidation made again later", what));
    end
    $display("INVALIDATE cut by a ring reset 0 to 7 cycles after the node took it:%s", outcomes);

    // both resets together during a write, released in either order
    for (int order = 0; order < 2; order++) begin
      for (int delay = 0; delay < 8; delay += 2) begin
        what = $sformatf("both resets %0d ring cycles into a WARP_LIMIT write, ", delay);
        what = {what, order ? "main released first" : "ring released first"};
        set_warp_limit(40);
        ring_errors = ring_model.errors;
        start_access(1, REG_WARP_LIMIT, 32'd21);
        repeat (delay + 1) @(negedge ring_clk);
        ring_rst_n = 0;
        rst_n = 0;
        repeat (4) @(negedge ring_clk);
        end_access(value, error, answered);
        if (ring_model.errors != ring_errors) $display("%s: the node sent its answer in reset", what);

        // a packet sent into both resets is dropped
        ring_access(0, REG_ID, 32'd0, value, error, answered, send_edge, answer_edge);
        if (answered) report($sformatf("%s: packet answered with both resets asserted", what));
        if (order == 0) begin
          ring_rst_n = 1;
          ring_model.cycles(1);
          ring_access(0, REG_ID, 32'd0, value, error, answered, send_edge, answer_edge);
          if (!answered || !error || value != 32'd0) begin
            report($sformatf("%s: read in the main reset answered %0d with error %0d and data %h", what, answered, error, value));
          end
          ring_model.cycles(2);
          rst_n = 1;
          clocks(1);
        end
        else begin
          rst_n = 1;
          clocks(1);
          ring_model.cycles(2);
          ring_rst_n = 1;
          ring_model.cycles(1);
        end
        read_own(REG_WARP_LIMIT, 32'd64, what);
        clocks(200);
        read_own(REG_WARP_LIMIT, 32'd64, {what, ", 200 cycles later"});
      end
    end

    // a main reset from four main cycles before the request reaches the main side to just after the write is made
    outcomes = "";
    for (int delay = -4; delay < 6; delay++) begin
      what = $sformatf("main reset %0d main cycles from the request of a WARP_LIMIT write", delay);
      set_warp_limit(40);
      start_access(1, REG_WARP_LIMIT, 32'd22);

      // the node raises the request at the second edge after it takes the packet
      repeat (3) @(posedge ring_clk);
      clocks(9 + delay);
      main_reset(12);
      end_access(value, error, answered);
      if (!answered || (error && value != 32'd0)) begin
        report($sformatf("%s: answered %0d with error %0d and data %h", what, answered, error, value));
      end
      outcomes = {outcomes, error ? " error" : " made"};
      read_own(REG_WARP_LIMIT, 32'd64, what);
      clocks(200);
      read_own(REG_WARP_LIMIT, 32'd64, {what, ", 200 cycles later"});
    end
    $display("WARP_LIMIT writes with a main reset from -4 to 5 main cycles after their request:%s", outcomes);

    // traffic after the resets
    launches_left = 20;
    while (launches_left > 0) begin
      clocks(100);
    end
    wait_quiet(30000, "after the cut accesses");
    check_counters("after the cut accesses");
  endtask

  // register ring: every register, counters, code window, unmapped addresses

  function automatic bit mapped(logic [7:0] address);
    return (address <= 8'h05) || (address >= 8'h10 && address <= 8'h1b);
  endfunction

  task automatic sequential_program(logic [15:0] window, logic [27:0] start, int clauses, output int program_index);
    program_index = new_program(window, start);
    for (int i = 0; i < clauses; i++) begin
      add_clause(program_index, $urandom_range(8, 1), $urandom_range(3, 0), 6'b000000, 0, 0, 0, i == clauses - 1);
    end
  endtask

  // the same headers at the same pcs in another window, with new bodies
  function automatic int clone_program(int source, logic [15:0] window);
    int program_index;
    logic [27:0] pc;
    logic [127:0] header;
    int words;
    program_index = new_program(window, clause_pc[program_first[source]]);
    for (int i = 0; i < program_length[source]; i++) begin
      pc = clause_pc[program_first[source] + i];
      header = l2_model.read_word({program_window[source], pc});
      words = header_tuples(header) + header_consts(header);
      l2_model.write_word({window, pc}, header);
      for (int k = 0; k < words; k++) begin
        l2_model.write_word({window, pc + 28'(1 + k)}, {$urandom, $urandom, $urandom, $urandom});
      end
      clause_pc[clause_total] = pc;
      clause_program[clause_total] = program_index;
      clause_lookup[{window, pc}] = clause_total;
      clause_total++;
      program_length[program_index]++;
      program_end[program_index] = pc + 28'(1 + words);
    end
    return program_index;
  endfunction

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    logic [7:0] address;
    logic [7:0] unmapped_list [$];
    logic [7:0] read_only [$];
    int p_warm;
    int p_window1;
    int p_window2;
    int p_rewritten;
    int p_held;
    int p_old;
    int p_new;
    int base;
    int w;
    int requests;
    int outstanding;
    watchdog_cycles = 90000;
    start_bench();
    l2_timing(10, 20, 0, 0, 100);

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_WARP_LIMIT, 32'd64, "WARP_LIMIT at reset");
    reg_expect(REG_CODE_BASE, 32'd0, "CODE_BASE at reset");
    check_counters("reset values");

    // writable fields
    set_warp_limit(1);
    reg_expect(REG_WARP_LIMIT, 32'd1, "WARP_LIMIT written 1");
    set_warp_limit(63);
    reg_expect(REG_WARP_LIMIT, 32'd63, "WARP_LIMIT written 63");
    set_warp_limit(32'h7fffffc0);
    reg_expect(REG_WARP_LIMIT, 32'd64, "WARP_LIMIT written 7fffffc0");
    set_warp_limit(64);
    set_code_base(16'habcd);
    reg_expect(REG_CODE_BASE, 32'h0000abcd, "CODE_BASE written abcd");
    set_code_base(16'h5432);
    reg_expect(REG_CODE_BASE, 32'h00005432, "CODE_BASE written 5432");
    set_code_base(16'h0000);
    reg_expect(REG_CODE_BASE, 32'd0, "CODE_BASE written 0");

    // traffic, so that the counters hold something to lose
    sequential_program(16'h0000, 28'h0600000, 6, p_warm);
    launch(p_warm);
    launch(p_warm);
    wait_quiet(10000, "ring traffic");
    check_counters("ring traffic");

    // read-only registers ignore writes
    read_only.push_back(REG_ID);
    read_only.push_back(REG_STATUS);
    for (int a = 8'h10; a <= 8'h1b; a++) begin
      read_only.push_back(8'(a));
    end
    foreach (read_only[i]) begin
      ring_access(1, read_only[i], $urandom, value, error, answered, send_edge, answer_edge);
      if (!answered || !error) report($sformatf("write to read-only %h answered %0d with error %0d", read_only[i], answered, error));
    end

    // unmapped addresses, including every one-bit alias of a mapped address
    for (int a = 0; a < 256; a++) begin
      if (mapped(8'(a))) begin
        for (int b = 0; b < 8; b++) begin
          address = 8'(a) ^ 8'(1 << b);
          if (!mapped(address) && !(address inside {unmapped_list})) begin
            unmapped_list.push_back(address);
          end
        end
      end
    end
    unmapped_list.push_back(8'hff);
    unmapped_list.push_back(8'h1c);
    unmapped_list.push_back(8'h0f);
    foreach (unmapped_list[i]) begin
      ring_access(0, unmapped_list[i], 32'd0, value, error, answered, send_edge, answer_edge);
      if (!answered || !error || value != 32'd0) begin
        report($sformatf("read of unmapped %h answered %0d with error %0d and data %h", unmapped_list[i], answered, error, value));
      end
      ring_access(1, unmapped_list[i], 32'hffffffff, value, error, answered, send_edge, answer_edge);
      if (!answered || !error) report($sformatf("write to unmapped %h answered %0d with error %0d", unmapped_list[i], answered, error));
    end
    reg_expect(REG_ID, ID_VALUE, "ID after writes");
    reg_expect(REG_WARP_LIMIT, 32'd64, "WARP_LIMIT after writes to other addresses");
    reg_expect(REG_CODE_BASE, 32'd0, "CODE_BASE after writes to other addresses");
    check_counters("after writes to read-only and unmapped addresses");

    // the cache kept its lines through those writes
    requests = l2_model.requests;
    launch(p_warm);
    wait_quiet(10000, "warm after writes");
    if (l2_model.requests != requests) report("lines fetched again after writes to read-only and unmapped addresses");

    // packets for other nodes, and packets already served
    for (int i = 0; i < 16; i++) begin
      ring_model.pass(1'($urandom), 0, 1'($urandom), 4'(1 + (i % 15)), 8'($urandom), $urandom);
    end
    for (int i = 0; i < 8; i++) begin
      ring_model.pass(1'($urandom), 1, 1'($urandom), 4'($urandom), 8'($urandom), $urandom);
    end
    ring_model.cycles(3);

    // a new code window: no line of the old window may hit
    set_code_base(16'h0001);
    sequential_program(16'h0001, 28'h0700000, 6, p_window1);
    launch(p_window1);
    launch(p_window1);
    wait_quiet(10000, "window 1");
    sequential_program(16'h0002, 28'h0700000, 6, p_window2);
    set_code_base(16'h0002);
    launch(p_window2);
    launch(p_window2);
    wait_quiet(10000, "window 2");

    // code rewritten in place and invalidated
    sequential_program(16'h0002, 28'h0700000, 6, p_rewritten);
    reg_write(REG_INVALIDATE, $urandom);
    l2_model.forget_on_drain = 1;
    launch(p_rewritten);
    launch(p_rewritten);
    wait_quiet(10000, "rewritten code");

    // invalidation pending behind a held fill
    l2_model.hold_fills = 1;
    sequential_program(16'h0002, 28'h0710000, 3, p_held);
    launch(p_held);
    while (l2_model.outstanding() == 0) begin
      clocks(10);
    end
    clocks(100);
    outstanding = l2_model.outstanding();
    if (l2_req_valid) report("bench: a request still waits with the fills held");
    reg_write(REG_INVALIDATE, $urandom);
    l2_model.forbid_requests = 1;
    reg_read(REG_STATUS, value);
    if (!value[12] || int'(value[10:8]) != outstanding) begin
      report($sformatf("STATUS %h with an invalidation pending and %0d fills held", value, outstanding));
    end
    reg_read(REG_LOOKUPS, first);
    clocks(200);
    reg_read(REG_LOOKUPS, second);
    if (first != second) report($sformatf("%0d lookups started while an invalidation was pending", second - first));
    l2_model.forbid_requests = 0;
    l2_model.forget_on_drain = 1;
    l2_model.hold_fills = 0;
    wait_quiet(10000, "invalidation pending");
    check_counters("after the invalidation");

    // a request waiting for l2_req_ready across a CODE_BASE write keeps the invalidation pending
    sequential_program(16'h0003, 28'h0720000, 3, p_old);
    p_new = clone_program(p_old, 16'h0004);
    set_code_base(16'h0003);
    l2_model.request_ready_percent = 0;
    base = assigned_order.size();
    launch(p_old);
    wait_assigned(base + 1, 2000);
    w = assigned_order[base];
    while (!l2_req_valid) begin
      clocks(1);
    end
    clocks(50);
    warp_alt_window[w] = 16'h0003;
    warp_alt_clauses[w] = 1;
    l2_model.code_base_known = 0;
    reg_write(REG_CODE_BASE, 32'h00000004);
    code_base_model = 16'h0004;
    l2_model.code_base = 16'h0004;
    reg_read(REG_STATUS, value);
    if (!value[12] || value[10:8] == 3'd0) begin
      report($sformatf("STATUS %h with a request waiting across a CODE_BASE write", value));
    end
    clocks(100);
    reg_read(REG_STATUS, value);
    if (!value[12]) report("invalidation finished while a missed line still waited for the L2");
    l2_model.forget_on_drain = 1;
    l2_model.request_ready_percent = 100;
    wait_quiet(10000, "request across the write");
    l2_model.code_base_known = 1;
    launch(p_new);
    launch(p_new);
    wait_quiet(10000, "new window after the write");

    // a packet that arrives while the node holds a served packet is lost
    ring_model.request_intrude = 1;
    reg_expect(REG_ID, ID_VALUE, "ID with a packet arriving behind it");
    ring_model.request_intrude = 0;

    // COUNT_CLEAR
    count_clear();
    check_counters("after COUNT_CLEAR");
    launch(p_new);
    launch(p_new);
    wait_quiet(10000, "counting again");
    check_counters("counting again");

    invalidation_against_fills();
  endtask

  // A CODE_BASE or INVALIDATE write with warps resident. Until the answer the new window may
  // already show, and after it the clauses of warps resident then may still hold the old one.
  task automatic write_window(logic [7:0] addr, logic [15:0] window, output int answer_edge);
    logic [15:0] old_window;
    logic [31:0] unused;
    bit error;
    bit answered;
    int send_edge;
    old_window = code_base_model;
    l2_model.code_base_known = 0;
    l2_model.forget_until = l2_model.edge_count + 100000;
    for (int w = 0; w < warp_total; w++) begin
      warp_alt_window[w] = window;
      warp_alt_clauses[w] = 1 << 30;
    end
    ring_access(1, addr, {16'($urandom), window}, unused, error, answered, send_edge, answer_edge);
    if (!answered || error) report($sformatf("write of %h answered %0d with error %0d", addr, answered, error));
    code_base_model = window;
    l2_model.code_base = window;
    for (int w = 0; w < warp_total; w++) begin
      warp_alt_window[w] = old_window;
    end
    l2_model.forget_until = l2_model.edge_count + 300;
    l2_model.forget_on_drain = 1;
  endtask

  // STATUS read until bit 12 falls, giving the send edge of the last read that found it set and the answer
  // edge of the first that found it clear
  task automatic wait_invalidation_end(string what, output int last_pending, output int clear_edge);
    logic [31:0] value;
    bit error;
    bit answered;
    int send_edge;
    int answer_edge;
    int start;
    start = cycle;
    last_pending = NEVER;
    value = 32'h00001000;
    while (value[12]) begin
      ring_access(0, REG_STATUS, 32'd0, value, error, answered, send_edge, answer_edge);
      if (!answered || error) report($sformatf("%s: STATUS read failed", what));
      if (value[12]) last_pending = send_edge;
      clear_edge = answer_edge;
      if (value[12] && cycle - start > 5000) begin
        report($sformatf("%s: invalidation still pending after %0d cycles", what, cycle - start));
        value = '0;
      end
    end
  endtask

  // invalidation against outstanding fills: line P is valid, other lines are being filled, the write is
  // answered and a warp is launched at P, which must run the code that the L2 now holds
  task automatic invalidation_against_fills();
    logic [15:0] old_window;
    logic [15:0] new_window;
    logic [27:0] start;
    logic [41:0] line;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    int p_old;
    int p_new;
    int p_other;
    int p_other_new;
    int pool_old [$];
    int pool_new [$];
    int requests;
    int outstanding;
    int base;
    int w;
    int answer_edge;
    int release_edge;
    int last_pending;
    int clear_edge;
    int resident_count;
    string what;
    string reference;
    watchdog_cycles = cycle + 60000;
    set_code_base(16'h0005);

    // a held fill or an idle cache, with INVALIDATE over code rewritten in place or CODE_BASE over a new window
    for (int round = 0; round < 4; round++) begin
      bit busy;
      bit new_base;
      busy = round < 2;
      new_base = round % 2;
      what = new_base ? "CODE_BASE" : "INVALIDATE";
      what = {what, busy ? " with a fill held" : " with the cache idle"};
      old_window = code_base_model;
      new_window = new_base ? old_window + 16'd1 : old_window;
      start = 28'h0740000 + 28'(round * 4096);
      sequential_program(old_window, start, 2, p_old);
      sequential_program(old_window, start + 28'h800, 1, p_other);

      // line P valid
      launch(p_old);
      wait_quiet(10000, what);
      requests = l2_model.requests;
      launch(p_old);
      wait_quiet(10000, what);
      if (l2_model.requests != requests) report($sformatf("%s: line P not kept in the cache", what));

      // the lines of an unrelated clause held in the L2
      if (busy) begin
        l2_model.hold_fills = 1;
        launch(p_other);
        while (l2_model.outstanding() == 0 || l2_req_valid) begin
          clocks(1);
        end
        clocks(50);
      end
      outstanding = l2_model.outstanding();

      // the write, then a warp at P; the held line keeps the words it was requested with
      p_new = clone_program(p_old, new_window);
      p_other_new = clone_program(p_other, new_window);
      line = {new_window, start[27:2]};
      requests = l2_model.times_requested(line);
      write_window(new_base ? REG_CODE_BASE : REG_INVALIDATE, new_window, answer_edge);
      base = assigned_order.size();
      launch(p_new);
      wait_assigned(base + 1, 2000);
      w = assigned_order[base];
      if (busy) begin
        l2_model.forbid_requests = 1;
        reg_read(REG_STATUS, value);
        if (!value[12] || int'(value[10:8]) != outstanding) begin
          report($sformatf("%s: STATUS %h with %0d fills held", what, value, outstanding));
        end
        reg_read(REG_LOOKUPS, first);
        clocks(200);
        reg_read(REG_LOOKUPS, second);
        if (first != second) report($sformatf("%s: %0d lookups started while the invalidation was pending", what, second - first));
        if (warp_starts[w] != 0) report($sformatf("%s: warp %0d at P issued while the invalidation was pending", what, w));
        l2_model.forbid_requests = 0;
        l2_model.hold_fills = 0;
      end
      release_edge = busy ? cycle : answer_edge;
      reference = busy ? "their release" : "the answer";
      wait_invalidation_end(what, last_pending, clear_edge);
      if (last_pending != NEVER && (!busy || last_pending > release_edge + 60)) begin
        report($sformatf("%s: invalidation pending %0d cycles after %s", what, last_pending - release_edge, reference));
      end
      l2_model.code_base_known = 1;
      wait_until_clauses(w, program_length[p_new], 4000, what);
      wait_quiet(10000, what);

      // the held line must not have come back valid
      if (busy) begin
        launch(p_other_new);
        wait_quiet(10000, what);
      end
      if (l2_model.times_requested(line) != requests + 1) begin
        report($sformatf("%s: line P requested %0d times after the write, expected once", what,
                         l2_model.times_requested(line) - requests));
      end
      $display("%s: %0d fills outstanding at the write, STATUS bit 12 clear in the read answered %0d cycles after %s",
               what, outstanding, clear_edge - release_edge, reference);
    end

    // CODE_BASE written while warps keep missing
    what = "CODE_BASE under misses";
    old_window = code_base_model;
    new_window = old_window + 16'd1;
    for (int i = 0; i < 24; i++) begin
      sequential_program(old_window, 28'h0780000 + 28'(i * 4096 + i * 20), 3, p_old);
      pool_old.push_back(p_old);
      pool_new.push_back(clone_program(p_old, new_window));
    end
    sequential_program(old_window, 28'h0750000, 2, p_old);
    p_new = clone_program(p_old, new_window);
    launch(p_old);
    wait_quiet(10000, what);
    l2_timing(30, 40, 0, 0, 100);
    program_choices = pool_old;
    active_target = 12;
    launches_left = 1000;
    while (l2_model.outstanding() < 3) begin
      clocks(1);
    end

    // no warp is allocated while the write is under way, and the L2 then holds its beats while launches go on
    launches_left = 0;
    while (launch_queue.size() != 0 || holding_valid) begin
      clocks(1);
    end
    l2_model.hold_fills = 1;
    line = {new_window, 26'(28'h0750000 >> 2)};
    write_window(REG_CODE_BASE, new_window, answer_edge);
    base = assigned_order.size();
    launch(p_new);
    program_choices = pool_new;
    launches_left = 1000;
    reg_read(REG_LOOKUPS, first);
    clocks(300);
    reg_read(REG_LOOKUPS, second);
    if (first != second) report($sformatf("%s: %0d lookups started while the invalidation was pending", what, second - first));
    outstanding = l2_model.outstanding();
    resident_count = live_warps();
    release_edge = cycle;
    l2_model.hold_fills = 0;
    wait_invalidation_end(what, last_pending, clear_edge);
    if (last_pending != NEVER && last_pending > release_edge + 200) begin
      report($sformatf("%s: invalidation pending %0d cycles after the fills were released", what, last_pending - release_edge));
    end
    l2_model.code_base_known = 1;
    wait_assigned(base + 1, 2000);
    w = assigned_order[base];
    wait_until_clauses(w, program_length[p_new], 4000, what);
    launches_left = 0;
    wait_quiet(20000, what);
    if (l2_model.times_requested(line) != 1) begin
      report($sformatf("%s: line P requested %0d times in the new window, expected once", what, l2_model.times_requested(line)));
    end
    $display("%s: %0d fills outstanding, %0d warps resident, STATUS bit 12 clear in the read answered %0d cycles after the release",
             what, outstanding, resident_count, clear_edge - release_edge);
    l2_timing(10, 20, 0, 0, 100);
    check_counters("after the invalidations against fills");
  endtask

  // random mix with back-pressure everywhere

  task automatic test_random();
    int program_index;
    logic [27:0] pc;
    int step;
    logic [31:0] value;
    watchdog_cycles = 120000;
    start_bench();
    l2_timing(5, 80, 30, 10, 70);
    program_choices.delete();
    pc = 28'h0800000 + 28'($urandom_range(255, 0));
    for (int i = 0; i < 10; i++) begin
      build_program(16'h0000, pc, 12, MIX_RANDOM, program_index);
      program_choices.push_back(program_index);
      pc = program_end[program_index] + 28'($urandom_range(3000, 0));
    end
    for (int p = 0; p < 2; p++) begin
      pipe_ready_mode[p] = READY_RANDOM;
      pipe_ready_percent[p] = $urandom_range(95, 60);
    end
    retire_ready_percent = 70;
    branch_delay_min = 1;
    branch_delay_max = 30;
    backward_budget = 3;
    active_target = 44;
    launches_left = 200;
    while (launches_left > 0) begin
      clocks($urandom_range(700, 300));
      step = $urandom_range(7, 0);
      case (step)
        0: reg_expect(REG_ID, ID_VALUE, "ID under traffic");
        1: check_counter_live(REG_TUPLES, "TUPLES", count_tuples);
        2: schedule_return($urandom_range(63, 0), $urandom_range(7, 6), cycle + 2, -1);
        3: begin
          push_branch($urandom_range(1, 0), $urandom_range(63, 56), 28'($urandom), cycle + 2);
          step = blocked_warp();
          if (step >= 0) begin
            push_branch($urandom_range(1, 0), step, 28'($urandom), cycle + 2);
          end
        end
        4: begin
          l2_model.forget_until = l2_model.edge_count + 100000;
          last_invalidate_edge = cycle + 100;
          reg_write(REG_INVALIDATE, $urandom);
          l2_model.forget_until = l2_model.edge_count + 300;
        end
        5: check_counter_live(REG_CONSTANTS, "CONSTANTS", count_constants);
        6: check_counter_live(REG_RETIRES, "RETIRES", count_retires);
        default: begin
          resident_low = resident[0] + resident[1];
          resident_high = resident_low;
          reg_read(REG_STATUS, value);
          if (int'(value[6:0]) < resident_low || int'(value[6:0]) > resident_high || value[10:8] > 3'd4
              || value[31:13] != 19'd0 || value[11] || value[7] || (value[12] && cycle > last_invalidate_edge + 3000)) begin
            report($sformatf("STATUS %h under traffic with %0d to %0d warps resident", value, resident_low, resident_high));
          end
        end
      endcase
      if ($urandom_range(3, 0) == 0) begin
        pipe_ready_percent[$urandom_range(1, 0)] = $urandom_range(100, 40);
      end
    end
    pipe_ready_mode[0] = READY_ALWAYS;
    pipe_ready_mode[1] = READY_ALWAYS;
    retire_ready_percent = 100;
    wait_quiet(40000, "random drain");
    check_counters("random");
  endtask

  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s", test_name);
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "wakeup": test_wakeup();
      "misses": test_misses();
      "stall": begin
        test_stall();
        test_stall_counters();
      end
      "branch": test_branch();
      "warps": test_warps();
      "main_reset": test_main_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "returns": test_returns();
      "random": test_random();
      default: begin
        report($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
