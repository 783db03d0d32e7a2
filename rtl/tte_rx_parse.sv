// T-PDU parser: frames the beats from the deskew, takes credit updates, credit init and link
// reset, and passes completion beats to reassembly and request beats to the request queue.
// It never stalls. A marked beat always starts a new T-PDU, and one that cuts an unfinished
// T-PDU discards it and counts it lost, as do types 0 and 7 and malformed beat counts.
module tte_rx_parse
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         beat_valid,
    input  logic         beat_mark,
    input  logic [127:0] beat_data,
    // T-PDU beats
    output logic [127:0] pdu_data,
    output logic         pdu_first,
    output logic         pdu_last,
    output logic         cpl_valid,
    output logic [7:0]   cpl_tag,
    output logic         req_valid,
    output logic         req_abort,
    // credit and link messages
    output logic         rx_credit_valid,
    output logic         rx_credit_class,
    output logic [3:0]   rx_credit_cport,
    output logic [5:0]   rx_credit_total,
    output logic         rx_credit_init_valid,
    output logic [127:0] rx_credit_init_posted,
    output logic [127:0] rx_credit_init_nonposted,
    output logic         rx_link_reset,
    output logic         rx_link_reset_answer,
    output logic [SESSION_BITS-1:0] rx_link_reset_session,
    output logic         ev_lost_pdu
);

    logic       in_pdu;
    logic       pdu_good;
    logic [2:0] pdu_type;
    logic [2:0] beats_left;
    logic [1:0] lost_pending;

    logic       header_now;
    logic       data_now;
    logic       abort_now;
    logic [2:0] header_type;
    logic [2:0] header_beats;
    logic       header_good;
    logic       last_now;
    logic [2:0] beat_type;
    logic [1:0] lost_events;

    // framing
    assign header_now = beat_valid && (!in_pdu || beat_mark);
    assign data_now   = beat_valid && in_pdu && !beat_mark;
    assign abort_now  = header_now && in_pdu && pdu_good;

    assign header_type  = beat_data[HDR_TYPE_LSB +: 3];
    assign header_beats = beat_data[HDR_BEATS_LSB +: 3];

    always_comb begin
        case (header_type)
            PDU_POSTED, PDU_NONPOSTED, PDU_COMPLETION:
                header_good = (header_beats <= 3'd4);
            PDU_CREDIT, PDU_LINK_RESET:
                header_good = (header_beats == 3'd0);
            PDU_CREDIT_INIT:
                header_good = (header_beats == 3'd2);
            default:
                header_good = 1'b0;
        endcase
    end

    assign last_now  = header_now ? (header_beats == 3'd0) : (beats_left == 3'd1);
    assign beat_type = header_now ? header_type : pdu_type;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_pdu <= 1'b0;
        end else if (header_now) begin
            in_pdu     <= (header_beats != 3'd0);
            pdu_good   <= header_good;
            pdu_type   <= header_type;
            beats_left <= header_beats;
        end else if (data_now) begin
            in_pdu     <= (beats_left != 3'd1);
            beats_left <= beats_left - 3'd1;
        end
    end

    // beats to reassembly and the request queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid <= 1'b0;
            req_valid <= 1'b0;
            req_abort <= 1'b0;
        end else begin
            cpl_valid <= (header_now ? header_good : (data_now && pdu_good)) && (beat_type == PDU_COMPLETION);
            req_valid <= (header_now ? header_good : (data_now && pdu_good))
                         && ((beat_type == PDU_POSTED) || (beat_type == PDU_NONPOSTED));
            req_abort <= abort_now && ((pdu_type == PDU_POSTED) || (pdu_type == PDU_NONPOSTED));
        end
    end

    // The completion tag gets its own register so that the tag lookup starts from a flop.
    always_ff @(posedge clk) begin
        if (header_now && (header_type == PDU_COMPLETION))
            cpl_tag <= beat_data[CPL_TAG_LSB +: 8];
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            pdu_data  <= beat_data;
            pdu_first <= header_now;
            pdu_last  <= last_now;
        end
    end

    // credit update from every good header
    always_ff @(posedge clk) begin
        if (!rst_n)
            rx_credit_valid <= 1'b0;
        else
            rx_credit_valid <= header_now && header_good && beat_data[HDR_CREDIT_VALID];
    end

    always_ff @(posedge clk) begin
        if (header_now && beat_data[HDR_CREDIT_VALID]) begin
            rx_credit_class <= beat_data[HDR_CREDIT_CLASS];
            rx_credit_cport <= beat_data[HDR_CREDIT_CPORT_LSB +: 4];
            rx_credit_total <= beat_data[HDR_CREDIT_TOTAL_LSB +: 6];
        end
    end

    // link reset and credit init
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_link_reset        <= 1'b0;
            rx_credit_init_valid <= 1'b0;
        end else begin
            rx_link_reset        <= header_now && header_good && (header_type == PDU_LINK_RESET);
            rx_credit_init_valid <= data_now && pdu_good && (pdu_type == PDU_CREDIT_INIT) && (beats_left == 3'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (header_now && (header_type == PDU_LINK_RESET)) begin
            rx_link_reset_answer  <= beat_data[LR_ANSWER];
            rx_link_reset_session <= beat_data[LR_SESSION_LSB +: SESSION_BITS];
        end
    end

    always_ff @(posedge clk) begin
        if (data_now && (pdu_type == PDU_CREDIT_INIT)) begin
            if (beats_left == 3'd2)
                rx_credit_init_posted <= beat_data;
            else
                rx_credit_init_nonposted <= beat_data;
        end
    end

    // lost T-PDUs
    // A marked bad header can cut an unfinished T-PDU, which makes two events in one beat, so the
    // pulses drain from a small count.
    assign lost_events = {1'b0, abort_now} + {1'b0, header_now && !header_good};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lost_pending <= 2'd0;
            ev_lost_pdu  <= 1'b0;
        end else begin
            lost_pending <= lost_pending + lost_events - {1'b0, (lost_pending != 2'd0)};
            ev_lost_pdu  <= (lost_pending != 2'd0);
        end
    end

endmodule
