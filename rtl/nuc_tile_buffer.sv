// Coefficient ring over the four tile macros and the m_coef_ readout.
`default_nettype none

module nuc_tile_buffer (
  input  wire         clock,
  input  wire         reset_n,

  // s_coef_ WRITES
  input  wire         coef_write,
  input  wire  [95:0] coef_write_data,
  output logic        coef_write_ready,
  output logic        coef_available,
  output logic        coef_lead,

  // ADMISSION AND PIPELINE READS
  input  wire         admit,
  input  wire         admit_coef_filler,
  output logic        coef_credit,
  output logic [15:0] coef_a1,
  output logic [15:0] coef_a2,
  output logic [15:0] coef_a3,
  output logic [15:0] coef_g1,
  output logic [15:0] coef_offset,
  output logic [15:0] coef_gain,

  // WRITE-BACK, FROM nuc_lms IN CYCLE 10
  input  wire         update_valid,
  input  wire         update_write,
  input  wire  [15:0] update_offset,
  input  wire  [15:0] update_gain,
  input  wire         update_keep,
  input  wire         update_last,
  input  wire         update_first,

  // REFINED COEFFICIENTS OUT
  output logic [31:0] m_coef_tdata,
  output logic [3:0]  m_coef_tkeep,
  output logic        m_coef_tvalid,
  input  wire         m_coef_tready,
  output logic        m_coef_tuser,
  output logic        m_coef_tlast,

  // TILE MACROS
  output logic        fac0_write_request,
  output logic [3:0]  fac0_write_mask,
  output logic [8:0]  fac0_write_address,
  output logic [31:0] fac0_write_data,
  output logic        fac0_read_request,
  output logic [8:0]  fac0_read_address,
  input  wire  [31:0] fac0_read_data,
  output logic        fac1_write_request,
  output logic [3:0]  fac1_write_mask,
  output logic [8:0]  fac1_write_address,
  output logic [31:0] fac1_write_data,
  output logic        fac1_read_request,
  output logic [8:0]  fac1_read_address,
  input  wire  [31:0] fac1_read_data,
  output logic        ref_even_write_request,
  output logic [3:0]  ref_even_write_mask,
  output logic [7:0]  ref_even_write_address,
  output logic [31:0] ref_even_write_data,
  output logic        ref_even_read_request,
  output logic [7:0]  ref_even_read_address,
  input  wire  [31:0] ref_even_read_data,
  output logic        ref_odd_write_request,
  output logic [3:0]  ref_odd_write_mask,
  output logic [7:0]  ref_odd_write_address,
  output logic [31:0] ref_odd_write_data,
  output logic        ref_odd_read_request,
  output logic [7:0]  ref_odd_read_address,
  input  wire  [31:0] ref_odd_read_data
);

  // Ring positions count pixels modulo 1024, and entry i of the ring holds
  // position i mod 512. A frame is a multiple of 4096 pixels, so every frame
  // starts at entry 0.
  localparam int TOKENS        = 32;
  localparam int COEF_BUFFER   = 16;
  localparam int COEF_INFLIGHT = 24;

  logic [9:0] write_position;         // next s_coef_ entry
  logic [9:0] admit_position;         // next pixel admitted
  logic [9:0] update_position;        // next write-back
  logic [9:0] out_position;           // next m_coef_ token

  // WRITE-BACK
  // The bank's write flops load at edge 11, which ends the cycle in which
  // nuc_lms gives the word, with no stage between.
  logic        writeback_write;
  logic [31:0] writeback_data;
  logic        writeback_bank;

  assign writeback_write = update_valid && update_write;
  assign writeback_data  = {update_gain, update_offset};
  assign writeback_bank  = update_position[0];

  // s_coef_ WRITES
  // An entry is overwritten only once m_coef_ has taken its previous
  // occupant, and the write-back has the bank's port 0 first. The lead over
  // m_coef_ is kept in its own counter so that the ready comes from a flop.
  logic [9:0] write_lead;
  logic       write_step;
  logic       pipe_read;

  logic [9:0] coef_ahead;                 // entries written and not yet admitted

  assign write_step       = coef_write || (admit && admit_coef_filler);
  assign coef_write_ready = !write_lead[9] && !(writeback_write && writeback_bank == write_position[0]);
  assign coef_available   = coef_ahead != 10'd0;
  assign coef_lead        = coef_ahead >= 10'd4;
  assign pipe_read        = admit && !admit_coef_filler;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_position  <= '0;
      admit_position  <= '0;
      update_position <= '0;
    end else begin
      // Filler coefficients are consumed while the stream holds its next beat
      if (write_step)
        write_position <= write_position + 10'd1;
      if (admit)
        admit_position <= admit_position + 10'd1;
      if (update_valid)
        update_position <= update_position + 10'd1;
    end
  end

  assign fac0_write_request = coef_write;
  assign fac0_write_mask    = 4'hf;
  assign fac0_write_address = write_position[8:0];
  assign fac0_write_data    = coef_write_data[31:0];
  assign fac1_write_request = coef_write;
  assign fac1_write_mask    = 4'hf;
  assign fac1_write_address = write_position[8:0];
  assign fac1_write_data    = coef_write_data[63:32];

  always_comb begin
    ref_even_write_mask = 4'hf;
    ref_odd_write_mask  = 4'hf;
    if (writeback_write && !writeback_bank) begin
      ref_even_write_request = 1'b1;
      ref_even_write_address = update_position[8:1];
      ref_even_write_data    = writeback_data;
    end else begin
      ref_even_write_request = coef_write && !write_position[0];
      ref_even_write_address = write_position[8:1];
      ref_even_write_data    = coef_write_data[95:64];
    end
    if (writeback_write && writeback_bank) begin
      ref_odd_write_request = 1'b1;
      ref_odd_write_address = update_position[8:1];
      ref_odd_write_data    = writeback_data;
    end else begin
      ref_odd_write_request = coef_write && write_position[0];
      ref_odd_write_address = write_position[8:1];
      ref_odd_write_data    = coef_write_data[95:64];
    end
  end

  // PIPELINE READS, CYCLE 0
  logic [2:0] bank_stage;

  assign fac0_read_request = pipe_read;
  assign fac0_read_address = admit_position[8:0];
  assign fac1_read_request = pipe_read;
  assign fac1_read_address = admit_position[8:0];

  always_ff @(posedge clock)
    bank_stage <= {bank_stage[1:0], admit_position[0]};

  assign coef_a1     = fac0_read_data[15:0];
  assign coef_a2     = fac0_read_data[31:16];
  assign coef_a3     = fac1_read_data[15:0];
  assign coef_g1     = fac1_read_data[31:16];
  assign coef_offset = bank_stage[2] ? ref_odd_read_data[15:0] : ref_even_read_data[15:0];
  assign coef_gain   = bank_stage[2] ? ref_odd_read_data[31:16] : ref_even_read_data[31:16];

  // TOKENS
  // One token per pixel, queued by position at the write-back: tkeep, tlast
  // and tuser of its m_coef_ beat.
  logic [TOKENS-1:0] token_keep;
  logic [TOKENS-1:0] token_last;
  logic [TOKENS-1:0] token_first;
  logic [9:0]        tokens_held;
  logic              token_valid;
  logic              token_keep_head;
  logic              out_bank;
  logic              out_port_free;
  logic [4:0]        out_queued;          // m_coef_ reads in flight and buffer entries
  logic              out_room;
  logic              out_take;
  logic              out_read;

  always_ff @(posedge clock) begin
    if (update_valid) begin
      token_keep[update_position[4:0]]  <= update_keep;
      token_last[update_position[4:0]]  <= update_last;
      token_first[update_position[4:0]] <= update_first;
    end
  end

  assign tokens_held     = update_position - out_position;
  assign token_valid     = update_position != out_position;
  assign token_keep_head = token_keep[out_position[4:0]];
  assign out_bank        = out_position[0];
  assign out_port_free   = !(pipe_read && admit_position[0] == out_bank);
  assign out_room        = out_queued < 5'(COEF_BUFFER);
  assign out_take        = token_valid && out_room && (!token_keep_head || out_port_free);
  assign out_read        = out_take && token_keep_head;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_position <= '0;
      write_lead   <= '0;
      coef_ahead   <= '0;
    end else begin
      if (out_take)
        out_position <= out_position + 10'd1;
      write_lead <= write_lead + 10'(write_step) - 10'(out_take);
      coef_ahead <= coef_ahead + 10'(write_step) - 10'(admit);
    end
  end

  // REFINED READS ON PORT 1
  // The pipeline has port 1 of its bank first; m_coef_ takes the other bank
  // or an idle cycle.
  always_comb begin
    ref_even_read_request = 1'b0;
    ref_even_read_address = admit_position[8:1];
    ref_odd_read_request  = 1'b0;
    ref_odd_read_address  = admit_position[8:1];
    if (pipe_read && !admit_position[0])
      ref_even_read_request = 1'b1;
    else if (out_read && !out_bank) begin
      ref_even_read_request = 1'b1;
      ref_even_read_address = out_position[8:1];
    end
    if (pipe_read && admit_position[0])
      ref_odd_read_request = 1'b1;
    else if (out_read && out_bank) begin
      ref_odd_read_request = 1'b1;
      ref_odd_read_address = out_position[8:1];
    end
  end

  // m_coef_ BUFFER
  // A read sampled at edge n gives its word after edge n + 2, where the
  // token's third stage meets it.
  logic [2:0]  out_valid_stage;
  logic [3:0]  out_token_stage [3];       // bank, keep, last, first
  logic [3:0]  out_token;
  logic [31:0] out_word;
  logic [34:0] coef_word;
  logic        coef_pop;
  logic        coef_buffer_ready;
  logic [4:0]  coef_outstanding;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      out_valid_stage <= '0;
    else
      out_valid_stage <= {out_valid_stage[1:0], out_take};
  end

  always_ff @(posedge clock) begin
    out_token_stage[0] <= {out_bank, token_keep_head, token_last[out_position[4:0]],
                           token_first[out_position[4:0]]};
    out_token_stage[1] <= out_token_stage[0];
    out_token_stage[2] <= out_token_stage[1];
  end

  assign out_token = out_token_stage[2];

  always_comb begin
    if (!out_token[2])
      out_word = 32'd0;
    else if (out_token[3])
      out_word = ref_odd_read_data;
    else
      out_word = ref_even_read_data;
  end

  nuc_axis_fifo #(
    .WIDTH (35),
    .DEPTH (COEF_BUFFER)
  ) coef_fifo (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_data   ({out_token[2:0], out_word}),
    .in_valid  (out_valid_stage[2]),
    .in_ready  (coef_buffer_ready),
    .out_data  (coef_word),
    .out_valid (m_coef_tvalid),
    .out_ready (m_coef_tready),
    .count     ()
  );

  assign coef_pop     = m_coef_tvalid && m_coef_tready;
  assign m_coef_tdata = coef_word[31:0];
  assign m_coef_tkeep = {4{coef_word[34]}};
  assign m_coef_tlast = coef_word[33];
  assign m_coef_tuser = coef_word[32];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      out_queued <= '0;
    else
      out_queued <= out_queued + 5'(out_take) - 5'(coef_pop);
  end

  // ADMISSION CREDIT
  // A beat leaves the buffer five clocks after its write-back at the
  // earliest, so with the write-back at edge 11 a pixel holds its credit for
  // 16 clocks, and 16 credits would keep admission below one pixel per
  // clock. The token queue takes the excess, so the credit counts both.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      coef_outstanding <= '0;
    else
      coef_outstanding <= coef_outstanding + 5'(admit) - 5'(coef_pop);
  end

  assign coef_credit = coef_outstanding < 5'(COEF_INFLIGHT);

  // ASSERTIONS
  // In simulation the synchronized reset starts unknown, so the first edge
  // of a random start comes before the reset has reached the flops. The
  // checks are armed a clock after the reset ends, by a flop that only they
  // read and whose declared start value only simulation uses.
  logic checks_armed = 1'b0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      checks_armed <= 1'b0;
    else
      checks_armed <= 1'b1;
  end

  // Shadow of each entry's step in the ring, for the assertions only:
  // 0 free, 1 written by s_coef_, 2 read by the pipeline, 3 written back.
  logic [511:0] entry_written;
  logic [511:0] entry_read;
  logic [8:0]   write_entry;
  logic [8:0]   admit_entry;
  logic [8:0]   update_entry;
  logic [8:0]   out_entry;
  logic [15:1]  recent_read;
  logic [8:0]   recent_entry [1:15];
  logic [15:1]  recent_match;

  assign write_entry  = write_position[8:0];
  assign admit_entry  = admit_position[8:0];
  assign update_entry = update_position[8:0];
  assign out_entry    = out_position[8:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_written <= '0;
      entry_read    <= '0;
    end else begin
      if (coef_write)
        entry_written[write_entry] <= 1'b1;
      if (pipe_read)
        entry_read[admit_entry] <= 1'b1;
      if (update_valid && update_keep)
        entry_written[update_entry] <= 1'b0;
      if (out_read) begin
        entry_read[out_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      recent_read <= '0;
    end else begin
      recent_read <= {recent_read[14:1], pipe_read};
    end
  end

  always_ff @(posedge clock) begin
    recent_entry[1] <= admit_entry;
    for (int age = 2; age <= 15; age++)
      recent_entry[age] <= recent_entry[age-1];
  end

  always_comb begin
    for (int age = 1; age <= 15; age++)
      recent_match[age] = recent_read[age] && recent_entry[age] == update_entry;
  end

  // Entry states: written (1, 0), read (1, 1), written back (0, 1), free (0, 0)
  ring_write_after_readout: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !coef_write || (!entry_written[write_entry] && !entry_read[write_entry]));

  ring_read_after_write: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !pipe_read || (entry_written[admit_entry] && !entry_read[admit_entry]));

  ring_writeback_after_read: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !(update_valid && update_keep)
    || (entry_written[update_entry] && entry_read[update_entry]));

  ring_readout_after_writeback: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !out_read || (!entry_written[out_entry] && entry_read[out_entry]));

  writeback_within_15: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !(update_valid && update_keep) || recent_match != 15'd0);

  writeback_only_real: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !writeback_write || update_keep);

  writeback_before_stream: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !(coef_write && writeback_write && writeback_bank == write_position[0]));

  no_read_write_collision: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !(ref_even_write_request && ref_even_read_request && ref_even_write_address == ref_even_read_address)
    && !(ref_odd_write_request && ref_odd_read_request && ref_odd_write_address == ref_odd_read_address)
    && !(fac0_write_request && fac0_read_request && fac0_write_address == fac0_read_address)
    && !(fac1_write_request && fac1_read_request && fac1_write_address == fac1_read_address));

  token_queue_bound: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    tokens_held <= 10'(TOKENS) && write_lead <= 10'd512
    && coef_outstanding <= 5'(COEF_INFLIGHT) && out_queued <= 5'(COEF_BUFFER)
    && write_lead == write_position - out_position
    && coef_ahead == write_position - admit_position);

  coef_buffer_room: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !out_valid_stage[2] || coef_buffer_ready);

endmodule

`default_nettype wire
