// SAD candidate columns, reference segment and best-candidate selection of one block.
`default_nettype none

module nuc_sad_array #(
   parameter int SAD_COLUMNS = 9
) (
   input  logic        clock,
   input  logic        reset_n,
   input  logic        scan_en,
   input  logic        flush,
   input  logic        capture_valid,
   input  logic [1:0]  capture_slot,
   input  logic [31:0] band0_data,
   input  logic [31:0] band1_data,
   input  logic        step_valid,
   input  logic [63:0] current_row,
   input  logic        step_first_row,
   input  logic        step_last_row,
   input  logic [3:0]  step_dy,
   input  logic        step_dy_valid,
   input  logic        block_first,
   input  logic        block_last,
   input  logic [3:0]  shift_x,
   output logic [35:0] residual_pairs,
   output logic        residual_valid,
   input  logic        select_start,
   output logic        select_done,
   output logic [3:0]  best_x,
   output logic [3:0]  best_y
);

   localparam int RANGE = (SAD_COLUMNS - 1) / 2;
   localparam int LOW_WORDS = (RANGE + 3) / 4;
   localparam int READS = 1 + LOW_WORDS;
   localparam int SEGMENT_WORDS = 2 * READS;
   localparam int COLUMN_BITS = $clog2(SAD_COLUMNS);

   // REFERENCE SEGMENT
   // Slot t of a step brings one word from each bank: band0 fills segment word
   // 2 - LOW_WORDS + 2t and band1 fills LOW_WORDS - 1 + 2t.
   logic [32*SEGMENT_WORDS-1:0] segment;

   for (genvar slot = 0; slot < READS; slot++) begin : capture
      logic        slot_clock;
      logic [31:0] even_word;
      logic [31:0] odd_word;

      nuc_clock_gate slot_gate (
         .clock       (clock),
         .enable      (capture_valid && capture_slot == 2'(slot)),
         .scan_en     (scan_en),
         .gated_clock (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
         even_word <= band0_data;
         odd_word <= band1_data;
      end

      assign segment[32*(2 - LOW_WORDS + 2*slot) +: 32] = even_word;
      assign segment[32*(LOW_WORDS - 1 + 2*slot) +: 32] = odd_word;
   end

   // STEP PIPELINE
   // S1 differences, S2 pair sums, S3 row sum, S4 accumulation, S5 comparison
   logic       valid_2;
   logic       valid_3;
   logic       valid_4;
   logic       valid_5;
   logic [3:0] first_row;
   logic [3:0] last_row;
   logic [3:0] dy [4];
   logic [3:0] dy_valid;

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
         valid_2 <= 1'b0;
         valid_3 <= 1'b0;
         valid_4 <= 1'b0;
         valid_5 <= 1'b0;
      end else begin
         valid_2 <= step_valid && !flush;
         valid_3 <= valid_2 && !flush;
         valid_4 <= valid_3 && !flush;
         valid_5 <= valid_4 && !flush;
      end
   end

   // index 0 is stage 2
   always_ff @(posedge clock) begin
      first_row <= {first_row[2:0], step_first_row};
      last_row <= {last_row[2:0], step_last_row};
      dy_valid <= {dy_valid[2:0], step_dy_valid};
      dy[0] <= step_dy;
      for (int stage = 1; stage < 4; stage++)
         dy[stage] <= dy[stage - 1];
   end

   logic pipe_clock;
   logic accumulate_clock;
   logic compare;
   logic first_compare;

   nuc_clock_gate pipe_gate (
      .clock       (clock),
      .enable      (step_valid || valid_2 || valid_3),
      .scan_en     (scan_en),
      .gated_clock (pipe_clock)
   );

   nuc_clock_gate accumulate_gate (
      .clock       (clock),
      .enable      (valid_4),
      .scan_en     (scan_en),
      .gated_clock (accumulate_clock)
   );

   assign compare = valid_5 && last_row[3];
   assign first_compare = dy[3] == 4'(-RANGE);

   // COLUMNS
   logic [35:0] column_pairs [SAD_COLUMNS];
   logic [13:0] column_sad [SAD_COLUMNS];
   logic [3:0]  column_dy [SAD_COLUMNS];
   logic        column_found [SAD_COLUMNS];

   for (genvar column = 0; column < SAD_COLUMNS; column++) begin : columns
      localparam int DX = column - RANGE;
      logic dx_valid;

      assign dx_valid = !(block_first && DX < 0) && !(block_last && DX > 0);

      nuc_sad_column #(.SAD_COLUMNS(SAD_COLUMNS)) sad_column (
         .clock            (clock),
         .pipe_clock       (pipe_clock),
         .accumulate_clock (accumulate_clock),
         .scan_en          (scan_en),
         .current_row      (current_row),
         .reference_row    (segment[8*(4*LOW_WORDS + DX) +: 64]),
         .first_row        (first_row[2]),
         .compare          (compare),
         .first_compare    (first_compare),
         .candidate_valid  (dx_valid && dy_valid[3]),
         .compare_dy       (dy[3]),
         .pair_sums        (column_pairs[column]),
         .best_sad         (column_sad[column]),
         .best_dy          (column_dy[column]),
         .best_found       (column_found[column])
      );
   end

   // RESIDUAL TAP AT THE SHIFT IN FORCE
   // The pair sums of the column at the shift's dx are valid in stage 3.
   assign residual_valid = valid_3;

   always_comb begin
      residual_pairs = '0;
      for (int column = 0; column < SAD_COLUMNS; column++)
         if (shift_x == 4'(column - RANGE))
            residual_pairs = residual_pairs | column_pairs[column];
   end

   // SELECTION ACROSS COLUMNS
   // Columns are visited west to east, so on a full tie the smaller dx stays.
   logic                   selecting;
   logic [COLUMN_BITS-1:0] select_column;
   logic [13:0]            select_sad;
   logic [3:0]             select_dy;
   logic                   select_found;
   logic [3:0]             select_dx;
   logic [3:0]             select_distance;
   logic [13:0]            winner_sad;
   logic [3:0]             winner_distance;
   logic                   winner_found;
   logic                   take;

   assign select_sad = column_sad[select_column];
   assign select_dy = column_dy[select_column];
   assign select_found = column_found[select_column];
   assign select_dx = 4'(select_column) - 4'(RANGE);
   assign select_distance = (select_dx[3] ? 4'(-select_dx) : select_dx)
                          + (select_dy[3] ? 4'(-select_dy) : select_dy);

   always_comb begin
      take = 1'b0;
      if (select_found) begin
         if (!winner_found)
            take = 1'b1;
         else if (select_sad < winner_sad)
            take = 1'b1;
         else if (select_sad == winner_sad) begin
            if (select_distance < winner_distance)
               take = 1'b1;
            else if (select_distance == winner_distance && $signed(select_dy) < $signed(best_y))
               take = 1'b1;
         end
      end
   end

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
         selecting <= 1'b0;
         select_column <= '0;
         select_done <= 1'b0;
         winner_found <= 1'b0;
      end else begin
         select_done <= 1'b0;
         if (flush) begin
            selecting <= 1'b0;
         end else if (select_start) begin
            selecting <= 1'b1;
            select_column <= '0;
            winner_found <= 1'b0;
         end else if (selecting) begin
            if (take)
               winner_found <= 1'b1;
            if (select_column == COLUMN_BITS'(SAD_COLUMNS - 1)) begin
               selecting <= 1'b0;
               select_done <= 1'b1;
            end
            select_column <= select_column + 1'b1;
         end
      end
   end

   always_ff @(posedge clock) begin
      if (selecting && take) begin
         winner_sad <= select_sad;
         winner_distance <= select_distance;
         best_x <= select_dx;
         best_y <= select_dy;
      end
   end

endmodule

`default_nettype wire
