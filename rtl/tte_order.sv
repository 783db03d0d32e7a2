// Ordering engine: sequence numbers, queues, credits and the transmit pick
//
// Every piece leaving the ingress at cycle 2 takes the next sequence number and goes into the
// posted tracking queue, the non-posted queue or the completion queue. At cycle 3 each CPort sets
// one request flop per class: posted when it has a write waiting and credit, non-posted when its
// head read has no earlier write left on its CPort and credit, completion when its head is older
// than the oldest unsent posted write. At cycle 4 a round-robin pick over the 48 flops loads the
// grant register, and at cycle 5 the granted head moves into the pick register for the segmenter.
// A grant waits in its register until the segmenter can take the pick, and its queue entry stays
// in place until then.
module tte_order
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // E1 piece from the ingress
    input  logic         piece_valid,
    input  logic [1:0]   piece_class,
    input  logic [3:0]   piece_cport,
    input  logic [105:0] piece_fields,
    input  logic [2:0]   piece_beats,
    input  logic         piece_first,
    input  logic         piece_last,
    input  logic [9:0]   piece_tag,
    input  logic [6:0]   piece_lower_address,
    input  logic [11:0]  piece_byte_count,
    input  logic         beat_valid,
    output logic         piece_hold,
    output logic [4:0]   np_free,
    output logic [4:0]   cpl_free,

    // staging
    input  logic [27:0]  stage_alloc_index,
    input  logic [7:0]   stage_free_count,
    output logic [2:0]   stage_alloc_count,
    output logic         stage_alloc_completion,
    output logic         stage_write_valid,

    // tags
    input  logic [7:0]   tag_alloc_tag,
    input  logic         tag_alloc_gen,
    output logic         tag_alloc_take,
    output logic         tag_alloc_first,
    output logic         tag_alloc_last,
    output logic [55:0]  tag_alloc_fields,

    // credit from the far end
    input  logic         rx_credit_valid,
    input  logic         rx_credit_class,
    input  logic [3:0]   rx_credit_cport,
    input  logic [5:0]   rx_credit_total,
    input  logic         rx_credit_init_valid,
    input  logic [127:0] rx_credit_init_posted,
    input  logic [127:0] rx_credit_init_nonposted,
    input  logic         link_hold_next,

    // pick to the segmenter
    input  logic         seg_pick_ready,
    output logic         pick_valid,
    output logic [1:0]   pick_class,
    output logic [3:0]   pick_cport,
    output logic [105:0] pick_fields,
    output logic [2:0]   pick_beats,
    output logic [27:0]  pick_beat_index
);

    localparam int F = HDR_FIELDS_LSB;
    localparam int REQUESTS = 3 * CPORTS;

    // allocation at cycle 2
    logic        window_full;
    logic        posted_slot_free;
    logic        stage_short;
    logic        accept;
    logic        take_posted;
    logic        take_nonposted;
    logic        take_completion;
    logic [15:0] next_seq;
    logic [15:0] oldest_unsent;

    assign stage_short = (piece_class != CLASS_NONPOSTED)
                      && (stage_free_count[7:3] == 5'd0)
                      && (stage_free_count[2:0] < piece_beats);

    assign piece_hold = piece_valid
                     && (window_full
                      || (piece_class == CLASS_POSTED && !posted_slot_free)
                      || stage_short);

    assign accept          = piece_valid && !piece_hold;
    assign take_posted     = accept && piece_class == CLASS_POSTED;
    assign take_nonposted  = accept && piece_class == CLASS_NONPOSTED;
    assign take_completion = accept && piece_class == CLASS_COMPLETION;

    assign stage_alloc_count      = (accept && piece_class != CLASS_NONPOSTED) ? piece_beats : 3'd0;
    assign stage_alloc_completion = piece_class == CLASS_COMPLETION;
    assign stage_write_valid      = beat_valid && !piece_hold;

    // The guard reads registers that trail the assignment by one edge, so it stops one number
    // early and the distance never passes SEQ_WINDOW.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_seq    <= 16'd0;
            window_full <= 1'b0;
        end else begin
            next_seq    <= next_seq + 16'(accept);
            window_full <= (next_seq - oldest_unsent) >= 16'(SEQ_WINDOW - 1);
        end
    end

    // posted writes waiting per CPort, counted down when sent
    logic [5:0] posted_count [CPORTS];
    logic       posted_sent;
    logic [5:0] read_ahead;

    assign posted_sent = pick_valid && pick_class == CLASS_POSTED;
    assign read_ahead  = posted_count[piece_cport] - 6'(posted_sent && pick_cport == piece_cport);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int c = 0; c < CPORTS; c++) begin
                posted_count[c] <= 6'd0;
            end
        end else begin
            for (int c = 0; c < CPORTS; c++) begin
                posted_count[c] <= posted_count[c]
                                 + 6'(take_posted && piece_cport == 4'(c))
                                 - 6'(posted_sent && pick_cport == 4'(c));
            end
        end
    end

    // tag taken in the cycle after allocation
    logic       tag_write;
    logic [8:0] tag_write_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_alloc_take <= 1'b0;
            tag_write      <= 1'b0;
        end else begin
            tag_alloc_take <= take_nonposted;
            tag_write      <= tag_alloc_take;
        end
    end

    // The taken tag is registered here before it goes into the queue, so that the tag table's
    // candidate register drives only its own free list.
    always_ff @(posedge clk) begin
        tag_write_value <= {tag_alloc_gen, tag_alloc_tag};
    end

    always_ff @(posedge clk) begin
        if (take_nonposted) begin
            tag_alloc_first         <= piece_first;
            tag_alloc_last          <= piece_last;
            tag_alloc_fields[15:0]  <= piece_fields[REQ_REQUESTER_LSB - F +: 16];
            tag_alloc_fields[25:16] <= piece_tag;
            tag_alloc_fields[28:26] <= piece_fields[REQ_TC_LSB - F +: 3];
            tag_alloc_fields[31:29] <= piece_fields[REQ_ATTR_LSB - F +: 3];
            tag_alloc_fields[38:32] <= piece_lower_address;
            tag_alloc_fields[50:39] <= piece_byte_count;
            tag_alloc_fields[55:51] <= piece_fields[REQ_LENGTH_LSB - F +: 5];
        end
    end

    // queues
    logic [REQUESTS-1:0] grant;
    logic [REQUESTS-1:0] grant_q;
    logic                grant_valid;
    logic                take;
    logic [CPORTS-1:0]   grant_posted;
    logic [CPORTS-1:0]   grant_nonposted;
    logic [CPORTS-1:0]   grant_completion;
    logic [CPORTS-1:0]   posted_waiting;
    logic [CPORTS-1:0]   nonposted_ready;
    logic [CPORTS-1:0]   completion_released;
    logic [104:0]        posted_fields;
    logic [2:0]          posted_beats;
    logic [27:0]         posted_index;
    logic [105:0]        nonposted_fields;
    logic [75:0]         completion_fields;
    logic [2:0]          completion_beats;
    logic [27:0]         completion_index;

    always_comb begin
        for (int c = 0; c < CPORTS; c++) begin
            grant_posted[c]     = grant_q[3 * c];
            grant_nonposted[c]  = grant_q[3 * c + 1];
            grant_completion[c] = grant_q[3 * c + 2];
        end
    end

    tte_order_posted u_posted (
        .clk           (clk),
        .rst_n         (rst_n),
        .alloc         (take_posted),
        .alloc_cport   (piece_cport),
        .alloc_seq     (next_seq),
        .alloc_fields  (piece_fields[104:0]),
        .alloc_beats   (piece_beats),
        .alloc_index   (stage_alloc_index),
        .slot_free     (posted_slot_free),
        .next_seq      (next_seq),
        .oldest_unsent (oldest_unsent),
        .waiting       (posted_waiting),
        .pick          (take),
        .pick_grant    (grant_posted),
        .pick_fields   (posted_fields),
        .pick_beats    (posted_beats),
        .pick_index    (posted_index)
    );

    tte_order_nonposted u_nonposted (
        .clk               (clk),
        .rst_n             (rst_n),
        .alloc             (take_nonposted),
        .alloc_cport       (piece_cport),
        .alloc_fields      (piece_fields),
        .alloc_ahead       (read_ahead),
        .free_count        (np_free),
        .tag_write         (tag_write),
        .tag_value         (tag_write_value),
        .posted_sent       (posted_sent),
        .posted_sent_cport (pick_cport),
        .ready             (nonposted_ready),
        .pick              (take),
        .pick_grant        (grant_nonposted),
        .pick_fields       (nonposted_fields)
    );

    tte_order_completion u_completion (
        .clk           (clk),
        .rst_n         (rst_n),
        .alloc         (take_completion),
        .alloc_cport   (piece_cport),
        .alloc_seq     (next_seq),
        .alloc_fields  (piece_fields[75:0]),
        .alloc_beats   (piece_beats),
        .alloc_index   (stage_alloc_index),
        .free_count    (cpl_free),
        .oldest_unsent (oldest_unsent),
        .released      (completion_released),
        .pick          (take),
        .pick_grant    (grant_completion),
        .pick_fields   (completion_fields),
        .pick_beats    (completion_beats),
        .pick_index    (completion_index)
    );

    // credit limits and sent counts, posted then non-posted
    logic [5:0] credit_limit [2][CPORTS];
    logic [5:0] credit_sent  [2][CPORTS];
    logic [1:0] room         [CPORTS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < 2; k++) begin
                for (int c = 0; c < CPORTS; c++) begin
                    credit_limit[k][c] <= 6'd0;
                    credit_sent[k][c]  <= 6'd0;
                end
            end
        end else if (rx_credit_init_valid) begin
            for (int c = 0; c < CPORTS; c++) begin
                credit_limit[0][c] <= rx_credit_init_posted[8 * c +: 6];
                credit_limit[1][c] <= rx_credit_init_nonposted[8 * c +: 6];
                credit_sent[0][c]  <= 6'd0;
                credit_sent[1][c]  <= 6'd0;
            end
        end else begin
            for (int k = 0; k < 2; k++) begin
                for (int c = 0; c < CPORTS; c++) begin
                    if (rx_credit_valid && rx_credit_class == 1'(k) && rx_credit_cport == 4'(c)) begin
                        credit_limit[k][c] <= rx_credit_total;
                    end
                    if (pick_valid && pick_class == 2'(k) && pick_cport == 4'(c)) begin
                        credit_sent[k][c] <= credit_sent[k][c] + 6'd1;
                    end
                end
            end
        end
    end

    // The grant and the pick still in flight take their credit only at a later edge, so both are
    // counted here, from registered copies that name the class and CPort of each.
    logic [5:0]  credit_left   [2][CPORTS];
    logic [1:0]  grant_credit  [CPORTS];
    logic [1:0]  pick_credit   [CPORTS];

    always_comb begin
        for (int c = 0; c < CPORTS; c++) begin
            for (int k = 0; k < 2; k++) begin
                credit_left[k][c] = credit_limit[k][c] - credit_sent[k][c];
                room[c][k] = credit_left[k][c] > 6'(pick_credit[c][k]) + 6'(grant_credit[c][k]);
            end
        end
    end

    // request flops at cycle 3
    logic [REQUESTS-1:0] request;
    logic [REQUESTS-1:0] request_next;

    always_comb begin
        for (int c = 0; c < CPORTS; c++) begin
            request_next[3 * c]     = posted_waiting[c] && room[c][0];
            request_next[3 * c + 1] = nonposted_ready[c] && room[c][1];
            request_next[3 * c + 2] = completion_released[c];
            if (rx_credit_init_valid) begin
                request_next[3 * c +: 3] = 3'b000;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request <= '0;
        end else begin
            request <= request_next;
        end
    end

    // The link hold is registered here, beside the pick, from the next state of the segmenter's
    // flop. Both copies leave reset together, so they never differ.
    logic link_hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_hold <= 1'b1;
        end else begin
            link_hold <= link_hold_next;
        end
    end

    // grant register state
    logic              grant_credited;
    logic              take_blocked;
    logic              cancel;
    logic              grant_free;
    logic [CPORTS-1:0] granted_cport;
    logic [1:0]        grant_class;
    logic [3:0]        grant_cport_number;

    assign take_blocked = link_hold && grant_credited;
    assign take         = grant_valid && seg_pick_ready && !take_blocked;
    assign cancel       = grant_valid && take_blocked;
    assign grant_free   = !grant_valid || take || cancel;

    // The request flops of the granted CPort still see its granted head, so they are masked
    // until the head has left its queue.
    logic [REQUESTS-1:0] eligible;
    logic [REQUESTS-1:0] after_last;
    logic [REQUESTS-1:0] above;
    logic                grant_go;

    always_comb begin
        for (int c = 0; c < CPORTS; c++) begin
            eligible[3 * c]     = request[3 * c] && !link_hold && !granted_cport[c];
            eligible[3 * c + 1] = request[3 * c + 1] && !link_hold && !granted_cport[c];
            eligible[3 * c + 2] = request[3 * c + 2] && !granted_cport[c];
        end
    end

    assign above    = eligible & after_last;
    assign grant_go = grant_free && (eligible != '0);

    // bits below each position, as a log-depth prefix OR
    function automatic logic [REQUESTS-1:0] any_below(input logic [REQUESTS-1:0] bits);
        logic [REQUESTS-1:0] below;
        below = bits << 1;
        for (int span = 1; span < REQUESTS; span = span * 2) begin
            below = below | (below << span);
        end
        return below;
    endfunction

    // round robin at cycle 4, both searches in parallel and the one above the last grant wins
    logic [REQUESTS-1:0] below_above;
    logic [REQUESTS-1:0] below_eligible;

    assign below_above    = any_below(above);
    assign below_eligible = any_below(eligible);
    assign grant          = (above != '0) ? (above & ~below_above) : (eligible & ~below_eligible);

    // Positions above the grant are those above the lowest request of the winning search.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            after_last  <= '1;
            grant_valid <= 1'b0;
        end else begin
            if (grant_go) begin
                after_last <= (above != '0) ? below_above : below_eligible;
            end
            if (grant_free) begin
                grant_valid <= grant_go;
            end
        end
    end

    // posted and non-posted grants, which link_hold cancels
    logic [REQUESTS-1:0] credited_positions;
    logic [REQUESTS-1:0] posted_positions;
    logic [REQUESTS-1:0] nonposted_positions;
    logic [3:0]          grant_number;

    always_comb begin
        for (int c = 0; c < CPORTS; c++) begin
            credited_positions[3 * c +: 3]  = 3'b011;
            posted_positions[3 * c +: 3]    = 3'b001;
            nonposted_positions[3 * c +: 3] = 3'b010;
        end
    end

    always_comb begin
        grant_number = 4'd0;
        for (int c = 0; c < CPORTS; c++) begin
            if (grant[3 * c +: 3] != 3'b000) begin
                grant_number = grant_number | 4'(c);
            end
        end
    end

    // Class and CPort are registered with the grant, so that the field select at cycle 5 starts
    // from flops.
    always_ff @(posedge clk) begin
        if (grant_go) begin
            grant_q            <= grant;
            grant_credited     <= (grant & credited_positions) != '0;
            grant_cport_number <= grant_number;
            if ((grant & posted_positions) != '0) begin
                grant_class <= CLASS_POSTED;
            end else if ((grant & nonposted_positions) != '0) begin
                grant_class <= CLASS_NONPOSTED;
            end else begin
                grant_class <= CLASS_COMPLETION;
            end
        end
    end

    // copies of the held grant for the masks and the credit check
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            granted_cport <= '0;
            for (int c = 0; c < CPORTS; c++) begin
                grant_credit[c] <= 2'b00;
            end
        end else if (grant_free) begin
            for (int c = 0; c < CPORTS; c++) begin
                granted_cport[c] <= grant_go && grant[3 * c +: 3] != 3'b000;
                grant_credit[c]  <= grant_go ? grant[3 * c +: 2] : 2'b00;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int c = 0; c < CPORTS; c++) begin
                pick_credit[c] <= 2'b00;
            end
        end else begin
            for (int c = 0; c < CPORTS; c++) begin
                pick_credit[c] <= take ? grant_q[3 * c +: 2] : 2'b00;
            end
        end
    end

    // field select at cycle 5
    logic [105:0] grant_fields;
    logic [2:0]   grant_beats;
    logic [27:0]  grant_index;

    always_comb begin
        if (grant_class == CLASS_POSTED) begin
            grant_fields = {1'b0, posted_fields};
            grant_beats  = posted_beats;
            grant_index  = posted_index;
        end else if (grant_class == CLASS_NONPOSTED) begin
            grant_fields = nonposted_fields;
            grant_beats  = 3'd0;
            grant_index  = 28'd0;
        end else begin
            grant_fields = {30'd0, completion_fields};
            grant_beats  = completion_beats;
            grant_index  = completion_index;
        end
    end

    // pick register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            pick_class      <= grant_class;
            pick_cport      <= grant_cport_number;
            pick_fields     <= grant_fields;
            pick_beats      <= grant_beats;
            pick_beat_index <= grant_index;
        end
    end

endmodule
