// Segment dispatcher. Each packet is written whole, header included, into the
// ring of one free lane while its first 20 bytes are kept for the header
// parse. The parse, the error rules and the lane hand-off run after tlast, so
// the record a lane gets is final. Strip and column advance by repeated
// subtraction after every record.
module idc_dispatcher
  import idc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [127:0]           s_axis_tdata,
  input  logic [15:0]            s_axis_tkeep,
  input  logic [15:0]            s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  input  logic                   cfg_enable,
  input  logic [9:0]             cfg_lane_mask,
  input  logic                   cfg_align_msb,

  output logic [LANES-1:0]       seg_valid,
  input  logic [LANES-1:0]       seg_ready,
  output segment_t               seg_record,
  input  logic [LANES-1:0]       seg_free,

  output logic                   write_valid,
  output logic [3:0]             write_lane,
  output logic [9:0]             write_address,
  output logic [31:0]            write_data,
  input  logic                   write_ready,

  output logic                   ev_image_start,
  output logic                   ev_segment,
  output logic [ERR_KINDS-1:0]   ev_error,
  output logic                   busy
);

  localparam int HEADER_BYTES = 20;
  localparam int RING_WORDS = LANE_BUFFER_WORDS;
  localparam int FREE_DEPTH = 4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_PEEK,
    S_CLOSE,
    S_CLOSE_SEND,
    S_CHOOSE,
    S_DATA,
    S_PARSE,
    S_CHECK,
    S_DECIDE,
    S_SEND,
    S_ADVANCE
  } state_t;

  state_t state;

  // lanes present under a mask; a mask that leaves none means all
  function automatic logic [LANES-1:0] usable_lanes(input logic [9:0] mask);
    logic [LANES-1:0] lanes;
    lanes = mask[LANES-1:0];
    return (lanes == '0) ? '1 : lanes;
  endfunction

  function automatic logic [3:0] lowest_lane(input logic [LANES-1:0] candidates);
    logic [3:0] index;
    index = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (candidates[i]) index = 4'(i);
    end
    return index;
  endfunction

  // ------------------------------------------------------------------
  // Lane ring occupancy
  // ------------------------------------------------------------------

  logic [LANES-1:0][9:0]  ring_head;
  logic [LANES-1:0][10:0] ring_used;
  logic [LANES-1:0][10:0] ring_room;
  logic [LANES-1:0][FREE_DEPTH-1:0][10:0] free_words;
  logic [LANES-1:0][1:0]  free_read;
  logic [LANES-1:0]       free_q;
  logic [LANES-1:0][1:0]  free_write;

  logic        offer;
  logic        lane_ready;
  logic [LANES-1:0] seg_valid_mask;
  logic        commit;
  logic [10:0] commit_words;
  logic [3:0]  lane;
  logic [10:0] words_written;

  // Hand-offs and frees are booked a cycle late. A packet is chosen at
  // least two cycles after the last hand-off, so it always sees the booking.
  logic        pushed;
  logic [3:0]  pushed_lane;
  logic [10:0] pushed_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      pushed <= 1'b0;
    end else begin
      free_q <= seg_free;
      pushed <= commit;
    end
  end

  always_ff @(posedge clk) begin
    pushed_lane <= lane;
    pushed_words <= commit_words;
  end

  // free word queues, written only on a booking
  logic free_clock;

  idc_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (pushed),
    .test_enable (test_enable),
    .gated_clk   (free_clock)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_ring
    logic        push;
    logic [10:0] added;
    logic [10:0] removed;

    assign push = pushed && (pushed_lane == 4'(i));
    assign added = push ? pushed_words : 11'd0;
    assign removed = free_q[i] ? free_words[i][free_read[i]] : 11'd0;
    assign ring_room[i] = 11'(RING_WORDS) - ring_used[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_head[i] <= '0;
        ring_used[i] <= '0;
        free_read[i] <= '0;
        free_write[i] <= '0;
      end else begin
        ring_used[i] <= ring_used[i] + added - removed;
        if (push) begin
          ring_head[i] <= ring_head[i] + pushed_words[9:0];
          free_write[i] <= free_write[i] + 2'd1;
        end
        if (free_q[i]) begin
          free_read[i] <= free_read[i] + 2'd1;
        end
      end
    end

    always_ff @(posedge free_clock) begin
      if (push) begin
        free_words[i][free_write[i]] <= pushed_words;
      end
    end
  end

  // ------------------------------------------------------------------
  // Packet intake
  // ------------------------------------------------------------------

  logic [15:0] packet_length;
  logic        packet_starts_image;
  logic [10:0] words_needed;
  logic [10:0] word_limit;
  logic [9:0]  packet_base;
  logic [16:0] bytes_received;
  logic [1:0]  beat_count;
  logic [7:0]  header [HEADER_BYTES];

  logic [3:0][31:0] hold_words;
  logic [2:0]  hold_count;
  logic        hold_valid;
  logic        beat_accept;
  logic [4:0]  beat_bytes;
  logic [2:0]  beat_words;
  logic [127:0] beat_masked;

  // input register, so that the port sees only enables
  logic [127:0] stage_data;
  logic [15:0]  stage_keep;
  logic         stage_last;
  logic         stage_full;
  logic         input_accept;

  assign s_axis_tready = (state == S_DATA) && !stage_full;
  assign input_accept = s_axis_tready && s_axis_tvalid;
  assign beat_accept = stage_full && !hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
    end else if (input_accept) begin
      stage_full <= 1'b1;
    end else if (beat_accept) begin
      stage_full <= 1'b0;
    end
  end

  logic stage_clock;

  idc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (input_accept),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (input_accept) begin
      stage_data <= s_axis_tdata;
      stage_keep <= s_axis_tkeep;
      stage_last <= s_axis_tlast;
    end
  end

  // kept bytes of the beat, contiguous from byte 0
  always_comb begin
    beat_bytes = 5'd16;
    if (stage_last) begin
      beat_bytes = 5'd0;
      for (int b = 0; b < 16; b++) begin
        if (stage_keep[b]) beat_bytes = 5'(b + 1);
      end
    end
    beat_words = 3'((beat_bytes + 5'd3) >> 2);
    for (int b = 0; b < 16; b++) begin
      beat_masked[8*b +: 8] = (5'(b) < beat_bytes) ? stage_data[8*b +: 8] : 8'h00;
    end
  end

  // ring writes, one word a grant; words past the reserved room are dropped
  assign write_valid = hold_valid && (words_written < word_limit);
  assign write_lane = lane;
  assign write_data = hold_words[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (beat_accept) begin
      hold_valid <= (beat_words != 3'd0);
    end else if (hold_valid && !(words_written < word_limit)) begin
      hold_valid <= 1'b0;
    end else if (write_valid && write_ready && hold_count == 3'd1) begin
      hold_valid <= 1'b0;
    end
  end

  logic hold_clock;

  idc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat_accept || (write_valid && write_ready)),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (beat_accept) begin
      for (int w = 0; w < 4; w++) begin
        hold_words[w] <= {beat_masked[32*w +: 8], beat_masked[32*w+8 +: 8],
                          beat_masked[32*w+16 +: 8], beat_masked[32*w+24 +: 8]};
      end
      hold_count <= beat_words;
    end else if (write_valid && write_ready) begin
      hold_words[0] <= hold_words[1];
      hold_words[1] <= hold_words[2];
      hold_words[2] <= hold_words[3];
      hold_count <= hold_count - 3'd1;
    end
  end

  // header bytes and byte count
  always_ff @(posedge clk) begin
    if (state == S_CHOOSE) begin
      bytes_received <= '0;
      beat_count <= '0;
      for (int b = 0; b < HEADER_BYTES; b++) header[b] <= 8'h00;
    end else if (beat_accept) begin
      if (bytes_received[16:4] != '1) begin
        bytes_received <= bytes_received + 17'(beat_bytes);
      end
      if (beat_count != 2'd2) begin
        beat_count <= beat_count + 2'd1;
      end
      if (beat_count == 2'd0) begin
        for (int b = 0; b < 16; b++) header[b] <= beat_masked[8*b +: 8];
      end else if (beat_count == 2'd1) begin
        for (int b = 16; b < HEADER_BYTES; b++) header[b] <= beat_masked[8*(b-16) +: 8];
      end
    end
  end

  // ------------------------------------------------------------------
  // Header parse
  // ------------------------------------------------------------------

  logic [23:0] part1a;
  logic [7:0]  part1b;
  logic [39:0] part2;
  logic [23:0] part3;
  logic [63:0] part4;
  logic [4:0]  header_length;
  logic [4:0]  offset2;
  logic [4:0]  offset3;
  logic [4:0]  offset4;
  logic [4:0]  parse_length;

  logic has_part2;
  logic has_part3;
  logic has_part4;
  logic seg_start;
  logic seg_end;

  assign seg_start = part1a[23];
  assign seg_end = part1a[22];
  assign has_part2 = part1a[2];
  assign has_part3 = part1a[1];
  assign has_part4 = part1a[0];

  always_comb begin
    offset2 = header[0][6] ? 5'd4 : 5'd3;
    offset3 = offset2 + (header[2][2] ? 5'd5 : 5'd0);
    offset4 = offset3 + (header[2][1] ? 5'd3 : 5'd0);
    parse_length = offset4 + (header[2][0] ? 5'd8 : 5'd0);
  end

  logic parse_clock;

  idc_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (state == S_PARSE),
    .test_enable (test_enable),
    .gated_clk   (parse_clock)
  );

  always_ff @(posedge parse_clock) begin
    if (state == S_PARSE) begin
      part1a <= {header[0], header[1], header[2]};
      part1b <= header[3];
      for (int b = 0; b < 5; b++) part2[39-8*b -: 8] <= header[offset2 + 5'(b)];
      for (int b = 0; b < 3; b++) part3[23-8*b -: 8] <= header[offset3 + 5'(b)];
      for (int b = 0; b < 8; b++) part4[63-8*b -: 8] <= header[offset4 + 5'(b)];
      header_length <= parse_length;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // image settings and the values that carry from segment to segment
  logic        image_open;
  image_t      image;
  logic [LANES-1:0] image_lanes;
  logic [19:0] image_segment_size;
  logic [26:0] image_byte_limit;
  logic        image_dc_stop;
  logic [4:0]  image_bitplane_stop;
  logic [1:0]  image_stage_stop;

  // the copy of CONTROL taken when a packet with StartImgFlag is let in
  logic        pending_align_msb;
  logic [LANES-1:0] pending_lanes;

  logic        bad_header;
  logic        unsupported;
  logic [19:0] segment_size;
  logic [26:0] byte_limit;
  logic        dc_stop;
  logic [4:0]  bitplane_stop;
  logic [1:0]  stage_stop;
  logic [11:0] width;
  logic [4:0]  depth;
  logic        cut_or_reserved;
  logic        option_fault;

  assign cut_or_reserved = (bytes_received < 17'(header_length))
                        || part1a[3]
                        || (seg_end && part1b[4:0] != '0)
                        || (has_part2 && part2[3:0] != '0)
                        || (has_part3 && part3[1:0] != '0)
                        || (has_part4 && (part4[62] || part4[10:0] != '0));

  assign option_fault = (has_part3 && (part3[23:4] == '0 || part3[23:4] > 20'd32))
                     || (has_part4 && (!part4[63] || part4[61] || part4[35] || part4[31]
                                       || part4[59:56] == 4'd0 || part4[59:56] > 4'd12
                                       || part4[55:36] < 20'd17 || part4[55:36] > 20'd2048));

  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      // a cut or reserved fault outranks an option fault, which outranks a missing part
      if (!seg_start && !image_open) begin
        bad_header <= 1'b1;
        unsupported <= 1'b0;
      end else if (cut_or_reserved) begin
        bad_header <= 1'b1;
        unsupported <= 1'b0;
      end else if (option_fault) begin
        bad_header <= 1'b0;
        unsupported <= 1'b1;
      end else if (seg_start && !(has_part3 && has_part4)) begin
        bad_header <= 1'b1;
        unsupported <= 1'b0;
      end else begin
        bad_header <= 1'b0;
        unsupported <= !seg_end && (has_part3 ? part3[23:4] : image_segment_size) != 20'd32;
      end

      segment_size <= has_part3 ? part3[23:4] : image_segment_size;
      if (has_part2) begin
        byte_limit <= part2[39:13];
        dc_stop <= part2[12];
        bitplane_stop <= part2[11:7];
        stage_stop <= part2[6:5];
      end else if (seg_start) begin
        byte_limit <= '0;
        dc_stop <= 1'b0;
        bitplane_stop <= '0;
        stage_stop <= 2'd3;
      end else begin
        byte_limit <= image_byte_limit;
        dc_stop <= image_dc_stop;
        bitplane_stop <= image_bitplane_stop;
        stage_stop <= image_stage_stop;
      end
      width <= part4[47:36];
      depth <= {1'b0, part4[59:56]};
    end
  end

  // ------------------------------------------------------------------
  // Decision, record and events
  // ------------------------------------------------------------------

  logic        length_error;
  logic        oversize_error;
  logic        open_image;
  logic        send_record;
  logic        empty_record;
  logic [12:0] stored_bytes;
  logic [12:0] limited_bytes;
  logic [15:0] strip;
  logic [8:0]  column;
  logic [5:0]  advance;
  logic        close_after;
  logic        lost_end;
  logic        short_end;
  logic [2:0]  close_pad;
  logic        close_to_idle;
  logic        will_send;
  logic        advance_wraps;

  segment_t record;

  assign length_error = (bytes_received != {1'b0, packet_length});
  assign oversize_error = (packet_length > 16'd4096) || (bytes_received > 17'd4096);
  assign stored_bytes = (bytes_received > {4'b0, word_limit, 2'b00})
                      ? {word_limit, 2'b00} : bytes_received[12:0];
  assign limited_bytes = (byte_limit != '0 && {14'b0, stored_bytes} > byte_limit)
                       ? byte_limit[12:0] : stored_bytes;

  assign seg_record = record;

  always_ff @(posedge clk) begin
    ev_image_start <= 1'b0;
    ev_segment <= 1'b0;
    ev_error <= '0;
    if (!rst_n) begin
      ev_image_start <= 1'b0;
      ev_segment <= 1'b0;
      ev_error <= '0;
    end else if (state == S_DECIDE) begin
      ev_segment <= 1'b1;
      ev_image_start <= open_image;
      ev_error[ERR_BAD_HEADER] <= bad_header || lost_end;
      ev_error[ERR_UNSUPPORTED] <= unsupported;
      ev_error[ERR_LENGTH] <= length_error;
      ev_error[ERR_OVERSIZE] <= oversize_error;
    end
  end

  assign open_image = seg_start && !bad_header && !unsupported;
  assign will_send = open_image || (image_open && !seg_start);

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  logic [LANES-1:0] candidates;
  logic [LANES-1:0] close_candidates;
  logic [LANES-1:0] choose_lanes;
  logic [9:0]  remaining;
  logic [5:0]  close_blocks;

  assign choose_lanes = packet_starts_image ? pending_lanes : image_lanes;

  // The lanes take packets in turn, and a packet waits for its lane even when
  // another is free. Giving it to any free lane lets one lane collect two
  // segments of a strip, which it can only decode one after the other.
  logic [3:0]  turn;
  logic [3:0]  turn_lane;
  logic [3:0]  turn_next;
  logic        turn_candidate;
  logic [9:0]  turn_head;
  logic [10:0] turn_room;

  // Lanes are picked by comparing against each lane number, because the 4-bit lane codes
  // past LANES - 1 have no entry and an index would leave them undefined.
  always_comb begin
    turn_lane = turn;
    for (int i = LANES - 1; i >= 0; i--) begin
      logic [4:0] index;
      index = 5'(turn) + 5'(i);
      if (index >= 5'(LANES)) index = index - 5'(LANES);
      for (int j = 0; j < LANES; j++) begin
        if (index == 5'(j) && choose_lanes[j]) turn_lane = 4'(j);
      end
    end
    turn_next = (turn_lane == 4'(LANES - 1)) ? 4'd0 : turn_lane + 4'd1;

    turn_candidate = 1'b0;
    turn_head      = '0;
    turn_room      = '0;
    for (int j = 0; j < LANES; j++) begin
      if (turn_lane == 4'(j)) begin
        turn_candidate = candidates[j];
        turn_head      = ring_head[j];
        turn_room      = ring_room[j];
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_candidate
    assign candidates[i] = choose_lanes[i] && seg_ready[i] && (ring_room[i] >= words_needed);
    assign close_candidates[i] = image_lanes[i] && seg_ready[i];
  end

  assign remaining = {1'b0, image.blocks_per_row} - {1'b0, column};
  assign advance_wraps = ({3'b0, column} + {6'b0, advance}) >= {3'b0, image.blocks_per_row};
  assign close_blocks = (remaining > 10'd32) ? 6'd32 : remaining[5:0];

  for (genvar i = 0; i < LANES; i++) begin : g_valid
    assign seg_valid[i] = offer && seg_valid_mask[i];
  end

  assign lane_ready = |(seg_ready & seg_valid_mask);

  for (genvar i = 0; i < LANES; i++) begin : g_lane_select
    assign seg_valid_mask[i] = (lane == 4'(i));
  end

  assign offer = (state == S_SEND && send_record && !hold_valid) || state == S_CLOSE_SEND;
  assign commit = offer && lane_ready;
  assign commit_words = (state == S_SEND && !empty_record) ? words_written : 11'd0;
  assign busy = (state != S_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      image_open <= 1'b0;
      strip <= '0;
      column <= '0;
      lane <= '0;
      turn <= '0;
      words_written <= '0;
      lost_end <= 1'b0;
      short_end <= 1'b0;
      image_lanes <= '1;
    end else begin
      case (state)
        S_IDLE: begin
          if (s_axis_tvalid) begin
            packet_length <= s_axis_tuser;
            packet_starts_image <= s_axis_tdata[7];
            words_needed <= (s_axis_tuser > 16'd4096) ? 11'd1024
                          : 11'((s_axis_tuser + 16'd3) >> 2);
            state <= S_PEEK;
          end
        end

        // hold a new image while ENABLE is low, then take CONTROL once
        S_PEEK: begin
          if (!packet_starts_image) begin
            state <= S_CHOOSE;
          end else if (cfg_enable) begin
            pending_align_msb <= cfg_align_msb;
            pending_lanes <= usable_lanes(cfg_lane_mask);
            lost_end <= image_open;
            close_pad <= '0;
            close_to_idle <= 1'b0;
            state <= image_open ? S_CLOSE : S_CHOOSE;
          end
        end

        // empty records finish the open image's current strip
        S_CLOSE: begin
          if (close_candidates != '0) begin
            lane <= lowest_lane(close_candidates);
            words_written <= '0;
            state <= S_CLOSE_SEND;
          end
        end

        S_CLOSE_SEND: begin
          if (lane_ready) begin
            if (remaining <= 10'd32) begin
              column <= '0;
              strip <= strip + 16'd1;
              image_open <= 1'b0;
              state <= close_to_idle ? S_IDLE : S_CHOOSE;
            end else begin
              column <= column + 9'd32;
              state <= S_CLOSE;
            end
          end
        end

        S_CHOOSE: begin
          if (turn_candidate) begin
            lane <= turn_lane;
            turn <= turn_next;
            packet_base <= turn_head;
            word_limit <= turn_room;
            write_address <= turn_head;
            words_written <= '0;
            state <= S_DATA;
          end
        end

        S_DATA: begin
          if (beat_accept && stage_last) begin
            state <= S_PARSE;
          end
        end

        S_PARSE: state <= S_CHECK;
        S_CHECK: state <= S_DECIDE;

        S_DECIDE: begin
          if (seg_start) begin
            image_open <= open_image;
          end
          send_record <= will_send;
          empty_record <= bad_header || unsupported;
          advance <= (bad_header || unsupported || !seg_end) ? 6'd32 : segment_size[5:0];
          close_after <= seg_end && !(bad_header || unsupported);

          if (open_image) begin
            image.width <= width;
            image.blocks_per_row <= 9'((13'(width) + 13'd7) >> 3);
            image.pixel_depth <= depth;
            image.signed_pixels <= part4[60];
            image.align_msb <= pending_align_msb;
            image_lanes <= pending_lanes;
          end
          if (open_image || (image_open && !seg_start && !bad_header && !unsupported)) begin
            image_segment_size <= segment_size;
            image_byte_limit <= byte_limit;
            image_dc_stop <= dc_stop;
            image_bitplane_stop <= bitplane_stop;
            image_stage_stop <= stage_stop;
          end
          state <= will_send ? S_ADVANCE : S_SEND;
        end

        // strip and column of the next record, one strip a cycle
        S_ADVANCE: begin
          if (advance_wraps) begin
            advance <= advance - 6'(image.blocks_per_row - column);
            column <= '0;
            strip <= strip + 16'd1;
            if (advance == 6'(image.blocks_per_row - column)) begin
              state <= S_SEND;
            end
          end else begin
            column <= column + 9'(advance);
            short_end <= close_after;
            close_pad <= record.pad_rows;
            close_to_idle <= 1'b1;
            state <= S_SEND;
          end
        end

        // a record goes out only once its last word is in the ring
        S_SEND: begin
          lost_end <= 1'b0;
          if (!hold_valid) begin
            if (!send_record) begin
              state <= S_IDLE;
            end else if (lane_ready) begin
              short_end <= 1'b0;
              if (short_end) begin
                state <= S_CLOSE;
              end else begin
                if (close_after) image_open <= 1'b0;
                state <= S_IDLE;
              end
            end
          end
        end

        default: state <= S_IDLE;
      endcase

      // ring writes in flight
      if (state == S_DATA || state == S_PARSE || state == S_CHECK || state == S_DECIDE
          || state == S_ADVANCE || state == S_SEND) begin
        if (write_valid && write_ready) begin
          write_address <= write_address + 10'd1;
          words_written <= words_written + 11'd1;
        end
      end
    end
  end

  // records: empty ones of a closing image, or the packet's own
  always_ff @(posedge clk) begin
    if (state == S_CLOSE) begin
      record.image <= image;
      record.start_img <= 1'b0;
      record.end_img <= (remaining <= 10'd32);
      record.pad_rows <= (remaining <= 10'd32) ? close_pad : 3'd0;
      record.num_blocks <= close_blocks;
      record.bitdepth_dc <= '0;
      record.bitdepth_ac <= '0;
      record.dc_stop <= 1'b0;
      record.bitplane_stop <= '0;
      record.stage_stop <= '0;
      record.start_byte <= '0;
      record.data_bytes <= '0;
      record.strip <= strip;
      record.column <= column[7:0];
    end else if (state == S_DECIDE) begin
      record.image <= open_image ? '{
        width: width,
        blocks_per_row: 9'((13'(width) + 13'd7) >> 3),
        pixel_depth: depth,
        signed_pixels: part4[60],
        align_msb: pending_align_msb
      } : image;
      record.start_img <= seg_start && open_image;
      record.end_img <= seg_end && !(bad_header || unsupported);
      record.pad_rows <= (seg_end && !(bad_header || unsupported)) ? part1b[7:5] : 3'd0;
      record.num_blocks <= (bad_header || unsupported || !seg_end) ? 6'd32 : segment_size[5:0];
      if (bad_header || unsupported) begin
        record.bitdepth_dc <= '0;
        record.bitdepth_ac <= '0;
        record.dc_stop <= 1'b0;
        record.bitplane_stop <= '0;
        record.stage_stop <= '0;
      end else begin
        record.bitdepth_dc <= part1a[13:9];
        record.bitdepth_ac <= part1a[8:4];
        record.dc_stop <= dc_stop;
        record.bitplane_stop <= bitplane_stop;
        record.stage_stop <= stage_stop;
      end
      record.start_byte <= {packet_base, 2'b00} + 12'(header_length);
      record.data_bytes <= (bad_header || unsupported || limited_bytes <= 13'(header_length))
                         ? 13'd0 : limited_bytes - 13'(header_length);
      record.strip <= strip;
      record.column <= column[7:0];
    end else if (state == S_ADVANCE && !advance_wraps && close_after) begin
      // a last segment that leaves its strip short hands the end mark to
      // the empty blocks that complete the strip
      record.end_img <= 1'b0;
      record.pad_rows <= '0;
    end
  end

endmodule
