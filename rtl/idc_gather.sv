// Gather. Finished blocks are copied from the lanes into the band store, one
// block of eight beats at a time, while the block's strip owns its slot (slot
// n mod 4, handed to strip n+4 when strip n is released). The oldest lane with
// a writable block is asked next, and that request goes out while the previous
// block's beats still arrive, timed by the lane's own latency, so that the
// beats of two lanes follow each other without a gap.
module idc_gather
  import idc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  input  logic [LANES-1:0]                 drain_avail,
  input  segment_t [LANES-1:0]             drain_record,
  input  logic [LANES-1:0][5:0]            drain_next,
  output logic [LANES-1:0]                 drain_req,
  input  logic [LANES-1:0]                 drain_valid,
  input  logic [LANES-1:0][DRAIN_BITS-1:0] drain_data,

  output logic [1:0]                       band_slot,
  output logic [10:0]                      band_address,
  output logic                             band_write,
  output logic [3:0][BAND_WORD_BITS-1:0]   band_data,

  output logic [3:0]                       strip_valid,
  output strip_t [3:0]                     strip_record,
  input  logic                             strip_release,
  input  logic [1:0]                       release_slot,

  output logic                             busy
);

  // the choice is a tournament of groups of four lanes, at most four groups
  localparam int GROUPS = (LANES + 3) / 4;

  typedef struct packed {
    logic       valid;
    logic [1:0] rank;
    logic [7:0] column;
    logic [3:0] lane;
  } candidate_t;

  function automatic candidate_t older(input candidate_t a, input candidate_t b);
    if (a.valid && (!b.valid || {a.rank, a.column} <= {b.rank, b.column})) begin
      return a;
    end
    return b;
  endfunction

  // block whose beats arrive, and the block asked for after it
  typedef struct packed {
    logic [1:0]            slot;
    logic [7:0]            column;
    logic [STRIP_BITS-1:0] strip;
    logic                  last_block;
    logic                  first_strip;
    logic                  last_strip;
    logic [2:0]            pad_rows;
    image_t                image;
  } block_t;

  logic                             transfer;
  logic                             complete;
  logic [LANES-1:0]                 active;
  block_t                           active_block;
  logic [2:0]                       beat;
  logic                             beat_seen;
  logic [2:0]                       active_wait;
  logic                             queued;
  logic [LANES-1:0]                 queued_lane;
  block_t                           queued_block;
  logic [2:0]                       queued_wait;

  // lanes asked and not yet finished, and the latency seen from each lane
  logic [LANES-1:0]                 held;
  logic [LANES-1:0][2:0]            latency;

  logic [LANES-1:0]                 tracked;
  logic [LANES-1:0]                 finished;
  logic [LANES-1:0][5:0]            track_index;
  logic [LANES-1:0][STRIP_BITS-1:0] track_strip;
  logic [LANES-1:0][7:0]            track_column;

  logic [3:0][STRIP_BITS-1:0]       owner;
  logic [3:0][8:0]                  written;
  logic [3:0]                       strip_full;
  logic [1:0]                       oldest_slot;

  logic [LANES-1:0]                 candidate_valid;
  logic [LANES-1:0][1:0]            candidate_rank;
  logic [LANES-1:0][7:0]            candidate_column;
  candidate_t [4*GROUPS-1:0]        entrants;
  candidate_t [GROUPS-1:0]          semifinal;
  candidate_t [3:0]                 finalists;
  candidate_t                       choice;

  // clock gate
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = !rst_n || strip_release || (|drain_avail) || (|finished) || transfer
                       || queued || band_write || (|strip_full);

  idc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // writable next block per lane
  logic [LANES-1:0] writable;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      writable[i] = drain_avail[i] && tracked[i] && !finished[i]
                    && (track_index[i] == drain_next[i])
                    && (track_index[i] < drain_record[i].num_blocks)
                    && (owner[track_strip[i][1:0]] == track_strip[i]);
    end
  end

  // choice of the oldest writable lane
  always_comb begin
    entrants = '0;
    for (int i = 0; i < LANES; i++) begin
      entrants[i].valid  = candidate_valid[i];
      entrants[i].rank   = candidate_rank[i];
      entrants[i].column = candidate_column[i];
      entrants[i].lane   = 4'(i);
    end
    finalists = '0;
    for (int g = 0; g < GROUPS; g++) begin
      finalists[g] = semifinal[g];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      candidate_valid[i]  <= writable[i] && !held[i] && rst_n;
      candidate_rank[i]   <= track_strip[i][1:0] - oldest_slot;
      candidate_column[i] <= track_column[i];
    end

    for (int g = 0; g < GROUPS; g++) begin
      semifinal[g] <= older(older(entrants[4*g], entrants[4*g+1]), older(entrants[4*g+2], entrants[4*g+3]));
    end

    choice <= older(older(finalists[0], finalists[1]), older(finalists[2], finalists[3]));
  end

  // chosen lane
  logic                  accept;
  logic                  choice_last;
  logic                  choice_writable;
  logic                  choice_held;
  logic [2:0]            choice_latency;
  logic                  issue_slot;
  segment_t              chosen_record;
  logic [5:0]            chosen_index;
  logic [STRIP_BITS-1:0] chosen_strip;
  logic [7:0]            chosen_column;
  block_t                chosen_block;

  always_comb begin
    chosen_record   = '0;
    chosen_index    = '0;
    chosen_strip    = '0;
    chosen_column   = '0;
    choice_writable = 1'b0;
    choice_held     = 1'b0;
    choice_latency  = 3'd1;
    for (int i = 0; i < LANES; i++) begin
      if (choice.lane == 4'(i)) begin
        chosen_record   = chosen_record | drain_record[i];
        chosen_index    = chosen_index | track_index[i];
        chosen_strip    = chosen_strip | track_strip[i];
        chosen_column   = chosen_column | track_column[i];
        choice_writable = writable[i];
        choice_held     = held[i];
        choice_latency  = latency[i];
      end
    end
  end

  assign choice_last = (chosen_index == chosen_record.num_blocks - 6'd1);

  always_comb begin
    chosen_block             = '0;
    chosen_block.slot        = chosen_strip[1:0];
    chosen_block.column      = chosen_column;
    chosen_block.strip       = chosen_strip;
    chosen_block.last_block  = choice_last;
    chosen_block.first_strip = chosen_record.start_img && (chosen_index == 6'd0);
    chosen_block.last_strip  = chosen_record.end_img && choice_last;
    chosen_block.pad_rows    = chosen_record.pad_rows;
    chosen_block.image       = chosen_record.image;
  end

  // beat of the active lane
  logic                  beat_valid;
  logic [DRAIN_BITS-1:0] beat_data;

  always_comb begin
    beat_valid = 1'b0;
    beat_data  = '0;
    for (int i = 0; i < LANES; i++) begin
      beat_valid = beat_valid | (drain_valid[i] & active[i]);
      beat_data  = beat_data | (drain_data[i] & {DRAIN_BITS{active[i]}});
    end
  end

  // The next request may go out once the beats of the block in flight will
  // end before the new lane's first beat, which comes latency cycles after
  // the request. An unseen lane counts as latency 1. The choice is checked
  // against the lane's state now, because the choice pipeline lags it.
  assign complete   = transfer && beat_valid && beat == 3'd7;
  assign issue_slot = !queued && (!transfer || (beat_valid && {1'b0, beat} + choice_latency >= 4'd7));
  assign accept     = issue_slot && choice.valid && choice_writable && !choice_held;

  // requests, beats and band store writes
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      transfer      <= 1'b0;
      queued        <= 1'b0;
      active        <= '0;
      queued_lane   <= '0;
      held          <= '0;
      latency       <= {LANES{3'd1}};
      drain_req     <= '0;
      band_write    <= 1'b0;
      beat          <= '0;
      beat_seen     <= 1'b0;
    end else begin
      drain_req  <= '0;
      band_write <= 1'b0;

      if (active_wait != 3'd7) active_wait <= active_wait + 3'd1;
      if (queued_wait != 3'd7) queued_wait <= queued_wait + 3'd1;

      // the first beat of a block gives the lane's latency
      if (transfer && beat_valid && !beat_seen) begin
        beat_seen <= 1'b1;
        for (int i = 0; i < LANES; i++) begin
          if (active[i]) begin
            latency[i] <= active_wait;
          end
        end
      end

      if (transfer && beat_valid) begin
        band_write <= 1'b1;
        beat       <= beat + 3'd1;
        if (beat == 3'd7) begin
          transfer   <= queued;
          active     <= queued_lane;
          beat_seen  <= 1'b0;
          if (queued) begin
            active_block <= queued_block;
            active_wait  <= queued_wait + 3'd1;
          end
          queued      <= 1'b0;
          queued_lane <= '0;
        end
      end

      // a lane stays held until its finished block has moved its position on
      if (complete) begin
        held <= held & ~active;
      end

      if (accept) begin
        for (int i = 0; i < LANES; i++) begin
          if (choice.lane == 4'(i)) begin
            drain_req[i] <= 1'b1;
            held[i]      <= 1'b1;
          end
        end
        if (transfer && !(beat_valid && beat == 3'd7)) begin
          queued       <= 1'b1;
          queued_block <= chosen_block;
          queued_wait  <= '0;
          for (int i = 0; i < LANES; i++) begin
            queued_lane[i] <= (choice.lane == 4'(i));
          end
        end else begin
          transfer     <= 1'b1;
          beat         <= '0;
          beat_seen    <= 1'b0;
          active_block <= chosen_block;
          active_wait  <= '0;
          for (int i = 0; i < LANES; i++) begin
            active[i] <= (choice.lane == 4'(i));
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (transfer && beat_valid) begin
      band_slot    <= active_block.slot;
      band_address <= {active_block.column, beat};
      for (int m = 0; m < 4; m++) begin
        band_data[m] <= {1'b0, beat_data[2 * SAMPLE_BITS * m +: 2 * SAMPLE_BITS]};
      end
    end
  end

  // lane positions
  logic [7:0]            step_column;
  logic [STRIP_BITS-1:0] step_strip;

  always_comb begin
    if ({1'b0, active_block.column} + 9'd1 == active_block.image.blocks_per_row) begin
      step_column = '0;
      step_strip  = active_block.strip + 1'b1;
    end else begin
      step_column = active_block.column + 8'd1;
      step_strip  = active_block.strip;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tracked  <= '0;
      finished <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (!drain_avail[i]) begin
          finished[i] <= 1'b0;
        end

        if (!tracked[i] && !finished[i] && drain_avail[i]) begin
          tracked[i]      <= 1'b1;
          track_index[i]  <= '0;
          track_strip[i]  <= drain_record[i].strip;
          track_column[i] <= drain_record[i].column;
        end

        // The lane is held back from the request of its last block until its
        // drain_avail has been seen low, because the lane may show the old
        // record for a few cycles after the last beat.
        if (accept && choice_last && choice.lane == 4'(i)) begin
          finished[i] <= 1'b1;
        end

        if (complete && active[i]) begin
          if (active_block.last_block) begin
            tracked[i] <= 1'b0;
          end else begin
            track_index[i]  <= track_index[i] + 6'd1;
            track_strip[i]  <= step_strip;
            track_column[i] <= step_column;
          end
        end
      end
    end
  end

  // A slot holds blocks from its first write until its release, complete or not, so the
  // blocks of a strip that waits for its next segment count as work too.
  assign busy = transfer || queued || (|written);

  // slots
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      oldest_slot  <= '0;
      strip_valid  <= '0;
      strip_full   <= '0;
      strip_record <= '0;
      for (int s = 0; s < 4; s++) begin
        owner[s]   <= STRIP_BITS'(s);
        written[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (strip_full[s]) begin
          strip_valid[s] <= 1'b1;
          strip_full[s]  <= 1'b0;
        end

        if (complete && active_block.slot == 2'(s)) begin
          written[s]                  <= written[s] + 9'd1;
          strip_record[s].image       <= active_block.image;
          strip_record[s].strip       <= active_block.strip;
          strip_record[s].first_strip <= strip_record[s].first_strip | active_block.first_strip;
          strip_record[s].last_strip  <= strip_record[s].last_strip | active_block.last_strip;
          if (active_block.last_strip) begin
            strip_record[s].pad_rows <= active_block.pad_rows;
          end
          if (written[s] + 9'd1 == active_block.image.blocks_per_row) begin
            strip_full[s] <= 1'b1;
          end
        end

        if (strip_release && release_slot == 2'(s) && strip_valid[s]) begin
          strip_valid[s]              <= 1'b0;
          owner[s]                    <= owner[s] + STRIP_BITS'(4);
          written[s]                  <= '0;
          strip_record[s].first_strip <= 1'b0;
          strip_record[s].last_strip  <= 1'b0;
          strip_record[s].pad_rows    <= '0;
          oldest_slot                 <= oldest_slot + 2'd1;
        end
      end
    end
  end

endmodule
