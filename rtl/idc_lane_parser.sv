// Serial decode of one segment's bit-plane coded data.
// The parser walks the coded data in stream order: DC samples, further DC
// planes, AC bit depths, then each bit plane as stage 0 and four passes over
// the blocks. Each pass visits a block with its state word loaded from the store,
// which also carries the B and D flags, while DC values and DC bits go straight to
// the store. One element is taken from the bit window a cycle, and stage 4 of a
// block sends its plane bits to the store as one update.
module idc_lane_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [5:0]   num_blocks,
  input  logic [4:0]   bitdepth_dc,
  input  logic [4:0]   bitdepth_ac,
  input  logic         dc_stop,
  input  logic [4:0]   bitplane_stop,
  input  logic [1:0]   stage_stop,

  input  logic [63:0]  window,
  input  logic [6:0]   window_bits,
  input  logic [15:0]  bits_left,
  output logic [6:0]   take,

  output logic         ctx_read,
  output logic         ctx_write,
  output logic         ctx_reserve,
  output logic [4:0]   ctx_block,
  output logic [255:0] ctx_write_data,
  input  logic         ctx_grant,
  input  logic [255:0] ctx_read_data,

  output logic         update_valid,
  input  logic         update_ready,
  input  logic         update_waiting,
  output logic [4:0]   update_block,
  output logic [4:0]   update_plane,
  output logic [63:0]  update_bits,
  output logic [63:0]  update_above,
  output logic [63:0]  update_sign,
  input  logic         update_idle,

  output logic         clear_start,
  input  logic         clearing,
  output logic         dc_write,
  output logic [4:0]   dc_block,
  output logic [18:0]  dc_value,
  output logic         dc_bits_valid,
  output logic [31:0]  dc_bits,
  output logic [4:0]   dc_plane_out,
  input  logic         dc_bits_ready,

  output logic         reading_done,
  output logic         done
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_DC,
    PHASE_DC_PLANES,
    PHASE_DEPTH,
    PHASE_STAGE_0,
    PHASE_PASS,
    PHASE_PASS_END,
    PHASE_FLUSH,
    PHASE_FLUSH_END,
    PHASE_DONE
  } phase_t;

  typedef enum logic [2:0] {
    SAMPLE_ID,
    SAMPLE_REFERENCE,
    SAMPLE_UNARY,
    SAMPLE_LOW,
    SAMPLE_RAW,
    SAMPLE_ONE_BIT
  } sample_step_t;

  localparam logic [1:0] KIND_GENERAL = 2'd0;
  localparam logic [1:0] KIND_TRAN_D  = 2'd1;
  localparam logic [1:0] KIND_TYPES_C = 2'd2;
  localparam logic [1:0] KIND_TRAN_H  = 2'd3;

  localparam logic [1:0] ITEM_TYPES  = 2'd0;
  localparam logic [1:0] ITEM_TRAN   = 2'd1;
  localparam logic [1:0] ITEM_RAW    = 2'd2;
  localparam logic [1:0] ITEM_REFINE = 2'd3;

  // entry of position m of grandchild group k of family i
  function automatic int group_entry(int i, int k, int m);
    return 16 + 16 * i + 8 * (k / 2) + 2 * (k % 2) + 4 * (m / 2) + (m % 2);
  endfunction

  // group of an entry in the types words (parents, three children, twelve grandchild groups)
  // and its position in the group
  function automatic int entry_group(int e);
    if (e < 4) return 0;
    if (e < 16) return 1 + (e - 4) / 4;
    return 4 + 4 * ((e - 16) / 16) + 2 * (((e - 16) / 8) % 2) + ((e - 16) / 2) % 2;
  endfunction

  function automatic int entry_member(int e);
    if (e < 4) return e - 1;
    if (e < 16) return (e - 4) % 4;
    return 2 * (((e - 16) / 4) % 2) + (e - 16) % 2;
  endfunction

  // entry of position p of refinement chunk c (parents and children, then one family)
  function automatic int chunk_entry(int c, int p);
    if (c == 0) return p + 1;
    return group_entry(c - 1, p / 4, p % 4);
  endfunction

  function automatic logic [2:0] option_bits(logic [2:0] length);
    return (length == 3'd2) ? 3'd1 : 3'd2;
  endfunction

  function automatic logic [2:0] sample_id_bits(logic [3:0] width);
    if (width == 4'd2) return 3'd1;
    if (width <= 4'd4) return 3'd2;
    if (width <= 4'd8) return 3'd3;
    return 3'd4;
  endfunction

  function automatic logic [2:0] count4(logic [3:0] value);
    return {2'b0, value[0]} + {2'b0, value[1]} + {2'b0, value[2]} + {2'b0, value[3]};
  endfunction

  // inverse of the standard's difference mapping, on signed values
  function automatic logic signed [15:0] unmap(logic [15:0] symbol, logic signed [15:0] previous,
                                               logic signed [15:0] low, logic signed [15:0] high);
    logic signed [17:0] theta;
    logic signed [17:0] mapped;
    logic signed [17:0] result;
    logic               near_low;
    mapped   = $signed({2'b0, symbol});
    near_low = 18'(previous) - 18'(low) < 18'(high) - 18'(previous);
    theta    = near_low ? 18'(previous) - 18'(low) : 18'(high) - 18'(previous);
    if (mapped <= 2 * theta) begin
      if (symbol[0]) result = 18'(previous) - ((mapped + 1) >>> 1);
      else           result = 18'(previous) + (mapped >>> 1);
    end else if (near_low) begin
      result = 18'(previous) + mapped - theta;
    end else begin
      result = 18'(previous) + theta - mapped;
    end
    return result[15:0];
  endfunction

  phase_t       phase;
  sample_step_t step;

  // segment constants
  logic [5:0]  blocks;
  logic [4:0]  depth_dc;
  logic [4:0]  depth_ac;
  logic        stop_after_dc;
  logic [4:0]  stop_plane;
  logic [1:0]  stop_stage;
  logic [5:0]  quant;
  logic [3:0]  dc_width;
  logic [3:0]  ac_width;

  // per-block flops
  logic [4:0]  block_depth [32];
  logic [31:0] tran_b;

  // sample coder
  logic        coding_dc;
  logic [3:0]  width;
  logic [5:0]  index;
  logic [5:0]  gaggle_start;
  logic [5:0]  gaggle_stop;
  logic [3:0]  low_bits;
  logic        uncoded;
  logic [9:0]  run;
  logic        symbol_valid;
  logic [4:0]  symbol_index;
  logic [15:0] symbol_value;
  logic signed [15:0] previous;

  // plane walk
  logic [4:0]  plane;
  logic [4:0]  top_plane;
  logic [5:0]  dc_plane;
  logic [2:0]  stage;
  logic [3:1]  in_stage;
  logic [2:0]  last_stage;
  logic        truncated;
  logic        store_used;
  logic [2:0]  option [2][5];
  logic        option_known [2][5];

  // pass and visits
  logic [31:0] visit_needed;
  logic [5:0]  fetch_block;
  logic [1:0]  fetch_state;
  logic [4:0]  fetched_block;
  logic [255:0] fetched;
  logic        visiting;
  logic [4:0]  block;
  logic [63:0] sig;
  logic [63:0] fresh;
  logic [63:0] sign;
  logic [63:0] pend;
  logic        dirty;
  logic        had_fresh;
  logic        stored_fresh;
  logic        final_done;
  logic [2:0]  age;
  logic        retire;

  // transition flags of the visited block, copied in so that no block select sits in the window loop
  logic        visit_tran_b;
  logic [2:0]  visit_tran_d;
  logic [2:0]  visit_tran_g;
  logic [11:0] visit_tran_h;
  logic [15:0] item_done;
  logic        merge_parity;
  logic        merge_last;
  logic        merge_now;
  assign merge_now = merge_last || (merge_parity ^ block[0]);
  logic [5:0]  split_block;
  logic [5:0]  flush_block;
  logic [1:0]  flush_state;

  // window view
  logic [15:0] avail;
  logic        more_coming;
  logic [63:0] active;
  logic        gaggle;

  // item selection
  logic [3:0]  item;
  logic        have_item;
  logic [1:0]  item_type;
  logic [1:0]  item_kind;
  logic [3:0]  item_mask;
  logic [2:0]  item_length;
  logic [1:0]  item_option;
  logic        element_ready;
  logic        element_fire;
  logic        element_cut;
  logic        visit_start;
  logic        visit_end;

  // word decode
  logic [3:0]  code_word;
  logic [3:0]  code_bits;
  logic [3:0]  word;
  logic [3:0]  word_bits;
  logic [3:0]  hits;
  logic [2:0]  hit_count;
  logic [63:0] after_code;
  logic        need_option;

  // refinement chunk
  logic [15:0] chunk_mask;
  logic [15:0] chunk_bits;

  // unary
  logic [5:0]  leading_zeros;
  logic        found_one;

  logic [6:0]  want;
  logic        fits;
  logic        cut;

  idc_lane_code u_code (
    .bits      (window[63:56]),
    .length    (item_length),
    .option    (item_option),
    .kind      (item_kind),
    .word      (code_word),
    .code_bits (code_bits)
  );

  assign avail       = ({9'b0, window_bits} < bits_left) ? {9'b0, window_bits} : bits_left;
  assign more_coming = bits_left > {9'b0, window_bits};
  assign gaggle      = block[4];

  // coefficients coded at this plane; the plane thresholds are registered, one cycle
  // behind the plane, which never changes less than two cycles before a pass
  logic [3:1] plane_at_least;
  always_ff @(posedge clk) begin
    plane_at_least <= {plane >= 5'd3, plane >= 5'd2, plane >= 5'd1};
  end

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      if (e == 0) active[e] = 1'b0;
      else if (e < 3) active[e] = plane_at_least[3];
      else if (e < 12) active[e] = plane_at_least[2];
      else if (e < 48) active[e] = plane_at_least[1];
      else active[e] = 1'b1;
    end
  end

  // summaries of the visited block's significance, taken when the visit starts so that
  // they stay out of the bit window loop
  logic        parents_open;
  logic [15:0] group_full;
  logic [4:0]  chunk_size [4];

  function automatic logic [15:0] full_groups(logic [63:0] significant);
    full_groups = '0;
    for (int e = 1; e < 64; e++) begin
      if (e >= 4) full_groups[entry_group(e)] = 1'b1;
    end
    for (int e = 1; e < 64; e++) begin
      if (e >= 4 && !significant[e]) full_groups[entry_group(e)] = 1'b0;
    end
  endfunction

  function automatic logic [4:0] refine_count(logic [63:0] significant, logic [63:0] coded, int c);
    refine_count = '0;
    for (int p = 0; p < 16; p++) begin
      if (c != 0 || p < 15) refine_count = refine_count + {4'b0, significant[chunk_entry(c, p)] & coded[chunk_entry(c, p)]};
    end
  endfunction

  // Each item of the visit has a fixed description by the time it comes up, because an item
  // changes only its own transition flags, so the tables below read the visit registers directly.
  logic [1:0] type_of [16];
  logic [1:0] kind_of [16];
  logic [3:0] mask_of [16];
  logic [2:0] length_of [16];
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      type_of[j] = ITEM_TYPES;
      kind_of[j] = KIND_GENERAL;
      mask_of[j] = '0;
      case (1'b1)
        in_stage[1]: begin
          if (j == 0) begin
            for (int m = 0; m < 3; m++) mask_of[j][m] = active[m + 1] && !sig[m + 1];
          end
        end
        in_stage[2]: begin
          if (j == 0) begin
            type_of[j] = ITEM_RAW;
          end else if (j == 1) begin
            type_of[j] = ITEM_TRAN;
            kind_of[j] = KIND_TRAN_D;
            for (int i = 0; i < 3; i++) mask_of[j][i] = !visit_tran_d[i] && (i == 2 || plane_at_least[1]);
          end else begin
            kind_of[j] = KIND_TYPES_C;
            if (j <= 4) begin
              for (int m = 0; m < 4; m++) mask_of[j][m] = !sig[4 + 4 * (j - 2) + m];
            end
          end
        end
        in_stage[3]: begin
          if (j == 0) begin
            type_of[j] = ITEM_TRAN;
            for (int i = 0; i < 3; i++) begin
              mask_of[j][i] = visit_tran_d[i] && !visit_tran_g[i] && active[16 + 16 * i];
            end
          end else if (j < 4) begin
            type_of[j] = ITEM_TRAN;
            kind_of[j] = KIND_TRAN_H;
            mask_of[j] = ~visit_tran_h[4 * (j - 1) +: 4];
          end else begin
            kind_of[j] = KIND_TRAN_H;
            for (int m = 0; m < 4; m++) mask_of[j][m] = !sig[group_entry((j - 4) / 4, (j - 4) % 4, m)];
          end
        end
        default: begin
          type_of[j] = ITEM_REFINE;
        end
      endcase
      length_of[j] = count4(mask_of[j]);
    end
  end

  // flags and options once this cycle's element is taken
  logic        tran_b_after;
  logic [2:0]  tran_d_after;
  logic [2:0]  tran_g_after;
  logic [11:0] tran_h_after;
  logic [15:0] done_after;
  logic [1:0]  option_read;
  always_comb begin
    tran_b_after = visit_tran_b;
    tran_d_after = visit_tran_d;
    tran_g_after = visit_tran_g;
    tran_h_after = visit_tran_h;
    done_after   = item_done;
    option_read  = (item_length == 3'd2) ? {1'b0, window[63]}
                 : (item_length == 3'd3 && window[63:62] == 2'd3) ? 2'd2 : window[63:62];
    if (element_ready && have_item && !need_option) begin
      done_after[item] = 1'b1;
      case (item_type)
        ITEM_RAW: begin
          if (window[63]) tran_b_after = 1'b1;
          else done_after = '1;
        end
        ITEM_TRAN: begin
          if (in_stage[2]) tran_d_after = visit_tran_d | hits[2:0];
          else if (item == 4'd0) tran_g_after = visit_tran_g | hits[2:0];
          else begin
            for (int i = 0; i < 3; i++) begin
              if (item == 4'(1 + i)) tran_h_after[4 * i +: 4] = visit_tran_h[4 * i +: 4] | hits;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // items left in the visit, in stream order, for the given transition flags
  function automatic logic [15:0] open_items(logic b, logic [2:0] d, logic [2:0] g, logic [11:0] h);
    logic [2:0] families;
    families = '0;
    open_items = '0;
    case (1'b1)
      in_stage[1]: begin
        open_items[0] = parents_open;
      end
      in_stage[2]: begin
        open_items[0] = !b;
        for (int i = 0; i < 3; i++) begin
          families[i] = !d[i] && (i == 2 || plane_at_least[1]);
        end
        open_items[1] = b && (families != 0);
        for (int i = 0; i < 3; i++) begin
          open_items[2 + i] = b && d[i] && active[4 + 4 * i]
                              && !group_full[1 + i];
        end
      end
      in_stage[3]: begin
        for (int i = 0; i < 3; i++) begin
          families[i] = d[i] && !g[i] && active[16 + 16 * i];
        end
        open_items[0] = families != 0;
        for (int i = 0; i < 3; i++) begin
          open_items[1 + i] = g[i] && active[16 + 16 * i]
                              && (h[4 * i +: 4] != 4'hf);
          for (int k = 0; k < 4; k++) begin
            open_items[4 + 4 * i + k] = g[i] && active[16 + 16 * i]
                                        && h[4 * i + k]
                                        && !group_full[4 + 4 * i + k];
          end
        end
      end
      default: begin
        for (int c = 0; c < 4; c++) open_items[c] = chunk_size[c] != 0;
      end
    endcase
  endfunction

  // The items as they stand before this cycle's element, and after it. Only the first reaches
  // the read of the next state word, so that the codeword decode stays off the SRAM pins.
  logic [15:0] item_enable;
  logic [15:0] enable_now;
  always_comb begin
    item_enable = open_items(tran_b_after, tran_d_after, tran_g_after, tran_h_after);
    enable_now  = open_items(visit_tran_b, visit_tran_d, visit_tran_g, visit_tran_h);
  end

  // next element: the first open item, with its option as it will stand
  logic [15:0] next_open;
  logic [15:0] next_first;
  logic [3:0]  next_item;
  logic [1:0]  next_type;
  logic [1:0]  next_kind;
  logic [3:0]  next_mask;
  logic [2:0]  next_length;
  logic        next_known;
  logic [1:0]  next_option;
  assign next_open = item_enable & ~done_after;
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < 16; j++) begin
      next_first[j] = next_open[j] && !seen;
      seen = seen || next_open[j];
    end
    next_item   = '0;
    next_type   = '0;
    next_kind   = '0;
    next_mask   = '0;
    next_length = '0;
    for (int j = 0; j < 16; j++) begin
      if (next_first[j]) begin
        next_item   = next_item | 4'(j);
        next_type   = next_type | type_of[j];
        next_kind   = next_kind | kind_of[j];
        next_mask   = next_mask | mask_of[j];
        next_length = next_length | length_of[j];
      end
    end
    next_known  = 1'b1;
    next_option = '0;
    for (int n = 2; n < 5; n++) begin
      if (next_length == 3'(n)) begin
        next_known  = option_known[gaggle][n];
        next_option = option[gaggle][n][1:0];
      end
    end
    if (element_ready && have_item && need_option && next_length == item_length) begin
      next_known  = 1'b1;
      next_option = option_read;
    end
  end

  // The element is decided a cycle ahead, so that only its codeword decode sits in the bit
  // window loop. A new visit spends its first cycle on this.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_ready <= 1'b0;
      have_item     <= 1'b0;
    end else if (visit_start) begin
      element_ready <= 1'b0;
      have_item     <= 1'b0;
    end else if (!element_ready || element_fire) begin
      element_ready <= 1'b1;
      have_item     <= next_open != 0;
      item          <= next_item;
      item_type     <= next_type;
      item_kind     <= next_kind;
      item_mask     <= next_mask;
      item_length   <= next_length;
      need_option   <= (next_type == ITEM_TYPES || next_type == ITEM_TRAN) && next_length >= 3'd2 && !next_known;
      item_option   <= next_option;
    end else if (element_cut) begin
      have_item     <= 1'b0;
    end
  end
  always_comb begin
    if (item_length <= 3'd1) begin
      word      = {3'b0, window[63]};
      word_bits = 4'd1;
    end else begin
      word      = code_word;
      word_bits = code_bits;
    end
  end

  // word bits spread over the candidates, first candidate in the top bit
  logic [2:0] rank [4];
  assign rank[0] = 3'd0;
  assign rank[1] = {2'b0, item_mask[0]};
  assign rank[2] = {2'b0, item_mask[0]} + {2'b0, item_mask[1]};
  assign rank[3] = {2'b0, item_mask[0]} + {2'b0, item_mask[1]} + {2'b0, item_mask[2]};
  always_comb begin
    logic [2:0] position;
    for (int m = 0; m < 4; m++) begin
      position = item_length - 3'd1 - rank[m];
      hits[m]  = item_mask[m] && word[position[1:0]];
    end
    hit_count  = count4(hits);
    after_code = window << word_bits;
  end

  // newly significant coefficients of a types word and their sign bits, as far as the data reaches
  logic [3:0] type_group;
  logic [3:0] type_set;
  logic [3:0] type_sign;
  always_comb begin
    logic [2:0] seen;
    seen = '0;
    for (int m = 0; m < 4; m++) begin
      type_set[m]  = hits[m] && ({12'b0, word_bits} + {13'b0, seen} < avail);
      type_sign[m] = after_code[6'd63 - {3'b0, seen}];
      if (hits[m]) seen = seen + 3'd1;
    end
    if (in_stage[1]) type_group = 4'd0;
    else if (in_stage[2]) type_group = item - 4'd1;
    else type_group = item;
  end

  // refinement chunk of stage 4
  always_comb begin
    logic [4:0] rank;
    chunk_mask = '0;
    for (int c = 0; c < 4; c++) begin
      if (item == 4'(c)) begin
        for (int p = 0; p < 16; p++) begin
          if (c != 0 || p < 15) begin
            chunk_mask[p] = sig[chunk_entry(c, p)] & active[chunk_entry(c, p)];
          end
        end
      end
    end
    rank = '0;
    chunk_bits = '0;
    for (int p = 0; p < 16; p++) begin
      if (chunk_mask[p]) begin
        chunk_bits[p] = window[63 - rank] && ({11'b0, rank} < avail);
        rank = rank + 5'd1;
      end
    end
  end

  // unary code of the sample coder
  always_comb begin
    leading_zeros = 6'd32;
    found_one     = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (window[32 + i]) begin
        leading_zeros = 6'(31 - i);
        found_one     = 1'b1;
      end
    end
  end

  // bits wanted by this cycle's element
  always_comb begin
    want = '0;
    case (phase)
      PHASE_DC, PHASE_DEPTH: begin
        case (step)
          SAMPLE_ID:        want = {4'b0, sample_id_bits(width)};
          SAMPLE_REFERENCE: want = {3'b0, width};
          SAMPLE_RAW:       want = {3'b0, width};
          SAMPLE_ONE_BIT:   want = 7'd1;
          SAMPLE_LOW:       want = {3'b0, low_bits};
          default:          want = found_one ? 7'(leading_zeros) + 7'd1 : 7'd32;
        endcase
      end
      PHASE_DC_PLANES, PHASE_STAGE_0: begin
        want = {1'b0, blocks};
      end
      PHASE_PASS: begin
        if (visiting && have_item) begin
          if (need_option) begin
            want = {4'b0, option_bits(item_length)};
          end else begin
            case (item_type)
              ITEM_RAW:    want = 7'd1;
              ITEM_TRAN:   want = {3'b0, word_bits};
              ITEM_TYPES:  want = {3'b0, word_bits} + {4'b0, hit_count};
              default:     want = {2'b0, chunk_size[item[1:0]]};
            endcase
          end
        end
      end
      default: want = '0;
    endcase
  end

  // a plane of DC bits waits until the store has set the previous one
  logic dc_free;
  assign dc_free = dc_bits_ready && !dc_bits_valid;

  // planes that carry a DC bit a block
  logic dc_element;
  logic stage_0_element;
  assign dc_element      = dc_plane >= 6'd3 && !dc_plane[5] && dc_plane >= {1'b0, depth_ac};
  assign stage_0_element = plane >= stop_plane && plane >= 5'd3 && {1'b0, plane} < quant;

  // an element is taken whole, or cut at the end of the data where the stream allows it
  logic working;
  always_comb begin
    working = 1'b0;
    case (phase)
      PHASE_DC, PHASE_DEPTH: working = 1'b1;
      PHASE_DC_PLANES: working = dc_free && dc_element;
      PHASE_STAGE_0: working = dc_free && stage_0_element;
      PHASE_PASS: working = visiting && element_ready && have_item;
      default: working = 1'b0;
    endcase
  end

  // No element is longer than 32 bits, so a window with 32 bits to spare takes it at once. With
  // fewer, the element is checked against the bits first and taken in the following cycle, which
  // keeps the length compare out of the bit window loop. Nothing but the element itself moves the
  // state while it waits, so the check still holds then.
  logic plenty;
  logic fits_now;
  logic cut_now;
  logic checked;
  logic checked_fits;
  logic checked_cut;
  assign plenty   = avail >= 16'd32;
  assign fits_now = working && ({9'b0, want} <= avail);
  assign cut_now  = working && !fits_now && !more_coming;
  assign fits     = working && (plenty || (checked && checked_fits));
  assign cut      = working && !plenty && checked && checked_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b0;
    end else begin
      checked      <= working && !plenty && !checked && (fits_now || cut_now);
      checked_fits <= fits_now;
      checked_cut  <= cut_now;
    end
  end

  always_comb begin
    take = '0;
    if (fits) begin
      take = want;
    end else if (cut) begin
      take = avail[6:0];
      // a codeword that does not fit, or a unary run, leaves nothing behind
      if (phase == PHASE_DC || phase == PHASE_DEPTH) take = '0;
      if (phase == PHASE_PASS && (need_option || item_type == ITEM_RAW || item_type == ITEM_TRAN))
        take = '0;
      if (phase == PHASE_PASS && item_type == ITEM_TYPES && !need_option
          && {12'b0, word_bits} > avail) take = '0;
    end
  end

  // State word port. A visit writes its word back by age 4 (cycles since its read or last
  // write-back). The next block's word is read in the cycle of the visit's last element when that
  // element closes the visit, so that the next visit starts as this one ends; otherwise it is read
  // in the end cycle, and the last write-back follows in the next cycle, when the visit registers
  // still hold the old block.
  logic want_fetch;
  logic flush_read;
  logic need_final;
  logic end_write;
  logic checkpoint;
  logic fetch_issue;
  logic fetch_ahead;
  logic waiting;
  logic wait_write;
  logic final_format;
  assign want_fetch = (phase == PHASE_PASS) && fetch_state == 2'd0 && fetch_block < blocks && !truncated;
  assign flush_read = (phase == PHASE_FLUSH) && flush_state == 2'd1;

  // stage 4 changes the word at the end of the plane whenever the fold moves a bit
  always_comb begin
    if (final_done) begin
      need_final = 1'b0;
    end else if (stage == 3'd4) begin
      need_final = dirty || had_fresh || stored_fresh || pend != 0 || (!merge_now && fresh != 0);
    end else begin
      need_final = dirty;
    end
  end

  // A stage-4 visit whose plane bits wait for the update engine writes its folded word at once
  // and then holds nothing, so the engine gets the port to itself until the visit ends.
  assign waiting    = visiting && element_ready && !have_item && stage == 3'd4 && merge_now && update_valid;
  assign wait_write = waiting && need_final && ctx_grant;

  assign visit_start = (phase == PHASE_PASS) && (!visiting || visit_end) && fetch_state == 2'd1 && !truncated;
  assign element_fire = (phase == PHASE_PASS) && fits;
  assign element_cut  = (phase == PHASE_PASS) && cut;
  assign visit_end = (phase == PHASE_PASS) && visiting && element_ready && !have_item && ctx_grant
                     && !(stage == 3'd4 && merge_now && update_valid);
  assign end_write   = visit_end && need_final && (age >= 3'd4 || !want_fetch);
  assign checkpoint  = visiting && !visit_end && !waiting && ctx_grant
                       && (age >= 3'd4 || (age == 3'd3 && !fetch_ahead));

  // The visit ends in the next cycle when it has no item left once the element now decoded is
  // taken, or, in the cycle that describes its first element, has no item at all. A transition
  // word may open items, so it is never taken for the last.
  logic [15:0] item_bit;
  logic        last_element;
  assign item_bit = 16'd1 << item;
  always_comb begin
    if (!element_ready) begin
      last_element = (enable_now & ~item_done) == 0;
    end else if (!have_item || need_option) begin
      last_element = 1'b0;
    end else if (item_type == ITEM_RAW) begin
      last_element = !window[63];
    end else if (item_type == ITEM_TRAN) begin
      last_element = 1'b0;
    end else begin
      last_element = (enable_now & ~item_done & ~item_bit) == 0;
    end
  end
  assign fetch_ahead = (visiting && last_element && age <= 3'd3 && !(stage == 3'd4 && merge_now && update_valid))
                       || (waiting && update_ready);
  assign fetch_issue = want_fetch && ctx_grant && !retire && !end_write && !wait_write && !checkpoint
                       && (!visiting || visit_end || fetch_ahead);

  // no sample read-modify-write may start the cycle before a checkpoint, whose write half would
  // otherwise hold the port
  assign ctx_reserve = visiting && age == 3'd3 && !waiting;

  always_comb begin
    ctx_read     = 1'b0;
    ctx_write    = 1'b0;
    ctx_block    = '0;
    final_format = 1'b0;
    if (retire || end_write || wait_write) begin
      ctx_write    = 1'b1;
      ctx_block    = block;
      final_format = 1'b1;
    end else if (checkpoint) begin
      ctx_write = 1'b1;
      ctx_block = block;
    end else if (fetch_issue) begin
      ctx_read  = 1'b1;
      ctx_block = fetch_block[4:0];
    end else if (flush_read) begin
      ctx_read  = 1'b1;
      ctx_block = flush_block[4:0];
    end
  end

  // the last write-back of stage 4 folds the new coefficients into the significance and keeps
  // the plane bits when they are not sent now
  always_comb begin
    if (stage == 3'd4 && final_format) begin
      ctx_write_data = {merge_now ? 63'b0 : fresh[63:1], visit_tran_d[2], sign[63:1], visit_tran_d[1],
                        63'b0, visit_tran_d[0], sig[63:1] | fresh[63:1], visit_tran_b};
    end else begin
      ctx_write_data = {pend[63:1], visit_tran_d[2], sign[63:1], visit_tran_d[1],
                        fresh[63:1], visit_tran_d[0], sig[63:1], visit_tran_b};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
    end else begin
      retire <= visit_end && need_final && !end_write;
    end
    if (visit_start) begin
      age <= 3'd2;
    end else if (checkpoint || wait_write) begin
      age <= 3'd1;
    end else if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  // next block of the pass
  logic [5:0] next_needed;
  always_comb begin
    next_needed = 6'd32;
    for (int j = 31; j >= 0; j--) begin
      if (visit_needed[j] && 6'(j) > fetch_block) next_needed = 6'(j);
    end
  end

  logic [5:0] first_needed;
  logic [31:0] pass_needed;
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      pass_needed[j] = 6'(j) < blocks && block_depth[j] > plane
                       && (stage != 3'd3 || tran_b[j]);
    end
    first_needed = 6'd32;
    for (int j = 31; j >= 0; j--) begin
      if (pass_needed[j]) first_needed = 6'(j);
    end
  end

  // G and H flags follow from the significance before the plane, since a flag set in an
  // earlier plane always made one of its coefficients significant in the same visit
  function automatic logic [2:0] grand_flags(logic [63:0] significant);
    for (int i = 0; i < 3; i++) grand_flags[i] = |significant[16 + 16 * i +: 16];
  endfunction

  function automatic logic [11:0] group_flags(logic [63:0] significant);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 4; k++) begin
        group_flags[4 * i + k] = significant[group_entry(i, k, 0)] | significant[group_entry(i, k, 1)]
                                 | significant[group_entry(i, k, 2)] | significant[group_entry(i, k, 3)];
      end
    end
  endfunction

  assign reading_done = done;

  // The mapping bounds follow the sample width a cycle late. The width changes at least two
  // cycles before the first sample it applies to is mapped.
  logic [15:0]        map_mask;
  logic [15:0]        map_top;
  logic signed [15:0] map_low;
  logic signed [15:0] map_high;
  logic               map_plain;
  always_ff @(posedge clk) begin
    map_mask  <= (16'd1 << width) - 16'd1;
    map_top   <= 16'd1 << (width - 4'd1);
    map_low   <= coding_dc ? -(16'sd1 <<< (width - 4'd1)) : 16'sd0;
    map_high  <= coding_dc ? (16'sd1 <<< (width - 4'd1)) - 16'sd1 : $signed((16'd1 << width) - 16'd1);
    map_plain <= width == 4'd1;
  end

  // DC value written the cycle after its mapping: bits 21:3 of the value at its depth, whose
  // sign always lies in the quantized part
  assign dc_value = (depth_dc > 5'd3) ? 19'((32'(previous) << quant) >> 3) : '0;
  assign clear_start  = start && phase == PHASE_IDLE;

  // DC bits of one plane, one a block, as far as the data reaches
  logic [31:0] dc_plane_bits;
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      dc_plane_bits[j] = 6'(j) < blocks && 7'(j) < take && window[63 - j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      step           <= SAMPLE_ID;
      done           <= 1'b0;
      dc_write       <= 1'b0;
      dc_bits_valid  <= 1'b0;
      update_valid   <= 1'b0;
      visiting       <= 1'b0;
      fetch_state    <= '0;
      symbol_valid   <= 1'b0;
      truncated      <= 1'b0;
      store_used     <= 1'b0;
    end else begin
      done          <= 1'b0;
      dc_write      <= 1'b0;
      dc_bits_valid <= 1'b0;

      // write-back and update handshakes
      if (update_valid && update_ready) update_valid <= 1'b0;

      // finished samples of the sample coder, mapped one cycle later
      symbol_valid <= 1'b0;
      if (symbol_valid) begin
        logic signed [15:0] value;
        if (symbol_index == 5'd0 || map_plain) value = $signed(symbol_value);
        else value = unmap(symbol_value, previous, map_low, map_high);
        value = value & map_mask;
        if (coding_dc && (value & map_top) != 0) value = value | ~map_mask;
        previous <= value;
        if (coding_dc) begin
          dc_write <= 1'b1;
          dc_block <= symbol_index;
        end else begin
          block_depth[symbol_index] <= value[4:0];
        end
      end

      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            logic [5:0] q;
            logic [5:0] half;
            blocks        <= num_blocks;
            depth_dc      <= bitdepth_dc;
            depth_ac      <= bitdepth_ac;
            stop_after_dc <= dc_stop;
            stop_plane    <= bitplane_stop;
            stop_stage    <= stage_stop;
            truncated     <= 1'b0;
            store_used    <= 1'b0;
            last_stage    <= 3'd4;
            half = {1'b0, bitdepth_ac[4:1]} + 6'd1;
            if (bitdepth_dc <= 5'd3) q = 6'd0;
            else if ({1'b0, bitdepth_dc} <= half + 6'd1) q = {1'b0, bitdepth_dc} - 6'd3;
            else if ({1'b0, bitdepth_dc} > half + 6'd10) q = {1'b0, bitdepth_dc} - 6'd10;
            else q = half;
            if (q < 6'd3) q = 6'd3;
            quant    <= q;
            dc_width <= ({1'b0, bitdepth_dc} > q + 6'd1) ? 4'({1'b0, bitdepth_dc} - q) : 4'd1;
            ac_width <= (bitdepth_ac >= 5'd16) ? 4'd5 : (bitdepth_ac >= 5'd8) ? 4'd4
                      : (bitdepth_ac >= 5'd4) ? 4'd3 : (bitdepth_ac >= 5'd2) ? 4'd2
                      : (bitdepth_ac == 5'd1) ? 4'd1 : 4'd0;
            tran_b <= '0;
            for (int j = 0; j < 32; j++) begin
              block_depth[j] <= '0;
            end
            coding_dc    <= 1'b1;
            width        <= ({1'b0, bitdepth_dc} > q + 6'd1) ? 4'({1'b0, bitdepth_dc} - q) : 4'd1;
            index        <= '0;
            gaggle_start <= '0;
            gaggle_stop  <= (num_blocks > 6'd16) ? 6'd16 : num_blocks;
            step         <= ({1'b0, bitdepth_dc} > q + 6'd1) ? SAMPLE_ID : SAMPLE_ONE_BIT;
            phase        <= PHASE_CLEAR;
          end
        end

        // the store is zeroed first, so that no state or sample of the previous segment survives
        PHASE_CLEAR: begin
          if (!clearing) phase <= PHASE_DC;
        end

        PHASE_DC, PHASE_DEPTH: begin
          if (cut) begin
            truncated <= 1'b1;
            phase     <= PHASE_FLUSH;
            flush_state <= 2'd0;
            flush_block <= '0;
          end else if (fits) begin
            case (step)
              SAMPLE_ONE_BIT: begin
                symbol_valid <= 1'b1;
                symbol_index <= index[4:0];
                symbol_value <= {15'b0, window[63]};
                index        <= index + 6'd1;
              end
              SAMPLE_ID: begin
                logic [3:0] identifier;
                identifier = 4'(window[63:60] >> (3'd4 - sample_id_bits(width)));
                uncoded  <= identifier == 4'((5'd1 << sample_id_bits(width)) - 5'd1);
                low_bits <= identifier;
                index    <= gaggle_start;
                if (identifier == 4'((5'd1 << sample_id_bits(width)) - 5'd1)) step <= SAMPLE_RAW;
                else if (gaggle_start == 6'd0) step <= SAMPLE_REFERENCE;
                else step <= SAMPLE_UNARY;
                run <= '0;
              end
              SAMPLE_REFERENCE, SAMPLE_RAW: begin
                symbol_valid <= 1'b1;
                symbol_index <= index[4:0];
                symbol_value <= 16'(window[63:54] >> (4'd10 - width));
                index        <= index + 6'd1;
                if (step == SAMPLE_REFERENCE) step <= SAMPLE_UNARY;
              end
              SAMPLE_UNARY: begin
                if (found_one) begin
                  // The high parts of a gaggle wait in the state word buffer, which is idle here.
                  // Each slot is written under its own compare, because Yosys turned the variable
                  // part-select write into one that never took effect.
                  for (int g = 0; g < 16; g++) begin
                    if (index[3:0] == 4'(g)) fetched[10 * g +: 10] <= run + 10'(leading_zeros);
                  end
                  run   <= '0;
                  index <= index + 6'd1;
                  if (index + 6'd1 == gaggle_stop) begin
                    step  <= SAMPLE_LOW;
                    index <= (gaggle_start == 6'd0) ? 6'd1 : gaggle_start;
                  end
                end else begin
                  run <= run + 10'd32;
                end
              end
              default: begin
                symbol_valid <= 1'b1;
                symbol_index <= index[4:0];
                symbol_value <= (16'(fetched[10 * index[3:0] +: 10]) << low_bits)
                                | (low_bits == 0 ? 16'd0 : 16'(window[63:49] >> (5'd15 - {1'b0, low_bits})));
                index        <= index + 6'd1;
              end
            endcase
          end

          // gaggle and phase ends
          if (!cut && fits) begin
            logic last_of_gaggle;
            last_of_gaggle = 1'b0;
            case (step)
              SAMPLE_ONE_BIT: last_of_gaggle = index + 6'd1 == blocks;
              SAMPLE_RAW, SAMPLE_LOW: last_of_gaggle = index + 6'd1 == gaggle_stop;
              SAMPLE_UNARY: last_of_gaggle = 1'b0;
              SAMPLE_REFERENCE: last_of_gaggle = gaggle_stop == 6'd1;
              default: last_of_gaggle = 1'b0;
            endcase
            // a one-block gaggle zero has no unary part
            if (step == SAMPLE_REFERENCE && gaggle_stop == 6'd1) last_of_gaggle = 1'b1;
            if (last_of_gaggle) begin
              if (step == SAMPLE_ONE_BIT || gaggle_stop == blocks) begin
                if (phase == PHASE_DC) begin
                  dc_plane <= quant - 6'd1;
                  phase    <= PHASE_DC_PLANES;
                end else begin
                  store_used <= 1'b1;
                  plane      <= depth_ac - 5'd1;
                  top_plane  <= depth_ac - 5'd1;
                  phase      <= PHASE_STAGE_0;
                end
              end else begin
                gaggle_start <= gaggle_stop;
                gaggle_stop  <= (blocks > gaggle_stop + 6'd16) ? gaggle_stop + 6'd16 : blocks;
                step         <= SAMPLE_ID;
              end
            end
          end
        end

        PHASE_DC_PLANES: begin
          logic [5:0] floor_plane;
          floor_plane = ({1'b0, depth_ac} > 6'd3) ? {1'b0, depth_ac} : 6'd3;
          if (dc_plane < floor_plane || dc_plane[5]) begin
            if (stop_after_dc || depth_ac == 5'd0) begin
              phase       <= PHASE_FLUSH;
              flush_state <= 2'd0;
              flush_block <= '0;
            end else begin
              coding_dc    <= 1'b0;
              width        <= ac_width;
              index        <= '0;
              gaggle_start <= '0;
              gaggle_stop  <= (blocks > 6'd16) ? 6'd16 : blocks;
              step         <= (ac_width == 4'd1) ? SAMPLE_ONE_BIT : SAMPLE_ID;
              phase        <= PHASE_DEPTH;
            end
          end else if (fits || cut) begin
            if (dc_plane >= 6'd3 && dc_plane <= 6'd21) begin
              dc_bits_valid <= 1'b1;
              dc_bits       <= dc_plane_bits;
              dc_plane_out  <= dc_plane[4:0];
            end
            dc_plane <= dc_plane - 6'd1;
            if (cut) begin
              truncated   <= 1'b1;
              phase       <= PHASE_FLUSH;
              flush_state <= 2'd0;
              flush_block <= '0;
            end
          end
        end

        PHASE_STAGE_0: begin
          if (plane < stop_plane) begin
            phase       <= PHASE_FLUSH;
            flush_state <= 2'd0;
            flush_block <= '0;
          end else if (!(plane >= 5'd3 && {1'b0, plane} < quant) || fits || cut) begin
            if (plane >= 5'd3 && {1'b0, plane} < quant && plane <= 5'd21) begin
              dc_bits_valid <= 1'b1;
              dc_bits       <= dc_plane_bits;
              dc_plane_out  <= plane;
            end
            for (int g = 0; g < 2; g++) begin
              for (int n = 0; n < 5; n++) begin
                option_known[g][n] <= 1'b0;
              end
            end
            last_stage <= (plane == stop_plane) ? {1'b0, stop_stage} + 3'd1 : 3'd4;
            // a block sends its plane bits to the samples every second plane, odd and even
            // blocks taking turns so that the updates of a pass are spread, and always on the last plane
            merge_parity <= plane[0] != top_plane[0];
            merge_last   <= plane == stop_plane || plane == 5'd0;
            split_block <= '0;
            if (cut && plane >= 5'd3 && {1'b0, plane} < quant) begin
              truncated   <= 1'b1;
              phase       <= PHASE_FLUSH;
              flush_state <= 2'd0;
              flush_block <= '0;
            end else begin
              stage    <= 3'd1;
              in_stage <= 3'b001;
              phase <= PHASE_PASS_END;
            end
          end
        end

        // start of a pass, once the last write-back of the previous one is done
        PHASE_PASS_END: begin
          if (!visiting && !update_valid && !retire) begin
            if (truncated) begin
              phase       <= PHASE_FLUSH;
              flush_state <= 2'd0;
              flush_block <= '0;
            end else if ((stage <= 3'd3 && stage <= last_stage) || (stage == 3'd4 && last_stage == 3'd4)) begin
              visit_needed <= pass_needed;
              fetch_block  <= first_needed;
              fetch_state  <= 2'd0;
              phase        <= PHASE_PASS;
            end else if (last_stage != 3'd4 || plane == 5'd0) begin
              phase       <= PHASE_FLUSH;
              flush_state <= 2'd0;
              flush_block <= '0;
            end else begin
              plane <= plane - 5'd1;
              phase <= PHASE_STAGE_0;
            end
          end
        end

        PHASE_PASS: begin
          // read of the next visit's state word; a word read ahead of an element that was not
          // taken, or that did not close the visit, is dropped and read again
          if (fetch_issue) begin
            fetch_state   <= 2'd1;
            fetched_block <= fetch_block[4:0];
          end else if (fetch_state == 2'd1 && !visit_start) begin
            fetch_state <= 2'd0;
          end

          // a checkpoint is a read of the word through the bypass as well, so the changes
          // counted from here are those of later elements
          if (checkpoint) begin
            dirty        <= 1'b0;
            stored_fresh <= stored_fresh || fresh != 0;
          end
          if (wait_write) final_done <= 1'b1;

          if (fits || cut) begin
            if (cut) begin
              truncated <= 1'b1;
              item_done <= '1;
            end
            if (fits) begin
              item_done    <= done_after;
              visit_tran_b <= tran_b_after;
              visit_tran_d <= tran_d_after;
              visit_tran_g <= tran_g_after;
              visit_tran_h <= tran_h_after;
            end
            if (need_option) begin
              if (fits) option_known[gaggle][item_length] <= 1'b1;
              option[gaggle][item_length] <= {1'b0, option_read};
            end else begin
              case (item_type)
                ITEM_RAW: begin
                  if (fits && window[63]) begin
                    tran_b[block] <= 1'b1;
                    dirty         <= 1'b1;
                  end
                end
                ITEM_TRAN: begin
                  if (fits && in_stage[2] && hits[2:0] != 0) dirty <= 1'b1;
                end
                ITEM_TYPES: begin
                  for (int e = 1; e < 64; e++) begin
                    if (type_group == 4'(entry_group(e)) && type_set[entry_member(e)]) begin
                      fresh[e] <= 1'b1;
                      sign[e]  <= type_sign[entry_member(e)];
                    end
                  end
                  if (type_set != 0) dirty <= 1'b1;
                end
                default: begin
                  for (int c = 0; c < 4; c++) begin
                    if (item == 4'(c)) begin
                      for (int p = 0; p < 16; p++) begin
                        if ((c != 0 || p < 15) && chunk_bits[p]) fresh[chunk_entry(c, p)] <= 1'b1;
                      end
                    end
                  end
                end
              endcase
            end
          end

          // end of a visit: stage 4 sends the plane bits, the state word goes back,
          // and the next visit starts in the same cycle when its state word is in
          if (visit_end) begin
            if (stage == 3'd4) begin
              split_block <= {1'b0, block} + 6'd1;
              if (merge_now) begin
                update_valid <= 1'b1;
                update_block <= block;
                update_plane <= plane;
                update_bits  <= fresh;
                update_above <= pend;
                update_sign  <= sign;
              end
            end
            visiting <= 1'b0;
            if (truncated) phase <= PHASE_PASS_END;
          end

          // next visit, straight from the store in the cycle its word arrives
          if (visit_start) begin
            visiting    <= 1'b1;
            block       <= fetched_block;
            sig         <= {ctx_read_data[63:1], 1'b0};
            fresh       <= {ctx_read_data[127:65], 1'b0};
            had_fresh   <= ctx_read_data[127:65] != 0;
            sign        <= {ctx_read_data[191:129], 1'b0};
            pend        <= {ctx_read_data[255:193], 1'b0};
            visit_tran_b <= ctx_read_data[0];
            visit_tran_d <= {ctx_read_data[192], ctx_read_data[128], ctx_read_data[64]};
            visit_tran_g <= grand_flags(ctx_read_data[63:0]);
            parents_open <= |(active[3:1] & ~ctx_read_data[3:1]);
            group_full   <= full_groups(ctx_read_data[63:0]);
            for (int c = 0; c < 4; c++) chunk_size[c] <= refine_count(ctx_read_data[63:0], active, c);
            visit_tran_h <= group_flags(ctx_read_data[63:0]);
            dirty       <= 1'b0;
            stored_fresh <= 1'b0;
            final_done   <= 1'b0;
            item_done   <= '0;
            fetch_state <= 2'd0;
            fetch_block <= next_needed;
          end else if (!visiting && fetch_state == 2'd0 && fetch_block >= blocks) begin
            stage    <= stage + 3'd1;
            in_stage <= in_stage << 1;
            phase <= PHASE_PASS_END;
          end
        end

        PHASE_FLUSH: begin
          // every block gets its DC value and, after a cut, the bits of the unfinished plane
          if (flush_state == 2'd0) begin
            if (flush_block >= blocks || !((truncated || last_stage != 3'd4) && store_used)) begin
              phase <= PHASE_FLUSH_END;
            end else if (!update_valid) begin
              flush_state <= 2'd1;
            end
          end else if (flush_state == 2'd1) begin
            if (ctx_grant) flush_state <= 2'd2;
          end else if (flush_state == 2'd2) begin
            fetched     <= ctx_read_data;
            flush_state <= 2'd3;
          end else if (!update_valid) begin
            update_valid    <= 1'b1;
            update_block    <= flush_block[4:0];
            update_plane    <= plane;
            // a block past stage 4 of the last plane holds that plane in its pending bits
            if (flush_block < split_block) begin
              update_bits  <= {fetched[255:193], 1'b0};
              update_above <= '0;
            end else begin
              update_bits  <= {fetched[127:65], 1'b0};
              update_above <= {fetched[255:193], 1'b0};
            end
            update_sign     <= {fetched[191:129], 1'b0};
            flush_block     <= flush_block + 6'd1;
            flush_state     <= 2'd0;
          end
        end

        PHASE_FLUSH_END: begin
          if (!update_valid && update_idle && !dc_bits_valid) begin
            phase <= PHASE_DONE;
          end
        end

        default: begin
          done  <= 1'b1;
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

endmodule
