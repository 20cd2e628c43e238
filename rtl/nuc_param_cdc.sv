// Parameter copy into the pixel domain and status copy back to the APB domain
`default_nettype none

module nuc_param_cdc (
    input  wire         apb_clock,
    input  wire         apb_reset_n,
    input  wire  [31:0] control,
    input  wire  [31:0] geometry,
    input  wire  [31:0] tau,
    input  wire  [31:0] lms,
    input  wire  [31:0] gates,
    input  wire  [31:0] binning,
    output logic        status_update,
    output logic [5:0]  status_error_events,
    output logic        status_vote_done,
    output logic [7:0]  status_shift_x,
    output logic [7:0]  status_shift_y,
    output logic [8:0]  status_votes,
    output logic [15:0] status_frame_count,
    output logic        status_frame_active,
    output logic        status_staged,
    input  wire         pixel_clock,
    input  wire         pixel_reset_n,
    output logic        staged_valid,
    output logic        staged_strobe,
    output logic [31:0] staged_control,
    output logic [31:0] staged_geometry,
    output logic [31:0] staged_tau,
    output logic [31:0] staged_lms,
    output logic [31:0] staged_gates,
    output logic [31:0] staged_binning,
    output logic        apb_reset_seen,
    input  wire  [5:0]  pixel_error_events,
    input  wire         pixel_vote_done,
    input  wire  [7:0]  pixel_shift_x,
    input  wire  [7:0]  pixel_shift_y,
    input  wire  [8:0]  pixel_votes,
    input  wire  [15:0] pixel_frame_count,
    input  wire         pixel_frame_active
);

    // Register reset values, taken by the staged set in a pixel reset
    localparam logic [31:0] CONTROL_RESET  = 32'h0000_0000;
    localparam logic [31:0] GEOMETRY_RESET = 32'h8400_0500;
    localparam logic [31:0] TAU_RESET      = 32'h0000_0000;
    localparam logic [31:0] LMS_RESET      = 32'h0000_1441;
    localparam logic [31:0] GATES_RESET    = 32'h0040_0100;
    localparam logic [31:0] BINNING_RESET  = 32'h0000_000C;

    localparam int STATUS_BITS = 43;

    // Each side runs its handshakes only while it is "up". A side that leaves
    // reset keeps its alive flag low until the other side reports that it saw
    // it down, and is up once the other side sees it alive again. So a reset
    // of either side, however short, stops both, and neither acts on a
    // toggle or a held word from before the reset. A receiver that is not up
    // follows the request toggle without taking the data, which drops the
    // copy in flight, and the next one is taken whole.

    // CROSSING FLOPS

    logic                   apb_alive_q;
    logic                   apb_peer_down_q;
    logic                   param_request_q;
    logic [191:0]           param_hold_q;
    logic                   status_ack_q;
    logic                   pixel_alive_q;
    logic                   pixel_peer_down_q;
    logic                   param_ack_q;
    logic                   status_request_q;
    logic [5:0]             status_hold_events_q;
    logic                   status_hold_vote_q;
    logic [STATUS_BITS-1:0] status_hold_levels_q;

    // APB DOMAIN

    wire pixel_alive_sync;
    wire pixel_peer_down_sync;
    wire param_ack_sync;
    wire status_request_sync;

    nuc_sync #(
        .WIDTH (4)
    ) apb_sync (
        .clock    (apb_clock),
        .reset_n  (apb_reset_n),
        .data_in  ({pixel_alive_q, pixel_peer_down_q, param_ack_q, status_request_q}),
        .data_out ({pixel_alive_sync, pixel_peer_down_sync, param_ack_sync, status_request_sync})
    );

    // The first copy after a restart waits a cycle behind the fall of
    // apb_peer_down_q. The two flags pass separate synchronizer bits, and a
    // toggle seen before the fall would be acknowledged without being taken.
    wire apb_up      = apb_alive_q & pixel_alive_sync & ~pixel_peer_down_sync;
    wire param_send  = apb_up & ~apb_peer_down_q & (param_ack_sync == param_request_q);
    wire status_take = apb_up & (status_request_sync != status_ack_q);

    always_ff @(posedge apb_clock or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            apb_alive_q     <= 1'b0;
            apb_peer_down_q <= 1'b1;
            param_request_q <= 1'b0;
            status_ack_q    <= 1'b0;
        end else begin
            if (pixel_peer_down_sync) begin
                apb_alive_q <= 1'b1;
            end
            apb_peer_down_q <= ~pixel_alive_sync;
            status_ack_q    <= status_request_sync;
            if (param_send) begin
                param_request_q <= ~param_request_q;
            end
        end
    end

    // No reset, so that an APB reset never changes the held copy under a take
    always_ff @(posedge apb_clock) begin
        if (param_send) begin
            param_hold_q <= {control, geometry, tau, lms, gates, binning};
        end
    end

    // Pixel status reads as reset while the crossing is down
    always_ff @(posedge apb_clock or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            status_update       <= 1'b0;
            status_error_events <= '0;
            status_vote_done    <= 1'b0;
            status_shift_x      <= '0;
            status_shift_y      <= '0;
            status_votes        <= '0;
            status_frame_count  <= '0;
            status_frame_active <= 1'b0;
            status_staged       <= 1'b0;
        end else begin
            status_update <= status_take;
            if (status_take) begin
                status_error_events <= status_hold_events_q;
                status_vote_done    <= status_hold_vote_q;
                {status_shift_x, status_shift_y, status_votes, status_frame_count,
                 status_frame_active, status_staged} <= status_hold_levels_q;
            end else if (!apb_up) begin
                status_error_events <= '0;
                status_vote_done    <= 1'b0;
                status_shift_x      <= '0;
                status_shift_y      <= '0;
                status_votes        <= '0;
                status_frame_count  <= '0;
                status_frame_active <= 1'b0;
                status_staged       <= 1'b0;
            end
        end
    end

    // PIXEL DOMAIN

    logic       apb_lost_q;
    logic       status_pending_q;
    logic [5:0] sticky_events_q;
    logic       sticky_vote_q;

    wire apb_alive_sync;
    wire apb_peer_down_sync;
    wire param_request_sync;
    wire status_ack_sync;

    nuc_sync #(
        .WIDTH (4)
    ) pixel_sync (
        .clock    (pixel_clock),
        .reset_n  (pixel_reset_n),
        .data_in  ({apb_alive_q, apb_peer_down_q, param_request_q, status_ack_q}),
        .data_out ({apb_alive_sync, apb_peer_down_sync, param_request_sync, status_ack_sync})
    );

    wire pixel_up    = pixel_alive_q & apb_alive_sync & ~apb_peer_down_sync;
    wire param_take  = pixel_up & (param_request_sync != param_ack_q);
    // Held back a cycle behind the fall of pixel_peer_down_q, as param_send
    wire status_send = pixel_up & ~pixel_peer_down_q & (status_ack_sync == status_request_q);

    // A copy still unacknowledged when the APB side goes down may have been
    // dropped there, so its events go back into the sticky registers. A copy
    // taken just before the APB reset is then reported again after it.
    wire status_return = ~pixel_up & status_pending_q;

    wire [191:0] staged_all = {staged_control, staged_geometry, staged_tau,
                               staged_lms, staged_gates, staged_binning};
    wire param_changed = ~staged_valid | (param_hold_q != staged_all);

    always_ff @(posedge pixel_clock or negedge pixel_reset_n) begin
        if (!pixel_reset_n) begin
            pixel_alive_q     <= 1'b0;
            pixel_peer_down_q <= 1'b1;
            param_ack_q       <= 1'b0;
            apb_lost_q        <= 1'b0;
            apb_reset_seen    <= 1'b0;
        end else begin
            if (apb_peer_down_sync) begin
                pixel_alive_q <= 1'b1;
            end
            pixel_peer_down_q <= ~apb_alive_sync;
            param_ack_q       <= param_request_sync;
            if (pixel_alive_q & ~apb_alive_sync) begin
                apb_lost_q <= 1'b1;
            end else if (apb_alive_sync) begin
                apb_lost_q <= 1'b0;
            end
            apb_reset_seen <= apb_lost_q & apb_alive_sync;
        end
    end

    // Staged set
    always_ff @(posedge pixel_clock or negedge pixel_reset_n) begin
        if (!pixel_reset_n) begin
            staged_valid    <= 1'b0;
            staged_strobe   <= 1'b0;
            staged_control  <= CONTROL_RESET;
            staged_geometry <= GEOMETRY_RESET;
            staged_tau      <= TAU_RESET;
            staged_lms      <= LMS_RESET;
            staged_gates    <= GATES_RESET;
            staged_binning  <= BINNING_RESET;
        end else begin
            staged_strobe <= param_take & param_changed;
            if (param_take) begin
                staged_valid <= 1'b1;
                {staged_control, staged_geometry, staged_tau,
                 staged_lms, staged_gates, staged_binning} <= param_hold_q;
            end
        end
    end

    // Status events are gathered between transfers. An event in the cycle of
    // a send goes into the next transfer, so the levels sent with it are
    // never older than the event.
    always_ff @(posedge pixel_clock or negedge pixel_reset_n) begin
        if (!pixel_reset_n) begin
            status_request_q <= 1'b0;
            status_pending_q <= 1'b0;
            sticky_events_q  <= '0;
            sticky_vote_q    <= 1'b0;
        end else begin
            if (status_send) begin
                status_pending_q <= 1'b1;
            end else if (~pixel_up | (status_ack_sync == status_request_q)) begin
                status_pending_q <= 1'b0;
            end
            if (status_send) begin
                status_request_q <= ~status_request_q;
                sticky_events_q  <= pixel_error_events;
                sticky_vote_q    <= pixel_vote_done;
            end else if (status_return) begin
                sticky_events_q <= sticky_events_q | status_hold_events_q | pixel_error_events;
                sticky_vote_q   <= sticky_vote_q | status_hold_vote_q | pixel_vote_done;
            end else begin
                sticky_events_q <= sticky_events_q | pixel_error_events;
                sticky_vote_q   <= sticky_vote_q | pixel_vote_done;
            end
        end
    end

    // The held status has no reset, so that a pixel reset never changes it
    // under a take. A take made just before the APB side sees the pixel
    // reset may repeat the last events, which the sticky registers absorb.
    always_ff @(posedge pixel_clock) begin
        if (status_send) begin
            status_hold_events_q <= sticky_events_q;
            status_hold_vote_q   <= sticky_vote_q;
            status_hold_levels_q <= {pixel_shift_x, pixel_shift_y, pixel_votes, pixel_frame_count,
                                     pixel_frame_active, staged_valid};
        end
    end

endmodule

`default_nettype wire
