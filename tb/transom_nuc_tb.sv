`timescale 1ns/1ps

module transom_nuc_tb;

  // STREAMS, REGISTERS AND LIMITS
  localparam int RAW = 0;
  localparam int COEF = 1;
  localparam int PREV = 2;
  localparam int PREVBIN = 3;
  localparam int PIX = 0;
  localparam int COEF_OUT = 1;
  localparam int BIN = 2;
  localparam int FRAME = 3;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_EVENTS = 512;
  localparam int BIN_WORDS = 5120;
  localparam int MAX_STORED = 1 << 17;
  localparam int STALL_CLOCKS = 1000;
  localparam int WATCHDOG_CLOCKS = 200000;
  localparam int MAX_FAILURES = 20;
  localparam int DROP_SETTLE_CLOCKS = 32;  // a beat taken at the port has reached its tracker well within this
  localparam real SETTLE_NS = 2000.0;  // writes must complete 0.5 us before a start of frame, so we leave 2 us
  // rst_pix_n rises 5 ps after a clk_apb edge, off the 10 ps grid of both clocks' edges, so that the synchronizer
  // and the bench count the same clk_pix edges after it
  localparam real RELEASE_OFFSET_NS = 0.005;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_SHIFT = 12'h018;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h020;
  localparam logic [11:0] ADDR_TAU = 12'h024;
  localparam logic [11:0] ADDR_LMS = 12'h028;
  localparam logic [11:0] ADDR_GATES = 12'h02C;
  localparam logic [11:0] ADDR_BINNING = 12'h030;

  localparam logic [31:0] RESET_GEOMETRY = 32'h8400_0500;
  localparam logic [31:0] RESET_LMS = 32'h0000_1441;
  localparam logic [31:0] RESET_GATES = 32'h0040_0100;
  localparam logic [31:0] RESET_BINNING = 32'h0000_000C;
  localparam logic [23:0] ID_PREFIX = 24'h4E55_03;

  localparam int EV_WRITE = 0;
  localparam int EV_SHORT = 1;
  localparam int EV_LONG = 2;
  localparam int EV_EARLY = 3;
  localparam int EV_STARVE = 4;
  localparam int EV_RESET_PIX = 5;
  localparam int EV_RESET_APB = 6;
  localparam int EV_BACK_TO_BACK = 7;
  localparam int EV_TAU_RACE = 8;
  localparam int EV_STRAY = 9;
  localparam int EV_LATE = 10;
  localparam int EV_WRITE_IN_FRAME = 11;

  // PORTS
  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic [15:0] s_raw_tdata = '0;
  logic s_raw_tvalid = 1'b0;
  logic s_raw_tuser = 1'b0;
  logic s_raw_tlast = 1'b0;
  wire s_raw_tready;

  logic [95:0] s_coef_tdata = '0;
  logic s_coef_tvalid = 1'b0;
  logic s_coef_tuser = 1'b0;
  logic s_coef_tlast = 1'b0;
  wire s_coef_tready;

  logic [15:0] s_prev_tdata = '0;
  logic s_prev_tvalid = 1'b0;
  logic s_prev_tuser = 1'b0;
  logic s_prev_tlast = 1'b0;
  wire s_prev_tready;

  logic [31:0] s_prevbin_tdata = '0;
  logic s_prevbin_tvalid = 1'b0;
  logic s_prevbin_tuser = 1'b0;
  logic s_prevbin_tlast = 1'b0;
  wire s_prevbin_tready;

  wire [15:0] m_pix_tdata;
  wire m_pix_tvalid;
  logic m_pix_tready = 1'b0;
  wire m_pix_tuser;
  wire m_pix_tlast;

  wire [31:0] m_coef_tdata;
  wire [3:0] m_coef_tkeep;
  wire m_coef_tvalid;
  logic m_coef_tready = 1'b0;
  wire m_coef_tuser;
  wire m_coef_tlast;

  wire [31:0] m_bin_tdata;
  wire m_bin_tvalid;
  logic m_bin_tready = 1'b0;
  wire m_bin_tuser;
  wire m_bin_tlast;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  transom_nuc dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .s_raw_tdata(s_raw_tdata),
    .s_raw_tvalid(s_raw_tvalid),
    .s_raw_tready(s_raw_tready),
    .s_raw_tuser(s_raw_tuser),
    .s_raw_tlast(s_raw_tlast),
    .s_coef_tdata(s_coef_tdata),
    .s_coef_tvalid(s_coef_tvalid),
    .s_coef_tready(s_coef_tready),
    .s_coef_tuser(s_coef_tuser),
    .s_coef_tlast(s_coef_tlast),
    .s_prev_tdata(s_prev_tdata),
    .s_prev_tvalid(s_prev_tvalid),
    .s_prev_tready(s_prev_tready),
    .s_prev_tuser(s_prev_tuser),
    .s_prev_tlast(s_prev_tlast),
    .s_prevbin_tdata(s_prevbin_tdata),
    .s_prevbin_tvalid(s_prevbin_tvalid),
    .s_prevbin_tready(s_prevbin_tready),
    .s_prevbin_tuser(s_prevbin_tuser),
    .s_prevbin_tlast(s_prevbin_tlast),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tready(m_pix_tready),
    .m_pix_tuser(m_pix_tuser),
    .m_pix_tlast(m_pix_tlast),
    .m_coef_tdata(m_coef_tdata),
    .m_coef_tkeep(m_coef_tkeep),
    .m_coef_tvalid(m_coef_tvalid),
    .m_coef_tready(m_coef_tready),
    .m_coef_tuser(m_coef_tuser),
    .m_coef_tlast(m_coef_tlast),
    .m_bin_tdata(m_bin_tdata),
    .m_bin_tvalid(m_bin_tvalid),
    .m_bin_tready(m_bin_tready),
    .m_bin_tuser(m_bin_tuser),
    .m_bin_tlast(m_bin_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // CLOCKS
  real pixel_period_ns = 12.36;

  initial begin
    if (!$value$plusargs("period_ns=%f", pixel_period_ns))
      pixel_period_ns = 12.36;
    forever begin
      #(pixel_period_ns / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  // clk_apb starts 3.3 ns late so that its edges do not line up with those of clk_pix
  initial begin
    #3.3;
    forever begin
      #10.0;
      clk_apb = ~clk_apb;
    end
  end

  // CASE
  bit bench_running = 1'b0;
  bit concluded = 1'b0;
  bit case_broken = 1'b0;
  string test_name;
  string cases_root;
  string case_dir;
  string scene_dir;
  string coef_dir;
  int tile_width;
  int tile_height;
  int keyword_count;
  string keyword_name[MAX_EVENTS];
  int keyword_line[MAX_EVENTS];
  longint keyword_value[MAX_EVENTS][4];
  int scene;
  int case_frames;
  int frames_total;
  int geometry_width;
  int geometry_height;
  int line_blank;
  int frame_blank;
  int gaps_mode;
  int stalls_mode;
  bit registers_run;
  bit workload_run;
  bit late_run;

  int event_count;
  int event_kind[MAX_EVENTS];
  int event_a[MAX_EVENTS];
  int event_b[MAX_EVENTS];
  int event_c[MAX_EVENTS];
  int event_d[MAX_EVENTS];
  longint event_data[MAX_EVENTS];
  bit event_done[MAX_EVENTS];
  longint event_cycle[MAX_EVENTS];

  logic [95:0] file_values[$];
  // an entry that $readmemh leaves at all ones was not in the file
  logic [31:0] raw_file[MAX_STORED];
  logic [103:0] coef_file[MAX_STORED];
  int raw_count;
  logic [95:0] coef_memory[$];
  logic [31:0] expect_pix[$];
  logic [31:0] expect_coef[$];
  logic [31:0] expect_bin[$];
  logic [31:0] expect_pix_alt[$];
  logic [31:0] expect_coef_alt[$];
  logic [31:0] expect_bin_alt[$];
  logic [79:0] expect_frame[2][MAX_FRAMES];
  bit alt_present[4];
  bit any_alt;
  logic [31:0] expect_fallback[2];
  bit fallback_compared[2];

  // PER FRAME
  int programmed_width[MAX_FRAMES];
  int programmed_height[MAX_FRAMES];
  int force_width[MAX_FRAMES];
  int force_height[MAX_FRAMES];
  longint raw_offset[MAX_FRAMES];
  int line_base[3][MAX_FRAMES];
  bit frame_needs_host[MAX_FRAMES];
  bit frame_race[MAX_FRAMES];
  logic [31:0] race_tau[MAX_FRAMES];
  bit frame_back_to_back[MAX_FRAMES];
  bit frame_cut[MAX_FRAMES];
  bit frame_extra[MAX_FRAMES];
  bit host_ready[MAX_FRAMES];
  bit vote_seen[MAX_FRAMES];
  logic [31:0] shift_seen[MAX_FRAMES];
  bit prev_zero[MAX_FRAMES];
  longint raw_start_cycle[MAX_FRAMES];
  longint fetch_end_cycle[4][MAX_FRAMES];
  int hold_frame;

  // SOURCE STATE
  bit source_active[4];
  bit source_discard[4];
  bit source_offered[4];
  bit source_gap_taken[4];
  bit source_placeholder[4];
  bit source_placeholder_next[4];
  bit source_hold[4];
  bit source_skip_gate[4];
  int source_stray[4];
  bit source_zero[4];
  int source_job[4];
  int source_next[4];
  int source_restart[4];
  int source_width[4];
  int source_height[4];
  int source_line[4];
  int source_beat[4];
  int source_length[4];
  int source_sent[4];
  int source_early[4];
  int source_idle[4];
  int source_shift_x[4];
  int source_shift_y[4];
  logic [95:0] source_data[4];
  bit source_user[4];
  bit source_last[4];
  int raw_waiting_frame;

  // SINK STATE
  int sink_frame[3];
  int sink_position[3];
  logic [31:0] sink_crc[3];
  int sink_stall[3];
  int keep_low_count;
  int lines_compared[3];
  logic [15:0] pixel_frame[$];
  int pixel_store;
  logic [31:0] bin_frame[2 * BIN_WORDS];
  logic [31:0] crc_table[256];

  // HOST
  bit host_waiting = 1'b0;
  event host_wake;
  int vote_frame;
  int setup_next;
  int pixel_epoch;
  int expected_frame_count;
  real quiet_until;
  bit pix_release_request;
  int pix_reset_due;
  int pix_reset_left;
  int apb_reset_due;
  int apb_low_clocks;
  int apb_resets_begun;
  int apb_resets_before[MAX_EVENTS];
  int frame_write_due;
  logic [31:0] shadow_control;
  logic [31:0] shadow_geometry;
  logic [31:0] shadow_tau;
  logic [31:0] shadow_lms;
  logic [31:0] shadow_gates;
  logic [31:0] shadow_binning;
  logic [31:0] shadow_irq_enable;

  // TALLIES
  longint cycle_count;
  longint cycle_limit;
  longint last_progress;
  longint raw_valid_clocks;
  longint raw_accepted;
  int failures;
  string first_failure;
  int mismatches[2];
  string first_mismatch[2];
  int kind_mismatches[4];
  string kind_first[4];
  bit outputs_armed;
  bit reset_low_last;
  int reset_low_negedges;
  bit initial_reset;
  int pixel_edges_released;
  bit raw_offered_at_release;
  longint pixel_release_cycle;

  // CHECK REPORTING
  function automatic void record_failure(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= MAX_FAILURES)
      $display("check failed at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check_failed(string message);
    record_failure(message);
    if (failures >= MAX_FAILURES && bench_running)
      conclude();
  endfunction

  // A broken case stops the run before any clock, with its first fault as the verdict.
  function automatic void case_error(string message);
    if (case_broken)
      return;
    case_broken = 1'b1;
    $display("case error: %s", message);
    $display("BENCH FAIL case %s: %s", test_name, message);
    $finish;
  endfunction

  function automatic void record_mismatch(int set, string message);
    mismatches[set]++;
    if (mismatches[set] == 1)
      first_mismatch[set] = message;
    if (mismatches[set] <= 5 && set == 0)
      $display("mismatch at %0.1f ns: %s", $realtime, message);
    if (mismatches[set] <= 5 && set == 1 && any_alt)
      $display("mismatch against the alternative files at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void compare_result(int kind, logic [31:0] got, logic [31:0] want, logic [31:0] want_alt, string what);
    if (got !== want) begin
      record_mismatch(0, $sformatf("%s: got %08h, expected %08h", what, got, want));
      kind_mismatches[kind]++;
      if (kind_mismatches[kind] == 1)
        kind_first[kind] = $sformatf("%s: got %08h, expected %08h", what, got, want);
    end
    if (got !== (alt_present[kind] ? want_alt : want))
      record_mismatch(1, $sformatf("%s: got %08h, expected %08h", what, got, alt_present[kind] ? want_alt : want));
  endfunction

  function automatic void conclude();
    bit data_ok;
    bit complete;
    string verdict;
    string kinds[4];
    if (concluded)
      return;
    concluded = 1'b1;
    bench_running = 1'b0;
    data_ok = mismatches[0] == 0 || (any_alt && mismatches[1] == 0);
    complete = vote_frame >= frames_total && sink_frame[PIX] >= frames_total && sink_frame[COEF_OUT] >= frames_total
               && sink_frame[BIN] >= frames_total;
    kinds = '{"m_pix_", "m_coef_", "m_bin_", "frame results"};
    // A stream left one frame behind by a late start of frame still holds its last fetch when the outputs are done.
    if (late_run && complete)
      for (int s = 0; s < 4; s++)
        if (source_active[s] || source_next[s] < frames_total)
          record_failure($sformatf("%s fetch of frame %0d was not taken whole by the end of the run", stream_name(s),
                                   source_active[s] ? source_job[s] : source_next[s]));
    $display("frames %0d, lines compared: m_pix_ %0d, m_coef_ %0d, m_bin_ %0d, mismatches %0d", case_frames,
             lines_compared[PIX], lines_compared[COEF_OUT], lines_compared[BIN], mismatches[0]);
    if (any_alt)
      $display("mismatches with the alternative expected files %0d", mismatches[1]);
    for (int kind = 0; kind < 4; kind++)
      if (kind_mismatches[kind] != 0)
        $display("%0d mismatches in %s, the first: %s", kind_mismatches[kind], kinds[kind], kind_first[kind]);
    if (any_alt && mismatches[0] != 0 && mismatches[1] == 0)
      $display("the outputs match the alternative expected files");
    if (workload_run) begin
      $display("raw beats accepted %0d in %0d clocks with s_raw_tvalid high", raw_accepted, raw_valid_clocks);
      $display("FIGURE pixels_per_clock %0.9f", raw_valid_clocks == 0 ? 0.0 : real'(raw_accepted) / real'(raw_valid_clocks));
    end
    $display("FIGURE cycles %0d", cycle_count);
    if (failures != 0)
      verdict = $sformatf("%0d checks failed, the first: %s", failures, first_failure);
    else if (!data_ok)
      verdict = $sformatf("%0d mismatches with the expected files, the first: %s", mismatches[0], first_mismatch[0]);
    else if (!complete)
      verdict = "the run stopped before every frame was done";
    if (failures == 0 && data_ok && complete)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", verdict);
    $finish;
  endfunction

  // SMALL HELPERS
  function automatic string stream_name(int s);
    case (s)
      RAW: return "s_raw_";
      COEF: return "s_coef_";
      PREV: return "s_prev_";
      default: return "s_prevbin_";
    endcase
  endfunction

  function automatic logic [31:0] with_parity(logic [31:0] value);
    return {^value[30:0], value[30:0]};
  endfunction

  function automatic bit consistent(logic [31:0] value);
    return ^value == 1'b0;
  endfunction

  function automatic bit geometry_valid(logic [31:0] value);
    int width = int'(value[10:0]);
    int height = int'(value[26:16]);
    return width % 64 == 0 && height % 64 == 0 && width >= 128 && width <= 1280 && height >= 128 && height <= 1024;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    return crc_table[crc[7:0] ^ data] ^ (crc >> 8);
  endfunction

  function automatic int find_event(int kind, int stream, int frame, int position);
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == kind && event_a[i] == stream && event_b[i] == frame && event_c[i] == position)
        return i;
    return -1;
  endfunction

  function automatic int find_late(int stream, int frame);
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_LATE && event_a[i] == stream && event_b[i] == frame)
        return event_c[i];
    return -1;
  endfunction

  function automatic int find_early(int stream, int frame);
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_EARLY && event_a[i] == stream && event_b[i] == frame)
        return event_c[i];
    return -1;
  endfunction

  function automatic logic [31:0] expected_line(int set, int sink, int index);
    case ({set[0], 2'(sink)})
      3'b000: return index < expect_pix.size() ? expect_pix[index] : 32'h0;
      3'b001: return index < expect_coef.size() ? expect_coef[index] : 32'h0;
      3'b010: return index < expect_bin.size() ? expect_bin[index] : 32'h0;
      3'b100: return index < expect_pix_alt.size() ? expect_pix_alt[index] : 32'h0;
      3'b101: return index < expect_coef_alt.size() ? expect_coef_alt[index] : 32'h0;
      default: return index < expect_bin_alt.size() ? expect_bin_alt[index] : 32'h0;
    endcase
  endfunction

  function automatic int expected_count(int set, int sink);
    case ({set[0], 2'(sink)})
      3'b000: return expect_pix.size();
      3'b001: return expect_coef.size();
      3'b010: return expect_bin.size();
      3'b100: return expect_pix_alt.size();
      3'b101: return expect_coef_alt.size();
      default: return expect_bin_alt.size();
    endcase
  endfunction

  function automatic void keep_expected(int set, int sink);
    case ({set[0], 2'(sink)})
      3'b000: foreach (file_values[i]) expect_pix.push_back(file_values[i][31:0]);
      3'b001: foreach (file_values[i]) expect_coef.push_back(file_values[i][31:0]);
      3'b010: foreach (file_values[i]) expect_bin.push_back(file_values[i][31:0]);
      3'b100: foreach (file_values[i]) expect_pix_alt.push_back(file_values[i][31:0]);
      3'b101: foreach (file_values[i]) expect_coef_alt.push_back(file_values[i][31:0]);
      default: foreach (file_values[i]) expect_bin_alt.push_back(file_values[i][31:0]);
    endcase
  endfunction

  function automatic int stream_width(int stream, int frame);
    return stream == PREVBIN ? programmed_width[frame] / 32 : programmed_width[frame];
  endfunction

  function automatic int stream_height(int stream, int frame);
    return stream == PREVBIN ? programmed_height[frame] / 8 : programmed_height[frame];
  endfunction

  function automatic int stored_width(int frame);
    return tile_width > 0 ? tile_width : programmed_width[frame];
  endfunction

  function automatic int stored_height(int frame);
    return tile_height > 0 ? tile_height : programmed_height[frame];
  endfunction

  function automatic int sink_width(int sink, int frame);
    return sink == BIN ? force_width[frame] / 32 : force_width[frame];
  endfunction

  function automatic int sink_height(int sink, int frame);
    return sink == BIN ? force_height[frame] / 8 : force_height[frame];
  endfunction

  // CASE FILES
  function automatic int read_hex(string path, int digits, bit required);
    int handle;
    int count;
    int line_number;
    string text;
    logic [95:0] value;
    file_values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      if (required)
        case_error($sformatf("%s is missing", path));
      return -1;
    end
    line_number = 0;
    while (!$feof(handle)) begin
      count = $fgets(text, handle);
      if (count == 0)
        break;
      line_number++;
      while (text.len() > 0 && (text.getc(text.len() - 1) inside {8'h0A, 8'h0D, 8'h20}))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0)
        continue;
      if (text.len() != digits)
        case_error($sformatf("%s line %0d holds %0d characters, not %0d hex digits", path, line_number, text.len(), digits));
      for (int i = 0; i < digits; i++)
        if (!(text.getc(i) inside {[8'h30:8'h39], [8'h41:8'h46], [8'h61:8'h66]}))
          case_error($sformatf("%s line %0d is not hexadecimal", path, line_number));
      void'($sscanf(text, "%h", value));
      file_values.push_back(value);
    end
    $fclose(handle);
    return file_values.size();
  endfunction

  // Fields of a line, split at spaces and tabs: a keyword of lowercase letters and underscores, then decimal
  // integers. Returns the number of fields, or -1 for a field of any other form.
  function automatic int split_line(string text, output string keyword, output longint values[4]);
    int fields = 0;
    int i = 0;
    keyword = "";
    values = '{0, 0, 0, 0};
    while (i < text.len()) begin
      int start;
      bit negative;
      longint value;
      if (text.getc(i) inside {8'h20, 8'h09}) begin
        i++;
        continue;
      end
      start = i;
      while (i < text.len() && !(text.getc(i) inside {8'h20, 8'h09}))
        i++;
      if (fields == 0) begin
        for (int j = start; j < i; j++)
          if (!(text.getc(j) inside {[8'h61:8'h7A], 8'h5F}))
            return -1;
        keyword = text.substr(start, i - 1);
      end else begin
        negative = text.getc(start) == 8'h2D;
        if (negative)
          start++;
        if (start == i || i - start > 12)
          return -1;
        value = 0;
        for (int j = start; j < i; j++) begin
          if (!(text.getc(j) inside {[8'h30:8'h39]}))
            return -1;
          value = value * 10 + longint'(text.getc(j) - 8'h30);
        end
        if (fields <= 4)
          values[fields - 1] = negative ? -value : value;
      end
      fields++;
    end
    return fields;
  endfunction

  // One setting or event a line, as a keyword and four decimal integers. A line that starts with '#' is a comment;
  // any other line that is not exactly that stops the case.
  function automatic int read_keywords(string path, bit required);
    int handle;
    int count;
    int line_number;
    string text;
    string keyword;
    longint values[4];
    keyword_count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      if (required)
        case_error($sformatf("%s is missing", path));
      return -1;
    end
    line_number = 0;
    while (!$feof(handle)) begin
      count = $fgets(text, handle);
      if (count == 0)
        break;
      line_number++;
      while (text.len() > 0 && (text.getc(text.len() - 1) inside {8'h0A, 8'h0D, 8'h20, 8'h09}))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0 || text.getc(0) == 8'h23)
        continue;
      count = split_line(text, keyword, values);
      if (count != 5)
        case_error($sformatf("%s line %0d is not a keyword and four decimal integers: '%s'", path, line_number, text));
      if (keyword_count >= MAX_EVENTS)
        case_error($sformatf("%s holds too many lines", path));
      keyword_name[keyword_count] = keyword;
      keyword_line[keyword_count] = line_number;
      for (int i = 0; i < 4; i++)
        keyword_value[keyword_count][i] = values[i];
      keyword_count++;
    end
    $fclose(handle);
    return keyword_count;
  endfunction

  function automatic int keyword_int(int i, int field, string path);
    longint value = keyword_value[i][field];
    if (value < -32'sh7FFF_FFFF || value > 32'sh7FFF_FFFF)
      case_error($sformatf("%s line %0d: %0d is out of range", path, keyword_line[i], value));
    return int'(value);
  endfunction

  function automatic void read_scene();
    string path = {scene_dir, "/scene.txt"};
    bit seen_tile;
    bit seen_coef;
    tile_width = 0;
    tile_height = 0;
    coef_dir = scene_dir;
    seen_tile = 0;
    seen_coef = 0;
    if (read_keywords(path, 0) < 0)
      return;
    for (int i = 0; i < keyword_count; i++) begin
      int a = keyword_int(i, 0, path);
      int b = keyword_int(i, 1, path);
      for (int field = keyword_name[i] == "tile" ? 2 : 1; field < 4; field++)
        if (keyword_value[i][field] != 0)
          case_error($sformatf("%s line %0d: %s takes %s", path, keyword_line[i], keyword_name[i],
                               keyword_name[i] == "tile" ? "two integers and two zeros" : "one integer and three zeros"));
      case (keyword_name[i])
        "tile": begin
          if (seen_tile || a < 1 || a > geometry_width || b < 0 || b > geometry_height)
            case_error($sformatf("%s line %0d: tile %0d x %0d for frames %0d x %0d", path, keyword_line[i], a, b,
                                 geometry_width, geometry_height));
          tile_width = a;
          tile_height = b;
          seen_tile = 1;
        end
        "coef": begin
          if (seen_coef || a < 0 || a == scene)
            case_error($sformatf("%s line %0d: coef names scene %0d", path, keyword_line[i], a));
          coef_dir = $sformatf("%s/scene_%0d", cases_root, a);
          seen_coef = 1;
        end
        default: case_error($sformatf("%s line %0d: unknown keyword '%s'", path, keyword_line[i], keyword_name[i]));
      endcase
    end
  endfunction

  function automatic void read_run();
    string path = {case_dir, "/run.txt"};
    bit seen[string];
    void'(read_keywords(path, 1));
    event_count = 0;
    gaps_mode = 0;
    stalls_mode = 0;
    for (int i = 0; i < keyword_count; i++) begin
      string keyword = keyword_name[i];
      int a;
      int b;
      int c;
      int d;
      if (keyword inside {"scene", "geometry", "frames", "timing", "gaps", "stalls"}) begin
        if (seen.exists(keyword))
          case_error($sformatf("%s line %0d: a second %s", path, keyword_line[i], keyword));
        seen[keyword] = 1;
      end
      a = keyword_int(i, 0, path);
      b = keyword inside {"write", "write_in_frame"} ? 0 : keyword_int(i, 1, path);
      c = keyword inside {"write", "write_in_frame"} ? 0 : keyword_int(i, 2, path);
      d = keyword_int(i, 3, path);
      case (keyword)
        "scene": scene = a;
        "geometry": begin
          geometry_width = a;
          geometry_height = b;
        end
        "frames": case_frames = a;
        "timing": begin
          line_blank = a;
          frame_blank = b;
        end
        "gaps": gaps_mode = a;
        "stalls": stalls_mode = a;
        "write", "short", "long", "early", "starve_prevbin", "reset_pix", "reset_apb", "back_to_back", "tau_race", "stray",
        "late", "write_in_frame": begin
          if (event_count >= MAX_EVENTS)
            case_error("run.txt holds too many events");
          event_kind[event_count] = keyword == "write" ? EV_WRITE : keyword == "short" ? EV_SHORT : keyword == "long" ? EV_LONG
                                  : keyword == "early" ? EV_EARLY : keyword == "starve_prevbin" ? EV_STARVE
                                  : keyword == "reset_pix" ? EV_RESET_PIX : keyword == "reset_apb" ? EV_RESET_APB
                                  : keyword == "back_to_back" ? EV_BACK_TO_BACK : keyword == "tau_race" ? EV_TAU_RACE
                                  : keyword == "stray" ? EV_STRAY : keyword == "late" ? EV_LATE : EV_WRITE_IN_FRAME;
          event_a[event_count] = a;
          event_b[event_count] = b;
          event_c[event_count] = c;
          event_d[event_count] = d;
          event_data[event_count] = longint'(c);
          if (keyword inside {"write", "write_in_frame"}) begin
            // the data of a write reaches 2^32 - 1, so it is kept wide
            event_b[event_count] = keyword_int(i, 1, path);
            event_data[event_count] = keyword_value[i][2];
            if (keyword_value[i][2] < 0 || keyword_value[i][2] > 64'hFFFF_FFFF || event_b[event_count] < 0
                || event_b[event_count] > 4095 || event_b[event_count] % 4 != 0 || (keyword == "write" && d != 0)
                || (keyword == "write_in_frame" && d < 1))
              case_error($sformatf("run.txt line %0d: bad %s", keyword_line[i], keyword));
          end
          if (keyword inside {"back_to_back", "reset_pix", "reset_apb", "tau_race", "starve_prevbin"} && a < 0)
            case_error($sformatf("run.txt line %0d: frame %0d", keyword_line[i], a));
          if (keyword inside {"back_to_back"} && (b != 0 || c != 0 || d != 0))
            case_error($sformatf("run.txt line %0d: back_to_back takes a frame and three zeros", keyword_line[i]));
          if (keyword inside {"starve_prevbin", "reset_pix", "reset_apb"} && (b < 0 || c < 1 || d != 0))
            case_error($sformatf("run.txt line %0d: bad %s", keyword_line[i], keyword));
          if (keyword == "tau_race" && (b < 0 || b > 65535 || c != 0 || d != 0))
            case_error($sformatf("run.txt line %0d: bad tau_race", keyword_line[i]));
          if (keyword == "stray" && (!(a inside {COEF, PREV}) || b < 1 || c != 0 || d != 0))
            case_error($sformatf("run.txt line %0d: stray takes s_coef_ or s_prev_, a frame after the first and two zeros",
                                 keyword_line[i]));
          if (keyword == "late" && (!(a inside {COEF, PREV}) || b < 1 || c < 1 || d != 0))
            case_error($sformatf("run.txt line %0d: late takes s_coef_ or s_prev_, a frame after the first, clocks and a zero",
                                 keyword_line[i]));
          event_cycle[event_count] = -1;
          event_done[event_count] = 0;
          event_count++;
        end
        default: case_error($sformatf("run.txt line %0d: unknown keyword '%s'", keyword_line[i], keyword));
      endcase
      if (keyword inside {"scene", "frames", "gaps", "stalls"} && (b != 0 || c != 0 || d != 0))
        case_error($sformatf("run.txt line %0d: %s takes one integer and three zeros", keyword_line[i], keyword));
      if (keyword inside {"geometry", "timing"} && (c != 0 || d != 0))
        case_error($sformatf("run.txt line %0d: %s takes two integers and two zeros", keyword_line[i], keyword));
    end
    if (!seen.exists("scene") || !seen.exists("geometry") || !seen.exists("frames") || !seen.exists("timing"))
      case_error("run.txt needs scene, geometry, frames and timing");
    if (scene < 0)
      case_error($sformatf("run.txt names scene %0d", scene));
    if (case_frames < 1 || case_frames > MAX_FRAMES - 2)
      case_error($sformatf("run.txt asks for %0d frames", case_frames));
    if (geometry_width < 0 || geometry_height < 0 || geometry_width > 2047 || geometry_height > 2047
        || !geometry_valid({5'b0, 11'(geometry_height), 5'b0, 11'(geometry_width)}))
      case_error($sformatf("run.txt geometry %0d x %0d is not valid", geometry_width, geometry_height));
    if (line_blank < 0 || frame_blank < 0 || !(gaps_mode inside {[0:2]}) || !(stalls_mode inside {[0:2]}))
      case_error("run.txt timing, gaps or stalls out of range");
  endfunction

  // Geometry as programmed (what the sources send) and geometry in force (what the outputs carry), frame by frame
  function automatic void plan_frames();
    logic [31:0] control;
    logic [31:0] geometry;
    logic [31:0] tau;
    logic [31:0] lms;
    logic [31:0] gates;
    logic [31:0] binning;
    int width;
    int height;
    longint offset;
    int lines[3];
    control = 0;
    geometry = with_parity({5'b0, 11'(geometry_height), 5'b0, 11'(geometry_width)});
    tau = 0;
    lms = RESET_LMS;
    gates = RESET_GATES;
    binning = RESET_BINNING;
    width = 1280;
    height = 1024;
    offset = 0;
    lines = '{0, 0, 0};
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_needs_host[f] = f == 0;
      frame_race[f] = 0;
      frame_back_to_back[f] = 0;
      frame_cut[f] = 0;
      frame_extra[f] = 0;
      host_ready[f] = 0;
      vote_seen[f] = 0;
      prev_zero[f] = f == 0;
      shift_seen[f] = 0;
      raw_start_cycle[f] = -1;
      for (int s = 0; s < 4; s++)
        fetch_end_cycle[s][f] = -1;
    end
    for (int i = 0; i < event_count; i++) begin
      int frame = event_kind[i] inside {EV_SHORT, EV_LONG, EV_EARLY, EV_STRAY, EV_LATE} ? event_b[i] : event_a[i];
      if (frame < 0 || frame >= case_frames)
        case_error($sformatf("event %0d names frame %0d of %0d", i, frame, case_frames));
      if (event_kind[i] inside {EV_SHORT, EV_LONG, EV_EARLY} && !(event_a[i] inside {[0:3]}))
        case_error($sformatf("event %0d names stream %0d", i, event_a[i]));
      if (event_kind[i] == EV_WRITE || event_kind[i] == EV_TAU_RACE)
        frame_needs_host[frame] = 1;
      if (event_kind[i] == EV_TAU_RACE) begin
        frame_race[frame] = 1;
        race_tau[frame] = with_parity({16'b0, 16'(event_b[i])});
      end
      if (event_kind[i] == EV_BACK_TO_BACK) begin
        if (frame == 0)
          case_error("back_to_back names frame 0");
        frame_back_to_back[frame] = 1;
      end
      if (event_kind[i] inside {EV_STRAY, EV_LATE})
        late_run = 1;
    end
    // The raw start of frame is taken right after the last pixel, long before the frame opens, in a frame that
    // follows at once, so neither the stray beat nor the check of the frame after a late one would mean anything.
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_STRAY && (frame_back_to_back[event_b[i]] || frame_back_to_back[event_b[i] + 1]))
        case_error($sformatf("stray event %0d names frame %0d, which or whose next frame starts right after the last pixel",
                             i, event_b[i]));
    for (int f = 0; f < case_frames; f++) begin
      for (int i = 0; i < event_count; i++)
        if ((event_kind[i] == EV_WRITE && event_a[i] == f) || (event_kind[i] == EV_WRITE_IN_FRAME && event_a[i] == f - 1))
          case (12'(event_b[i]))
            ADDR_CONTROL: control = 32'(event_data[i]);
            ADDR_GEOMETRY: geometry = 32'(event_data[i]);
            ADDR_TAU: tau = 32'(event_data[i]);
            ADDR_LMS: lms = 32'(event_data[i]);
            ADDR_GATES: gates = 32'(event_data[i]);
            ADDR_BINNING: binning = 32'(event_data[i]);
            default: ;
          endcase
      if (frame_race[f])
        tau = race_tau[f];
      programmed_width[f] = int'(geometry[10:0]);
      programmed_height[f] = int'(geometry[26:16]);
      if (programmed_width[f] < 32 || programmed_height[f] < 8)
        case_error($sformatf("frame %0d is programmed to %0d x %0d", f, programmed_width[f], programmed_height[f]));
      if (!(control[0] && f > 0)) begin
        if (consistent(geometry) && consistent(tau) && consistent(lms) && consistent(gates) && consistent(binning)
            && geometry_valid(geometry)) begin
          width = int'(geometry[10:0]);
          height = int'(geometry[26:16]);
        end else begin
          width = 1280;
          height = 1024;
        end
      end
      force_width[f] = width;
      force_height[f] = height;
      raw_offset[f] = offset;
      offset += longint'(stored_width(f)) * stored_height(f);
      line_base[PIX][f] = lines[PIX];
      line_base[COEF_OUT][f] = lines[COEF_OUT];
      line_base[BIN][f] = lines[BIN];
      lines[PIX] += height;
      lines[COEF_OUT] += height;
      lines[BIN] += height / 8;
    end
    for (int i = 0; i < event_count; i++) begin
      int stream = event_a[i];
      int frame = event_b[i];
      case (event_kind[i])
        EV_SHORT:
          if (event_c[i] < 0 || event_c[i] >= stream_height(stream, frame) || event_d[i] < 1
              || event_d[i] >= stream_width(stream, frame))
            case_error($sformatf("short line event %0d is out of the frame", i));
        EV_LONG:
          if (event_c[i] < 0 || event_c[i] >= stream_height(stream, frame) || event_d[i] < 1)
            case_error($sformatf("long line event %0d is out of the frame", i));
        EV_EARLY:
          if (event_c[i] < 1 || event_c[i] >= stream_width(stream, frame) * stream_height(stream, frame))
            case_error($sformatf("early start event %0d is out of the frame", i));
        EV_RESET_PIX, EV_RESET_APB:
          if (event_b[i] < 0 || event_b[i] > programmed_width[event_a[i]] * programmed_height[event_a[i]] || event_c[i] < 1)
            case_error($sformatf("reset event %0d is out of the frame", i));
          else if (event_kind[i] == EV_RESET_APB && event_b[i] == 0 && event_c[i] < 24)
            case_error($sformatf("APB reset event %0d at a start of frame is shorter than 24 clocks", i));
        EV_WRITE_IN_FRAME:
          if (event_d[i] >= programmed_width[event_a[i]] * programmed_height[event_a[i]])
            case_error($sformatf("write event %0d in frame %0d comes after its last pixel", i, event_a[i]));
        default: ;
      endcase
    end
    if (expected_count(0, PIX) != lines[PIX] || expected_count(0, COEF_OUT) != lines[COEF_OUT]
        || expected_count(0, BIN) != lines[BIN])
      case_error($sformatf("expected files hold %0d, %0d and %0d lines where the frames make %0d, %0d and %0d",
                           expected_count(0, PIX), expected_count(0, COEF_OUT), expected_count(0, BIN),
                           lines[PIX], lines[COEF_OUT], lines[BIN]));
    for (int k = 0; k < 3; k++)
      if (alt_present[k] && expected_count(1, k) != lines[k])
        case_error("an alternative expected file does not match the frames in length");
    if (raw_count < offset)
      case_error($sformatf("%s/raw.hex holds %0d pixels, the frames need %0d", scene_dir, raw_count, offset));
    if (tile_width > 0 && raw_count % (tile_width * stored_height(0)) != 0)
      case_error($sformatf("%s/raw.hex does not hold whole frames of %0d x %0d", scene_dir, tile_width, stored_height(0)));
    pixel_store = 0;
    for (int f = 0; f < case_frames; f++)
      if (force_width[f] * force_height[f] > pixel_store)
        pixel_store = force_width[f] * force_height[f];
    for (int f = 0; f < case_frames; f++)
      if (programmed_width[f] * programmed_height[f] > coef_memory.size())
        case_error($sformatf("%s/coef.hex holds %0d entries, frame %0d needs %0d", coef_dir, coef_memory.size(), f,
                             programmed_width[f] * programmed_height[f]));
  endfunction

  function automatic void load_case();
    int count;
    string names[3];
    names = '{"pix", "coef", "bin"};
    if (!$value$plusargs("test=%s", test_name))
      case_error("no +test=NAME given");
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    case_dir = {cases_root, "/", test_name};
    registers_run = test_name == "registers";
    late_run = 0;
    workload_run = test_name == "workload";
    read_run();
    scene_dir = $sformatf("%s/scene_%0d", cases_root, scene);
    read_scene();
    if (case_broken)
      return;
    // The stimulus files are long, so $readmemh reads them. A corrupted value still fails the run on its CRCs.
    foreach (raw_file[i])
      raw_file[i] = '1;
    $readmemh({scene_dir, "/raw.hex"}, raw_file);
    raw_count = 0;
    while (raw_count < MAX_STORED && raw_file[raw_count] != '1) begin
      if (raw_file[raw_count] > 32'hFFFF)
        case_error($sformatf("%s/raw.hex entry %0d is wider than 4 hex digits", scene_dir, raw_count + 1));
      raw_count++;
    end
    if (raw_count == 0 || raw_count == MAX_STORED)
      case_error($sformatf("%s/raw.hex is missing, empty or longer than %0d lines", scene_dir, MAX_STORED - 1));
    foreach (coef_file[i])
      coef_file[i] = '1;
    $readmemh({coef_dir, "/coef.hex"}, coef_file);
    count = 0;
    while (count < MAX_STORED && coef_file[count] != '1) begin
      if (coef_file[count][103:96] != 0)
        case_error($sformatf("%s/coef.hex entry %0d is wider than 24 hex digits", coef_dir, count + 1));
      count++;
    end
    if (count == 0 || count == MAX_STORED)
      case_error($sformatf("%s/coef.hex is missing, empty or longer than %0d lines", coef_dir, MAX_STORED - 1));
    if (case_broken)
      return;
    // the DMA's memory holds the whole frame, repeating a tile across it
    coef_memory.delete();
    if (tile_width > 0) begin
      int rows = tile_height > 0 ? tile_height : geometry_height;
      if (count != tile_width * rows)
        case_error($sformatf("%s/coef.hex holds %0d entries, not one tile of %0d x %0d", coef_dir, count, tile_width,
                             rows));
      for (int y = 0; y < geometry_height; y++)
        for (int x = 0; x < geometry_width; x++)
          coef_memory.push_back(coef_file[(y % rows) * tile_width + x % tile_width][95:0]);
    end else begin
      for (int i = 0; i < count; i++)
        coef_memory.push_back(coef_file[i][95:0]);
    end
    for (int k = 0; k < 3; k++) begin
      void'(read_hex({case_dir, "/expect_", names[k], ".hex"}, 8, 1));
      keep_expected(0, k);
      count = read_hex({case_dir, "/expect_", names[k], "_alt.hex"}, 8, 0);
      alt_present[k] = count >= 0;
      if (alt_present[k])
        keep_expected(1, k);
    end
    if (case_broken)
      return;
    count = read_hex({case_dir, "/expect_frame.hex"}, 20, 1);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      expect_frame[0][f] = 0;
      expect_frame[1][f] = 0;
    end
    if (count != case_frames)
      case_error($sformatf("expect_frame.hex holds %0d lines for %0d frames", count, case_frames));
    foreach (file_values[i])
      expect_frame[0][i] = file_values[i][79:0];
    count = read_hex({case_dir, "/expect_frame_alt.hex"}, 20, 0);
    alt_present[FRAME] = count >= 0;
    if (alt_present[FRAME] && count != case_frames)
      case_error("expect_frame_alt.hex does not hold one line a frame");
    if (alt_present[FRAME])
      foreach (file_values[i])
        expect_frame[1][i] = file_values[i][79:0];
    any_alt = alt_present[PIX] || alt_present[COEF_OUT] || alt_present[BIN] || alt_present[FRAME];
    if (registers_run) begin
      count = read_hex({case_dir, "/expect_fallback.hex"}, 8, 1);
      if (count != 2)
        case_error($sformatf("expect_fallback.hex holds %0d lines, not line 0 of m_pix_ and of m_coef_", count));
      foreach (file_values[i])
        if (i < 2)
          expect_fallback[i] = file_values[i][31:0];
    end
    if (case_broken)
      return;
    plan_frames();
    if (!case_broken)
      $display("case %s: scene %0d (tile %0d x %0d, coefficients from %s), %0d frames of %0d x %0d, blanking %0d and %0d, gaps %0d, stalls %0d, %0d events",
               test_name, scene, tile_width, tile_height, coef_dir, case_frames, geometry_width, geometry_height, line_blank, frame_blank, gaps_mode,
               stalls_mode, event_count);
    if (!case_broken && any_alt)
      $display("alternative expected files present");
  endfunction

  // The register run checks HOLD in the frame where its case sets it. The bench adds a GEOMETRY of another width
  // and the wrong parity, which the held set must ignore, and puts it back when the case clears HOLD.
  function automatic void choose_hold_frame();
    bit cleared = 0;
    hold_frame = -1;
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_WRITE && 12'(event_b[i]) == ADDR_CONTROL && event_data[i][0] && hold_frame < 0)
        hold_frame = event_a[i];
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_WRITE && 12'(event_b[i]) == ADDR_CONTROL && !event_data[i][0] && event_a[i] == hold_frame + 1)
        cleared = 1;
    if (!cleared || hold_frame < 1 || frame_race[hold_frame] || frame_race[hold_frame + 1])
      hold_frame = -1;
  endfunction

  // SOURCES
  function automatic bit source_ready(int s);
    case (s)
      RAW: return s_raw_tready === 1'b1;
      COEF: return s_coef_tready === 1'b1;
      PREV: return s_prev_tready === 1'b1;
      default: return s_prevbin_tready === 1'b1;
    endcase
  endfunction

  function automatic bit previous_available(int s, int k);
    if (k < 0 || k >= MAX_FRAMES)
      return 1'b0;
    if (prev_zero[k])
      return 1'b1;
    if (k == 0)
      return 1'b1;
    return vote_seen[k - 1] && sink_frame[s == PREV ? PIX : BIN] > k - 1;
  endfunction

  function automatic void source_load_previous(int s);
    int k = source_job[s];
    source_zero[s] = prev_zero[k] || k == 0 || !vote_seen[k - 1];
    source_shift_x[s] = 0;
    source_shift_y[s] = 0;
    if (!source_zero[s]) begin
      source_shift_x[s] = int'($signed(shift_seen[k - 1][7:0]));
      source_shift_y[s] = int'($signed(shift_seen[k - 1][15:8]));
    end
  endfunction

  function automatic void source_line_setup(int s);
    int k = source_job[s];
    int y = source_line[s];
    int found;
    source_length[s] = source_width[s];
    found = find_event(EV_SHORT, s, k, y);
    if (found >= 0)
      source_length[s] = event_d[found];
    found = find_event(EV_LONG, s, k, y);
    if (found >= 0)
      source_length[s] = source_width[s] + event_d[found];
    if (s == PREVBIN)
      for (int i = 0; i < event_count; i++)
        if (event_kind[i] == EV_STARVE && event_a[i] == k && event_b[i] == y)
          source_idle[s] += event_c[i];
    if (stalls_mode == 2 && !source_discard[s]) begin
      int frame = s >= PREV && case_frames > 1 ? 1 : 0;
      int line = s == RAW ? source_height[s] / 4 : s == COEF ? source_height[s] / 2 : s == PREV ? source_height[s] / 4 : 0;
      if (k == frame && y == line)
        source_idle[s] += STALL_CLOCKS;
    end
  endfunction

  // An APB reset at position 0 of a frame comes before its raw start of frame, which then waits until the reset
  // has been low for a few clocks, so that the block takes it while the APB domain is still in reset.
  function automatic bit raw_start_waits_for_apb(int k);
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_RESET_APB && event_a[i] == k && event_b[i] == 0
          && (!event_done[i] || apb_resets_begun == apb_resets_before[i] || (!rst_apb_n && apb_low_clocks < 8)))
        return 1'b1;
    return 1'b0;
  endfunction

  // The raw start of a frame waits until every stray beat in front of it has been taken and dropped, so that the
  // stream is dropping when the frame opens.
  function automatic bit raw_start_waits_for_stray(int k);
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_STRAY && event_b[i] == k
          && (!event_done[i] || cycle_count < event_cycle[i] + DROP_SETTLE_CLOCKS))
        return 1'b1;
    return 1'b0;
  endfunction

  // A stray beat goes out once the host has read the results of the frame before it, so that its framing error
  // counts in the frame that it comes before.
  function automatic void source_stray_beat(int s, int i);
    source_stray[s] = i;
    source_data[s] = '0;
    source_user[s] = 0;
    source_last[s] = 0;
    source_offered[s] = 1;
  endfunction

  function automatic bit apb_reset_at_start(int k);
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_RESET_APB && event_a[i] == k && event_b[i] == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void source_start(int s);
    int k = source_next[s];
    if (k >= frames_total)
      return;
    if (s == RAW && raw_start_waits_for_apb(k))
      return;
    if (s == RAW && raw_start_waits_for_stray(k))
      return;
    if (s == RAW && !source_skip_gate[s]) begin
      if (frame_needs_host[k] && !frame_back_to_back[k] && !host_ready[k]) begin
        raw_waiting_frame = k;
        return;
      end
      if (!frame_race[k] && !frame_back_to_back[k] && $realtime < quiet_until)
        return;
    end
    if ((s == PREV || s == PREVBIN) && !source_placeholder_next[s] && !previous_available(s, k))
      return;
    if (s == COEF || s == PREV) begin
      int stray = find_event(EV_STRAY, s, k, 0);
      int late = find_late(s, k);
      if (stray >= 0 && !event_done[stray]) begin
        if (vote_seen[k - 1] && source_stray[s] < 0)
          source_stray_beat(s, stray);
        return;
      end
      if (late > 0 && (raw_start_cycle[k] < 0 || cycle_count < raw_start_cycle[k] + late))
        return;
      if (late_run)
        $display("%s offers frame %0d at clock %0d", stream_name(s), k, cycle_count);
    end
    if (s == RAW)
      raw_waiting_frame = -1;
    if (s == RAW && apb_reset_at_start(k) && !source_skip_gate[s]) begin
      if (rst_apb_n)
        check_failed($sformatf("frame %0d was offered after its APB reset had ended", k));
      else
        $display("frame %0d offered at %0.1f ns, %0d clocks into an APB reset", k, $realtime, apb_low_clocks);
    end
    source_skip_gate[s] = 0;
    source_active[s] = 1;
    source_discard[s] = 0;
    source_job[s] = k;
    source_width[s] = stream_width(s, k);
    source_height[s] = stream_height(s, k);
    source_line[s] = 0;
    source_beat[s] = 0;
    source_sent[s] = 0;
    source_gap_taken[s] = 0;
    source_hold[s] = 0;
    source_early[s] = find_early(s, k);
    source_placeholder[s] = source_placeholder_next[s];
    source_placeholder_next[s] = 0;
    source_zero[s] = 1;
    if ((s == PREV || s == PREVBIN) && !source_placeholder[s])
      source_load_previous(s);
    source_line_setup(s);
  endfunction

  function automatic logic [15:0] previous_pixel(int k, int x, int y);
    int px;
    int py;
    int width;
    int height;
    longint index;
    if (source_zero[PREV] || k == 0)
      return 16'h0;
    px = x + 8 * source_shift_x[PREV];
    py = y + 8 * source_shift_y[PREV];
    width = force_width[k - 1];
    height = force_height[k - 1];
    if (px < 0 || py < 0 || px >= width || py >= height || px >= programmed_width[k] || py >= programmed_height[k])
      return 16'h0;
    index = longint'(py) * width + px;
    if (index >= pixel_store)
      return 16'h0;
    return pixel_frame[((k - 1) % 2) * pixel_store + index];
  endfunction

  function automatic logic [31:0] previous_bin(int k, int w, int j);
    int words;
    int index;
    if (source_zero[PREVBIN] || k == 0)
      return 32'h0;
    words = force_width[k - 1] / 32;
    if (w >= words || j >= force_height[k - 1] / 8)
      return 32'h0;
    index = j * words + w;
    if (index >= BIN_WORDS)
      return 32'h0;
    return bin_frame[((k - 1) % 2) * BIN_WORDS + index];
  endfunction

  function automatic bit source_gap(int s);
    int pair = source_beat[s] / 2;
    case (gaps_mode)
      1: begin
        if (source_beat[s] % 2 == 1 && !source_gap_taken[s]
            && ((s == RAW && pair % 2 == 0) || s == PREVBIN || (s == COEF && pair % 3 == 0) || (s == PREV && pair % 3 == 1))) begin
          source_gap_taken[s] = 1;
          return 1'b1;
        end
        return 1'b0;
      end
      2: return $urandom_range(0, 99) < (s == RAW ? 12 : s == COEF ? 8 : s == PREV ? 10 : 20);
      default: return 1'b0;
    endcase
  endfunction

  function automatic void source_present(int s);
    int k = source_job[s];
    int x = source_beat[s];
    int y = source_line[s];
    longint index;
    logic [95:0] data = '0;
    if (x < source_width[s] && !source_placeholder[s])
      case (s)
        RAW: begin
          index = raw_offset[k] + longint'(y % stored_height(k)) * stored_width(k) + x % stored_width(k);
          if (!frame_extra[k] && index < raw_count)
            data = {80'b0, raw_file[index][15:0]};
        end
        COEF: begin
          index = longint'(y) * source_width[s] + x;
          if (index < coef_memory.size())
            data = coef_memory[index];
        end
        PREV: data = {80'b0, previous_pixel(k, x, y)};
        default: data = {64'b0, previous_bin(k, x, y)};
      endcase
    source_data[s] = data;
    source_user[s] = source_sent[s] == 0;
    source_last[s] = x == source_length[s] - 1;
    source_offered[s] = 1;
    source_gap_taken[s] = 0;
  endfunction

  function automatic void source_end(int s, bit early);
    int k = source_job[s];
    source_active[s] = 0;
    source_hold[s] = 0;
    source_placeholder[s] = 0;
    if (source_discard[s]) begin
      source_discard[s] = 0;
      source_next[s] = source_restart[s];
      early = 0;
    end else begin
      source_next[s] = k + 1;
      fetch_end_cycle[s][k] = cycle_count;
    end
    if (s == RAW) begin
      if (early)
        source_skip_gate[s] = 1;
      source_idle[s] = early || (source_next[s] < MAX_FRAMES && frame_back_to_back[source_next[s]]) ? 0
                     : line_blank + frame_blank;
    end
    // The DMA cannot know the next previous frame yet, so the early start carries zero and the rest waits for it.
    if (early && (s == PREV || s == PREVBIN))
      source_placeholder_next[s] = 1;
  endfunction

  function automatic void source_accept(int s);
    source_offered[s] = 0;
    last_progress = cycle_count;
    if (source_stray[s] >= 0) begin
      $display("stray beat on %s taken before frame %0d at clock %0d", stream_name(s), event_b[source_stray[s]], cycle_count);
      event_done[source_stray[s]] = 1;
      event_cycle[source_stray[s]] = cycle_count;
      source_stray[s] = -1;
      return;
    end
    source_sent[s]++;
    if (s == RAW)
      raw_accepted++;
    if (s == RAW && source_sent[s] == 1 && !source_discard[s]) begin
      raw_start_cycle[source_job[s]] = cycle_count;
      if (late_run)
        $display("s_raw_ start of frame %0d taken at clock %0d", source_job[s], cycle_count);
      // A late frame after a stray beat is dropped by its tracker, which must have dropped the whole of it before
      // the next frame opens. Otherwise that frame is filler too, which the expected files do not allow for.
      for (int i = 0; i < event_count; i++)
        if (event_kind[i] == EV_STRAY && event_b[i] == source_job[s] - 1 && find_late(event_a[i], event_b[i]) > 0) begin
          longint ended = fetch_end_cycle[event_a[i]][event_b[i]];
          if (ended < 0 || cycle_count < ended + DROP_SETTLE_CLOCKS)
            check_failed($sformatf("%s late frame %0d was not taken whole %0d clocks before the raw start of frame %0d",
                                   stream_name(event_a[i]), event_b[i], DROP_SETTLE_CLOCKS, source_job[s]));
          else
            $display("%s late frame %0d taken whole %0d clocks before the raw start of frame %0d", stream_name(event_a[i]),
                     event_b[i], cycle_count - ended, source_job[s]);
        end
    end
    // s_raw_ drops beats up to its next tuser after a pixel reset, so nothing holds its tready low once the
    // synchronizer has released it.
    if (s == RAW && raw_offered_at_release) begin
      raw_offered_at_release = 0;
      $display("raw beat offered in the first clk_pix cycle after a pixel reset, taken %0d cycles later at edge %0d",
               cycle_count - pixel_release_cycle, pixel_edges_released);
      if (pixel_edges_released > 3)
        check_failed($sformatf("a raw beat without tuser offered in the first cycle after rst_pix_n rose was taken only %0d rising edges after",
                               pixel_edges_released));
    end
    if (source_placeholder[s]) begin
      source_placeholder[s] = 0;
      source_hold[s] = 1;
    end
    source_beat[s]++;
    if (source_early[s] > 0 && source_sent[s] >= source_early[s] && !source_discard[s]) begin
      source_end(s, 1);
      return;
    end
    if (source_beat[s] >= source_length[s]) begin
      source_beat[s] = 0;
      source_line[s]++;
      if (source_line[s] >= source_height[s]) begin
        source_end(s, 0);
      end else begin
        if (s == RAW)
          source_idle[s] = line_blank;
        source_line_setup(s);
      end
    end
  endfunction

  function automatic void source_cycle(int s, bit in_reset);
    if (!source_offered[s]) begin
      if (source_idle[s] > 0) begin
        source_idle[s]--;
      end else begin
        if (!source_active[s])
          source_start(s);
        if (source_active[s] && source_hold[s] && previous_available(s, source_job[s])) begin
          source_hold[s] = 0;
          source_load_previous(s);
        end
        if (source_active[s] && !source_hold[s] && source_idle[s] == 0 && !source_gap(s))
          source_present(s);
      end
    end
    case (s)
      RAW: begin
        s_raw_tvalid = source_offered[s];
        s_raw_tdata = source_data[s][15:0];
        s_raw_tuser = source_offered[s] && source_user[s];
        s_raw_tlast = source_offered[s] && source_last[s];
      end
      COEF: begin
        s_coef_tvalid = source_offered[s];
        s_coef_tdata = source_data[s];
        s_coef_tuser = source_offered[s] && source_user[s];
        s_coef_tlast = source_offered[s] && source_last[s];
      end
      PREV: begin
        s_prev_tvalid = source_offered[s];
        s_prev_tdata = source_data[s][15:0];
        s_prev_tuser = source_offered[s] && source_user[s];
        s_prev_tlast = source_offered[s] && source_last[s];
      end
      default: begin
        s_prevbin_tvalid = source_offered[s];
        s_prevbin_tdata = source_data[s][31:0];
        s_prevbin_tuser = source_offered[s] && source_user[s];
        s_prevbin_tlast = source_offered[s] && source_last[s];
      end
    endcase
    if (source_offered[s] && !in_reset) begin
      if (s == RAW)
        raw_valid_clocks++;
      if (source_ready(s))
        source_accept(s);
    end
  endfunction

  // SINKS
  function automatic bit sink_ready_now(int m);
    if (sink_stall[m] > 0) begin
      sink_stall[m]--;
      return 1'b0;
    end
    if (gaps_mode == 2)
      return $urandom_range(0, 7) != 0;
    return 1'b1;
  endfunction

  function automatic void sink_stall_schedule(int m, int k, int position, int beats);
    if (stalls_mode != 1)
      return;
    if (k == 0 && position == (m == PIX ? beats / 4 : m == COEF_OUT ? beats / 2 : beats * 3 / 4))
      sink_stall[m] = STALL_CLOCKS;
    if (k == (1 + m < case_frames ? 1 + m : case_frames - 1) && position == beats - 4)
      sink_stall[m] = STALL_CLOCKS;
  endfunction

  function automatic void compare_line(int m, int k, int y, logic [31:0] crc);
    string names[3];
    int index;
    names = '{"m_pix_", "m_coef_", "m_bin_"};
    if (k < MAX_FRAMES && frame_extra[k] && !frame_cut[k] && registers_run && y == 0 && m != BIN) begin
      fallback_compared[m] = 1;
      lines_compared[m]++;
      compare_result(m, crc, expect_fallback[m], expect_fallback[m],
                     $sformatf("%s line 0 CRC of the frame on reset values (line %0d of expect_fallback.hex)", names[m], m + 1));
      return;
    end
    if (k >= case_frames || frame_cut[k] || frame_extra[k] || !expect_frame[0][k][72 + m])
      return;
    index = line_base[m][k] + y;
    lines_compared[m]++;
    compare_result(m, crc, expected_line(0, m, index), expected_line(1, m, index),
                   $sformatf("%s frame %0d line %0d CRC (line %0d of the expected file)", names[m], k, y, index + 1));
  endfunction

  function automatic void sink_frame_done(int m, int k);
    if (m == COEF_OUT && k < case_frames && !frame_cut[k] && !frame_extra[k] && expect_frame[0][k][77])
      compare_result(FRAME, keep_low_count, expect_frame[0][k][31:0], expect_frame[1][k][31:0],
                     $sformatf("frame %0d count of m_coef_ beats with tkeep low", k));
    if (m == COEF_OUT)
      keep_low_count = 0;
  endfunction

  function automatic void sink_beat(int m);
    string names[3];
    int k = sink_frame[m];
    int p = sink_position[m];
    int width;
    int height;
    int x;
    bit user;
    bit last;
    logic [31:0] crc;
    names = '{"m_pix_", "m_coef_", "m_bin_"};
    last_progress = cycle_count;
    if (k >= frames_total) begin
      check_failed($sformatf("%s beat after the last frame", names[m]));
      return;
    end
    width = sink_width(m, k);
    height = sink_height(m, k);
    x = p % width;
    user = m == PIX ? m_pix_tuser : m == COEF_OUT ? m_coef_tuser : m_bin_tuser;
    last = m == PIX ? m_pix_tlast : m == COEF_OUT ? m_coef_tlast : m_bin_tlast;
    if (user !== (p == 0))
      check_failed($sformatf("%s frame %0d beat %0d: tuser %b, expected %b", names[m], k, p, user, p == 0));
    if (last !== (x == width - 1))
      check_failed($sformatf("%s frame %0d beat %0d (x %0d of %0d): tlast %b, expected %b", names[m], k, p, x, width, last,
                             x == width - 1));
    crc = x == 0 ? 32'hFFFF_FFFF : sink_crc[m];
    case (m)
      PIX: begin
        if (m_pix_tdata[15:14] !== 2'b00)
          check_failed($sformatf("m_pix_ frame %0d beat %0d: bits 15:14 are %b", k, p, m_pix_tdata[15:14]));
        crc = crc_byte(crc, m_pix_tdata[7:0]);
        crc = crc_byte(crc, m_pix_tdata[15:8]);
        if (p < pixel_store)
          pixel_frame[(k % 2) * pixel_store + p] = m_pix_tdata;
      end
      COEF_OUT: begin
        if (m_coef_tkeep !== 4'hF && m_coef_tkeep !== 4'h0)
          check_failed($sformatf("m_coef_ frame %0d beat %0d: tkeep %h", k, p, m_coef_tkeep));
        if (m_coef_tkeep === 4'h0) begin
          keep_low_count++;
          if (m_coef_tdata !== 32'h0)
            check_failed($sformatf("m_coef_ frame %0d beat %0d: tkeep low with data %08h", k, p, m_coef_tdata));
        end else if (p < coef_memory.size() && !frame_extra[k]) begin
          coef_memory[p][95:64] = m_coef_tdata;
        end
        crc = crc_byte(crc, m_coef_tdata[7:0]);
        crc = crc_byte(crc, m_coef_tdata[15:8]);
        crc = crc_byte(crc, m_coef_tdata[23:16]);
        crc = crc_byte(crc, m_coef_tdata[31:24]);
        crc = crc_byte(crc, {4'h0, m_coef_tkeep});
      end
      default: begin
        crc = crc_byte(crc, m_bin_tdata[7:0]);
        crc = crc_byte(crc, m_bin_tdata[15:8]);
        crc = crc_byte(crc, m_bin_tdata[23:16]);
        crc = crc_byte(crc, m_bin_tdata[31:24]);
        if (p < BIN_WORDS)
          bin_frame[(k % 2) * BIN_WORDS + p] = m_bin_tdata;
      end
    endcase
    sink_crc[m] = crc;
    if (x == width - 1)
      compare_line(m, k, p / width, crc ^ 32'hFFFF_FFFF);
    p++;
    sink_stall_schedule(m, k, p, width * height);
    if (p == width * height) begin
      sink_frame_done(m, k);
      sink_frame[m] = k + 1;
      p = 0;
    end
    sink_position[m] = p;
  endfunction

  function automatic void sink_cycle(int m, bit in_reset);
    bit ready = sink_ready_now(m);
    bit valid;
    case (m)
      PIX: begin
        m_pix_tready = ready;
        valid = m_pix_tvalid === 1'b1;
      end
      COEF_OUT: begin
        m_coef_tready = ready;
        valid = m_coef_tvalid === 1'b1;
      end
      default: begin
        m_bin_tready = ready;
        valid = m_bin_tvalid === 1'b1;
      end
    endcase
    if (!in_reset && outputs_armed && valid && ready)
      sink_beat(m);
  endfunction

  // PIXEL RESETS
  function automatic void begin_pixel_reset();
    int restart;
    if (source_active[RAW] && source_discard[RAW])
      restart = source_restart[RAW];
    else if (source_active[RAW] && source_sent[RAW] > 0)
      restart = source_job[RAW] + 1;
    else if (source_active[RAW])
      restart = source_job[RAW];
    else
      restart = source_next[RAW];
    // A source with beats inside the block finishes its frame, and the block drops them. A source that has only
    // offered its start of frame takes it back and begins again with the frame after the reset.
    for (int s = 0; s < 4; s++) begin
      if (source_active[s] && (source_sent[s] > 0 || source_discard[s])) begin
        source_discard[s] = 1;
        source_restart[s] = restart;
      end else begin
        source_active[s] = 0;
        source_offered[s] = 0;
        source_next[s] = restart;
      end
      source_hold[s] = 0;
      source_placeholder[s] = 0;
      source_placeholder_next[s] = 0;
      source_skip_gate[s] = 0;
      source_stray[s] = -1;
    end
    for (int m = 0; m < 3; m++) begin
      if (sink_position[m] > 0 && sink_frame[m] < MAX_FRAMES)
        frame_cut[sink_frame[m]] = 1;
      for (int k = sink_frame[m]; k < restart && k < MAX_FRAMES; k++)
        frame_cut[k] = 1;
      if (restart > sink_frame[m])
        sink_frame[m] = restart;
      sink_position[m] = 0;
      sink_stall[m] = 0;
    end
    keep_low_count = 0;
    for (int k = vote_frame; k < restart && k < MAX_FRAMES; k++)
      frame_cut[k] = 1;
    if (restart > vote_frame)
      vote_frame = restart;
    if (restart < MAX_FRAMES)
      prev_zero[restart] = 1;
    raw_waiting_frame = -1;
    pixel_epoch++;
    expected_frame_count = 0;
    $display("pixel reset at %0.1f ns, the sources go on with frame %0d", $realtime, restart);
  endfunction

  function automatic void check_reset_events();
    for (int i = 0; i < event_count; i++) begin
      int frame = event_a[i];
      int position = event_b[i];
      bit due = 0;
      if (event_done[i] || !(event_kind[i] inside {EV_RESET_PIX, EV_RESET_APB}))
        continue;
      if (position == 0)
        due = outputs_armed && !source_active[RAW] && source_next[RAW] == frame && source_idle[RAW] == 0
              && (!frame_needs_host[frame] || host_ready[frame]);
      else if (position < programmed_width[frame] * programmed_height[frame])
        due = source_active[RAW] && !source_discard[RAW] && source_job[RAW] == frame && source_sent[RAW] >= position;
      else begin
        due = vote_frame > frame && (frame + 1 >= case_frames
              || (source_active[COEF] && source_job[COEF] == frame + 1 && source_sent[COEF] > 0
                  && source_active[PREV] && source_job[PREV] == frame + 1 && source_sent[PREV] > 0
                  && source_active[PREVBIN] && source_job[PREVBIN] == frame + 1 && source_sent[PREVBIN] > 0));
        // The case expects the start of frame of s_coef_, s_prev_ and s_prevbin_ inside the block, with the raw
        // start of frame not yet taken. A block that holds them back until then gives another case.
        if (!due && vote_frame > frame && frame + 1 < case_frames && source_job[RAW] == frame + 1 && source_sent[RAW] > 0) begin
          event_done[i] = 1;
          check_failed($sformatf("frame %0d began before the block took the first beats of s_coef_, s_prev_ and s_prevbin_ (%0d, %0d and %0d), so the reset in its blanking never came",
                                 frame + 1, source_sent[COEF], source_sent[PREV], source_sent[PREVBIN]));
        end
      end
      if (due) begin
        event_done[i] = 1;
        if (event_kind[i] == EV_RESET_PIX) begin
          pix_reset_due = event_c[i];
        end else begin
          apb_reset_due = event_c[i];
          apb_resets_before[i] = apb_resets_begun;
        end
      end
    end
  endfunction

  function automatic void check_frame_writes();
    for (int i = 0; i < event_count && frame_write_due < 0; i++)
      if (event_kind[i] == EV_WRITE_IN_FRAME && !event_done[i] && source_active[RAW] && !source_discard[RAW]
          && source_job[RAW] == event_a[i] && source_sent[RAW] >= event_d[i]) begin
        event_done[i] = 1;
        event_cycle[i] = cycle_count;
        frame_write_due = i;
      end
  endfunction

  function automatic bit outputs_quiet();
    return m_pix_tvalid === 1'b0 && m_coef_tvalid === 1'b0 && m_bin_tvalid === 1'b0 && s_raw_tready === 1'b0
           && s_coef_tready === 1'b0 && s_prev_tready === 1'b0 && s_prevbin_tready === 1'b0;
  endfunction

  // PIXEL CLOCK
  function automatic void pixel_cycle();
    bit in_reset;
    bit previous_low = reset_low_last;
    cycle_count++;
    check_reset_events();
    check_frame_writes();
    if (pix_reset_due > 0 && rst_pix_n) begin
      rst_pix_n = 1'b0;
      pix_reset_left = pix_reset_due;
      pix_reset_due = 0;
      begin_pixel_reset();
    end
    in_reset = !rst_pix_n;
    if (in_reset && previous_low) begin
      reset_low_negedges++;
      if (reset_low_negedges >= (initial_reset ? 3 : 1) && !outputs_quiet())
        check_failed("a tvalid or tready is high during a pixel reset");
    end else if (!in_reset && previous_low) begin
      reset_low_negedges = 0;
      initial_reset = 0;
      raw_offered_at_release = source_offered[RAW] && !source_user[RAW];
      pixel_release_cycle = cycle_count;
    end
    // The synchronizer releases the pixel domain at the second rising edge of clk_pix after rst_pix_n rises, and
    // every tready and tvalid comes from a flop behind it, so none is high before the third.
    if (!in_reset && pixel_edges_released < 3 && !outputs_quiet())
      check_failed($sformatf("a tvalid or tready is high %0d rising edges of clk_pix after rst_pix_n rose",
                             pixel_edges_released));
    reset_low_last = in_reset;
    apb_low_clocks = rst_apb_n ? 0 : apb_low_clocks + 1;
    if (pix_reset_left > 0) begin
      pix_reset_left--;
      if (pix_reset_left == 0)
        pix_release_request = 1;
    end
    if (outputs_armed && !in_reset
        && $isunknown({m_pix_tvalid, m_pix_tuser, m_pix_tlast, m_coef_tvalid, m_coef_tuser, m_coef_tlast, m_coef_tkeep,
                       m_bin_tvalid, m_bin_tuser, m_bin_tlast, s_raw_tready, s_coef_tready, s_prev_tready, s_prevbin_tready}))
      check_failed("a stream control output is unknown");
    for (int m = 0; m < 3; m++)
      sink_cycle(m, in_reset);
    for (int s = 0; s < 4; s++)
      source_cycle(s, in_reset);
    if (cycle_count - last_progress > WATCHDOG_CLOCKS) begin
      check_failed($sformatf("time-out: no beat and no vote done for %0d clocks (raw frame %0d, outputs at frames %0d %0d %0d, vote of frame %0d awaited)",
                             WATCHDOG_CLOCKS, source_job[RAW], sink_frame[PIX], sink_frame[COEF_OUT], sink_frame[BIN], vote_frame));
      conclude();
    end
    if (cycle_count > cycle_limit) begin
      check_failed($sformatf("time-out: the run took more than %0d clocks", cycle_limit));
      conclude();
    end
  endfunction

  always @(negedge clk_pix)
    if (bench_running)
      pixel_cycle();

  always @(posedge clk_pix)
    if (!rst_pix_n)
      pixel_edges_released = 0;
    else if (pixel_edges_released < 8)
      pixel_edges_released++;

  // APB
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int waits);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waits = 0;
    #9.0;
    while (apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(negedge clk_apb);
      #9.0;
    end
    rdata = apb_prdata;
    slverr = apb_pslverr === 1'b1;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      check_failed($sformatf("pslverr unknown on an access to %03h", address));
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (waits >= 64)
      check_failed($sformatf("APB access to %03h never completed", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    int waits;
    apb_transfer(1'b0, address, 32'h0, value, slverr, waits);
    if (slverr)
      check_failed($sformatf("pslverr on a read of %03h", address));
    if (waits != 0)
      check_failed($sformatf("%0d wait states on a read of %03h", waits, address));
    if ($isunknown(value))
      check_failed($sformatf("read of %03h returned unknown bits", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input bit settle = 1'b1);
    logic [31:0] unused;
    bit slverr;
    int waits;
    apb_transfer(1'b1, address, value, unused, slverr, waits);
    if (slverr)
      check_failed($sformatf("pslverr on a write of %03h", address));
    if (waits != 0)
      check_failed($sformatf("%0d wait states on a write of %03h", waits, address));
    if (settle && (address == ADDR_CONTROL || (address >= ADDR_GEOMETRY && address <= ADDR_BINNING)))
      quiet_until = $realtime + SETTLE_NS;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== want)
      check_failed($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, want));
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge clk_apb);
  endtask

  task automatic write_shadow(input logic [11:0] address, input logic [31:0] value);
    case (address)
      ADDR_CONTROL: shadow_control = value;
      ADDR_GEOMETRY: shadow_geometry = value;
      ADDR_TAU: shadow_tau = value;
      ADDR_LMS: shadow_lms = value;
      ADDR_GATES: shadow_gates = value;
      ADDR_BINNING: shadow_binning = value;
      ADDR_IRQ_ENABLE: shadow_irq_enable = value;
      default: ;
    endcase
    write_register(address, value);
  endtask

  // REGISTER MAP
  task automatic check_register_map();
    logic [31:0] value;
    logic [31:0] pattern;
    bit slverr;
    int waits;
    logic [11:0] unlisted[6];
    logic [11:0] parameters[5];
    logic [31:0] resets[5];
    unlisted = '{12'h034, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    parameters = '{ADDR_GEOMETRY, ADDR_TAU, ADDR_LMS, ADDR_GATES, ADDR_BINNING};
    resets = '{RESET_GEOMETRY, 32'h0, RESET_LMS, RESET_GATES, RESET_BINNING};

    // reset values
    read_register(ADDR_ID, value);
    if (value[31:8] !== ID_PREFIX || !(value[7:0] inside {8'd7, 8'd9, 8'd11}))
      check_failed($sformatf("ID reads %08h", value));
    else
      $display("ID %08h, SAD_COLUMNS %0d", value, value[7:0]);
    expect_register(ADDR_CONTROL, 32'h0, "reset value");
    read_register(ADDR_STATUS, value);
    if (value[31:2] !== 30'h0 || value[0] !== 1'b0)
      check_failed($sformatf("STATUS reads %08h after reset", value));
    expect_register(ADDR_ERROR, 32'h0, "reset value");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "reset value");
    expect_register(ADDR_SHIFT, 32'h0, "reset value");
    expect_register(ADDR_FRAME_COUNT, 32'h0, "reset value");
    for (int i = 0; i < 5; i++)
      expect_register(parameters[i], resets[i], "reset value");

    // parameters staged within a few microseconds of the resets
    value = 0;
    for (int i = 0; i < 100 && value[1] !== 1'b1; i++)
      read_register(ADDR_STATUS, value);
    if (value[1] !== 1'b1)
      check_failed("STATUS[1] parameters staged never rose after reset");

    // unlisted addresses
    for (int i = 0; i < 6; i++) begin
      apb_transfer(1'b0, unlisted[i], 32'h0, value, slverr, waits);
      if (!slverr)
        check_failed($sformatf("no pslverr on a read of unlisted address %03h", unlisted[i]));
      apb_transfer(1'b1, unlisted[i], 32'hFFFF_FFFF, value, slverr, waits);
      if (!slverr)
        check_failed($sformatf("no pslverr on a write of unlisted address %03h", unlisted[i]));
    end

    // read-only registers ignore writes without an error
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address = i == 0 ? ADDR_ID : i == 1 ? ADDR_STATUS : i == 2 ? ADDR_SHIFT : ADDR_FRAME_COUNT;
      logic [31:0] old_value;
      read_register(address, old_value);
      write_register(address, 32'hFFFF_FFFF, 1'b0);
      read_register(address, value);
      if (value !== old_value && address != ADDR_STATUS)
        check_failed($sformatf("a write changed read-only register %03h from %08h to %08h", address, old_value, value));
      if (address == ADDR_STATUS && value[31:2] !== 30'h0)
        check_failed($sformatf("a write set reserved STATUS bits: %08h", value));
    end

    // reserved bits read as zero, W1C registers stay clear
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL reserved bits");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF, 1'b0);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL HOLD");
    write_register(ADDR_CONTROL, 32'h0, 1'b0);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    expect_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE reserved bits");
    apb_cycles(2);
    if (irq !== 1'b0)
      check_failed("irq high with IRQ_STATUS clear");
    write_register(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
    write_register(ADDR_ERROR, 32'hFFFF_FFFF, 1'b0);
    expect_register(ADDR_ERROR, 32'h0, "ERROR after a write of ones");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");

    // parameter registers read as written, parity and reserved bits included
    for (int i = 0; i < 5; i++) begin
      pattern = 32'h5A5A_A5A5 ^ (32'h0101_0101 << i);
      write_register(parameters[i], pattern, 1'b0);
      expect_register(parameters[i], pattern, "parameter register read back");
      write_register(parameters[i], ~pattern, 1'b0);
      expect_register(parameters[i], ~pattern, "parameter register read back");
    end

    // address bits 1:0 are ignored
    write_register(ADDR_LMS + 12'h3, 32'h1234_5678, 1'b0);
    expect_register(ADDR_LMS + 12'h1, 32'h1234_5678, "LMS through address bits 1:0");
    for (int i = 0; i < 5; i++)
      write_register(parameters[i], resets[i], 1'b0);
    for (int i = 0; i < 5; i++)
      expect_register(parameters[i], resets[i], "restored parameter register");
    expect_register(ADDR_ERROR, 32'h0, "ERROR before any frame");
    $display("register map checked at %0.1f ns", $realtime);
  endtask

  // HOST SERVICES
  task automatic service_vote();
    logic [31:0] status;
    logic [31:0] status_after;
    logic [31:0] shift;
    logic [31:0] error;
    logic [31:0] count;
    logic [31:0] value;
    logic [79:0] expected;
    int frame = vote_frame;
    int epoch = pixel_epoch;
    read_register(ADDR_IRQ_STATUS, status);
    if (status[0] !== 1'b1) begin
      if (!(shadow_irq_enable[1] && status[1]))
        check_failed($sformatf("irq high with IRQ_STATUS %08h and IRQ_ENABLE %08h", status, shadow_irq_enable));
      write_register(ADDR_IRQ_STATUS, status, 1'b0);
      return;
    end
    read_register(ADDR_SHIFT, shift);
    read_register(ADDR_ERROR, error);
    read_register(ADDR_FRAME_COUNT, count);
    read_register(ADDR_IRQ_STATUS, status_after);
    last_progress = cycle_count;
    if (status[31:2] !== 30'h0 || shift[31:25] !== 7'h0 || error[31:6] !== 26'h0 || count[31:16] !== 16'h0)
      check_failed($sformatf("reserved bits set: IRQ_STATUS %08h SHIFT %08h ERROR %08h FRAME_COUNT %08h", status, shift, error,
                             count));
    if (error[5:0] != 0 && status_after[1] !== 1'b1)
      check_failed($sformatf("ERROR %08h with IRQ_STATUS[1] clear", error));
    expected_frame_count = (expected_frame_count + 1) % 65536;
    if (count !== 32'(expected_frame_count))
      check_failed($sformatf("FRAME_COUNT reads %0d after vote done of frame %0d, expected %0d", count, frame,
                             expected_frame_count));
    if (registers_run) begin
      write_register(ADDR_IRQ_STATUS, 32'h0, 1'b0);
      expect_register(ADDR_IRQ_STATUS, status_after, "IRQ_STATUS after a write of zero");
      write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFE, 1'b0);
      read_register(ADDR_IRQ_STATUS, value);
      if (value[0] !== 1'b1 || value[1] !== 1'b0)
        check_failed($sformatf("IRQ_STATUS reads %08h after W1C of bit 1 only", value));
      write_register(ADDR_ERROR, ~error & 32'h3F, 1'b0);
      read_register(ADDR_ERROR, value);
      if ((value & error) !== error)
        check_failed($sformatf("ERROR %08h lost bits on a W1C of other bits, now %08h", error, value));
    end
    if (error != 0)
      write_register(ADDR_ERROR, error, 1'b0);
    write_register(ADDR_IRQ_STATUS, status_after & 32'h3, 1'b0);
    read_register(ADDR_IRQ_STATUS, value);
    if (value[0] !== 1'b0)
      check_failed($sformatf("IRQ_STATUS[0] still set after W1C: %08h", value));
    apb_cycles(3);
    if (shadow_irq_enable == 32'h1 && irq !== 1'b0)
      check_failed("irq still high after IRQ_STATUS was cleared");
    if (epoch != pixel_epoch)
      return;
    if (frame >= frames_total) begin
      check_failed($sformatf("vote done with no frame left (SHIFT %08h)", shift));
      return;
    end
    shift_seen[frame] = shift;
    vote_seen[frame] = 1;
    vote_frame = frame + 1;
    $display("vote done of frame %0d at %0.1f ns: SHIFT %08h, ERROR %02h", frame, $realtime, shift, error[7:0]);
    if (frame < case_frames && !frame_cut[frame] && !frame_extra[frame]) begin
      expected = expect_frame[0][frame];
      if (expected[75])
        compare_result(FRAME, shift, expected[71:40], expect_frame[1][frame][71:40], $sformatf("frame %0d SHIFT", frame));
      if (expected[76])
        compare_result(FRAME, {24'h0, error[7:0]}, {24'h0, expected[39:32]}, {24'h0, expect_frame[1][frame][39:32]},
                       $sformatf("frame %0d ERROR", frame));
    end
  endtask

  task automatic release_pixel_reset();
    logic [31:0] value;
    bit slverr;
    int waits;
    pix_release_request = 0;
    #(RELEASE_OFFSET_NS);
    rst_pix_n = 1'b1;
    apb_transfer(1'b0, ADDR_FRAME_COUNT, 32'h0, value, slverr, waits);
    if (waits != 0 || slverr)
      check_failed($sformatf("access in the first cycle after rst_pix_n rose: %0d wait states, pslverr %b", waits, slverr));
    if (value !== 32'h0)
      check_failed($sformatf("FRAME_COUNT reads %08h in the first cycle after a pixel reset, expected the reset value", value));
    expect_register(ADDR_LMS, shadow_lms, "LMS, GAIN_HOLD included, kept through a pixel reset");
    apb_cycles(40);
    expect_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a pixel reset");
  endtask

  task automatic apb_reset(input int clocks);
    logic [31:0] value;
    bit slverr;
    int waits;
    int cycles;
    cycles = int'($ceil(real'(clocks) * pixel_period_ns / 20.0));
    if (cycles < 2)
      cycles = 2;
    apb_reset_due = 0;
    // The reset falls a nanosecond before a clk_apb edge, as close as an asynchronous reset comes to one. A
    // parameter crossing that reloads its held copy in that edge would hand the reset values to the pixel domain.
    @(posedge clk_apb);
    #19.0;
    rst_apb_n = 1'b0;
    apb_resets_begun++;
    $display("APB reset at %0.1f ns for %0d cycles", $realtime, cycles);
    @(negedge clk_apb);
    if (apb_pready !== 1'b0 || irq !== 1'b0)
      check_failed("pready or irq high during an APB reset");
    apb_cycles(cycles - 1);
    rst_apb_n = 1'b1;
    if (apb_resets_begun % 2 == 1) begin
      apb_transfer(1'b0, ADDR_LMS, 32'h0, value, slverr, waits);
      if (waits != 2)
        check_failed($sformatf("an access in the first cycle after rst_apb_n rose took %0d wait states, not the 2 of a pready low for three cycles",
                               waits));
      if (slverr || value !== RESET_LMS)
        check_failed($sformatf("LMS reads %08h (pslverr %b) in the first cycle after an APB reset, expected the reset value with GAIN_HOLD clear",
                               value, slverr));
      expect_register(ADDR_GEOMETRY, RESET_GEOMETRY, "GEOMETRY after an APB reset");
    end else begin
      // The synchronizer releases the registers at the second rising edge of clk_apb after the reset rises, so a
      // write set up at the falling edge after it is the first access they can take, and it takes no wait state.
      apb_cycles(2);
      apb_transfer(1'b1, ADDR_LMS, shadow_lms, value, slverr, waits);
      if (waits != 0 || slverr)
        check_failed($sformatf("a write in the first cycle after the synchronized release of rst_apb_n: %0d wait states, pslverr %b",
                               waits, slverr));
      expect_register(ADDR_LMS, shadow_lms, "LMS written in the first cycle after the synchronized release");
      expect_register(ADDR_GEOMETRY, RESET_GEOMETRY, "GEOMETRY after an APB reset");
    end
    expect_register(ADDR_TAU, 32'h0, "TAU after an APB reset");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after an APB reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an APB reset");
    // the host programs the block again, as it would after a reset of its bus
    write_register(ADDR_GEOMETRY, shadow_geometry);
    write_register(ADDR_TAU, shadow_tau);
    write_register(ADDR_LMS, shadow_lms);
    write_register(ADDR_GATES, shadow_gates);
    write_register(ADDR_BINNING, shadow_binning);
    write_register(ADDR_CONTROL, shadow_control);
    write_register(ADDR_IRQ_ENABLE, shadow_irq_enable);
  endtask

  // A write made while a frame runs must wait for the next start of frame. It completes long before the frame's
  // last raw beat, and the settling time of the write holds that start back.
  task automatic frame_write(input int i);
    int frame = event_a[i];
    frame_write_due = -1;
    write_shadow(12'(event_b[i]), 32'(event_data[i]));
    if (!source_active[RAW] || source_discard[RAW] || source_job[RAW] != frame
        || source_sent[RAW] >= programmed_width[frame] * programmed_height[frame])
      check_failed($sformatf("the write of %03h in frame %0d completed after the frame's last raw beat", event_b[i], frame));
    else
      $display("%08h written to %03h at %0.1f ns, %0d raw beats into frame %0d", 32'(event_data[i]), event_b[i], $realtime,
               source_sent[RAW], frame);
  endtask

  task automatic setup_frame(input int frame);
    logic [31:0] value;
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == EV_WRITE && event_a[i] == frame)
        write_shadow(12'(event_b[i]), 32'(event_data[i]));
    if (registers_run && frame == hold_frame) begin
      int width = int'(shadow_geometry[10:0]);
      width = width < 1280 ? width + 64 : width - 64;
      write_register(ADDR_GEOMETRY, with_parity({shadow_geometry[31:11], 11'(width)}) ^ 32'h8000_0000);
      read_register(ADDR_CONTROL, value);
      if (value[0] !== 1'b1)
        check_failed("HOLD did not set");
      $display("frame %0d runs on the held set, with GEOMETRY %0d wide and of the wrong parity in the registers", frame, width);
    end
    if (registers_run && frame == hold_frame + 1 && hold_frame > 0)
      write_register(ADDR_GEOMETRY, shadow_geometry);
    if (frame_race[frame]) begin
      while ($realtime < quiet_until || raw_waiting_frame != frame)
        @(negedge clk_apb);
      shadow_tau = race_tau[frame];
      write_register(ADDR_TAU, race_tau[frame], 1'b0);
      $display("TAU %08h written at %0.1f ns, as frame %0d waits to be offered", race_tau[frame], $realtime, frame);
    end
    host_ready[frame] = 1;
  endtask

  function automatic bit case_complete();
    return vote_frame >= frames_total && sink_frame[PIX] >= frames_total && sink_frame[COEF_OUT] >= frames_total
           && sink_frame[BIN] >= frames_total;
  endfunction

  // The host's process is long and compiled plainly, so it sleeps until a clk_apb edge finds work for it rather
  // than waking on every cycle.
  function automatic bit host_has_work();
    return concluded || pix_release_request || apb_reset_due > 0 || frame_write_due >= 0 || irq === 1'b1 || case_complete()
           || (setup_next < case_frames && (!frame_needs_host[setup_next] || vote_frame >= setup_next));
  endfunction

  // host_waiting is set only while the host is suspended on host_wake, so no trigger is lost
  always @(negedge clk_apb)
    if (host_waiting && host_has_work()) begin
      host_waiting = 1'b0;
      -> host_wake;
    end

  // The register run ends with a frame on an inconsistent LMS, which runs on reset values at 1280 x 1024. We compare
  // line 0 of m_pix_ and m_coef_ with expect_fallback.hex, where updating pixels move their gains although the
  // register holds GAIN_HOLD, and then cut the frame short with a pixel reset.
  task automatic parity_frame();
    logic [31:0] value;
    logic [31:0] consistent_lms = shadow_lms;
    int frame = case_frames;
    int polls;
    frames_total = case_frames + 1;
    frame_extra[frame] = 1;
    programmed_width[frame] = programmed_width[frame - 1];
    programmed_height[frame] = programmed_height[frame - 1];
    force_width[frame] = 1280;
    force_height[frame] = 1024;
    frame_needs_host[frame] = 1;
    write_shadow(ADDR_IRQ_ENABLE, 32'h3);
    write_shadow(ADDR_LMS, consistent_lms ^ 32'h8000_0000);
    $display("LMS %08h of the wrong parity, GAIN_HOLD %b", shadow_lms, shadow_lms[1]);
    host_ready[frame] = 1;
    value = 0;
    for (polls = 0; polls < 2000 && value[4] !== 1'b1; polls++) begin
      apb_cycles(4);
      read_register(ADDR_ERROR, value);
    end
    if (value[4] !== 1'b1) begin
      check_failed("ERROR[4] never rose after a start of frame on an inconsistent LMS register");
      return;
    end
    apb_cycles(3);
    if (irq !== 1'b1)
      check_failed("irq low with ERROR set and IRQ_ENABLE[1]");
    read_register(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      check_failed($sformatf("IRQ_STATUS reads %08h after a parameter error", value));
    write_register(ADDR_ERROR, 32'h0, 1'b0);
    read_register(ADDR_ERROR, value);
    if (value[4] !== 1'b1)
      check_failed("ERROR[4] cleared by a write of zero");
    write_register(ADDR_ERROR, 32'h10, 1'b0);
    read_register(ADDR_ERROR, value);
    if (value[4] !== 1'b0)
      check_failed("ERROR[4] not cleared by W1C");
    for (polls = 0; polls < 100000 && (sink_position[PIX] < 1300 || sink_position[COEF_OUT] < 1300)
         && sink_frame[PIX] == frame && sink_frame[COEF_OUT] == frame && !concluded; polls++)
      apb_cycles(1);
    if (sink_position[PIX] < 1300 || sink_position[COEF_OUT] < 1300 || sink_frame[PIX] != frame
        || sink_frame[COEF_OUT] != frame)
      check_failed("the frame on reset values sent less than one 1280-pixel line on m_pix_ or m_coef_");
    if (!fallback_compared[PIX] || !fallback_compared[COEF_OUT])
      check_failed("line 0 of the frame on reset values was not compared");
    read_register(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      check_failed($sformatf("STATUS reads %08h during a frame", value));
    pix_reset_due = 16;
    while (!pix_release_request && !concluded)
      apb_cycles(1);
    release_pixel_reset();
    write_shadow(ADDR_LMS, consistent_lms);
    write_shadow(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_IRQ_STATUS, 32'h3, 1'b0);
    $display("parameter error frame checked at %0.1f ns", $realtime);
  endtask

  // SETUP AND HOST
  initial begin : host
    logic [31:0] value;
    bit slverr;
    int waits;
    int seed;

    for (int i = 0; i < 256; i++) begin
      value = 32'(i);
      for (int b = 0; b < 8; b++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[i] = value;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    failures = 0;
    first_failure = "";
    mismatches = '{0, 0};
    first_mismatch = '{"", ""};
    kind_mismatches = '{0, 0, 0, 0};
    kind_first = '{"", "", "", ""};
    lines_compared = '{0, 0, 0};
    alt_present = '{0, 0, 0, 0};
    any_alt = 0;
    test_name = "";
    load_case();
    frames_total = case_frames;
    if (!case_broken)
      choose_hold_frame();
    if (!case_broken && registers_run && hold_frame < 0)
      case_error("the register run sets HOLD in no frame after the first and clears it in the next");
    if (case_broken)
      disable host;
    pixel_frame.delete();
    for (int i = 0; i < 2 * pixel_store; i++)
      pixel_frame.push_back(16'h0);
    for (int i = 0; i < 2 * BIN_WORDS; i++)
      bin_frame[i] = 32'h0;

    cycle_limit = 2000000;
    for (int f = 0; f < case_frames; f++)
      cycle_limit += 4 * (longint'(programmed_width[f] + line_blank) * programmed_height[f] + frame_blank + 20000);
    cycle_count = 0;
    last_progress = 0;
    raw_valid_clocks = 0;
    raw_accepted = 0;
    for (int s = 0; s < 4; s++) begin
      source_active[s] = 0;
      source_discard[s] = 0;
      source_offered[s] = 0;
      source_gap_taken[s] = 0;
      source_placeholder[s] = 0;
      source_placeholder_next[s] = 0;
      source_hold[s] = 0;
      source_skip_gate[s] = 0;
      source_stray[s] = -1;
      source_zero[s] = 1;
      source_job[s] = 0;
      source_next[s] = 0;
      source_restart[s] = 0;
      source_width[s] = 0;
      source_height[s] = 0;
      source_line[s] = 0;
      source_beat[s] = 0;
      source_length[s] = 0;
      source_sent[s] = 0;
      source_early[s] = -1;
      source_idle[s] = 0;
      source_shift_x[s] = 0;
      source_shift_y[s] = 0;
      source_data[s] = '0;
      source_user[s] = 0;
      source_last[s] = 0;
    end
    for (int m = 0; m < 3; m++) begin
      sink_frame[m] = 0;
      sink_position[m] = 0;
      sink_crc[m] = 32'hFFFF_FFFF;
      sink_stall[m] = 0;
    end
    keep_low_count = 0;
    raw_waiting_frame = -1;
    vote_frame = 0;
    setup_next = 1;
    pixel_epoch = 0;
    expected_frame_count = 0;
    quiet_until = 0.0;
    pix_release_request = 0;
    pix_reset_due = 0;
    pix_reset_left = 0;
    apb_reset_due = 0;
    apb_low_clocks = 0;
    apb_resets_begun = 0;
    frame_write_due = -1;
    fallback_compared = '{0, 0};
    shadow_control = 0;
    shadow_geometry = with_parity({5'b0, 11'(geometry_height), 5'b0, 11'(geometry_width)});
    shadow_tau = 0;
    shadow_lms = RESET_LMS;
    shadow_gates = RESET_GATES;
    shadow_binning = RESET_BINNING;
    shadow_irq_enable = 0;
    outputs_armed = 0;
    reset_low_last = 1;
    reset_low_negedges = 0;
    initial_reset = 1;
    pixel_edges_released = 0;
    raw_offered_at_release = 0;
    pixel_release_cycle = 0;
    bench_running = 1;

    // both resets, then an access in the first cycle after they rise
    apb_cycles(12);
    rst_apb_n = 1'b1;
    #(RELEASE_OFFSET_NS);
    rst_pix_n = 1'b1;
    outputs_armed = 1;
    apb_transfer(1'b0, ADDR_ID, 32'h0, value, slverr, waits);
    if (waits != 2)
      check_failed($sformatf("the access in the first cycle after rst_apb_n rose took %0d wait states, not the 2 of a pready low for three cycles",
                             waits));
    if (slverr || value[31:8] !== ID_PREFIX || !(value[7:0] inside {8'd7, 8'd9, 8'd11}))
      check_failed($sformatf("ID reads %08h (pslverr %b) after reset, expected %06h_nn", value, slverr, ID_PREFIX));
    if (registers_run)
      check_register_map();

    write_shadow(ADDR_GEOMETRY, shadow_geometry);
    write_shadow(ADDR_IRQ_ENABLE, 32'h1);
    setup_frame(0);

    while (!concluded) begin
      if (pix_release_request)
        release_pixel_reset();
      else if (apb_reset_due > 0)
        apb_reset(apb_reset_due);
      else if (frame_write_due >= 0)
        frame_write(frame_write_due);
      else if (irq === 1'b1)
        service_vote();
      else if (setup_next < case_frames && !frame_needs_host[setup_next])
        setup_next++;
      else if (setup_next < case_frames && vote_frame >= setup_next) begin
        setup_frame(setup_next);
        setup_next++;
      end else if (case_complete())
        break;
      else begin
        host_waiting = 1'b1;
        @(host_wake);
      end
    end
    apb_cycles(100);
    if (registers_run && !concluded)
      parity_frame();
    if (!concluded) begin
      apb_cycles(100);
      conclude();
    end
  end

endmodule
