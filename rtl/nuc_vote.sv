// Histogram of block shifts and the global shift of the frame.
`default_nettype none

module nuc_vote #(
   parameter int SAD_COLUMNS = 9
) (
   input  logic        clock,
   input  logic        reset_n,
   input  logic        scan_en,
   input  logic [10:0] width,
   input  logic        block_shift_valid,
   input  logic [3:0]  block_shift_x,
   input  logic [3:0]  block_shift_y,
   input  logic        row_commit,
   input  logic        frame_done,
   output logic        vote_done,
   output logic [3:0]  vote_shift_x,
   output logic [3:0]  vote_shift_y,
   output logic [8:0]  vote_count
);

   localparam int RANGE = (SAD_COLUMNS - 1) / 2;
   localparam int BINS = SAD_COLUMNS * SAD_COLUMNS;
   localparam int ENTRIES = 20;

   // SHIFTS OF THE BLOCK ROW IN PROGRESS
   // The newest shift enters at entry 0, so the row's shifts are entries 0 to
   // W/64 - 1 whatever an abandoned row left behind.
   logic [7:0] entry [ENTRIES];
   logic       entry_clock;
   logic [4:0] blocks_per_row;

   assign blocks_per_row = width[10:6];

   nuc_clock_gate entry_gate (
      .clock       (clock),
      .enable      (block_shift_valid),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
   );

   always_ff @(posedge entry_clock) begin
      entry[0] <= {block_shift_y + 4'(RANGE), block_shift_x + 4'(RANGE)};
      for (int index = 1; index < ENTRIES; index++)
         entry[index] <= entry[index - 1];
   end

   // CONTROL
   // The histogram is a ring of counters that turns by one bin per clock. A
   // commit turns it once, adding to each bin the row's shifts that match it,
   // and the read-out turns it once, clearing each bin behind the comparison.
   typedef enum logic [1:0] {
      CLEAR,
      IDLE,
      COMMIT,
      READOUT
   } state_t;

   state_t     state;
   logic [1:0] lead;
   logic [3:0] position_x;
   logic [3:0] position_y;
   logic       last_position;
   logic       turning;
   logic       done_pending;
   logic [8:0] votes_cast;
   logic [4:0] match_count;

   assign last_position = position_x == 4'(SAD_COLUMNS - 1) && position_y == 4'(SAD_COLUMNS - 1);
   assign turning = state == CLEAR || state == READOUT || (state == COMMIT && lead == 2'd2);

   // MATCHES OF THE ROW'S SHIFTS
   // In a commit the position counters run two bins ahead of the ring head:
   // one clock compares the row's shifts with the bin, the next counts them.
   logic [ENTRIES-1:0] match;

   always_ff @(posedge clock) begin
      for (int index = 0; index < ENTRIES; index++)
         match[index] <= 5'(index) < blocks_per_row && entry[index] == {position_y, position_x};
   end

   always_ff @(posedge clock) begin
      logic [4:0] count;
      count = '0;
      for (int index = 0; index < ENTRIES; index++)
         count = count + {4'h0, match[index]};
      match_count <= count;
   end

   // HISTOGRAM RING
   logic [8:0] bin [BINS];
   logic [8:0] head;
   logic [8:0] tail;
   logic       ring_clock;

   assign head = bin[0];
   assign tail = state == COMMIT ? head + {4'h0, match_count} : 9'd0;

   nuc_clock_gate ring_gate (
      .clock       (clock),
      .enable      (turning),
      .scan_en     (scan_en),
      .gated_clock (ring_clock)
   );

   always_ff @(posedge ring_clock) begin
      for (int index = 0; index < BINS - 1; index++)
         bin[index] <= bin[index + 1];
      bin[BINS - 1] <= tail;
   end

   // READ-OUT
   // Bins arrive in raster order, so every bin is compared on its count and
   // then on the tie order: |dx| + |dy|, dy, dx.
   logic signed [4:0] bin_dx;
   logic signed [4:0] bin_dy;
   logic [3:0]        bin_distance;
   logic [8:0]        winner_votes;
   logic [3:0]        winner_distance;
   logic [3:0]        winner_x;
   logic [3:0]        winner_y;
   logic              better;

   assign bin_dx = $signed({1'b0, position_x}) - $signed(5'(RANGE));
   assign bin_dy = $signed({1'b0, position_y}) - $signed(5'(RANGE));
   assign bin_distance = 4'(bin_dx < 0 ? -bin_dx : bin_dx) + 4'(bin_dy < 0 ? -bin_dy : bin_dy);

   always_comb begin
      better = 1'b0;
      if (head > winner_votes)
         better = 1'b1;
      else if (head == winner_votes) begin
         if (bin_distance < winner_distance)
            better = 1'b1;
         else if (bin_distance == winner_distance) begin
            if (bin_dy < $signed({winner_y[3], winner_y}))
               better = 1'b1;
            else if (bin_dy == $signed({winner_y[3], winner_y}) && bin_dx < $signed({winner_x[3], winner_x}))
               better = 1'b1;
         end
      end
   end

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
         state <= CLEAR;
         lead <= 2'd0;
         position_x <= 4'd0;
         position_y <= 4'd0;
         done_pending <= 1'b0;
         votes_cast <= 9'd0;
         winner_votes <= 9'd0;
         winner_distance <= 4'd0;
         winner_x <= 4'd0;
         winner_y <= 4'd0;
         vote_done <= 1'b0;
         vote_shift_x <= 4'd0;
         vote_shift_y <= 4'd0;
         vote_count <= 9'd0;
      end else begin
         vote_done <= 1'b0;
         if (frame_done)
            done_pending <= 1'b1;

         if (turning || state == COMMIT) begin
            if (position_x == 4'(SAD_COLUMNS - 1)) begin
               position_x <= 4'd0;
               position_y <= position_y == 4'(SAD_COLUMNS - 1) ? 4'd0 : position_y + 4'd1;
            end else begin
               position_x <= position_x + 4'd1;
            end
         end

         case (state)
            CLEAR: begin
               if (last_position)
                  state <= IDLE;
            end
            IDLE: begin
               position_x <= 4'd0;
               position_y <= 4'd0;
               if (row_commit) begin
                  votes_cast <= votes_cast + {4'h0, blocks_per_row};
                  lead <= 2'd0;
                  state <= COMMIT;
               end else if (done_pending || frame_done) begin
                  done_pending <= 1'b0;
                  winner_votes <= 9'd0;
                  winner_distance <= 4'd0;
                  winner_x <= 4'd0;
                  winner_y <= 4'd0;
                  state <= READOUT;
               end
            end
            COMMIT: begin
               // the last turn brings the head round to bin 0 with the
               // counters one bin past it
               if (lead != 2'd2)
                  lead <= lead + 2'd1;
               if (lead == 2'd2 && position_x == 4'd1 && position_y == 4'd0)
                  state <= IDLE;
            end
            READOUT: begin
               if (better) begin
                  winner_votes <= head;
                  winner_distance <= bin_distance;
                  winner_x <= 4'(bin_dx);
                  winner_y <= 4'(bin_dy);
               end
               if (last_position) begin
                  vote_done <= 1'b1;
                  vote_shift_x <= better ? 4'(bin_dx) : winner_x;
                  vote_shift_y <= better ? 4'(bin_dy) : winner_y;
                  vote_count <= votes_cast;
                  votes_cast <= 9'd0;
                  state <= IDLE;
               end
            end
            default: begin
            end
         endcase
      end
   end

   // ASSERTIONS
   // A block row takes far longer than a turn of the ring, so a commit never
   // meets another commit or the read-out. The check samples on the falling
   // edge: the first rising edge of a random start is when the synchronized
   // reset falls, so no flop is judged before the reset has reached it.
   commit_when_idle: assert property (
      @(negedge clock) disable iff (!reset_n)
      !row_commit || state == IDLE);

endmodule

`default_nettype wire
