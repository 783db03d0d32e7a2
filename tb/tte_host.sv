// PCIe transaction layer on the north streams of tte
module tte_host
    import tte_model::*;
(
    input  logic         core_clk,
    output logic         tlp_in_valid,
    input  logic         tlp_in_ready,
    output logic         tlp_in_sop,
    output logic         tlp_in_eop,
    output logic [127:0] tlp_in_hdr,
    output logic [127:0] tlp_in_data,
    input  logic         tlp_in_np_ok,
    input  logic         tlp_in_cpl_ok,
    input  logic         tlp_out_valid,
    output logic         tlp_out_ready,
    input  logic         tlp_out_sop,
    input  logic         tlp_out_eop,
    input  logic [127:0] tlp_out_hdr,
    input  logic [127:0] tlp_out_data,
    output logic         tlp_out_np_ok
);

    // knobs set by the tests
    int  in_gap_percent = 0;
    int  between_gap_percent = 0;
    int  ready_low_percent = 0;
    int  np_ok_low_percent = 0;
    bit  hold_ready_low = 0;
    bit  hold_np_ok_low = 0;
    int  answer_delay_min = 4;
    int  answer_delay_max = 20;
    bit  answer_unsupported = 0;
    bit  in_reset = 0;
    bit  armed = 0;

    typedef struct {
        tlp_c   tlp;
        longint ready_cycle;
    } queued_t;

    queued_t posted_q [$];
    queued_t request_q [$];
    queued_t completion_q [$];
    longint  issued = 0;
    longint  accepted = 0;

    // completion times on tlp_out, for the throughput figure
    realtime north_cpl_times [$];

    // host read tags
    bit      tag_busy [256] = '{default: 0};
    int      tag_next = 0;

    function automatic void send(tlp_c tlp);
        queued_t entry;
        entry.tlp = tlp;
        entry.ready_cycle = cycle;
        issued++;
        case (tlp.kind)
            MWR: posted_q.push_back(entry);
            MRD: request_q.push_back(entry);
            default: completion_q.push_back(entry);
        endcase
    endfunction

    // a request the transaction layer should not start, sent anyway
    function automatic void send_anyway(tlp_c tlp);
        queued_t entry;
        entry.tlp = tlp;
        entry.ready_cycle = cycle;
        issued++;
        posted_q.push_back(entry);
    endfunction

    function automatic int free_tag();
        for (int i = 0; i < 256; i++) begin
            int tag = (tag_next + i) % 256;
            if (!tag_busy[tag] && !sb.reads.exists(sb.read_key(16'h0100, 10'(tag)))) begin
                tag_next = (tag + 1) % 256;
                tag_busy[tag] = 1;
                return tag;
            end
        end
        return -1;
    endfunction

    function automatic void release_tags();
        for (int tag = 0; tag < 256; tag++)
            if (tag_busy[tag] && !sb.reads.exists(sb.read_key(16'h0100, 10'(tag))))
                tag_busy[tag] = 0;
    endfunction

    function automatic void set_enables(tlp_c tlp, logic [63:0] address, int bytes);
        int offset = int'(address[1:0]);
        tlp.address = {address[63:2], 2'b00};
        tlp.length = (offset + bytes + 3) / 4;
        tlp.first_be = 4'hF << offset;
        tlp.last_be = 4'hF >> ((4 - (offset + bytes) % 4) % 4);
        if (tlp.length == 1) begin
            tlp.first_be = tlp.first_be & tlp.last_be;
            tlp.last_be = 0;
        end
    endfunction

    function automatic tlp_c make_write(logic [63:0] address, int bytes);
        tlp_c tlp = new;
        tlp.kind = MWR;
        set_enables(tlp, address, bytes);
        tlp.four_dw = $urandom_range(7) == 0;
        if (address[63:32] != 0)
            tlp.four_dw = 1;
        tlp.requester = 16'h0100;
        tlp.tag = 10'($urandom_range(255));
        tlp.tc = 3'($urandom_range(7));
        tlp.attr = 3'($urandom_range(7));
        tlp.data = new[tlp.length * 4];
        foreach (tlp.data[b])
            tlp.data[b] = align_payload ? pattern(tlp.address + 64'(b), 0) : 8'($urandom_range(255));
        return tlp;
    endfunction

    // null when every host tag is in use
    function automatic tlp_c make_read(logic [63:0] address, int bytes);
        tlp_c tlp = new;
        int   tag = free_tag();
        if (tag < 0)
            return null;
        tlp.kind = MRD;
        set_enables(tlp, address, bytes);
        tlp.four_dw = $urandom_range(7) == 0;
        if (address[63:32] != 0)
            tlp.four_dw = 1;
        tlp.requester = 16'h0100;
        tlp.tag = 10'(tag);
        tlp.tc = 3'($urandom_range(7));
        tlp.attr = 3'($urandom_range(7));
        tlp.data = new[0];
        return tlp;
    endfunction

    // answer to a far-end read seen on tlp_out
    function automatic void answer(tlp_c request);
        tlp_c    tlp = new;
        queued_t entry;
        int      first = request.first_enabled();
        tlp.requester = request.requester;
        tlp.tag = request.tag;
        tlp.tc = request.tc;
        tlp.attr = request.attr;
        tlp.completer = 16'h0100;
        tlp.lower = 7'(request.address) + 7'(first);
        tlp.byte_count = request.request_bytes();
        if (answer_unsupported) begin
            tlp.kind = CPL;
            tlp.status = STATUS_UR;
            tlp.length = 0;
            tlp.data = new[0];
        end else begin
            tlp.kind = CPLD;
            tlp.status = STATUS_SC;
            tlp.length = request.length;
            tlp.data = new[tlp.length * 4];
            foreach (tlp.data[b])
                tlp.data[b] = sb.host_read_byte(request.address + 64'(b));
        end
        entry.tlp = tlp;
        entry.ready_cycle = cycle + answer_delay_min + $urandom_range(answer_delay_max - answer_delay_min);
        issued++;
        completion_q.push_back(entry);
    endfunction

    function automatic bit queues_empty();
        if (current != null)
            return 0;
        return posted_q.size() == 0 && request_q.size() == 0 && completion_q.size() == 0;
    endfunction

    // ------------------------------------------------------------------
    // tlp_in
    tlp_c    current;
    int      beat_index = 0;
    bit      presented = 0;
    bit      ready_seen = 0;
    bit      np_ok_seen = 0;
    bit      cpl_ok_seen = 0;

    // out side
    tlp_c    north_tlp;
    int      north_beat = 0;
    bit      out_ready_driven = 0;
    bit      out_np_ok_driven = 0;
    bit      out_valid_seen = 0;
    bit      out_sop_seen = 0;
    bit      out_eop_seen = 0;
    logic [127:0] out_hdr_seen = '0;
    logic [127:0] out_data_seen = '0;
    bit      out_pending = 0;
    bit      np_ok_edge = 0;
    bit      was_pending = 0;
    bit      np_ok_before = 1;
    int      between_draw = 0;
    bit      idle = 0;
    int      inside_draw = 0;
    int      ready_draw = 0;
    int      np_ok_draw = 0;

    function automatic int pick_next();
        int     pick = -1;
        int     coin;
        if (posted_q.size() != 0 && posted_q[0].ready_cycle <= cycle)
            return 0;
        if (request_q.size() != 0 && tlp_in_np_ok && tlp_in_ready && request_q[0].ready_cycle <= cycle)
            pick = 1;
        coin = $urandom_range(1);
        if (completion_q.size() != 0 && tlp_in_cpl_ok && tlp_in_ready && completion_q[0].ready_cycle <= cycle)
            if (pick < 0 || coin == 1)
                pick = 2;
        return pick;
    endfunction

    initial begin
        tlp_in_valid = 0;
        tlp_in_sop = 0;
        tlp_in_eop = 0;
        tlp_in_hdr = '0;
        tlp_in_data = '0;
        tlp_out_ready = 1;
        tlp_out_np_ok = 1;
    end

    function automatic void drive();
        // beat on tlp_in at the last edge
        if (presented && ready_seen) begin
            note($sformatf("tlp_in beat %0d of %s at cycle %0d%s", beat_index, current.describe(), cycle,
                           beat_index == current.stream_beats() - 1 ? " (eop)" : ""));
            if (beat_index == 0)
                sb.accept(current, np_ok_seen, cpl_ok_seen, cycle);
            beat_index++;
            presented = 0;
            if (beat_index == current.stream_beats()) begin
                current = null;
                accepted++;
            end
        end

        // beat on tlp_out at the last edge
        if (out_valid_seen && out_ready_driven)
            take_north();
        else if (out_valid_seen)
            out_pending = 1;

        if (in_reset) begin
            current = null;
            presented = 0;
        end

        // next beat on tlp_in
        between_draw = $urandom_range(99);
        inside_draw = $urandom_range(99);
        idle = current == null;
        if (!presented) begin
            if (idle && !in_reset && between_draw >= between_gap_percent) begin
                int which = 0;
                queued_t entry;
                which = pick_next();
                if (which >= 0) begin
                    case (which)
                        0: entry = posted_q.pop_front();
                        1: entry = request_q.pop_front();
                        default: entry = completion_q.pop_front();
                    endcase
                    current = entry.tlp;
                    beat_index = 0;
                end
            end
            idle = current == null;
            if (!idle && (beat_index == 0 || inside_draw >= in_gap_percent))
                presented = 1;
        end
        tlp_in_valid = presented;
        tlp_in_sop = 0;
        tlp_in_eop = 0;
        tlp_in_hdr = '0;
        tlp_in_data = '0;
        if (presented) begin
            tlp_in_sop = beat_index == 0;
            tlp_in_eop = beat_index == current.stream_beats() - 1;
            tlp_in_data = current.beat(beat_index);
            if (beat_index == 0)
                tlp_in_hdr = current.header();
        end

        // tlp_out handshake
        np_ok_edge = np_ok_before;
        np_ok_before = out_np_ok_driven;
        ready_draw = $urandom_range(99);
        np_ok_draw = $urandom_range(99);
        out_ready_driven = !hold_ready_low && ready_draw >= ready_low_percent;
        out_np_ok_driven = !hold_np_ok_low && np_ok_draw >= np_ok_low_percent;
        tlp_out_ready = out_ready_driven;
        tlp_out_np_ok = out_np_ok_driven;
    endfunction

    function automatic void sample();
        ready_seen = tlp_in_ready;
        np_ok_seen = tlp_in_np_ok;
        cpl_ok_seen = tlp_in_cpl_ok;
        was_pending = out_pending;
        check_north_hold();
        out_valid_seen = tlp_out_valid && armed;
        out_sop_seen = tlp_out_sop;
        out_eop_seen = tlp_out_eop;
        out_hdr_seen = tlp_out_hdr;
        out_data_seen = tlp_out_data;
        if (armed && tlp_out_valid && tlp_out_sop && !was_pending) begin
            tlp_c probe;
            probe = new;
            probe.from_header(tlp_out_hdr);
            if (probe.kind == MRD && !np_ok_edge)
                fail($sformatf("read north offered although tlp_out_np_ok was 0 on the edge before: %s", probe.describe()));
        end
    endfunction

    // outputs are sampled after the inputs settle
    initial
        forever begin
            @(negedge core_clk);
            drive();
            #0.05;
            sample();
        end

    function automatic void check_north_hold();
        if (!out_pending)
            return;
        out_pending = 0;
        if (!tlp_out_valid)
            fail("tlp_out_valid fell before its beat transferred");
        else if (tlp_out_sop != out_sop_seen || tlp_out_eop != out_eop_seen || tlp_out_data != out_data_seen
                 || (out_sop_seen && tlp_out_hdr != out_hdr_seen))
            fail("tlp_out beat changed before it transferred");
    endfunction

    function automatic void take_north();
        out_pending = 0;
        if (out_sop_seen) begin
            if (north_tlp != null)
                fail("tlp_out sop inside a TLP");
            north_tlp = new;
            north_tlp.from_header(out_hdr_seen);
            north_beat = 0;
            if (north_tlp.kind == MWR || north_tlp.kind == CPLD)
                north_tlp.data = new[north_tlp.length * 4];
        end else if (north_tlp == null) begin
            fail("tlp_out beat without sop");
            return;
        end
        if (north_tlp.has_data())
            north_tlp.take_beat(north_beat, out_data_seen);
        north_beat++;
        if (north_beat == north_tlp.stream_beats() && !out_eop_seen)
            fail($sformatf("tlp_out %s without eop on its beat %0d", north_tlp.describe(), north_beat));
        if (out_eop_seen) begin
            if (north_beat != north_tlp.stream_beats())
                fail($sformatf("tlp_out %s ended after %0d beats, expected %0d", north_tlp.describe(), north_beat, north_tlp.stream_beats()));
            if (north_tlp.kind == CPLD)
                north_cpl_times.push_back($realtime);
            sb.north(north_tlp, 1, 0, cycle);
            if (north_tlp.kind == MRD)
                answer(north_tlp);
            release_tags();
            north_tlp = null;
        end
    endfunction

    // core reset: the transaction layer drops what it had started
    function automatic void core_reset();
        current = null;
        presented = 0;
        north_tlp = null;
        out_pending = 0;
        out_valid_seen = 0;
        completion_q.delete();
        request_q.delete();
        for (int tag = 0; tag < 256; tag++)
            tag_busy[tag] = 0;
    endfunction

endmodule
