// Previous binned frame from s_prevbin_ into the search band.
`default_nettype none

module nuc_band #(
   parameter int SAD_COLUMNS = 9
) (
   input  logic        clock,
   input  logic        reset_n,
   input  logic        frame_start,
   input  logic        vote_done,
   input  logic [10:0] width,
   input  logic [10:0] height,
   input  logic [4:0]  block_row,
   input  logic [31:0] s_prevbin_tdata,
   input  logic        s_prevbin_tvalid,
   output logic        s_prevbin_tready,
   input  logic        s_prevbin_tuser,
   input  logic        s_prevbin_tlast,
   output logic        band0_write_request,
   output logic [3:0]  band0_write_mask,
   output logic [8:0]  band0_write_address,
   output logic [31:0] band0_write_data,
   output logic        band1_write_request,
   output logic [3:0]  band1_write_mask,
   output logic [8:0]  band1_write_address,
   output logic [31:0] band1_write_data,
   output logic [7:0]  band_rows,
   output logic        prevbin_error_event
);

   localparam int RANGE = (SAD_COLUMNS - 1) / 2;

   // INPUT SKID
   logic [31:0] beat_data;
   logic        beat_valid;
   logic        beat_user;
   logic        beat_last;
   logic        take;

   nuc_axis_skid #(.WIDTH(34)) input_skid (
      .clock     (clock),
      .reset_n   (reset_n),
      .in_data   ({s_prevbin_tuser, s_prevbin_tlast, s_prevbin_tdata}),
      .in_valid  (s_prevbin_tvalid),
      .in_ready  (s_prevbin_tready),
      .out_data  ({beat_user, beat_last, beat_data}),
      .out_valid (beat_valid),
      .out_ready (take)
   );

   // TRACKER
   typedef enum logic [1:0] {
      WAITING,
      ALIGNED,
      DROPPING,
      SKIPPING
   } tracker_t;

   // A band frame is open from a vote done until its first beat, active while
   // its rows come in, and closed once every row is present or filler.
   typedef enum logic [1:0] {
      CLOSED,
      OPEN,
      ACTIVE
   } phase_t;

   tracker_t   tracker;
   phase_t     phase;
   logic       started;
   logic [5:0] words_per_row;
   logic [7:0] rows_per_frame;
   logic [6:0] row;
   logic [5:0] word;
   logic [8:0] slot_base;

   logic       open_frame;
   logic       last_word;
   logic       last_row;
   logic [7:0] oldest_needed;
   logic       writable;

   // The first band frame after a reset opens with the first raw start of
   // frame, once the geometry of the frames to come is in force.
   assign open_frame = vote_done || (frame_start && !started);
   assign last_word = word == words_per_row - 6'd1;
   assign last_row = {1'b0, row} == rows_per_frame - 8'd1;
   assign oldest_needed = {block_row, 3'b000} > 8'(RANGE) ? {block_row, 3'b000} - 8'(RANGE) : 8'd0;
   assign writable = {2'b00, row} < {1'b0, oldest_needed} + 9'd24;

   // BEAT DECISIONS
   // Beats dropped before the first raw start of frame are not errors, since
   // the DMA is expected to be in mid-frame after a reset. A beat without
   // tuser in front of an open frame leaves that frame open, so that the next
   // tuser still starts it and the band never falls a frame behind.
   logic position;
   logic error;
   logic row_end;
   logic long_row;
   logic close_early;

   always_comb begin
      take = 1'b0;
      position = 1'b0;
      error = 1'b0;
      close_early = 1'b0;
      if (beat_valid && !open_frame) begin
         case (tracker)
            WAITING: begin
               if (beat_user) begin
                  position = phase == OPEN;
               end else begin
                  take = 1'b1;
                  error = started;
               end
            end
            ALIGNED: begin
               if (beat_user) begin
                  error = 1'b1;
                  close_early = 1'b1;
               end else begin
                  position = 1'b1;
               end
            end
            DROPPING: begin
               take = !beat_user;
            end
            SKIPPING: begin
               take = !beat_user;
               if (beat_user && phase == ACTIVE) begin
                  error = 1'b1;
                  close_early = 1'b1;
               end
            end
            default: begin
            end
         endcase
         if (position && !writable)
            position = 1'b0;
         if (position)
            take = 1'b1;
      end
      row_end = 1'b0;
      long_row = 1'b0;
      if (position) begin
         if (beat_last && !last_word)
            error = 1'b1;
         if (last_word && !beat_last) begin
            error = 1'b1;
            long_row = 1'b1;
         end
         row_end = beat_last || last_word;
      end
   end

   // BAND WRITES
   assign band0_write_request = position && !word[0];
   assign band0_write_mask = 4'hF;
   assign band0_write_address = slot_base + {4'h0, word[5:1]};
   assign band0_write_data = beat_data;
   assign band1_write_request = position && word[0];
   assign band1_write_mask = 4'hF;
   assign band1_write_address = slot_base + {4'h0, word[5:1]};
   assign band1_write_data = beat_data;

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
         tracker <= WAITING;
         phase <= CLOSED;
         started <= 1'b0;
         words_per_row <= 6'd0;
         rows_per_frame <= 8'd0;
         row <= 7'd0;
         word <= 6'd0;
         slot_base <= 9'd0;
         band_rows <= 8'd0;
         prevbin_error_event <= 1'b0;
      end else begin
         prevbin_error_event <= error;
         if (frame_start)
            started <= 1'b1;

         if (open_frame) begin
            words_per_row <= width[10:5];
            rows_per_frame <= height[10:3];
            row <= 7'd0;
            word <= 6'd0;
            slot_base <= 9'd0;
            phase <= OPEN;
            band_rows <= 8'd0;
            // A frame still in progress is late, and the overrun bit reports
            // it. Its remaining beats are dropped quietly up to the next
            // tuser, which starts the frame that opens now, as it does for a
            // tracker that is already dropping. A skip past the end of a long
            // last row goes on as before.
            if (tracker == ALIGNED || (tracker == SKIPPING && phase == ACTIVE))
               tracker <= DROPPING;
         end else begin
            case (tracker)
               WAITING: begin
                  if (beat_valid && !beat_user)
                     tracker <= DROPPING;
               end
               ALIGNED: begin
                  if (beat_valid && beat_user)
                     tracker <= WAITING;
               end
               DROPPING: begin
                  if (beat_valid && beat_user)
                     tracker <= WAITING;
               end
               SKIPPING: begin
                  if (beat_valid && beat_user)
                     tracker <= WAITING;
                  else if (take && beat_last)
                     tracker <= phase == ACTIVE ? ALIGNED : WAITING;
               end
               default: begin
               end
            endcase

            if (position) begin
               phase <= ACTIVE;
               tracker <= long_row ? SKIPPING : ALIGNED;
               if (row_end) begin
                  word <= 6'd0;
                  if (last_row) begin
                     phase <= CLOSED;
                     band_rows <= 8'd255;
                     if (!long_row)
                        tracker <= WAITING;
                  end else begin
                     row <= row + 7'd1;
                     slot_base <= slot_base == 9'd460 ? 9'd0 : slot_base + 9'd20;
                     band_rows <= band_rows + 8'd1;
                  end
               end else begin
                  word <= word + 6'd1;
               end
            end

            if (close_early) begin
               phase <= CLOSED;
               band_rows <= 8'd255;
            end
         end
      end
   end

   // ASSERTIONS
   // Sampled on the falling edge: the first rising edge of a random start is
   // when the synchronized reset falls, so no flop is judged before the reset
   // has reached it.
   aligned_in_frame: assert property (
      @(negedge clock) disable iff (!reset_n)
      tracker != ALIGNED || phase == ACTIVE);

endmodule

`default_nettype wire
