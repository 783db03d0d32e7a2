// State of one engine tag: allocation, timeout age, missing doublewords and release order
module tte_tag_entry (
    input  logic       clk,
    input  logic       rst_n,
    // allocation and send
    input  logic       take,
    input  logic       take_first,
    input  logic [3:0] take_missing,
    input  logic       sent,
    // accepted end of a completion
    input  logic       end_hit,
    input  logic       end_done,
    input  logic [3:0] end_missing,
    // timeout sweep
    input  logic       visit,
    input  logic       visit_counts,
    // release
    input  logic       release_hit,
    input  logic       release_keep,
    input  logic       release_quarantine,
    input  logic       link_hit,
    input  logic       link_failed,
    input  logic       slot_done,
    // state
    output logic       free,
    output logic       waiting,
    output logic       expiring,
    output logic       timed_out,
    output logic       quarantine_ends,
    output logic       quarantine_left,
    output logic       live,
    output logic       ready,
    output logic       generation,
    output logic [3:0] missing,
    output logic       failed
);

    localparam logic [2:0] FREE       = 3'b000;
    localparam logic [2:0] ALLOCATED  = 3'b001;
    localparam logic [2:0] WAITING    = 3'b011;
    localparam logic [2:0] DONE       = 3'b010;
    localparam logic [2:0] TIMED_OUT  = 3'b110;
    localparam logic [2:0] RELEASED   = 3'b100;
    localparam logic [2:0] QUARANTINE = 3'b101;

    // Counted sweep visits still to come before a timed-out tag may be taken again. A read may be
    // answered until 2T after its header, and it can time out as early as T/2 after it, so the tag
    // sits out three counted visits, which are at least T/2 apart.
    localparam logic [1:0] QUARANTINE_VISITS = 2'd3;

    logic [2:0] state;
    logic [1:0] age;
    logic       head;

    assign free            = (state == FREE);
    assign waiting         = (state == WAITING);
    assign expiring        = waiting && age[0];
    assign timed_out       = (state == TIMED_OUT);
    assign quarantine_ends = (state == QUARANTINE) && !age[1];
    assign quarantine_left = age[1] || (age[0] && !(visit && visit_counts));
    assign live            = waiting || timed_out || (state == QUARANTINE);
    assign ready           = head && state[1] && !state[0];

    // state and age
    // Release and the slot reader each name only tags in their own states, and a visit acts on
    // WAITING, TIMED_OUT and QUARANTINE only, so the order below decides only real overlaps.
    // In WAITING the age counts visits up to the timeout, and from the timeout on it counts the
    // counted visits of the quarantine down. A visit that meets a release is lost, which only
    // lengthens it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state      <= FREE;
            age        <= 2'd0;
            generation <= 1'b0;
        end else if (take) begin
            state      <= ALLOCATED;
            generation <= !generation;
        end else if (sent && (state == ALLOCATED)) begin
            state <= WAITING;
            age   <= 2'd0;
        end else if (release_hit) begin
            if (release_keep)
                state <= RELEASED;
            else if (release_quarantine)
                state <= QUARANTINE;
            else
                state <= FREE;
        end else if (slot_done) begin
            state <= FREE;
        end else if (end_hit && end_done) begin
            state <= DONE;
        end else if (visit) begin
            if (waiting && age[0]) begin
                state <= TIMED_OUT;
                age   <= QUARANTINE_VISITS;
            end else if (waiting) begin
                age <= 2'd1;
            end else if (visit_counts && (timed_out || (state == QUARANTINE))) begin
                if (quarantine_ends)
                    state <= FREE;
                age <= age - 2'(age != 2'd0);
            end
        end
    end

    // missing counts the doublewords still to come, minus one. In DONE its low bits hold the
    // status code of the completion that ended the piece.
    always_ff @(posedge clk) begin
        if (take)
            missing <= take_missing;
        else if (end_hit)
            missing <= end_missing;
    end

    // release order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head   <= 1'b0;
            failed <= 1'b0;
        end else if (take) begin
            head   <= take_first;
            failed <= 1'b0;
        end else if (link_hit) begin
            head   <= 1'b1;
            failed <= link_failed;
        end else if (release_hit) begin
            head <= 1'b0;
        end
    end

endmodule
