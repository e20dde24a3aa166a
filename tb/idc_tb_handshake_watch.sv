// Handshake watch on the lanes' record inputs and the ring node's requests, bound by tests/run_bench.sh alone

// The dispatcher offers a record only to a lane that it chose while ready, and only the offer can
// fill the lane's waiting slot, so no lane is offered a record while it is full. This is also the
// claim that makes mutant 0 (seg_ready stuck at 1 in the lane's accept) equivalent.
module idc_tb_record_watch (
  input logic clk,
  input logic rst_n,
  input logic seg_valid,
  input logic seg_ready
);
  int offers = 0;

  always @(posedge clk) begin
    if (rst_n && seg_valid) begin
      assert (seg_ready)
        else $error("%m: record offered while the waiting slot is full (mutant 0 claim broken)");
      offers++;
      idc_tb_mutant_watch_pkg::offers++;
    end
  end

  final begin
    // printed after the verdict line, so it starts with "- " as the simulator's report does
    $display("- %m: mutant 0 claim checked over %0d offers", offers);
  end
endmodule

// Four-phase handshake seen from the ring node. A request falls only once its acknowledge is seen
// and rises only while the acknowledge is low. The node drops its requests at once when the clk
// domain goes into reset, so such cycles are left out.
module idc_tb_request_watch (
  input logic clk,
  input logic rst_n,
  input logic clk_running,
  input logic request,
  input logic acknowledge
);
  // values at the previous edge, where the node made the change seen now
  bit was_reset = 1'b1;
  bit was_running = 1'b0;
  bit was_request = 1'b0;
  bit was_acknowledge = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !was_reset && was_running) begin
      if (was_request && !request) begin
        assert (was_acknowledge) else $error("%m: request withdrawn before its acknowledge was seen");
      end
      if (!was_request && request) begin
        assert (!was_acknowledge) else $error("%m: request raised while the last acknowledge was still high");
      end
    end
    was_reset = !rst_n;
    was_running = clk_running;
    was_request = request;
    was_acknowledge = acknowledge;
  end
endmodule

bind idc_lane idc_tb_record_watch u_record_watch (
  .clk       (clk),
  .rst_n     (rst_n),
  .seg_valid (seg_valid),
  .seg_ready (seg_ready)
);

bind idc_ring_node idc_tb_request_watch u_access_watch (
  .clk         (ring_clk),
  .rst_n       (ring_rst_n),
  .clk_running (clk_running_sync),
  .request     (access_request),
  .acknowledge (access_acknowledge_sync)
);

bind idc_ring_node idc_tb_request_watch u_control_watch (
  .clk         (ring_clk),
  .rst_n       (ring_rst_n),
  .clk_running (clk_running_sync),
  .request     (control_request),
  .acknowledge (control_acknowledge_sync)
);
