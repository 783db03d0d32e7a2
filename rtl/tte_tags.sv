// Tag table, free list, completion timeout and release order for the 256 engine tags.
// Each tag's state lives in flops (tte_tag_entry), so the completion check does not wait on the
// table macros. The table entry of a piece is written when the next piece of its read is taken,
// because it carries that piece's tag as its link, and its only reader is the release, which picks
// a complete head piece, reads its entry and passes the completion to the egress in address order.
module tte_tags
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [15:0]  cfg_timeout,
    // allocation
    output logic [8:0]   tag_free_count,
    output logic         tag_quarantine,
    output logic [7:0]   tag_alloc_tag,
    output logic         tag_alloc_gen,
    input  logic         tag_alloc_take,
    input  logic         tag_alloc_first,
    input  logic         tag_alloc_last,
    input  logic [55:0]  tag_alloc_fields,
    input  logic         tag_sent_valid,
    input  logic [7:0]   tag_sent_tag,
    // completion check
    input  logic [7:0]   lookup_tag,
    output logic         lookup_waiting,
    output logic         lookup_generation,
    output logic [3:0]   lookup_missing,
    input  logic         end_valid,
    input  logic         end_ok,
    input  logic [255:0] end_select,
    input  logic         end_done,
    input  logic [3:0]   end_missing,
    // release to the egress
    input  logic         release_room,
    output logic         release_valid,
    output logic [7:0]   release_tag,
    output logic [55:0]  release_fields,
    output logic [2:0]   release_status,
    output logic         release_data,
    input  logic         slot_done_valid,
    input  logic [7:0]   slot_done_tag,
    // events
    output logic         ev_dropped_cpl,
    output logic         ev_timeout
);

    function automatic logic [255:0] decode(input logic enable, input logic [7:0] tag);
        logic [15:0] high;
        logic [15:0] low;
        high = enable ? (16'd1 << tag[7:4]) : 16'd0;
        low  = 16'd1 << tag[3:0];
        for (int index = 0; index < 256; index++)
            decode[index] = high[index / 16] && low[index % 16];
    endfunction

    // lowest set bit as a one-hot, by a log-depth prefix OR
    function automatic logic [15:0] lowest(input logic [15:0] bits);
        logic [15:0] below;
        below = bits << 1;
        for (int span = 1; span < 16; span = span * 2)
            below = below | (below << span);
        lowest = bits & ~below;
    endfunction

    function automatic logic [4:0] first_set(input logic [15:0] bits);
        first_set = 5'd0;
        for (int index = 15; index >= 0; index--) begin
            if (bits[index])
                first_set = {1'b1, 4'(index)};
        end
    endfunction

    // per-tag state
    logic [255:0] free;
    logic [255:0] waiting;
    logic [255:0] expiring;
    logic [255:0] timed_out;
    logic [255:0] quarantine_ends;
    logic [255:0] quarantine_left;
    logic [255:0] live;
    logic [255:0] ready_unmasked;
    logic [255:0] ready;
    logic [255:0] generation;
    logic [3:0]   missing [256];
    logic [255:0] failed;

    // events by tag
    logic [255:0] take_hit;
    logic [255:0] sent_hit;
    logic [255:0] end_waiting;
    logic [255:0] end_hit;
    logic [255:0] sweep_due;
    logic [127:0] visit_pair;
    logic [255:0] visit;
    logic [255:0] release_hit;
    logic [255:0] link_hit;
    logic [255:0] slot_hit;
    logic [255:0] pending_hit;

    // table entry waiting for its link
    logic         pending_valid;
    logic [7:0]   pending_tag;
    logic         pending_last;
    logic [55:0]  pending_fields;
    logic         table_write;
    logic [63:0]  table_write_data;
    logic [63:0]  table_read_data [2];

    // timeout
    logic [6:0]   prescale;
    logic [15:0]  units;
    logic [15:0]  timeout_value;
    logic         tick;
    logic [2:0]   ticks_after_reset;
    logic [15:0]  timeout_last;
    logic [127:0] sweep_visit;
    logic [15:0]  timeout_held;
    logic         timeout_lowered;
    logic [17:0]  counted_units;
    logic         tick_counts;
    logic         sweep_counts;
    logic [1:0]   due_other;
    logic [1:0]   due_end;
    logic [1:0]   expired_now;
    logic [1:0]   expired_seen;
    logic [1:0]   quarantine_over;
    logic [8:0]   timeouts_pending;

    // release
    logic [1:0]   release_phase;
    logic [15:0]  ready_group_any;
    logic [4:0]   ready_group_pick;
    logic [15:0]  ready_group_select;
    logic [15:0]  release_group_bits;
    logic [15:0]  release_lowest;
    logic [255:0] release_select;
    logic [15:0]  group_failed;
    logic [15:0]  group_timed_out;
    logic [15:0]  group_quarantine;
    logic [1:0]   group_code [16];
    logic [1:0]   lowest_code;
    logic [3:0]   release_group;
    logic [15:0]  release_bits;
    logic [4:0]   release_pick;
    logic [7:0]   release_candidate;
    logic         release_failed;
    logic         release_timed_out;
    logic [1:0]   release_code;
    logic         release_quarantine_left;
    logic [63:0]  release_entry;
    logic [7:0]   release_link;
    logic         release_fails_read;
    logic         release_frees;
    logic         link_valid;
    logic [7:0]   link_tag;
    logic         link_failed;

    // free list
    logic [255:0] free_masked;
    logic [4:0]   group_first [16];
    logic         group_first_generation [16];
    logic [4:0]   group_second [16];
    logic         group_second_generation [16];
    logic [15:0]  candidate_group;
    logic [15:0]  first_is_candidate;
    logic         take_first_candidate;
    logic [15:0]  keep_valid;
    logic [15:0]  keep_generation;
    logic [15:0]  after_valid;
    logic [3:0]   after_pick [16];
    logic [15:0]  after_generation;
    logic [4:0]   keep_group_pick;
    logic [15:0]  keep_group_select;
    logic [3:0]   keep_index;
    logic         keep_picked_generation;
    logic [4:0]   after_group_pick;
    logic [15:0]  after_group_select;
    logic [3:0]   after_index;
    logic         after_picked_generation;
    logic         candidate_valid;
    logic [8:0]   free_exact;
    logic [8:0]   free_seen;
    logic [2:0]   freed_count;

    // event decode
    assign take_hit    = decode(tag_alloc_take, tag_alloc_tag);
    assign sent_hit    = decode(tag_sent_valid, tag_sent_tag);
    assign release_hit = release_select;
    assign link_hit    = decode(link_valid, link_tag);
    assign slot_hit    = decode(slot_done_valid, slot_done_tag);
    assign pending_hit = decode(pending_valid, pending_tag);

    always_comb begin
        visit_pair = sweep_visit;
        for (int tag = 0; tag < 256; tag++)
            visit[tag] = visit_pair[tag / 2];
    end

    // The reassembly sends the end tag already decoded.
    assign end_waiting = end_select & waiting;
    assign end_hit     = end_waiting & {256{end_valid && end_ok}};
    assign ready       = ready_unmasked & ~pending_hit;
    assign sweep_due   = expiring & visit;

    for (genvar tag = 0; tag < 256; tag++) begin : g_tag
        tte_tag_entry u_entry (
            .clk                (clk),
            .rst_n              (rst_n),
            .take               (take_hit[tag]),
            .take_first         (tag_alloc_first),
            .take_missing       (tag_alloc_fields[54:51] - 4'd1),
            .sent               (sent_hit[tag]),
            .end_hit            (end_hit[tag]),
            .end_done           (end_done),
            .end_missing        (end_missing),
            .visit              (visit[tag]),
            .visit_counts       (sweep_counts),
            .release_hit        (release_hit[tag]),
            .release_keep       (release_data),
            .release_quarantine (release_timed_out && release_quarantine_left),
            .link_hit           (link_hit[tag]),
            .link_failed        (link_failed),
            .slot_done          (slot_hit[tag]),
            .free               (free[tag]),
            .waiting            (waiting[tag]),
            .expiring           (expiring[tag]),
            .timed_out          (timed_out[tag]),
            .quarantine_ends    (quarantine_ends[tag]),
            .quarantine_left    (quarantine_left[tag]),
            .live               (live[tag]),
            .ready              (ready_unmasked[tag]),
            .generation         (generation[tag]),
            .missing            (missing[tag]),
            .failed             (failed[tag])
        );
    end

    // completion check
    // The lookup is registered, and the reassembly holds each beat a cycle to meet it. It misses
    // the last two ends, which the reassembly bypasses.
    always_ff @(posedge clk) begin
        lookup_waiting    <= waiting[lookup_tag];
        lookup_generation <= generation[lookup_tag];
        lookup_missing    <= missing[lookup_tag];
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            ev_dropped_cpl <= 1'b0;
        else
            ev_dropped_cpl <= end_valid && !(end_ok && |end_waiting);
    end

    // table write
    // A read's pieces are taken one after another, so the entry of a piece that is not the last
    // is written at the next take, with the new tag as its link. The last piece links to itself.
    assign table_write      = pending_valid && (pending_last || tag_alloc_take);
    assign table_write_data = {pending_last ? pending_tag : tag_alloc_tag, pending_fields};

    always_ff @(posedge clk) begin
        if (!rst_n)
            pending_valid <= 1'b0;
        else if (tag_alloc_take)
            pending_valid <= 1'b1;
        else if (table_write)
            pending_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (tag_alloc_take) begin
            pending_tag    <= tag_alloc_tag;
            pending_last   <= tag_alloc_last;
            pending_fields <= tag_alloc_fields;
        end
    end

    for (genvar half = 0; half < 2; half++) begin : g_table
        tte_rf_128x64 u_table (
            .clk          (clk),
            .write_enable (table_write && (pending_tag[7] == half[0])),
            .write_addr   (pending_tag[6:0]),
            .write_data   (table_write_data),
            .read_enable  (release_phase == 2'd1),
            .read_addr    (release_candidate[6:0]),
            .read_data    (table_read_data[half])
        );
    end

    // timeout tick every T/2
    assign timeout_value = (cfg_timeout == 16'd0) ? 16'd1 : cfg_timeout;
    assign tick          = (prescale == 7'd127) && (units >= timeout_last);

    always_ff @(posedge clk)
        timeout_last <= timeout_value - 16'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prescale <= 7'd0;
            units    <= 16'd0;
        end else begin
            prescale <= prescale + 7'd1;
            if (tick)
                units <= 16'd0;
            else if (prescale == 7'd127)
                units <= units + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            ticks_after_reset <= 3'd0;
        else if (tick && !ticks_after_reset[2])
            ticks_after_reset <= ticks_after_reset + 3'd1;
    end

    assign tag_quarantine = !ticks_after_reset[2];

    // quarantine ticks
    // A timed-out tag must stay out of use until 2T after its read's header, with T as it was when
    // the read was sent, and software may lower TIMEOUT meanwhile. So we hold the largest value in
    // force since no tag was last waiting or timed out, and once a lower value has been in force, a
    // tick counts for the quarantine only if it comes at least T of the held value after the last
    // counted one. Three counted ticks then span 2T whenever the timeout came.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timeout_held    <= 16'd1;
            timeout_lowered <= 1'b0;
        end else if (!(|live)) begin
            timeout_held    <= timeout_value;
            timeout_lowered <= 1'b0;
        end else begin
            if (timeout_value > timeout_held)
                timeout_held <= timeout_value;
            if (timeout_value < timeout_held)
                timeout_lowered <= 1'b1;
        end
    end

    assign tick_counts = !(timeout_lowered || (timeout_value < timeout_held))
                         || (counted_units >= {1'b0, timeout_held, 1'b0} - 18'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counted_units <= 18'd0;
            sweep_counts  <= 1'b0;
        end else if (tick) begin
            sweep_counts <= tick_counts;
            if (tick_counts)
                counted_units <= 18'd0;
            else
                counted_units <= counted_units + 18'd1;
        end else if (prescale == 7'd127) begin
            counted_units <= counted_units + 18'd1;
        end
    end

    // sweep, two tags a cycle, so that it ends within the shortest tick period of 128 cycles
    // The visited pair is a one-hot that shifts out after the last pair.
    always_ff @(posedge clk) begin
        if (!rst_n)
            sweep_visit <= 128'd0;
        else if (tick)
            sweep_visit <= 128'd1;
        else
            sweep_visit <= sweep_visit << 1;
    end

    // The end of a completion saves its own tag from the sweep. The tag's due bit is reduced
    // apart from the others, so that end_ok comes in only at the last gate.
    always_comb begin
        due_other       = 2'd0;
        due_end         = 2'd0;
        quarantine_over = 2'd0;
        for (int tag = 0; tag < 256; tag++) begin
            due_other[tag % 2]       = due_other[tag % 2] | (sweep_due[tag] & ~end_waiting[tag]);
            due_end[tag % 2]         = due_end[tag % 2] | (sweep_due[tag] & end_waiting[tag]);
            quarantine_over[tag % 2] = quarantine_over[tag % 2] | (quarantine_ends[tag] & visit[tag] & sweep_counts);
        end
    end

    assign expired_now = due_other | (due_end & {2{!(end_valid && end_ok && end_done)}});

    // Two timeouts can fall in one cycle, so the pulses drain from a count.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expired_seen     <= 2'd0;
            timeouts_pending <= 9'd0;
            ev_timeout       <= 1'b0;
        end else begin
            expired_seen     <= expired_now;
            timeouts_pending <= timeouts_pending + 9'(expired_seen[0]) + 9'(expired_seen[1])
                                - 9'(timeouts_pending != 9'd0);
            ev_timeout       <= (timeouts_pending != 9'd0);
        end
    end

    // release: group search, pick and table read, hand-off
    // The group flags lag one cycle and leave out the tag being released, so a flagged group
    // still holds a ready tag when it is picked.
    always_ff @(posedge clk) begin
        for (int group = 0; group < 16; group++)
            ready_group_any[group] <= |(ready[16*group +: 16] & ~release_hit[16*group +: 16]);
    end

    assign ready_group_pick   = first_set(ready_group_any);
    assign ready_group_select = lowest(ready_group_any);

    always_comb begin
        release_group_bits = 16'd0;
        for (int group = 0; group < 16; group++)
            release_group_bits = release_group_bits | ({16{ready_group_select[group]}} & ready[16*group +: 16]);
    end

    assign release_pick      = first_set(release_bits);
    assign release_lowest    = lowest(release_bits);
    assign release_candidate = {release_group, release_pick[3:0]};

    always_ff @(posedge clk) begin
        if (!rst_n)
            release_phase <= 2'd0;
        else if (release_phase == 2'd0)
            release_phase <= (ready_group_pick[4] && release_room) ? 2'd1 : 2'd0;
        else if (release_phase == 2'd1)
            release_phase <= 2'd2;
        else
            release_phase <= 2'd0;
    end

    always_ff @(posedge clk) begin
        if (release_phase == 2'd0) begin
            release_group <= ready_group_pick[3:0];
            release_bits  <= release_group_bits;
        end
    end

    // decoded release tag, set only in phase 2
    always_ff @(posedge clk) begin
        for (int tag = 0; tag < 256; tag++)
            release_select[tag] <= (release_phase == 2'd1) && (release_group == 4'(tag / 16))
                                   && release_lowest[tag % 16];
    end

    // The group's state is selected by the registered group first, and the tag's by the
    // one-hot lowest bit. The quarantine left is taken as it will be after a sweep visit in this
    // cycle, because the release in the next cycle overrides any later visit.
    always_comb begin
        lowest_code = 2'd0;
        for (int index = 0; index < 16; index++) begin
            group_failed[index]     = failed[16*release_group + index];
            group_timed_out[index]  = timed_out[16*release_group + index];
            group_quarantine[index] = quarantine_left[16*release_group + index];
            group_code[index]       = missing[16*release_group + index][1:0];
            lowest_code             = lowest_code | ({2{release_lowest[index]}} & group_code[index]);
        end
    end

    always_ff @(posedge clk) begin
        if (release_phase == 2'd1) begin
            release_tag             <= release_candidate;
            release_failed          <= |(group_failed & release_lowest);
            release_timed_out       <= |(group_timed_out & release_lowest);
            release_quarantine_left <= |(group_quarantine & release_lowest);
            release_code            <= lowest_code;
        end
    end

    assign release_entry  = table_read_data[release_tag[7]];
    assign release_link   = release_entry[63:56];
    assign release_fields = release_entry[55:0];

    assign release_valid      = (release_phase == 2'd2) && !release_failed;
    assign release_data       = !release_failed && !release_timed_out && (release_code == 2'd0);
    assign release_fails_read = release_failed || release_timed_out || (release_code != 2'd0);
    assign release_frees      = (release_phase == 2'd2) && !release_data && !(release_timed_out && release_quarantine_left);

    // The link to the next piece comes from the table macro, so it is registered and sets the
    // next head a cycle after the release. That piece cannot be picked before the next search.
    always_ff @(posedge clk) begin
        if (!rst_n)
            link_valid <= 1'b0;
        else
            link_valid <= (release_phase == 2'd2) && (release_link != release_tag);
    end

    always_ff @(posedge clk) begin
        link_tag    <= release_link;
        link_failed <= release_fails_read;
    end

    always_comb begin
        if (release_timed_out) begin
            release_status = STATUS_CA;
        end else begin
            case (release_code)
                2'd0:    release_status = STATUS_SC;
                2'd1:    release_status = STATUS_UR;
                2'd2:    release_status = 3'b010;
                default: release_status = STATUS_CA;
            endcase
        end
    end

    // free list, two stages
    // The first stage keeps the two lowest free tags of every group of 16, leaving out a tag taken
    // in this cycle. The second picks the lowest group with a tag that is not being taken. A group
    // whose first tag is taken offers its second instead of dropping out, because takes come in
    // back-to-back cycles and that group may be the only one with free tags.
    assign free_masked = free & ~take_hit;

    always_ff @(posedge clk) begin
        for (int group = 0; group < 16; group++) begin
            logic [15:0] bits;
            logic [15:0] lowest;
            logic [15:0] second;
            logic        below;
            logic        below_two;
            bits      = free_masked[16*group +: 16];
            below     = 1'b0;
            below_two = 1'b0;
            for (int index = 0; index < 16; index++) begin
                lowest[index] = bits[index] && !below;
                second[index] = bits[index] && below && !below_two;
                below_two     = below_two || (bits[index] && below);
                below         = below || bits[index];
            end
            group_first[group]             <= first_set(bits);
            group_first_generation[group]  <= |(lowest & generation[16*group +: 16]);
            group_second[group]            <= first_set(bits & ~lowest);
            group_second_generation[group] <= |(second & generation[16*group +: 16]);
        end
    end

    // Both next candidates are picked from flops, one for a take that empties the candidate's
    // first place and one for any other cycle, so the take only chooses between them.
    always_comb begin
        for (int group = 0; group < 16; group++) begin
            first_is_candidate[group] = candidate_group[group]
                                        && group_first[group][4]
                                        && (group_first[group][3:0] == tag_alloc_tag[3:0]);
            keep_valid[group]      = group_first[group][4];
            keep_generation[group] = group_first_generation[group];
            if (candidate_group[group]) begin
                after_valid[group]      = group_second[group][4];
                after_pick[group]       = group_second[group][3:0];
                after_generation[group] = group_second_generation[group];
            end else begin
                after_valid[group]      = group_first[group][4];
                after_pick[group]       = group_first[group][3:0];
                after_generation[group] = group_first_generation[group];
            end
        end
    end

    assign take_first_candidate = tag_alloc_take && (|first_is_candidate);

    assign keep_group_pick    = first_set(keep_valid);
    assign keep_group_select  = lowest(keep_valid);
    assign after_group_pick   = first_set(after_valid);
    assign after_group_select = lowest(after_valid);

    always_comb begin
        keep_index              = 4'd0;
        after_index             = 4'd0;
        keep_picked_generation  = |(keep_group_select & keep_generation);
        after_picked_generation = |(after_group_select & after_generation);
        for (int group = 0; group < 16; group++) begin
            keep_index  = keep_index | ({4{keep_group_select[group]}} & group_first[group][3:0]);
            after_index = after_index | ({4{after_group_select[group]}} & after_pick[group]);
        end
    end

    // candidate_group is the decoded group of tag_alloc_tag, group 0 when no tag is free
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_alloc_tag   <= 8'd0;
            tag_alloc_gen   <= 1'b1;
            candidate_valid <= 1'b1;
            candidate_group <= 16'd1;
        end else if (take_first_candidate) begin
            tag_alloc_tag   <= {after_group_pick[3:0], after_index};
            tag_alloc_gen   <= !after_picked_generation;
            candidate_valid <= after_group_pick[4];
            candidate_group <= after_group_select | {15'd0, !after_group_pick[4]};
        end else begin
            tag_alloc_tag   <= {keep_group_pick[3:0], keep_index};
            tag_alloc_gen   <= !keep_picked_generation;
            candidate_valid <= keep_group_pick[4];
            candidate_group <= keep_group_select | {15'd0, !keep_group_pick[4]};
        end
    end

    // Release, slot reader and sweep name tags in different states, so their frees do not overlap.
    assign freed_count = 3'(release_frees) + 3'(slot_done_valid) + 3'(quarantine_over[0]) + 3'(quarantine_over[1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_exact     <= 9'd256;
            free_seen      <= 9'd256;
        end else begin
            free_exact     <= free_exact - 9'(tag_alloc_take) + 9'(freed_count);
            free_seen      <= free_exact - 9'(tag_alloc_take);
        end
    end

    assign tag_free_count = candidate_valid ? free_seen : 9'd0;

endmodule
