`timescale 1ns / 1ps
`default_nettype none

module crossing_tb;

    localparam real PIXEL_HALF   = 6.18;
    localparam real APB_HALF     = 10.0;
    localparam real PHASE_STEP   = 0.05;
    localparam real STATUS_LIMIT = 500.0;
    localparam real STATUS_WATCH = 1500.0;

    localparam logic [11:0] ERROR_ADDRESS      = 12'h00C;
    localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h010;
    localparam int          RAW_FRAMING_BIT    = 0;
    localparam int          ERROR_IRQ_BIT      = 1;
    localparam int          VOTE_IRQ_BIT       = 0;

    // CLOCKS

    // clk_apb restarts for each phase with its first rising edge the phase
    // after a rising edge of clk_pix. Both domains are in reset meanwhile.
    logic clk_pix       = 1'b0;
    logic clk_apb       = 1'b0;
    logic apb_clock_run = 1'b0;
    logic apb_clock_idle = 1'b1;
    real  apb_phase     = 0.0;

    always #(PIXEL_HALF) clk_pix = ~clk_pix;

    initial begin
        forever begin
            apb_clock_idle = 1'b1;
            wait (apb_clock_run);
            apb_clock_idle = 1'b0;
            @(posedge clk_pix);
            #(apb_phase);
            while (apb_clock_run) begin
                clk_apb = 1'b1;
                #(APB_HALF);
                clk_apb = 1'b0;
                #(APB_HALF);
            end
        end
    end

    // RESETS

    logic rst_pix_n = 1'b0;
    logic rst_apb_n = 1'b0;
    wire  pixel_reset_n;
    wire  apb_reset_n;

    nuc_reset_sync pixel_reset_sync (
        .clock       (clk_pix),
        .reset_in_n  (rst_pix_n),
        .test_mode   (1'b0),
        .reset_out_n (pixel_reset_n)
    );

    nuc_reset_sync apb_reset_sync (
        .clock       (clk_apb),
        .reset_in_n  (rst_apb_n),
        .test_mode   (1'b0),
        .reset_out_n (apb_reset_n)
    );

    // REGISTERS AND CROSSING

    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [11:0] apb_paddr   = '0;
    logic [31:0] apb_pwdata  = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;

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

    logic [5:0]  pixel_error_events = '0;
    logic        pixel_vote_done    = 1'b0;
    logic [7:0]  pixel_shift_x      = 8'h03;
    logic [7:0]  pixel_shift_y      = 8'hFE;
    logic [8:0]  pixel_votes        = 9'd40;
    logic [15:0] pixel_frame_count  = '0;
    logic        pixel_frame_active = 1'b0;

    nuc_apb_regs #(
        .SAD_COLUMNS (9)
    ) registers (
        .clock               (clk_apb),
        .reset_n             (apb_reset_n),
        .scan_en             (1'b0),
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

    // APB MASTER

    // Outputs change after the edge, and pready and prdata are taken as they
    // stood at the edge that completes the access.
    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output real done_at);
        @(posedge clk_apb);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'b0;
        apb_paddr   <= address;
        @(posedge clk_apb);
        apb_penable <= 1'b1;
        do begin
            @(posedge clk_apb);
        end while (apb_pready !== 1'b1);
        data    = apb_prdata;
        done_at = $realtime;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // PIXEL SIDE

    task automatic pulse_framing_error;
        @(posedge clk_pix);
        pixel_error_events[RAW_FRAMING_BIT] <= 1'b1;
        @(posedge clk_pix);
        pixel_error_events[RAW_FRAMING_BIT] <= 1'b0;
    endtask

    task automatic pulse_vote_done;
        @(posedge clk_pix);
        pixel_vote_done   <= 1'b1;
        pixel_frame_count <= pixel_frame_count + 16'd1;
        @(posedge clk_pix);
        pixel_vote_done   <= 1'b0;
    endtask

    always @(negedge pixel_reset_n) begin
        pixel_error_events <= '0;
        pixel_vote_done    <= 1'b0;
        pixel_frame_active <= 1'b0;
    end

    // PARAMETER TOGGLES

    logic counting_toggles = 1'b0;
    int   request_toggles  = 0;

    always @(crossing.param_request_q) begin
        if (counting_toggles) begin
            request_toggles++;
        end
    end

    int status_updates = 0;

    always @(posedge clk_apb) begin
        if (status_update === 1'b1) begin
            status_updates++;
        end
    end

    // CASES

    int  bench_errors = 0;
    real worst_status = 0.0;
    real worst_staged = 0.0;

    task automatic bench_error(input string text);
        bench_errors++;
        $display("crossing: phase %0.2f ns: bench error: %s", apb_phase, text);
    endtask

    // Both domains are held in reset while clk_apb moves to the new phase
    task automatic restart(input real phase);
        rst_pix_n     = 1'b0;
        rst_apb_n     = 1'b0;
        apb_clock_run = 1'b0;
        wait (apb_clock_idle);
        apb_phase     = phase;
        apb_clock_run = 1'b1;
        repeat (6) @(negedge clk_apb);
        rst_apb_n = 1'b1;
        @(negedge clk_pix);
        rst_pix_n = 1'b1;
    endtask

    task automatic bring_up(output logic ok);
        logic [31:0] data;
        real         done_at;
        real         started;
        ok             = 1'b0;
        status_updates = 0;
        started        = $realtime;
        while (!(staged_valid === 1'b1 && status_updates >= 3) && $realtime < started + 3000.0) begin
            @(posedge clk_apb);
        end
        if (staged_valid !== 1'b1 || status_updates < 3) begin
            bench_error("the crossing did not start streaming");
            return;
        end
        @(negedge clk_pix);
        pixel_frame_active = 1'b1;
        pulse_vote_done();
        started = $realtime;
        data    = '0;
        while (data[VOTE_IRQ_BIT] !== 1'b1 && $realtime < started + 1000.0) begin
            apb_read(IRQ_STATUS_ADDRESS, data, done_at);
        end
        if (data[VOTE_IRQ_BIT] !== 1'b1) begin
            bench_error($sformatf("a vote done before the reset did not reach IRQ_STATUS, read %h", data));
            return;
        end
        ok = 1'b1;
    endtask

    // The framing error and the vote done are driven on these rising edges of
    // clk_pix after rst_apb_n falls. By default both come well after the pixel
    // side has seen the reset.
    int framing_edge = 24;
    int vote_edge    = 40;

    // The APB reset falls this many clk_pix edges later in each phase, so
    // that it meets the status copies at every point of their round trip
    int reset_slip = 0;

    task automatic apb_reset_case(output logic lost);
        logic [31:0] data;
        real         done_at;
        real         released;
        real         framing_at;
        real         error_irq_at;
        real         vote_irq_at;
        real         latest;
        repeat (reset_slip) @(posedge clk_pix);
        @(negedge clk_apb);
        rst_apb_n = 1'b0;
        fork
            repeat (50) @(negedge clk_apb);
            begin
                repeat (framing_edge - 1) @(posedge clk_pix);
                pulse_framing_error();
            end
            begin
                repeat (vote_edge - 1) @(posedge clk_pix);
                pulse_vote_done();
            end
        join
        if (registers.error_q !== '0 || registers.irq_status_q !== '0) begin
            bench_error("ERROR or IRQ_STATUS not cleared by the APB reset");
        end
        rst_apb_n    = 1'b1;
        released     = $realtime;
        framing_at   = -1.0;
        error_irq_at = -1.0;
        vote_irq_at  = -1.0;
        while ((framing_at < 0.0 || error_irq_at < 0.0 || vote_irq_at < 0.0)
               && $realtime < released + STATUS_WATCH) begin
            apb_read(ERROR_ADDRESS, data, done_at);
            if ($isunknown(data)) begin
                bench_error($sformatf("ERROR read %h", data));
            end
            if (data[RAW_FRAMING_BIT] === 1'b1 && framing_at < 0.0) begin
                framing_at = done_at - released;
            end
            apb_read(IRQ_STATUS_ADDRESS, data, done_at);
            if ($isunknown(data)) begin
                bench_error($sformatf("IRQ_STATUS read %h", data));
            end
            if (data[ERROR_IRQ_BIT] === 1'b1 && error_irq_at < 0.0) begin
                error_irq_at = done_at - released;
            end
            if (data[VOTE_IRQ_BIT] === 1'b1 && vote_irq_at < 0.0) begin
                vote_irq_at = done_at - released;
            end
        end
        lost = framing_at < 0.0 || framing_at > STATUS_LIMIT
            || error_irq_at < 0.0 || error_irq_at > STATUS_LIMIT
            || vote_irq_at < 0.0 || vote_irq_at > STATUS_LIMIT;
        if (lost) begin
            $display("crossing: phase %0.2f ns: status lost, read after release at ERROR[0] %0.1f, IRQ_STATUS[1] %0.1f, IRQ_STATUS[0] %0.1f ns (-1 never)",
                     apb_phase, framing_at, error_irq_at, vote_irq_at);
        end else begin
            latest = framing_at;
            if (error_irq_at > latest) latest = error_irq_at;
            if (vote_irq_at > latest) latest = vote_irq_at;
            if (latest > worst_status) worst_status = latest;
        end
    endtask

    task automatic pixel_reset_case(output logic dropped);
        real released;
        repeat (8) @(negedge clk_pix);
        rst_pix_n = 1'b0;
        repeat (16) @(negedge clk_pix);
        request_toggles  = 0;
        counting_toggles = 1'b1;
        rst_pix_n        = 1'b1;
        released         = $realtime;
        while (staged_valid !== 1'b1 && $realtime < released + 3000.0) begin
            @(posedge clk_pix);
        end
        counting_toggles = 1'b0;
        dropped = staged_valid !== 1'b1 || request_toggles != 1;
        if (dropped) begin
            $display("crossing: phase %0.2f ns: parameter copy dropped, %0d request toggles before staged_valid%s",
                     apb_phase, request_toggles, staged_valid === 1'b1 ? "" : ", which never rose");
        end else if ($realtime - released > worst_staged) begin
            worst_staged = $realtime - released;
        end
    endtask

    task automatic nested_reset_case(output logic kept);
        logic [31:0] data;
        real         done_at;
        real         pixel_released;
        real         released;
        real         framing_at;
        real         error_irq_at;
        real         vote_irq_at;
        repeat (reset_slip) @(posedge clk_pix);
        @(negedge clk_apb);
        rst_apb_n = 1'b0;
        fork
            repeat (50) @(negedge clk_apb);
            begin
                fork
                    begin
                        repeat (framing_edge - 1) @(posedge clk_pix);
                        pulse_framing_error();
                    end
                    begin
                        repeat (vote_edge - 1) @(posedge clk_pix);
                        pulse_vote_done();
                    end
                join
                // The pixel reset falls only after both pulses have ended, as
                // the bench clears the pixel inputs on its fall
                repeat (8) @(negedge clk_pix);
                rst_pix_n = 1'b0;
                repeat (16) @(negedge clk_pix);
                rst_pix_n      = 1'b1;
                pixel_released = $realtime;
            end
        join
        // APB release at least a clk_apb cycle after the pixel release
        while ($realtime < pixel_released + 2.0 * APB_HALF) begin
            @(negedge clk_apb);
        end
        if (registers.error_q !== '0 || registers.irq_status_q !== '0) begin
            bench_error("ERROR or IRQ_STATUS not cleared by the APB reset");
        end
        rst_apb_n      = 1'b1;
        released       = $realtime;
        status_updates = 0;
        framing_at     = -1.0;
        error_irq_at   = -1.0;
        vote_irq_at    = -1.0;
        while (($realtime < released + STATUS_WATCH || status_updates < 3) && $realtime < released + 3000.0) begin
            apb_read(ERROR_ADDRESS, data, done_at);
            if ($isunknown(data)) begin
                bench_error($sformatf("ERROR read %h", data));
            end
            if (data[RAW_FRAMING_BIT] === 1'b1 && framing_at < 0.0) begin
                framing_at = done_at - released;
            end
            apb_read(IRQ_STATUS_ADDRESS, data, done_at);
            if ($isunknown(data)) begin
                bench_error($sformatf("IRQ_STATUS read %h", data));
            end
            if (data[ERROR_IRQ_BIT] === 1'b1 && error_irq_at < 0.0) begin
                error_irq_at = done_at - released;
            end
            if (data[VOTE_IRQ_BIT] === 1'b1 && vote_irq_at < 0.0) begin
                vote_irq_at = done_at - released;
            end
        end
        if (status_updates < 3) begin
            bench_error("the crossing did not restart after the pixel reset within the APB reset");
        end
        kept = framing_at >= 0.0 || error_irq_at >= 0.0 || vote_irq_at >= 0.0;
        if (kept) begin
            $display("crossing: phase %0.2f ns: status kept through the pixel reset, read after release at ERROR[0] %0.1f, IRQ_STATUS[1] %0.1f, IRQ_STATUS[0] %0.1f ns (-1 never)",
                     apb_phase, framing_at, error_irq_at, vote_irq_at);
        end
    endtask

    // SWEEP

    initial begin
        int    first_phase;
        int    phases;
        int    dump_phase;
        string dump_file;
        int    status_lost;
        int    parameter_dropped;
        int    status_kept;
        logic  ok;
        logic  lost;
        logic  dropped;
        logic  kept;

        if (!$value$plusargs("first_phase=%d", first_phase)) first_phase = 0;
        if (!$value$plusargs("phases=%d", phases)) phases = 400;
        if (!$value$plusargs("dump_phase=%d", dump_phase)) dump_phase = -1;
        if (!$value$plusargs("dump_file=%s", dump_file)) dump_file = "crossing.vcd";
        if ($value$plusargs("framing_edge=%d", framing_edge)) $display("crossing: framing error on clk_pix edge %0d of the APB reset", framing_edge);
        if ($value$plusargs("vote_edge=%d", vote_edge)) $display("crossing: vote done on clk_pix edge %0d of the APB reset", vote_edge);
        status_lost       = 0;
        parameter_dropped = 0;
        status_kept       = 0;
        // The synchronizer models read their delays at time 0
        #1;
        if (crossing.pixel_sync.wire_delay != crossing.apb_sync.wire_delay
            || crossing.pixel_sync.peer_down_extra != crossing.apb_sync.peer_down_extra
            || crossing.pixel_sync.alive_extra != crossing.apb_sync.alive_extra) begin
            bench_error("the two synchronizers have different delays");
        end

        for (int phase = first_phase; phase < first_phase + phases; phase++) begin
            if (phase == dump_phase) begin
                $dumpfile(dump_file);
                $dumpvars(0, crossing_tb);
            end
            restart(phase * PHASE_STEP);
            reset_slip = phase % 13;
            bring_up(ok);
            if (ok) begin
                apb_reset_case(lost);
                pixel_reset_case(dropped);
                nested_reset_case(kept);
                status_lost       += lost;
                parameter_dropped += dropped;
                status_kept       += kept;
            end
            if (phase == dump_phase) begin
                $dumpoff;
            end
        end

        $display("crossing result: delays %0.2f/%0.2f/%0.2f phases %0d status_lost %0d parameter_dropped %0d status_kept %0d bench_errors %0d worst_status_ns %0.1f worst_staged_ns %0.1f",
                 crossing.apb_sync.wire_delay, crossing.apb_sync.peer_down_extra, crossing.apb_sync.alive_extra,
                 phases, status_lost, parameter_dropped, status_kept, bench_errors,
                 worst_status, worst_staged);
        $finish;
    end

endmodule

`default_nettype wire
