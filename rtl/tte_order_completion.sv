// Completion queue
//
// Each entry holds one completion from tlp_in until it is picked, with its sequence number and
// staging beat indices. Entries of one CPort are chained as in the tracking queue. A CPort is
// released when its head completion is older than the oldest unsent posted write. The compare
// wraps around, and it stays exact because no waiting number falls more than half the range behind.
module tte_order_completion
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // allocation at cycle 2
    input  logic         alloc,
    input  logic [3:0]   alloc_cport,
    input  logic [15:0]  alloc_seq,
    input  logic [75:0]  alloc_fields,
    input  logic [2:0]   alloc_beats,
    input  logic [27:0]  alloc_index,
    output logic [4:0]   free_count,

    input  logic [15:0]  oldest_unsent,

    // heads and pick
    output logic [15:0]  released,
    input  logic         pick,
    input  logic [15:0]  pick_grant,
    output logic [75:0]  pick_fields,
    output logic [2:0]   pick_beats,
    output logic [27:0]  pick_index
);

    // far-end reads are limited to REQQ_NP_HEADERS, each answered by one completion
    localparam int DEPTH = REQQ_NP_HEADERS;
    localparam int SLOT_BITS = $clog2(DEPTH);

    // entries
    logic [DEPTH-1:0]     valid;
    logic [3:0]           cport  [DEPTH];
    logic [15:0]          seq    [DEPTH];
    logic [75:0]          fields [DEPTH];
    logic [2:0]           beats  [DEPTH];
    logic [27:0]          index  [DEPTH];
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
    end

    // release compare
    logic [DEPTH-1:0] head;
    logic [DEPTH-1:0] head_q;
    logic [DEPTH-1:0] select;
    logic [DEPTH-1:0] remaining;
    logic [15:0]      distance [DEPTH];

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
        released = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head[i]     = remaining[i] && !pred_left[i];
            distance[i] = oldest_unsent - seq[i];
            if (head[i] && distance[i] != 16'd0 && !distance[i][15]) begin
                released[cport[i]] = 1'b1;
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

endmodule
