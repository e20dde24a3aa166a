// Ring node and status: frames, a four-node chain, registers, errors and resets
module tb_ring;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic model_rst_n = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #476 clk = ~clk;

  initial begin
    #3100;
    forever #5000 ring_clk = ~ring_clk;
  end

  idc_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_async_n (rst_pin_n),
    .rst_sync_n  (rst_n)
  );

  idc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_pin_n),
    .rst_sync_n  (ring_rst_n)
  );

  // events
  logic                   ev_image_start = 1'b0;
  logic                   ev_segment = 1'b0;
  logic [3:0]             ev_error = '0;
  logic [2:0]             ev_pixels = '0;
  logic                   ev_image_done = 1'b0;
  logic [LANES-1:0]       ev_segment_done = '0;
  logic [LANES-1:0][15:0] cycles_last = '0;
  logic                   busy = 1'b0;
  logic                   cfg_enable;
  logic [9:0]             cfg_lane_mask;
  logic                   cfg_align_msb;

  // crossings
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

  // chain: host, model 0, node under test, model 1, model 2, host
  logic       direct = 1'b0;
  logic       host_valid;
  logic       host_first;
  logic [7:0] host_data;
  logic       host_ready;
  logic       sink_ready = 1'b1;

  logic       m0_in_ready;
  logic       m0_out_valid;
  logic       m0_out_first;
  logic [7:0] m0_out_data;
  logic       m0_out_ready;

  logic       dut_in_valid;
  logic       dut_in_first;
  logic [7:0] dut_in_data;
  logic       dut_in_ready;
  logic       dut_out_valid;
  logic       dut_out_first;
  logic [7:0] dut_out_data;
  logic       dut_out_ready;

  logic       m1_out_valid;
  logic       m1_out_first;
  logic [7:0] m1_out_data;
  logic       m1_out_ready;

  logic       m2_out_valid;
  logic       m2_out_first;
  logic [7:0] m2_out_data;

  ring_model_node #(.ID(32'h1111_0000)) u_model0 (
    .clk       (ring_clk),
    .rst_n     (model_rst_n),
    .in_valid  (host_valid && !direct),
    .in_first  (host_first),
    .in_data   (host_data),
    .in_ready  (m0_in_ready),
    .out_valid (m0_out_valid),
    .out_first (m0_out_first),
    .out_data  (m0_out_data),
    .out_ready (m0_out_ready)
  );

  assign host_ready   = direct ? dut_in_ready : m0_in_ready;
  assign dut_in_valid = direct ? host_valid : m0_out_valid;
  assign dut_in_first = direct ? host_first : m0_out_first;
  assign dut_in_data  = direct ? host_data : m0_out_data;
  assign m0_out_ready = !direct && dut_in_ready;

  idc_ring_node u_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (dut_in_valid),
    .ring_in_first       (dut_in_first),
    .ring_in_data        (dut_in_data),
    .ring_in_ready       (dut_in_ready),
    .ring_out_valid      (dut_out_valid),
    .ring_out_first      (dut_out_first),
    .ring_out_data       (dut_out_data),
    .ring_out_ready      (dut_out_ready),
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

  idc_status #(.LANES(LANES)) u_status (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ev_image_start      (ev_image_start),
    .ev_segment          (ev_segment),
    .ev_error            (ev_error),
    .ev_pixels           (ev_pixels),
    .ev_image_done       (ev_image_done),
    .ev_segment_done     (ev_segment_done),
    .cycles_last         (cycles_last),
    .busy                (busy),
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

  ring_model_node #(.ID(32'h2222_0000)) u_model1 (
    .clk       (ring_clk),
    .rst_n     (model_rst_n),
    .in_valid  (dut_out_valid),
    .in_first  (dut_out_first),
    .in_data   (dut_out_data),
    .in_ready  (dut_out_ready),
    .out_valid (m1_out_valid),
    .out_first (m1_out_first),
    .out_data  (m1_out_data),
    .out_ready (m1_out_ready)
  );

  ring_model_node #(.ID(32'h3333_0000)) u_model2 (
    .clk       (ring_clk),
    .rst_n     (model_rst_n),
    .in_valid  (m1_out_valid),
    .in_first  (m1_out_first),
    .in_data   (m1_out_data),
    .in_ready  (m1_out_ready),
    .out_valid (m2_out_valid),
    .out_first (m2_out_first),
    .out_data  (m2_out_data),
    .out_ready (sink_ready)
  );

  // host byte queue
  logic [8:0] tx_queue [$];

  initial begin
    host_valid = 1'b0;
    host_first = 1'b0;
    host_data  = 8'h00;
  end

  always @(posedge ring_clk) begin
    if (!host_valid || host_ready) begin
      if (tx_queue.size() != 0) begin
        host_valid <= 1'b1;
        host_first <= tx_queue[0][8];
        host_data  <= tx_queue[0][7:0];
        void'(tx_queue.pop_front());
      end else begin
        host_valid <= 1'b0;
      end
    end
  end

  // host frame collector
  typedef struct {
    logic [1:0]  op;
    logic [5:0]  hops;
    logic [7:0]  address;
    logic [31:0] data;
  } frame_t;

  frame_t     rx_queue [$];
  logic [7:0] rx_bytes [6];
  int         rx_count = 0;

  always @(posedge ring_clk) begin
    frame_t f;
    if (m2_out_valid && sink_ready) begin
      if (m2_out_first) begin
        rx_bytes[0] = m2_out_data;
        rx_count = 1;
      end else begin
        rx_bytes[rx_count] = m2_out_data;
        rx_count = rx_count + 1;
        if (rx_count == 6) begin
          f.op      = rx_bytes[0][7:6];
          f.hops    = rx_bytes[0][5:0];
          f.address = rx_bytes[1];
          f.data    = {rx_bytes[5], rx_bytes[4], rx_bytes[3], rx_bytes[2]};
          rx_queue.push_back(f);
          rx_count = 0;
        end
      end
    end
  end

  // host side stalls
  logic stall_sink = 1'b0;

  always @(posedge ring_clk) begin
    sink_ready <= stall_sink ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // checks
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic send_frame(input logic [1:0] op, input logic [5:0] hops, input logic [7:0] address,
                            input logic [31:0] data);
    tx_queue.push_back({1'b1, op, hops});
    tx_queue.push_back({1'b0, address});
    for (int i = 0; i < 4; i++) begin
      tx_queue.push_back({1'b0, data[8*i +: 8]});
    end
  endtask

  task automatic expect_frame(input logic [1:0] op, input logic [5:0] hops, input logic [7:0] address,
                              input logic [31:0] data, input string what);
    frame_t f;
    int waited = 0;
    while (rx_queue.size() == 0 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    checks++;
    if (rx_queue.size() == 0) begin
      fail($sformatf("%s: no frame", what));
      return;
    end
    f = rx_queue.pop_front();
    if (f.op !== op || f.hops !== hops || f.address !== address || f.data !== data) begin
      fail($sformatf("%s: got op %0d hops %0d address %02h data %08h, want op %0d hops %0d address %02h data %08h",
                     what, f.op, f.hops, f.address, f.data, op, hops, address, data));
    end
  endtask

  task automatic expect_silence(input int cycles, input string what);
    repeat (cycles) @(posedge ring_clk);
    checks++;
    if (rx_queue.size() != 0) begin
      fail($sformatf("%s: %0d unexpected frames", what, rx_queue.size()));
      rx_queue.delete();
    end
  endtask

  // node under test is one hop from the host
  task automatic read_dut(input logic [7:0] address, input logic [31:0] value, input string what);
    send_frame(2'd1, 6'd1, address, 32'h0);
    expect_frame(2'd2, 6'd0, address, value, what);
  endtask

  task automatic write_dut(input logic [7:0] address, input logic [31:0] value, input string what);
    send_frame(2'd0, 6'd1, address, value);
    expect_frame(2'd2, 6'd0, address, value, what);
  endtask

  task automatic refused(input logic [1:0] op, input logic [7:0] address, input string what);
    send_frame(op, 6'd1, address, 32'hDEAD_BEEF);
    expect_frame(2'd3, 6'd0, address, 32'h0, what);
  endtask

  task automatic check_cfg(input logic enable, input logic align, input logic [9:0] mask, input string what);
    checks++;
    if (cfg_enable !== enable || cfg_align_msb !== align || cfg_lane_mask !== mask) begin
      fail($sformatf("%s: cfg %b %b %03h, want %b %b %03h", what, cfg_enable, cfg_align_msb,
                     cfg_lane_mask, enable, align, mask));
    end
  endtask

  // clk-domain event stimulus
  longint images;
  longint segments;
  longint pixels;
  longint error_count;
  logic [3:0] sticky;
  int unsigned max_cycles;

  task automatic clear_model();
    images      = 0;
    segments    = 0;
    pixels      = 0;
    error_count = 0;
    sticky      = '0;
    max_cycles  = 0;
  endtask

  // events change on the falling edge, away from the flops that take them
  task automatic events(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      ev_image_start  = ($urandom_range(0, 7) == 0);
      ev_segment      = ($urandom_range(0, 1) == 0);
      ev_error        = ($urandom_range(0, 5) == 0) ? 4'($urandom_range(1, 15)) : 4'd0;
      ev_pixels       = 3'($urandom_range(0, 4));
      ev_segment_done = '0;
      if ($urandom_range(0, 9) == 0) begin
        for (int i = 0; i < LANES; i++) begin
          if ($urandom_range(0, 2) == 0) begin
            ev_segment_done[i] = 1'b1;
            cycles_last[i]     = 16'($urandom_range(1, 65535));
            if (cycles_last[i] > max_cycles) max_cycles = cycles_last[i];
          end
        end
      end
      images      += ev_image_start;
      segments    += ev_segment;
      pixels      += ev_pixels;
      error_count += (ev_error != 0);
      sticky      |= ev_error;
    end
    @(negedge clk);
    ev_image_start  = 1'b0;
    ev_segment      = 1'b0;
    ev_error        = '0;
    ev_pixels       = '0;
    ev_segment_done = '0;
    repeat (2 * LANES) @(negedge clk);
  endtask

  task automatic check_counters(input string what);
    read_dut(8'h08, {24'd0, sticky, 3'd0, busy}, {what, " STATUS"});
    read_dut(8'h0C, 32'(images), {what, " IMAGES"});
    read_dut(8'h10, 32'(segments), {what, " SEGMENTS"});
    read_dut(8'h14, 32'(pixels), {what, " PIXELS"});
    read_dut(8'h18, 32'(error_count), {what, " ERRORS"});
    read_dut(8'h20, max_cycles, {what, " MAX_SEGMENT_CYCLES"});
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // wait for the node under test to take n bytes
  task automatic wait_bytes_taken(input int count);
    int taken = 0;
    while (taken < count) begin
      @(posedge ring_clk);
      if (dut_in_valid && dut_in_ready) taken++;
    end
  endtask

  initial begin
    clear_model();
    #20000;
    model_rst_n = 1'b1;
    rst_pin_n = 1'b1;
    ring_rst_pin_n = 1'b1;
    wait_ring(10);

    // registers at reset
    read_dut(8'h00, 32'h4944_4301, "ID");
    read_dut(8'h04, 32'h03FF_0001, "CONTROL reset value");
    check_counters("after reset");
    check_cfg(1'b1, 1'b0, 10'h3FF, "cfg after reset");

    // four-node chain: hops select the node
    send_frame(2'd1, 6'd0, 8'h00, 32'h0);
    expect_frame(2'd2, 6'd0, 8'h00, 32'h1111_0000, "model 0 ID");
    send_frame(2'd1, 6'd2, 8'h00, 32'h0);
    expect_frame(2'd2, 6'd0, 8'h00, 32'h2222_0000, "model 1 ID");
    send_frame(2'd1, 6'd3, 8'h00, 32'h0);
    expect_frame(2'd2, 6'd0, 8'h00, 32'h3333_0000, "model 2 ID");
    send_frame(2'd0, 6'd3, 8'h04, 32'hCAFE_0003);
    expect_frame(2'd2, 6'd0, 8'h04, 32'hCAFE_0003, "model 2 write");
    send_frame(2'd1, 6'd3, 8'h04, 32'h0);
    expect_frame(2'd2, 6'd0, 8'h04, 32'hCAFE_0003, "model 2 read");
    send_frame(2'd1, 6'd4, 8'h0C, 32'h1234_5678);
    expect_frame(2'd1, 6'd0, 8'h0C, 32'h1234_5678, "request past the last node");
    send_frame(2'd0, 6'd63, 8'h04, 32'h5555_AAAA);
    expect_frame(2'd0, 6'd59, 8'h04, 32'h5555_AAAA, "hops 63");
    send_frame(2'd2, 6'd1, 8'h04, 32'h0102_0304);
    expect_frame(2'd2, 6'd1, 8'h04, 32'h0102_0304, "response passes");
    send_frame(2'd3, 6'd5, 8'h99, 32'hFFFF_FFFF);
    expect_frame(2'd3, 6'd5, 8'h99, 32'hFFFF_FFFF, "error response passes");

    // back to back frames with a stalling sink
    stall_sink = 1'b1;
    for (int i = 0; i < 4; i++) send_frame(2'd1, 6'd1, 8'h00, 32'h0);
    for (int i = 0; i < 4; i++) expect_frame(2'd2, 6'd0, 8'h00, 32'h4944_4301, "back to back ID");
    stall_sink = 1'b0;

    // CONTROL and its copy on clk
    send_frame(2'd0, 6'd1, 8'h04, 32'hFEAB_FFFE);
    expect_frame(2'd2, 6'd0, 8'h04, 32'hFEAB_FFFE, "CONTROL write echoes");
    read_dut(8'h04, 32'h02AB_0002, "CONTROL keeps its bits");
    wait_ring(2);
    check_cfg(1'b0, 1'b1, 10'h2AB, "cfg takes CONTROL");
    write_dut(8'h04, 32'h0155_0001, "CONTROL second write");
    write_dut(8'h04, 32'h0000_0003, "CONTROL third write");
    wait_ring(20);
    check_cfg(1'b1, 1'b1, 10'h000, "cfg takes the last CONTROL");

    // error responses
    refused(2'd0, 8'h00, "write ID");
    refused(2'd0, 8'h08, "write STATUS");
    refused(2'd0, 8'h0C, "write IMAGES");
    refused(2'd0, 8'h10, "write SEGMENTS");
    refused(2'd0, 8'h14, "write PIXELS");
    refused(2'd0, 8'h18, "write ERRORS");
    refused(2'd0, 8'h20, "write MAX_SEGMENT_CYCLES");
    refused(2'd1, 8'h1C, "read COMMAND");
    refused(2'd1, 8'h24, "read 0x24");
    refused(2'd0, 8'h24, "write 0x24");
    refused(2'd1, 8'h01, "read 0x01");
    refused(2'd1, 8'h06, "read 0x06");
    refused(2'd1, 8'hFC, "read 0xFC");

    // counters and flags
    busy = 1'b1;
    events(3000);
    check_counters("after events");
    busy = 1'b0;
    events(500);
    check_counters("after more events");
    write_dut(8'h1C, 32'h0000_0000, "COMMAND without CLEAR");
    check_counters("COMMAND without CLEAR keeps counters");
    write_dut(8'h1C, 32'hFFFF_FFFF, "COMMAND CLEAR");
    clear_model();
    check_counters("after CLEAR");
    events(200);
    check_counters("counting after CLEAR");

    // framing: run these straight into the node
    direct = 1'b1;
    tx_queue.push_back({1'b0, 8'h41});
    tx_queue.push_back({1'b0, 8'h00});
    tx_queue.push_back({1'b0, 8'h00});
    send_frame(2'd1, 6'd0, 8'h00, 32'h0);
    expect_frame(2'd2, 6'd0, 8'h00, 32'h4944_4301, "bytes without first are dropped");
    expect_silence(30, "bytes without first");
    tx_queue.push_back({1'b1, 8'h01});
    tx_queue.push_back({1'b0, 8'h04});
    tx_queue.push_back({1'b0, 8'h77});
    send_frame(2'd1, 6'd0, 8'h00, 32'h0);
    expect_frame(2'd2, 6'd0, 8'h00, 32'h4944_4301, "frame cut short is dropped");
    expect_silence(30, "frame cut short");
    send_frame(2'd0, 6'd0, 8'h04, 32'h0000_0001);
    tx_queue.push_back({1'b0, 8'h00});
    tx_queue.push_back({1'b0, 8'h04});
    tx_queue.push_back({1'b0, 8'h02});
    expect_frame(2'd2, 6'd0, 8'h04, 32'h0000_0001, "frame with extra bytes");
    expect_silence(30, "bytes after the sixth");
    send_frame(2'd1, 6'd0, 8'h04, 32'h0);
    expect_frame(2'd2, 6'd0, 8'h04, 32'h0000_0001, "extra bytes changed nothing");
    direct = 1'b0;

    // rst_n alone, in mid-frame: the ring keeps going and CONTROL comes back
    write_dut(8'h04, 32'h0123_0002, "CONTROL before rst_n");
    wait_ring(20);
    check_cfg(1'b0, 1'b1, 10'h123, "cfg before rst_n");
    events(300);
    send_frame(2'd1, 6'd1, 8'h14, 32'h0);
    wait_bytes_taken(3);
    rst_pin_n = 1'b0;
    clear_model();
    expect_frame(2'd3, 6'd0, 8'h14, 32'h0, "read of PIXELS cut by rst_n");
    check_cfg(1'b0, 1'b0, 10'h3FF, "cfg in rst_n: ENABLE low until the next handover");
    read_dut(8'h00, 32'h4944_4301, "ID during rst_n");
    read_dut(8'h04, 32'h0123_0002, "CONTROL during rst_n");
    refused(2'd1, 8'h10, "SEGMENTS during rst_n");
    refused(2'd0, 8'h1C, "COMMAND during rst_n");
    send_frame(2'd1, 6'd2, 8'h00, 32'h0);
    expect_frame(2'd2, 6'd0, 8'h00, 32'h2222_0000, "forwarding during rst_n");

    // access in the first cycle after rst_n ends
    @(posedge clk);
    direct = 1'b1;
    send_frame(2'd1, 6'd0, 8'h10, 32'h0);
    rst_pin_n = 1'b1;
    expect_frame(2'd2, 6'd0, 8'h10, 32'h0, "SEGMENTS right after rst_n");
    direct = 1'b0;
    check_cfg(1'b0, 1'b1, 10'h123, "CONTROL handed over again after rst_n");
    events(100);
    check_counters("counting after rst_n");

    // rst_n while the snapshot request is in flight
    send_frame(2'd1, 6'd1, 8'h0C, 32'h0);
    @(posedge access_request);
    #300;
    rst_pin_n = 1'b0;
    clear_model();
    expect_frame(2'd3, 6'd0, 8'h0C, 32'h0, "rst_n during the handshake");
    #40000;
    rst_pin_n = 1'b1;
    wait_ring(8);
    check_counters("after rst_n during the handshake");

    // rst_n just after the clk side has acknowledged: either outcome, never wrong data
    events(50);
    send_frame(2'd1, 6'd1, 8'h10, 32'h0);
    @(posedge access_acknowledge);
    #200;
    rst_pin_n = 1'b0;
    begin
      frame_t f;
      while (rx_queue.size() == 0) @(posedge ring_clk);
      f = rx_queue.pop_front();
      checks++;
      if (!((f.op == 2'd2 && f.data == 32'(segments)) || (f.op == 2'd3 && f.data == 0))) begin
        fail($sformatf("rst_n after acknowledge: op %0d data %0d, segments %0d", f.op, f.data, segments));
      end
    end
    clear_model();
    #1000;
    rst_pin_n = 1'b1;
    wait_ring(8);
    check_counters("after rst_n after acknowledge");

    // a rst_n pulse far shorter than a ring_clk cycle still hands CONTROL over again
    write_dut(8'h04, 32'h0099_0003, "CONTROL before a short rst_n");
    wait_ring(20);
    @(posedge clk);
    #100;
    rst_pin_n = 1'b0;
    #1500;
    rst_pin_n = 1'b1;
    clear_model();
    #200;
    check_cfg(1'b0, 1'b0, 10'h3FF, "cfg just after a short rst_n: ENABLE low until the next handover");
    wait_ring(20);
    check_cfg(1'b1, 1'b1, 10'h099, "CONTROL handed over after a short rst_n");
    check_counters("after a short rst_n");

    // ring_rst_n alone, in mid-frame
    write_dut(8'h04, 32'h0077_0000, "CONTROL before ring_rst_n");
    wait_ring(20);
    check_cfg(1'b0, 1'b0, 10'h077, "cfg before ring_rst_n");
    events(400);
    send_frame(2'd0, 6'd1, 8'h04, 32'h0011_0000);
    wait_bytes_taken(3);
    ring_rst_pin_n = 1'b0;
    #1000;
    checks++;
    if (dut_in_ready || dut_out_valid) fail("ring handshake outputs high in ring_rst_n");
    wait_ring(3);
    ring_rst_pin_n = 1'b1;
    expect_silence(60, "frame cut by ring_rst_n");
    read_dut(8'h04, 32'h03FF_0001, "CONTROL after ring_rst_n");
    check_cfg(1'b1, 1'b0, 10'h3FF, "cfg after ring_rst_n");
    check_counters("counters kept through ring_rst_n");

    // ring_rst_n while a snapshot is in flight, then an access in the first cycle after it
    send_frame(2'd1, 6'd1, 8'h14, 32'h0);
    @(posedge access_request);
    #1000;
    ring_rst_pin_n = 1'b0;
    wait_ring(2);
    send_frame(2'd1, 6'd1, 8'h18, 32'h0);
    wait_ring(12);
    checks++;
    if (!m0_out_valid) fail("model 0 is not holding its frame during ring_rst_n");
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    expect_frame(2'd2, 6'd0, 8'h18, 32'(error_count), "ERRORS right after ring_rst_n");
    expect_silence(40, "snapshot cut by ring_rst_n");
    check_counters("after ring_rst_n during the handshake");

    // ring_rst_n released next to an edge, with the synchronizer's first stage resolving one
    // edge late, while model 0 offers a frame from the release on
    ring_rst_pin_n = 1'b0;
    wait_ring(3);
    send_frame(2'd1, 6'd1, 8'h00, 32'h0);
    wait_ring(12);
    checks++;
    if (!m0_out_valid) fail("model 0 is not offering its frame during ring_rst_n");
    @(negedge ring_clk);
    force u_ring_reset.stage1 = 1'b0;
    ring_rst_pin_n = 1'b1;
    @(posedge ring_clk);
    #1000;
    release u_ring_reset.stage1;
    checks++;
    if (dut_in_ready || ring_rst_n) fail("ring_in_ready or the node's reset released with the first stage held");
    expect_frame(2'd2, 6'd0, 8'h00, 32'h4944_4301, "ID after a late release of ring_rst_n");
    expect_silence(40, "late release of ring_rst_n");

    // the two resets overlapping
    rst_pin_n = 1'b0;
    #3000;
    ring_rst_pin_n = 1'b0;
    clear_model();
    #30000;
    rst_pin_n = 1'b1;
    #30000;
    ring_rst_pin_n = 1'b1;
    wait_ring(10);
    check_counters("after both resets");
    write_dut(8'h04, 32'h0001_0000, "CONTROL after both resets");
    wait_ring(20);
    check_cfg(1'b0, 1'b0, 10'h001, "cfg after both resets");

    wait_ring(20);
    if (errors == 0) $display("PASS ring: %0d checks", checks);
    else $error("FAIL ring: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $error("FAIL ring: timeout");
    $finish;
  end

endmodule
