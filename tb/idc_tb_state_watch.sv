// State word watch at each lane's store port, bound into idc_lane by tests/run_bench.sh alone
module idc_tb_state_watch (
  input logic         clk,
  input logic         rst_n,
  input logic         ctx_read,
  input logic         ctx_write,
  input logic [4:0]   ctx_block,
  input logic         ctx_grant,
  input logic [255:0] ctx_write_data,
  input logic         clear_start,
  input logic         visiting,
  input logic         visit_end,
  input logic [4:0]   visit_block,
  input logic [255:0] visit_word,
  input logic [255:0] final_word
);
  import idc_tb_state_watch_pkg::*;

  // What the SRAM holds in each state word, as far as the port has written it since the clear,
  // and the cycle of each word's last read or write-back. A visit's registers are its copy of the
  // word; a copy that differs from the SRAM is a change still in flight.
  logic [255:0] stored [32];
  bit read_seen [32];
  bit owed [32];
  longint owed_cycle [32];
  longint sync_cycle [32];
  longint cycle = 0;
  bit was_visiting = 1'b0;
  logic [4:0] last_block;

  initial lanes_watched++;

  always @(posedge clk) begin
    cycle++;

    if (!rst_n || clear_start) begin
      foreach (stored[word]) begin
        stored[word] = '0;
        read_seen[word] = 1'b0;
        owed[word] = 1'b0;
        sync_cycle[word] = cycle;
      end
    end else begin
      // a visit starts with the word that the SRAM holds
      if (visiting && (!was_visiting || visit_block != last_block)) begin
        assert (visit_word == stored[visit_block])
          else $error("%m: state word %0d starts its visit at clk cycle %0d with a word that the SRAM does not hold",
                      visit_block, cycle);
      end
      was_visiting = visiting;
      last_block = visit_block;

      // Changes of the visited word must reach the SRAM by age 4. Stage 4 holds refinement bits
      // that the fold sends to the samples, so its copy holds a change only where neither the
      // copy nor its fold equals the stored word.
      if (visiting && visit_word != stored[visit_block] && final_word != stored[visit_block]
          && cycle - sync_cycle[visit_block] >= 4
          && !(ctx_write && ctx_block == visit_block)) begin
        $error("%m: state word %0d holds a change at clk cycle %0d, %0d cycles after its read or write-back",
               visit_block, cycle, cycle - sync_cycle[visit_block]);
      end

      // a visit that ends owes its last write-back in this cycle or the next
      if (visit_end && final_word != stored[visit_block]) begin
        owed[visit_block] = 1'b1;
        owed_cycle[visit_block] = cycle;
      end
      foreach (owed[word]) begin
        if (owed[word] && cycle - owed_cycle[word] > 1 && !(ctx_write && ctx_block == word)) begin
          $error("%m: state word %0d ended its visit at clk cycle %0d with a change that was not written back",
                 word, owed_cycle[word]);
          owed[word] = 1'b0;
        end
      end

      // write-back
      if (ctx_write) begin
        assert (ctx_grant)
          else $error("%m: write-back of state word %0d refused by the port at clk cycle %0d", ctx_block, cycle);
        assert (read_seen[ctx_block])
          else $error("%m: state word %0d written back at clk cycle %0d without a read", ctx_block, cycle);
        assert (cycle - sync_cycle[ctx_block] <= 4)
          else $error("%m: state word %0d written back at clk cycle %0d, %0d cycles after its read or write-back",
                      ctx_block, cycle, cycle - sync_cycle[ctx_block]);
        if (cycle - sync_cycle[ctx_block] > longest_cycles) begin
          longest_cycles = cycle - sync_cycle[ctx_block];
          longest_block = ctx_block;
        end
        stored[ctx_block] = ctx_write_data;
        sync_cycle[ctx_block] = cycle;
        owed[ctx_block] = 1'b0;
      end

      // read
      if (ctx_read && ctx_grant && !ctx_write) begin
        assert (!owed[ctx_block] && !(visiting && visit_block == ctx_block))
          else $error("%m: state word %0d read at clk cycle %0d while a change of it is still in flight",
                      ctx_block, cycle);
        read_seen[ctx_block] = 1'b1;
        sync_cycle[ctx_block] = cycle;
      end
    end
  end

endmodule

// the store port of the lane, and the visit registers of the parser, unfolded and as the
// visit's last write-back leaves them
bind idc_lane idc_tb_state_watch u_state_watch (
  .clk            (clk),
  .rst_n          (rst_n),
  .ctx_read       (ctx_read),
  .ctx_write      (ctx_write),
  .ctx_block      (ctx_block),
  .ctx_grant      (ctx_grant),
  .ctx_write_data (ctx_write_data),
  .clear_start    (clear_start),
  .visiting       (u_parser.visiting),
  .visit_end      (u_parser.visit_end),
  .visit_block    (u_parser.block),
  .visit_word     ({u_parser.pend[63:1], u_parser.visit_tran_d[2], u_parser.sign[63:1], u_parser.visit_tran_d[1],
                    u_parser.fresh[63:1], u_parser.visit_tran_d[0], u_parser.sig[63:1], u_parser.visit_tran_b}),
  .final_word     (u_parser.stage == 3'd4
                   ? {u_parser.merge_now ? 63'b0 : u_parser.fresh[63:1], u_parser.visit_tran_d[2], u_parser.sign[63:1],
                      u_parser.visit_tran_d[1], 63'b0, u_parser.visit_tran_d[0],
                      u_parser.sig[63:1] | u_parser.fresh[63:1], u_parser.visit_tran_b}
                   : {u_parser.pend[63:1], u_parser.visit_tran_d[2], u_parser.sign[63:1], u_parser.visit_tran_d[1],
                      u_parser.fresh[63:1], u_parser.visit_tran_d[0], u_parser.sig[63:1], u_parser.visit_tran_b})
);
