// Coefficient store of the lane: SRAM port, clearing, DC writes, sample updates and the drain
module idc_lane_store (
  input  logic         clk,
  input  logic         sram_clk,
  input  logic         rst_n,

  // block state words
  input  logic         ctx_read,
  input  logic         ctx_write,
  input  logic         ctx_reserve,
  input  logic [4:0]   ctx_block,
  input  logic [255:0] ctx_write_data,
  output logic         ctx_grant,
  output logic [255:0] ctx_read_data,

  // sample updates, one block and one plane each
  input  logic         update_valid,
  output logic         update_ready,
  output logic         update_waiting,
  input  logic [4:0]   update_block,
  input  logic [4:0]   update_plane,
  input  logic [63:0]  update_bits,
  input  logic [63:0]  update_above,
  input  logic [63:0]  update_sign,
  output logic         update_idle,

  // segment start: zero words 0 to 8 * blocks - 1
  input  logic         clear_start,
  input  logic [5:0]   clear_blocks,
  output logic         clearing,

  // DC values and the DC bits of one plane below them
  input  logic         dc_write,
  input  logic [4:0]   dc_block,
  input  logic [18:0]  dc_value,
  input  logic         dc_bits_valid,
  input  logic [31:0]  dc_bits,
  input  logic [4:0]   dc_plane,
  output logic         dc_bits_ready,

  // drain
  input  logic         drain_start,
  input  logic [4:0]   drain_block,
  output logic         drain_valid,
  output logic [151:0] drain_data,
  output logic         drain_busy
);

  localparam int SLOTS = 12;
  localparam int FIELD = 20;

  // Sample word w holds drain beat w in slots 0 to 7, and words 0 and 1 hold beat 7 in
  // slots 8 to 11, so that every beat but the last comes from one word at fixed slots
  function automatic int slot_sample(int word_index, int slot);
    if (slot < 8) return 8 * word_index + slot;
    if (word_index < 2) return 56 + 4 * word_index + slot - 8;
    return -1;
  endfunction

  function automatic int slot_entry(int word_index, int slot);
    int sample;
    sample = slot_sample(word_index, slot);
    return 16 * ((sample % 8) / 2) + 2 * (sample / 8) + (sample % 2);
  endfunction

  function automatic int entry_shift(int entry);
    if (entry < 3) return 3;
    if (entry < 12) return 2;
    if (entry < 48) return 1;
    return 0;
  endfunction

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;

  logic [255:0] read_word;
  logic [7:0]   clear_address;
  logic [7:0]   clear_last;
  logic [31:0]  dc_pending;
  logic [4:0]   dc_pending_plane;
  logic [4:0]   dc_next;

  // update engine; it works from the parser's update registers, which hold until it is done
  logic         busy;
  logic         from_dc;
  logic         finish;
  logic [4:0]   block;
  logic [4:0]   plane;
  logic [63:0]  bits;
  logic [63:0]  above;
  logic [63:0]  sign;
  logic [2:0]   word_index;
  logic         write_phase;
  logic [2:0]   write_word;
  logic [6:0]   word_needed;
  logic [2:0]   next_word;
  logic         any_needed;
  logic         start_rmw;
  logic [255:0] merged;

  // drain sequencer
  logic         draining;
  logic [3:0]   drain_step;
  logic [4:0]   drain_base;
  logic         drain_read;
  logic [2:0]   drain_word;
  logic [79:0]  previous;
  logic [151:0] beat;

  idc_sram_256x256 u_sram (
    .clk        (sram_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  assign read_word     = sram_read_data;
  assign drain_busy    = draining;
  assign ctx_read_data = read_word;

  // words of the pending update that hold a bit to set
  always_comb begin
    for (int w = 0; w < 7; w++) begin
      word_needed[w] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_sample(w, s) >= 0) begin
          word_needed[w] = word_needed[w] | bits[slot_entry(w, s)] | above[slot_entry(w, s)];
        end
      end
    end
    next_word  = 3'd7;
    any_needed = 1'b0;
    for (int w = 6; w >= 0; w--) begin
      if (word_needed[w] && 3'(w) >= word_index) begin
        next_word  = 3'(w);
        any_needed = 1'b1;
      end
    end
  end

  // next block with a DC bit to set
  always_comb begin
    dc_next = '0;
    for (int j = 31; j >= 0; j--) begin
      if (dc_pending[j]) dc_next = 5'(j);
    end
  end

  // port arbitration: the write half of a read-modify-write comes first, then the clear,
  // the drain, state words and DC values; the parser reserves the cycle before a checkpoint
  assign ctx_grant = !write_phase && !draining && !clearing;
  assign start_rmw = busy && any_needed && !write_phase && !ctx_read && !ctx_write && !ctx_reserve
                     && !draining && !clearing && !dc_write;
  assign finish        = busy && !any_needed && !write_phase;
  assign update_ready  = finish && !from_dc;
  assign update_waiting = busy && any_needed && !write_phase;
  assign update_idle   = !busy && dc_pending == 0;
  assign dc_bits_ready = dc_pending == 0;
  assign clear_last    = {clear_blocks[4:0], 3'd0} - 8'd1;

  always_comb begin
    sram_enable     = 1'b0;
    sram_write      = 1'b0;
    sram_address    = '0;
    sram_write_data = ctx_write_data;
    if (write_phase) begin
      sram_enable     = 1'b1;
      sram_write      = 1'b1;
      sram_address    = {block, 3'd1 + write_word};
      sram_write_data = merged;
    end else if (clearing) begin
      sram_enable     = 1'b1;
      sram_write      = 1'b1;
      sram_address    = clear_address;
      sram_write_data = '0;
    end else if (draining) begin
      sram_enable  = drain_read;
      sram_address = {drain_base, 3'd1 + drain_word};
    end else if (ctx_write) begin
      sram_enable  = 1'b1;
      sram_write   = 1'b1;
      sram_address = {ctx_block, 3'd0};
    end else if (ctx_read) begin
      sram_enable  = 1'b1;
      sram_address = {ctx_block, 3'd0};
    end else if (dc_write) begin
      sram_enable     = 1'b1;
      sram_write      = 1'b1;
      sram_address    = {dc_block, 3'd1};
      sram_write_data = {237'b0, dc_value};
    end else if (start_rmw) begin
      sram_enable  = 1'b1;
      sram_address = {block, 3'd1 + next_word};
    end
  end

  // merge of the plane bits into the word just read
  always_comb begin
    merged = read_word;
    for (int w = 0; w < 7; w++) begin
      if (write_word == 3'(w)) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_sample(w, s) >= 0) begin
            if (bits[slot_entry(w, s)] || above[slot_entry(w, s)]) begin
              // the DC field is two's complement already and keeps its zero sign
              if (slot_entry(w, s) != 0) merged[FIELD*s + 19] = sign[slot_entry(w, s)];
              for (int p = 0; p < 19; p++) begin
                if (bits[slot_entry(w, s)] && 32'(plane) == p + entry_shift(slot_entry(w, s))) begin
                  merged[FIELD*s + p] = 1'b1;
                end
                if (above[slot_entry(w, s)] && 32'(plane) + 1 == p + entry_shift(slot_entry(w, s))) begin
                  merged[FIELD*s + p] = 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      write_phase <= 1'b0;
      word_index  <= '0;
      write_word  <= '0;
      clearing    <= 1'b0;
      dc_pending  <= '0;
    end else begin
      if (clear_start) begin
        clearing      <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == clear_last) clearing <= 1'b0;
      end

      if (dc_bits_valid) begin
        dc_pending       <= dc_bits;
        dc_pending_plane <= dc_plane;
      end else if (finish && from_dc) begin
        dc_pending[dc_next] <= 1'b0;
      end

      write_phase <= start_rmw;
      if (start_rmw) begin
        write_word <= next_word;
        word_index <= next_word + 3'd1;
      end
      if (finish) begin
        busy <= 1'b0;
      end else if (!busy && (update_valid || dc_pending != 0)) begin
        busy       <= 1'b1;
        from_dc    <= !update_valid;
        word_index <= '0;
      end
    end
  end

  // a DC bit is an update of entry 0 alone
  assign block = from_dc ? dc_next : update_block;
  assign plane = from_dc ? dc_pending_plane : update_plane;
  assign bits  = from_dc ? 64'd1 : update_bits;
  assign above = from_dc ? 64'd0 : update_above;
  assign sign  = update_sign;

  // drain: words 0 to 6 in steps 0 to 6, then word 0 again for the first half of beat 7
  assign drain_read = drain_step <= 4'd7;
  assign drain_word = (drain_step == 4'd7) ? 3'd0 : drain_step[2:0];

  // beat k is built in step k+1 from the word read in step k, and beat 7 also takes the
  // fields kept from word 1
  always_comb begin
    logic [FIELD-1:0] field;
    for (int j = 0; j < 8; j++) begin
      if (drain_step != 4'd8) field = read_word[FIELD * j +: FIELD];
      else if (j < 4) field = read_word[FIELD * (8 + j) +: FIELD];
      else field = previous[FIELD * (j - 4) +: FIELD];
      beat[19 * j +: 19] = (field[18:0] ^ {19{field[19]}}) + {18'b0, field[19]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_step  <= '0;
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= draining && drain_step >= 4'd1 && drain_step <= 4'd8;
      if (drain_start) begin
        draining   <= 1'b1;
        drain_step <= '0;
        drain_base <= drain_block;
      end else if (draining) begin
        drain_step <= drain_step + 4'd1;
        if (drain_step == 4'd8) begin
          draining <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_step == 4'd2) previous <= read_word[FIELD * 8 +: 4 * FIELD];
    drain_data <= beat;
  end

endmodule
