// Watches on the claims that make mutants 23 and 26 equivalent, and the end-of-run check of all
// three claim watches, the record watch being the one for mutant 0; bound by tests/run_bench.sh alone

// Events checked by the claim watches over every lane, read at the end of the run
package idc_tb_mutant_watch_pkg;
  int offers = 0;
  int plane_windows = 0;
  int pass_cuts = 0;
endpackage

// Mutant 23. Bit 3 of plane may be forced at the end of any gaggle of DC values or AC bit
// depths, and the claim is that plane is not read from then until the last AC bit depth
// gaggle writes it from BitDepthAC. Its readers are stage 0, the pass and pass end phases and
// the flush's updates (flush state 3, reached only with store_used). plane_at_least follows
// plane a cycle late and is read only by visits, which start at least two cycles after the
// write, so it needs no window of its own.
module idc_tb_plane_watch (
  input logic       clk,
  input logic       rst_n,
  input logic       in_gaggles,
  input logic       in_depth,
  input logic       in_stage_0,
  input logic       reading,
  input logic [3:0] phase,
  input logic [4:0] plane,
  input logic [4:0] depth_ac
);
  import idc_tb_mutant_watch_pkg::*;

  bit stale = 1'b0;
  bit was_depth = 1'b0;
  int windows = 0;
  longint window_cycles = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // the end of the last AC bit depth gaggle, seen as the step into stage 0
      if (was_depth && in_stage_0) begin
        assert (plane == depth_ac - 5'd1)
          else $error("%m: mutant 23 claim broken: stage 0 entered at clk cycle %0d with plane %0d, not BitDepthAC - 1",
                      cycle, plane);
        if (stale) begin
          windows++;
          plane_windows++;
        end
        stale = 1'b0;
      end

      if (stale && reading) begin
        $error("%m: mutant 23 claim broken: plane read in phase %0d at clk cycle %0d before the write from BitDepthAC",
               phase, cycle);
      end

      if (in_gaggles) stale = 1'b1;
      if (stale) window_cycles++;
      was_depth = in_depth;
    end
  end

  final begin
    // printed after the verdict line, so it starts with "- " as the simulator's report does
    $display("- %m: mutant 23 claim checked in %0d windows of %0d clk cycles from a gaggle to the write from BitDepthAC",
             windows, window_cycles);
  end
endmodule

// Mutant 26. visit_tran_b may be cleared in a cycle that cuts the data, and it reaches only bit 0
// of the state word, word 0 of the block in the SRAM. The claim is that from a cut until the
// next segment's clear zeroes that word, word 0 is read only by the flush, which takes bits 255:65
// alone. Every read of word 0 is checked at the SRAM pins, so the drain and the update engine,
// which address words 1 to 7, are checked too.
module idc_tb_cut_watch (
  input logic       clk,
  input logic       rst_n,
  input logic       cut,
  input logic       pass_cut,
  input logic       flush_read,
  input logic       sram_enable,
  input logic       sram_write,
  input logic [7:0] sram_address,
  input logic       clear_write
);
  import idc_tb_mutant_watch_pkg::*;

  bit stale [32];
  int pass_cuts = 0;
  int other_cuts = 0;
  int reads = 0;
  longint cycle = 0;

  initial foreach (stale[block]) stale[block] = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (sram_enable && sram_address[2:0] == 3'd0) begin
      if (!sram_write && stale[sram_address[7:3]]) begin
        assert (flush_read)
          else $error("%m: mutant 26 claim broken: bit 0 of word 0 of block %0d read at clk cycle %0d after a cut, before the next clear",
                      sram_address[7:3], cycle);
        reads++;
      end
      if (sram_write && clear_write) stale[sram_address[7:3]] = 1'b0;
    end

    if (rst_n && cut) begin
      foreach (stale[block]) stale[block] = 1'b1;
      if (pass_cut) begin
        pass_cuts++;
        idc_tb_mutant_watch_pkg::pass_cuts++;
      end else begin
        other_cuts++;
      end
    end
  end

  final begin
    $display("- %m: mutant 26 claim checked after %0d cuts in a pass and %0d before one, over %0d reads of word 0 before the next clear",
             pass_cuts, other_cuts, reads);
  end
endmodule

// A run that should reach a watched case and checked none of it fails, so that a watch that lost
// its signals cannot pass quietly. Each miss prints its own BENCH FAIL line, because an error
// here would stop the run at the first. Every run offers records and decodes bit planes, and widths,
// backtoback, truncation and flat cut the data in a pass on every lane.
module idc_tb_claim_reach;
  import idc_tb_mutant_watch_pkg::*;

  final begin
    string run = "";
    void'($value$plusargs("test=%s", run));
    $display("- claim watches in run %s: %0d offers, %0d plane windows, %0d cuts in a pass",
             run, offers, plane_windows, pass_cuts);
    if (offers == 0) $display("BENCH FAIL mutant 0 claim watch checked no offer in run %s", run);
    if (plane_windows == 0) $display("BENCH FAIL mutant 23 claim watch checked no plane window in run %s", run);
    if ((run == "widths" || run == "backtoback" || run == "truncation" || run == "flat") && pass_cuts == 0)
      $display("BENCH FAIL mutant 26 claim watch saw no cut in a pass in run %s", run);
  end
endmodule

bind idc_top idc_tb_claim_reach u_claim_reach ();

bind idc_lane_parser idc_tb_plane_watch u_plane_watch (
  .clk        (clk),
  .rst_n      (rst_n),
  .in_gaggles (phase == PHASE_DC || phase == PHASE_DEPTH),
  .in_depth   (phase == PHASE_DEPTH),
  .in_stage_0 (phase == PHASE_STAGE_0),
  .reading    (phase == PHASE_STAGE_0 || phase == PHASE_PASS_END || phase == PHASE_PASS
               || (phase == PHASE_FLUSH && flush_state == 2'd3)),
  .phase      (phase),
  .plane      (plane),
  .depth_ac   (depth_ac)
);

// the SRAM runs on the lane's free clock, so the watch does too
bind idc_lane idc_tb_cut_watch u_cut_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .cut          (u_parser.cut),
  .pass_cut     (u_parser.element_cut),
  .flush_read   (u_parser.flush_read),
  .sram_enable  (u_store.sram_enable),
  .sram_write   (u_store.sram_write),
  .sram_address (u_store.sram_address),
  .clear_write  (u_store.clearing && !u_store.write_phase)
);
