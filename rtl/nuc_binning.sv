// 8 x 8 binning of corrected pixels into ring and onto m_bin_.
`default_nettype none

module nuc_binning (
   input  logic        clock,
   input  logic        reset_n,
   input  logic        scan_en,
   input  logic        frame_start,
   input  logic [10:0] width,
   input  logic [3:0]  bin_shift,
   input  logic        pixel_valid,
   input  logic [13:0] pixel_value,
   input  logic [10:0] pixel_x,
   input  logic [10:0] pixel_y,
   output logic        bin_room,
   output logic        row_begin,
   output logic        row_done,
   output logic        colsum_write_request,
   output logic [3:0]  colsum_write_mask,
   output logic [7:0]  colsum_write_address,
   output logic [31:0] colsum_write_data,
   output logic        colsum_read_request,
   output logic [7:0]  colsum_read_address,
   input  logic [31:0] colsum_read_data,
   output logic        ring_write_request,
   output logic [3:0]  ring_write_mask,
   output logic [8:0]  ring_write_address,
   output logic [31:0] ring_write_data,
   output logic [31:0] m_bin_tdata,
   output logic        m_bin_tvalid,
   input  logic        m_bin_tready,
   output logic        m_bin_tuser,
   output logic        m_bin_tlast
);

   // PIXEL INPUT
   logic        input_valid;
   logic [13:0] input_value;
   logic [10:0] input_x;
   logic [2:0]  input_line;

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
         input_valid <= 1'b0;
      else
         input_valid <= pixel_valid;
   end

   always_ff @(posedge clock) begin
      input_value <= pixel_value;
      input_x <= pixel_x;
      input_line <= pixel_y[2:0];
   end

   // HORIZONTAL SUMS
   logic        sum_clock;
   logic [16:0] sum;
   logic [7:0]  sum_column;
   logic [2:0]  sum_line;
   logic        sum_valid;

   nuc_clock_gate sum_gate (
      .clock       (clock),
      .enable      (input_valid),
      .scan_en     (scan_en),
      .gated_clock (sum_clock)
   );

   always_ff @(posedge sum_clock) begin
      sum <= (input_x[2:0] == 3'd0 ? 17'd0 : sum) + {3'b000, input_value};
      sum_column <= input_x[10:3];
      sum_line <= input_line;
   end

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
         sum_valid <= 1'b0;
      else
         sum_valid <= input_valid && input_x[2:0] == 3'd7;
   end

   // COLUMN SUMS
   // The column word is read at the first pixel of each group; it stays in the
   // wrapper's capture flops until the next group's read, after the group ends.
   logic [19:0] total;
   logic [7:0]  total_column;
   logic [2:0]  total_line;
   logic        total_valid;

   assign colsum_read_request = input_valid && input_x[2:0] == 3'd0 && input_line != 3'd0;
   assign colsum_read_address = input_x[10:3];

   always_ff @(posedge clock) begin
      total <= {3'b000, sum} + (sum_line == 3'd0 ? 20'd0 : colsum_read_data[19:0]);
      total_column <= sum_column;
      total_line <= sum_line;
   end

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
         total_valid <= 1'b0;
      else
         total_valid <= sum_valid;
   end

   assign colsum_write_request = total_valid && total_line != 3'd7;
   assign colsum_write_mask = 4'hF;
   assign colsum_write_address = total_column;
   assign colsum_write_data = {12'h000, total};

   // BINNED PIXELS AND WORDS
   logic [19:0] scaled;
   logic [7:0]  binned;
   logic        binned_valid;
   logic        word_clock;
   logic [31:0] word;
   logic [5:0]  word_index;
   logic        word_valid;
   logic        word_last;

   assign scaled = total >> bin_shift;
   assign binned = |scaled[19:8] ? 8'hFF : scaled[7:0];
   assign binned_valid = total_valid && total_line == 3'd7;

   nuc_clock_gate word_gate (
      .clock       (clock),
      .enable      (binned_valid),
      .scan_en     (scan_en),
      .gated_clock (word_clock)
   );

   always_ff @(posedge word_clock) begin
      word <= {binned, word[31:8]};
      word_index <= total_column[7:2];
   end

   assign word_last = word_index == width[10:5] - 6'd1;

   // RING AND OUTPUT BUFFER
   logic [8:0] ring_base;
   logic       first_word;
   logic [4:0] buffer_count;
   logic       buffer_ready;

   always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
         word_valid <= 1'b0;
         ring_base <= 9'd0;
         first_word <= 1'b0;
         bin_room <= 1'b0;
      end else begin
         word_valid <= binned_valid && total_column[1:0] == 2'd3;
         if (frame_start) begin
            ring_base <= 9'd0;
            first_word <= 1'b1;
         end else if (word_valid) begin
            first_word <= 1'b0;
            if (word_last)
               ring_base <= ring_base == 9'd440 ? 9'd0 : ring_base + 9'd40;
         end
         // Room is judged a clock late and a word may be under way, so four
         // words are kept free where the core needs three.
         bin_room <= {1'b0, buffer_count} + {5'd0, word_valid} <= 6'd12;
      end
   end

   assign ring_write_request = word_valid;
   assign ring_write_mask = 4'hF;
   assign ring_write_address = ring_base + {3'b000, word_index};
   assign ring_write_data = word;
   assign row_begin = word_valid && word_index == 6'd0;
   assign row_done = word_valid && word_last;

   logic [33:0] buffer_data;

   nuc_axis_fifo #(.WIDTH(34), .DEPTH(16)) output_buffer (
      .clock     (clock),
      .reset_n   (reset_n),
      .in_data   ({first_word, word_last, word}),
      .in_valid  (word_valid),
      .in_ready  (buffer_ready),
      .out_data  (buffer_data),
      .out_valid (m_bin_tvalid),
      .out_ready (m_bin_tready),
      .count     (buffer_count)
   );

   assign m_bin_tuser = buffer_data[33];
   assign m_bin_tlast = buffer_data[32];
   assign m_bin_tdata = buffer_data[31:0];

   // ASSERTIONS
   // Sampled on the falling edge: the first rising edge of a random start is
   // when the synchronized reset falls, so no flop is judged before the reset
   // has reached it.
   buffer_never_full: assert property (
      @(negedge clock) disable iff (!reset_n)
      !word_valid || buffer_ready);

endmodule

`default_nettype wire
