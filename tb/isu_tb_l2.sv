`timescale 1ns/1ps

module isu_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [41:0]  l2_req_addr,
  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [127:0] l2_fill_data
);

  // code store, one 128-bit word per {code_base, pc}
  logic [127:0] memory [logic [43:0]];

  // settings
  int latency_min;
  int latency_max;
  int pause_percent;
  int pause_max;
  int request_ready_percent;
  bit hold_fills;
  bit forbid_requests;
  bit forget_on_drain;
  int forget_until;
  bit checking;
  int beat_gap [logic [43:0]];
  logic [15:0] code_base;
  bit code_base_known;

  // request queue, in acceptance order, with each line's words as they stood when it was requested
  logic [41:0] queue_line [$];
  logic [511:0] queue_words [$];
  int queue_due [$];
  int beat;
  int pause_left;
  bit request_waiting;
  logic [41:0] request_waiting_addr;

  // history of requested lines per set since the last invalidation
  logic [41:0] set_history [64][$];

  // statistics
  int errors;
  int edge_count;
  int requests;
  int line_requests [logic [41:0]];
  int peak_outstanding;
  logic [7:0] reset_history;

  initial begin
    latency_min = 10;
    latency_max = 20;
    pause_percent = 0;
    pause_max = 0;
    request_ready_percent = 100;
    hold_fills = 0;
    forbid_requests = 0;
    forget_on_drain = 0;
    forget_until = 0;
    checking = 0;
    code_base = '0;
    code_base_known = 1;
    beat = 0;
    pause_left = 0;
    request_waiting = 0;
    request_waiting_addr = '0;
    errors = 0;
    edge_count = 0;
    requests = 0;
    peak_outstanding = 0;
    // The power-on reset is low from time zero, so the model starts in reset too. Started out of reset, it
    // scored a request that random start values put on the port before the synchronizer had a value.
    reset_history = 8'h00;
    l2_req_ready = 0;
    l2_fill_valid = 0;
    l2_fill_data = '0;
  end

  function automatic logic [127:0] background(logic [43:0] address);
    logic [127:0] word;
    word = {address, 20'h5a5a5, address ^ 44'h0f0f0f0f0f0, 20'ha5a5a};
    word[17:0] = {address[5:0], address[17:6]};
    return word;
  endfunction

  function automatic logic [127:0] read_word(logic [43:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return background(address);
  endfunction

  function automatic void write_word(logic [43:0] address, logic [127:0] word);
    memory[address] = word;
  endfunction

  function automatic int outstanding();
    return queue_line.size();
  endfunction

  function automatic void forget_lines();
    for (int s = 0; s < 64; s++) begin
      set_history[s].delete();
    end
  endfunction

  function automatic void report(string text);
    errors++;
    $display("error: cycle %0d: l2: %s", edge_count, text);
  endfunction

  // every line goes back to the core in request order
  function automatic void clear();
    queue_line.delete();
    queue_words.delete();
    queue_due.delete();
    beat = 0;
    pause_left = 0;
    request_waiting = 0;
    forget_lines();
  endfunction

  // Beat k of a line waits this many cycles beyond the port's own spacing of two, once. The
  // cycle after an accepted beat has ready low anyway, so the pause covers one cycle more.
  function automatic void set_beat_gap(logic [41:0] line, int beat_index, int cycles);
    beat_gap[{line, 2'(beat_index)}] = cycles;
  endfunction

  function automatic int times_requested(logic [41:0] line);
    return line_requests.exists(line) ? line_requests[line] : 0;
  endfunction

  function automatic void take_request(logic [41:0] line);
    int set;
    int last;
    bit other_after;
    set = int'(line[5:0]);
    for (int i = 0; i < queue_line.size(); i++) begin
      if (queue_line[i] == line) begin
        report($sformatf("line %h requested again while its fill is outstanding", line));
      end
    end
    last = -1;
    for (int i = 0; i < set_history[set].size(); i++) begin
      if (set_history[set][i] == line) begin
        last = i;
      end
    end
    if (last >= 0) begin
      other_after = 0;
      for (int i = last + 1; i < set_history[set].size(); i++) begin
        if (set_history[set][i] != line) begin
          other_after = 1;
        end
      end
      if (!other_after) begin
        report($sformatf("line %h requested again though no fill of its set could have evicted it", line));
      end
    end
    set_history[set].push_back(line);
    if (code_base_known && line[41:26] != code_base) begin
      report($sformatf("request for line %h outside the code window %h", line, code_base));
    end
    if (forbid_requests) begin
      report($sformatf("request for line %h while no fill may be requested", line));
    end
    queue_line.push_back(line);
    queue_words.push_back({read_word({line, 2'd3}), read_word({line, 2'd2}), read_word({line, 2'd1}), read_word({line, 2'd0})});
    queue_due.push_back(edge_count + $urandom_range(latency_max, latency_min));
    requests++;
    if (line_requests.exists(line)) begin
      line_requests[line]++;
    end
    else begin
      line_requests[line] = 1;
    end
    if (queue_line.size() > peak_outstanding) begin
      peak_outstanding = queue_line.size();
    end
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    reset_history = {reset_history[6:0], rst_n};
    if (!reset_history[2] && reset_history[3]) begin
      clear();
    end

    // the fill port is ready only while an accepted line has beats to come, and a waiting request counts as outstanding
    if (checking && reset_history[2]) begin
      if (queue_line.size() == 0 && l2_fill_ready) begin
        report("fill ready high with no accepted line outstanding");
      end
      if (queue_line.size() + (l2_req_valid ? 1 : 0) > 4) begin
        report($sformatf("%0d lines outstanding with the waiting request, more than four", queue_line.size() + 1));
      end
    end

    // beats, then requests
    if (l2_fill_valid && l2_fill_ready && queue_line.size() > 0) begin
      beat++;
      if (beat == 4) begin
        beat = 0;
        void'(queue_line.pop_front());
        void'(queue_words.pop_front());
        void'(queue_due.pop_front());
      end
      if (pause_percent > 0 && $urandom_range(99, 0) < pause_percent) begin
        pause_left = $urandom_range(pause_max, 1);
      end
      if (queue_line.size() > 0 && beat_gap.exists({queue_line[0], 2'(beat)})) begin
        pause_left = beat_gap[{queue_line[0], 2'(beat)}] + 1;
        beat_gap.delete({queue_line[0], 2'(beat)});
      end
    end

    if (checking && request_waiting) begin
      if (!l2_req_valid || l2_req_addr != request_waiting_addr) begin
        report("request withdrawn or changed before it was accepted");
      end
    end
    if (l2_req_valid && l2_req_ready && reset_history[2]) begin
      take_request(l2_req_addr);
    end
    request_waiting = l2_req_valid && !l2_req_ready && reset_history[2];
    request_waiting_addr = l2_req_addr;

    // an invalidation takes effect once every outstanding line is written
    if ((forget_on_drain || edge_count <= forget_until) && queue_line.size() == 0 && !l2_req_valid) begin
      forget_lines();
      forget_on_drain = 0;
    end

    // next beat
    if (!reset_history[2] || !reset_history[1]) begin
      l2_fill_valid <= 0;
    end
    else if (l2_fill_valid && !l2_fill_ready) begin
      l2_fill_valid <= 1;
    end
    else if (pause_left > 0) begin
      pause_left--;
      l2_fill_valid <= 0;
    end
    else if (queue_line.size() > 0 && queue_due[0] <= edge_count + 1 && !hold_fills) begin
      l2_fill_valid <= 1;
      l2_fill_data <= queue_words[0][128 * beat +: 128];
    end
    else begin
      l2_fill_valid <= 0;
      l2_fill_data <= {$urandom, $urandom, $urandom, $urandom};
    end

    if (request_ready_percent >= 100) begin
      l2_req_ready <= 1;
    end
    else begin
      l2_req_ready <= ($urandom_range(99, 0) < request_ready_percent);
    end
  end

endmodule
