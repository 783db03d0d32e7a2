// Inbound TLP register, decode and cutting into pieces
//
// Beats from tlp_in land in the ingress register (E0), with a skid register behind it because
// tlp_in_ready comes from a flop. The cutter turns each supported TLP into pieces that lie inside
// one aligned 64-byte block and hands one piece start or payload beat per cycle to E1. Payload is
// address aligned, so a write is cut on beat boundaries: each beat either starts a piece or
// continues the current one. A read has no payload and holds E0 for one cycle per piece.
module tte_ingress
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // PCIe in
    input  logic         tlp_in_valid,
    output logic         tlp_in_ready,
    input  logic         tlp_in_sop,
    input  logic         tlp_in_eop,
    input  logic [127:0] tlp_in_hdr,
    input  logic [127:0] tlp_in_data,
    output logic         tlp_in_np_ok,
    output logic         tlp_in_cpl_ok,

    // room behind the pipeline
    input  logic [8:0]   tag_free_count,
    input  logic         tag_quarantine,
    input  logic         tag_take_pending,
    input  logic [4:0]   np_free,
    input  logic [4:0]   cpl_free,
    input  logic [5:0]   stage_completion_count,
    input  logic         piece_hold,

    // window lookup
    output logic         lookup,
    output logic         lookup_completion,
    output logic [15:0]  lookup_address,
    output logic [15:0]  lookup_requester,

    // E1
    output logic         piece_valid,
    output logic [1:0]   piece_class,
    output logic [105:0] piece_fields,
    output logic [2:0]   piece_beats,
    output logic         piece_first,
    output logic         piece_last,
    output logic [9:0]   piece_tag,
    output logic [6:0]   piece_lower_address,
    output logic [11:0]  piece_byte_count,
    output logic         beat_valid,
    output logic [1:0]   beat_number,
    output logic [127:0] beat_data,

    output logic         ev_unsupported
);

    localparam int F = HDR_FIELDS_LSB;
    localparam int MAX_READ_PIECES = 9;

    typedef enum logic [2:0] {
        IDLE,
        WRITE,
        COMPLETION,
        READ,
        DROP
    } mode_t;

    // skid and ingress registers
    logic         skid_valid;
    logic         skid_sop;
    logic         skid_eop;
    logic [127:0] skid_hdr;
    logic [127:0] skid_data;
    logic         skid_np_ok;
    logic         skid_cpl_ok;

    logic         skid_split;
    logic [61:0]  skid_address;

    logic         e0_valid;
    logic         e0_split;
    logic [61:0]  e0_address;
    logic         e0_sop;
    logic         e0_eop;
    logic [127:0] e0_hdr;
    logic [127:0] e0_data;
    logic         e0_np_ok;
    logic         e0_cpl_ok;

    logic accept;
    logic e0_done;
    logic e0_free;
    logic skid_valid_next;

    assign accept          = tlp_in_valid && tlp_in_ready;
    assign e0_free         = !e0_valid || e0_done;
    assign skid_valid_next = !e0_free && (skid_valid || accept);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid   <= 1'b0;
            e0_valid     <= 1'b0;
            tlp_in_ready <= 1'b0;
        end else begin
            skid_valid   <= skid_valid_next;
            tlp_in_ready <= !skid_valid_next;
            if (e0_free) begin
                e0_valid <= skid_valid || accept;
            end
        end
    end

    // A read that needs more than one piece holds E0. This is decided as the beat arrives, so
    // the E0 load enable does not wait for the address arithmetic.
    function automatic logic read_splits(input logic [127:0] hdr);
        logic [9:0] length;
        logic [3:0] start;
        logic [4:0] room;
        length = hdr[9:0];
        start  = hdr[29] ? hdr[101:98] : hdr[69:66];
        room   = 5'd16 - {1'b0, start};
        read_splits = (hdr[28:24] == TYPE_MEMORY)
                   && (hdr[31:29] == FMT_3DW_NO_DATA || hdr[31:29] == FMT_4DW_NO_DATA)
                   && (length != 10'd0) && (length <= 10'd128)
                   && !((length[9:5] == 5'd0) && (length[4:0] <= room));
    endfunction

    // The 3DW or 4DW address is chosen as the beat arrives, so the format bit does not fan out
    // into the E0 paths.
    function automatic logic [61:0] address_of(input logic [127:0] hdr);
        address_of = hdr[29] ? {hdr[95:64], hdr[127:98]} : {32'h0, hdr[95:66]};
    endfunction

    // The skid register takes every beat offered while tlp_in_ready is high, and skid_valid
    // says whether it holds one.
    always_ff @(posedge clk) begin
        if (tlp_in_ready) begin
            skid_split   <= read_splits(tlp_in_hdr);
            skid_address <= address_of(tlp_in_hdr);
            skid_sop     <= tlp_in_sop;
            skid_eop     <= tlp_in_eop;
            skid_hdr     <= tlp_in_hdr;
            skid_data    <= tlp_in_data;
            skid_np_ok   <= tlp_in_np_ok;
            skid_cpl_ok  <= tlp_in_cpl_ok;
        end
        if (e0_free && skid_valid) begin
            e0_split   <= skid_split;
            e0_address <= skid_address;
            e0_sop     <= skid_sop;
            e0_eop     <= skid_eop;
            e0_hdr     <= skid_hdr;
            e0_data    <= skid_data;
            e0_np_ok   <= skid_np_ok;
            e0_cpl_ok  <= skid_cpl_ok;
        end else if (e0_free) begin
            e0_split   <= read_splits(tlp_in_hdr);
            e0_address <= address_of(tlp_in_hdr);
            e0_sop     <= tlp_in_sop;
            e0_eop     <= tlp_in_eop;
            e0_hdr     <= tlp_in_hdr;
            e0_data    <= tlp_in_data;
            e0_np_ok   <= tlp_in_np_ok;
            e0_cpl_ok  <= tlp_in_cpl_ok;
        end
    end

    // header decode
    logic [2:0]  fmt;
    logic [4:0]  tlp_type;
    logic [9:0]  length_field;
    logic [61:0] header_address;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [15:0] requester;
    logic [9:0]  request_tag;
    logic [2:0]  traffic_class;
    logic [2:0]  attributes;
    logic [6:0]  completion_lower_address;

    assign fmt                      = e0_hdr[31:29];
    assign tlp_type                 = e0_hdr[28:24];
    assign length_field             = e0_hdr[9:0];
    assign header_address           = e0_address;
    assign first_be                 = e0_hdr[35:32];
    assign last_be                  = e0_hdr[39:36];
    assign requester                = e0_hdr[63:48];
    assign request_tag              = {e0_hdr[23], e0_hdr[19], e0_hdr[47:40]};
    assign traffic_class            = e0_hdr[22:20];
    assign attributes               = {e0_hdr[18], e0_hdr[13], e0_hdr[12]};
    assign completion_lower_address = e0_hdr[70:64];

    logic is_write;
    logic is_read;
    logic is_completion;
    logic is_completion_data;

    assign is_write           = (tlp_type == TYPE_MEMORY) && (fmt == FMT_3DW_DATA || fmt == FMT_4DW_DATA);
    assign is_read            = (tlp_type == TYPE_MEMORY) && (fmt == FMT_3DW_NO_DATA || fmt == FMT_4DW_NO_DATA);
    assign is_completion      = (tlp_type == TYPE_COMPLETION) && (fmt == FMT_3DW_NO_DATA);
    assign is_completion_data = (tlp_type == TYPE_COMPLETION) && (fmt == FMT_3DW_DATA);

    // first piece ends at the first 64-byte boundary
    logic [4:0] first_room;
    logic       first_fits;
    logic [4:0] first_length;
    logic [9:0] first_remaining;
    logic [4:0] completion_room;

    assign first_room      = 5'd16 - {1'b0, header_address[3:0]};
    assign first_fits      = (length_field[9:5] == 5'd0) && (length_field[4:0] <= first_room);
    assign first_length    = first_fits ? length_field[4:0] : first_room;
    assign first_remaining = length_field - {5'd0, first_length};
    assign completion_room = 5'd16 - {1'b0, completion_lower_address[5:2]};

    logic supported;

    always_comb begin
        supported = 1'b0;
        if (is_write) begin
            supported = (length_field != 10'd0) && (length_field <= 10'd64);
        end else if (is_read) begin
            supported = e0_np_ok && (length_field != 10'd0) && (length_field <= 10'd128);
        end else if (is_completion) begin
            supported = e0_cpl_ok;
        end else if (is_completion_data) begin
            supported = e0_cpl_ok && (length_field != 10'd0) && (length_field[9:5] == 5'd0)
                     && (length_field[4:0] <= completion_room);
        end
    end

    // cutter state
    mode_t       mode;
    logic [57:0] next_block;
    logic [7:0]  remaining;
    logic [11:0] byte_count_left;
    logic [1:0]  piece_beats_left;
    logic [1:0]  next_beat;
    logic [3:0]  saved_last_be;
    logic [15:0] saved_requester;
    logic [9:0]  saved_tag;
    logic [2:0]  saved_traffic_class;
    logic [2:0]  saved_attributes;

    logic from_header;

    assign from_header = e0_sop && (mode != READ);

    // the piece at the cutter
    logic [61:0] cut_address;
    logic [4:0]  cut_length;
    logic        cut_last;
    logic [3:0]  cut_last_be_source;
    logic [7:0]  cut_remaining;
    logic [4:0]  state_length;

    assign state_length       = (remaining >= 8'd16) ? 5'd16 : remaining[4:0];
    assign cut_address        = from_header ? header_address : {next_block, 4'h0};
    assign cut_length         = from_header ? first_length : state_length;
    assign cut_last           = from_header ? first_fits : (remaining <= 8'd16);
    assign cut_last_be_source = from_header ? last_be : saved_last_be;
    assign cut_remaining      = from_header ? first_remaining[7:0] : remaining - {3'd0, state_length};

    logic [4:0] cut_end;
    logic [2:0] cut_beats;

    assign cut_end   = {1'b0, cut_address[3:0]} + cut_length - 5'd1;
    assign cut_beats = {1'b0, cut_end[3:2]} - {1'b0, cut_address[3:2]} + 3'd1;

    logic [3:0] cut_first_be;
    logic [3:0] cut_last_be;

    always_comb begin
        if (from_header) begin
            cut_first_be = first_be;
        end else if (cut_length == 5'd1) begin
            cut_first_be = cut_last_be_source;
        end else begin
            cut_first_be = 4'hF;
        end
        if (cut_length == 5'd1) begin
            cut_last_be = 4'h0;
        end else if (cut_last) begin
            cut_last_be = cut_last_be_source;
        end else begin
            cut_last_be = 4'hF;
        end
    end

    // byte positions inside the enables
    function automatic logic [1:0] lowest_byte(input logic [3:0] enables);
        casez (enables)
            4'b???1: lowest_byte = 2'd0;
            4'b??10: lowest_byte = 2'd1;
            4'b?100: lowest_byte = 2'd2;
            4'b1000: lowest_byte = 2'd3;
            default: lowest_byte = 2'd0;
        endcase
    endfunction

    function automatic logic [1:0] highest_byte(input logic [3:0] enables);
        casez (enables)
            4'b1???: highest_byte = 2'd3;
            4'b01??: highest_byte = 2'd2;
            4'b001?: highest_byte = 2'd1;
            default: highest_byte = 2'd0;
        endcase
    endfunction

    // read byte counts, of the original from this piece on
    logic [11:0] total_bytes;
    logic [11:0] trailing_bytes;
    logic [11:0] cut_byte_count;
    logic [11:0] cut_byte_count_next;

    assign trailing_bytes = 12'd3 - {10'd0, highest_byte(last_be)};

    always_comb begin
        if (length_field == 10'd1) begin
            if (first_be == 4'h0) begin
                total_bytes = 12'd1;
            end else begin
                total_bytes = {10'd0, highest_byte(first_be)} - {10'd0, lowest_byte(first_be)} + 12'd1;
            end
        end else begin
            total_bytes = {length_field, 2'b00} - {10'd0, lowest_byte(first_be)} - trailing_bytes;
        end
    end

    assign cut_byte_count      = from_header ? total_bytes : byte_count_left;
    assign cut_byte_count_next = from_header ? {first_remaining, 2'b00} - trailing_bytes : byte_count_left - 12'd64;

    // one step per cycle while E1 can take it
    logic e1_free;
    logic step;

    assign e1_free = !(piece_valid && piece_hold);
    assign step    = e0_valid && e1_free;

    logic  emit_piece;
    logic  emit_beat;
    logic  emit_read;
    logic  drop_start;
    mode_t mode_next;

    always_comb begin
        emit_piece = 1'b0;
        emit_beat  = 1'b0;
        emit_read  = 1'b0;
        drop_start = 1'b0;
        mode_next  = mode;
        if (mode == READ) begin
            emit_piece = 1'b1;
            emit_read  = 1'b1;
            mode_next  = mode_t'(cut_last ? IDLE : READ);
        end else if (e0_sop) begin
            if (!supported) begin
                drop_start = 1'b1;
                mode_next  = mode_t'(e0_eop ? IDLE : DROP);
            end else if (is_read) begin
                emit_piece = 1'b1;
                emit_read  = 1'b1;
                mode_next  = mode_t'(cut_last ? IDLE : READ);
            end else if (is_write) begin
                emit_piece = 1'b1;
                emit_beat  = 1'b1;
                mode_next  = mode_t'(e0_eop ? IDLE : WRITE);
            end else begin
                emit_piece = 1'b1;
                emit_beat  = is_completion_data;
                mode_next  = mode_t'(e0_eop ? IDLE : COMPLETION);
            end
        end else begin
            case (mode)
                WRITE: begin
                    emit_piece = (piece_beats_left == 2'd0) && (remaining != 8'd0);
                    emit_beat  = (piece_beats_left != 2'd0) || (remaining != 8'd0);
                    mode_next  = mode_t'(e0_eop ? IDLE : WRITE);
                end
                COMPLETION: begin
                    emit_beat = 1'b1;
                    mode_next = mode_t'(e0_eop ? IDLE : COMPLETION);
                end
                default: begin
                    mode_next = mode_t'(e0_eop ? IDLE : mode);
                end
            endcase
        end
    end

    assign e0_done = step && !((mode == READ) ? (remaining > 8'd16) : (e0_sop && e0_np_ok && e0_split));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode <= IDLE;
        end else if (step) begin
            mode <= mode_next;
        end
    end

    // block after the piece, with a log-depth carry
    function automatic logic [57:0] block_after(input logic [57:0] block);
        logic [57:0] carry;
        carry = {block[56:0], 1'b1};
        for (int span = 1; span < 58; span = span * 2) begin
            carry = carry & ~(~carry << span);
        end
        return block ^ carry;
    endfunction

    logic [57:0] header_block_after;

    assign header_block_after = block_after(e0_address[61:4]);

    always_ff @(posedge clk) begin
        if (step && emit_piece) begin
            next_block      <= from_header ? header_block_after : block_after(next_block);
            remaining       <= cut_remaining;
            byte_count_left <= cut_byte_count_next;
        end
        if (step && emit_piece && emit_beat) begin
            piece_beats_left <= cut_beats[1:0] - 2'd1;
            next_beat        <= 2'd1;
        end else if (step && emit_beat) begin
            piece_beats_left <= piece_beats_left - 2'd1;
            next_beat        <= next_beat + 2'd1;
        end
        if (step && from_header) begin
            saved_last_be       <= last_be;
            saved_requester     <= requester;
            saved_tag           <= request_tag;
            saved_traffic_class <= traffic_class;
            saved_attributes    <= attributes;
        end
    end

    // window lookup with the first piece
    assign lookup            = step && from_header && supported;
    assign lookup_completion = is_completion || is_completion_data;
    assign lookup_address    = header_address[29:14];
    assign lookup_requester  = e0_hdr[95:80];

    // T-PDU fields of the piece
    logic [105:0] cut_fields;
    logic [1:0]   cut_class;
    logic [15:0]  cut_requester;
    logic [9:0]   cut_tag;
    logic [2:0]   cut_traffic_class;
    logic [2:0]   cut_attributes;
    logic [2:0]   cut_data_beats;

    assign cut_requester     = from_header ? requester : saved_requester;
    assign cut_tag           = from_header ? request_tag : saved_tag;
    assign cut_traffic_class = from_header ? traffic_class : saved_traffic_class;
    assign cut_attributes    = from_header ? attributes : saved_attributes;

    always_comb begin
        cut_fields = '0;
        if (from_header && (is_completion || is_completion_data)) begin
            cut_class                                   = CLASS_COMPLETION;
            cut_fields[CPL_COMPLETER_LSB - F +: 16]     = e0_hdr[63:48];
            cut_fields[CPL_STATUS_LSB - F +: 3]         = e0_hdr[47:45];
            cut_fields[CPL_BCM - F]                     = e0_hdr[44];
            cut_fields[CPL_BYTE_COUNT_LSB - F +: 12]    = e0_hdr[43:32];
            cut_fields[CPL_REQUESTER_LSB - F +: 16]     = e0_hdr[95:80];
            cut_fields[CPL_TAG_LSB - F +: 10]           = {e0_hdr[23], e0_hdr[19], e0_hdr[79:72]};
            cut_fields[CPL_LOWER_ADDR_LSB - F +: 7]     = completion_lower_address;
            cut_fields[CPL_LENGTH_LSB - F +: 5]         = is_completion_data ? length_field[4:0] : 5'd0;
            cut_fields[CPL_TC_LSB - F +: 3]             = traffic_class;
            cut_fields[CPL_ATTR_LSB - F +: 3]           = attributes;
        end else begin
            cut_class                                   = emit_read ? CLASS_NONPOSTED : CLASS_POSTED;
            cut_fields[REQ_ADDRESS_LSB - F +: 62]       = cut_address;
            cut_fields[REQ_LENGTH_LSB - F +: 5]         = cut_length;
            cut_fields[REQ_FIRST_BE_LSB - F +: 4]       = cut_first_be;
            cut_fields[REQ_LAST_BE_LSB - F +: 4]        = cut_last_be;
            cut_fields[REQ_REQUESTER_LSB - F +: 16]     = cut_requester;
            cut_fields[REQ_TC_LSB - F +: 3]             = cut_traffic_class;
            cut_fields[REQ_ATTR_LSB - F +: 3]           = cut_attributes;
            cut_fields[REQ_TAG_LSB - F +: 8]            = cut_tag[7:0];
        end
    end

    logic [4:0] completion_end;

    assign completion_end = {1'b0, completion_lower_address[5:2]} + length_field[4:0] - 5'd1;

    always_comb begin
        if (from_header && is_completion) begin
            cut_data_beats = 3'd0;
        end else if (from_header && is_completion_data) begin
            cut_data_beats = {1'b0, completion_end[3:2]} - {1'b0, completion_lower_address[5:4]} + 3'd1;
        end else if (emit_read) begin
            cut_data_beats = 3'd0;
        end else begin
            cut_data_beats = cut_beats;
        end
    end

    // E1 register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            piece_valid    <= 1'b0;
            beat_valid     <= 1'b0;
            ev_unsupported <= 1'b0;
        end else begin
            ev_unsupported <= step && drop_start;
            if (e1_free) begin
                piece_valid <= step && emit_piece;
                beat_valid  <= step && emit_beat;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step && emit_piece) begin
            piece_class         <= cut_class;
            piece_fields        <= cut_fields;
            piece_beats         <= cut_data_beats;
            piece_first         <= from_header;
            piece_last          <= cut_last;
            piece_tag           <= cut_tag;
            piece_lower_address <= {cut_address[4:0], lowest_byte(cut_first_be)};
            piece_byte_count    <= cut_byte_count;
        end
        if (step && emit_beat) begin
            beat_number <= emit_piece ? 2'd0 : next_beat;
            beat_data   <= e0_data;
        end
    end

    // read pieces still ahead of the tag allocation
    logic [3:0] read_pieces_left;
    logic [5:0] np_pending;
    logic [5:0] np_need;

    assign read_pieces_left = remaining[7:4] + {3'd0, remaining[3:0] != 4'd0};

    always_comb begin
        np_pending = 6'(piece_valid && piece_class == CLASS_NONPOSTED);
        if (e0_valid && mode == READ) begin
            np_pending = np_pending + {2'd0, read_pieces_left};
        end else if (e0_valid && e0_sop && is_read) begin
            np_pending = np_pending + 6'(MAX_READ_PIECES);
        end
        if (skid_valid || (tlp_in_ready && tlp_in_np_ok)) begin
            np_need = np_pending + 6'(2 * MAX_READ_PIECES);
        end else begin
            np_need = np_pending + 6'(MAX_READ_PIECES);
        end
    end

    // completions ahead of the queue and staging allocation
    logic [2:0] cpl_pending;
    logic [5:0] cpl_beats_pending;
    logic       e0_completion_start;
    logic       e1_completion;
    logic       maybe_completion;

    assign e0_completion_start = e0_valid && from_header && (is_completion || is_completion_data);
    assign e1_completion       = piece_valid && (piece_class == CLASS_COMPLETION);
    assign maybe_completion    = skid_valid || (tlp_in_ready && tlp_in_cpl_ok);

    assign cpl_pending       = 3'(e1_completion) + 3'(e0_completion_start) + 3'(maybe_completion) + 3'd1;
    assign cpl_beats_pending = (e1_completion ? {3'd0, piece_beats} : 6'd0)
                             + (e0_completion_start ? 6'd4 : 6'd0)
                             + (maybe_completion ? 6'd4 : 6'd0)
                             + 6'd4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tlp_in_np_ok  <= 1'b0;
            tlp_in_cpl_ok <= 1'b0;
        end else begin
            tlp_in_np_ok  <= !tag_quarantine
                          && (tag_free_count >= {3'd0, np_need} + 9'(tag_take_pending))
                          && ({1'b0, np_free} >= np_need);
            tlp_in_cpl_ok <= ({2'd0, cpl_free} >= {4'd0, cpl_pending})
                          && ({1'b0, stage_completion_count} + {1'b0, cpl_beats_pending} <= 7'(STAGE_CPL_BEATS));
        end
    end

endmodule
