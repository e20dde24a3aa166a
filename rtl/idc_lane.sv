// Decoder lane: one segment of bit-plane coded data into the lane's coefficient store
module idc_lane
  import idc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // segment records from the dispatcher
  input  logic                  seg_valid,
  output logic                  seg_ready,
  input  segment_t              seg_record,
  output logic                  seg_free,

  // segment buffer read port
  output logic                  buf_req,
  output logic [9:0]            buf_addr,
  input  logic                  buf_gnt,
  input  logic [31:0]           buf_data,
  input  logic                  buf_valid,

  // drain to the gather
  output logic                  drain_avail,
  output segment_t              drain_record,
  output logic [5:0]            drain_next,
  input  logic                  drain_req,
  output logic                  drain_valid,
  output logic [DRAIN_BITS-1:0] drain_data,

  // status
  output logic                  segment_done,
  output logic [15:0]           cycles_last,
  output logic                  busy
);

  // cycles from drain_req to the first beat
  localparam int DRAIN_LATENCY = 3;

  logic     gated_clk;
  logic     clock_enable;

  segment_t current;
  logic     current_valid;
  logic     current_started;
  logic [15:0] current_cycles;
  segment_t waiting;
  logic     waiting_valid;
  logic     accept;

  logic     draining;
  logic     drain_busy;
  logic     store_free;

  logic         start;
  logic [6:0]   take;
  logic [63:0]  window;
  logic [6:0]   window_bits;
  logic [15:0]  bits_left;

  logic         ctx_read;
  logic         ctx_write;
  logic         ctx_reserve;
  logic [4:0]   ctx_block;
  logic [255:0] ctx_write_data;
  logic         ctx_grant;
  logic [255:0] ctx_read_data;
  logic         update_valid;
  logic         update_ready;
  logic [4:0]   update_block;
  logic [4:0]   update_plane;
  logic [63:0]  update_bits;
  logic [63:0]  update_above;
  logic [63:0]  update_sign;
  logic         update_idle;
  logic         update_waiting;
  logic         clear_start;
  logic         clearing;
  logic         dc_write;
  logic [4:0]   dc_block;
  logic [18:0]  dc_value;
  logic         dc_bits_valid;
  logic [31:0]  dc_bits;
  logic [4:0]   dc_plane;
  logic         dc_bits_ready;
  logic         reading_done;
  logic         parser_done;

  // the lane runs only while it holds or is offered a record; reset needs the clock too
  assign busy         = current_valid || waiting_valid || draining || drain_busy || drain_valid;
  assign clock_enable = busy || seg_valid || !rst_n;

  idc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // records: one decoding, one waiting
  assign seg_ready = !waiting_valid;
  assign accept    = seg_valid && seg_ready;
  assign start     = current_valid && !current_started && store_free;

  function automatic logic [15:0] count_up(logic [15:0] value);
    return (value == 16'hffff) ? value : value + 16'd1;
  endfunction

  // the current record is decoded and then drained, so the drain reads it as its own record
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_started <= 1'b0;
      waiting_valid   <= 1'b0;
      segment_done    <= 1'b0;
      cycles_last     <= '0;
      draining        <= 1'b0;
      drain_next      <= '0;
    end else begin
      segment_done   <= 1'b0;
      current_cycles <= start ? 16'd1 : count_up(current_cycles);

      if (start) current_started <= 1'b1;

      if (parser_done) begin
        segment_done <= 1'b1;
        cycles_last  <= count_up(current_cycles);
        draining     <= 1'b1;
        drain_next   <= '0;
      end

      // after the last drain request the waiting record moves up
      if (draining && drain_req) begin
        drain_next <= drain_next + 6'd1;
        if (drain_next + 6'd1 == current.num_blocks) begin
          draining        <= 1'b0;
          current_started <= 1'b0;
          current_valid   <= waiting_valid || accept;
          current         <= waiting_valid ? waiting : seg_record;
          waiting_valid   <= 1'b0;
        end else if (accept) begin
          waiting_valid <= 1'b1;
          waiting       <= seg_record;
        end
      end else if (accept) begin
        if (current_valid) begin
          waiting_valid <= 1'b1;
          waiting       <= seg_record;
        end else begin
          current_valid <= 1'b1;
          current       <= seg_record;
        end
      end
    end
  end

  assign drain_avail  = draining;
  assign drain_record = current;
  assign store_free  = !draining && !drain_busy;
  assign seg_free    = reading_done;

  idc_lane_window u_window (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .start       (start),
    .start_byte  (current.start_byte),
    .data_bytes  (current.data_bytes),
    .take        (take),
    .window      (window),
    .window_bits (window_bits),
    .bits_left   (bits_left),
    .buf_req     (buf_req),
    .buf_addr    (buf_addr),
    .buf_gnt     (buf_gnt),
    .buf_data    (buf_data),
    .buf_valid   (buf_valid)
  );

  idc_lane_parser u_parser (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .start           (start),
    .num_blocks      (current.num_blocks),
    .bitdepth_dc     (current.bitdepth_dc),
    .bitdepth_ac     (current.bitdepth_ac),
    .dc_stop         (current.dc_stop),
    .bitplane_stop   (current.bitplane_stop),
    .stage_stop      (current.stage_stop),
    .window          (window),
    .window_bits     (window_bits),
    .bits_left       (bits_left),
    .take            (take),
    .ctx_read        (ctx_read),
    .ctx_write       (ctx_write),
    .ctx_reserve     (ctx_reserve),
    .ctx_block       (ctx_block),
    .ctx_write_data  (ctx_write_data),
    .ctx_grant       (ctx_grant),
    .ctx_read_data   (ctx_read_data),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_waiting  (update_waiting),
    .update_block    (update_block),
    .update_plane    (update_plane),
    .update_bits     (update_bits),
    .update_above    (update_above),
    .update_sign     (update_sign),
    .update_idle     (update_idle),
    .clear_start     (clear_start),
    .clearing        (clearing),
    .dc_write        (dc_write),
    .dc_block        (dc_block),
    .dc_value        (dc_value),
    .dc_bits_valid   (dc_bits_valid),
    .dc_bits         (dc_bits),
    .dc_plane_out    (dc_plane),
    .dc_bits_ready   (dc_bits_ready),
    .reading_done    (reading_done),
    .done            (parser_done)
  );

  idc_lane_store u_store (
    .clk             (gated_clk),
    .sram_clk        (clk),
    .rst_n           (rst_n),
    .ctx_read        (ctx_read),
    .ctx_write       (ctx_write),
    .ctx_reserve     (ctx_reserve),
    .ctx_block       (ctx_block),
    .ctx_write_data  (ctx_write_data),
    .ctx_grant       (ctx_grant),
    .ctx_read_data   (ctx_read_data),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_waiting  (update_waiting),
    .update_block    (update_block),
    .update_plane    (update_plane),
    .update_bits     (update_bits),
    .update_above    (update_above),
    .update_sign     (update_sign),
    .update_idle     (update_idle),
    .clear_start     (clear_start),
    .clear_blocks    (current.num_blocks),
    .clearing        (clearing),
    .dc_write        (dc_write),
    .dc_block        (dc_block),
    .dc_value        (dc_value),
    .dc_bits_valid   (dc_bits_valid),
    .dc_bits         (dc_bits),
    .dc_plane        (dc_plane),
    .dc_bits_ready   (dc_bits_ready),
    .drain_start     (drain_req && draining),
    .drain_block     (drain_next[4:0]),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_busy      (drain_busy)
  );

endmodule
