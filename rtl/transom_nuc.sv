// Shutterless nonuniformity correction with motion-gated LMS refinement.
`default_nettype none

module transom_nuc #(
  parameter int SAD_COLUMNS = 9
) (
  input  wire         clk_pix,
  input  wire         rst_pix_n,
  input  wire         clk_apb,
  input  wire         rst_apb_n,

  input  wire  [15:0] s_raw_tdata,
  input  wire         s_raw_tvalid,
  output wire         s_raw_tready,
  input  wire         s_raw_tuser,
  input  wire         s_raw_tlast,

  input  wire  [95:0] s_coef_tdata,
  input  wire         s_coef_tvalid,
  output wire         s_coef_tready,
  input  wire         s_coef_tuser,
  input  wire         s_coef_tlast,

  input  wire  [15:0] s_prev_tdata,
  input  wire         s_prev_tvalid,
  output wire         s_prev_tready,
  input  wire         s_prev_tuser,
  input  wire         s_prev_tlast,

  input  wire  [31:0] s_prevbin_tdata,
  input  wire         s_prevbin_tvalid,
  output wire         s_prevbin_tready,
  input  wire         s_prevbin_tuser,
  input  wire         s_prevbin_tlast,

  output wire  [15:0] m_pix_tdata,
  output wire         m_pix_tvalid,
  input  wire         m_pix_tready,
  output wire         m_pix_tuser,
  output wire         m_pix_tlast,

  output wire  [31:0] m_coef_tdata,
  output wire  [3:0]  m_coef_tkeep,
  output wire         m_coef_tvalid,
  input  wire         m_coef_tready,
  output wire         m_coef_tuser,
  output wire         m_coef_tlast,

  output wire  [31:0] m_bin_tdata,
  output wire         m_bin_tvalid,
  input  wire         m_bin_tready,
  output wire         m_bin_tuser,
  output wire         m_bin_tlast,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire  [11:0] apb_paddr,
  input  wire  [31:0] apb_pwdata,
  output wire  [31:0] apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  output wire         irq,

  input  wire  [7:0]  scan_in,
  output wire  [7:0]  scan_out,
  input  wire         scan_en,
  input  wire         test_mode
);

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // RESETS
  wire pixel_reset_n;
  wire apb_reset_n;

  nuc_reset_sync pixel_reset_sync (
    .clock       (clk_pix),
    .reset_in_n  (rst_pix_n),
    .test_mode   (test_mode),
    .reset_out_n (pixel_reset_n)
  );

  nuc_reset_sync apb_reset_sync (
    .clock       (clk_apb),
    .reset_in_n  (rst_apb_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // REGISTERS AND CROSSING
  wire [31:0] control;
  wire [31:0] geometry;
  wire [31:0] tau;
  wire [31:0] lms;
  wire [31:0] gates;
  wire [31:0] binning;
  wire        status_update;
  wire [5:0]  status_error_events;
  wire        status_vote_done;
  wire [7:0]  status_shift_x;
  wire [7:0]  status_shift_y;
  wire [8:0]  status_votes;
  wire [15:0] status_frame_count;
  wire        status_frame_active;
  wire        status_staged;
  wire        staged_valid;
  wire        staged_strobe;
  wire [31:0] staged_control;
  wire [31:0] staged_geometry;
  wire [31:0] staged_tau;
  wire [31:0] staged_lms;
  wire [31:0] staged_gates;
  wire [31:0] staged_binning;
  wire        apb_reset_seen;
  wire [5:0]  pixel_error_events;
  wire        pixel_vote_done;
  wire [7:0]  pixel_shift_x;
  wire [7:0]  pixel_shift_y;
  wire [8:0]  pixel_votes;
  wire [15:0] pixel_frame_count;
  wire        pixel_frame_active;

  nuc_apb_regs #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) registers (
    .clock               (clk_apb),
    .reset_n             (apb_reset_n),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .control             (control),
    .geometry            (geometry),
    .tau                 (tau),
    .lms                 (lms),
    .gates               (gates),
    .binning             (binning),
    .status_update       (status_update),
    .status_error_events (status_error_events),
    .status_vote_done    (status_vote_done),
    .status_shift_x      (status_shift_x),
    .status_shift_y      (status_shift_y),
    .status_votes        (status_votes),
    .status_frame_count  (status_frame_count),
    .status_frame_active (status_frame_active),
    .status_staged       (status_staged)
  );

  nuc_param_cdc crossing (
    .apb_clock           (clk_apb),
    .apb_reset_n         (apb_reset_n),
    .control             (control),
    .geometry            (geometry),
    .tau                 (tau),
    .lms                 (lms),
    .gates               (gates),
    .binning             (binning),
    .status_update       (status_update),
    .status_error_events (status_error_events),
    .status_vote_done    (status_vote_done),
    .status_shift_x      (status_shift_x),
    .status_shift_y      (status_shift_y),
    .status_votes        (status_votes),
    .status_frame_count  (status_frame_count),
    .status_frame_active (status_frame_active),
    .status_staged       (status_staged),
    .pixel_clock         (clk_pix),
    .pixel_reset_n       (pixel_reset_n),
    .staged_valid        (staged_valid),
    .staged_strobe       (staged_strobe),
    .staged_control      (staged_control),
    .staged_geometry     (staged_geometry),
    .staged_tau          (staged_tau),
    .staged_lms          (staged_lms),
    .staged_gates        (staged_gates),
    .staged_binning      (staged_binning),
    .apb_reset_seen      (apb_reset_seen),
    .pixel_error_events  (pixel_error_events),
    .pixel_vote_done     (pixel_vote_done),
    .pixel_shift_x       (pixel_shift_x),
    .pixel_shift_y       (pixel_shift_y),
    .pixel_votes         (pixel_votes),
    .pixel_frame_count   (pixel_frame_count),
    .pixel_frame_active  (pixel_frame_active)
  );

  // MACROS
  wire        fac0_write_request;
  wire [3:0]  fac0_write_mask;
  wire [8:0]  fac0_write_address;
  wire [31:0] fac0_write_data;
  wire        fac0_read_request;
  wire [8:0]  fac0_read_address;
  wire [31:0] fac0_read_data;
  wire        fac1_write_request;
  wire [3:0]  fac1_write_mask;
  wire [8:0]  fac1_write_address;
  wire [31:0] fac1_write_data;
  wire        fac1_read_request;
  wire [8:0]  fac1_read_address;
  wire [31:0] fac1_read_data;
  wire        ref_even_write_request;
  wire [3:0]  ref_even_write_mask;
  wire [7:0]  ref_even_write_address;
  wire [31:0] ref_even_write_data;
  wire        ref_even_read_request;
  wire [7:0]  ref_even_read_address;
  wire [31:0] ref_even_read_data;
  wire        ref_odd_write_request;
  wire [3:0]  ref_odd_write_mask;
  wire [7:0]  ref_odd_write_address;
  wire [31:0] ref_odd_write_data;
  wire        ref_odd_read_request;
  wire [7:0]  ref_odd_read_address;
  wire [31:0] ref_odd_read_data;
  wire        colsum_write_request;
  wire [3:0]  colsum_write_mask;
  wire [7:0]  colsum_write_address;
  wire [31:0] colsum_write_data;
  wire        colsum_read_request;
  wire [7:0]  colsum_read_address;
  wire [31:0] colsum_read_data;
  wire        ring_write_request;
  wire [3:0]  ring_write_mask;
  wire [8:0]  ring_write_address;
  wire [31:0] ring_write_data;
  wire        ring_read_request;
  wire [8:0]  ring_read_address;
  wire [31:0] ring_read_data;
  wire        band0_write_request;
  wire [3:0]  band0_write_mask;
  wire [8:0]  band0_write_address;
  wire [31:0] band0_write_data;
  wire        band0_read_request;
  wire [8:0]  band0_read_address;
  wire [31:0] band0_read_data;
  wire        band1_write_request;
  wire [3:0]  band1_write_mask;
  wire [8:0]  band1_write_address;
  wire [31:0] band1_write_data;
  wire        band1_read_request;
  wire [8:0]  band1_read_address;
  wire [31:0] band1_read_data;
  wire        flags_write_request;
  wire [3:0]  flags_write_mask;
  wire [7:0]  flags_write_address;
  wire [31:0] flags_write_data;
  wire        flags_read_request;
  wire [7:0]  flags_read_address;
  wire [31:0] flags_read_data;

  nuc_sram_512x32 fac0 (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (fac0_write_request),
    .write_mask    (fac0_write_mask),
    .write_address (fac0_write_address),
    .write_data    (fac0_write_data),
    .read_request  (fac0_read_request),
    .read_address  (fac0_read_address),
    .read_data     (fac0_read_data)
  );

  nuc_sram_512x32 fac1 (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (fac1_write_request),
    .write_mask    (fac1_write_mask),
    .write_address (fac1_write_address),
    .write_data    (fac1_write_data),
    .read_request  (fac1_read_request),
    .read_address  (fac1_read_address),
    .read_data     (fac1_read_data)
  );

  nuc_sram_256x32 ref_even (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (ref_even_write_request),
    .write_mask    (ref_even_write_mask),
    .write_address (ref_even_write_address),
    .write_data    (ref_even_write_data),
    .read_request  (ref_even_read_request),
    .read_address  (ref_even_read_address),
    .read_data     (ref_even_read_data)
  );

  nuc_sram_256x32 ref_odd (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (ref_odd_write_request),
    .write_mask    (ref_odd_write_mask),
    .write_address (ref_odd_write_address),
    .write_data    (ref_odd_write_data),
    .read_request  (ref_odd_read_request),
    .read_address  (ref_odd_read_address),
    .read_data     (ref_odd_read_data)
  );

  nuc_sram_256x32 colsum (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (colsum_write_request),
    .write_mask    (colsum_write_mask),
    .write_address (colsum_write_address),
    .write_data    (colsum_write_data),
    .read_request  (colsum_read_request),
    .read_address  (colsum_read_address),
    .read_data     (colsum_read_data)
  );

  nuc_sram_512x32 ring (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (ring_write_request),
    .write_mask    (ring_write_mask),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_request  (ring_read_request),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data)
  );

  nuc_sram_512x32 band0 (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (band0_write_request),
    .write_mask    (band0_write_mask),
    .write_address (band0_write_address),
    .write_data    (band0_write_data),
    .read_request  (band0_read_request),
    .read_address  (band0_read_address),
    .read_data     (band0_read_data)
  );

  nuc_sram_512x32 band1 (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (band1_write_request),
    .write_mask    (band1_write_mask),
    .write_address (band1_write_address),
    .write_data    (band1_write_data),
    .read_request  (band1_read_request),
    .read_address  (band1_read_address),
    .read_data     (band1_read_data)
  );

  nuc_sram_256x32 flags (
    .clock         (clk_pix),
    .reset_n       (pixel_reset_n),
    .scan_en       (scan_en),
    .write_request (flags_write_request),
    .write_mask    (flags_write_mask),
    .write_address (flags_write_address),
    .write_data    (flags_write_data),
    .read_request  (flags_read_request),
    .read_address  (flags_read_address),
    .read_data     (flags_read_data)
  );

  // FRAME CONTROL
  wire        coef_write;
  wire [95:0] coef_write_data;
  wire        coef_write_ready;
  wire        coef_available;
  wire        coef_lead;
  wire        coef_credit;
  wire        admit;
  wire        admit_coef_filler;
  wire        powers_ready;
  wire        load_tau;
  wire        load_reset;
  wire        drift_valid;
  wire [18:0] drift_tag;
  wire [13:0] drift_raw;
  wire        drift_coef_filler;
  wire        corrected_valid;
  wire [18:0] corrected_tag;
  wire [13:0] corrected_value;
  wire [20:0] corrected_difference;
  wire [15:0] corrected_offset;
  wire [15:0] corrected_gain;
  wire [13:0] lms_corrected;
  wire [13:0] lms_previous;
  wire        lms_line_start;
  wire        lms_allow;
  wire [2:0]  lms_tag;
  wire        update_valid;
  wire        pipeline_enable;
  wire        pipeline_clock;
  wire [3:0]  offset_shift;
  wire [4:0]  gain_shift;
  wire        gain_hold;
  wire [13:0] gradient_threshold;
  wire        frame_start;
  wire [10:0] width;
  wire [10:0] height;
  wire [3:0]  bin_shift;
  wire [9:0]  motion_threshold;
  wire [3:0]  shift_x;
  wire [3:0]  shift_y;
  wire        pixel_valid;
  wire [13:0] pixel_value;
  wire [10:0] pixel_x;
  wire [10:0] pixel_y;
  wire        last_position;
  wire        bin_room;
  wire        vote_done;
  wire [3:0]  vote_shift_x;
  wire [3:0]  vote_shift_y;
  wire [8:0]  vote_count;
  wire        overrun_event;
  wire        prevbin_error_event;

  nuc_frame_ctrl frame_ctrl (
    .clock               (clk_pix),
    .reset_n             (pixel_reset_n),
    .s_raw_tdata         (s_raw_tdata),
    .s_raw_tvalid        (s_raw_tvalid),
    .s_raw_tready        (s_raw_tready),
    .s_raw_tuser         (s_raw_tuser),
    .s_raw_tlast         (s_raw_tlast),
    .s_coef_tdata        (s_coef_tdata),
    .s_coef_tvalid       (s_coef_tvalid),
    .s_coef_tready       (s_coef_tready),
    .s_coef_tuser        (s_coef_tuser),
    .s_coef_tlast        (s_coef_tlast),
    .s_prev_tdata        (s_prev_tdata),
    .s_prev_tvalid       (s_prev_tvalid),
    .s_prev_tready       (s_prev_tready),
    .s_prev_tuser        (s_prev_tuser),
    .s_prev_tlast        (s_prev_tlast),
    .m_pix_tdata         (m_pix_tdata),
    .m_pix_tvalid        (m_pix_tvalid),
    .m_pix_tready        (m_pix_tready),
    .m_pix_tuser         (m_pix_tuser),
    .m_pix_tlast         (m_pix_tlast),
    .staged_valid        (staged_valid),
    .staged_control      (staged_control),
    .staged_geometry     (staged_geometry),
    .staged_tau          (staged_tau),
    .staged_lms          (staged_lms),
    .staged_gates        (staged_gates),
    .staged_binning      (staged_binning),
    .apb_reset_seen      (apb_reset_seen),
    .coef_write          (coef_write),
    .coef_write_data     (coef_write_data),
    .coef_write_ready    (coef_write_ready),
    .coef_available      (coef_available),
    .coef_lead           (coef_lead),
    .coef_credit         (coef_credit),
    .admit               (admit),
    .admit_coef_filler   (admit_coef_filler),
    .flags_read_request  (flags_read_request),
    .flags_read_address  (flags_read_address),
    .flags_read_data     (flags_read_data),
    .powers_ready        (powers_ready),
    .load_tau            (load_tau),
    .load_reset          (load_reset),
    .drift_valid         (drift_valid),
    .drift_tag           (drift_tag),
    .drift_raw           (drift_raw),
    .drift_coef_filler   (drift_coef_filler),
    .corrected_valid     (corrected_valid),
    .corrected_tag       (corrected_tag),
    .corrected_value     (corrected_value),
    .lms_corrected       (lms_corrected),
    .lms_previous        (lms_previous),
    .lms_line_start      (lms_line_start),
    .lms_allow           (lms_allow),
    .lms_tag             (lms_tag),
    .update_valid        (update_valid),
    .pipeline_enable     (pipeline_enable),
    .offset_shift        (offset_shift),
    .gain_shift          (gain_shift),
    .gain_hold           (gain_hold),
    .gradient_threshold  (gradient_threshold),
    .frame_start         (frame_start),
    .width               (width),
    .height              (height),
    .bin_shift           (bin_shift),
    .motion_threshold    (motion_threshold),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .pixel_valid         (pixel_valid),
    .pixel_value         (pixel_value),
    .pixel_x             (pixel_x),
    .pixel_y             (pixel_y),
    .last_position       (last_position),
    .bin_room            (bin_room),
    .vote_done           (vote_done),
    .vote_shift_x        (vote_shift_x),
    .vote_shift_y        (vote_shift_y),
    .vote_count          (vote_count),
    .overrun_event       (overrun_event),
    .prevbin_error_event (prevbin_error_event),
    .error_events        (pixel_error_events),
    .status_vote_done    (pixel_vote_done),
    .status_shift_x      (pixel_shift_x),
    .status_shift_y      (pixel_shift_y),
    .status_votes        (pixel_votes),
    .frame_count         (pixel_frame_count),
    .frame_active        (pixel_frame_active)
  );

  // COEFFICIENT RING
  wire [15:0] coef_a1;
  wire [15:0] coef_a2;
  wire [15:0] coef_a3;
  wire [15:0] coef_g1;
  wire [15:0] coef_offset;
  wire [15:0] coef_gain;
  wire [2:0]  update_tag;
  wire        update_write;
  wire [15:0] update_offset;
  wire [15:0] update_gain;

  nuc_tile_buffer tile_buffer (
    .clock                  (clk_pix),
    .reset_n                (pixel_reset_n),
    .coef_write             (coef_write),
    .coef_write_data        (coef_write_data),
    .coef_write_ready       (coef_write_ready),
    .coef_available         (coef_available),
    .coef_lead              (coef_lead),
    .admit                  (admit),
    .admit_coef_filler      (admit_coef_filler),
    .coef_credit            (coef_credit),
    .coef_a1                (coef_a1),
    .coef_a2                (coef_a2),
    .coef_a3                (coef_a3),
    .coef_g1                (coef_g1),
    .coef_offset            (coef_offset),
    .coef_gain              (coef_gain),
    .update_valid           (update_valid),
    .update_write           (update_write),
    .update_offset          (update_offset),
    .update_gain            (update_gain),
    .update_keep            (update_tag[0]),
    .update_last            (update_tag[1]),
    .update_first           (update_tag[2]),
    .m_coef_tdata           (m_coef_tdata),
    .m_coef_tkeep           (m_coef_tkeep),
    .m_coef_tvalid          (m_coef_tvalid),
    .m_coef_tready          (m_coef_tready),
    .m_coef_tuser           (m_coef_tuser),
    .m_coef_tlast           (m_coef_tlast),
    .fac0_write_request     (fac0_write_request),
    .fac0_write_mask        (fac0_write_mask),
    .fac0_write_address     (fac0_write_address),
    .fac0_write_data        (fac0_write_data),
    .fac0_read_request      (fac0_read_request),
    .fac0_read_address      (fac0_read_address),
    .fac0_read_data         (fac0_read_data),
    .fac1_write_request     (fac1_write_request),
    .fac1_write_mask        (fac1_write_mask),
    .fac1_write_address     (fac1_write_address),
    .fac1_write_data        (fac1_write_data),
    .fac1_read_request      (fac1_read_request),
    .fac1_read_address      (fac1_read_address),
    .fac1_read_data         (fac1_read_data),
    .ref_even_write_request (ref_even_write_request),
    .ref_even_write_mask    (ref_even_write_mask),
    .ref_even_write_address (ref_even_write_address),
    .ref_even_write_data    (ref_even_write_data),
    .ref_even_read_request  (ref_even_read_request),
    .ref_even_read_address  (ref_even_read_address),
    .ref_even_read_data     (ref_even_read_data),
    .ref_odd_write_request  (ref_odd_write_request),
    .ref_odd_write_mask     (ref_odd_write_mask),
    .ref_odd_write_address  (ref_odd_write_address),
    .ref_odd_write_data     (ref_odd_write_data),
    .ref_odd_read_request   (ref_odd_read_request),
    .ref_odd_read_address   (ref_odd_read_address),
    .ref_odd_read_data      (ref_odd_read_data)
  );

  // CORRECTION AND UPDATE
  nuc_clock_gate pipeline_gate (
    .clock       (clk_pix),
    .enable      (pipeline_enable),
    .scan_en     (scan_en),
    .gated_clock (pipeline_clock)
  );

  nuc_drift #(
    .TAG_WIDTH (19)
  ) drift (
    .clock          (pipeline_clock),
    .reset_n        (pixel_reset_n),
    .staged_tau     (staged_tau[15:0]),
    .load_tau       (load_tau),
    .load_reset     (load_reset),
    .powers_ready   (powers_ready),
    .in_valid       (drift_valid),
    .in_tag         (drift_tag),
    .in_raw         (drift_raw),
    .in_a1          (coef_a1),
    .in_a2          (coef_a2),
    .in_a3          (coef_a3),
    .in_g1          (coef_g1),
    .in_offset      (coef_offset),
    .in_gain        (coef_gain),
    .in_coef_filler (drift_coef_filler),
    .out_valid      (corrected_valid),
    .out_tag        (corrected_tag),
    .out_corrected  (corrected_value),
    .out_difference (corrected_difference),
    .out_offset     (corrected_offset),
    .out_gain       (corrected_gain)
  );

  nuc_lms #(
    .TAG_WIDTH (3)
  ) update (
    .clock              (pipeline_clock),
    .reset_n            (pixel_reset_n),
    .in_valid           (corrected_valid),
    .in_tag             (lms_tag),
    .in_corrected       (lms_corrected),
    .in_difference      (corrected_difference),
    .in_offset          (corrected_offset),
    .in_gain            (corrected_gain),
    .in_previous        (lms_previous),
    .in_line_start      (lms_line_start),
    .in_allow           (lms_allow),
    .offset_shift       (offset_shift),
    .gain_shift         (gain_shift),
    .gain_hold          (gain_hold),
    .gradient_threshold (gradient_threshold),
    .out_valid          (update_valid),
    .out_tag            (update_tag),
    .out_update         (update_write),
    .out_offset         (update_offset),
    .out_gain           (update_gain)
  );

  // MOTION ESTIMATOR
  wire       row_begin;
  wire       row_done;
  wire [7:0] band_rows;
  wire [4:0] block_row;
  wire       block_shift_valid;
  wire [3:0] block_shift_x;
  wire [3:0] block_shift_y;
  wire       row_commit;
  wire       frame_done;

  nuc_binning binning_unit (
    .clock                (clk_pix),
    .reset_n              (pixel_reset_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .width                (width),
    .bin_shift            (bin_shift),
    .pixel_valid          (pixel_valid),
    .pixel_value          (pixel_value),
    .pixel_x              (pixel_x),
    .pixel_y              (pixel_y),
    .bin_room             (bin_room),
    .row_begin            (row_begin),
    .row_done             (row_done),
    .colsum_write_request (colsum_write_request),
    .colsum_write_mask    (colsum_write_mask),
    .colsum_write_address (colsum_write_address),
    .colsum_write_data    (colsum_write_data),
    .colsum_read_request  (colsum_read_request),
    .colsum_read_address  (colsum_read_address),
    .colsum_read_data     (colsum_read_data),
    .ring_write_request   (ring_write_request),
    .ring_write_mask      (ring_write_mask),
    .ring_write_address   (ring_write_address),
    .ring_write_data      (ring_write_data),
    .m_bin_tdata          (m_bin_tdata),
    .m_bin_tvalid         (m_bin_tvalid),
    .m_bin_tready         (m_bin_tready),
    .m_bin_tuser          (m_bin_tuser),
    .m_bin_tlast          (m_bin_tlast)
  );

  nuc_band #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) band (
    .clock               (clk_pix),
    .reset_n             (pixel_reset_n),
    .frame_start         (frame_start),
    .vote_done           (vote_done),
    .width               (width),
    .height              (height),
    .block_row           (block_row),
    .s_prevbin_tdata     (s_prevbin_tdata),
    .s_prevbin_tvalid    (s_prevbin_tvalid),
    .s_prevbin_tready    (s_prevbin_tready),
    .s_prevbin_tuser     (s_prevbin_tuser),
    .s_prevbin_tlast     (s_prevbin_tlast),
    .band0_write_request (band0_write_request),
    .band0_write_mask    (band0_write_mask),
    .band0_write_address (band0_write_address),
    .band0_write_data    (band0_write_data),
    .band1_write_request (band1_write_request),
    .band1_write_mask    (band1_write_mask),
    .band1_write_address (band1_write_address),
    .band1_write_data    (band1_write_data),
    .band_rows           (band_rows),
    .prevbin_error_event (prevbin_error_event)
  );

  nuc_motion_ctrl #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) motion (
    .clock               (clk_pix),
    .reset_n             (pixel_reset_n),
    .scan_en             (scan_en),
    .frame_start         (frame_start),
    .width               (width),
    .height              (height),
    .motion_threshold    (motion_threshold),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .last_position       (last_position),
    .row_begin           (row_begin),
    .row_done            (row_done),
    .band_rows           (band_rows),
    .block_row           (block_row),
    .vote_done           (vote_done),
    .block_shift_valid   (block_shift_valid),
    .block_shift_x       (block_shift_x),
    .block_shift_y       (block_shift_y),
    .row_commit          (row_commit),
    .frame_done          (frame_done),
    .overrun_event       (overrun_event),
    .ring_read_request   (ring_read_request),
    .ring_read_address   (ring_read_address),
    .ring_read_data      (ring_read_data),
    .band0_read_request  (band0_read_request),
    .band0_read_address  (band0_read_address),
    .band0_read_data     (band0_read_data),
    .band1_read_request  (band1_read_request),
    .band1_read_address  (band1_read_address),
    .band1_read_data     (band1_read_data),
    .flags_write_request (flags_write_request),
    .flags_write_mask    (flags_write_mask),
    .flags_write_address (flags_write_address),
    .flags_write_data    (flags_write_data)
  );

  nuc_vote #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) vote (
    .clock             (clk_pix),
    .reset_n           (pixel_reset_n),
    .scan_en           (scan_en),
    .width             (width),
    .block_shift_valid (block_shift_valid),
    .block_shift_x     (block_shift_x),
    .block_shift_y     (block_shift_y),
    .row_commit        (row_commit),
    .frame_done        (frame_done),
    .vote_done         (vote_done),
    .vote_shift_x      (vote_shift_x),
    .vote_shift_y      (vote_shift_y),
    .vote_count        (vote_count)
  );

endmodule

`default_nettype wire
