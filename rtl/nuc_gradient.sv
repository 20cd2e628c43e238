// Gradient test on the corrected and the displaced previous pixel.
`default_nettype none

module nuc_gradient #(
  parameter int TAG_WIDTH = 8
) (
  input  wire                  clock,
  input  wire                  reset_n,

  input  wire                  in_valid,
  input  wire [TAG_WIDTH-1:0]  in_tag,
  input  wire [13:0]           in_corrected,
  input  wire [13:0]           in_previous,
  input  wire                  in_line_start,
  input  wire [13:0]           threshold,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_pass
);

  // VALID AND TAG
  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_1   <= 1'b0;
      tag_1     <= '0;
      out_valid <= 1'b0;
      out_tag   <= '0;
    end else begin
      valid_1   <= in_valid;
      tag_1     <= in_tag;
      out_valid <= valid_1;
      out_tag   <= tag_1;
    end
  end

  // STEPS FROM THE LAST VALID PIXEL
  logic        [13:0] last_corrected;
  logic        [13:0] last_previous;
  logic signed [14:0] corrected_step;
  logic signed [14:0] previous_step;

  always_ff @(posedge clock) begin
    if (in_valid) begin
      last_corrected <= in_corrected;
      last_previous  <= in_previous;
    end
    if (in_line_start) begin
      corrected_step <= '0;
      previous_step  <= '0;
    end else begin
      corrected_step <= $signed({1'b0, in_corrected}) - $signed({1'b0, last_corrected});
      previous_step  <= $signed({1'b0, in_previous}) - $signed({1'b0, last_previous});
    end
  end

  // THRESHOLD
  // |step| <= threshold holds when threshold + step and threshold - step are
  // both non-negative.
  logic signed [15:0] limit;
  logic signed [15:0] corrected_above;
  logic signed [15:0] corrected_below;
  logic signed [15:0] previous_above;
  logic signed [15:0] previous_below;

  assign limit           = $signed({2'b00, threshold});
  assign corrected_above = limit - 16'(corrected_step);
  assign corrected_below = limit + 16'(corrected_step);
  assign previous_above  = limit - 16'(previous_step);
  assign previous_below  = limit + 16'(previous_step);

  always_ff @(posedge clock) begin
    out_pass <= !corrected_above[15] && !corrected_below[15]
             && !previous_above[15] && !previous_below[15];
  end

endmodule

`default_nettype wire
