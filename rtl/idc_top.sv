// Decoder block top level: unit instances and their wiring
module idc_top
  import idc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic reset_n;
  logic ring_reset_n;
  logic port_reset_n;

  idc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (reset_n)
  );

  idc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (ring_reset_n)
  );

  // The clk handshake outputs are gated by a synchronizer of their own, since gating with
  // reset_n put its fanout to the whole clk domain on the path to s_axis_tready. Its release can
  // fall one edge before or after reset_n's when rst_n rises near a clock edge. Neither order
  // lets a transfer through: the dispatcher holds s_axis_tready low in reset and raises it three
  // cycles after reset at the soonest, and m_axis_tvalid is low in reset and until the first
  // pixel. The ring node gates its own handshake outputs with ring_reset_n.
  idc_reset_sync u_port_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (port_reset_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // configuration and events
  logic                   cfg_enable;
  logic [9:0]             cfg_lane_mask;
  logic                   cfg_align_msb;
  logic                   ev_image_start;
  logic                   ev_segment;
  logic [ERR_KINDS-1:0]   ev_error;
  logic [2:0]             ev_pixels;
  logic                   ev_image_done;
  logic [LANES-1:0]       ev_segment_done;
  logic [LANES-1:0][15:0] cycles_last;
  logic                   dispatcher_busy;
  logic [LANES-1:0]       lane_busy;
  logic                   gather_busy;
  logic                   transform_busy;

  // dispatcher to lanes and segment buffer
  logic                   stream_ready;
  logic [LANES-1:0]       seg_valid;
  logic [LANES-1:0]       seg_ready;
  segment_t               seg_record;
  logic [LANES-1:0]       seg_free;
  logic                   write_valid;
  logic [3:0]             write_lane;
  logic [9:0]             write_address;
  logic [31:0]            write_data;
  logic                   write_ready;

  // lanes to segment buffer and gather
  logic [LANES-1:0]                 buf_req;
  logic [LANES-1:0][9:0]            buf_addr;
  logic [LANES-1:0]                 buf_gnt;
  logic [LANES-1:0][31:0]           buf_data;
  logic [LANES-1:0]                 buf_valid;
  logic [LANES-1:0]                 drain_avail;
  segment_t [LANES-1:0]             drain_record;
  logic [LANES-1:0][5:0]            drain_next;
  logic [LANES-1:0]                 drain_req;
  logic [LANES-1:0]                 drain_valid;
  logic [LANES-1:0][DRAIN_BITS-1:0] drain_data;

  // gather to band store and transform
  logic [1:0]                       band_slot;
  logic [10:0]                      band_address;
  logic                             band_write;
  logic [3:0][BAND_WORD_BITS-1:0]   band_data;
  logic [3:0]                       strip_valid;
  strip_t [3:0]                     strip_record;
  logic                             strip_release;
  logic [1:0]                       release_slot;

  // ring node to clk domain
  logic        control_request;
  logic [11:0] control_word;
  logic        control_acknowledge;
  logic        access_request;
  logic [3:0]  access_index;
  logic        access_clear;
  logic        access_acknowledge;
  logic [31:0] access_data;
  logic        clk_running;
  logic        clk_reset_noted;

  // ------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------

  idc_dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (stream_ready),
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

  assign s_axis_tready = stream_ready && port_reset_n;

  idc_segment_buffer #(
    .LANES (LANES)
  ) u_segment_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .buf_req       (buf_req),
    .buf_addr      (buf_addr),
    .buf_gnt       (buf_gnt),
    .buf_data      (buf_data),
    .buf_valid     (buf_valid),
    .write_valid   (write_valid),
    .write_lane    (write_lane),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ready   (write_ready)
  );

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    idc_lane u_lane (
      .clk          (clk),
      .rst_n        (reset_n),
      .test_enable  (scan_en),
      .seg_valid    (seg_valid[i]),
      .seg_ready    (seg_ready[i]),
      .seg_record   (seg_record),
      .seg_free     (seg_free[i]),
      .buf_req      (buf_req[i]),
      .buf_addr     (buf_addr[i]),
      .buf_gnt      (buf_gnt[i]),
      .buf_data     (buf_data[i]),
      .buf_valid    (buf_valid[i]),
      .drain_avail  (drain_avail[i]),
      .drain_record (drain_record[i]),
      .drain_next   (drain_next[i]),
      .drain_req    (drain_req[i]),
      .drain_valid  (drain_valid[i]),
      .drain_data   (drain_data[i]),
      .segment_done (ev_segment_done[i]),
      .cycles_last  (cycles_last[i]),
      .busy         (lane_busy[i])
    );
  end

  idc_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .drain_avail   (drain_avail),
    .drain_record  (drain_record),
    .drain_next    (drain_next),
    .drain_req     (drain_req),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .band_slot     (band_slot),
    .band_address  (band_address),
    .band_write    (band_write),
    .band_data     (band_data),
    .strip_valid   (strip_valid),
    .strip_record  (strip_record),
    .strip_release (strip_release),
    .release_slot  (release_slot),
    .busy          (gather_busy)
  );

  // ------------------------------------------------------------------
  // Back end
  // ------------------------------------------------------------------

  logic             pixel_valid;

  idc_transform u_transform (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .band_slot     (band_slot),
    .band_address  (band_address),
    .band_write    (band_write),
    .band_data     (band_data),
    .strip_valid   (strip_valid),
    .strip_record  (strip_record),
    .strip_release (strip_release),
    .release_slot  (release_slot),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (pixel_valid),
    .m_axis_tready (m_axis_tready),
    .ev_pixels     (ev_pixels),
    .ev_image_done (ev_image_done),
    .busy          (transform_busy)
  );

  assign m_axis_tvalid = pixel_valid && port_reset_n;

  // ------------------------------------------------------------------
  // Status and ring
  // ------------------------------------------------------------------

  idc_status #(
    .LANES (LANES)
  ) u_status (
    .clk                 (clk),
    .rst_n               (reset_n),
    .ev_image_start      (ev_image_start),
    .ev_segment          (ev_segment),
    .ev_error            (ev_error),
    .ev_pixels           (ev_pixels),
    .ev_image_done       (ev_image_done),
    .ev_segment_done     (ev_segment_done),
    .cycles_last         (cycles_last),
    .busy                (dispatcher_busy || (|lane_busy) || gather_busy || transform_busy),
    .cfg_enable          (cfg_enable),
    .cfg_lane_mask       (cfg_lane_mask),
    .cfg_align_msb       (cfg_align_msb),
    .control_request     (control_request),
    .control_word        (control_word),
    .control_acknowledge (control_acknowledge),
    .access_request      (access_request),
    .access_index        (access_index),
    .access_clear        (access_clear),
    .access_acknowledge  (access_acknowledge),
    .access_data         (access_data),
    .clk_running         (clk_running),
    .clk_reset_noted     (clk_reset_noted)
  );

  idc_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_first       (ring_in_first),
    .ring_in_data        (ring_in_data),
    .ring_in_ready       (ring_in_ready),
    .ring_out_valid      (ring_out_valid),
    .ring_out_first      (ring_out_first),
    .ring_out_data       (ring_out_data),
    .ring_out_ready      (ring_out_ready),
    .control_request     (control_request),
    .control_word        (control_word),
    .control_acknowledge (control_acknowledge),
    .access_request      (access_request),
    .access_index        (access_index),
    .access_clear        (access_clear),
    .access_acknowledge  (access_acknowledge),
    .access_data         (access_data),
    .clk_running         (clk_running),
    .clk_reset_noted     (clk_reset_noted)
  );


endmodule
