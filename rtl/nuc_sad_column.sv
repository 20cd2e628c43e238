// One SAD candidate column: a fixed dx against every dy of the search range.
`default_nettype none

module nuc_sad_column #(
   parameter int SAD_COLUMNS = 9
) (
   input  logic        clock,
   input  logic        pipe_clock,
   input  logic        accumulate_clock,
   input  logic        scan_en,
   input  logic [63:0] current_row,
   input  logic [63:0] reference_row,
   input  logic        first_row,
   input  logic        compare,
   input  logic        first_compare,
   input  logic        candidate_valid,
   input  logic [3:0]  compare_dy,
   output logic [35:0] pair_sums,
   output logic [13:0] best_sad,
   output logic [3:0]  best_dy,
   output logic        best_found
);

   // ABSOLUTE DIFFERENCES
   // |c - r| is kept as the low bits of c - r, inverted when negative, and a
   // sign bit; the sign bits add the missing ones in the pair sums.
   logic [7:0] magnitude [8];
   logic [7:0] negative;

   always_ff @(posedge pipe_clock) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
         logic [8:0] difference;
         difference = {1'b0, current_row[8*pixel +: 8]} - {1'b0, reference_row[8*pixel +: 8]};
         magnitude[pixel] <= difference[7:0] ^ {8{difference[8]}};
         negative[pixel] <= difference[8];
      end
   end

   // PAIR SUMS
   always_ff @(posedge pipe_clock) begin
      for (int pair = 0; pair < 4; pair++)
         pair_sums[9*pair +: 9] <= {1'b0, magnitude[2*pair]} + {1'b0, magnitude[2*pair + 1]}
                                 + {8'h00, negative[2*pair]} + {8'h00, negative[2*pair + 1]};
   end

   // ROW SUM
   logic [10:0] row_sum;

   always_ff @(posedge pipe_clock) begin
      row_sum <= ({2'b00, pair_sums[8:0]} + {2'b00, pair_sums[17:9]})
               + ({2'b00, pair_sums[26:18]} + {2'b00, pair_sums[35:27]});
   end

   // ACCUMULATORS, ONE PER DY
   // The bank rotates by one entry per step, so the entry for the step's dy is
   // always at the head and the finished sum for that dy lands at the tail.
   logic [13:0] accumulator [SAD_COLUMNS];
   logic [13:0] accumulated;

   assign accumulated = (first_row ? 14'd0 : accumulator[0]) + {3'b000, row_sum};

   always_ff @(posedge accumulate_clock) begin
      for (int entry = 0; entry < SAD_COLUMNS - 1; entry++)
         accumulator[entry] <= accumulator[entry + 1];
      accumulator[SAD_COLUMNS - 1] <= accumulated;
   end

   // BEST DY OF THIS COLUMN
   logic [13:0] candidate_sad;
   logic [2:0]  candidate_distance;
   logic [2:0]  best_distance;
   logic        replace;
   logic        best_enable;
   logic        best_clock;

   assign candidate_sad = accumulator[SAD_COLUMNS - 1];
   assign candidate_distance = compare_dy[3] ? 3'(-compare_dy) : compare_dy[2:0];
   assign best_distance = best_dy[3] ? 3'(-best_dy) : best_dy[2:0];

   always_comb begin
      replace = 1'b0;
      if (candidate_valid) begin
         if (first_compare || !best_found)
            replace = 1'b1;
         else if (candidate_sad < best_sad)
            replace = 1'b1;
         else if (candidate_sad == best_sad && candidate_distance < best_distance)
            replace = 1'b1;
      end
   end

   assign best_enable = compare && (replace || first_compare);

   nuc_clock_gate best_gate (
      .clock       (clock),
      .enable      (best_enable),
      .scan_en     (scan_en),
      .gated_clock (best_clock)
   );

   always_ff @(posedge best_clock) begin
      best_found <= replace || (best_found && !first_compare);
      best_sad <= candidate_sad;
      best_dy <= compare_dy;
   end

endmodule

`default_nettype wire
