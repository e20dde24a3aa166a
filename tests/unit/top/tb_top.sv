`timescale 1ns/1ps

// Top-level cases on reset release and on images that the sign-off cases leave out
module tb_top;

  // memory sizes, as in make_vectors.py
  localparam int STREAM_DEPTH = 8192;
  localparam int PIXEL_DEPTH = 16384;
  localparam int TABLE_DEPTH = 64;

  // case table
  localparam int T_BEATS = 0;
  localparam int T_PAUSE_BEAT = 2;
  localparam int T_IMAGES = 3;
  localparam int T_ERRORS = 4;
  localparam int T_STATUS = 5;
  localparam int T_IMAGES_STARTED = 6;
  localparam int T_SEGMENTS = 7;
  localparam int T_FIRST_IMAGE = 8;

  // ring registers and operations
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IMAGES = 8'h0C;
  localparam logic [7:0] REG_SEGMENTS = 8'h10;
  localparam logic [7:0] REG_ERRORS = 8'h18;
  localparam logic [31:0] DECODER_ID = 32'h4944_4301;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_OK = 2'd2;

  localparam int RING_TIMEOUT = 500;
  localparam longint IMAGE_TIMEOUT = 400000;
  localparam int GATHER_WAIT = 30000;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  always #0.476 clk = ~clk;

  // The ring clock starts 3.3 ns in, so that its edges drift against clk's.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic [15:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic ring_out_first;
  logic [7:0] ring_out_data;
  logic ring_out_ready = 1'b1;
  logic [15:0] scan_out;

  idc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // results
  string case_name = "";
  int errors = 0;
  string first_error = "";

  task automatic check(input bit good, input string message);
    if (!good) begin
      if (errors == 0) first_error = message;
      errors++;
      if (errors <= 10) $display("ERROR %s (at %0t ps, clk cycle %0d)", message, $realtime, cycle);
    end
  endtask

  task automatic finish_case();
    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: %0d errors, the first: %s", case_name, errors, first_error);
    end
    $finish;
  endtask

  // case data
  logic [163:0] stream_mem [STREAM_DEPTH];
  logic [63:0] pixel_mem [PIXEL_DEPTH];
  logic [31:0] table_mem [TABLE_DEPTH];

  function automatic int table_word(input int index);
    return int'(table_mem[index]);
  endfunction

  function automatic int image_word(input int image, input int field);
    return int'(table_mem[T_FIRST_IMAGE + 3 * image + field]);
  endfunction

  // compressed stream source
  // The beat on offer follows the count of beats taken, so a change of stream_stop between
  // clock edges offers or withdraws a beat at once, as at a reset release.
  int beats_taken = 0;
  int stream_origin = 0;
  int stream_stop = 0;
  int stream_index;
  logic [163:0] stream_beat;

  assign stream_index = beats_taken - stream_origin;
  assign stream_beat = stream_mem[stream_index < STREAM_DEPTH ? stream_index : 0];
  assign s_axis_tvalid = stream_index < stream_stop;
  assign s_axis_tlast = stream_beat[160];
  assign s_axis_tuser = stream_beat[159:144];
  assign s_axis_tkeep = stream_beat[143:128];
  assign s_axis_tdata = stream_beat[127:0];

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) beats_taken <= beats_taken + 1;
  end

  // scoreboard
  int sb_image = 0;
  int sb_row = 0;
  int sb_col = 0;
  int sb_word = 0;
  longint out_beats = 0;
  int mismatched_rows [int][$];

  task automatic scoreboard_restart();
    sb_image = 0;
    sb_row = 0;
    sb_col = 0;
    sb_word = 0;
  endtask

  task automatic check_beat();
    int width;
    int height;
    int count;
    bit expect_last;
    bit expect_user;
    logic [7:0] expect_keep;
    logic [63:0] expect_data;

    out_beats++;
    if (sb_image >= table_word(T_IMAGES)) begin
      check(1'b0, $sformatf("output beat after the last image (data %h)", m_axis_tdata));
      return;
    end
    width = image_word(sb_image, 0);
    height = image_word(sb_image, 1);
    expect_last = sb_col + 4 >= width;
    count = expect_last ? width - sb_col : 4;
    expect_user = sb_row == 0 && sb_col == 0;
    expect_keep = 8'((16'd1 << (2 * count)) - 1);
    expect_data = pixel_mem[image_word(sb_image, 2) + sb_word];

    if (m_axis_tdata !== expect_data) begin
      if (mismatched_rows[sb_image].size() == 0 || mismatched_rows[sb_image][$] != sb_row) begin
        mismatched_rows[sb_image].push_back(sb_row);
      end
      check(1'b0, $sformatf("image %0d row %0d columns %0d to %0d: %h, expected %h", sb_image, sb_row,
                            sb_col, sb_col + count - 1, m_axis_tdata, expect_data));
    end
    check(m_axis_tkeep === expect_keep,
          $sformatf("tkeep %h, expected %h at image %0d row %0d column %0d", m_axis_tkeep, expect_keep,
                    sb_image, sb_row, sb_col));
    check(m_axis_tlast === expect_last,
          $sformatf("tlast %b at image %0d row %0d column %0d", m_axis_tlast, sb_image, sb_row, sb_col));
    check(m_axis_tuser === expect_user,
          $sformatf("tuser %b at image %0d row %0d column %0d", m_axis_tuser, sb_image, sb_row, sb_col));

    sb_word++;
    if (expect_last) begin
      sb_col = 0;
      sb_row++;
      if (sb_row == height) begin
        sb_row = 0;
        sb_word = 0;
        sb_image++;
      end
    end else begin
      sb_col += 4;
    end
  endtask

  task automatic report_rows();
    foreach (mismatched_rows[image]) begin
      string rows = "";
      for (int i = 0; i < mismatched_rows[image].size(); i++) begin
        rows = {rows, $sformatf(" %0d", mismatched_rows[image][i])};
      end
      $display("%s: image %0d (%0d x %0d) has wrong pixels in rows%s", case_name, image,
               image_word(image, 0), image_word(image, 1), rows);
    end
  endtask

  // Both port checks look at the values from before the edge, which the units act on.
  bit clk_watch = 1'b0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) check_beat();
    if (clk_watch && !dut.reset_n) begin
      check(!(s_axis_tvalid && s_axis_tready), "s_axis beat taken while the units are in reset");
      check(!m_axis_tvalid, "m_axis_tvalid high while the units are in reset");
    end
  end

  always @(negedge clk) begin
    if (clk_watch && !dut.reset_n) check(!m_axis_tvalid, "m_axis_tvalid high while the units are in reset");
  end

  // ring receiver, the next node
  logic [47:0] ring_rx [$];
  logic [47:0] rx_frame = '0;
  int rx_count = 0;
  longint ring_bytes_in = 0;
  bit ring_watch = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_bytes_in++;
      if (ring_watch) check(dut.u_ring_node.ring_rst_n, "ring byte taken while the ring node is in reset");
    end
    if (ring_out_valid && ring_out_ready) begin
      if (ring_out_first) begin
        rx_frame = {40'h0, ring_out_data};
        rx_count = 1;
      end else if (rx_count > 0) begin
        rx_frame[8 * rx_count +: 8] = ring_out_data;
        rx_count++;
      end
      if (rx_count == 6) begin
        ring_rx.push_back(rx_frame);
        rx_count = 0;
      end
    end
  end

  // ring sender, the previous node
  // Outputs change 1 ns after a ring_clk edge, and ring_in_ready is sampled at the edge.
  task automatic ring_put(input logic [7:0] value, input logic first, output bit taken);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = value;
    taken = 1'b0;
    for (int waited = 0; waited < RING_TIMEOUT && !taken; waited++) begin
      @(posedge ring_clk);
      taken = ring_in_ready;
      #1.0;
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  task automatic ring_send(input logic [47:0] frame, output bit sent);
    bit taken = 1'b1;
    for (int i = 0; i < 6 && taken; i++) ring_put(frame[8 * i +: 8], i == 0, taken);
    sent = taken;
  endtask

  task automatic ring_receive(output logic [47:0] frame, output bit arrived);
    arrived = 1'b0;
    frame = '0;
    for (int i = 0; i < RING_TIMEOUT && !arrived; i++) begin
      if (ring_rx.size() > 0) begin
        frame = ring_rx.pop_front();
        arrived = 1'b1;
      end else begin
        @(posedge ring_clk);
      end
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] response;
    bit sent;
    bit arrived;
    @(posedge ring_clk);
    #1.0;
    ring_send({32'h0, address, OP_READ, 6'd0}, sent);
    check(sent, $sformatf("ring_in_ready stays low in a read of %h", address));
    ring_receive(response, arrived);
    check(arrived, $sformatf("no response to a read of %h", address));
    check(!arrived || response[15:0] == {address, OP_OK, 6'd0},
          $sformatf("read of %h: response %h", address, response));
    value = response[47:16];
  endtask

  // The counters and flags are those the model counts over the whole case.
  task automatic check_counters();
    logic [31:0] value;
    read_register(REG_IMAGES, value);
    check(value == table_word(T_IMAGES_STARTED), $sformatf("IMAGES %0d, expected %0d", value,
                                                           table_word(T_IMAGES_STARTED)));
    read_register(REG_SEGMENTS, value);
    check(value == table_word(T_SEGMENTS), $sformatf("SEGMENTS %0d, expected %0d", value,
                                                     table_word(T_SEGMENTS)));
    read_register(REG_ERRORS, value);
    check(value == table_word(T_ERRORS), $sformatf("ERRORS %0d, expected %0d", value, table_word(T_ERRORS)));
    read_register(REG_STATUS, value);
    check(value == table_word(T_STATUS), $sformatf("STATUS %h, expected %h", value, table_word(T_STATUS)));
  endtask

  // stream playback
  task automatic wait_images(input int count, input string what);
    longint start = cycle;
    while (sb_image < count && cycle - start < IMAGE_TIMEOUT) @(posedge clk);
    check(sb_image >= count, $sformatf("%0d of %0d images out after %0d clk cycles %s", sb_image, count,
                                       IMAGE_TIMEOUT, what));
  endtask

  task automatic wait_beats(input int count);
    longint start = cycle;
    while (stream_index < count && cycle - start < IMAGE_TIMEOUT) @(posedge clk);
    check(stream_index >= count, $sformatf("input stopped at beat %0d of %0d", stream_index, count));
  endtask

  task automatic load(input string folder);
    $readmemh({folder, "/", case_name, ".stream.hex"}, stream_mem);
    $readmemh({folder, "/", case_name, ".pixels.hex"}, pixel_mem);
    $readmemh({folder, "/", case_name, ".table.hex"}, table_mem);
  endtask

  // Both resets are low from time zero, so the synchronizers clear at their first clock edges.
  task automatic power_up();
    repeat (14) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    clk_watch = 1'b1;
    ring_watch = 1'b1;
    repeat (20) @(posedge ring_clk);
  endtask

  // cases
  task automatic run_busy_gather();
    logic [31:0] status;

    stream_stop = table_word(T_PAUSE_BEAT);
    wait_beats(stream_stop);
    repeat (GATHER_WAIT) @(posedge clk);
    read_register(REG_STATUS, status);
    $display("%s: STATUS %h with %0d of %0d beats in and %0d beats out", case_name, status, stream_index,
             table_word(T_BEATS), out_beats);
    check(status[0], $sformatf("STATUS %h with strip 0 partly gathered, BUSY 0", status));

    stream_stop = table_word(T_BEATS);
    wait_images(table_word(T_IMAGES), "after the pause");
    repeat (200) @(posedge clk);
    check_counters();
  endtask

  // The node's synchronizer is held one ring_clk edge behind any other of ring_rst_n, with the
  // frame's first byte on offer from the release on.
  task automatic run_ring_reset_late();
    logic [47:0] response;
    bit sent;
    bit arrived;
    longint taken_before;
    int ready_edge = -1;
    int node_edge = -1;

    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #3.7;
    taken_before = ring_bytes_in;
    fork
      ring_send({32'h0, REG_ID, OP_READ, 6'd0}, sent);
      begin
        force dut.u_ring_reset_sync.stage1 = 1'b0;
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        #0.5;
        release dut.u_ring_reset_sync.stage1;
      end
      for (int edges = 1; edges <= 6; edges++) begin
        @(posedge ring_clk);
        #0.5;
        if (ready_edge < 0 && ring_in_ready) ready_edge = edges;
        if (node_edge < 0 && dut.u_ring_node.ring_rst_n) node_edge = edges;
      end
    join
    $display("%s: ring_in_ready up %0d and the node out of reset %0d ring_clk edges after the release",
             case_name, ready_edge, node_edge);
    check(node_edge == 3, "the node's synchronizer did not release three edges after ring_rst_n");
    check(sent, "ring_in_ready stays low after the release");
    ring_receive(response, arrived);
    check(arrived, $sformatf("no response to the ID read offered at the release (%0d bytes taken)",
                             ring_bytes_in - taken_before));
    check(!arrived || response == {DECODER_ID, REG_ID, OP_OK, 6'd0},
          $sformatf("ID read offered at the release: response %h", response));
  endtask

  // One run of rst_n alone, released with the image's first beat on offer and one of the two
  // synchronizers of rst_n held back one clk edge.
  task automatic reset_run(input bit ports_late);
    longint released;
    longint units_open = -1;
    longint ports_open = -1;

    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    stream_stop = 0;
    repeat (40) @(posedge clk);
    stream_origin = beats_taken;
    scoreboard_restart();
    #0.3;
    if (ports_late) begin
      force dut.u_port_reset_sync.stage1 = 1'b0;
    end else begin
      force dut.u_reset_sync.stage1 = 1'b0;
    end
    rst_n = 1'b1;
    stream_stop = table_word(T_BEATS);
    released = cycle;
    @(posedge clk);
    #0.1;
    release dut.u_port_reset_sync.stage1;
    release dut.u_reset_sync.stage1;
    for (int i = 0; i < 6; i++) begin
      if (units_open < 0 && dut.reset_n) units_open = cycle - released;
      if (ports_open < 0 && dut.port_reset_n) ports_open = cycle - released;
      @(posedge clk);
      #0.1;
    end
    while (beats_taken == stream_origin && cycle - released < 1000) begin
      @(posedge clk);
      #0.1;
    end
    $display("%s: %s synchronizer late, units out of reset %0d, ports %0d and the first beat taken %0d clk edges after the release",
             case_name, ports_late ? "port" : "unit", units_open, ports_open, cycle - released);
    check(ports_late ? ports_open == units_open + 1 : units_open == ports_open + 1,
          "the held synchronizer did not release one edge after the other");

    wait_images(table_word(T_IMAGES), ports_late ? "with the ports released last" : "with the units released last");
    repeat (200) @(posedge clk);
    check_counters();
  endtask

  task automatic run_port_reset_skew();
    reset_run(1'b0);
    reset_run(1'b1);
  endtask

  task automatic run_closed_one_strip();
    stream_stop = table_word(T_BEATS);
    wait_images(table_word(T_IMAGES), "");
    repeat (200) @(posedge clk);
    check_counters();
  endtask

  // watchdog
  initial begin
    #2_000_000.0;
    check(1'b0, "watchdog");
    finish_case();
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/top/vectors";
    if (!$value$plusargs("case=%s", case_name)) case_name = "busy_gather";
    if (case_name != "ring_reset_late") load(folder);

    power_up();
    case (case_name)
      "busy_gather": run_busy_gather();
      "ring_reset_late": run_ring_reset_late();
      "port_reset_skew", "port_reset_stray": run_port_reset_skew();
      "closed_one_strip": run_closed_one_strip();
      default: check(1'b0, $sformatf("unknown case %s", case_name));
    endcase

    report_rows();
    $display("%s: %0d input beats, %0d output beats, %0d clk cycles", case_name, beats_taken, out_beats, cycle);
    finish_case();
  end

endmodule
