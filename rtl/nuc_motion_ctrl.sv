// Block-matching schedule, block buffer, region flags and overrun handling.
`default_nettype none

module nuc_motion_ctrl #(
   parameter int SAD_COLUMNS = 9
) (
   input  logic        clock,
   input  logic        reset_n,
   input  logic        scan_en,
   input  logic        frame_start,
   input  logic [10:0] width,
   input  logic [10:0] height,
   input  logic [9:0]  motion_threshold,
   input  logic [3:0]  shift_x,
   input  logic [3:0]  shift_y,
   input  logic        last_position,
   input  logic        row_begin,
   input  logic        row_done,
   input  logic [7:0]  band_rows,
   output logic [4:0]  block_row,
   input  logic        vote_done,
   output logic        block_shift_valid,
   output logic [3:0]  block_shift_x,
   output logic [3:0]  block_shift_y,
   output logic        row_commit,
   output logic        frame_done,
   output logic        overrun_event,
   output logic        ring_read_request,
   output logic [8:0]  ring_read_address,
   input  logic [31:0] ring_read_data,
   output logic        band0_read_request,
   output logic [8:0]  band0_read_address,
   input  logic [31:0] band0_read_data,
   output logic        band1_read_request,
   output logic [8:0]  band1_read_address,
   input  logic [31:0] band1_read_data,
   output logic        flags_write_request,
   output logic [3:0]  flags_write_mask,
   output logic [7:0]  flags_write_address,
   output logic [31:0] flags_write_data
);

   localparam int RANGE = (SAD_COLUMNS - 1) / 2;
   localparam int LOW_WORDS = (RANGE + 3) / 4;
   localparam int READS = 1 + LOW_WORDS;
   localparam int DY_BITS = $clog2(SAD_COLUMNS);

   // GEOMETRY
   logic [4:0] blocks_per_row;
   logic [4:0] block_rows;
   logic [7:0] binned_rows;
   logic [3:0] flag_words;

   assign blocks_per_row = width[10:6];
   assign block_rows = height[10:6];
   assign binned_rows = height[10:3];
   assign flag_words = width[10:7] + 4'(|width[6:0]);

   // FRAME STATE
   typedef enum logic [2:0] {
      IDLE,
      WAIT,
      LOAD,
      STEP,
      DRAIN,
      SELECT,
      FILL,
      DONE
   } state_t;

   state_t      state;
   logic        active;
   logic [4:0]  block;
   logic [7:0]  rows_done;
   logic [7:0]  rows_begun;
   logic        deadline_running;
   logic        deadline_expired;
   logic [12:0] deadline_count;
   logic [3:0]  ring_slot_first;
   logic [4:0]  band_slot_first;
   logic [7:0]  flag_base;
   logic        first_block_row;
   logic        last_block_row;
   logic        first_block;
   logic        last_block;

   assign first_block_row = block_row == 5'd0;
   assign last_block_row = block_row == block_rows - 5'd1;
   assign first_block = block == 5'd0;
   assign last_block = block == blocks_per_row - 5'd1;

   // START AND ABANDON CONDITIONS
   logic [7:0] first_binned_row;
   logic [8:0] band_needed;
   logic       row_ready;
   logic       slot_reused_now;
   logic       abandon;

   assign first_binned_row = {block_row, 3'b000};
   assign band_needed = {1'b0, first_binned_row} + 9'(8 + RANGE);
   assign row_ready = {1'b0, rows_done} >= {1'b0, first_binned_row} + 9'd8
                   && {1'b0, band_rows} >= (band_needed > {1'b0, binned_rows} ? {1'b0, binned_rows} : band_needed);

   // The first word of binned row 8k + 12 reuses the ring slot of row 8k. The
   // ring read is held off in that cycle so the two never meet on one word.
   assign slot_reused_now = row_begin && {1'b0, rows_begun} >= {1'b0, first_binned_row} + 9'd12;
   assign abandon = active
                 && (state == WAIT || state == LOAD || state == STEP || state == DRAIN || state == SELECT)
                 && (slot_reused_now
                     || {1'b0, rows_begun} >= {1'b0, first_binned_row} + 9'd13
                     || deadline_expired);

   // BLOCK ENGINE COUNTERS
   logic [3:0]         load_count;
   logic [2:0]         issue_row;
   logic [DY_BITS-1:0] issue_dy;
   logic [1:0]         issue_slot;
   logic               issue_last;
   logic [2:0]         step_row;
   logic [DY_BITS-1:0] step_dy;
   logic [2:0]         drain_count;
   logic [3:0]         fill_count;

   assign issue_last = issue_row == 3'd7 && issue_dy == DY_BITS'(SAD_COLUMNS - 1)
                    && issue_slot == 2'(READS - 1);

   // READ TOKENS
   // A read issued in cycle c has its word in the wrapper's capture flops in
   // cycle c + 3; the tokens follow each read to that cycle.
   logic [2:0] ring_token;
   logic [2:0] ring_token_odd;
   logic [2:0] band_token;
   logic [1:0] band_token_slot [3];
   logic [2:0] band_token_last;
   logic       step_valid;
   logic       ring_issue;
   logic       band_issue;

   assign ring_issue = state == LOAD;
   assign band_issue = state == STEP;

   // RING READ
   logic [3:0] ring_slot_sum;
   logic [3:0] ring_slot;
   logic [8:0] ring_base;

   assign ring_slot_sum = ring_slot_first + {1'b0, load_count[3:1]};
   assign ring_slot = ring_slot_sum >= 4'd12 ? ring_slot_sum - 4'd12 : ring_slot_sum;
   assign ring_base = {ring_slot, 5'b00000} + {2'b00, ring_slot, 3'b000};
   assign ring_read_request = ring_issue && !slot_reused_now;
   assign ring_read_address = ring_base + {3'b000, block, load_count[0]};

   // BAND READ
   logic signed [5:0] row_offset;
   logic signed [6:0] band_slot_sum;
   logic [4:0]        band_slot;
   logic [8:0]        band_base;
   logic              row_inside;
   logic signed [6:0] even_word;
   logic signed [6:0] odd_word;
   logic              even_inside;
   logic              odd_inside;

   assign row_offset = $signed({3'b000, issue_row}) + $signed(6'(issue_dy)) - $signed(6'(RANGE));
   assign band_slot_sum = $signed({2'b00, band_slot_first}) + 7'(row_offset);
   always_comb begin
      if (band_slot_sum < 0)
         band_slot = 5'(band_slot_sum + 7'sd24);
      else if (band_slot_sum >= 7'sd24)
         band_slot = 5'(band_slot_sum - 7'sd24);
      else
         band_slot = 5'(band_slot_sum);
   end
   assign band_base = {band_slot, 4'b0000} + {2'b00, band_slot, 2'b00};
   assign row_inside = !(first_block_row && row_offset < 0) && !(last_block_row && row_offset > 6'sd7);

   // even_word and odd_word count words of each bank from the row start
   assign even_word = $signed({2'b00, block}) + 7'sd1 - $signed(7'(LOW_WORDS)) + $signed({5'b00000, issue_slot});
   assign odd_word = $signed({2'b00, block}) - 7'sd1 + $signed({5'b00000, issue_slot});
   assign even_inside = even_word >= 0 && even_word < $signed({2'b00, blocks_per_row});
   assign odd_inside = odd_word >= 0 && odd_word < $signed({2'b00, blocks_per_row});

   assign band0_read_request = band_issue && row_inside && even_inside;
   assign band0_read_address = band_base + 9'(even_word);
   assign band1_read_request = band_issue && row_inside && odd_inside;
   assign band1_read_address = band_base + 9'(odd_word);

   // BLOCK BUFFER
   // Even and odd words sit in two 8-deep shift chains; the head of both is the
   // block row in use, and both shift once per block row.
   logic [31:0] even_chain [8];
   logic [31:0] odd_chain [8];
   logic        row_advance;
   logic        even_clock;
   logic        odd_clock;

   assign row_advance = step_valid && step_dy == DY_BITS'(SAD_COLUMNS - 1);

   nuc_clock_gate even_gate (
      .clock       (clock),
      .enable      ((ring_token[2] && !ring_token_odd[2]) || row_advance),
      .scan_en     (scan_en),
      .gated_clock (even_clock)
   );

   nuc_clock_gate odd_gate (
      .clock       (clock),
      .enable      ((ring_token[2] && ring_token_odd[2]) || row_advance),
      .scan_en     (scan_en),
      .gated_clock (odd_clock)
   );

   always_ff @(posedge even_clock) begin
      for (int entry = 0; entry < 7; entry++)
         even_chain[entry] <= even_chain[entry + 1];
      even_chain[7] <= ring_read_data;
   end

   always_ff @(posedge odd_clock) begin
      for (int entry = 0; entry < 7; entry++)
         odd_chain[entry] <= odd_chain[entry + 1];
      odd_chain[7] <= ring_read_data;
   end

   // SAD ARRAY
   logic [3:0]  step_dy_signed;
   logic        step_dy_valid;
   logic [35:0] residual_pairs;
   logic        pairs_valid;
   logic        select_start;
   logic        select_done;
   logic [3:0]  best_x;
   logic [3:0]  best_y;
   logic        flush;

   assign step_dy_signed = 4'(step_dy) - 4'(RANGE);
   assign step_dy_valid = !(first_block_row && step_dy_signed[3])
                       && !(last_block_row && !step_dy_signed[3] && step_dy_signed != 4'd0);
   assign flush = abandon;

   nuc_sad_array #(.SAD_COLUMNS(SAD_COLUMNS)) sad_array (
      .clock          (clock),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .flush          (flush),
      .capture_valid  (band_token[2]),
      .capture_slot   (band_token_slot[2]),
      .band0_data     (band0_read_data),
      .band1_data     (band1_read_data),
      .step_valid     (step_valid),
      .current_row    ({odd_chain[0], even_chain[0]}),
      .step_first_row (step_row == 3'd0),
      .step_last_row  (step_row == 3'd7),
      .step_dy        (step_dy_signed),
      .step_dy_valid  (step_dy_valid),
      .block_first    (first_block),
      .block_last     (last_block),
      .shift_x        (shift_x),
      .residual_pairs (residual_pairs),
      .residual_valid (pairs_valid),
      .select_start   (select_start),
      .select_done    (select_done),
      .best_x         (best_x),
      .best_y         (best_y)
   );

   // REGION RESIDUALS AT THE SHIFT IN FORCE
   // The tap of a step at dy = Sy arrives two clocks after its S1. A region's
   // two rows are summed then, and compared with the threshold a clock later.
   logic [1:0]  tap_pending;
   logic [2:0]  tap_row [2];
   logic        residual_valid;
   logic [2:0]  residual_row;
   logic        check_valid;
   logic [1:0]  check_region_row;
   logic [9:0]  residual_sum [4];
   logic [15:0] residual_flags;

   assign residual_valid = tap_pending[1] && pairs_valid;
   assign residual_row = tap_row[1];

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
         tap_pending <= 2'b00;
         check_valid <= 1'b0;
      end else begin
         tap_pending <= {tap_pending[0], step_valid && step_dy_signed == shift_y && !flush};
         if (flush)
            tap_pending <= 2'b00;
         check_valid <= residual_valid && residual_row[0];
      end
   end

   always_ff @(posedge clock) begin
      tap_row[0] <= step_row;
      tap_row[1] <= tap_row[0];
      check_region_row <= residual_row[2:1];
      if (residual_valid) begin
         for (int column = 0; column < 4; column++)
            residual_sum[column] <= (residual_row[0] ? residual_sum[column] : 10'd0)
                                  + {1'b0, residual_pairs[9*column +: 9]};
      end
      if (check_valid) begin
         for (int column = 0; column < 4; column++)
            residual_flags[4*check_region_row + column] <= residual_sum[column] > motion_threshold;
      end
   end

   // A region is also flagged when its reference at the shift lies partly
   // outside the binned frame, and every region is flagged when the shift is
   // outside the search range (its column does not exist).
   logic signed [4:0] shift_x_wide;
   logic signed [4:0] shift_y_wide;
   logic              shift_outside;
   logic [3:0]        column_outside;
   logic [3:0]        row_outside;
   logic [15:0]       block_flags;

   assign shift_x_wide = $signed({shift_x[3], shift_x});
   assign shift_y_wide = $signed({shift_y[3], shift_y});
   assign shift_outside = shift_x_wide > $signed(5'(RANGE)) || shift_x_wide < -$signed(5'(RANGE))
                       || shift_y_wide > $signed(5'(RANGE)) || shift_y_wide < -$signed(5'(RANGE));

   always_comb begin
      for (int region = 0; region < 4; region++) begin
         column_outside[region] = (first_block && shift_x_wide + $signed(5'(2*region)) < 0)
                               || (last_block && shift_x_wide + $signed(5'(2*region + 1)) > 5'sd7);
         row_outside[region] = (first_block_row && shift_y_wide + $signed(5'(2*region)) < 0)
                            || (last_block_row && shift_y_wide + $signed(5'(2*region + 1)) > 5'sd7);
      end
      for (int region = 0; region < 16; region++)
         block_flags[region] = residual_flags[region] || column_outside[region % 4]
                            || row_outside[region / 4] || shift_outside;
   end

   // FLAG WRITES
   always_comb begin
      flags_write_request = 1'b0;
      flags_write_mask = 4'hF;
      flags_write_address = flag_base + 8'(block[4:1]);
      flags_write_data = {block_flags, block_flags};
      if (state == SELECT && select_done && !abandon) begin
         flags_write_request = 1'b1;
         flags_write_mask = block[0] ? 4'b1100 : 4'b0011;
      end else if (state == FILL) begin
         flags_write_request = 1'b1;
         flags_write_address = flag_base + {4'h0, fill_count};
         flags_write_data = 32'hFFFF_FFFF;
      end
   end

   // SCHEDULE
   logic advance_row;

   assign advance_row = (state == SELECT && select_done && last_block && !abandon)
                     || (state == FILL && fill_count == flag_words - 4'd1);

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
         state <= IDLE;
         active <= 1'b0;
         block_row <= 5'd0;
         block <= 5'd0;
         rows_done <= 8'd0;
         rows_begun <= 8'd0;
         deadline_running <= 1'b0;
         deadline_expired <= 1'b0;
         deadline_count <= 13'd0;
         ring_slot_first <= 4'd0;
         band_slot_first <= 5'd0;
         flag_base <= 8'd0;
         load_count <= 4'd0;
         issue_row <= 3'd0;
         issue_dy <= '0;
         issue_slot <= 2'd0;
         step_row <= 3'd0;
         step_dy <= '0;
         drain_count <= 3'd0;
         fill_count <= 4'd0;
         ring_token <= 3'd0;
         ring_token_odd <= 3'd0;
         band_token <= 3'd0;
         band_token_last <= 3'd0;
         for (int stage = 0; stage < 3; stage++)
            band_token_slot[stage] <= 2'd0;
         step_valid <= 1'b0;
         select_start <= 1'b0;
         block_shift_valid <= 1'b0;
         block_shift_x <= 4'd0;
         block_shift_y <= 4'd0;
         row_commit <= 1'b0;
         frame_done <= 1'b0;
         overrun_event <= 1'b0;
      end else begin
         block_shift_valid <= 1'b0;
         row_commit <= 1'b0;
         frame_done <= 1'b0;
         overrun_event <= 1'b0;
         select_start <= 1'b0;

         // binned rows of the frame in ring
         if (frame_start) begin
            rows_done <= 8'd0;
            rows_begun <= 8'd0;
         end else begin
            if (row_done)
               rows_done <= rows_done + 8'd1;
            if (row_begin)
               rows_begun <= rows_begun + 8'd1;
         end

         // deadline of the last block row
         if (frame_start) begin
            deadline_running <= 1'b0;
            deadline_expired <= 1'b0;
            deadline_count <= 13'd0;
         end else if (last_position) begin
            deadline_running <= 1'b1;
            deadline_count <= 13'd0;
         end else if (deadline_running) begin
            deadline_count <= deadline_count + 13'd1;
            if (deadline_count == 13'h1FFF) begin
               deadline_running <= 1'b0;
               deadline_expired <= 1'b1;
            end
         end

         // read tokens
         ring_token <= {ring_token[1:0], ring_read_request && !abandon};
         ring_token_odd <= {ring_token_odd[1:0], load_count[0]};
         band_token <= {band_token[1:0], band_issue && !abandon};
         band_token_last <= {band_token_last[1:0], issue_slot == 2'(READS - 1)};
         band_token_slot[0] <= issue_slot;
         band_token_slot[1] <= band_token_slot[0];
         band_token_slot[2] <= band_token_slot[1];
         step_valid <= band_token[2] && band_token_last[2] && !abandon;

         if (step_valid) begin
            if (step_dy == DY_BITS'(SAD_COLUMNS - 1)) begin
               step_dy <= '0;
               step_row <= step_row + 3'd1;
            end else begin
               step_dy <= step_dy + 1'b1;
            end
         end

         if (abandon) begin
            ring_token <= 3'd0;
            band_token <= 3'd0;
            step_valid <= 1'b0;
            overrun_event <= 1'b1;
            fill_count <= 4'd0;
            state <= FILL;
         end else begin
            case (state)
               IDLE: begin
                  if (frame_start) begin
                     active <= 1'b1;
                     state <= WAIT;
                  end
               end
               WAIT: begin
                  if (row_ready) begin
                     block <= 5'd0;
                     load_count <= 4'd0;
                     state <= LOAD;
                  end
               end
               LOAD: begin
                  load_count <= load_count + 4'd1;
                  if (load_count == 4'd15) begin
                     issue_row <= 3'd0;
                     issue_dy <= '0;
                     issue_slot <= 2'd0;
                     step_row <= 3'd0;
                     step_dy <= '0;
                     state <= STEP;
                  end
               end
               STEP: begin
                  if (issue_slot == 2'(READS - 1)) begin
                     issue_slot <= 2'd0;
                     if (issue_dy == DY_BITS'(SAD_COLUMNS - 1)) begin
                        issue_dy <= '0;
                        issue_row <= issue_row + 3'd1;
                     end else begin
                        issue_dy <= issue_dy + 1'b1;
                     end
                  end else begin
                     issue_slot <= issue_slot + 2'd1;
                  end
                  if (issue_last) begin
                     drain_count <= 3'd0;
                     state <= DRAIN;
                  end
               end
               DRAIN: begin
                  // the last step passes S1 to S5 after its words arrive
                  if (step_valid && step_row == 3'd7 && step_dy == DY_BITS'(SAD_COLUMNS - 1))
                     drain_count <= 3'd1;
                  else if (drain_count != 3'd0)
                     drain_count <= drain_count + 3'd1;
                  if (drain_count == 3'd3) begin
                     select_start <= 1'b1;
                     state <= SELECT;
                  end
               end
               SELECT: begin
                  if (select_done) begin
                     block_shift_valid <= 1'b1;
                     block_shift_x <= best_x;
                     block_shift_y <= best_y;
                     if (last_block) begin
                        row_commit <= 1'b1;
                     end else begin
                        block <= block + 5'd1;
                        load_count <= 4'd0;
                        state <= LOAD;
                     end
                  end
               end
               FILL: begin
                  fill_count <= fill_count + 4'd1;
               end
               default: begin
               end
            endcase

            if (advance_row) begin
               block_row <= block_row + 5'd1;
               ring_slot_first <= ring_slot_first >= 4'd4 ? ring_slot_first - 4'd4 : ring_slot_first + 4'd8;
               band_slot_first <= band_slot_first >= 5'd16 ? band_slot_first - 5'd16 : band_slot_first + 5'd8;
               flag_base <= flag_base + {4'h0, flag_words};
               if (block_row == block_rows - 5'd1) begin
                  frame_done <= 1'b1;
                  state <= DONE;
               end else begin
                  state <= WAIT;
               end
            end
         end

         if (vote_done) begin
            active <= 1'b0;
            state <= IDLE;
            block_row <= 5'd0;
            ring_slot_first <= 4'd0;
            band_slot_first <= 5'd0;
            flag_base <= 8'd0;
         end
      end
   end

endmodule

`default_nettype wire
