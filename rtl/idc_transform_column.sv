// Column lifting of one column: the new even row e(n), then the odd row x(2n-3) a stage later
module idc_transform_column (
  input  logic               clk,
  input  logic               first,
  input  logic               top,
  input  logic               flush_near,
  input  logic               flush_far,
  input  logic signed [18:0] low,
  input  logic signed [18:0] high,
  input  logic signed [18:0] high_previous,
  input  logic signed [18:0] high_odd,
  input  logic signed [18:0] even_3,
  input  logic signed [18:0] even_2,
  input  logic signed [18:0] even_1,
  output logic signed [18:0] even_new,
  output logic signed [18:0] odd
);

  // stage 1: edge substitutions, update sum and the 9/16 taps
  logic signed [18:0] near_high;
  logic signed [18:0] upper_even;
  logic signed [18:0] lower_even;
  logic signed [20:0] update_sum;
  logic signed [23:0] tap_sum;
  logic signed [19:0] tap_outer;
  logic signed [18:0] low_1;
  logic signed [18:0] high_odd_1;
  logic signed [18:0] mirror_1;
  logic               flush_1;

  assign near_high  = first ? high : high_previous;
  // e(n-3) for x(2n-3), with e(-1) = e(1) at the top. In a level of one row pair the top pass
  // A(2) is also the far flush, and e(-1) = e(1) = e(N) = e(N-1) is e(0) there.
  assign upper_even = top ? (flush_far ? even_2 : even_1) : even_3;
  assign lower_even = flush_far ? even_2 : even_1;

  always_ff @(posedge clk) begin
    update_sum   <= 21'sd2 - near_high - high;
    tap_sum      <= (24'(even_2) <<< 3) + 24'(even_2) + (24'(lower_even) <<< 3) + 24'(lower_even);
    tap_outer    <= 20'sd8 - upper_even;
    low_1        <= low;
    high_odd_1   <= high_odd;
    mirror_1     <= flush_near ? lower_even : upper_even;
    flush_1      <= flush_near || flush_far;
  end

  // stage 2: even row and the predict sum without the newest even
  logic signed [19:0] even_wide;
  logic signed [24:0] predict_sum;
  logic signed [18:0] high_odd_2;
  logic signed [18:0] mirror_2;
  logic               flush_2;

  assign even_wide = 20'(low_1) + 20'(update_sum >>> 2);

  always_ff @(posedge clk) begin
    even_new    <= even_wide[18:0];
    predict_sum <= 25'(tap_sum) + 25'(tap_outer);
    high_odd_2  <= high_odd_1;
    mirror_2    <= mirror_1;
    flush_2     <= flush_1;
  end

  // stage 3: odd row, with the bottom mirrors in place of e(n)
  logic signed [18:0] far_even;
  logic signed [25:0] odd_sum;

  assign far_even = flush_2 ? mirror_2 : even_new;
  assign odd_sum  = (26'(high_odd_2) <<< 4) + 26'(predict_sum) - 26'(far_even);

  always_ff @(posedge clk) begin
    odd <= odd_sum[22:4];
  end

endmodule
