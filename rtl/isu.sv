module isu #(
  parameter int WARPS = 56
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // L2 request and fill, west
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [41:0]  l2_req_addr,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [127:0] l2_fill_data,

  // warp launch and retire, west
  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [27:0]  launch_pc,
  input  logic [43:0]  launch_const_base,
  input  logic [11:0]  launch_tag,
  output logic         retire_valid,
  input  logic         retire_ready,
  output logic [11:0]  retire_tag,

  // result returns, south
  input  logic         return_ls_valid,
  input  logic [5:0]   return_ls_warp,
  input  logic [2:0]   return_ls_slot,
  input  logic         return_tex_valid,
  input  logic [5:0]   return_tex_warp,
  input  logic [2:0]   return_tex_slot,
  input  logic         return_var_valid,
  input  logic [5:0]   return_var_warp,
  input  logic [2:0]   return_var_slot,
  input  logic         return_attr_valid,
  input  logic [5:0]   return_attr_warp,
  input  logic [2:0]   return_attr_slot,

  // pipe 0 and 1 tuple streams, east
  output logic         pipe0_valid,
  input  logic         pipe0_ready,
  output logic [127:0] pipe0_data,
  output logic         pipe0_first,
  output logic         pipe0_last,
  output logic         pipe0_constant,
  output logic [5:0]   pipe0_warp,
  output logic [27:0]  pipe0_pc,
  output logic [43:0]  pipe0_const_base,
  output logic         pipe1_valid,
  input  logic         pipe1_ready,
  output logic [127:0] pipe1_data,
  output logic         pipe1_first,
  output logic         pipe1_last,
  output logic         pipe1_constant,
  output logic [5:0]   pipe1_warp,
  output logic [27:0]  pipe1_pc,
  output logic [43:0]  pipe1_const_base,

  // branch results, east
  input  logic         branch0_valid,
  output logic         branch0_ready,
  input  logic [5:0]   branch0_warp,
  input  logic [27:0]  branch0_pc,
  input  logic         branch1_valid,
  output logic         branch1_ready,
  input  logic [5:0]   branch1_warp,
  input  logic [27:0]  branch1_pc,

  // register ring, north, on ring_clk
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic         ring_in_error,
  input  logic [3:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic         ring_out_error,
  output logic [3:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  // scan, north
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PIPES = 2;
  localparam int STAGE_SLOTS = 16;

  // resets
  logic reset;
  logic ring_reset;

  isu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset     (reset)
  );

  isu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .reset     (ring_reset)
  );

  // configuration
  logic [6:0]  warp_limit;
  logic [15:0] code_base;
  logic        invalidate;
  logic [6:0]  resident_warps;
  logic [2:0]  fills_outstanding;
  logic        invalidate_pending;

  // counter events
  logic       count_clause;
  logic [1:0] count_tuples;
  logic [1:0] count_constants;
  logic       count_lookup;
  logic       count_miss;
  logic [2:0] count_stray_returns;
  logic [1:0] count_stray_branches;
  logic       count_launch;
  logic       count_retire;
  logic       count_pipe0_stall;
  logic       count_pipe1_stall;

  // register access from the ring
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // warp table to fetch
  logic [WARPS-1:0] warp_fetch;
  logic [WARPS-1:0] warp_pipe;
  logic [WARPS-1:0] warp_idle;
  logic             fetch_pick_valid;
  logic [5:0]       fetch_pick_warp;

  // context read and next-pc write
  logic        ctx_read_req;
  logic [5:0]  ctx_read_warp;
  logic        ctx_read_grant;
  logic [27:0] ctx_read_pc;
  logic [43:0] ctx_read_const_base;
  logic [PIPES-1:0]       npc_write_req;
  logic [PIPES-1:0][5:0]  npc_write_warp;
  logic [PIPES-1:0][27:0] npc_write_pc;
  logic [PIPES-1:0]       npc_write_grant;

  // staged clauses
  logic [PIPES-1:0]      staged_valid;
  logic [PIPES-1:0][5:0] staged_warp;
  logic [PIPES-1:0][3:0] staged_slot;
  logic [PIPES-1:0][5:0] staged_wait;
  logic [PIPES-1:0]      staged_set;
  logic [PIPES-1:0][2:0] staged_set_slot;
  logic [PIPES-1:0]      staged_branch;
  logic [PIPES-1:0]      staged_end;

  // staging file read and slot release
  logic [PIPES-1:0]        stage_read_enable;
  logic [PIPES-1:0][6:0]   stage_read_addr;
  logic [PIPES-1:0][127:0] stage_read_data;
  logic [PIPES-1:0]        slot_release;
  logic [PIPES-1:0][3:0]   slot_release_index;

  // slot descriptors
  logic [PIPES-1:0][STAGE_SLOTS-1:0][5:0]  desc_warp;
  logic [PIPES-1:0][STAGE_SLOTS-1:0][27:0] desc_pc;
  logic [PIPES-1:0][STAGE_SLOTS-1:0][43:0] desc_const_base;
  logic [PIPES-1:0][STAGE_SLOTS-1:0][3:0]  desc_tuples;
  logic [PIPES-1:0][STAGE_SLOTS-1:0][2:0]  desc_constants;

  isu_frontend #(
    .WARPS (WARPS)
  ) u_frontend (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .code_base           (code_base),
    .invalidate          (invalidate),
    .fills_outstanding   (fills_outstanding),
    .invalidate_pending  (invalidate_pending),
    .count_lookup        (count_lookup),
    .count_miss          (count_miss),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_addr         (l2_req_addr),
    .l2_fill_valid       (l2_fill_valid),
    .l2_fill_ready       (l2_fill_ready),
    .l2_fill_data        (l2_fill_data),
    .warp_fetch          (warp_fetch),
    .warp_pipe           (warp_pipe),
    .warp_idle           (warp_idle),
    .fetch_pick_valid    (fetch_pick_valid),
    .fetch_pick_warp     (fetch_pick_warp),
    .ctx_read_req        (ctx_read_req),
    .ctx_read_warp       (ctx_read_warp),
    .ctx_read_grant      (ctx_read_grant),
    .ctx_read_pc         (ctx_read_pc),
    .ctx_read_const_base (ctx_read_const_base),
    .npc_write_req       (npc_write_req),
    .npc_write_warp      (npc_write_warp),
    .npc_write_pc        (npc_write_pc),
    .npc_write_grant     (npc_write_grant),
    .staged_valid        (staged_valid),
    .staged_warp         (staged_warp),
    .staged_slot         (staged_slot),
    .staged_wait         (staged_wait),
    .staged_set          (staged_set),
    .staged_set_slot     (staged_set_slot),
    .staged_branch       (staged_branch),
    .staged_end          (staged_end),
    .stage_read_enable   (stage_read_enable),
    .stage_read_addr     (stage_read_addr),
    .stage_read_data     (stage_read_data),
    .slot_release        (slot_release),
    .slot_release_index  (slot_release_index),
    .desc_warp           (desc_warp),
    .desc_pc             (desc_pc),
    .desc_const_base     (desc_const_base),
    .desc_tuples         (desc_tuples),
    .desc_constants      (desc_constants)
  );

  isu_backend #(
    .WARPS (WARPS)
  ) u_backend (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .warp_limit           (warp_limit),
    .resident_warps       (resident_warps),
    .count_clause         (count_clause),
    .count_tuples         (count_tuples),
    .count_constants      (count_constants),
    .count_stray_returns  (count_stray_returns),
    .count_stray_branches (count_stray_branches),
    .count_launch         (count_launch),
    .count_retire         (count_retire),
    .launch_valid         (launch_valid),
    .launch_ready         (launch_ready),
    .launch_pc            (launch_pc),
    .launch_const_base    (launch_const_base),
    .launch_tag           (launch_tag),
    .retire_valid         (retire_valid),
    .retire_ready         (retire_ready),
    .retire_tag           (retire_tag),
    .return_ls_valid      (return_ls_valid),
    .return_ls_warp       (return_ls_warp),
    .return_ls_slot       (return_ls_slot),
    .return_tex_valid     (return_tex_valid),
    .return_tex_warp      (return_tex_warp),
    .return_tex_slot      (return_tex_slot),
    .return_var_valid     (return_var_valid),
    .return_var_warp      (return_var_warp),
    .return_var_slot      (return_var_slot),
    .return_attr_valid    (return_attr_valid),
    .return_attr_warp     (return_attr_warp),
    .return_attr_slot     (return_attr_slot),
    .pipe0_valid          (pipe0_valid),
    .pipe0_ready          (pipe0_ready),
    .pipe0_data           (pipe0_data),
    .pipe0_first          (pipe0_first),
    .pipe0_last           (pipe0_last),
    .pipe0_constant       (pipe0_constant),
    .pipe0_warp           (pipe0_warp),
    .pipe0_pc             (pipe0_pc),
    .pipe0_const_base     (pipe0_const_base),
    .pipe1_valid          (pipe1_valid),
    .pipe1_ready          (pipe1_ready),
    .pipe1_data           (pipe1_data),
    .pipe1_first          (pipe1_first),
    .pipe1_last           (pipe1_last),
    .pipe1_constant       (pipe1_constant),
    .pipe1_warp           (pipe1_warp),
    .pipe1_pc             (pipe1_pc),
    .pipe1_const_base     (pipe1_const_base),
    .branch0_valid        (branch0_valid),
    .branch0_ready        (branch0_ready),
    .branch0_warp         (branch0_warp),
    .branch0_pc           (branch0_pc),
    .branch1_valid        (branch1_valid),
    .branch1_ready        (branch1_ready),
    .branch1_warp         (branch1_warp),
    .branch1_pc           (branch1_pc),
    .warp_fetch           (warp_fetch),
    .warp_pipe            (warp_pipe),
    .warp_idle            (warp_idle),
    .fetch_pick_valid     (fetch_pick_valid),
    .fetch_pick_warp      (fetch_pick_warp),
    .ctx_read_req         (ctx_read_req),
    .ctx_read_warp        (ctx_read_warp),
    .ctx_read_grant       (ctx_read_grant),
    .ctx_read_pc          (ctx_read_pc),
    .ctx_read_const_base  (ctx_read_const_base),
    .npc_write_req        (npc_write_req),
    .npc_write_warp       (npc_write_warp),
    .npc_write_pc         (npc_write_pc),
    .npc_write_grant      (npc_write_grant),
    .staged_valid         (staged_valid),
    .staged_warp          (staged_warp),
    .staged_slot          (staged_slot),
    .staged_wait          (staged_wait),
    .staged_set           (staged_set),
    .staged_set_slot      (staged_set_slot),
    .staged_branch        (staged_branch),
    .staged_end           (staged_end),
    .stage_read_enable    (stage_read_enable),
    .stage_read_addr      (stage_read_addr),
    .stage_read_data      (stage_read_data),
    .slot_release         (slot_release),
    .slot_release_index   (slot_release_index),
    .desc_warp            (desc_warp),
    .desc_pc              (desc_pc),
    .desc_const_base      (desc_const_base),
    .desc_tuples          (desc_tuples),
    .desc_constants       (desc_constants)
  );

  isu_config u_config (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .warp_limit           (warp_limit),
    .code_base            (code_base),
    .invalidate           (invalidate),
    .resident_warps       (resident_warps),
    .fills_outstanding    (fills_outstanding),
    .invalidate_pending   (invalidate_pending),
    .count_clause         (count_clause),
    .count_tuples         (count_tuples),
    .count_constants      (count_constants),
    .count_lookup         (count_lookup),
    .count_miss           (count_miss),
    .count_stray_returns  (count_stray_returns),
    .count_stray_branches (count_stray_branches),
    .count_launch         (count_launch),
    .count_retire         (count_retire),
    .count_pipe0_stall    (count_pipe0_stall),
    .count_pipe1_stall    (count_pipe1_stall)
  );

  // pipe back-pressure
  assign count_pipe0_stall = pipe0_valid & ~pipe0_ready;
  assign count_pipe1_stall = pipe1_valid & ~pipe1_ready;

  isu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .clk            (clk),
    .reset          (reset),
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
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
