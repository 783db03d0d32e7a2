// Transaction layer of one engine: posted writes to the other engine, and the check of those
// that arrive from it
module tte_pair_host
    import tte_pair_pkg::*;
#(
    parameter int SIDE = 0
) (
    input  logic         core_clk,
    output logic         tlp_in_valid,
    input  logic         tlp_in_ready,
    output logic         tlp_in_sop,
    output logic         tlp_in_eop,
    output logic [127:0] tlp_in_hdr,
    output logic [127:0] tlp_in_data,
    input  logic         tlp_out_valid,
    output logic         tlp_out_ready,
    input  logic         tlp_out_sop,
    input  logic         tlp_out_eop,
    input  logic [127:0] tlp_out_hdr,
    input  logic [127:0] tlp_out_data,
    output logic         tlp_out_np_ok
);

    int ready_low_percent = 10;
    int write_number = 0;

    initial begin
        tlp_in_valid  = 1'b0;
        tlp_in_sop    = 1'b0;
        tlp_in_eop    = 1'b0;
        tlp_in_hdr    = '0;
        tlp_in_data   = '0;
        tlp_out_ready = 1'b1;
        tlp_out_np_ok = 1'b1;
    end

    // write generation
    // Every write stays inside one aligned 64-byte block on CPorts 0 to 3, which have posted credit
    // at reset, so the ingress never cuts it and the far end sees it whole.
    write_t to_send [$];

    function automatic int beat_count(write_t write);
        return (write.first_word + write.words - 1) / 4 - write.first_word / 4 + 1;
    endfunction

    function automatic void queue_write(bit may_be_lost);
        write_t      write;
        logic [31:0] address;
        logic [3:0]  first_be;
        logic [3:0]  last_be;
        logic [2:0]  traffic_class;
        logic [2:0]  attributes;
        logic [15:0] requester;
        logic [7:0]  tag;
        logic [3:0]  enables [4] = '{4'hF, 4'hE, 4'hC, 4'h8};
        logic [3:0]  last_enables [4] = '{4'hF, 4'h7, 4'h3, 4'h1};

        write.first_word = draw(16);
        write.words = 1 + draw(16 - write.first_word);
        address = {4'(draw(4)), 22'(draw(1 << 22)), 4'(write.first_word), 2'b00};
        first_be = enables[draw(4)];
        last_be = write.words == 1 ? 4'h0 : last_enables[draw(4)];
        traffic_class = 3'(draw(8));
        attributes = 3'(draw(8));
        requester = 16'(draw(1 << 16));
        tag = 8'(draw(256));

        write.header = '0;
        write.header[31:29] = 3'b010;
        write.header[22:20] = traffic_class;
        write.header[18] = attributes[2];
        write.header[13:12] = attributes[1:0];
        write.header[9:0] = 10'(write.words);
        write.header[63:48] = requester;
        write.header[47:40] = tag;
        write.header[39:36] = last_be;
        write.header[35:32] = first_be;
        write.header[95:64] = address;
        for (int k = 0; k < 16; k++)
            write.payload[32 * k +: 32] = 32'(draw64());
        write.number = write_number++;
        write.may_be_lost = may_be_lost;
        to_send.push_back(write);
    endfunction

    function automatic logic [127:0] beat(write_t write, int index);
        return write.payload[128 * (write.first_word / 4 + index) +: 128];
    endfunction

    function automatic int cport_of(logic [127:0] header);
        return int'(header[95:92]);
    endfunction

    // tlp_in, driven on the falling edge and sampled just after it
    write_t current;
    bit     sending = 0;
    int     beat_index = 0;
    bit     ready_seen = 0;

    always @(negedge core_clk) begin
        if (tlp_in_valid && ready_seen) begin
            if (beat_index == 0) begin
                current.accepted = $realtime;
                in_flight[SIDE][cport_of(current.header)].push_back(current);
                writes_sent[SIDE]++;
            end
            beat_index++;
            if (beat_index == beat_count(current))
                sending = 0;
        end
        if (!sending && to_send.size() != 0 && draw(4) == 0) begin
            current = to_send.pop_front();
            sending = 1;
            beat_index = 0;
        end
        tlp_in_valid = sending;
        tlp_in_sop   = sending && beat_index == 0;
        tlp_in_eop   = sending && beat_index == beat_count(current) - 1;
        tlp_in_hdr   = sending && beat_index == 0 ? current.header : '0;
        tlp_in_data  = sending ? beat(current, beat_index) : '0;
        tlp_out_ready = draw(100) >= ready_low_percent;
        #0.05;
        ready_seen = tlp_in_ready;
        if (tlp_out_valid && tlp_out_ready)
            take_beat();
    end

    // tlp_out
    logic [127:0] out_header;
    logic [511:0] out_payload;
    int           out_beats = 0;
    bit           out_open = 0;

    function automatic void take_beat();
        if (tlp_out_sop) begin
            if (out_open)
                fail($sformatf("engine %s: tlp_out sop inside a TLP", side_name(SIDE)));
            out_open = 1;
            out_header = tlp_out_hdr;
            out_payload = '0;
            out_beats = 0;
        end else if (!out_open) begin
            fail($sformatf("engine %s: tlp_out beat without sop", side_name(SIDE)));
            return;
        end
        if (out_beats < 4)
            out_payload[128 * (int'(out_header[69:68]) + out_beats) +: 128] = tlp_out_data;
        out_beats++;
        if (tlp_out_eop) begin
            out_open = 0;
            check_write();
        end
    endfunction

    // The far end's writes on each CPort must come out once each, whole and in order. A write
    // sent before both ends were seen up again may have been lost in the link reset.
    function automatic void check_write();
        int     cport = cport_of(out_header);
        int     peer = 1 - SIDE;
        int     found = -1;
        int     words = int'(out_header[9:0]);
        write_t expected;

        if (out_header[31:24] != 8'h40) begin
            fail($sformatf("engine %s: tlp_out carries %h, not a 3DW memory write", side_name(SIDE), out_header[31:0]));
            return;
        end
        foreach (in_flight[peer][cport][i])
            if (found < 0 && in_flight[peer][cport][i].header == out_header)
                found = i;
        if (found < 0) begin
            fail($sformatf("engine %s: write header %h on tlp_out is none that engine %s has sent and not yet delivered",
                           side_name(SIDE), out_header, side_name(peer)));
            return;
        end
        for (int i = 0; i < found; i++) begin
            expected = in_flight[peer][cport].pop_front();
            if (expected.may_be_lost)
                writes_lost[peer]++;
            else
                fail($sformatf("engine %s: write %0d of engine %s on CPort %0d missing, write %0d came out in its place",
                               side_name(SIDE), expected.number, side_name(peer), cport,
                               in_flight[peer][cport][found - 1 - i].number));
        end
        expected = in_flight[peer][cport].pop_front();
        if (out_beats != beat_count(expected))
            fail($sformatf("engine %s: write %0d of engine %s came out in %0d beats, expected %0d",
                           side_name(SIDE), expected.number, side_name(peer), out_beats, beat_count(expected)));
        for (int k = expected.first_word; k < expected.first_word + words; k++)
            if (out_payload[32 * k +: 32] != expected.payload[32 * k +: 32])
                fail($sformatf("engine %s: write %0d of engine %s word %0d is %h, sent %h", side_name(SIDE),
                               expected.number, side_name(peer), k, out_payload[32 * k +: 32], expected.payload[32 * k +: 32]));
        writes_received[SIDE]++;
    endfunction

endmodule
