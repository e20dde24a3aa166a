`timescale 1ns/1ps

// Port-only bench of idc_top for BUSY with a partly gathered strip and a one-strip image
module idc_extra_tb;

  // memory sizes, as in make_vectors.py
  localparam int STREAM_DEPTH = 8192;
  localparam int PIXEL_DEPTH = 16384;
  localparam int TABLE_DEPTH = 64;

  // case table
  localparam int T_BEATS = 0;
  localparam int T_PIXELS = 1;
  localparam int T_PAUSE_BEAT = 2;
  localparam int T_IMAGES = 3;
  localparam int T_ERRORS = 4;
  localparam int T_STATUS = 5;
  localparam int T_IMAGES_STARTED = 6;
  localparam int T_SEGMENTS = 7;
  localparam int T_FIRST_IMAGE = 8;

  // ring registers and operations
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IMAGES = 8'h0C;
  localparam logic [7:0] REG_SEGMENTS = 8'h10;
  localparam logic [7:0] REG_ERRORS = 8'h18;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_OK = 2'd2;

  localparam int RING_TIMEOUT = 500;
  localparam longint IMAGE_TIMEOUT = 200000;
  localparam int GATHER_WAIT = 30000;
  localparam real WATCHDOG_US = 400.0;

  // clocks
  real clk_period = 0.952;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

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
  string case_name = "busy_gather";
  int errors = 0;
  string first_error = "";

  task automatic check(input bit good, input string message);
    if (!good) begin
      if (errors == 0) first_error = message;
      errors++;
      if (errors <= 10) $display("ERROR %s (at %0t ps, clk cycle %0d)", message, $realtime, cycle);
    end
  endtask

  // The caller is parked after $finish, because the simulator lets it run on to its next wait.
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, the first: %s", case_name, errors, first_error);
    end
    $finish;
    forever #1000.0;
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
  int beats_taken = 0;
  int stream_stop = 0;
  logic [163:0] stream_beat;

  assign stream_beat = stream_mem[beats_taken < STREAM_DEPTH ? beats_taken : 0];
  assign s_axis_tvalid = beats_taken < stream_stop;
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

  // Outputs are judged only once each domain has seen its reset at a clock edge, because
  // gate-level runs start the flip-flops at random values.
  bit clk_armed = 1'b0;
  bit ring_armed = 1'b0;

  always @(posedge clk) begin
    if (clk_armed && m_axis_tvalid && m_axis_tready) check_beat();
  end

  // ring receiver, the next node
  logic [47:0] ring_rx [$];
  logic [47:0] rx_frame = '0;
  int rx_count = 0;

  always @(posedge ring_clk) begin
    if (ring_armed && ring_out_valid && ring_out_ready) begin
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
  // The stop is moved 0.1 ns after a clk edge, so the design never sees the offer change at an edge.
  task automatic play_to(input int stop);
    @(posedge clk);
    #0.1;
    stream_stop = stop;
  endtask

  task automatic wait_images(input int count, input string what);
    longint start = cycle;
    while (sb_image < count && cycle - start < IMAGE_TIMEOUT) @(posedge clk);
    check(sb_image >= count, $sformatf("%0d of %0d images out after %0d clk cycles %s", sb_image, count,
                                       IMAGE_TIMEOUT, what));
  endtask

  task automatic wait_beats(input int count);
    longint start = cycle;
    while (beats_taken < count && cycle - start < IMAGE_TIMEOUT) @(posedge clk);
    check(beats_taken >= count, $sformatf("input stopped at beat %0d of %0d", beats_taken, count));
  endtask

  // A missing or short file leaves the table empty, which must not pass as an empty case.
  task automatic load();
    string base = {"tests/cases/extra_", case_name};
    $readmemh({base, ".stream.hex"}, stream_mem);
    $readmemh({base, ".pixels.hex"}, pixel_mem);
    $readmemh({base, ".table.hex"}, table_mem);
    if ($isunknown(table_mem[T_BEATS]) || $isunknown(table_mem[T_FIRST_IMAGE + 2]) ||
        table_word(T_BEATS) == 0 || table_word(T_IMAGES) == 0) begin
      check(1'b0, $sformatf("no case data in %s.*.hex", base));
      finish_run();
    end
    if (table_word(T_BEATS) > STREAM_DEPTH || table_word(T_PIXELS) > PIXEL_DEPTH) begin
      check(1'b0, "case larger than the bench memories");
      finish_run();
    end
  endtask

  // Both resets are low from time zero, so the synchronizers clear at their first clock edges.
  task automatic power_up();
    fork
      begin
        repeat (4) @(posedge clk);
        clk_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_armed = 1'b1;
      end
    join
    repeat (12) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
  endtask

  // cases
  task automatic run_busy_gather();
    logic [31:0] status;

    play_to(table_word(T_PAUSE_BEAT));
    wait_beats(stream_stop);
    repeat (GATHER_WAIT) @(posedge clk);
    read_register(REG_STATUS, status);
    $display("%s: STATUS %h with %0d of %0d beats in and %0d beats out", case_name, status, beats_taken,
             table_word(T_BEATS), out_beats);
    check(status[0], $sformatf("STATUS %h with strip 0 partly gathered, BUSY 0", status));

    play_to(table_word(T_BEATS));
    wait_images(table_word(T_IMAGES), "after the pause");
    repeat (200) @(posedge clk);
    check_counters();
  endtask

  task automatic run_closed_one_strip();
    play_to(table_word(T_BEATS));
    wait_images(table_word(T_IMAGES), "");
    repeat (200) @(posedge clk);
    check_counters();
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    check(1'b0, $sformatf("watchdog after %0.0f us", WATCHDOG_US));
    finish_run();
  end

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name != "busy_gather" && case_name != "closed_one_strip") begin
      check(1'b0, $sformatf("unknown case %s", case_name));
      finish_run();
    end
    load();

    power_up();
    if (case_name == "busy_gather") begin
      run_busy_gather();
    end else begin
      run_closed_one_strip();
    end

    report_rows();
    $display("%s: %0d input beats, %0d output beats, %0d clk cycles", case_name, beats_taken, out_beats, cycle);
    finish_run();
  end

endmodule
