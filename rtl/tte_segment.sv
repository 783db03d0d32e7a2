// T-PDU segmenter.
// Each pick from the ordering engine becomes a header beat followed by its data beats, read from
// staging one lane cycle apart; the header is built in the edge that also samples data beat 0 at
// the macro, so data runs one stage behind headers and a T-PDU of n beats takes n + 1 issue slots.
// Alignment beats, link-reset, credit-init and credit T-PDUs go in only between T-PDUs. A pick that
// arrives while a T-PDU is still issuing waits in a one-entry pending register.
module tte_segment
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // picks
    input  logic         pick_valid,
    input  logic [1:0]   pick_class,
    input  logic [3:0]   pick_cport,
    input  logic [105:0] pick_fields,
    input  logic [2:0]   pick_beats,
    input  logic [27:0]  pick_beat_index,
    output logic         seg_pick_ready,

    // staging
    output logic         stage_read_enable,
    output logic [6:0]   stage_read_index,
    input  logic [127:0] stage_read_data,
    input  logic [127:0] stage_written,
    output logic         stage_free_valid,
    output logic [6:0]   stage_free_index,

    output logic         tag_sent_valid,
    output logic [7:0]   tag_sent_tag,

    // credits and link
    input  logic         credit_free_valid,
    input  logic         credit_free_class,
    input  logic [3:0]   credit_free_cport,
    input  logic         rx_reqq_empty,
    input  logic         rx_credit_init_valid,
    input  logic         rx_link_reset,
    input  logic         rx_link_reset_answer,
    input  logic [SESSION_BITS-1:0] rx_link_reset_session,
    input  logic         rx_lane_reset_seen,
    input  logic         rx_lane_reset_all,
    output logic         credit_init_take,
    output logic         link_hold_next,
    output logic         link_up,
    output logic         ev_link_reset,

    // configuration
    input  logic [255:0] cfg_credit_grant,
    input  logic [15:0]  cfg_credit_idle,
    input  logic         cfg_link_reset,
    input  logic         cfg_clock_stop,

    // lane distribution register
    output logic [127:0] lane_beat_data,
    output logic         lane_beat_valid,
    output logic         lane_beat_align
);

    // issue state
    logic [2:0]  reads_left;
    logic        tail;
    logic        from_generator;
    logic [27:0] beat_index;
    logic        free;

    assign free = (reads_left == 3'd0) && !tail;

    // pending pick
    logic         pending_valid;
    logic [1:0]   pending_class;
    logic [3:0]   pending_cport;
    logic [105:0] pending_fields;
    logic [2:0]   pending_beats;
    logic [27:0]  pending_beat_index;

    // requests for the slot between T-PDUs
    logic align_due;
    logic credit_due;
    logic link_align_request;
    logic link_reset_request;
    logic link_reset_answer;
    logic [SESSION_BITS-1:0] link_reset_session;
    logic credit_init_request;
    logic link_requests_next;
    logic priority_request;

    assign priority_request = align_due || link_align_request || link_reset_request || credit_init_request || credit_due;

    // what starts in this slot
    logic start_align;
    logic start_link_reset;
    logic start_credit_init;
    logic start_credit;
    logic start_pending;
    logic start_pick;
    logic start_transfer;
    logic start_header;
    logic store_pick;

    assign start_align       = free && (align_due || link_align_request);
    assign start_link_reset  = free && !align_due && link_reset_request;
    assign start_credit_init = free && !align_due && credit_init_request;
    assign start_credit      = free && !align_due && !link_align_request && !link_reset_request && !credit_init_request && credit_due;
    assign start_pending     = free && !priority_request && pending_valid;
    assign start_pick        = free && !priority_request && !pending_valid && pick_valid;
    assign start_transfer    = start_pending || start_pick;
    assign start_header      = start_transfer || start_link_reset || start_credit_init || start_credit;
    assign store_pick        = pick_valid && !start_pick;

    // pick that starts now
    logic [1:0]   transfer_class;
    logic [3:0]   transfer_cport;
    logic [105:0] transfer_fields;
    logic [2:0]   transfer_beats;
    logic [27:0]  transfer_beat_index;

    assign transfer_class      = pending_valid ? pending_class : pick_class;
    assign transfer_cport      = pending_valid ? pending_cport : pick_cport;
    assign transfer_fields     = pending_valid ? pending_fields : pick_fields;
    assign transfer_beats      = pending_valid ? pending_beats : pick_beats;
    assign transfer_beat_index = pending_valid ? pending_beat_index : pick_beat_index;

    // staging read; beat 0 of a new pick takes its index straight from the pick register
    logic continue_read;
    logic start_read;
    logic staging_attempt;
    logic generator_read;
    logic read_done;
    logic written_continue;
    logic written_pending;
    logic written_pick;
    logic written;

    assign continue_read     = reads_left != 3'd0;
    assign start_read        = start_transfer && (transfer_beats != 3'd0);
    assign stage_read_index  = continue_read ? beat_index[6:0] : transfer_beat_index[6:0];
    assign staging_attempt   = start_read || (continue_read && !from_generator);

    // The written flag is looked up for all three index sources at once and chosen after, which
    // keeps the 128-way select off the path from pending_valid.
    assign written_continue  = stage_written[beat_index[6:0]];
    assign written_pending   = stage_written[pending_beat_index[6:0]];
    assign written_pick      = stage_written[pick_beat_index[6:0]];
    assign written           = continue_read ? written_continue : (pending_valid ? written_pending : written_pick);
    assign stage_read_enable = staging_attempt && written;
    assign generator_read    = start_credit_init || (continue_read && from_generator);
    assign read_done         = stage_read_enable || generator_read;

    // issue state next
    logic [2:0] reads_base;
    logic [2:0] reads_left_next;
    logic       tail_next;

    always_comb begin
        if (start_credit_init) begin
            reads_base = 3'd2;
        end else if (start_read) begin
            reads_base = transfer_beats;
        end else begin
            reads_base = reads_left;
        end
    end

    assign reads_left_next = reads_base - {2'b00, read_done};
    assign tail_next       = (reads_base != 3'd0) && (reads_left_next == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reads_left     <= '0;
            tail           <= 1'b0;
            from_generator <= 1'b0;
        end else begin
            reads_left <= reads_left_next;
            tail       <= tail_next;
            if (start_credit_init) begin
                from_generator <= 1'b1;
            end else if (start_read) begin
                from_generator <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_read) begin
            beat_index <= stage_read_enable ? {7'd0, transfer_beat_index[27:7]} : transfer_beat_index;
        end else if (stage_read_enable) begin
            beat_index <= {7'd0, beat_index[27:7]};
        end
    end

    // pending register
    logic pending_valid_next;

    assign pending_valid_next = store_pick || (pending_valid && !start_pending);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= pending_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (store_pick) begin
            pending_class      <= pick_class;
            pending_cport      <= pick_cport;
            pending_fields     <= pick_fields;
            pending_beats      <= pick_beats;
            pending_beat_index <= pick_beat_index;
        end
    end

    // The pick ready flop looks two edges ahead. A pick may already be on its way from the cycle
    // before, so we promise the next one only if that pick would start at once and leave the
    // pending register empty.
    logic free_next;
    logic align_due_next;
    logic credit_due_next;

    assign free_next = (reads_left == 3'd0) && (tail || !(start_read || start_credit_init));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seg_pick_ready <= 1'b0;
        end else begin
            seg_pick_ready <= !pending_valid_next &&
                              (!seg_pick_ready || (free_next && !align_due_next && !credit_due_next && !link_requests_next));
        end
    end

    // alignment interval
    logic [9:0] align_count;

    assign align_due_next = (align_due && !start_align) || (align_count == 10'(ALIGN_INTERVAL - 1));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            align_count <= '0;
            align_due   <= 1'b0;
        end else begin
            align_count <= align_count + 1'b1;
            align_due   <= align_due_next;
        end
    end

    // credit advertising
    logic [11:0] credit_update;
    logic        credit_changed;

    tte_credit_advertise u_credit_advertise (
        .clk               (clk),
        .rst_n             (rst_n),
        .credit_free_valid (credit_free_valid),
        .credit_free_class (credit_free_class),
        .credit_free_cport (credit_free_cport),
        .cfg_credit_grant  (cfg_credit_grant),
        .header_start      (start_header),
        .credit_init_start (start_credit_init),
        .update            (credit_update),
        .any_changed       (credit_changed)
    );

    // standalone credit T-PDU after CREDIT_IDLE lane cycles without a header
    logic [15:0] idle_count;

    assign credit_due_next = !start_header && credit_changed && (idle_count >= cfg_credit_idle);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_count <= '0;
            credit_due <= 1'b0;
        end else begin
            if (start_header) begin
                idle_count <= '0;
            end else if (idle_count != 16'hFFFF) begin
                idle_count <= idle_count + 1'b1;
            end
            credit_due <= credit_due_next;
        end
    end

    // link reset
    // Only a beat asked for by the link reset counts as its own, not a periodic one that goes while
    // the hold settles.
    logic drained;
    logic link_align_sent;

    assign drained         = !(pending_valid && pending_class != CLASS_COMPLETION);
    assign link_align_sent = start_align && link_align_request;

    tte_link_control u_link_control (
        .clk                  (clk),
        .rst_n                (rst_n),
        .rx_lane_reset_seen   (rx_lane_reset_seen),
        .rx_lane_reset_all (rx_lane_reset_all),
        .rx_link_reset        (rx_link_reset),
        .rx_link_reset_answer (rx_link_reset_answer),
        .rx_link_reset_session(rx_link_reset_session),
        .cfg_link_reset       (cfg_link_reset),
        .cfg_clock_stop       (cfg_clock_stop),
        .rx_credit_init_valid (rx_credit_init_valid),
        .rx_reqq_empty        (rx_reqq_empty),
        .credit_init_take     (credit_init_take),
        .drained              (drained),
        .align_sent           (link_align_sent),
        .link_reset_sent      (start_link_reset),
        .credit_init_sent     (start_credit_init),
        .align_request        (link_align_request),
        .link_reset_request   (link_reset_request),
        .link_reset_answer    (link_reset_answer),
        .link_reset_session   (link_reset_session),
        .credit_init_request  (credit_init_request),
        .requests_next        (link_requests_next),
        .link_hold_next       (link_hold_next),
        .link_up              (link_up),
        .ev_link_reset        (ev_link_reset)
    );

    // header beat
    logic [2:0] header_type;

    always_comb begin
        if (start_credit_init) begin
            header_type = PDU_CREDIT_INIT;
        end else if (start_link_reset) begin
            header_type = PDU_LINK_RESET;
        end else if (start_credit) begin
            header_type = PDU_CREDIT;
        end else begin
            case (transfer_class)
                CLASS_POSTED:    header_type = PDU_POSTED;
                CLASS_NONPOSTED: header_type = PDU_NONPOSTED;
                default:         header_type = PDU_COMPLETION;
            endcase
        end
    end

    logic [127:0] header;
    logic [105:0] header_fields;
    logic         header_valid;
    logic         header_nonposted;
    logic         align_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_valid <= 1'b0;
            align_valid  <= 1'b0;
        end else begin
            header_valid <= start_header;
            align_valid  <= start_align;
        end
    end

    always_comb begin
        if (start_transfer) begin
            header_fields = transfer_fields;
        end else if (start_link_reset) begin
            header_fields = {(HDR_FIELDS_WIDTH - 1 - SESSION_BITS)'(0), link_reset_session, link_reset_answer};
        end else begin
            header_fields = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_header) begin
            header[HDR_TYPE_LSB +: 3]          <= header_type;
            header[HDR_CPORT_LSB +: 4]         <= start_transfer ? transfer_cport : 4'd0;
            header[HDR_BEATS_LSB +: 3]         <= start_transfer ? transfer_beats : (start_credit_init ? 3'd2 : 3'd0);
            header[HDR_CREDIT_VALID +: 12]     <= credit_update;
            header[HDR_FIELDS_LSB +: 106]      <= header_fields;
            header_nonposted                   <= start_transfer && (transfer_class == CLASS_NONPOSTED);
        end
    end

    // data beat, one stage behind the read
    logic         read_pending;
    logic         read_generator;
    logic         read_generator_second;
    logic         data_valid;
    logic [127:0] data;
    logic [127:0] grant_posted;
    logic [127:0] grant_nonposted;

    always_comb begin
        for (int n = 0; n < 16; n++) begin
            grant_posted[8*n +: 8]    = {3'd0, cfg_credit_grant[16*n +: 5]};
            grant_nonposted[8*n +: 8] = {3'd0, cfg_credit_grant[16*n + 8 +: 5]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            data_valid   <= 1'b0;
        end else begin
            read_pending <= read_done;
            data_valid   <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        read_generator        <= generator_read;
        read_generator_second <= !start_credit_init;
        if (!read_generator) begin
            data <= stage_read_data;
        end else if (read_generator_second) begin
            data <= grant_nonposted;
        end else begin
            data <= grant_posted;
        end
    end

    // free each staging beat once read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_free_valid <= 1'b0;
        end else begin
            stage_free_valid <= stage_read_enable;
        end
    end

    always_ff @(posedge clk) begin
        stage_free_index <= stage_read_index;
    end

    // lane distribution register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_beat_data  <= '0;
            lane_beat_valid <= 1'b0;
            lane_beat_align <= 1'b0;
            tag_sent_valid  <= 1'b0;
        end else begin
            lane_beat_data  <= ({128{header_valid}} & header) | ({128{data_valid}} & data);
            lane_beat_valid <= header_valid || data_valid;
            lane_beat_align <= align_valid;
            tag_sent_valid  <= header_valid && header_nonposted;
        end
    end

    always_ff @(posedge clk) begin
        tag_sent_tag <= header[REQ_TAG_LSB +: 8];
    end

endmodule
