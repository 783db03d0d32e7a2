// Receive request queue: a 24-beat queue of posted T-PDUs and an 8-entry queue of non-posted
// headers, so a read held back on tlp_out never blocks a write. Beats of a T-PDU are written as
// they arrive but become visible only when its last beat has arrived. A T-PDU cut by an alignment
// mark is rolled back, and one that does not fit is dropped whole and counted.
module tte_rx_reqq
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    // request beats from the parser
    input  logic [127:0] pdu_data,
    input  logic         pdu_first,
    input  logic         pdu_last,
    input  logic         req_valid,
    input  logic         req_abort,
    // to the egress
    output logic         posted_ready,
    output logic [127:0] posted_beat,
    input  logic         posted_pop,
    output logic         np_ready,
    output logic [127:0] np_header,
    input  logic         np_pop,
    input  logic         egress_request_busy,
    // status
    output logic         rx_reqq_empty,
    output logic         ev_lost_pdu
);

    logic [127:0] posted_beats [REQQ_BEATS];
    logic [4:0]   posted_write;
    logic [4:0]   posted_commit;
    logic [4:0]   posted_read;
    logic [4:0]   posted_count;
    logic [4:0]   posted_commit_count;

    logic [127:0] np_headers [REQQ_NP_HEADERS];
    logic [2:0]   np_write;
    logic [2:0]   np_read;
    logic [3:0]   np_count;
    logic [3:0]   np_commit_count;

    logic         open_posted;
    logic         open_np;

    logic         header;
    logic [2:0]   header_type;
    logic [2:0]   header_beats;
    logic         rollback_posted;
    logic         rollback_np;
    logic [4:0]   posted_base;
    logic [4:0]   posted_base_count;
    logic [2:0]   np_base;
    logic [3:0]   np_base_count;
    logic         posted_fits;
    logic         np_fits;
    logic         posted_store;
    logic         np_store;
    logic         drop;

    function automatic logic [4:0] next_beat(input logic [4:0] index);
        next_beat = (index == 5'(REQQ_BEATS - 1)) ? 5'd0 : index + 5'd1;
    endfunction

    // header decisions
    assign header       = req_valid && pdu_first;
    assign header_type  = pdu_data[HDR_TYPE_LSB +: 3];
    assign header_beats = pdu_data[HDR_BEATS_LSB +: 3];

    assign rollback_posted = req_abort && open_posted;
    assign rollback_np     = req_abort && open_np;

    assign posted_base       = rollback_posted ? posted_commit : posted_write;
    assign posted_base_count = rollback_posted ? posted_commit_count : posted_count;
    assign np_base           = rollback_np ? np_read + np_commit_count[2:0] : np_write;
    assign np_base_count     = rollback_np ? np_commit_count : np_count;

    assign posted_fits = ({2'd0, header_beats} + 6'd1) <= (6'(REQQ_BEATS) - {1'b0, posted_base_count});
    assign np_fits     = (np_base_count != 4'(REQQ_NP_HEADERS));

    assign posted_store = header ? (header_type == PDU_POSTED) && posted_fits : (req_valid && open_posted);
    assign np_store     = header && (header_type == PDU_NONPOSTED) && np_fits;
    assign drop         = header && !((header_type == PDU_POSTED) ? posted_fits : np_fits);

    // open T-PDU
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_posted <= 1'b0;
            open_np     <= 1'b0;
        end else if (header) begin
            open_posted <= (header_type == PDU_POSTED) && posted_fits && !pdu_last;
            open_np     <= (header_type == PDU_NONPOSTED) && np_fits && !pdu_last;
        end else if (req_valid && pdu_last) begin
            open_posted <= 1'b0;
            open_np     <= 1'b0;
        end else if (req_abort) begin
            open_posted <= 1'b0;
            open_np     <= 1'b0;
        end
    end

    // posted queue
    always_ff @(posedge clk) begin
        if (posted_store)
            posted_beats[posted_base] <= pdu_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            posted_write        <= 5'd0;
            posted_commit       <= 5'd0;
            posted_read         <= 5'd0;
            posted_count        <= 5'd0;
            posted_commit_count <= 5'd0;
        end else begin
            posted_write <= posted_store ? next_beat(posted_base) : posted_base;
            posted_count <= posted_base_count + 5'(posted_store) - 5'(posted_pop);
            if (posted_store && pdu_last) begin
                posted_commit       <= next_beat(posted_base);
                posted_commit_count <= posted_base_count + 5'd1 - 5'(posted_pop);
            end else begin
                posted_commit_count <= posted_commit_count - 5'(posted_pop);
            end
            if (posted_pop)
                posted_read <= next_beat(posted_read);
        end
    end

    assign posted_ready = (posted_commit_count != 5'd0);
    assign posted_beat  = posted_beats[posted_read];

    // non-posted queue
    always_ff @(posedge clk) begin
        if (np_store)
            np_headers[np_base] <= pdu_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            np_write        <= 3'd0;
            np_read         <= 3'd0;
            np_count        <= 4'd0;
            np_commit_count <= 4'd0;
        end else begin
            np_write        <= np_store ? np_base + 3'd1 : np_base;
            np_count        <= np_base_count + 4'(np_store) - 4'(np_pop);
            np_commit_count <= np_commit_count + 4'((np_store && pdu_last) || (!header && req_valid && open_np && pdu_last))
                               - 4'(np_pop);
            if (np_pop)
                np_read <= np_read + 3'd1;
        end
    end

    assign np_ready  = (np_commit_count != 4'd0);
    assign np_header = np_headers[np_read];

    // status
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_reqq_empty <= 1'b1;
            ev_lost_pdu   <= 1'b0;
        end else begin
            rx_reqq_empty <= (posted_count == 5'd0) && (np_count == 4'd0) && !egress_request_busy;
            ev_lost_pdu   <= drop;
        end
    end

endmodule
