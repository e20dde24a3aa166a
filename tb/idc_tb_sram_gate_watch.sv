// SRAM clock gate watch on both macro wrappers, bound by tests/run_bench.sh alone

package idc_tb_sram_gate_watch_pkg;
  localparam int MACROS = 30;
  localparam int GROUPS = 4;
  string group_names [GROUPS] = '{"lane store", "segment buffer", "band store", "line store"};
  int macros [GROUPS] = '{default: 0};
  longint edges [GROUPS] = '{default: 0};
  longint accesses [GROUPS] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int group_of(string path);
    if (contains(path, "u_segment_buffer")) return 1;
    if (contains(path, "u_band_store")) return 2;
    if (contains(path, "u_line_store")) return 3;
    return 0;
  endfunction
endpackage

// Every access (enable or write high at a rising clk edge) must get a rising edge on the macro's
// clock, and the clock must stay low in every other cycle.
module idc_tb_sram_gate_watch (
  input logic clk,
  input logic gated_clk,
  input logic enable,
  input logic write
);
  import idc_tb_sram_gate_watch_pkg::*;

  int group;
  longint cycle = 0;
  longint gated_edges = 0;
  longint checked_edges = 0;
  bit access = 1'b0;

  initial begin
    group = group_of($sformatf("%m"));
    macros[group]++;
  end

  always @(posedge gated_clk) gated_edges++;

  always @(posedge clk) begin
    cycle++;
    access = enable || write;
  end

  // The gated clock rises in the same time step as clk, before or after the block above, so the
  // edge of a cycle is looked for at the falling edge of clk, when it has surely come.
  always @(negedge clk) begin
    if (access) begin
      accesses[group]++;
      assert (gated_edges != checked_edges)
        else $error("%m: access at clk cycle %0d while the macro's clock is gated", cycle);
    end else begin
      assert (gated_edges == checked_edges)
        else $error("%m: macro clock edge at clk cycle %0d without an access", cycle);
    end
    assert (gated_edges - checked_edges <= 1)
      else $error("%m: %0d macro clock edges in clk cycle %0d", gated_edges - checked_edges, cycle);
    edges[group] += gated_edges - checked_edges;
    checked_edges = gated_edges;
  end
endmodule

// One summary line a run, and a run fails when the watch is not on every macro
module idc_tb_sram_gate_count (
  input logic clk
);
  import idc_tb_sram_gate_watch_pkg::*;

  longint cycles = 0;

  always @(posedge clk) cycles++;

  final begin
    string run;
    string line;
    int total;
    run = "";
    total = 0;
    void'($value$plusargs("test=%s", run));
    line = $sformatf("- SRAM gate watch in run %s over %0d clk cycles (macros, edges, accesses):", run, cycles);
    for (int group = 0; group < GROUPS; group++) begin
      total += macros[group];
      line = {line, $sformatf(" %s %0d %0d %0d", group_names[group], macros[group], edges[group], accesses[group])};
      if (group < GROUPS - 1) line = {line, ","};
    end
    $display("%s", line);
    if (total != MACROS)
      $display("BENCH FAIL SRAM gate watch on %0d macros, not %0d, in run %s", total, MACROS, run);
  end
endmodule

bind idc_top idc_tb_sram_gate_count u_sram_gate_count (.clk(clk));

bind idc_sram_2048x39 idc_tb_sram_gate_watch u_gate_watch (
  .clk       (clk),
  .gated_clk (gated_clk),
  .enable    (enable),
  .write     (write)
);

bind idc_sram_256x256 idc_tb_sram_gate_watch u_gate_watch (
  .clk       (clk),
  .gated_clk (gated_clk),
  .enable    (enable),
  .write     (write)
);
