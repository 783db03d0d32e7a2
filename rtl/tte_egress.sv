// Egress onto tlp_out: received writes, completions released in address order and received reads.
// A write waits for nothing but the stream, and at every TLP boundary a waiting write goes first,
// then completions and reads take turns. Completion beats are read from the reassembly banks ahead
// of the output into a four-beat buffer, so a 64-byte completion leaves in four cycles. A skid
// entry behind the output register lets the choice of the next beat run from flops alone, so
// tlp_out_ready only steers the output and skid registers.
module tte_egress
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [15:0]  cfg_completer_id,
    // released completions
    input  logic         release_valid,
    input  logic [7:0]   release_tag,
    input  logic [55:0]  release_fields,
    input  logic [2:0]   release_status,
    input  logic         release_data,
    output logic         release_room,
    // reassembly reads
    output logic         read_enable,
    output logic [1:0]   read_bank,
    output logic [7:0]   read_tag,
    input  logic         read_grant,
    input  logic [127:0] read_data,
    output logic         slot_done_valid,
    output logic [7:0]   slot_done_tag,
    // received requests
    input  logic         posted_ready,
    input  logic [127:0] posted_beat,
    output logic         posted_pop,
    input  logic         np_ready,
    input  logic [127:0] np_header,
    output logic         np_pop,
    output logic         egress_request_busy,
    // credit return
    output logic         credit_free_valid,
    output logic         credit_free_class,
    output logic [3:0]   credit_free_cport,
    // tlp_out
    output logic         tlp_out_valid,
    input  logic         tlp_out_ready,
    output logic         tlp_out_sop,
    output logic         tlp_out_eop,
    output logic [127:0] tlp_out_hdr,
    output logic [127:0] tlp_out_data,
    input  logic         tlp_out_np_ok
);

    // PCIe header of a memory request from a received T-PDU header
    function automatic logic [127:0] request_header(input logic [127:0] pdu, input logic posted);
        logic [63:0] address;
        logic        four_dw;
        logic [2:0]  attr;
        logic [31:0] dw0;
        logic [31:0] dw1;
        address = {pdu[REQ_ADDRESS_LSB +: 62], 2'b00};
        four_dw = (address[63:32] != 32'd0);
        attr    = pdu[REQ_ATTR_LSB +: 3];
        dw0     = {posted ? (four_dw ? FMT_4DW_DATA : FMT_3DW_DATA) : (four_dw ? FMT_4DW_NO_DATA : FMT_3DW_NO_DATA),
                   TYPE_MEMORY, 1'b0, pdu[REQ_TC_LSB +: 3], !posted && pdu[REQ_GENERATION], attr[2],
                   4'b0000, attr[1:0], 2'b00, 5'd0, pdu[REQ_LENGTH_LSB +: 5]};
        dw1     = {pdu[REQ_REQUESTER_LSB +: 16], pdu[REQ_TAG_LSB +: 8], pdu[REQ_LAST_BE_LSB +: 4], pdu[REQ_FIRST_BE_LSB +: 4]};
        if (four_dw)
            request_header = {address[31:0], address[63:32], dw1, dw0};
        else
            request_header = {32'd0, address[31:0], dw1, dw0};
    endfunction

    // PCIe header of a completion from its tag table entry
    function automatic logic [127:0] completion_header(input logic [55:0] fields, input logic [2:0] status,
                                                        input logic with_data, input logic [15:0] completer);
        logic [31:0] dw0;
        logic [31:0] dw1;
        logic [31:0] dw2;
        dw0 = {with_data ? FMT_3DW_DATA : FMT_3DW_NO_DATA, TYPE_COMPLETION, fields[25], fields[28:26], fields[24],
               fields[31], 4'b0000, fields[30:29], 2'b00, 5'd0, with_data ? fields[55:51] : 5'd0};
        dw1 = {completer, status, 1'b0, fields[50:39]};
        dw2 = {fields[15:0], fields[23:16], 1'b0, fields[38:32]};
        completion_header = {32'd0, dw2, dw1, dw0};
    endfunction

    // completion descriptors
    logic [7:0]   desc_tag [2];
    logic [55:0]  desc_fields [2];
    logic [2:0]   desc_status [2];
    logic         desc_data [2];
    logic         desc_push_index;
    logic         desc_out_index;
    logic         desc_issue_index;
    logic [1:0]   desc_count;
    logic [1:0]   issue_count;
    logic         desc_out_pop;
    logic         issue_next;

    // slot reads
    logic [1:0]   issue_beat;
    logic [55:0]  issue_fields;
    logic [4:0]   issue_span;
    logic         issue_last;
    logic         read_inflight;
    logic         read_inflight_last;

    // beat buffer
    logic [127:0] beat_data [4];
    logic         beat_last [4];
    logic [1:0]   beat_write;
    logic [1:0]   beat_read;
    logic [2:0]   beat_count;
    logic         beat_pop;

    // posted header holder
    logic         hold_valid;
    logic [127:0] hold_header;
    logic [2:0]   hold_beats;
    logic [2:0]   posted_left;
    logic         hold_load;

    // beat choice
    logic         np_ok;
    logic         advance;
    logic         output_busy;
    logic         output_posted;
    logic         output_class;
    logic [3:0]   output_cport;
    logic         next_valid;
    logic         next_sop;
    logic         next_eop;
    logic         next_credit;
    logic         next_class;
    logic [3:0]   next_cport;
    logic         header_cpl;
    logic         data_posted;
    logic [127:0] next_hdr;
    logic [127:0] next_data;
    logic         cpl_turn;
    logic         posted_candidate;
    logic         posted_waiting;
    logic         cpl_candidate;
    logic         np_candidate;
    logic         start_posted;
    logic         start_cpl;
    logic         start_np;
    logic         continue_posted;
    logic         continue_cpl;

    // output register and skid entry
    logic         out_load;
    logic         out_credit;
    logic         out_class;
    logic [3:0]   out_cport;
    logic         skid_valid;
    logic         skid_sop;
    logic         skid_eop;
    logic         skid_credit;
    logic         skid_class;
    logic [3:0]   skid_cport;
    logic [127:0] skid_hdr;
    logic [127:0] skid_data;

    // descriptor queue
    // An entry is reused only when both the slot reader and the output have passed it.
    assign release_room = (desc_count != 2'd2) && (issue_count != 2'd2);

    always_ff @(posedge clk) begin
        if (release_valid) begin
            desc_tag[desc_push_index]    <= release_tag;
            desc_fields[desc_push_index] <= release_fields;
            desc_status[desc_push_index] <= release_status;
            desc_data[desc_push_index]   <= release_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_push_index  <= 1'b0;
            desc_out_index   <= 1'b0;
            desc_issue_index <= 1'b0;
            desc_count       <= 2'd0;
            issue_count      <= 2'd0;
        end else begin
            if (release_valid)
                desc_push_index <= !desc_push_index;
            if (desc_out_pop)
                desc_out_index <= !desc_out_index;
            if (issue_next)
                desc_issue_index <= !desc_issue_index;
            desc_count  <= desc_count + 2'(release_valid) - 2'(desc_out_pop);
            issue_count <= issue_count + 2'(release_valid) - 2'(issue_next);
        end
    end

    // slot reads
    assign issue_fields = desc_fields[desc_issue_index];
    assign issue_span   = {3'd0, issue_fields[35:34]} + issue_fields[55:51] - 5'd1;
    assign issue_last   = (issue_beat == issue_span[3:2]);

    assign read_enable = (issue_count != 2'd0) && desc_data[desc_issue_index]
                         && ((beat_count + 3'(read_inflight)) < 3'd4);
    assign read_bank   = issue_fields[37:36] + issue_beat;
    assign read_tag    = desc_tag[desc_issue_index];

    assign issue_next = (issue_count != 2'd0) && (!desc_data[desc_issue_index] || (read_grant && issue_last));

    always_ff @(posedge clk) begin
        if (!rst_n)
            issue_beat <= 2'd0;
        else if (issue_next)
            issue_beat <= 2'd0;
        else if (read_grant)
            issue_beat <= issue_beat + 2'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_inflight   <= 1'b0;
            slot_done_valid <= 1'b0;
        end else begin
            read_inflight   <= read_grant;
            slot_done_valid <= read_grant && issue_last;
        end
    end

    always_ff @(posedge clk) begin
        read_inflight_last <= issue_last;
        if (read_grant && issue_last)
            slot_done_tag <= read_tag;
    end

    // beat buffer
    always_ff @(posedge clk) begin
        if (read_inflight) begin
            beat_data[beat_write] <= read_data;
            beat_last[beat_write] <= read_inflight_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_write <= 2'd0;
            beat_read  <= 2'd0;
            beat_count <= 3'd0;
        end else begin
            if (read_inflight)
                beat_write <= beat_write + 2'd1;
            if (beat_pop)
                beat_read <= beat_read + 2'd1;
            beat_count <= beat_count + 3'(read_inflight) - 3'(beat_pop);
        end
    end

    // posted header holder
    assign hold_load = !hold_valid && posted_ready && (posted_left == 3'd0);

    always_ff @(posedge clk) begin
        if (hold_load) begin
            hold_header <= posted_beat;
            hold_beats  <= posted_beat[HDR_BEATS_LSB +: 3];
        end
    end

    // output choice
    always_ff @(posedge clk) begin
        if (!rst_n)
            np_ok <= 1'b0;
        else
            np_ok <= tlp_out_np_ok;
    end

    // The skid entry is the only state that the choice reads from the output side.
    assign advance = !skid_valid;

    assign posted_candidate = hold_valid && ((hold_beats == 3'd0) || posted_ready);
    assign cpl_candidate    = (desc_count != 2'd0)
                              && (desc_data[desc_out_index] ? (beat_count != 3'd0) : (issue_count < desc_count));
    assign np_candidate     = np_ready && np_ok;

    // A committed write spends a cycle in the header holder before it can start, so reads and
    // completions also yield to one still in the queue. Otherwise a read that arrived after it passes it.
    assign posted_waiting   = hold_valid || posted_ready;

    // A read starts only into an empty output register, so that it is offered in the cycle after
    // the tlp_out_np_ok sample that allowed it and never waits in the skid entry.
    assign continue_posted = advance && output_busy && output_posted;
    assign continue_cpl    = advance && output_busy && !output_posted && (beat_count != 3'd0);
    assign start_posted    = advance && !output_busy && posted_candidate;
    assign start_cpl       = advance && !output_busy && !posted_waiting && cpl_candidate
                             && (cpl_turn || !np_candidate);
    assign start_np        = !tlp_out_valid && !output_busy && !posted_waiting && np_candidate
                             && !(cpl_turn && cpl_candidate);

    assign posted_pop   = hold_load || continue_posted || (start_posted && (hold_beats != 3'd0));
    assign np_pop       = start_np;
    assign desc_out_pop = start_cpl;
    assign beat_pop     = continue_cpl || (start_cpl && desc_data[desc_out_index]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            posted_left <= 3'd0;
        end else begin
            if (hold_load)
                hold_valid <= 1'b1;
            else if (start_posted)
                hold_valid <= 1'b0;
            if (hold_load)
                posted_left <= posted_beat[HDR_BEATS_LSB +: 3];
            else if (continue_posted || (start_posted && (hold_beats != 3'd0)))
                posted_left <= posted_left - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            cpl_turn <= 1'b1;
        else if (start_cpl)
            cpl_turn <= 1'b0;
        else if (start_np)
            cpl_turn <= 1'b1;
    end

    // next beat
    assign next_valid = continue_posted || continue_cpl || start_posted || start_cpl || start_np;
    assign next_sop   = start_posted || start_cpl || start_np;

    always_comb begin
        if (continue_posted)
            next_eop = (posted_left == 3'd1);
        else if (continue_cpl)
            next_eop = beat_last[beat_read];
        else if (start_posted)
            next_eop = (hold_beats <= 3'd1);
        else if (start_cpl)
            next_eop = !desc_data[desc_out_index] || beat_last[beat_read];
        else
            next_eop = start_np;
    end

    // Writes return their credit with the last beat and reads with the header beat.
    always_comb begin
        if (continue_posted)
            next_credit = (posted_left == 3'd1);
        else if (start_posted)
            next_credit = (hold_beats <= 3'd1);
        else
            next_credit = start_np;
    end

    always_comb begin
        if (start_posted) begin
            next_class = 1'b0;
            next_cport = hold_header[HDR_CPORT_LSB +: 4];
        end else if (start_np) begin
            next_class = 1'b1;
            next_cport = np_header[HDR_CPORT_LSB +: 4];
        end else begin
            next_class = output_class;
            next_cport = output_cport;
        end
    end

    // Header and data are selected without the skid and output state, which only decide whether
    // a beat goes out. Header beyond sop and data of a read are don't care, so they load with
    // every beat.
    assign header_cpl  = cpl_candidate && (cpl_turn || !np_candidate);
    assign data_posted = output_busy ? output_posted : posted_candidate;

    always_comb begin
        if (posted_candidate)
            next_hdr = request_header(hold_header, 1'b1);
        else if (header_cpl)
            next_hdr = completion_header(desc_fields[desc_out_index], desc_status[desc_out_index],
                                         desc_data[desc_out_index], cfg_completer_id);
        else
            next_hdr = request_header(np_header, 1'b0);
    end

    assign next_data = data_posted ? posted_beat : beat_data[beat_read];

    // TLP state behind the output
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_busy <= 1'b0;
        end else if (advance) begin
            if (continue_posted)
                output_busy <= (posted_left != 3'd1);
            else if (continue_cpl)
                output_busy <= !beat_last[beat_read];
            else if (start_posted)
                output_busy <= (hold_beats > 3'd1);
            else if (start_cpl)
                output_busy <= desc_data[desc_out_index] && !beat_last[beat_read];
            else if (start_np)
                output_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (next_sop) begin
            output_posted <= start_posted;
            output_class  <= next_class;
            output_cport  <= next_cport;
        end
    end

    // output register, loaded from the skid entry first
    assign out_load = !tlp_out_valid || tlp_out_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tlp_out_valid <= 1'b0;
            tlp_out_sop   <= 1'b0;
            tlp_out_eop   <= 1'b0;
            out_credit    <= 1'b0;
            skid_valid    <= 1'b0;
        end else begin
            if (out_load && skid_valid) begin
                tlp_out_valid <= 1'b1;
                tlp_out_sop   <= skid_sop;
                tlp_out_eop   <= skid_eop;
                out_credit    <= skid_credit;
            end else if (out_load) begin
                tlp_out_valid <= next_valid;
                tlp_out_sop   <= next_sop;
                tlp_out_eop   <= next_eop;
                out_credit    <= next_credit;
            end
            skid_valid <= !out_load && (skid_valid || next_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (out_load && skid_valid) begin
            tlp_out_hdr  <= skid_hdr;
            tlp_out_data <= skid_data;
            out_class    <= skid_class;
            out_cport    <= skid_cport;
        end else if (out_load) begin
            tlp_out_hdr  <= next_hdr;
            tlp_out_data <= next_data;
            out_class    <= next_class;
            out_cport    <= next_cport;
        end
    end

    // a beat chosen while the output stalls
    always_ff @(posedge clk) begin
        if (!out_load && !skid_valid) begin
            skid_sop    <= next_sop;
            skid_eop    <= next_eop;
            skid_credit <= next_credit;
            skid_class  <= next_class;
            skid_cport  <= next_cport;
            skid_hdr    <= next_hdr;
            skid_data   <= next_data;
        end
    end

    // credit return, when a write's last beat or a read's header beat has transferred
    always_ff @(posedge clk) begin
        if (!rst_n)
            credit_free_valid <= 1'b0;
        else
            credit_free_valid <= tlp_out_valid && tlp_out_ready && out_credit;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_free_class <= 1'b0;
            credit_free_cport <= 4'd0;
        end else begin
            credit_free_class <= out_class;
            credit_free_cport <= out_cport;
        end
    end

    assign egress_request_busy = hold_valid || (posted_left != 3'd0) || (tlp_out_valid && out_credit)
                                 || (skid_valid && skid_credit);

endmodule
