// Stream framing, start-of-frame commit and pixel admission.
`default_nettype none

module nuc_frame_ctrl (
  input  wire         clock,
  input  wire         reset_n,

  // INPUT STREAMS
  input  wire  [15:0] s_raw_tdata,
  input  wire         s_raw_tvalid,
  output logic        s_raw_tready,
  input  wire         s_raw_tuser,
  input  wire         s_raw_tlast,
  input  wire  [95:0] s_coef_tdata,
  input  wire         s_coef_tvalid,
  output logic        s_coef_tready,
  input  wire         s_coef_tuser,
  input  wire         s_coef_tlast,
  input  wire  [15:0] s_prev_tdata,
  input  wire         s_prev_tvalid,
  output logic        s_prev_tready,
  input  wire         s_prev_tuser,
  input  wire         s_prev_tlast,

  // CORRECTED PIXELS OUT
  output logic [15:0] m_pix_tdata,
  output logic        m_pix_tvalid,
  input  wire         m_pix_tready,
  output logic        m_pix_tuser,
  output logic        m_pix_tlast,

  // STAGED SET
  input  wire         staged_valid,
  input  wire  [31:0] staged_control,
  input  wire  [31:0] staged_geometry,
  input  wire  [31:0] staged_tau,
  input  wire  [31:0] staged_lms,
  input  wire  [31:0] staged_gates,
  input  wire  [31:0] staged_binning,
  input  wire         apb_reset_seen,

  // TILE BUFFER
  output logic        coef_write,
  output logic [95:0] coef_write_data,
  input  wire         coef_write_ready,
  input  wire         coef_available,
  input  wire         coef_lead,
  input  wire         coef_credit,
  output logic        admit,
  output logic        admit_coef_filler,

  // FLAGS READ PORT
  output logic        flags_read_request,
  output logic [7:0]  flags_read_address,
  input  wire  [31:0] flags_read_data,

  // DRIFT
  input  wire         powers_ready,
  output logic        load_tau,
  output logic        load_reset,
  output logic        drift_valid,
  output logic [18:0] drift_tag,
  output logic [13:0] drift_raw,
  output logic        drift_coef_filler,
  input  wire         corrected_valid,
  input  wire  [18:0] corrected_tag,
  input  wire  [13:0] corrected_value,

  // LMS
  output logic [13:0] lms_corrected,
  output logic [13:0] lms_previous,
  output logic        lms_line_start,
  output logic        lms_allow,
  output logic [2:0]  lms_tag,
  input  wire         update_valid,
  output logic        pipeline_enable,
  output logic [3:0]  offset_shift,
  output logic [4:0]  gain_shift,
  output logic        gain_hold,
  output logic [13:0] gradient_threshold,

  // MOTION ESTIMATOR
  output logic        frame_start,
  output logic [10:0] width,
  output logic [10:0] height,
  output logic [3:0]  bin_shift,
  output logic [9:0]  motion_threshold,
  output logic [3:0]  shift_x,
  output logic [3:0]  shift_y,
  output logic        pixel_valid,
  output logic [13:0] pixel_value,
  output logic [10:0] pixel_x,
  output logic [10:0] pixel_y,
  output logic        last_position,
  input  wire         bin_room,
  input  wire         vote_done,
  input  wire  [3:0]  vote_shift_x,
  input  wire  [3:0]  vote_shift_y,
  input  wire  [8:0]  vote_count,
  input  wire         overrun_event,
  input  wire         prevbin_error_event,

  // STATUS
  output logic [5:0]  error_events,
  output logic        status_vote_done,
  output logic [7:0]  status_shift_x,
  output logic [7:0]  status_shift_y,
  output logic [8:0]  status_votes,
  output logic [15:0] frame_count,
  output logic        frame_active
);

  // Pixel tag through nuc_drift: [13:0] previous pixel, [14] raw filler,
  // [15] coefficient filler, [16] previous filler, [17] inside the frame, [18] flag.
  // Tag through nuc_lms: [0] tkeep, [1] tlast, [2] tuser of the m_coef_ beat.

  // SKID BUFFERS
  logic        raw_head_valid;
  logic        raw_head_ready;
  logic [15:0] raw_head;
  logic        coef_head_valid;
  logic        coef_head_ready;
  logic [97:0] coef_head;
  logic        prev_head_valid;
  logic        prev_head_ready;
  logic [15:0] prev_head;

  nuc_axis_skid #(
    .WIDTH (16)
  ) raw_skid (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_data   ({s_raw_tuser, s_raw_tlast, s_raw_tdata[13:0]}),
    .in_valid  (s_raw_tvalid),
    .in_ready  (s_raw_tready),
    .out_data  (raw_head),
    .out_valid (raw_head_valid),
    .out_ready (raw_head_ready)
  );

  nuc_axis_skid #(
    .WIDTH (98)
  ) coef_skid (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_data   ({s_coef_tuser, s_coef_tlast, s_coef_tdata}),
    .in_valid  (s_coef_tvalid),
    .in_ready  (s_coef_tready),
    .out_data  (coef_head),
    .out_valid (coef_head_valid),
    .out_ready (coef_head_ready)
  );

  nuc_axis_skid #(
    .WIDTH (16)
  ) prev_skid (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_data   ({s_prev_tuser, s_prev_tlast, s_prev_tdata[13:0]}),
    .in_valid  (s_prev_tvalid),
    .in_ready  (s_prev_tready),
    .out_data  (prev_head),
    .out_valid (prev_head_valid),
    .out_ready (prev_head_ready)
  );

  // TRACKERS
  logic start_allowed;
  logic frame_seen;
  logic raw_start;
  logic raw_store;
  logic raw_store_ready;
  logic raw_filler;
  logic raw_error;
  logic coef_filler;
  logic coef_error;
  logic prev_store;
  logic prev_store_ready;
  logic prev_filler;
  logic prev_error;
  logic raw_filler_taken;
  logic coef_filler_taken;
  logic prev_filler_taken;
  logic admit_line_end;
  logic admit_frame_end;

  nuc_stream_tracker #(
    .FOLLOWER (1'b0)
  ) raw_tracker (
    .clock           (clock),
    .reset_n         (reset_n),
    .width           (width),
    .height          (height),
    .in_valid        (raw_head_valid),
    .in_user         (raw_head[15]),
    .in_last         (raw_head[14]),
    .in_ready        (raw_head_ready),
    .start_allowed   (start_allowed),
    .frame_open      (1'b0),
    .frame_seen      (frame_seen),
    .start           (raw_start),
    .store_ready     (raw_store_ready),
    .store           (raw_store),
    .filler_taken    (raw_filler_taken),
    .taken_line_end  (admit_line_end),
    .taken_frame_end (admit_frame_end),
    .filler          (raw_filler),
    .framing_error   (raw_error)
  );

  nuc_stream_tracker #(
    .FOLLOWER (1'b1)
  ) coef_tracker (
    .clock           (clock),
    .reset_n         (reset_n),
    .width           (width),
    .height          (height),
    .in_valid        (coef_head_valid),
    .in_user         (coef_head[97]),
    .in_last         (coef_head[96]),
    .in_ready        (coef_head_ready),
    .start_allowed   (1'b0),
    .frame_open      (raw_start),
    .frame_seen      (frame_seen),
    .start           (),
    .store_ready     (coef_write_ready),
    .store           (coef_write),
    .filler_taken    (coef_filler_taken),
    .taken_line_end  (admit_line_end),
    .taken_frame_end (admit_frame_end),
    .filler          (coef_filler),
    .framing_error   (coef_error)
  );

  assign coef_write_data = coef_head[95:0];

  nuc_stream_tracker #(
    .FOLLOWER (1'b1)
  ) prev_tracker (
    .clock           (clock),
    .reset_n         (reset_n),
    .width           (width),
    .height          (height),
    .in_valid        (prev_head_valid),
    .in_user         (prev_head[15]),
    .in_last         (prev_head[14]),
    .in_ready        (prev_head_ready),
    .start_allowed   (1'b0),
    .frame_open      (raw_start),
    .frame_seen      (frame_seen),
    .start           (),
    .store_ready     (prev_store_ready),
    .store           (prev_store),
    .filler_taken    (prev_filler_taken),
    .taken_line_end  (admit_line_end),
    .taken_frame_end (admit_frame_end),
    .filler          (prev_filler),
    .framing_error   (prev_error)
  );

  // RAW AND PREVIOUS QUEUES
  // The raw queue lets the first pixels of a frame wait for their
  // coefficients while s_raw_tready stays high.
  logic [13:0] raw_value;
  logic        raw_value_valid;
  logic        raw_pop;
  logic [3:0]  raw_pending;
  logic [13:0] prev_value;
  logic        prev_value_valid;
  logic        prev_pop;
  logic [2:0]  prev_pending;

  nuc_axis_fifo #(
    .WIDTH (14),
    .DEPTH (8)
  ) raw_fifo (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_data   (raw_head[13:0]),
    .in_valid  (raw_store),
    .in_ready  (raw_store_ready),
    .out_data  (raw_value),
    .out_valid (raw_value_valid),
    .out_ready (raw_pop),
    .count     ()
  );

  nuc_axis_fifo #(
    .WIDTH (14),
    .DEPTH (4)
  ) prev_fifo (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_data   (prev_head[13:0]),
    .in_valid  (prev_store),
    .in_ready  (prev_store_ready),
    .out_data  (prev_value),
    .out_valid (prev_value_valid),
    .out_ready (prev_pop),
    .count     ()
  );

  // Beats stored and not yet admitted, whether or not the queue shows them yet
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      raw_pending  <= '0;
      prev_pending <= '0;
    end else begin
      raw_pending  <= raw_pending + 4'(raw_store) - 4'(raw_pop);
      prev_pending <= prev_pending + 3'(prev_store) - 3'(prev_pop);
    end
  end

  // COMMIT
  logic [10:0] staged_width;
  logic [10:0] staged_height;
  logic        parity_ok;
  logic        geometry_ok;
  logic        staged_ok;
  logic        hold;
  logic        parameter_error;
  logic        lms_enable;
  logic        lms_enable_next;
  logic        frame_allow;

  assign staged_width  = staged_geometry[10:0];
  assign staged_height = staged_geometry[26:16];
  assign parity_ok     = !(^staged_geometry) && !(^staged_tau) && !(^staged_lms)
                      && !(^staged_gates) && !(^staged_binning);
  assign geometry_ok   = staged_width[5:0] == 6'd0 && staged_height[5:0] == 6'd0
                      && staged_width >= 11'd128 && staged_width <= 11'd1280
                      && staged_height >= 11'd128 && staged_height <= 11'd1024;
  assign staged_ok     = parity_ok && geometry_ok;
  assign hold          = staged_control[0];

  assign load_tau        = raw_start && !hold;
  assign load_reset      = !staged_ok;
  assign parameter_error = raw_start && !hold && !staged_ok;

  always_comb begin
    if (hold)
      lms_enable_next = lms_enable;
    else if (staged_ok)
      lms_enable_next = staged_lms[0];
    else
      lms_enable_next = 1'b1;
  end

  // Set in force, reset values of GEOMETRY, LMS, GATES and BINNING
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      width              <= 11'd1280;
      height             <= 11'd1024;
      lms_enable         <= 1'b1;
      offset_shift       <= 4'd4;
      gain_shift         <= 5'd20;
      gain_hold          <= 1'b0;
      gradient_threshold <= 14'd256;
      motion_threshold   <= 10'd64;
      bin_shift          <= 4'd12;
    end else if (raw_start && !hold) begin
      lms_enable <= lms_enable_next;
      if (staged_ok) begin
        width              <= staged_width;
        height             <= staged_height;
        offset_shift       <= staged_lms[7:4];
        gain_shift         <= staged_lms[12:8];
        gain_hold          <= staged_lms[1];
        gradient_threshold <= staged_gates[13:0];
        motion_threshold   <= staged_gates[25:16];
        bin_shift          <= staged_binning[3:0];
      end else begin
        width              <= 11'd1280;
        height             <= 11'd1024;
        offset_shift       <= 4'd4;
        gain_shift         <= 5'd20;
        gain_hold          <= 1'b0;
        gradient_threshold <= 14'd256;
        motion_threshold   <= 10'd64;
        bin_shift          <= 4'd12;
      end
    end
  end

  // FRAME HISTORY AND SHIFTS
  logic       clean_current;
  logic       clean_older;
  logic       clean_newer;
  logic [7:0] voted_older;
  logic [7:0] voted_newer;
  logic       prevbin_seen;
  logic       prevbin_error;
  logic       any_error;

  // Beats dropped before the first raw start of frame after a reset are the
  // tail of a frame cut by the reset and raise no framing error. The
  // s_prevbin_ event comes a clock after its beat, so its mask is a clock late.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_seen   <= 1'b0;
      prevbin_seen <= 1'b0;
    end else begin
      if (raw_start)
        frame_seen <= 1'b1;
      prevbin_seen <= frame_seen;
    end
  end

  assign prevbin_error = prevbin_error_event && prevbin_seen;
  assign any_error     = raw_error || coef_error || prev_error || prevbin_error
                      || parameter_error || overrun_event;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clean_current <= 1'b1;
      clean_older   <= 1'b0;
      clean_newer   <= 1'b0;
    end else if (apb_reset_seen) begin
      // Only a frame in progress is marked, so that a reset in the blanking
      // or at power-up costs the two frames after it, as in mid-frame.
      clean_current <= vote_done || (clean_current && !frame_active && !raw_start);
      clean_older   <= 1'b0;
      clean_newer   <= 1'b0;
    end else if (vote_done) begin
      clean_current <= 1'b1;
      clean_older   <= clean_newer;
      clean_newer   <= clean_current && !any_error;
    end else if (any_error) begin
      clean_current <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      voted_older <= '0;
      voted_newer <= '0;
    end else if (vote_done) begin
      voted_older <= voted_newer;
      voted_newer <= {vote_shift_y, vote_shift_x};
    end
  end

  // The shift voted in the last frame comes into force with every start of
  // frame, HOLD or not.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shift_x     <= '0;
      shift_y     <= '0;
      frame_allow <= 1'b0;
    end else if (raw_start) begin
      shift_x     <= voted_newer[3:0];
      shift_y     <= voted_newer[7:4];
      frame_allow <= lms_enable_next && clean_older && clean_newer
                  && voted_newer == voted_older;
    end
  end

  // START OF FRAME
  logic frame_admitted;
  logic vote_seen;
  logic admit_open;

  assign start_allowed = frame_admitted && vote_seen && staged_valid && powers_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_admitted <= 1'b1;
      vote_seen      <= 1'b1;
      frame_start    <= 1'b0;
      admit_open     <= 1'b0;
      last_position  <= 1'b0;
    end else begin
      frame_start   <= raw_start;
      last_position <= admit && admit_frame_end;
      if (raw_start)
        frame_admitted <= 1'b0;
      else if (admit && admit_frame_end)
        frame_admitted <= 1'b1;
      if (raw_start)
        vote_seen <= 1'b0;
      else if (vote_done)
        vote_seen <= 1'b1;
      // Admission opens a cycle after the commit, once the bounds below follow
      // the set in force.
      if (frame_start)
        admit_open <= 1'b1;
      else if (admit && admit_frame_end)
        admit_open <= 1'b0;
    end
  end

  // ADMISSION
  logic        raw_real;
  logic        prev_real;
  logic        raw_ready;
  logic        prev_ready;
  logic        coef_ready;
  logic [4:0]  pix_outstanding;
  logic        pix_credit;
  logic        pix_pop;
  logic [10:0] admit_x;
  logic [10:0] admit_y;
  logic        frame_begin;
  logic        lead_ready;

  assign raw_real   = raw_pending != 4'd0;
  assign prev_real  = prev_pending != 3'd0;
  assign raw_ready  = raw_real ? raw_value_valid : raw_filler;
  assign prev_ready = prev_real ? prev_value_valid : prev_filler;
  assign coef_ready = coef_available || coef_filler;
  assign pix_credit = !pix_outstanding[4];

  // The coefficient stream restarts with no lead at each start of frame. A
  // write-back holds its bank's port 0 ahead of the stream, so with no lead
  // the stream falls behind at the first write-backs, and every stall of
  // admission that follows moves later write-backs onto the stream's bank
  // again. The first pixel therefore waits for a lead of four entries. It
  // waits no longer once the stream is filler there, which also covers a
  // stream that ends its frame early, or once the raw queue is nearly full.
  assign frame_begin = admit_x == 11'd0 && admit_y == 11'd0;
  assign lead_ready  = !frame_begin || coef_lead || coef_filler || raw_pending >= 4'd6;

  assign admit = admit_open && raw_ready && coef_ready && prev_ready
              && pix_credit && coef_credit && bin_room && lead_ready;

  assign admit_coef_filler = !coef_available;
  assign raw_pop           = admit && raw_real;
  assign prev_pop          = admit && prev_real;
  assign raw_filler_taken  = admit && !raw_real;
  assign coef_filler_taken = admit && !coef_available;
  assign prev_filler_taken = admit && !prev_real;
  assign admit_line_end    = admit_x == width - 11'd1;
  assign admit_frame_end   = admit_line_end && admit_y == height - 11'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      admit_x <= '0;
      admit_y <= '0;
    end else if (admit) begin
      if (admit_line_end) begin
        admit_x <= '0;
        admit_y <= admit_frame_end ? 11'd0 : admit_y + 11'd1;
      end else begin
        admit_x <= admit_x + 11'd1;
      end
    end
  end

  // PIPELINE CLOCK
  // nuc_drift and nuc_lms run while a pixel is in flight, until the edge
  // that clears the last valid flag, and while the powers follow a new tau.
  // They also run while the reset is held, because a reset that is low from
  // power-up has no falling edge and only a clock loads their reset values.
  logic [3:0] pixels_in_flight;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      pixels_in_flight <= '0;
    else
      pixels_in_flight <= pixels_in_flight + 4'(admit) - 4'(update_valid);
  end

  assign pipeline_enable = !reset_n || admit || pixels_in_flight != 4'd0 || load_tau || !powers_ready;

  // m_pix_ entries held or in flight toward the buffer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      pix_outstanding <= '0;
    else
      pix_outstanding <= pix_outstanding + 5'(admit) - 5'(pix_pop);
  end

  // DISPLACED POSITION BOUNDS
  // Frame n fetches s_prev_ displaced by 8 S(n - 1), the shift in force.
  logic signed [6:0] shift_pixels_x;
  logic signed [6:0] shift_pixels_y;
  logic [10:0]       inside_x_low;
  logic [10:0]       inside_x_high;
  logic [10:0]       inside_y_low;
  logic [10:0]       inside_y_high;
  logic [3:0]        flag_stride;
  logic              inside_frame;

  assign shift_pixels_x = {shift_x, 3'b000};
  assign shift_pixels_y = {shift_y, 3'b000};

  always_ff @(posedge clock) begin
    inside_x_low  <= shift_x[3] ? 11'(-shift_pixels_x) : 11'd0;
    inside_x_high <= shift_x[3] ? width : width - 11'(shift_pixels_x);
    inside_y_low  <= shift_y[3] ? 11'(-shift_pixels_y) : 11'd0;
    inside_y_high <= shift_y[3] ? height : height - 11'(shift_pixels_y);
    flag_stride   <= 4'((width + 11'd127) >> 7);
  end

  assign inside_frame = admit_x >= inside_x_low && admit_x < inside_x_high
                     && admit_y >= inside_y_low && admit_y < inside_y_high;

  // FLAG READ
  // Word (y / 64) ceil(W / 128) + x / 128, half x / 64 mod 2,
  // bit 4 ((y / 16) mod 4) + (x / 16) mod 4.
  logic [7:0] flag_row_base;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      flag_row_base <= '0;
    else if (admit && admit_frame_end)
      flag_row_base <= '0;
    else if (admit && admit_line_end && admit_y[5:0] == 6'd63)
      flag_row_base <= flag_row_base + 8'(flag_stride);
  end

  assign flags_read_request = admit;
  assign flags_read_address = flag_row_base + 8'(admit_x[10:7]);

  // TAG PIPELINE
  // A pixel admitted at edge n is in its cycle 0 after that edge, and its
  // coefficients and flag word arrive in cycle 2.
  logic [2:0]  valid_stage;
  logic [13:0] raw_stage      [3];
  logic [13:0] previous_stage [3];
  logic [2:0]  fillers_stage  [3];        // previous, coefficients, raw
  logic [2:0]  inside_stage;
  logic [4:0]  flag_bit_stage [3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[1:0], admit};
  end

  always_ff @(posedge clock) begin
    raw_stage[0]      <= raw_real ? raw_value : 14'd0;
    previous_stage[0] <= prev_real ? prev_value : 14'd0;
    fillers_stage[0]  <= {!prev_real, !coef_available, !raw_real};
    inside_stage[0]   <= inside_frame;
    flag_bit_stage[0] <= {admit_x[6], admit_y[5:4], admit_x[5:4]};
    for (int stage = 1; stage <= 2; stage++) begin
      raw_stage[stage]      <= raw_stage[stage-1];
      previous_stage[stage] <= previous_stage[stage-1];
      fillers_stage[stage]  <= fillers_stage[stage-1];
      inside_stage[stage]   <= inside_stage[stage-1];
      flag_bit_stage[stage] <= flag_bit_stage[stage-1];
    end
  end

  assign drift_valid       = valid_stage[2];
  assign drift_raw         = raw_stage[2];
  assign drift_coef_filler = fillers_stage[2][1];
  assign drift_tag         = {flags_read_data[flag_bit_stage[2]], inside_stage[2],
                              fillers_stage[2], previous_stage[2]};

  // CYCLE 6
  logic [10:0] corrected_x;
  logic [10:0] corrected_y;
  logic        corrected_line_end;
  logic        corrected_first;
  logic [13:0] corrected_pixel;
  logic        corrected_raw_filler;
  logic        corrected_coef_filler;
  logic        corrected_prev_filler;

  assign corrected_raw_filler  = corrected_tag[14];
  assign corrected_coef_filler = corrected_tag[15];
  assign corrected_prev_filler = corrected_tag[16];
  assign corrected_line_end    = corrected_x == width - 11'd1;
  assign corrected_first       = corrected_x == 11'd0 && corrected_y == 11'd0;
  assign corrected_pixel       = corrected_raw_filler ? 14'd0 : corrected_value;

  // Positions of the corrected pixels, which leave nuc_drift in raster order
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      corrected_x <= '0;
      corrected_y <= '0;
    end else if (frame_start) begin
      corrected_x <= '0;
      corrected_y <= '0;
    end else if (corrected_valid) begin
      if (corrected_line_end) begin
        corrected_x <= '0;
        corrected_y <= corrected_y == height - 11'd1 ? 11'd0 : corrected_y + 11'd1;
      end else begin
        corrected_x <= corrected_x + 11'd1;
      end
    end
  end

  assign pixel_valid = corrected_valid;
  assign pixel_value = corrected_pixel;
  assign pixel_x     = corrected_x;
  assign pixel_y     = corrected_y;

  assign lms_corrected  = corrected_pixel;
  assign lms_previous   = corrected_tag[13:0];
  assign lms_line_start = corrected_x == 11'd0;
  assign lms_allow      = frame_allow && !corrected_raw_filler && !corrected_coef_filler
                       && !corrected_prev_filler && corrected_tag[17] && !corrected_tag[18];
  assign lms_tag        = {corrected_first, corrected_line_end, !corrected_coef_filler};

  // m_pix_ BUFFER
  logic [15:0] pix_word;
  logic        pix_buffer_ready;

  nuc_axis_fifo #(
    .WIDTH (16),
    .DEPTH (16)
  ) pix_fifo (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_data   ({corrected_first, corrected_line_end, corrected_pixel}),
    .in_valid  (corrected_valid),
    .in_ready  (pix_buffer_ready),
    .out_data  (pix_word),
    .out_valid (m_pix_tvalid),
    .out_ready (m_pix_tready),
    .count     ()
  );

  assign pix_pop     = m_pix_tvalid && m_pix_tready;
  assign m_pix_tdata = {2'b00, pix_word[13:0]};
  assign m_pix_tuser = pix_word[15];
  assign m_pix_tlast = pix_word[14];

  // STATUS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_events     <= '0;
      status_vote_done <= 1'b0;
      status_shift_x   <= '0;
      status_shift_y   <= '0;
      status_votes     <= '0;
      frame_count      <= '0;
      frame_active     <= 1'b0;
    end else begin
      error_events     <= {overrun_event, parameter_error, prevbin_error,
                           prev_error, coef_error, raw_error};
      status_vote_done <= vote_done;
      if (vote_done) begin
        status_shift_x <= {{4{vote_shift_x[3]}}, vote_shift_x};
        status_shift_y <= {{4{vote_shift_y[3]}}, vote_shift_y};
        status_votes   <= vote_count;
        frame_count    <= frame_count + 16'd1;
      end
      if (raw_start)
        frame_active <= 1'b1;
      else if (vote_done)
        frame_active <= 1'b0;
    end
  end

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

  pixel_buffer_room: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    pix_outstanding <= 5'd16 && (!corrected_valid || pix_buffer_ready));

  pixels_in_flight_bound: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    pixels_in_flight <= 4'd11);

  // nuc_lms copies the set in force one pipeline clock late, so the commit
  // must find the pipeline empty.
  commit_with_pipeline_empty: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !load_tau || pixels_in_flight == 4'd0);

  admission_inside_frame: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !admit || (admit_x < width && admit_y < height));

  start_after_whole_frame: assert property (
    @(posedge clock) disable iff (!reset_n || !checks_armed)
    !raw_start || (!admit_open && raw_pending == 4'd0 && !raw_filler && !coef_filler && !prev_filler));

endmodule

`default_nettype wire
