// Link reset sequence of the transmit side.
// A link reset starts, or restarts while one runs, with a start T-PDU when core reset ends, on a
// lane reset, on CONTROL bit 0 while up, on a credit init received while up and when it has heard
// nothing from the far end for RETRY_CYCLES, and with an answer T-PDU on every received start. Once every posted and non-posted pick taken before the hold has
// gone out, we ask the segmenter for an alignment beat and the link-reset T-PDU. Only after a
// received start, or an answer to our newest start once it has gone out, and with the receive
// request queue empty, do we ask for our credit init and take the far end's. The link is up again
// when ours has gone and one has been taken.
module tte_link_control
    import tte_pkg::SESSION_BITS;
(
    input  logic clk,
    input  logic rst_n,

    // triggers
    input  logic rx_lane_reset_seen,
    input  logic rx_lane_reset_all,
    input  logic rx_link_reset,
    input  logic rx_link_reset_answer,
    input  logic [SESSION_BITS-1:0] rx_link_reset_session,
    input  logic cfg_link_reset,
    input  logic cfg_clock_stop,

    input  logic rx_credit_init_valid,
    input  logic rx_reqq_empty,
    output logic credit_init_take,

    // segmenter
    input  logic drained,
    input  logic align_sent,
    input  logic link_reset_sent,
    input  logic credit_init_sent,
    output logic align_request,
    output logic link_reset_request,
    output logic link_reset_answer,
    output logic [SESSION_BITS-1:0] link_reset_session,
    output logic credit_init_request,
    output logic requests_next,

    output logic link_hold_next,
    output logic link_up,
    output logic ev_link_reset
);

    logic reset_done;
    logic in_reset;
    logic settled;
    logic align_needed;
    logic link_reset_needed;
    logic send_start;
    logic [SESSION_BITS-1:0] echo;
    logic [SESSION_BITS-1:0] session;
    logic start_waiting;
    logic start_leaving;
    logic init_sent;
    logic init_received;
    logic fresh;

    // restarts
    logic retry;
    logic far_start;
    logic far_answer;
    logic own_start;
    logic restart;

    assign far_start  = rx_link_reset && !rx_link_reset_answer;
    assign far_answer = rx_link_reset && rx_link_reset_answer;
    assign own_start  = !reset_done || rx_lane_reset_seen || retry || (!in_reset && (cfg_link_reset || rx_credit_init_valid));
    assign restart    = own_start || far_start;

    assign credit_init_take = rx_credit_init_valid && in_reset && fresh;

    // Session numbers. session is the number of the newest start that has gone to the lanes, and a
    // start carries the next one, so the number moves only when a start leaves. Until the start of
    // a restart has left, every answer is to an older start.
    assign start_waiting = send_start && link_reset_needed;
    assign start_leaving = send_start && link_reset_sent;

    // next state
    logic in_reset_next;
    logic settled_next;
    logic align_needed_next;
    logic link_reset_needed_next;
    logic send_start_next;
    logic [SESSION_BITS-1:0] echo_next;
    logic [SESSION_BITS-1:0] session_next;
    logic init_sent_next;
    logic init_received_next;
    logic fresh_next;

    always_comb begin
        in_reset_next          = in_reset;
        settled_next           = 1'b1;
        align_needed_next      = align_needed && !align_sent;
        link_reset_needed_next = link_reset_needed && !link_reset_sent;
        send_start_next        = send_start;
        echo_next              = echo;
        session_next           = start_leaving ? session + 1'b1 : session;
        init_sent_next         = init_sent || credit_init_sent;
        init_received_next     = init_received || credit_init_take;
        fresh_next             = fresh || (in_reset && far_answer && !start_waiting && rx_link_reset_session == session);

        if (restart) begin
            in_reset_next          = 1'b1;
            // After core reset no pick can be in flight, so the hold needs no cycle to settle.
            // Every other restart, during a link reset too, waits one cycle, so the alignment
            // beat ahead of an answer leaves no sooner after a far start than the Interface's
            // "Link reset" allows a far end.
            settled_next           = !reset_done;
            align_needed_next      = 1'b1;
            link_reset_needed_next = 1'b1;
            // A start not yet sent also answers the far end, so it is never turned into an answer.
            send_start_next        = own_start || (send_start && link_reset_needed && !link_reset_sent);
            echo_next              = far_start ? rx_link_reset_session : echo;
            init_sent_next         = 1'b0;
            init_received_next     = 1'b0;
            fresh_next             = far_start;
        end else if (in_reset && init_sent && init_received) begin
            in_reset_next = 1'b0;
        end
    end

    assign requests_next = in_reset_next && (align_needed_next || link_reset_needed_next || !init_sent_next);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_done        <= 1'b0;
            in_reset          <= 1'b1;
            settled           <= 1'b0;
            align_needed      <= 1'b0;
            link_reset_needed <= 1'b0;
            send_start        <= 1'b0;
            echo              <= 1'b0;
            init_sent         <= 1'b0;
            init_received     <= 1'b0;
            fresh             <= 1'b0;
            ev_link_reset     <= 1'b0;
        end else begin
            reset_done        <= 1'b1;
            in_reset          <= in_reset_next;
            settled           <= settled_next;
            align_needed      <= align_needed_next;
            link_reset_needed <= link_reset_needed_next;
            send_start        <= send_start_next;
            echo              <= echo_next;
            init_sent         <= init_sent_next;
            init_received     <= init_received_next;
            fresh             <= fresh_next;
            ev_link_reset     <= restart && (!reset_done || !in_reset);
        end
    end

    // retry
    // When both ends flush their lanes at nearly the same time, each deskew can drop the other's
    // start while it settles, and neither end would send another. A link reset that has received
    // neither a start nor an answer to its own start RETRY_CYCLES after it began sends a new start.
    localparam int RETRY_CYCLES = 2048;

    logic [10:0] retry_count;

    assign retry = in_reset && !fresh && (retry_count == 11'(RETRY_CYCLES - 1));

    always_ff @(posedge clk) begin
        if (!rst_n || restart || !in_reset || fresh)
            retry_count <= '0;
        else
            retry_count <= retry_count + 11'd1;
    end

    // The session number is kept through a core reset, so the first start after it differs from
    // the last one before it and an answer still on its way to that start is never taken as fresh.
    // Only a core reset that overlaps a reset of all four lanes, as at power-up, clears it. The
    // clear goes through kit cells, because synthesis otherwise folds it into the count logic, and
    // the folded form leaves an unknown power-up value unknown in a four-state simulation.
    logic [SESSION_BITS-1:0] session_hold;
    logic                    session_keep;
    logic [SESSION_BITS-1:0] session_d;

    assign session_hold = rst_n ? session_next : session;
    assign session_keep = rst_n || !rx_lane_reset_all;

    for (genvar i = 0; i < SESSION_BITS; i++) begin : g_session_clear
        AND2x2_ASAP7_75t_R u_session_clear (
            .A (session_hold[i]),
            .B (session_keep),
            .Y (session_d[i])
        );
    end

    always_ff @(posedge clk) begin
        session <= session_d;
    end

    // forwarded clocks
    // The link reset keeps tx_lclkN running, and its alignment beat waits until they have run
    // CLOCK_WARM cycles since they may last have stopped. The far end's receive lanes need that
    // many edges after a reset of their own before they mark a beat.
    localparam logic [3:0] CLOCK_WARM = 4'd8;

    logic [3:0] clock_run_count;
    logic       clock_warm;

    assign clock_warm = (clock_run_count == CLOCK_WARM);

    always_ff @(posedge clk) begin
        if (!rst_n)
            clock_run_count <= CLOCK_WARM;
        else if (cfg_clock_stop && !in_reset)
            clock_run_count <= 4'd0;
        else if (!clock_warm)
            clock_run_count <= clock_run_count + 4'd1;
    end

    // requests to the segmenter, one at a time
    logic eligible;

    assign eligible            = in_reset && settled && drained;
    assign align_request       = eligible && align_needed && clock_warm;
    assign link_reset_request  = eligible && !align_needed && link_reset_needed;
    assign link_reset_answer   = !send_start;
    assign link_reset_session  = send_start ? session + 1'b1 : echo;
    assign credit_init_request = eligible && !align_needed && !link_reset_needed && !init_sent && fresh && rx_reqq_empty;

    assign link_hold_next = in_reset_next;
    assign link_up        = !in_reset;

endmodule
