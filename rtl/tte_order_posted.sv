// Posted tracking queue
//
// Each entry holds one posted piece until it is picked: its T-PDU fields, sequence number, CPort
// and staging beat indices. Entries of one CPort are chained by a link to the previous entry of
// the same CPort, so the head of a CPort is the valid entry whose predecessor has left. The age
// matrix gives the oldest entry over all CPorts, and its sequence number is registered as the
// oldest unsent posted write that completions are compared against.
module tte_order_posted
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // allocation at cycle 2
    input  logic         alloc,
    input  logic [3:0]   alloc_cport,
    input  logic [15:0]  alloc_seq,
    input  logic [104:0] alloc_fields,
    input  logic [2:0]   alloc_beats,
    input  logic [27:0]  alloc_index,
    output logic         slot_free,

    // oldest unsent posted write
    input  logic [15:0]  next_seq,
    output logic [15:0]  oldest_unsent,

    // heads and pick
    output logic [15:0]  waiting,
    input  logic         pick,
    input  logic [15:0]  pick_grant,
    output logic [104:0] pick_fields,
    output logic [2:0]   pick_beats,
    output logic [27:0]  pick_index
);

    localparam int DEPTH = POSTED_TRACK_DEPTH;
    localparam int SLOT_BITS = $clog2(DEPTH);

    // entries
    logic [DEPTH-1:0]     valid;
    logic [3:0]           cport      [DEPTH];
    logic [15:0]          seq        [DEPTH];
    logic [104:0]         fields     [DEPTH];
    logic [2:0]           beats      [DEPTH];
    logic [27:0]          index      [DEPTH];
    logic [DEPTH-1:0]     has_pred;
    logic [SLOT_BITS-1:0] pred       [DEPTH];

    // last entry allocated on each CPort
    logic [SLOT_BITS-1:0] tail       [CPORTS];
    logic [CPORTS-1:0]    tail_live;

    // free slot, registered a cycle ahead
    logic [DEPTH-1:0]     free_slot;
    logic [SLOT_BITS-1:0] free_slot_number;
    logic [DEPTH-1:0]     free_candidates;
    logic [DEPTH-1:0]     free_next;
    logic [SLOT_BITS-1:0] free_next_number;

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
        if (!rst_n) begin
            free_slot        <= '0;
            free_slot_number <= '0;
            slot_free        <= 1'b0;
        end else begin
            free_slot        <= free_next;
            free_slot_number <= free_next_number;
            slot_free        <= free_candidates != '0;
        end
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
        for (int i = 0; i < DEPTH; i++) begin
            head[i] = remaining[i] && !pred_left[i];
        end
    end

    always_comb begin
        waiting = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (remaining[i]) begin
                waiting[cport[i]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        head_q <= head;
    end

    always_comb begin
        pick_fields = '0;
        pick_beats  = '0;
        pick_index  = '0;
        for (int i = 0; i < DEPTH; i++) begin
            select[i] = head_q[i] && pick_grant[cport[i]];
            if (select[i]) begin
                pick_fields = pick_fields | fields[i];
                pick_beats  = pick_beats | beats[i];
                pick_index  = pick_index | index[i];
            end
        end
    end

    // entry state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid     <= '0;
            tail_live <= '0;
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
        end
    end

    // A link is dropped when its slot is reused, so a stale predecessor never holds up a head.
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (alloc && free_slot[i]) begin
                cport[i]    <= alloc_cport;
                seq[i]      <= alloc_seq;
                fields[i]   <= alloc_fields;
                beats[i]    <= alloc_beats;
                index[i]    <= alloc_index;
                has_pred[i] <= tail_live[alloc_cport] && (tail[alloc_cport] != free_slot_number);
                pred[i]     <= tail[alloc_cport];
            end else if (alloc && free_slot_number == pred[i]) begin
                has_pred[i] <= 1'b0;
            end
        end
        for (int c = 0; c < CPORTS; c++) begin
            if (alloc && alloc_cport == 4'(c)) begin
                tail[c] <= free_slot_number;
            end
        end
    end

    // An entry counts from its allocation at cycle 2, and the next number stands in when none
    // waits, so a completion queued after a write is never compared before the register covers it.
    logic [DEPTH-1:0] oldest;
    logic [15:0]      oldest_seq;

    tte_order_age_matrix u_age_matrix (
        .clk        (clk),
        .alloc      (alloc),
        .alloc_slot (free_slot),
        .valid      (valid),
        .oldest     (oldest)
    );

    always_comb begin
        oldest_seq = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (oldest[i]) begin
                oldest_seq = oldest_seq | seq[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            oldest_unsent <= '0;
        end else begin
            oldest_unsent <= (valid != '0) ? oldest_seq : next_seq;
        end
    end

endmodule
