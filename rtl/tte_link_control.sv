// Link reset sequence of the transmit side.
// A link reset starts when core reset ends, on a lane reset, on a received link-reset T-PDU or on
// CONTROL bit 0, and is ignored while one is already running. Once every posted and non-posted pick
// taken before the hold has gone out, we ask the segmenter for an alignment beat and a link-reset
// T-PDU, and then for a credit init once the far end's link-reset T-PDU has arrived and the receive
// request queue is empty. The link is up again when our credit init has gone and the far end's has
// arrived.
module tte_link_control (
    input  logic clk,
    input  logic rst_n,

    // triggers
    input  logic rx_lane_reset_seen,
    input  logic rx_link_reset,
    input  logic cfg_link_reset,

    input  logic rx_credit_init_valid,
    input  logic rx_reqq_empty,

    // segmenter
    input  logic drained,
    input  logic align_sent,
    input  logic link_reset_sent,
    input  logic credit_init_sent,
    output logic align_request,
    output logic link_reset_request,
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
    logic init_sent;
    logic init_received;
    logic far_stopped;

    logic start;

    assign start = !reset_done || (!in_reset && (rx_lane_reset_seen || rx_link_reset || cfg_link_reset));

    // next state
    logic in_reset_next;
    logic settled_next;
    logic align_needed_next;
    logic link_reset_needed_next;
    logic init_sent_next;
    logic init_received_next;
    logic far_stopped_next;

    always_comb begin
        in_reset_next          = in_reset;
        settled_next           = 1'b1;
        align_needed_next      = align_needed && !align_sent;
        link_reset_needed_next = link_reset_needed && !link_reset_sent;
        init_sent_next         = init_sent || credit_init_sent;
        init_received_next     = init_received || rx_credit_init_valid;
        far_stopped_next       = far_stopped || rx_link_reset;

        if (start) begin
            in_reset_next          = 1'b1;
            // After core reset no pick can be in flight, so the hold needs no cycle to settle.
            settled_next           = !reset_done;
            align_needed_next      = 1'b1;
            link_reset_needed_next = 1'b1;
            init_sent_next         = 1'b0;
            init_received_next     = 1'b0;
            // A received link-reset T-PDU that starts the reset already tells us the far end stopped.
            far_stopped_next       = reset_done && rx_link_reset;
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
            init_sent         <= 1'b0;
            init_received     <= 1'b0;
            far_stopped       <= 1'b0;
            ev_link_reset     <= 1'b0;
        end else begin
            reset_done        <= 1'b1;
            in_reset          <= in_reset_next;
            settled           <= settled_next;
            align_needed      <= align_needed_next;
            link_reset_needed <= link_reset_needed_next;
            init_sent         <= init_sent_next;
            init_received     <= init_received_next;
            far_stopped       <= far_stopped_next;
            ev_link_reset     <= start;
        end
    end

    // requests to the segmenter, one at a time
    logic eligible;

    assign eligible            = in_reset && settled && drained;
    assign align_request       = eligible && align_needed;
    assign link_reset_request  = eligible && !align_needed && link_reset_needed;
    assign credit_init_request = eligible && !align_needed && !link_reset_needed && !init_sent && far_stopped && rx_reqq_empty;

    assign link_hold_next = in_reset_next;
    assign link_up        = !in_reset;

endmodule
