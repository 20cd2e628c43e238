// LMS update of the refined offset and gain.
`default_nettype none

module nuc_lms #(
  parameter int TAG_WIDTH = 8
) (
  input  wire                  clock,
  input  wire                  reset_n,

  input  wire                  in_valid,
  input  wire [TAG_WIDTH-1:0]  in_tag,
  input  wire [13:0]           in_corrected,
  input  wire [20:0]           in_difference,
  input  wire [15:0]           in_offset,
  input  wire [15:0]           in_gain,
  input  wire [13:0]           in_previous,
  input  wire                  in_line_start,
  input  wire                  in_allow,

  input  wire [3:0]            offset_shift,
  input  wire [4:0]            gain_shift,
  input  wire                  gain_hold,
  input  wire [13:0]           gradient_threshold,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_update,
  output logic [15:0]          out_offset,
  output logic [15:0]          out_gain
);

  // MULTIPLIER
  // e x d as radix-4 Booth rows reduced to a carry-save pair, added in the
  // next stage, all modulo 2^36. Each row's sign extension is the usual
  // prefix pattern (~s s s on the first row, 1 ~s on the others), and the
  // bit that completes a negated row sits in the free low bits of the next
  // row, the last one in row 8.
  localparam int WIDTH = 36;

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

  // rows summing to multiplicand x the number whose Booth digits are given
  function automatic rows_t booth_rows(input logic [20:0] multiplicand, input logic [7:0][2:0] digits);
    logic        negative;
    logic        carried;
    logic [21:0] magnitude;
    logic [21:0] partial;
    word_t       row;
    carried    = 1'b0;
    booth_rows = '0;
    for (int index = 0; index < 8; index++) begin
      negative  = digits[index][2] && (digits[index][1] || digits[index][0]);
      magnitude = digits[index][0] ? {multiplicand[20], multiplicand}
                : digits[index][1] ? {multiplicand, 1'b0} : 22'd0;
      partial   = negative ? ~magnitude : magnitude;
      if (index == 0)
        row = word_t'({~partial[21], partial[21], partial});
      else
        row = word_t'({1'b1, ~partial[21], partial[20:0]});
      booth_rows[index] = row << (2 * index);
      if (index > 0)
        booth_rows[index][2*index-2] = carried;
      carried = negative;
    end
    booth_rows[8] = word_t'(carried) << 14;
  endfunction

  // PARAMETERS
  // The control changes these only at a commit, when no pixel is in flight,
  // so a local copy one clock late is safe and keeps their wires out of the
  // stages.
  logic [3:0]  offset_shift_local;
  logic [4:0]  gain_shift_local;
  logic [13:0] threshold_local;
  logic        gain_hold_local;

  always_ff @(posedge clock) begin
    offset_shift_local <= offset_shift;
    gain_shift_local   <= gain_shift;
    gain_hold_local    <= gain_hold;
    threshold_local    <= gradient_threshold;
  end

  // CYCLE 6: ERROR AND ITS BOOTH DIGITS
  logic [14:0]       error;
  logic [16:0]       error_recoded;
  logic [7:0][2:0]   error_digits;
  logic [14:0]       error_7;
  logic [20:0]       difference_7;
  logic [15:0]       offset_7;
  logic [15:0]       gain_7;
  logic              allow_7;

  assign error         = {1'b0, in_corrected} - {1'b0, in_previous};
  assign error_recoded = {error[14], error, 1'b0};

  always_ff @(posedge clock) begin
    for (int index = 0; index < 8; index++)
      error_digits[index] <= booth_digit(error_recoded[2*index +: 3]);
    error_7      <= error;
    difference_7 <= in_difference;
    offset_7     <= in_offset;
    gain_7       <= in_gain;
    allow_7      <= in_allow;
  end

  // CYCLE 7: ROWS OF e x d, OFFSET STEP
  // rnd(x, s) is floor(x / 2^s) plus bit s - 1 of x.
  pair_t              error_pair;
  logic signed [17:0] offset_scaled;
  logic        [17:0] offset_step;
  logic               offset_round;
  logic        [15:0] offset_8;
  logic        [15:0] gain_8;
  logic               allow_8;

  assign offset_scaled = {error_7, 3'b000};

  always_ff @(posedge clock) begin
    error_pair   <= reduce(booth_rows(difference_7, error_digits));
    offset_step  <= offset_scaled >>> offset_shift_local;
    offset_round <= offset_shift_local != 4'd0 && offset_scaled[5'(offset_shift_local) - 5'd1];
    offset_8     <= offset_7;
    gain_8       <= gain_7;
    allow_8      <= allow_7;
  end

  // CYCLE 8: e x d, GAIN STEP, o'
  // The gain step E >>> sg fits 18 bits when bits 35 to 17 + sg of E all
  // equal its sign. A rounding bit enters its sum as the carry into bit 1 of
  // a sum one bit wider.
  logic signed [35:0] error_product;
  logic        [35:0] gain_outside;
  logic        [19:0] offset_wide;
  logic        [18:0] offset_total;
  logic        [17:0] gain_shifted;
  logic               gain_round;
  logic               gain_fits;
  logic               gain_negative;
  logic        [15:0] offset_updated;
  logic        [15:0] offset_9;
  logic        [15:0] gain_9;
  logic               allow_9;

  assign error_product = error_pair[1] + error_pair[0];
  assign gain_outside  = ~((36'd1 << (6'd17 + 6'(gain_shift_local))) - 36'd1);
  assign offset_wide   = {19'($signed(offset_8)), offset_round} + {19'($signed(offset_step)), offset_round};
  assign offset_total  = offset_wide[19:1];

  always_ff @(posedge clock) begin
    gain_shifted  <= 18'(error_product >>> gain_shift_local);
    gain_round    <= gain_shift_local != 5'd0 && error_product[6'(gain_shift_local) - 6'd1];
    gain_fits     <= ((error_product ^ {36{error_product[35]}}) & gain_outside) == 36'd0;
    gain_negative <= error_product[35];
    if (offset_total[18:15] == 4'b0000 || offset_total[18:15] == 4'b1111)
      offset_updated <= offset_total[15:0];
    else
      offset_updated <= offset_total[18] ? 16'h8000 : 16'h7fff;
    offset_9 <= offset_8;
    gain_9   <= gain_8;
    allow_9  <= allow_8;
  end

  // GRADIENT TEST
  logic                 valid_8;
  logic [TAG_WIDTH-1:0] tag_8;
  logic                 pass_8;
  logic                 valid_9;
  logic [TAG_WIDTH-1:0] tag_9;
  logic                 pass_9;

  nuc_gradient #(
    .TAG_WIDTH (TAG_WIDTH)
  ) gradient (
    .clock         (clock),
    .reset_n       (reset_n),
    .in_valid      (in_valid),
    .in_tag        (in_tag),
    .in_corrected  (in_corrected),
    .in_previous   (in_previous),
    .in_line_start (in_line_start),
    .threshold     (threshold_local),
    .out_valid     (valid_8),
    .out_tag       (tag_8),
    .out_pass      (pass_8)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_9 <= 1'b0;
      tag_9   <= '0;
    end else begin
      valid_9 <= valid_8;
      tag_9   <= tag_8;
    end
  end

  always_ff @(posedge clock)
    pass_9 <= pass_8;

  // CYCLE 9: g' AND THE WRITE-BACK WORD
  // A gain step that does not fit 18 bits saturates g' whatever g is, so it
  // is clamped to 18 bits first. g - step - round is g + ~step + ~round.
  logic        [17:0] gain_step;
  logic        [19:0] gain_wide;
  logic        [18:0] gain_total;
  logic        [15:0] gain_updated;
  logic               update;
  logic               gain_update;

  always_comb begin
    if (gain_fits)
      gain_step = gain_shifted;
    else if (gain_negative)
      gain_step = 18'h20000;
    else
      gain_step = 18'h1ffff;
  end

  assign gain_wide  = {3'b000, gain_9, 1'b1} + {~{gain_step[17], gain_step}, !gain_round};
  assign gain_total = gain_wide[19:1];

  always_comb begin
    if (gain_total[18])
      gain_updated = 16'd0;
    else if (gain_total[17:16] != 2'd0)
      gain_updated = 16'hffff;
    else
      gain_updated = gain_total[15:0];
  end

  assign update = valid_9 && allow_9 && pass_9;

  // The gain hold acts on the select of the gain word, so that the adder and
  // saturation of g' keep their depth. The held gain goes out as it came in.
  assign gain_update = update && !gain_hold_local;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      out_tag    <= '0;
      out_update <= 1'b0;
    end else begin
      out_valid  <= valid_9;
      out_tag    <= tag_9;
      out_update <= update;
    end
  end

  always_ff @(posedge clock) begin
    out_offset <= update ? offset_updated : offset_9;
    out_gain   <= gain_update ? gain_updated : gain_9;
  end

endmodule

`default_nettype wire
