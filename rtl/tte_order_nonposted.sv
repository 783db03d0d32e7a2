// Non-posted request queue
//
// Each entry holds one read piece until it is picked, with the number of posted writes that were
// waiting on its CPort when it was queued. That number counts down as those writes are sent, and a
// CPort head may be picked only at zero. Entries of one CPort are chained as in the tracking
// queue. The engine tag arrives from the tag table two cycles after the entry is written, still
// a cycle before the entry's fields can be picked.
module tte_order_nonposted
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // allocation at cycle 2
    input  logic         alloc,
    input  logic [3:0]   alloc_cport,
    input  logic [105:0] alloc_fields,
    input  logic [5:0]   alloc_ahead,
    output logic [4:0]   free_count,

    // engine tag at cycle 4
    input  logic         tag_write,
    input  logic [8:0]   tag_value,

    // posted write sent on a CPort
    input  logic         posted_sent,
    input  logic [3:0]   posted_sent_cport,

    // heads and pick
    output logic [15:0]  ready,
    input  logic         pick,
    input  logic [15:0]  pick_grant,
    output logic [105:0] pick_fields
);

    localparam int DEPTH = 16;
    localparam int SLOT_BITS = 4;
    localparam int TAG_LSB = REQ_TAG_LSB - HDR_FIELDS_LSB;

    // entries
    logic [DEPTH-1:0]     valid;
    logic [3:0]           cport  [DEPTH];
    logic [105:0]         fields [DEPTH];
    logic [5:0]           ahead  [DEPTH];
    logic [DEPTH-1:0]     has_pred;
    logic [SLOT_BITS-1:0] pred   [DEPTH];

    logic [SLOT_BITS-1:0] tail   [CPORTS];
    logic [CPORTS-1:0]    tail_live;

    // free slot, registered a cycle ahead
    logic [DEPTH-1:0]     free_slot;
    logic [SLOT_BITS-1:0] free_slot_number;
    logic [DEPTH-1:0]     free_candidates;
    logic [DEPTH-1:0]     free_next;
    logic [SLOT_BITS-1:0] free_next_number;
    logic [SLOT_BITS-1:0] alloc_slot;
    logic [SLOT_BITS-1:0] tag_slot;

    assign free_candidates = ~valid & ~(alloc ? free_slot : '0);

    // lowest free slot, by a log-depth prefix OR
    always_comb begin
        logic [DEPTH-1:0] below;
        below = free_candidates << 1;
        for (int span = 1; span < DEPTH; span = span * 2) begin
            below = below | (below << span);
        end
        free_next        = free_candidates & ~below;
        free_next_number = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (free_next[i]) begin
                free_next_number = free_next_number | SLOT_BITS'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        free_slot        <= free_next;
        free_slot_number <= free_next_number;
        if (alloc) begin
            alloc_slot <= free_slot_number;
        end
        tag_slot <= alloc_slot;
    end

    // heads, registered for the pick
    logic [DEPTH-1:0] head;
    logic [DEPTH-1:0] head_q;
    logic [DEPTH-1:0] select;
    logic [DEPTH-1:0] remaining;

    // Heads and requests are taken over the entries left after this edge's pick, so the next
    // entry of a picked CPort can be requested at once. A live predecessor has the same CPort,
    // so its pick is found from its registered head bit and this entry's own grant bit.
    logic [DEPTH-1:0] pred_left;

    assign remaining = valid & ~(pick ? select : '0);

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            pred_left[i] = has_pred[i] && valid[pred[i]] && !(pick && head_q[pred[i]] && pick_grant[cport[i]]);
        end
    end

    always_comb begin
        ready = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head[i] = remaining[i] && !pred_left[i];
            if (head[i] && ahead[i] == 6'd0) begin
                ready[cport[i]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        head_q <= head;
    end

    always_comb begin
        pick_fields = '0;
        for (int i = 0; i < DEPTH; i++) begin
            select[i] = head_q[i] && pick_grant[cport[i]];
            if (select[i]) begin
                pick_fields = pick_fields | fields[i];
            end
        end
    end

    // entry state
    logic [4:0] picked;

    assign picked = 5'(pick && (select != '0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid      <= '0;
            tail_live  <= '0;
            free_count <= 5'(DEPTH);
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (alloc && free_slot[i]) begin
                    valid[i] <= 1'b1;
                end else if (pick && select[i]) begin
                    valid[i] <= 1'b0;
                end
            end
            for (int c = 0; c < CPORTS; c++) begin
                if (alloc && alloc_cport == 4'(c)) begin
                    tail_live[c] <= 1'b1;
                end else if (alloc && free_slot_number == tail[c]) begin
                    tail_live[c] <= 1'b0;
                end
            end
            free_count <= free_count - 5'(alloc) + picked;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (alloc && free_slot[i]) begin
                cport[i]    <= alloc_cport;
                fields[i]   <= alloc_fields;
                ahead[i]    <= alloc_ahead;
                has_pred[i] <= tail_live[alloc_cport] && (tail[alloc_cport] != free_slot_number);
                pred[i]     <= tail[alloc_cport];
            end else begin
                if (alloc && free_slot_number == pred[i]) begin
                    has_pred[i] <= 1'b0;
                end
                if (posted_sent && cport[i] == posted_sent_cport && ahead[i] != 6'd0) begin
                    ahead[i] <= ahead[i] - 6'd1;
                end
                if (tag_write && tag_slot == SLOT_BITS'(i)) begin
                    fields[i][TAG_LSB +: 9] <= tag_value;
                end
            end
        end
        for (int c = 0; c < CPORTS; c++) begin
            if (alloc && alloc_cport == 4'(c)) begin
                tail[c] <= free_slot_number;
            end
        end
    end

endmodule
