// Mutant 0's claim on the dispatcher: no lane is offered a record while its waiting slot is full.
// Each lane is reduced to its waiting slot, which only an accepted offer can fill and which empties
// whenever the lane likes, so the proof holds for any decode and drain timing.
module idc_claim_offer
  import idc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [127:0]         s_axis_tdata,
  input  logic [15:0]          s_axis_tkeep,
  input  logic [15:0]          s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 cfg_enable,
  input  logic [9:0]           cfg_lane_mask,
  input  logic                 cfg_align_msb,
  input  logic [LANES-1:0]     seg_free,
  input  logic                 write_ready,
  input  logic [LANES-1:0]     slot_fills,
  input  logic [LANES-1:0]     slot_empties,
  output logic [LANES-1:0]     seg_valid
);

  logic [LANES-1:0] full;
  logic [LANES-1:0] seg_ready;
  segment_t         seg_record;
  logic             write_valid;
  logic [3:0]       write_lane;
  logic [9:0]       write_address;
  logic [31:0]      write_data;
  logic             ev_image_start;
  logic             ev_segment;
  logic [ERR_KINDS-1:0] ev_error;
  logic             busy;

  assign seg_ready = ~full;

  idc_dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .cfg_enable     (cfg_enable),
    .cfg_lane_mask  (cfg_lane_mask),
    .cfg_align_msb  (cfg_align_msb),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_record     (seg_record),
    .seg_free       (seg_free),
    .write_valid    (write_valid),
    .write_lane     (write_lane),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_ready    (write_ready),
    .ev_image_start (ev_image_start),
    .ev_segment     (ev_segment),
    .ev_error       (ev_error),
    .busy           (busy)
  );

  // waiting slots, cleared by the shared reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n) full[i] <= 1'b0;
      else if (seg_valid[i] && seg_ready[i]) full[i] <= slot_fills[i];
      else if (slot_empties[i]) full[i] <= 1'b0;
    end
  end

  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen || !rst_n;

  always_comb begin
    if (reset_seen && rst_n) begin
      for (int i = 0; i < LANES; i++) assert (!seg_valid[i] || seg_ready[i]);
    end
  end

endmodule
