// Transaction-level model of tte and its far-end peer
package tte_model;

    localparam logic [31:0] ALIGN_WORD = 32'hBC5AC35A;

    typedef enum int {MWR, MRD, CPL, CPLD, OTHER} kind_e;

    localparam int PDU_POSTED      = 1;
    localparam int PDU_NONPOSTED   = 2;
    localparam int PDU_COMPLETION  = 3;
    localparam int PDU_CREDIT      = 4;
    localparam int PDU_LINK_RESET  = 5;
    localparam int PDU_CREDIT_INIT = 6;

    // link-reset session number, header bits 38:23
    typedef bit [15:0] session_t;

    localparam int STATUS_SC = 0;
    localparam int STATUS_UR = 1;
    localparam int STATUS_CRS = 2;
    localparam int STATUS_CA = 4;

    // counters, in register order from DROPPED_CPL
    localparam int CNT_DROPPED_CPL = 0;
    localparam int CNT_LOST_PDU    = 1;
    localparam int CNT_TIMEOUTS    = 2;
    localparam int CNT_UNSUPPORTED = 3;
    localparam int CNT_UNMATCHED   = 4;
    localparam int CNT_LINK_RESETS = 5;

    // run state common to the bench modules
    int     errors = 0;
    int     fail_limit = 12;
    longint cycle = 0;
    longint rx_cycle = 0;
    bit     align_payload = 0;
    bit     verbose = 0;

    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
        if (errors >= fail_limit) begin
            $display("BENCH FAIL stopping after %0d failures", errors);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        if (verbose)
            $display("%0.3f ns: %s", $realtime, text);
    endfunction

    // memory contents before any write
    function automatic byte unsigned pattern(longint unsigned address, int salt);
        logic [31:0] mixed = '0;
        if (align_payload)
            return ALIGN_WORD[8 * (address % 4) +: 8];
        mixed = 32'(address) * 32'h9E3779B1 + 32'(address >> 32) * 32'h85EBCA77 + 32'(salt) * 32'hC2B2AE3D;
        return mixed[27:20];
    endfunction

    function automatic int count_bits4(logic [3:0] value);
        return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
    endfunction

    // TLP or piece
    class tlp_c;
        kind_e            kind;
        bit               four_dw = 0;
        logic [63:0]      address = '0;
        int               length = 0;
        logic [3:0]       first_be = '0;
        logic [3:0]       last_be = '0;
        logic [15:0]      requester = '0;
        logic [9:0]       tag = '0;
        logic [2:0]       tc = '0;
        logic [2:0]       attr = '0;
        logic [15:0]      completer = '0;
        logic [2:0]       status = '0;
        bit               bcm = 0;
        int               byte_count = 0;
        logic [6:0]       lower = '0;
        logic [7:0]       fmt_type = '0;
        byte unsigned     data[];

        function automatic tlp_c copy();
            tlp_c other = new;
            other.kind       = kind;
            other.four_dw    = four_dw;
            other.address    = address;
            other.length     = length;
            other.first_be   = first_be;
            other.last_be    = last_be;
            other.requester  = requester;
            other.tag        = tag;
            other.tc         = tc;
            other.attr       = attr;
            other.completer  = completer;
            other.status     = status;
            other.bcm        = bcm;
            other.byte_count = byte_count;
            other.lower      = lower;
            other.fmt_type   = fmt_type;
            other.data       = data;
            return other;
        endfunction

        function automatic bit has_data();
            return kind == MWR || kind == CPLD;
        endfunction

        // byte offset of the first payload doubleword inside its 16-byte block
        function automatic int start_offset();
            if (kind == CPL || kind == CPLD)
                return int'(lower[3:2]) * 4;
            return int'(address[3:2]) * 4;
        endfunction

        function automatic int data_beats();
            if (!has_data())
                return 0;
            return (start_offset() + length * 4 + 15) / 16;
        endfunction

        function automatic int stream_beats();
            return data_beats() == 0 ? 1 : data_beats();
        endfunction

        function automatic logic [3:0] dw_enable(int index);
            if (index == 0)
                return first_be;
            if (index == length - 1)
                return last_be;
            return 4'hF;
        endfunction

        // payload byte b is meaningful
        function automatic bit byte_enabled(int b);
            logic [3:0] enables = '0;
            if (kind == CPLD)
                return b >= int'(lower[1:0]) && b < int'(lower[1:0]) + byte_count;
            enables = dw_enable(b / 4);
            return enables[b % 4];
        endfunction

        function automatic int first_enabled();
            for (int b = 0; b < length * 4; b++)
                if (byte_enabled(b))
                    return b;
            return 0;
        endfunction

        function automatic int last_enabled();
            for (int b = length * 4 - 1; b >= 0; b--)
                if (byte_enabled(b))
                    return b;
            return 0;
        endfunction

        // PCIe byte count of a request
        function automatic int request_bytes();
            if (length == 1 && first_be == 0)
                return 1;
            return last_enabled() - first_enabled() + 1;
        endfunction

        function automatic logic [127:0] beat(int k);
            logic [127:0] value = '0;
            for (int b = 0; b < data.size(); b++) begin
                int position = start_offset() + b;
                if (position / 16 == k)
                    value[8 * (position % 16) +: 8] = data[b];
            end
            return value;
        endfunction

        function automatic void take_beat(int k, logic [127:0] value);
            if (data.size() != length * 4)
                data = new[length * 4];
            for (int b = 0; b < length * 4; b++) begin
                int position = start_offset() + b;
                if (position / 16 == k)
                    data[b] = value[8 * (position % 16) +: 8];
            end
        endfunction

        function automatic logic [127:0] header();
            logic [127:0] h = '0;
            logic [2:0]   fmt = '0;
            logic [4:0]   typ = '0;
            case (kind)
                MWR:  begin fmt = four_dw ? 3'b011 : 3'b010; typ = 5'b00000; end
                MRD:  begin fmt = four_dw ? 3'b001 : 3'b000; typ = 5'b00000; end
                CPLD: begin fmt = 3'b010; typ = 5'b01010; end
                CPL:  begin fmt = 3'b000; typ = 5'b01010; end
                default: begin fmt = fmt_type[7:5]; typ = fmt_type[4:0]; end
            endcase
            h[31:29] = fmt;
            h[28:24] = typ;
            h[23]    = tag[9];
            h[22:20] = tc;
            h[19]    = tag[8];
            h[18]    = attr[2];
            h[13:12] = attr[1:0];
            h[9:0]   = 10'(length);
            if (kind == CPL || kind == CPLD) begin
                h[63:48] = completer;
                h[47:45] = status;
                h[44]    = bcm;
                h[43:32] = 12'(byte_count);
                h[95:80] = requester;
                h[79:72] = tag[7:0];
                h[70:64] = lower;
            end else begin
                h[63:48] = requester;
                h[47:40] = tag[7:0];
                h[39:36] = last_be;
                h[35:32] = first_be;
                if (four_dw) begin
                    h[95:64]  = address[63:32];
                    h[127:96] = {address[31:2], 2'b00};
                end else begin
                    h[95:64] = {address[31:2], 2'b00};
                end
            end
            return h;
        endfunction

        function automatic void from_header(logic [127:0] h);
            logic [2:0] fmt = h[31:29];
            logic [4:0] typ = h[28:24];
            fmt_type  = {fmt, typ};
            tag       = {h[23], h[19], 8'h00};
            tc        = h[22:20];
            attr      = {h[18], h[13:12]};
            length    = h[9:0] == 0 ? 1024 : int'(h[9:0]);
            four_dw   = fmt[0];
            if (typ == 5'b00000 && (fmt == 3'b010 || fmt == 3'b011))
                kind = MWR;
            else if (typ == 5'b00000 && (fmt == 3'b000 || fmt == 3'b001))
                kind = MRD;
            else if (typ == 5'b01010 && fmt == 3'b010)
                kind = CPLD;
            else if (typ == 5'b01010 && fmt == 3'b000)
                kind = CPL;
            else
                kind = OTHER;
            if (kind == CPL || kind == CPLD) begin
                completer  = h[63:48];
                status     = h[47:45];
                bcm        = h[44];
                byte_count = h[43:32] == 0 ? 4096 : int'(h[43:32]);
                requester  = h[95:80];
                tag[7:0]   = h[79:72];
                lower      = h[70:64];
                if (kind == CPL)
                    length = 0;
            end else begin
                requester = h[63:48];
                tag[7:0]  = h[47:40];
                last_be   = h[39:36];
                first_be  = h[35:32];
                if (four_dw)
                    address = {h[95:64], h[127:98], 2'b00};
                else
                    address = {32'h0, h[95:66], 2'b00};
            end
        endfunction

        function automatic string describe();
            case (kind)
                MWR: return $sformatf("MWr addr %h len %0d be %h/%h rid %h tag %h", address, length, first_be, last_be, requester, tag);
                MRD: return $sformatf("MRd addr %h len %0d be %h/%h rid %h tag %h", address, length, first_be, last_be, requester, tag);
                CPL, CPLD: return $sformatf("%s rid %h tag %h status %0d bc %0d la %h len %0d cid %h",
                                            kind == CPL ? "Cpl" : "CplD", requester, tag, status, byte_count, lower, length, completer);
                default: return $sformatf("other %h", fmt_type);
            endcase
        endfunction
    endclass

    // Compare what was seen with what was expected: header fields and every meaningful byte
    function automatic string compare_tlp(tlp_c expected, tlp_c seen, bit check_data);
        if (seen.kind != expected.kind)
            return "kind";
        if (seen.tc != expected.tc || seen.attr != expected.attr)
            return "tc or attr";
        if (seen.requester != expected.requester)
            return "requester";
        if (seen.tag != expected.tag)
            return "tag";
        if (seen.length != expected.length)
            return "length";
        if (expected.kind == MWR || expected.kind == MRD) begin
            if (seen.address != expected.address)
                return "address";
            if (seen.first_be != expected.first_be || seen.last_be != expected.last_be)
                return "byte enables";
        end else begin
            if (seen.completer != expected.completer)
                return "completer";
            if (seen.status != expected.status || seen.bcm != expected.bcm)
                return "status";
            if (seen.byte_count != expected.byte_count)
                return "byte count";
            if (seen.lower != expected.lower)
                return "lower address";
        end
        if (check_data && expected.has_data()) begin
            if (seen.data.size() != expected.length * 4)
                return "data size";
            for (int b = 0; b < expected.length * 4; b++)
                if (expected.byte_enabled(b) && seen.data[b] != expected.data[b])
                    return $sformatf("data byte %0d: %h, expected %h", b, seen.data[b], expected.data[b]);
        end
        return "";
    endfunction

    // T-PDU
    class pdu_c;
        int          typ = 0;
        int          cport = 0;
        int          beats = 0;
        bit          credit_valid = 0;
        bit          credit_class = 0;
        int          credit_cport = 0;
        int          credit_total = 0;
        bit          generation = 0;
        bit          answer = 0;
        session_t    session = 0;
        int          start_number = -1;
        tlp_c        body;
        logic [127:0] raw = '0;
        logic [127:0] data_beats[$];
        longint      header_cycle = 0;
        longint      order = 0;

        function automatic logic [127:0] header();
            logic [127:0] h = '0;
            h[2:0]   = 3'(typ);
            h[6:3]   = 4'(cport);
            h[9:7]   = 3'(beats);
            h[10]    = credit_valid;
            h[11]    = credit_class;
            h[15:12] = 4'(credit_cport);
            h[21:16] = 6'(credit_total);
            if (typ == PDU_LINK_RESET) begin
                h[22]    = answer;
                h[38:23] = session;
            end
            if (typ == PDU_POSTED || typ == PDU_NONPOSTED) begin
                h[83:22]   = body.address[63:2];
                h[88:84]   = 5'(body.length);
                h[92:89]   = body.first_be;
                h[96:93]   = body.last_be;
                h[112:97]  = body.requester;
                h[115:113] = body.tc;
                h[118:116] = body.attr;
                h[126:119] = body.tag[7:0];
                h[127]     = typ == PDU_NONPOSTED ? generation : 1'b0;
            end else if (typ == PDU_COMPLETION) begin
                h[37:22] = body.completer;
                h[40:38] = body.status;
                h[41]    = body.bcm;
                h[53:42] = 12'(body.byte_count);
                h[69:54] = body.requester;
                h[79:70] = body.tag;
                h[86:80] = body.lower;
                h[91:87] = 5'(body.length);
                h[94:92] = body.tc;
                h[97:95] = body.attr;
            end
            return h;
        endfunction

        function automatic void from_header(logic [127:0] h);
            raw          = h;
            typ          = int'(h[2:0]);
            cport        = int'(h[6:3]);
            beats        = int'(h[9:7]);
            credit_valid = h[10];
            credit_class = h[11];
            credit_cport = int'(h[15:12]);
            credit_total = int'(h[21:16]);
            answer       = typ == PDU_LINK_RESET && h[22];
            session      = typ == PDU_LINK_RESET ? h[38:23] : '0;
            body = new;
            if (typ == PDU_POSTED || typ == PDU_NONPOSTED) begin
                body.kind      = typ == PDU_POSTED ? MWR : MRD;
                body.address   = {h[83:22], 2'b00};
                body.length    = int'(h[88:84]);
                body.first_be  = h[92:89];
                body.last_be   = h[96:93];
                body.requester = h[112:97];
                body.tc        = h[115:113];
                body.attr      = h[118:116];
                body.tag       = {2'b00, h[126:119]};
                generation     = h[127];
            end else if (typ == PDU_COMPLETION) begin
                body.completer  = h[37:22];
                body.status     = h[40:38];
                body.bcm        = h[41];
                body.byte_count = h[53:42] == 0 ? 4096 : int'(h[53:42]);
                body.requester  = h[69:54];
                body.tag        = h[79:70];
                body.lower      = h[86:80];
                body.length     = int'(h[91:87]);
                body.tc         = h[94:92];
                body.attr       = h[97:95];
                body.kind       = body.length == 0 ? CPL : CPLD;
            end
        endfunction

        // beats the header says follow, from the body
        function automatic int body_beats();
            case (typ)
                PDU_POSTED, PDU_COMPLETION: return body.data_beats();
                PDU_CREDIT_INIT: return 2;
                default: return 0;
            endcase
        endfunction

        function automatic void take_data();
            for (int k = 0; k < data_beats.size(); k++)
                if (typ == PDU_POSTED || typ == PDU_COMPLETION)
                    body.take_beat(k, data_beats[k]);
        endfunction

        function automatic void build_data();
            data_beats.delete();
            for (int k = 0; k < body_beats(); k++)
                data_beats.push_back(body.beat(k));
        endfunction

        function automatic string describe();
            case (typ)
                PDU_POSTED:      return $sformatf("posted cport %0d %s", cport, body.describe());
                PDU_NONPOSTED:   return $sformatf("non-posted cport %0d gen %0d %s", cport, generation, body.describe());
                PDU_COMPLETION:  return $sformatf("completion cport %0d %s", cport, body.describe());
                PDU_CREDIT:      return $sformatf("credit %0d/%0d=%0d", credit_class, credit_cport, credit_total);
                PDU_LINK_RESET:  return $sformatf("link reset %s, session %0d", answer ? "answer" : "start", session);
                PDU_CREDIT_INIT: return "credit init";
                default:         return $sformatf("type %0d", typ);
            endcase
        endfunction
    endclass

    // Cut a write or read into pieces inside aligned 64-byte blocks
    function automatic void cut(tlp_c original, ref tlp_c pieces[$]);
        longint unsigned start = original.address;
        longint unsigned stop  = original.address + 64'(original.length * 4);
        longint unsigned here  = start;
        int dw_index = 0;
        pieces.delete();
        while (here < stop) begin
            longint unsigned block_end = (here | 64'h3F) + 1;
            longint unsigned piece_end = block_end < stop ? block_end : stop;
            int words = int'((piece_end - here) / 4);
            tlp_c piece = original.copy();
            piece.address  = here;
            piece.length   = words;
            piece.first_be = original.dw_enable(dw_index);
            piece.last_be  = words > 1 ? original.dw_enable(dw_index + words - 1) : 4'h0;
            if (original.length == 1)
                piece.first_be = original.first_be;
            if (original.kind == MWR) begin
                piece.data = new[words * 4];
                for (int b = 0; b < words * 4; b++)
                    piece.data[b] = original.data[dw_index * 4 + b];
            end else begin
                piece.data = new[0];
            end
            pieces.push_back(piece);
            dw_index += words;
            here = piece_end;
        end
    endfunction

    // configuration registers
    class regs_c;
        logic [15:0] timeout = '0;
        logic [15:0] credit_idle = '0;
        logic [15:0] completer_id = '0;
        logic [15:0] control = '0;
        logic [15:0] addr_base [16] = '{default: 0};
        logic [15:0] addr_mask [16] = '{default: 0};
        logic [15:0] rid_base [16] = '{default: 0};
        logic [15:0] rid_mask [16] = '{default: 0};
        logic [15:0] credit_grant [16] = '{default: 0};

        function new();
            reset();
        endfunction

        function automatic void reset();
            timeout      = 200;
            credit_idle  = 64;
            completer_id = 0;
            control      = 0;
            for (int n = 0; n < 16; n++) begin
                addr_base[n]    = 16'(n << 12);
                addr_mask[n]    = 16'hF000;
                rid_base[n]     = 16'(n);
                rid_mask[n]     = 16'h000F;
                credit_grant[n] = n < 4 ? 16'h0201 : 16'h0000;
            end
        endfunction

        function automatic void write(int address, logic [15:0] value);
            case (address)
                8'h01: control      = value & 16'h0002;
                8'h03: timeout      = value;
                8'h04: credit_idle  = value;
                8'h05: completer_id = value;
                default: begin
                    if (address >= 8'h20 && address < 8'h30) addr_base[address - 8'h20] = value;
                    if (address >= 8'h30 && address < 8'h40) addr_mask[address - 8'h30] = value;
                    if (address >= 8'h40 && address < 8'h50) rid_base[address - 8'h40] = value;
                    if (address >= 8'h50 && address < 8'h60) rid_mask[address - 8'h50] = value;
                    if (address >= 8'h60 && address < 8'h70) credit_grant[address - 8'h60] = value;
                end
            endcase
        endfunction

        // value a read returns, or -1 where the model does not know it
        function automatic int read(int address);
            case (address)
                8'h00: return 16'h7E01;
                8'h01: return int'(control);
                8'h03: return int'(timeout);
                8'h04: return int'(credit_idle);
                8'h05: return int'(completer_id);
                8'h02, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D: return -1;
                default: begin
                    if (address >= 8'h20 && address < 8'h30) return int'(addr_base[address - 8'h20]);
                    if (address >= 8'h30 && address < 8'h40) return int'(addr_mask[address - 8'h30]);
                    if (address >= 8'h40 && address < 8'h50) return int'(rid_base[address - 8'h40]);
                    if (address >= 8'h50 && address < 8'h60) return int'(rid_mask[address - 8'h50]);
                    if (address >= 8'h60 && address < 8'h70) return int'(credit_grant[address - 8'h60]);
                    return 0;
                end
            endcase
        endfunction

        function automatic int timeout_cycles();
            return (timeout == 0 ? 1 : int'(timeout)) * 256;
        endfunction

        function automatic int map_address(logic [63:0] address, output bit matched);
            matched = 1;
            for (int n = 0; n < 16; n++)
                if (((address[31:16] ^ addr_base[n]) & addr_mask[n]) == 0)
                    return n;
            matched = 0;
            return 0;
        endfunction

        function automatic int map_requester(logic [15:0] requester, output bit matched);
            matched = 1;
            for (int n = 0; n < 16; n++)
                if (((requester ^ rid_base[n]) & rid_mask[n]) == 0)
                    return n;
            matched = 0;
            return 0;
        endfunction
    endclass

    typedef class read_c;

    // A piece sent by the engine, from acceptance on tlp_in to the far end and, for reads, back north
    class piece_c;
        int      seq = 0;
        int      cport = 0;
        kind_e   kind;
        tlp_c    body;
        read_c   parent;
        int      index = 0;
        longint  accept_cycle = 0;
        // read pieces
        int      engine_tag = -1;
        bit      generation = 0;
        longint  sent_cycle = -1;
        int      sent_timeout = 0;
        int      timeout_least = 0;
        int      timeout_most = 0;
        bit      timed_out = 0;
        int      late_share = 0;
        int      answer_status = -1;
        bit      answered = 0;
        byte unsigned answer_data[];
        longint  answer_order = -1;
        bit      may_fail = 0;
        bit      never_answer = 0;
        int      remaining_bytes = 0;
        logic [6:0] lower = '0;
    endclass

    class read_c;
        tlp_c    original;
        piece_c  pieces[$];
        int      next_north = 0;
        bit      done = 0;
        longint  accept_cycle = 0;
    endclass

    // A request sent by the far end, checked when it leaves on tlp_out
    class far_request_c;
        bit      posted = 0;
        int      cport = 0;
        tlp_c    body;
        longint  order = 0;
        bit      sent = 0;
        bit      delivered = 0;
        bit      may_lose = 0;
        int      far_tag = -1;
        bit      generation = 0;
        longint  sent_cycle = 0;
    endclass

    // Answer rules of the far end for the engine's read pieces
    typedef enum int {ANSWER_NORMAL, ANSWER_NEVER, ANSWER_STATUS, ANSWER_TWICE, ANSWER_HOLD, ANSWER_LATE} answer_e;

    class answer_c;
        piece_c  piece;
        pdu_c    pdu;
        longint  ready_cycle = 0;
        longint  sent_cycle = -1;
        bit      stale = 0;
    endclass

    class scoreboard_c;
        regs_c regs = new;

        // transmit expectations
        int           next_seq = 0;
        piece_c       posted_q [16][$];
        piece_c       nonposted_q [16][$];
        piece_c       completion_q [16][$];
        bit           unsent_posted [int];
        read_c        reads [int];
        piece_c       by_engine_tag [int];
        piece_c       by_tag_generation [int];
        int           accepted_pieces = 0;
        int           delivered_posted = 0;
        int           delivered_nonposted = 0;
        int           delivered_completions = 0;

        // far-end memory, written by engine writes and read by its reads
        byte unsigned far_memory [longint unsigned];
        // host memory, written by far-end writes and read by far-end reads
        byte unsigned host_memory [longint unsigned];

        // far-end grants to the engine
        int  far_grant [2][16] = '{default: '{default: 0}};
        int  far_total [2][16] = '{default: '{default: 0}};
        int  far_sent_total [2][16] = '{default: '{default: 0}};
        int  far_received [2][16] = '{default: '{default: 0}};
        int  far_held [2][16] = '{default: '{default: 0}};
        bit  far_hold [2][16] = '{default: '{default: 0}};
        int  far_round = 0;
        int  far_last_changed = 31;
        longint far_last_credit_cycle = 0;

        // engine grants to the far end
        int  engine_total [2][16] = '{default: '{default: 0}};
        int  engine_base [2][16] = '{default: '{default: 0}};
        int  far_sent_count [2][16] = '{default: '{default: 0}};
        int  freed_since [2][16] = '{default: '{default: 0}};
        bit  engine_init_seen = 0;
        int  credit_checks = 0;

        // engine totals changed and not yet carried, by the cycle of each change
        longint credit_changes [2][16][$];
        int     credit_carried [2][16] = '{default: '{default: 0}};
        int     credit_wait [2][16] = '{default: '{default: 0}};
        int     credit_bound = 35;
        int     credit_wait_max = 0;

        // link state seen from the far end
        bit  far_in_link_reset = 0;
        bit  far_need_align = 0;
        bit  far_need_link_reset = 0;
        bit  far_need_init = 0;
        bit  far_init_sent = 0;
        bit  far_link_reset_sent = 0;
        bit  engine_up = 0;
        bit  engine_link_reset_seen = 0;
        session_t far_session = 0;
        bit  far_answer = 0;
        session_t far_answer_session = 0;
        int  far_answer_start = -1;
        bit  far_may_take = 0;
        bit  far_hold_init = 0;
        session_t engine_session = 0;
        bit  engine_session_cleared = 1;
        bit  engine_session_either = 0;
        int  session_clears = 0;
        bit  session_failed = 0;

        // Alignment beats launched on the first edge of a core reset, each of which may lead a start
        // that took its number and was cut, and core resets that may have cut a start before its
        // beat. Each lets the engine's next start skip one number. session_fault shifts the
        // sessions that the check reads, for its fault test.
        int       cuts_open = 0;
        int       cut_starts = 0;
        int       hidden_cuts = 0;
        int       skipped_sessions = 0;
        int       starts_checked = 0;
        session_t session_fault = 0;

        // restarts of the engine's own whose start has not reached the pins
        typedef struct {
            string  cause;
            longint trigger;
            longint earliest;
        } restart_t;

        restart_t restarts_due [$];

        function automatic void own_restart(string cause, int lead);
            restart_t restart;
            restart.cause = cause;
            restart.trigger = cycle;
            restart.earliest = cycle + lead;
            restarts_due.push_back(restart);
        endfunction

        // A start that left on core cycle leave settles every restart whose start could have left by then.
        function automatic void own_start_left(longint leave);
            restart_t waiting [$];
            foreach (restarts_due[i])
                if (restarts_due[i].earliest > leave)
                    waiting.push_back(restarts_due[i]);
            restarts_due = waiting;
        endfunction

        // the first restart whose start could leave on core cycle launch, or -1
        function automatic int own_start_due(longint launch);
            foreach (restarts_due[i])
                if (restarts_due[i].earliest <= launch)
                    return i;
            return -1;
        endfunction

        bit  engine_init_due = 0;
        int  link_resets_seen = 0;
        int  inits_seen = 0;
        int  far_inits_sent = 0;
        int  far_link_resets_sent = 0;
        bit  far_drop_start = 0;

        // far-end requests and its own tags
        far_request_c far_posted_q [16][$];
        far_request_c far_read_q [16][$];
        far_request_c far_outstanding [int];
        far_request_c far_send_q [$];
        int           far_tag_next = 0;
        bit           far_generation [256] = '{default: 0};
        int           far_requests_sent = 0;
        int           far_requests_lost = 0;

        // far-end answers to engine reads
        answer_c      answers [$];
        answer_e      answer_rule [longint unsigned];
        int           answer_rule_status [longint unsigned];
        int           answer_delay_min = 2;
        int           answer_delay_max = 12;
        bit           answer_hold_all = 0;

        // late answers to timed-out reads, and answers that may meet their read's timeout
        piece_c       late_pieces [$];
        answer_c      stale_sent [int];
        int           late_answers_sent = 0;
        int           late_answers_skipped = 0;
        bit           early_timeouts = 0;
        int           early_answers = 0;

        // TIMEOUT in core cycles of a ring write in flight, 0 when there is none
        int           timeout_pending = 0;

        // expected counter values and whether they are exact
        int           expect_count [6] = '{default: 0};
        bit           count_exact [6] = '{default: 0};

        // latency probe
        piece_c       latency_piece;
        longint       latency_start = 0;
        int           latency_checks = 0;
        int           latency_max = 0;

        int           completer_maybe = -1;
        bit           loss_window = 0;
        bit           timeout_bounds = 0;
        int           north_completions = 0;
        int           north_requests = 0;
        int           north_reads [16] = '{default: 0};
        int           far_write_latency = 0;

        function new();
            for (int c = 0; c < 6; c++)
                count_exact[c] = 1;
            for (int t = 0; t < 256; t++)
                far_generation[t] = 1;
        endfunction

        // ---------------------------------------------------------------
        // ingress acceptance
        function automatic void accept(tlp_c tlp, bit np_ok, bit cpl_ok, longint when);
            tlp_c   pieces[$];
            bit     matched = 0;
            int     cport = 0;
            read_c  read;
            bit     supported = 0;

            supported = 1;
            case (tlp.kind)
                MWR: supported = tlp.length <= 64;
                MRD: supported = tlp.length <= 128 && np_ok;
                CPLD: supported = tlp.length <= 16 && cpl_ok;
                CPL: supported = cpl_ok;
                default: supported = 0;
            endcase
            if (!supported) begin
                expect_count[CNT_UNSUPPORTED]++;
                note($sformatf("host TLP dropped as unsupported: %s", tlp.describe()));
                return;
            end

            if (tlp.kind == CPL || tlp.kind == CPLD)
                cport = regs.map_requester(tlp.requester, matched);
            else
                cport = regs.map_address(tlp.address, matched);
            if (!matched)
                expect_count[CNT_UNMATCHED]++;

            if (tlp.kind == CPL || tlp.kind == CPLD) begin
                piece_c piece = new;
                piece.seq = next_seq++;
                piece.cport = cport;
                piece.kind = tlp.kind;
                piece.body = tlp;
                piece.accept_cycle = when;
                completion_q[cport].push_back(piece);
                accepted_pieces++;
                return;
            end

            cut(tlp, pieces);
            if (tlp.kind == MRD) begin
                read = new;
                read.original = tlp;
                read.accept_cycle = when;
                if (reads.exists(read_key(tlp.requester, tlp.tag)))
                    fail($sformatf("bench reused an outstanding host tag %h", tlp.tag));
                reads[read_key(tlp.requester, tlp.tag)] = read;
            end
            for (int k = 0; k < pieces.size(); k++) begin
                piece_c piece = new;
                piece.seq = next_seq++;
                piece.cport = cport;
                piece.kind = tlp.kind;
                piece.body = pieces[k];
                piece.index = k;
                piece.accept_cycle = when;
                accepted_pieces++;
                if (tlp.kind == MWR) begin
                    posted_q[cport].push_back(piece);
                    unsent_posted[piece.seq] = 1;
                    if (k == 0)
                        latency_arm(piece, when);
                end else begin
                    int first = piece.body.first_enabled();
                    int original_last = int'(tlp.address) + tlp.last_enabled();
                    int piece_first = int'(piece.body.address) + first;
                    piece.parent = read;
                    piece.lower = 7'(piece_first);
                    piece.remaining_bytes = original_last - piece_first + 1;
                    if (tlp.length == 1 && tlp.first_be == 0)
                        piece.remaining_bytes = 1;
                    read.pieces.push_back(piece);
                    nonposted_q[cport].push_back(piece);
                end
            end
        endfunction

        function automatic int read_key(logic [15:0] requester, logic [9:0] tag);
            return int'({requester, tag});
        endfunction

        // ---------------------------------------------------------------
        // posted latency probe
        bit     tx_busy = 0;
        longint tx_align_age = 0;

        function automatic bit queues_empty();
            for (int c = 0; c < 16; c++)
                if (posted_q[c].size() != 0 || nonposted_q[c].size() != 0 || completion_q[c].size() != 0)
                    return 0;
            return 1;
        endfunction

        function automatic void latency_arm(piece_c piece, longint when);
            if (!engine_up || far_in_link_reset || tx_busy || tx_align_age > 1000)
                return;
            if (posted_q[piece.cport].size() != 1)
                return;
            for (int c = 0; c < 16; c++) begin
                if (nonposted_q[c].size() != 0 || completion_q[c].size() != 0)
                    return;
                if (c != piece.cport && posted_q[c].size() != 0)
                    return;
            end
            if (latency_piece != null)
                return;
            if (far_sent_total[0][piece.cport] - far_received[0][piece.cport] < 1)
                return;
            if (rx_cycle - far_last_credit_cycle < 40)
                return;
            latency_piece = piece;
            latency_start = when;
        endfunction

        // called for every beat or alignment beat at the transmit pins
        function automatic void latency_beat(bit is_header, piece_c piece, longint launch);
            if (latency_piece == null)
                return;
            if (is_header && piece == latency_piece) begin
                int latency = int'(launch - latency_start);
                latency_checks++;
                if (latency > latency_max)
                    latency_max = latency;
                if (latency > 9)
                    fail($sformatf("posted latency %0d core cycles (write accepted at cycle %0d)", latency, latency_start));
            end
            latency_piece = null;
        endfunction

        function automatic void latency_tick(longint now);
            if (latency_piece == null)
                return;
            if (now - latency_start > 9) begin
                fail($sformatf("posted write accepted at cycle %0d not at the pins after 9 cycles without contention",
                               latency_start));
                latency_piece = null;
            end
        endfunction

        // ---------------------------------------------------------------
        // far end: T-PDUs from the engine
        function automatic int credit_class_of(int typ);
            return typ == PDU_NONPOSTED ? 1 : 0;
        endfunction

        function automatic void far_take(pdu_c pdu);
            note($sformatf("engine sent %s, credit %0d %0d/%0d=%0d", pdu.describe(), pdu.credit_valid, pdu.credit_class, pdu.credit_cport, pdu.credit_total));
            if (pdu.typ >= PDU_POSTED && pdu.typ <= PDU_CREDIT) begin
                if (!pdu.credit_valid)
                    fail($sformatf("engine header without a credit update: %s", pdu.describe()));
                else if (engine_init_seen && !far_in_link_reset) begin
                    engine_credit_update(pdu.credit_class, pdu.credit_cport, pdu.credit_total);
                    credit_carry(pdu);
                end
            end

            case (pdu.typ)
                PDU_POSTED, PDU_NONPOSTED: far_take_request(pdu);
                PDU_COMPLETION: far_take_completion(pdu);
                PDU_CREDIT: ;
                PDU_LINK_RESET: begin
                    bit dropped = !pdu.answer && far_drop_start;
                    link_resets_seen++;
                    engine_init_due = 1;
                    // A far end whose deskew settles loses the start and stays as it was
                    if (dropped) begin
                        far_drop_start = 0;
                        note($sformatf("far end: start with session %0d dropped", pdu.session));
                    end else begin
                        engine_link_reset_seen = 1;
                        for (int k = 0; k < 2; k++)
                            for (int c = 0; c < 16; c++)
                                freed_since[k][c] = 0;
                        credit_wait_clear();
                    end
                    // Each start of the engine carries its previous start's session plus one, and one
                    // more for each start that a core reset cut at the pins since. A core reset alone
                    // keeps the number, and one that overlaps a reset of all four lanes clears it to 0.
                    // A repeated session is reported every time, because an answer to the earlier
                    // start would match the later one. Other misses are reported once.
                    if (!pdu.answer) begin
                        session_t session = pdu.session + session_fault;
                        session_t next = engine_session + 1;
                        session_t skipped = session - next;
                        bit       cut_skip = skipped != 0 && int'(skipped) <= cuts_open;
                        starts_checked++;
                        if (session != next && !cut_skip && !(engine_session_either && session == 1)) begin
                            if (session == engine_session && !engine_session_cleared) begin
                                fail($sformatf("engine sent a link-reset start with session %0d, the same as its previous start",
                                               session));
                            end else if (!session_failed) begin
                                string after = ", its previous start's plus one";
                                if (engine_session_cleared)
                                    after = " after its session number was cleared";
                                if (cuts_open != 0)
                                    after = {after, $sformatf(", or up to %0d more for the starts cut at the pins since", cuts_open)};
                                else
                                    after = {after, ", with no start cut at the pins since"};
                                fail($sformatf("engine sent a link-reset start with session %0d, expected %0d%s", session, next, after));
                                session_failed = 1;
                            end
                        end
                        if (cut_skip) begin
                            skipped_sessions += int'(skipped);
                            note($sformatf("engine start with session %0d skips %0d behind %0d cut starts", session, skipped, cuts_open));
                        end
                        engine_session = session;
                        engine_session_cleared = 0;
                        engine_session_either = 0;
                        cuts_open = 0;
                        if (!dropped) begin
                            far_restart(1, pdu.session, pdu.start_number);
                            far_may_take = 1;
                        end
                    end else if (far_in_link_reset) begin
                        if (pdu.session == far_session)
                            far_may_take = 1;
                    end
                end
                PDU_CREDIT_INIT: far_take_init(pdu);
                default: fail($sformatf("engine sent T-PDU type %0d", pdu.typ));
            endcase
        endfunction

        function automatic void engine_credit_update(int k, int c, int total);
            int granted = (total - engine_base[k][c]) & 63;
            credit_checks++;
            if (granted > (freed_since[k][c] & 63) && freed_since[k][c] < 64)
                fail($sformatf("engine granted %0d credits of class %0d on cport %0d, but only %0d of its T-PDUs left on tlp_out",
                               granted, k, c, freed_since[k][c]));
            engine_total[k][c] = total;
        endfunction

        function automatic void credit_wait_clear();
            for (int k = 0; k < 2; k++)
                for (int c = 0; c < 16; c++) begin
                    credit_changes[k][c].delete();
                    credit_carried[k][c] = 0;
                    credit_wait[k][c] = 0;
                end
        endfunction

        // Every changed total must be carried by one of the credit_bound header beats at the pins
        // after the tlp_out transfer that changed it. The 32 choices after the change are behind
        // three registers, so the bound is 35.
        function automatic void credit_carry(pdu_c pdu);
            int k = int'(pdu.credit_class);
            int c = pdu.credit_cport;
            int carried = ((pdu.credit_total - engine_base[k][c]) - credit_carried[k][c]) & 63;
            if (carried != 0) begin
                repeat (carried)
                    if (credit_changes[k][c].size() != 0)
                        void'(credit_changes[k][c].pop_front());
                credit_carried[k][c] = (credit_carried[k][c] + carried) & 63;
                credit_wait[k][c] = 0;
            end
            for (int kk = 0; kk < 2; kk++)
                for (int cc = 0; cc < 16; cc++)
                    if (credit_changes[kk][cc].size() != 0 && credit_changes[kk][cc][0] < pdu.header_cycle) begin
                        credit_wait[kk][cc]++;
                        if (credit_wait[kk][cc] > credit_wait_max)
                            credit_wait_max = credit_wait[kk][cc];
                        if (credit_wait[kk][cc] == credit_bound)
                            fail($sformatf("credit total of class %0d cport %0d changed at cycle %0d and not carried by the %0d header beats since",
                                           kk, cc, credit_changes[kk][cc][0], credit_bound));
                    end
        endfunction

        // far end: restart or start a link reset. A start that has not gone out stays a start, and
        // the session number moves once for each start. An answer keeps the number of the
        // engine's start that it answers, counted at the far end's pins.
        function automatic void far_restart(bit answer, session_t session, int start_number = -1);
            note($sformatf("far end: link reset restarts with %s", answer ? "an answer" : "a start"));
            if (!answer) begin
                if (!(far_need_link_reset && !far_answer))
                    far_session++;
                far_answer = 0;
            end else if (!(far_need_link_reset && !far_answer)) begin
                far_answer = 1;
                far_answer_session = session;
                far_answer_start = start_number;
            end
            far_in_link_reset = 1;
            far_need_align = 1;
            far_need_link_reset = 1;
            far_need_init = 1;
            far_init_sent = 0;
            far_link_reset_sent = 0;
            far_may_take = 0;
            engine_init_seen = 0;
            engine_up = 0;
            for (int k = 0; k < 2; k++)
                for (int c = 0; c < 16; c++)
                    freed_since[k][c] = 0;
        endfunction

        // far-end core reset: what it had received and sent is gone, and a start follows. The
        // session number is kept, apart from the power-up reset.
        function automatic void far_core_reset(bit power_up = 0);
            if (power_up)
                far_session = 0;
            far_need_link_reset = 0;
            engine_link_reset_seen = 0;
            far_restart(0, 0);
        endfunction

        // the header of the far end's next link-reset T-PDU
        function automatic void far_link_reset_fields(pdu_c pdu);
            pdu.answer = far_answer;
            pdu.session = far_answer ? far_answer_session : far_session;
            pdu.start_number = far_answer ? far_answer_start : -1;
        endfunction

        function automatic bit far_init_ready();
            return far_need_init && far_link_reset_sent && far_may_take && !far_hold_init;
        endfunction

        function automatic void far_take_init(pdu_c pdu);
            inits_seen++;
            if (!engine_init_due)
                fail("engine sent a credit init without a link-reset T-PDU since its last one");
            engine_init_due = 0;
            if (!far_in_link_reset) begin
                note("far end: credit init while up, not taken");
                far_restart(0, 0);
                return;
            end
            if (!far_may_take) begin
                note("far end: credit init discarded");
                return;
            end
            for (int c = 0; c < 16; c++) begin
                int posted_grant = int'(pdu.data_beats[0][8 * c +: 8]);
                int np_grant = int'(pdu.data_beats[1][8 * c +: 8]);
                if (posted_grant != int'(regs.credit_grant[c][4:0]) || np_grant != int'(regs.credit_grant[c][12:8]))
                    fail($sformatf("credit init for cport %0d grants %0d/%0d, CREDIT_GRANT says %0d/%0d",
                                   c, posted_grant, np_grant, regs.credit_grant[c][4:0], regs.credit_grant[c][12:8]));
                engine_total[0][c] = posted_grant & 63;
                engine_total[1][c] = np_grant & 63;
                engine_base[0][c] = posted_grant & 63;
                engine_base[1][c] = np_grant & 63;
                credit_changes[0][c].delete();
                credit_changes[1][c].delete();
                credit_carried[0][c] = 0;
                credit_carried[1][c] = 0;
                credit_wait[0][c] = 0;
                credit_wait[1][c] = 0;
                far_sent_count[0][c] = 0;
                far_sent_count[1][c] = 0;
            end
            engine_init_seen = 1;
            engine_link_reset_seen = 0;
            far_drop_lost();
            if (far_init_sent) begin
                far_in_link_reset = 0;
                engine_up = 1;
                note("far end: link up");
            end
        endfunction

        // far-end requests that had not reached tlp_out when the engine sent its credit init are lost
        function automatic void far_drop_lost();
            for (int c = 0; c < 16; c++) begin
                far_request_c keep[$];
                foreach (far_posted_q[c][i]) begin
                    if (far_posted_q[c][i].delivered)
                        continue;
                    if (!far_posted_q[c][i].may_lose)
                        fail($sformatf("far-end write lost without a disturbance: %s", far_posted_q[c][i].body.describe()));
                    far_requests_lost++;
                end
                far_posted_q[c].delete();
                foreach (far_read_q[c][i]) begin
                    if (!far_read_q[c][i].may_lose)
                        fail($sformatf("far-end read lost without a disturbance: %s", far_read_q[c][i].body.describe()));
                    far_outstanding.delete(far_read_q[c][i].far_tag);
                    far_requests_lost++;
                end
                far_read_q[c].delete();
            end
        endfunction

        function automatic void far_take_request(pdu_c pdu);
            int      k = credit_class_of(pdu.typ);
            int      c = pdu.cport;
            piece_c  expected;
            string   difference;
            tlp_c    seen;

            if (engine_init_due)
                fail($sformatf("engine sent %s between its link-reset T-PDU and its credit init", pdu.describe()));
            else if (engine_init_seen && !far_init_sent)
                fail($sformatf("engine sent %s before the far end's credit init", pdu.describe()));
            far_received[k][c]++;
            if (far_received[k][c] > far_sent_total[k][c])
                fail($sformatf("engine sent %s beyond its credit: %0d sent, %0d granted",
                               pdu.describe(), far_received[k][c], far_sent_total[k][c]));
            if (far_hold[k][c])
                far_held[k][c]++;
            else
                far_total[k][c]++;

            if (pdu.typ == PDU_POSTED) begin
                if (posted_q[c].size() == 0) begin
                    fail($sformatf("unexpected %s", pdu.describe()));
                    return;
                end
                expected = posted_q[c].pop_front();
                difference = compare_tlp(expected.body, pdu.body, 1);
                if (difference != "")
                    fail($sformatf("posted T-PDU differs in %s: seen %s, expected %s",
                                   difference, pdu.describe(), expected.body.describe()));
                if (pdu.body.tag[9:8] != 0)
                    fail("posted T-PDU with tag bit 127 set");
                unsent_posted.delete(expected.seq);
                delivered_posted++;
                for (int b = 0; b < expected.body.length * 4; b++)
                    if (expected.body.byte_enabled(b))
                        far_memory[expected.body.address + 64'(b)] = expected.body.data[b];
            end else begin
                if (nonposted_q[c].size() == 0) begin
                    fail($sformatf("unexpected %s", pdu.describe()));
                    return;
                end
                expected = nonposted_q[c].pop_front();
                if (posted_q[c].size() != 0 && posted_q[c][0].seq < expected.seq)
                    fail($sformatf("read on cport %0d passed an earlier write (seq %0d before %0d)",
                                   c, posted_q[c][0].seq, expected.seq));
                // the engine tag replaces the requester's tag on the link
                seen = pdu.body.copy();
                seen.tag = expected.body.tag;
                difference = compare_tlp(expected.body, seen, 0);
                if (difference != "")
                    fail($sformatf("non-posted T-PDU differs in %s: seen %s, expected %s",
                                   difference, pdu.describe(), expected.body.describe()));
                delivered_nonposted++;
                expected.engine_tag = int'(pdu.body.tag[7:0]);
                expected.generation = pdu.generation;
                expected.sent_cycle = pdu.header_cycle;
                expected.sent_timeout = regs.timeout_cycles();
                if (timeout_pending != 0 && timeout_pending < expected.sent_timeout)
                    expected.sent_timeout = timeout_pending;
                expected.timeout_least = expected.sent_timeout;
                expected.timeout_most = expected.sent_timeout;
                check_generation_reuse(expected);
                if (by_engine_tag.exists(expected.engine_tag)) begin
                    piece_c previous = by_engine_tag[expected.engine_tag];
                    if (previous.parent != null) begin
                        if (!previous.parent.done && !previous.answered && !previous.never_answer)
                            fail($sformatf("engine reused tag %0d while its read was outstanding", expected.engine_tag));
                    end
                    if (previous.generation == expected.generation)
                        fail($sformatf("engine reused tag %0d without inverting its generation", expected.engine_tag));
                end
                by_engine_tag[expected.engine_tag] = expected;
                schedule_answer(expected);
            end
        endfunction

        // A timed-out read may still be answered up to 2T after its header, so its tag must not
        // be taken again, with either generation, before then, with T as it was at that header.
        // A read counts as timed out when it was never to be
        // answered, when its tag comes back before its answer went out, or when its Completer
        // Abort went north.
        function automatic void check_generation_reuse(piece_c piece);
            int     key = 2 * piece.engine_tag + int'(piece.generation);
            piece_c previous;
            longint limit = 0;
            bit     timed_out = 0;
            for (int g = 0; g < 2; g++) begin
                if (by_tag_generation.exists(2 * piece.engine_tag + g)) begin
                    previous = by_tag_generation[2 * piece.engine_tag + g];
                    timed_out = previous.never_answer || !previous.answered || previous.timed_out;
                    limit = 2 * previous.sent_timeout;
                    if (timed_out && piece.sent_cycle - previous.sent_cycle < limit)
                        fail($sformatf("engine took tag %0d again with generation %0d %0d cycles after the header beat of a read that timed out on it with generation %0d, 2T is %0d (TIMEOUT %0d at that header, up to %0d since)",
                                       piece.engine_tag, piece.generation, piece.sent_cycle - previous.sent_cycle, g, limit,
                                       previous.sent_timeout / 256, previous.timeout_most / 256));
                end
            end
            by_tag_generation[key] = piece;
        endfunction

        // A written value joins every read whose 2T has not yet passed
        function automatic void timeout_changed(piece_c piece, int value);
            if (value < piece.timeout_least)
                piece.timeout_least = value;
            if (value > piece.timeout_most && cycle < piece.sent_cycle + 2 * piece.timeout_most)
                piece.timeout_most = value;
        endfunction

        function automatic void timeout_written();
            foreach (by_tag_generation[key])
                timeout_changed(by_tag_generation[key], regs.timeout_cycles());
            foreach (late_pieces[i])
                timeout_changed(late_pieces[i], regs.timeout_cycles());
        endfunction

        function automatic void far_take_completion(pdu_c pdu);
            int           c = pdu.cport;
            piece_c       expected;
            string        difference;
            far_request_c request;
            int           first_key = 0;

            if (completion_q[c].size() == 0) begin
                fail($sformatf("unexpected %s", pdu.describe()));
                return;
            end
            expected = completion_q[c].pop_front();
            if (unsent_posted.first(first_key) && first_key < expected.seq)
                fail($sformatf("completion (seq %0d) passed an earlier write (seq %0d)", expected.seq, first_key));
            difference = compare_tlp(expected.body, pdu.body, 1);
            if (difference != "")
                fail($sformatf("completion T-PDU differs in %s: seen %s, expected %s",
                               difference, pdu.describe(), expected.body.describe()));
            delivered_completions++;
            if (far_outstanding.exists(int'(pdu.body.tag[7:0]))) begin
                request = far_outstanding[int'(pdu.body.tag[7:0])];
                if (request.generation != pdu.body.tag[8] || pdu.body.tag[9] != 0)
                    fail($sformatf("completion returns far tag %h with the wrong generation", pdu.body.tag));
                far_outstanding.delete(int'(pdu.body.tag[7:0]));
            end else begin
                fail($sformatf("completion for far tag %h, which has no read outstanding", pdu.body.tag));
            end
        endfunction

        // ---------------------------------------------------------------
        // far end: answers to the engine's read pieces
        function automatic void schedule_answer(piece_c piece);
            answer_e rule = ANSWER_NORMAL;
            answer_c answer;
            if (answer_rule.exists(piece.body.address))
                rule = answer_rule[piece.body.address];
            if (rule == ANSWER_NEVER || rule == ANSWER_LATE) begin
                piece.never_answer = 1;
                expect_count[CNT_TIMEOUTS]++;
                if (rule == ANSWER_LATE) begin
                    piece.late_share = $urandom_range(99);
                    late_pieces.push_back(piece);
                end
                return;
            end
            answer = new;
            answer.piece = piece;
            answer.ready_cycle = rx_cycle + answer_delay_min + $urandom_range(answer_delay_max - answer_delay_min);
            if (rule == ANSWER_HOLD || answer_hold_all)
                answer.ready_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
            answer.pdu = make_answer(piece, rule == ANSWER_STATUS ? answer_rule_status[piece.body.address] : STATUS_SC);
            answers.push_back(answer);
            if (rule == ANSWER_TWICE) begin
                answer_c again = new;
                again.piece = piece;
                again.ready_cycle = answer.ready_cycle + 40;
                again.pdu = make_answer(piece, STATUS_SC);
                again.stale = 1;
                answers.push_back(again);
                expect_count[CNT_DROPPED_CPL]++;
            end
        endfunction

        function automatic pdu_c make_answer(piece_c piece, int status);
            pdu_c pdu = new;
            tlp_c body = new;
            int   first = piece.body.first_enabled();
            body.completer = 16'hFA00;
            body.status = 3'(status);
            body.requester = piece.body.requester;
            body.tag = {1'b0, piece.generation, 8'(piece.engine_tag)};
            body.tc = piece.body.tc;
            body.attr = piece.body.attr;
            body.lower = 7'(piece.body.address) + 7'(first);
            if (status == STATUS_SC) begin
                body.kind = CPLD;
                body.length = piece.body.length;
                body.byte_count = piece.body.request_bytes();
                body.data = new[body.length * 4];
                for (int b = 0; b < body.length * 4; b++)
                    body.data[b] = far_read_byte(piece.body.address + 64'(b));
            end else begin
                body.kind = CPL;
                body.length = 0;
                body.byte_count = piece.body.request_bytes();
                body.data = new[0];
            end
            pdu.typ = PDU_COMPLETION;
            pdu.cport = piece.cport;
            pdu.body = body;
            pdu.build_data();
            pdu.beats = pdu.data_beats.size();
            return pdu;
        endfunction

        function automatic byte unsigned far_read_byte(longint unsigned address);
            if (far_memory.exists(address))
                return far_memory[address];
            return pattern(address, 1);
        endfunction

        function automatic byte unsigned host_read_byte(longint unsigned address);
            if (host_memory.exists(address))
                return host_memory[address];
            return pattern(address, 2);
        endfunction

        // an answer to a read that timed out, sent next and dropped by the engine
        function automatic void send_late_answer(piece_c piece);
            answer_c stale = new;
            stale.piece = piece;
            stale.pdu = make_answer(piece, STATUS_SC);
            stale.stale = 1;
            stale.ready_cycle = rx_cycle;
            answers.push_front(stale);
            expect_count[CNT_DROPPED_CPL]++;
        endfunction

        // A late answer goes once the read has surely timed out, at T + 256 after its header with
        // T the largest value in force or being written since, and no later than 2T after it with
        // T as it was at the header. The window stays shut for TIMEOUT 1, and such a read is
        // never answered.
        function automatic void late_answer_tick();
            for (int i = 0; i < late_pieces.size(); i++) begin
                piece_c piece = late_pieces[i];
                longint opens = piece.sent_cycle + piece.timeout_most + 256 + 64;
                longint shuts = piece.sent_cycle + 2 * piece.sent_timeout - 64;
                longint due = 0;
                if (timeout_pending > piece.timeout_most)
                    opens = piece.sent_cycle + timeout_pending + 256 + 64;
                due = opens + (shuts - opens) * piece.late_share / 100;
                if (cycle >= shuts) begin
                    late_answers_skipped++;
                    late_pieces.delete(i);
                    i--;
                end else if (cycle >= due) begin
                    note($sformatf("far end answers tag %0d generation %0d late, %0d cycles after its header",
                                   piece.engine_tag, piece.generation, cycle - piece.sent_cycle));
                    send_late_answer(piece);
                    late_answers_sent++;
                    late_pieces.delete(i);
                    i--;
                end
            end
        endfunction

        // the far end has put an answer on its lanes
        function automatic void answer_sent(answer_c answer, longint order);
            piece_c piece = answer.piece;
            if (answer.stale) begin
                answer.sent_cycle = cycle;
                stale_sent[2 * piece.engine_tag + int'(piece.generation)] = answer;
                return;
            end
            piece.answered = 1;
            piece.answer_status = int'(answer.pdu.body.status);
            piece.answer_data = answer.pdu.body.data;
            piece.answer_order = order;
            if (loss_window)
                piece.may_fail = 1;

            // An answer that leaves close to T/2 after its header may meet the timeout, with T
            // the lowest value in force since, so the read may end either way.
            if (early_timeouts && cycle - piece.sent_cycle > piece.timeout_least / 2 - 40) begin
                piece.may_fail = 1;
                early_answers++;
                count_exact[CNT_TIMEOUTS] = 0;
                count_exact[CNT_DROPPED_CPL] = 0;
            end
            if (answer.pdu.body.status != STATUS_SC)
                note($sformatf("far end answers tag %0d with status %0d", piece.engine_tag, answer.pdu.body.status));
        endfunction

        // ---------------------------------------------------------------
        // far end: its own requests
        function automatic far_request_c far_write(int cport, logic [63:0] address, int bytes);
            far_request_c request = new;
            tlp_c body = new;
            int offset = int'(address[1:0]);
            body.kind = MWR;
            body.address = {address[63:2], 2'b00};
            body.length = (offset + bytes + 3) / 4;
            body.first_be = 4'hF << offset;
            body.last_be = 4'hF >> ((4 - (offset + bytes) % 4) % 4);
            if (body.length == 1) begin
                body.first_be = body.first_be & body.last_be;
                body.last_be = 0;
            end
            body.requester = 16'hFE00 | 16'(cport);
            body.tag = 10'($urandom_range(255));
            body.tc = 3'($urandom_range(7));
            body.attr = 3'($urandom_range(7));
            body.four_dw = address[63:32] != 0;
            body.data = new[body.length * 4];
            foreach (body.data[b])
                body.data[b] = align_payload ? pattern(body.address + 64'(b), 0) : 8'($urandom_range(255));
            request.posted = 1;
            request.cport = cport;
            request.body = body;
            far_send_q.push_back(request);
            return request;
        endfunction

        function automatic far_request_c far_read(int cport, logic [63:0] address, int bytes);
            far_request_c request = far_write(cport, address, bytes);
            request.posted = 0;
            request.body.kind = MRD;
            request.body.data = new[0];
            return request;
        endfunction

        function automatic bit far_may_send(far_request_c request);
            int k = request.posted ? 0 : 1;
            int c = request.cport;
            if (!engine_up || far_in_link_reset)
                return 0;
            if (((engine_total[k][c] - far_sent_count[k][c]) & 63) == 0)
                return 0;
            if (!request.posted && far_outstanding.num() >= 250)
                return 0;
            return 1;
        endfunction

        function automatic pdu_c far_request_pdu(far_request_c request, longint order);
            pdu_c pdu = new;
            int k = request.posted ? 0 : 1;
            far_sent_count[k][request.cport]++;
            request.sent = 1;
            request.sent_cycle = cycle;
            request.order = order;
            if (loss_window)
                request.may_lose = 1;
            pdu.typ = request.posted ? PDU_POSTED : PDU_NONPOSTED;
            pdu.cport = request.cport;
            pdu.body = request.body;
            if (!request.posted) begin
                int tag = far_tag_next;
                while (far_outstanding.exists(tag))
                    tag = (tag + 1) % 256;
                far_tag_next = (tag + 1) % 256;
                far_generation[tag] = !far_generation[tag];
                request.far_tag = tag;
                request.generation = far_generation[tag];
                request.body.tag = {1'b0, request.generation, 8'(tag)};
                pdu.generation = request.generation;
                far_outstanding[tag] = request;
                far_read_q[request.cport].push_back(request);
            end else begin
                request.body.tag[9:8] = 0;
                far_posted_q[request.cport].push_back(request);
            end
            far_requests_sent++;
            pdu.build_data();
            pdu.beats = pdu.data_beats.size();
            return pdu;
        endfunction

        // pick the credit update a far-end header carries, the first changed counter after the
        // last changed one sent
        function automatic void far_credit_field(pdu_c pdu);
            int k = 0;
            int c = 0;
            bit found = 0;
            for (int i = 1; i <= 32 && !found; i++) begin
                k = (far_last_changed + i) % 32 / 16;
                c = (far_last_changed + i) % 16;
                if (far_total[k][c] != far_sent_total[k][c]) begin
                    found = 1;
                    far_last_changed = 16 * k + c;
                end
            end
            if (!found) begin
                far_round = (far_round + 1) % 32;
                k = far_round / 16;
                c = far_round % 16;
            end
            pdu.credit_valid = 1;
            pdu.credit_class = 1'(k);
            pdu.credit_cport = c;
            pdu.credit_total = far_total[k][c] & 63;
            far_sent_total[k][c] = far_total[k][c];
            far_last_credit_cycle = rx_cycle;
        endfunction

        function automatic bit far_credit_changed();
            for (int k = 0; k < 2; k++)
                for (int c = 0; c < 16; c++)
                    if (far_total[k][c] != far_sent_total[k][c])
                        return 1;
            return 0;
        endfunction

        function automatic pdu_c far_init_pdu();
            pdu_c pdu = new;
            logic [127:0] posted_beat = '0;
            logic [127:0] np_beat = '0;
            pdu.typ = PDU_CREDIT_INIT;
            pdu.body = new;
            for (int c = 0; c < 16; c++) begin
                posted_beat[8 * c +: 8] = 8'(far_grant[0][c]);
                np_beat[8 * c +: 8] = 8'(far_grant[1][c]);
                for (int k = 0; k < 2; k++) begin
                    far_total[k][c] = far_grant[k][c];
                    far_sent_total[k][c] = far_grant[k][c];
                    far_received[k][c] = 0;
                    far_held[k][c] = 0;
                end
            end
            pdu.data_beats.push_back(posted_beat);
            pdu.data_beats.push_back(np_beat);
            pdu.beats = 2;
            far_init_sent = 1;
            far_inits_sent++;
            far_last_credit_cycle = rx_cycle;
            if (engine_init_seen) begin
                far_in_link_reset = 0;
                engine_up = 1;
                note("far end: link up");
            end
            return pdu;
        endfunction

        // release held credit
        function automatic void far_release(int k, int c);
            far_hold[k][c] = 0;
            far_total[k][c] += far_held[k][c];
            far_held[k][c] = 0;
        endfunction

        // ---------------------------------------------------------------
        // tlp_out
        function automatic void north(tlp_c tlp, bit np_ok_before, bit newly_valid, longint when);
            case (tlp.kind)
                MWR: north_write(tlp);
                MRD: north_read(tlp, np_ok_before);
                CPL, CPLD: north_completion(tlp, when);
                default: fail($sformatf("engine sent an unknown TLP north: %s", tlp.describe()));
            endcase
        endfunction

        function automatic void check_rule6(longint order, string what);
            for (int c = 0; c < 16; c++)
                foreach (far_posted_q[c][i])
                    if (!far_posted_q[c][i].delivered && !far_posted_q[c][i].may_lose && far_posted_q[c][i].order < order) begin
                        fail($sformatf("%s passed far-end write %s that arrived before it", what, far_posted_q[c][i].body.describe()));
                        return;
                    end
        endfunction

        function automatic void north_write(tlp_c tlp);
            string difference;
            for (int c = 0; c < 16; c++) begin
                for (int i = 0; i < far_posted_q[c].size(); i++) begin
                    far_request_c request = far_posted_q[c][i];
                    if (request.body.address != tlp.address)
                        continue;
                    if (i != 0)
                        fail($sformatf("far-end write %s passed an earlier write on cport %0d", tlp.describe(), c));
                    difference = compare_tlp(request.body, tlp, 1);
                    if (difference != "")
                        fail($sformatf("far-end write differs in %s: seen %s, sent %s", difference, tlp.describe(), request.body.describe()));
                    if (tlp.four_dw != (tlp.address[63:32] != 0))
                        fail($sformatf("write north with the wrong header size: %s", tlp.describe()));
                    for (int b = 0; b < tlp.length * 4; b++)
                        if (request.body.byte_enabled(b))
                            host_memory[request.body.address + 64'(b)] = request.body.data[b];
                    freed_since[0][c]++;
                    credit_changes[0][c].push_back(cycle);
                    far_write_latency = int'(cycle - request.sent_cycle);
                    far_posted_q[c].delete(i);
                    north_requests++;
                    return;
                end
            end
            fail($sformatf("write north that the far end did not send: %s", tlp.describe()));
        endfunction

        function automatic void north_read(tlp_c tlp, bit np_ok_before);
            string difference;
            if (!np_ok_before)
                fail($sformatf("read north started while tlp_out_np_ok was 0: %s", tlp.describe()));
            for (int c = 0; c < 16; c++) begin
                for (int i = 0; i < far_read_q[c].size(); i++) begin
                    far_request_c request = far_read_q[c][i];
                    if (request.body.address != tlp.address)
                        continue;
                    if (i != 0)
                        fail($sformatf("far-end read %s passed an earlier read on cport %0d", tlp.describe(), c));
                    difference = compare_tlp(request.body, tlp, 0);
                    if (difference != "")
                        fail($sformatf("far-end read differs in %s: seen %s, sent %s", difference, tlp.describe(), request.body.describe()));
                    if (tlp.tag != {1'b0, request.generation, 8'(request.far_tag)})
                        fail($sformatf("far-end read north with tag %h, expected %h", tlp.tag, {1'b0, request.generation, 8'(request.far_tag)}));
                    if (tlp.four_dw != (tlp.address[63:32] != 0))
                        fail($sformatf("read north with the wrong header size: %s", tlp.describe()));
                    check_rule6(request.order, "far-end read");
                    request.delivered = 1;
                    freed_since[1][c]++;
                    north_reads[c]++;
                    credit_changes[1][c].push_back(cycle);
                    far_read_q[c].delete(i);
                    north_requests++;
                    return;
                end
            end
            fail($sformatf("read north that the far end did not send: %s", tlp.describe()));
        endfunction

        function automatic void north_completion(tlp_c tlp, longint when);
            read_c  read;
            piece_c piece;
            tlp_c   expected;
            string  difference;
            int     key = read_key(tlp.requester, tlp.tag);
            bit     failed = 0;

            if (!reads.exists(key)) begin
                fail($sformatf("completion north for no outstanding read: %s", tlp.describe()));
                return;
            end
            read = reads[key];
            piece = read.pieces[read.next_north];
            north_completions++;

            expected = new;
            expected.kind = CPLD;
            expected.completer = regs.completer_id;
            // a write cut by a ring reset may or may not have taken effect
            if (completer_maybe >= 0 && int'(tlp.completer) == completer_maybe)
                expected.completer = tlp.completer;
            expected.status = STATUS_SC;
            expected.bcm = 0;
            expected.byte_count = piece.remaining_bytes;
            expected.requester = read.original.requester;
            expected.tag = read.original.tag;
            expected.tc = read.original.tc;
            expected.attr = read.original.attr;
            expected.lower = piece.lower;
            expected.length = piece.body.length;

            if ((!piece.answered || piece.never_answer) && tlp.kind == CPLD && late_answer_since(piece)) begin
                fail($sformatf("completion north with data for a read on tag %0d generation %0d that the far end has not answered, %0d cycles after its header and after the late answer to an earlier read that timed out on that tag%s: %s (piece %0d of %s)",
                               piece.engine_tag, piece.generation, when - piece.sent_cycle,
                               carries_late_data(piece, tlp) ? ", whose bytes it carries" : "", tlp.describe(), piece.index,
                               read.original.describe()));
                read.next_north++;
                if (read.next_north == read.pieces.size()) begin
                    read.done = 1;
                    reads.delete(key);
                end
                return;
            end else if (piece.answered && piece.answer_status != STATUS_SC) begin
                expected.kind = CPL;
                expected.length = 0;
                expected.status = 3'(piece.answer_status);
                failed = 1;
            end else if (piece.never_answer || (piece.may_fail && tlp.kind == CPL && tlp.status == STATUS_CA)) begin
                expected.kind = CPL;
                expected.length = 0;
                expected.status = STATUS_CA;
                failed = 1;
                piece.timed_out = 1;
                if (piece.sent_cycle >= 0 && when - piece.sent_cycle < piece.timeout_least / 2)
                    fail($sformatf("timeout completion %0d cycles after the read was sent, T/2 is %0d",
                                   when - piece.sent_cycle, piece.timeout_least / 2));
                if (timeout_bounds && piece.sent_cycle >= 0 && when - piece.sent_cycle > piece.timeout_most + 256 + 64)
                    fail($sformatf("timeout completion %0d cycles after the read was sent, T + 256 is %0d",
                                   when - piece.sent_cycle, piece.timeout_most + 256));
            end else if (!piece.answered) begin
                fail($sformatf("completion north for a piece the far end has not answered: %s", tlp.describe()));
                return;
            end else begin
                expected.data = piece.answer_data;
                check_rule6(piece.answer_order, "completion");
            end

            difference = compare_tlp(expected, tlp, 1);
            if (difference != "")
                fail($sformatf("completion north differs in %s: seen %s, expected %s (piece %0d of %s)",
                               difference, tlp.describe(), expected.describe(), piece.index, read.original.describe()));
            read.next_north++;
            if (failed || read.next_north == read.pieces.size()) begin
                read.done = 1;
                reads.delete(key);
            end
        endfunction

        // A late answer to an earlier read on the piece's tag and generation went out after the
        // piece's header or so shortly before it that it reached the engine after the tag was taken
        function automatic bit late_answer_since(piece_c piece);
            int key = 2 * piece.engine_tag + int'(piece.generation);
            if (!stale_sent.exists(key))
                return 0;
            return stale_sent[key].piece.sent_cycle < piece.sent_cycle && stale_sent[key].sent_cycle > piece.sent_cycle - 100;
        endfunction

        function automatic bit carries_late_data(piece_c piece, tlp_c tlp);
            answer_c stale = stale_sent[2 * piece.engine_tag + int'(piece.generation)];
            if (stale.pdu.body.data.size() != tlp.data.size())
                return 0;
            for (int b = 0; b < tlp.data.size(); b++)
                if (tlp.byte_enabled(b) && tlp.data[b] != stale.pdu.body.data[b])
                    return 0;
            return 1;
        endfunction

        // ---------------------------------------------------------------
        // core reset: everything the engine held is gone
        function automatic void core_reset();
            for (int c = 0; c < 16; c++) begin
                posted_q[c].delete();
                nonposted_q[c].delete();
                completion_q[c].delete();
                foreach (far_posted_q[c][i])
                    far_posted_q[c][i].may_lose = 1;
                foreach (far_read_q[c][i])
                    far_read_q[c][i].may_lose = 1;
            end
            unsent_posted.delete();
            reads.delete();
            by_engine_tag.delete();
            by_tag_generation.delete();
            late_pieces.delete();
            stale_sent.delete();
            far_outstanding.delete();
            answers.delete();
            latency_piece = null;
            regs.reset();
            engine_up = 0;
            engine_init_seen = 0;
            engine_init_due = 0;
            for (int c = 0; c < 6; c++) begin
                expect_count[c] = 0;
                count_exact[c] = 1;
            end
        endfunction

        // every far-end request in flight may be lost
        function automatic void mark_far_losses();
            for (int c = 0; c < 16; c++) begin
                foreach (far_posted_q[c][i])
                    far_posted_q[c][i].may_lose = 1;
                foreach (far_read_q[c][i])
                    far_read_q[c][i].may_lose = 1;
            end
        endfunction

        // engine reads whose answers are in flight may time out
        function automatic void mark_read_losses();
            foreach (reads[key]) begin
                read_c read = reads[key];
                foreach (read.pieces[i])
                    if (read.pieces[i].answered)
                        read.pieces[i].may_fail = 1;
            end
        endfunction

        function automatic bit idle();
            if (!queues_empty())
                return 0;
            if (reads.num() != 0)
                return 0;
            for (int c = 0; c < 16; c++)
                if (far_posted_q[c].size() != 0 || far_read_q[c].size() != 0)
                    return 0;
            if (far_outstanding.num() != 0 || far_send_q.size() != 0)
                return 0;
            return 1;
        endfunction

        function automatic string pending();
            int posted = 0;
            int nonposted = 0;
            int completions = 0;
            int far_posted = 0;
            int far_reads = 0;
            for (int c = 0; c < 16; c++) begin
                posted += posted_q[c].size();
                nonposted += nonposted_q[c].size();
                completions += completion_q[c].size();
                far_posted += far_posted_q[c].size();
                far_reads += far_read_q[c].size();
            end
            for (int c = 0; c < 16; c++)
                if (posted_q[c].size() != 0 || nonposted_q[c].size() != 0)
                    note($sformatf("cport %0d: %0d posted and %0d non-posted wait, far end received %0d/%0d and granted %0d/%0d",
                                   c, posted_q[c].size(), nonposted_q[c].size(), far_received[0][c], far_received[1][c],
                                   far_sent_total[0][c], far_sent_total[1][c]));
            return $sformatf("posted %0d, non-posted %0d, completions %0d, reads north %0d, far writes %0d, far reads %0d, far tags %0d, far queue %0d",
                             posted, nonposted, completions, reads.num(), far_posted, far_reads, far_outstanding.num(), far_send_q.size());
        endfunction
    endclass

    scoreboard_c sb;

endpackage
