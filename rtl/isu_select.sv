module isu_select #(
  parameter int WARPS = 64
) (
  input  logic                  clk,
  input  logic                  reset,

  // ready warps and their staged clauses
  input  logic [WARPS-1:0]      ready,
  input  logic [WARPS-1:0]      warp_pipe,
  input  logic [WARPS-1:0][3:0] stage_slot,
  input  logic [WARPS-1:0]      clause_end,

  // issue queue room per pipe
  input  logic [1:0]            room,

  // grant
  output logic [WARPS-1:0]      grant,
  output logic                  grant_valid,
  output logic                  grant_pipe,
  output logic [3:0]            grant_slot,
  output logic                  grant_end
);

  // one pick per pipe, each with its own pointer
  logic [1:0][WARPS-1:0]      eligible;
  logic [WARPS-1:0][5:0]      warp_clause;
  logic [1:0][WARPS-1:0]      pick;
  logic [1:0]                 found;
  logic [1:0][5:0]            pick_clause;
  logic [1:0]                 taken;

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    assign eligible[0][w] = ready[w] & ~warp_pipe[w] & room[0];
    assign eligible[1][w] = ready[w] & warp_pipe[w] & room[1];
    assign warp_clause[w] = {clause_end[w], warp_pipe[w], stage_slot[w]};
  end

  isu_pick #(
    .WARPS (WARPS)
  ) u_pick0 (
    .clk         (clk),
    .reset       (reset),
    .eligible    (eligible[0]),
    .warp_clause (warp_clause),
    .taken       (taken[0]),
    .pick        (pick[0]),
    .found       (found[0]),
    .pick_clause (pick_clause[0])
  );

  isu_pick #(
    .WARPS (WARPS)
  ) u_pick1 (
    .clk         (clk),
    .reset       (reset),
    .eligible    (eligible[1]),
    .warp_clause (warp_clause),
    .taken       (taken[1]),
    .pick        (pick[1]),
    .found       (found[1]),
    .pick_clause (pick_clause[1])
  );

  // When both pipes have an eligible warp the grant goes to the pipe not granted last, so a
  // run of short clauses on one pipe cannot hold a woken warp of the other past its wakeup bound.
  logic last_pipe_q;

  assign taken[0] = found[0] & (~found[1] | last_pipe_q);
  assign taken[1] = found[1] & (~found[0] | ~last_pipe_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pipe_q <= 1'b1;
    end else if (grant_valid) begin
      last_pipe_q <= taken[1];
    end
  end

  // granted clause and warp
  logic [5:0] clause_grant;

  assign grant = ({WARPS{taken[0]}} & pick[0]) | ({WARPS{taken[1]}} & pick[1]);
  assign grant_valid = found[0] | found[1];
  assign clause_grant = taken[1] ? pick_clause[1] : pick_clause[0];
  assign grant_end = clause_grant[5];
  assign grant_pipe = clause_grant[4];
  assign grant_slot = clause_grant[3:0];

endmodule
