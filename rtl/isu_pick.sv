module isu_pick #(
  parameter int WARPS = 64
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [WARPS-1:0]      eligible,
  input  logic [WARPS-1:0][5:0] warp_clause,
  input  logic                  taken,

  output logic [WARPS-1:0]      pick,
  output logic                  found,
  output logic [5:0]            pick_clause
);

  localparam int GROUPS = (WARPS + 7) / 8;
  localparam int SPAN = GROUPS * 8;
  localparam int GROUP_BITS = $clog2(2 * GROUPS);

  // padded to whole groups
  logic [SPAN-1:0]      request;
  logic [SPAN-1:0][5:0] clause;

  for (genvar w = 0; w < SPAN; w++) begin : g_request
    if (w < WARPS) begin : g_warp
      assign request[w] = eligible[w];
      assign clause[w] = warp_clause[w];
    end else begin : g_pad
      assign request[w] = 1'b0;
      assign clause[w] = '0;
    end
  end

  // last granted warp
  logic [5:0] last;
  logic [2:0] last_group;
  logic [2:0] last_index;

  assign last_group = last[5:3];
  assign last_index = last[2:0];

  logic [GROUPS-1:0] group_after;
  logic [GROUPS-1:0] group_last;
  logic [7:0]        index_after;

  for (genvar j = 0; j < GROUPS; j++) begin : g_group_decode
    if (j == 0) begin : g_bottom
      assign group_after[j] = 1'b0;
    end else begin : g_above
      assign group_after[j] = last_group < 3'(j);
    end
    assign group_last[j] = last_group == 3'(j);
  end

  assign index_after[0] = 1'b0;

  for (genvar i = 1; i < 8; i++) begin : g_index_decode
    assign index_after[i] = last_index < 3'(i);
  end

  // first level, each group of eight
  logic [GROUPS-1:0][7:0] first_all;
  logic [GROUPS-1:0][7:0] first_upper;
  logic [GROUPS-1:0][2:0] index_all;
  logic [GROUPS-1:0][2:0] index_upper;
  logic [GROUPS-1:0]      any_all;
  logic [GROUPS-1:0]      any_upper;
  logic [GROUPS-1:0]      after;
  logic [GROUPS-1:0][7:0] member;
  logic [GROUPS-1:0][2:0] member_index;
  logic [GROUPS-1:0][5:0] clause_pick;

  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    isu_find_first #(
      .WIDTH (8)
    ) u_all (
      .request (request[8*j +: 8]),
      .first   (first_all[j]),
      .index   (index_all[j]),
      .found   (any_all[j])
    );

    isu_find_first #(
      .WIDTH (8)
    ) u_upper (
      .request (request[8*j +: 8] & index_after),
      .first   (first_upper[j]),
      .index   (index_upper[j]),
      .found   (any_upper[j])
    );

    // The pointer's group wins from above the pointer whenever it has a request there, which lets the member be
    // chosen before the group.
    logic upper_pick;

    assign upper_pick = group_last[j] & any_upper[j];
    assign after[j] = (group_after[j] & any_all[j]) | upper_pick;
    assign member[j] = upper_pick ? first_upper[j] : first_all[j];
    assign member_index[j] = upper_pick ? index_upper[j] : index_all[j];

    // candidate clause, ahead of the group choice
    always_comb begin
      clause_pick[j] = '0;
      for (int i = 0; i < 8; i++) begin
        clause_pick[j] = clause_pick[j] | ({6{member[j][i]}} & clause[8*j + i]);
      end
    end
  end

  // second level, groups after the pointer first
  logic [2*GROUPS-1:0]   group_first;
  logic [GROUP_BITS-1:0] group_index;
  logic [GROUPS-1:0]     group_grant;

  isu_find_first #(
    .WIDTH (2 * GROUPS)
  ) u_group (
    .request ({any_all, after}),
    .first   (group_first),
    .index   (group_index),
    .found   (found)
  );

  assign group_grant = group_first[GROUPS-1:0] | group_first[2*GROUPS-1:GROUPS];

  for (genvar w = 0; w < WARPS; w++) begin : g_grant
    assign pick[w] = group_grant[w / 8] & member[w / 8][w % 8];
  end

  // picked clause and warp
  logic [2:0] pick_index;
  logic [2:0] pick_group;

  always_comb begin
    pick_clause = '0;
    pick_index = '0;
    for (int j = 0; j < GROUPS; j++) begin
      pick_clause = pick_clause | ({6{group_grant[j]}} & clause_pick[j]);
      pick_index = pick_index | ({3{group_grant[j]}} & member_index[j]);
    end
  end

  assign pick_group = 3'((group_index >= GROUP_BITS'(GROUPS)) ? group_index - GROUP_BITS'(GROUPS) : group_index);

  // The search restarts after the last winner taken, and at warp 0 after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= 6'(WARPS - 1);
    end else if (taken) begin
      last <= {pick_group, pick_index};
    end
  end

endmodule
