// Mutant 26's claim on the lane's parser and store: from a cut until the next segment's clear
// zeroes a block's state word (word 0 of the block in the SRAM), that word is read only by the
// flush, which takes bits 255:65 alone. The SRAM is left out, so its read data is free, and the
// parser's inputs are free but for the block count, which holds from a segment's start through
// its clear as the lane's current record does.
module idc_claim_cut (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [5:0]   next_blocks,
  input  logic [4:0]   bitdepth_dc,
  input  logic [4:0]   bitdepth_ac,
  input  logic         dc_stop,
  input  logic [4:0]   bitplane_stop,
  input  logic [1:0]   stage_stop,
  input  logic [63:0]  window,
  input  logic [6:0]   window_bits,
  input  logic [15:0]  bits_left,
  input  logic         drain_start,
  input  logic [4:0]   drain_block,
  output logic [6:0]   take,
  output logic         drain_valid,
  output logic [151:0] drain_data,
  output logic         reading_done,
  output logic         done
);

  logic [5:0]   num_blocks;
  logic         ctx_read;
  logic         ctx_write;
  logic         ctx_reserve;
  logic [4:0]   ctx_block;
  logic [255:0] ctx_write_data;
  logic         ctx_grant;
  logic [255:0] ctx_read_data;
  logic         update_valid;
  logic         update_ready;
  logic         update_waiting;
  logic [4:0]   update_block;
  logic [4:0]   update_plane;
  logic [63:0]  update_bits;
  logic [63:0]  update_above;
  logic [63:0]  update_sign;
  logic         update_idle;
  logic         clear_start;
  logic         clearing;
  logic         dc_write;
  logic [4:0]   dc_block;
  logic [18:0]  dc_value;
  logic         dc_bits_valid;
  logic [31:0]  dc_bits;
  logic [4:0]   dc_plane;
  logic         dc_bits_ready;
  logic         drain_busy;

  idc_lane_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .num_blocks     (num_blocks),
    .bitdepth_dc    (bitdepth_dc),
    .bitdepth_ac    (bitdepth_ac),
    .dc_stop        (dc_stop),
    .bitplane_stop  (bitplane_stop),
    .stage_stop     (stage_stop),
    .window         (window),
    .window_bits    (window_bits),
    .bits_left      (bits_left),
    .take           (take),
    .ctx_read       (ctx_read),
    .ctx_write      (ctx_write),
    .ctx_reserve    (ctx_reserve),
    .ctx_block      (ctx_block),
    .ctx_write_data (ctx_write_data),
    .ctx_grant      (ctx_grant),
    .ctx_read_data  (ctx_read_data),
    .update_valid   (update_valid),
    .update_ready   (update_ready),
    .update_waiting (update_waiting),
    .update_block   (update_block),
    .update_plane   (update_plane),
    .update_bits    (update_bits),
    .update_above   (update_above),
    .update_sign    (update_sign),
    .update_idle    (update_idle),
    .clear_start    (clear_start),
    .clearing       (clearing),
    .dc_write       (dc_write),
    .dc_block       (dc_block),
    .dc_value       (dc_value),
    .dc_bits_valid  (dc_bits_valid),
    .dc_bits        (dc_bits),
    .dc_plane_out   (dc_plane),
    .dc_bits_ready  (dc_bits_ready),
    .reading_done   (reading_done),
    .done           (done)
  );

  idc_lane_store u_store (
    .clk            (clk),
    .sram_clk       (clk),
    .rst_n          (rst_n),
    .ctx_read       (ctx_read),
    .ctx_write      (ctx_write),
    .ctx_reserve    (ctx_reserve),
    .ctx_block      (ctx_block),
    .ctx_write_data (ctx_write_data),
    .ctx_grant      (ctx_grant),
    .ctx_read_data  (ctx_read_data),
    .update_valid   (update_valid),
    .update_ready   (update_ready),
    .update_waiting (update_waiting),
    .update_block   (update_block),
    .update_plane   (update_plane),
    .update_bits    (update_bits),
    .update_above   (update_above),
    .update_sign    (update_sign),
    .update_idle    (update_idle),
    .clear_start    (clear_start),
    .clear_blocks   (num_blocks),
    .clearing       (clearing),
    .dc_write       (dc_write),
    .dc_block       (dc_block),
    .dc_value       (dc_value),
    .dc_bits_valid  (dc_bits_valid),
    .dc_bits        (dc_bits),
    .dc_plane       (dc_plane),
    .dc_bits_ready  (dc_bits_ready),
    .drain_start    (drain_start),
    .drain_block    (drain_block),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_busy     (drain_busy)
  );

  // the record's block count changes only while the parser is idle and the store is not clearing
  always_ff @(posedge clk) begin
    if (u_parser.phase == 4'd0 && !start && !clearing) num_blocks <= next_blocks;
  end

  logic        reset_seen = 1'b0;
  logic [31:0] stale = '0;
  logic        word_0_read;
  logic        word_0_clear;
  logic [4:0]  word_block;
  assign word_0_read  = u_store.sram_enable && !u_store.sram_write && u_store.sram_address[2:0] == 3'd0;
  assign word_0_clear = u_store.sram_enable && u_store.sram_write && u_store.sram_address[2:0] == 3'd0
                        && clearing && !u_store.write_phase;
  assign word_block   = u_store.sram_address[7:3];

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (word_0_clear) stale[word_block] <= 1'b0;
    if (reset_seen && rst_n && u_parser.cut) stale <= '1;
  end

  always_comb begin
    if (reset_seen && word_0_read && stale[word_block]) assert (u_parser.flush_read);
  end

endmodule

// The lane store's SRAM, with read data that the proof leaves free; read in place of
// rtl/idc_sram_256x256.sv
module idc_sram_256x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);
endmodule
