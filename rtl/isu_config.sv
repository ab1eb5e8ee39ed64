module isu_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // register access
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // configuration
  output logic [6:0]  warp_limit,
  output logic [15:0] code_base,
  output logic        invalidate,

  // status
  input  logic [6:0]  resident_warps,
  input  logic [2:0]  fills_outstanding,
  input  logic        invalidate_pending,

  // counter events
  input  logic        count_clause,
  input  logic [1:0]  count_tuples,
  input  logic [1:0]  count_constants,
  input  logic        count_lookup,
  input  logic        count_miss,
  input  logic [2:0]  count_stray_returns,
  input  logic [1:0]  count_stray_branches,
  input  logic        count_launch,
  input  logic        count_retire,
  input  logic        count_pipe0_stall,
  input  logic        count_pipe1_stall
);

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_WARP_LIMIT     = 8'h01;
  localparam logic [7:0] ADDR_CODE_BASE      = 8'h02;
  localparam logic [7:0] ADDR_INVALIDATE     = 8'h03;
  localparam logic [7:0] ADDR_STATUS         = 8'h04;
  localparam logic [7:0] ADDR_COUNT_CLEAR    = 8'h05;
  localparam logic [7:0] ADDR_CLAUSES        = 8'h10;
  localparam logic [7:0] ADDR_TUPLES         = 8'h11;
  localparam logic [7:0] ADDR_CONSTANTS      = 8'h12;
  localparam logic [7:0] ADDR_LOOKUPS        = 8'h13;
  localparam logic [7:0] ADDR_MISSES         = 8'h14;
  localparam logic [7:0] ADDR_STRAY_RETURNS  = 8'h15;
  localparam logic [7:0] ADDR_STRAY_BRANCHES = 8'h16;
  localparam logic [7:0] ADDR_LAUNCHES       = 8'h17;
  localparam logic [7:0] ADDR_RETIRES        = 8'h18;
  localparam logic [7:0] ADDR_CYCLES         = 8'h19;
  localparam logic [7:0] ADDR_PIPE0_STALLS   = 8'h1A;
  localparam logic [7:0] ADDR_PIPE1_STALLS   = 8'h1B;

  localparam logic [31:0] BLOCK_ID = 32'h015C_1A55;
  localparam logic [6:0]  MAX_WARP_LIMIT = 7'd64;

  // write decode
  logic write_access;
  logic write_warp_limit;
  logic write_code_base;
  logic write_invalidate;
  logic count_clear;

  assign write_access = reg_valid & reg_write;
  assign write_warp_limit = write_access & (reg_addr == ADDR_WARP_LIMIT);
  assign write_code_base = write_access & (reg_addr == ADDR_CODE_BASE);
  assign write_invalidate = write_access & (reg_addr == ADDR_INVALIDATE);
  assign count_clear = write_access & (reg_addr == ADDR_COUNT_CLEAR);

  // configuration registers
  logic warp_limit_over;

  assign warp_limit_over = (reg_wdata > 32'(MAX_WARP_LIMIT));

  always_ff @(posedge clk) begin
    if (reset) begin
      warp_limit <= MAX_WARP_LIMIT;
    end
    else if (write_warp_limit) begin
      warp_limit <= warp_limit_over ? MAX_WARP_LIMIT : reg_wdata[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      code_base <= '0;
    end
    else if (write_code_base) begin
      code_base <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate <= 1'b0;
    end
    else begin
      invalidate <= write_code_base | write_invalidate;
    end
  end

  // events are registered before they reach the gate enable and the adders,
  // because a pipe port transfer depends on a late ready input
  logic       event_clause;
  logic [1:0] event_tuples;
  logic [1:0] event_constants;
  logic       event_lookup;
  logic       event_miss;
  logic [2:0] event_stray_returns;
  logic [1:0] event_stray_branches;
  logic       event_launch;
  logic       event_retire;
  logic       event_pipe0_stall;
  logic       event_pipe1_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_clause <= 1'b0;
      event_tuples <= '0;
      event_constants <= '0;
      event_lookup <= 1'b0;
      event_miss <= 1'b0;
      event_stray_returns <= '0;
      event_stray_branches <= '0;
      event_launch <= 1'b0;
      event_retire <= 1'b0;
      event_pipe0_stall <= 1'b0;
      event_pipe1_stall <= 1'b0;
    end
    else begin
      event_clause <= count_clause;
      event_tuples <= count_tuples;
      event_constants <= count_constants;
      event_lookup <= count_lookup;
      event_miss <= count_miss;
      event_stray_returns <= count_stray_returns;
      event_stray_branches <= count_stray_branches;
      event_launch <= count_launch;
      event_retire <= count_retire;
      event_pipe0_stall <= count_pipe0_stall;
      event_pipe1_stall <= count_pipe1_stall;
    end
  end

  // counter clock gate
  logic any_event;
  logic counter_enable;
  logic counter_clk;

  assign any_event = event_clause
                   | (|event_tuples)
                   | (|event_constants)
                   | event_lookup
                   | event_miss
                   | (|event_stray_returns)
                   | (|event_stray_branches)
                   | event_launch
                   | event_retire
                   | event_pipe0_stall
                   | event_pipe1_stall;
  assign counter_enable = reset | count_clear | any_event;

  isu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  // event counters
  logic [31:0] clauses;
  logic [31:0] tuples;
  logic [31:0] constants;
  logic [31:0] lookups;
  logic [31:0] misses;
  logic [31:0] stray_returns;
  logic [31:0] stray_branches;
  logic [31:0] launches;
  logic [31:0] retires;
  logic [31:0] pipe0_stalls;
  logic [31:0] pipe1_stalls;

  always_ff @(posedge counter_clk) begin
    if (reset || count_clear) begin
      clauses <= '0;
      tuples <= '0;
      constants <= '0;
      lookups <= '0;
      misses <= '0;
      stray_returns <= '0;
      stray_branches <= '0;
      launches <= '0;
      retires <= '0;
      pipe0_stalls <= '0;
      pipe1_stalls <= '0;
    end
    else begin
      clauses <= clauses + 32'(event_clause);
      tuples <= tuples + 32'(event_tuples);
      constants <= constants + 32'(event_constants);
      lookups <= lookups + 32'(event_lookup);
      misses <= misses + 32'(event_miss);
      stray_returns <= stray_returns + 32'(event_stray_returns);
      stray_branches <= stray_branches + 32'(event_stray_branches);
      launches <= launches + 32'(event_launch);
      retires <= retires + 32'(event_retire);
      pipe0_stalls <= pipe0_stalls + 32'(event_pipe0_stall);
      pipe1_stalls <= pipe1_stalls + 32'(event_pipe1_stall);
    end
  end

  // cycle counter
  // it changes every cycle and runs on the free clock, outside the gate
  logic [31:0] cycles;

  always_ff @(posedge clk) begin
    if (reset || count_clear) begin
      cycles <= '0;
    end
    else begin
      cycles <= cycles + 32'd1;
    end
  end

  // read decode
  logic [31:0] status;

  assign status = {19'd0, invalidate_pending, 1'b0, fills_outstanding, 1'b0, resident_warps};

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (reg_write) begin
      case (reg_addr)
        ADDR_WARP_LIMIT,
        ADDR_CODE_BASE,
        ADDR_INVALIDATE,
        ADDR_COUNT_CLEAR: reg_error = 1'b0;
        default:          reg_error = 1'b1;
      endcase
    end
    else begin
      case (reg_addr)
        ADDR_ID:             reg_rdata = BLOCK_ID;
        ADDR_WARP_LIMIT:     reg_rdata = {25'd0, warp_limit};
        ADDR_CODE_BASE:      reg_rdata = {16'd0, code_base};
        ADDR_STATUS:         reg_rdata = status;
        ADDR_CLAUSES:        reg_rdata = clauses;
        ADDR_TUPLES:         reg_rdata = tuples;
        ADDR_CONSTANTS:      reg_rdata = constants;
        ADDR_LOOKUPS:        reg_rdata = lookups;
        ADDR_MISSES:         reg_rdata = misses;
        ADDR_STRAY_RETURNS:  reg_rdata = stray_returns;
        ADDR_STRAY_BRANCHES: reg_rdata = stray_branches;
        ADDR_LAUNCHES:       reg_rdata = launches;
        ADDR_RETIRES:        reg_rdata = retires;
        ADDR_CYCLES:         reg_rdata = cycles;
        ADDR_PIPE0_STALLS:   reg_rdata = pipe0_stalls;
        ADDR_PIPE1_STALLS:   reg_rdata = pipe1_stalls;
        default:             reg_error = 1'b1;
      endcase
    end
  end

endmodule
