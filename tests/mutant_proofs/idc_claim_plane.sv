// Mutant 23's claim on the parser: plane is not read from a gaggle of DC values or AC bit depths
// until the last AC bit depth gaggle writes it from BitDepthAC. Bound into idc_lane_parser; the
// window and its readers are those of the bench's plane watch.
module idc_claim_plane (
  input logic       clk,
  input logic       rst_n,
  input logic       in_gaggles,
  input logic       in_depth,
  input logic       in_stage_0,
  input logic       reading,
  input logic [4:0] plane,
  input logic [4:0] depth_ac
);
  logic reset_seen = 1'b0;
  logic stale = 1'b0;
  logic was_depth = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (reset_seen && rst_n) begin
      if (was_depth && in_stage_0) stale <= 1'b0;
      if (in_gaggles) stale <= 1'b1;
      was_depth <= in_depth;
    end
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      if (was_depth && in_stage_0) assert (plane == depth_ac - 5'd1);
      else assert (!(stale && reading));
    end
  end
endmodule

bind idc_lane_parser idc_claim_plane u_claim (
  .clk        (clk),
  .rst_n      (rst_n),
  .in_gaggles (phase == PHASE_DC || phase == PHASE_DEPTH),
  .in_depth   (phase == PHASE_DEPTH),
  .in_stage_0 (phase == PHASE_STAGE_0),
  .reading    (phase == PHASE_STAGE_0 || phase == PHASE_PASS_END || phase == PHASE_PASS
               || (phase == PHASE_FLUSH && flush_state == 2'd3)),
  .plane      (plane),
  .depth_ac   (depth_ac)
);
