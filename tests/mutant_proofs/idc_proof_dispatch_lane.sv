// Proof harness for tests/mutant_proofs.sh: the dispatcher of the four-lane top with one lane behind
// it, wired as lane LANE of idc_top. The handshake inputs of the other lanes are free inputs, so a
// proof here holds whatever those lanes do. The dispatcher and the lane share one reset, as in
// idc_top. Not part of the design.
module idc_proof_dispatch_lane
  import idc_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE  = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // dispatcher
  input  logic [127:0]          s_axis_tdata,
  input  logic [15:0]           s_axis_tkeep,
  input  logic [15:0]           s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  cfg_enable,
  input  logic [9:0]            cfg_lane_mask,
  input  logic                  cfg_align_msb,
  output logic [LANES-1:0]      seg_valid,
  output segment_t              seg_record,
  input  logic [LANES-1:0]      other_seg_ready,
  input  logic [LANES-1:0]      other_seg_free,
  output logic                  write_valid,
  output logic [3:0]            write_lane,
  output logic [9:0]            write_address,
  output logic [31:0]           write_data,
  input  logic                  write_ready,
  output logic                  ev_image_start,
  output logic                  ev_segment,
  output logic [ERR_KINDS-1:0]  ev_error,
  output logic                  dispatcher_busy,

  // the lane
  output logic                  lane_seg_ready,
  output logic                  lane_seg_free,
  output logic                  buf_req,
  output logic [9:0]            buf_addr,
  input  logic                  buf_gnt,
  input  logic [31:0]           buf_data,
  input  logic                  buf_valid,
  output logic                  drain_avail,
  output segment_t              drain_record,
  output logic [5:0]            drain_next,
  input  logic                  drain_req,
  output logic                  drain_valid,
  output logic [DRAIN_BITS-1:0] drain_data,
  output logic                  segment_done,
  output logic [15:0]           cycles_last,
  output logic                  lane_busy
);

  logic [LANES-1:0] seg_ready;
  logic [LANES-1:0] seg_free;

  always_comb begin
    seg_ready       = other_seg_ready;
    seg_free        = other_seg_free;
    seg_ready[LANE] = lane_seg_ready;
    seg_free[LANE]  = lane_seg_free;
  end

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
    .busy           (dispatcher_busy)
  );

  idc_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .seg_valid    (seg_valid[LANE]),
    .seg_ready    (lane_seg_ready),
    .seg_record   (seg_record),
    .seg_free     (lane_seg_free),
    .buf_req      (buf_req),
    .buf_addr     (buf_addr),
    .buf_gnt      (buf_gnt),
    .buf_data     (buf_data),
    .buf_valid    (buf_valid),
    .drain_avail  (drain_avail),
    .drain_record (drain_record),
    .drain_next   (drain_next),
    .drain_req    (drain_req),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .segment_done (segment_done),
    .cycles_last  (cycles_last),
    .busy         (lane_busy)
  );

endmodule
