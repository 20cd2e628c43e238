// Temperature powers and the per-pixel offset, gain and corrected pixel.
`default_nettype none

module nuc_drift #(
  parameter int TAG_WIDTH = 8
) (
  input  wire                  clock,
  input  wire                  reset_n,

  input  wire [15:0]           staged_tau,
  input  wire                  load_tau,
  input  wire                  load_reset,
  output logic                 powers_ready,

  input  wire                  in_valid,
  input  wire [TAG_WIDTH-1:0]  in_tag,
  input  wire [13:0]           in_raw,
  input  wire [15:0]           in_a1,
  input  wire [15:0]           in_a2,
  input  wire [15:0]           in_a3,
  input  wire [15:0]           in_g1,
  input  wire [15:0]           in_offset,
  input  wire [15:0]           in_gain,
  input  wire                  in_coef_filler,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [13:0]          out_corrected,
  output logic [20:0]          out_difference,
  output logic [15:0]          out_offset,
  output logic [15:0]          out_gain
);

  // MULTIPLIERS
  // Each product is a set of radix-4 Booth rows reduced to a carry-save pair
  // in one stage and added in the next, all modulo 2^37. Each row's sign
  // extension is the usual prefix pattern (~s s s on the first row, 1 ~s on
  // the others, ones above the last), and the bit that completes a negated
  // row sits in the free low bits of the next row, so nine rows suffice.
  localparam int WIDTH = 37;

  typedef logic [WIDTH-1:0]      word_t;
  typedef logic [8:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;

  // {sum, carry}
  function automatic pair_t compress(input word_t first, input word_t second, input word_t third);
    compress[1] = first ^ second ^ third;
    compress[0] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // nine rows in four levels
  function automatic pair_t reduce(input rows_t rows);
    logic [5:0][WIDTH-1:0] level_1;
    logic [3:0][WIDTH-1:0] level_2;
    logic [2:0][WIDTH-1:0] level_3;
    level_1[1:0] = compress(rows[0], rows[1], rows[2]);
    level_1[3:2] = compress(rows[3], rows[4], rows[5]);
    level_1[5:4] = compress(rows[6], rows[7], rows[8]);
    level_2[1:0] = compress(level_1[0], level_1[1], level_1[2]);
    level_2[3:2] = compress(level_1[3], level_1[4], level_1[5]);
    level_3[1:0] = compress(level_2[0], level_2[1], level_2[2]);
    level_3[2]   = level_2[3];
    reduce = compress(level_3[0], level_3[1], level_3[2]);
  endfunction

  // {negative, double, single} of bits 2i+1, 2i, 2i-1
  function automatic logic [2:0] booth_digit(input logic [2:0] triple);
    booth_digit[2] = triple[2] && !(triple[1] && triple[0]);
    booth_digit[1] = (triple[2] && !triple[1] && !triple[0]) || (!triple[2] && triple[1] && triple[0]);
    booth_digit[0] = triple[1] ^ triple[0];
  endfunction

  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] value);
    logic [16:0] recoded;
    recoded = {value, 1'b0};
    for (int index = 0; index < 8; index++)
      booth_digits[index] = booth_digit(recoded[2*index +: 3]);
  endfunction

  // Rows 0 to 7 and bit 14 of row 8 sum to multiplicand x the number whose
  // Booth digits are given, negated when negate is set. Row 8 also carries
  // extra, whose bit 14 must be clear.
  function automatic rows_t booth_16(input logic [15:0] multiplicand, input logic [7:0][2:0] digits,
                                     input logic negate, input word_t extra);
    logic [2:0]  digit;
    logic        negative;
    logic        carried;
    logic [16:0] magnitude;
    logic [16:0] partial;
    word_t       row;
    carried  = 1'b0;
    booth_16 = '0;
    for (int index = 0; index < 8; index++) begin
      digit     = digits[index];
      negative  = (digit[2] ^ negate) && (digit[1] || digit[0]);
      magnitude = digit[0] ? {multiplicand[15], multiplicand} : digit[1] ? {multiplicand, 1'b0} : 17'd0;
      partial   = negative ? ~magnitude : magnitude;
      if (index == 0)
        row = word_t'({~partial[16], partial[16], partial});
      else if (index == 7)
        row = {{(WIDTH-17){1'b1}}, ~partial[16], partial[15:0]};
      else
        row = word_t'({1'b1, ~partial[16], partial[15:0]});
      booth_16[index] = row << (2 * index);
      if (index > 0)
        booth_16[index][2*index-2] = carried;
      carried = negative;
    end
    booth_16[8] = extra | (word_t'(carried) << 14);
  endfunction

  // Rows 0 to 8 sum to the signed multiplicand x the unsigned multiplier.
  // Digit 8 is never negative, so nothing completes it.
  function automatic rows_t booth_21(input logic [20:0] multiplicand, input logic [15:0] multiplier);
    logic [18:0] recoded;
    logic [2:0]  digit;
    logic        negative;
    logic        carried;
    logic [21:0] magnitude;
    logic [21:0] partial;
    word_t       row;
    recoded  = {2'b00, multiplier, 1'b0};
    carried  = 1'b0;
    booth_21 = '0;
    for (int index = 0; index < 9; index++) begin
      digit     = booth_digit(recoded[2*index +: 3]);
      negative  = digit[2] && (digit[1] || digit[0]);
      magnitude = digit[0] ? {multiplicand[20], multiplicand} : digit[1] ? {multiplicand, 1'b0} : 22'd0;
      partial   = negative ? ~magnitude : magnitude;
      if (index == 0)
        row = word_t'({~partial[21], partial[21], partial});
      else
        row = word_t'({1'b1, ~partial[21], partial[20:0]});
      booth_21[index] = row << (2 * index);
      if (index > 0)
        booth_21[index][2*index-2] = carried;
      carried = negative;
    end
  endfunction

  // POWERS ENGINE
  // One multiplier computes tau x tau and then tau2 x tau, three steps each.
  logic        [15:0] power_tau;
  logic        [15:0] power_square;
  logic        [15:0] power_cube;
  logic               power_valid;
  logic        [2:0]  power_step;
  logic        [15:0] power_factor;
  logic [1:0][31:0]   power_pair;
  logic        [31:0] power_product;
  logic signed [16:0] power_rounded;
  logic        [15:0] power_saturated;
  pair_t              power_reduced;

  assign power_factor  = (power_step >= 3'd4) ? power_square : power_tau;
  assign power_reduced = reduce(booth_16(power_factor, booth_digits(power_tau), 1'b0, '0));

  always_ff @(posedge clock) begin
    power_pair[1] <= power_reduced[1][31:0];
    power_pair[0] <= power_reduced[0][31:0];
    power_product <= power_pair[1] + power_pair[0];
  end

  // rnd(x, 15) is bits 31:15 plus bit 14
  assign power_rounded = power_product[31:15] + 17'(power_product[14]);

  always_comb begin
    if (power_rounded > 17'sd32767)
      power_saturated = 16'h7fff;
    else if (power_rounded < -17'sd32768)
      power_saturated = 16'h8000;
    else
      power_saturated = power_rounded[15:0];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      power_tau   <= '0;
      power_valid <= 1'b0;
      power_step  <= '0;
    end else if (power_step == 3'd0) begin
      if (!power_valid || staged_tau != power_tau) begin
        power_tau   <= staged_tau;
        power_valid <= 1'b0;
        power_step  <= 3'd1;
      end
    end else begin
      power_step <= (power_step == 3'd6) ? 3'd0 : power_step + 3'd1;
      if (power_step == 3'd6)
        power_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (power_step == 3'd3)
      power_square <= power_saturated;
    if (power_step == 3'd6)
      power_cube <= power_saturated;
  end

  assign powers_ready = power_valid && staged_tau == power_tau;

  // SET IN FORCE
  // tau, tau2 and tau3 are kept as their Booth digits, which drive the row
  // selects straight from flops.
  logic [7:0][2:0] tau_digits;
  logic [7:0][2:0] square_digits;
  logic [7:0][2:0] cube_digits;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tau_digits    <= '0;
      square_digits <= '0;
      cube_digits   <= '0;
    end else if (load_tau) begin
      tau_digits    <= load_reset ? '0 : booth_digits(power_tau);
      square_digits <= load_reset ? '0 : booth_digits(power_square);
      cube_digits   <= load_reset ? '0 : booth_digits(power_cube);
    end
  end

  // VALID AND TAG
  logic [6:3]           valid_stage;
  logic [TAG_WIDTH-1:0] tag_stage [3:6];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_stage <= '0;
      for (int stage = 3; stage <= 6; stage++)
        tag_stage[stage] <= '0;
    end else begin
      valid_stage <= {valid_stage[5:3], in_valid};
      tag_stage[3] <= in_tag;
      for (int stage = 4; stage <= 6; stage++)
        tag_stage[stage] <= tag_stage[stage-1];
    end
  end

  // CYCLE 2: PRODUCT ROWS
  // The a-products come out negated, so that with the rows of r and o the
  // three pairs sum to (8 r - o) 2^15 - a1 tau - a2 tau2 - a3 tau3 + 2^14 - 1,
  // whose bits 35:15 are d. The g1 pairs sum to g 2^15 + g1 tau. Filler,
  // with off = 0 and G unity, gives d = 8 r and c = r, which replace the
  // results at the output rather than fan out into the rows.
  rows_t a1_rows;
  rows_t a2_rows;
  rows_t a3_rows;
  rows_t g1_rows;
  pair_t a1_reduced;
  pair_t a2_reduced;
  pair_t a3_reduced;
  pair_t g1_reduced;

  always_comb begin
    a1_rows = booth_16(in_a1, tau_digits, 1'b1, word_t'({in_raw, 18'h0bfff}));
    a2_rows = booth_16(in_a2, square_digits, 1'b1, word_t'({{(WIDTH-31){~in_offset[15]}}, ~in_offset, 15'd0}));
    a3_rows = booth_16(in_a3, cube_digits, 1'b1, '0);
    g1_rows = booth_16(in_g1, tau_digits, 1'b0, word_t'({in_gain, 15'd0}));
  end

  assign a1_reduced = reduce(a1_rows);
  assign a2_reduced = reduce(a2_rows);
  assign a3_reduced = reduce(a3_rows);
  assign g1_reduced = reduce(g1_rows);

  logic [1:0][35:0] a1_pair;
  logic [1:0][35:0] a2_pair;
  logic [1:0][35:0] a3_pair;
  logic [1:0][32:0] g1_pair;
  logic      [13:0] raw_3;
  logic             filler_3;
  logic      [15:0] offset_3;
  logic      [15:0] gain_3;

  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      a1_pair[half] <= a1_reduced[half][35:0];
      a2_pair[half] <= a2_reduced[half][35:0];
      a3_pair[half] <= a3_reduced[half][35:0];
      g1_pair[half] <= g1_reduced[half][32:0];
    end
    raw_3    <= in_raw;
    filler_3 <= in_coef_filler;
    offset_3 <= in_coef_filler ? 16'd0 : in_offset;
    gain_3   <= in_coef_filler ? 16'd16384 : in_gain;
  end

  // CYCLE 3: DIFFERENCE AND GAIN
  logic [3:0][WIDTH-1:0] difference_level_1;
  pair_t                 difference_level_2;
  pair_t                 difference_level_3;
  logic      [35:0]      difference_sum;
  logic      [32:0]      gain_sum;
  logic      [17:0]      gain_rounded;
  logic      [20:0]      difference_4;
  logic      [13:0]      raw_4;
  logic                  filler_4;
  logic      [15:0]      gain_corrected;
  logic      [15:0]      offset_4;
  logic      [15:0]      gain_4;

  always_comb begin
    difference_level_1[1:0] = compress(word_t'(a1_pair[0]), word_t'(a1_pair[1]), word_t'(a2_pair[0]));
    difference_level_1[3:2] = compress(word_t'(a2_pair[1]), word_t'(a3_pair[0]), word_t'(a3_pair[1]));
    difference_level_2      = compress(difference_level_1[0], difference_level_1[1], difference_level_1[2]);
    difference_level_3      = compress(difference_level_2[0], difference_level_2[1], difference_level_1[3]);
  end

  assign difference_sum = 36'(difference_level_3[1] + difference_level_3[0]);
  assign gain_sum       = g1_pair[1] + g1_pair[0] + 33'h4000;
  assign gain_rounded   = gain_sum[32:15];

  always_ff @(posedge clock) begin
    difference_4 <= difference_sum[35:15];
    raw_4        <= raw_3;
    filler_4     <= filler_3;
    if (gain_rounded[17])
      gain_corrected <= 16'd0;
    else if (gain_rounded[16])
      gain_corrected <= 16'hffff;
    else
      gain_corrected <= gain_rounded[15:0];
    offset_4 <= offset_3;
    gain_4   <= gain_3;
  end

  // CYCLE 4: ROWS OF d x G
  logic [1:0][36:0] product_pair;
  logic      [20:0] difference_5;
  logic      [13:0] raw_5;
  logic             filler_5;
  logic      [15:0] offset_5;
  logic      [15:0] gain_5;

  always_ff @(posedge clock) begin
    product_pair <= reduce(booth_21(difference_4, gain_corrected));
    difference_5 <= difference_4;
    raw_5        <= raw_4;
    filler_5     <= filler_4;
    offset_5     <= offset_4;
    gain_5       <= gain_4;
  end

  // CYCLE 5: CORRECTED PIXEL
  // bits 36:17 of P + 2^16 are rnd(P, 17)
  logic [36:0] product_rounded;

  assign product_rounded = product_pair[1] + product_pair[0] + 37'h10000;

  always_ff @(posedge clock) begin
    if (filler_5)
      out_corrected <= raw_5;
    else if (product_rounded[36])
      out_corrected <= 14'd0;
    else if (product_rounded[35:31] != 5'd0)
      out_corrected <= 14'h3fff;
    else
      out_corrected <= product_rounded[30:17];
    out_difference <= filler_5 ? {4'd0, raw_5, 3'd0} : difference_5;
    out_offset     <= offset_5;
    out_gain       <= gain_5;
  end

  assign out_valid = valid_stage[6];
  assign out_tag   = tag_stage[6];

  // ASSERTIONS
  // The checks start after the first reset, since the state before it is arbitrary.
  logic checks_armed = 1'b0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      checks_armed <= 1'b0;
    else
      checks_armed <= 1'b1;

  commit_with_current_powers: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !load_tau || load_reset || powers_ready);

endmodule

`default_nettype wire
