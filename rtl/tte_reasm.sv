// Completion reassembly: checks each received completion against its tag, writes its data beats
// into the tag's 64-byte slot and reports the end of the completion to the tag state.
// The slot spans four banks (bank = address bits 5:4, word = tag). A data write wins its bank, and
// an egress read of the same bank in that cycle is refused and retried.
module tte_reasm
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    // completion beats from the parser
    input  logic [127:0] pdu_data,
    input  logic         pdu_first,
    input  logic         pdu_last,
    input  logic         cpl_valid,
    input  logic [7:0]   cpl_tag,
    // tag lookup, registered
    input  logic         lookup_waiting,
    input  logic         lookup_generation,
    input  logic [3:0]   lookup_missing,
    // end of a completion
    output logic         end_valid,
    output logic         end_ok,
    output logic [255:0] end_select,
    output logic         end_done,
    output logic [3:0]   end_missing,
    // slot reads by the egress
    input  logic         read_enable,
    input  logic [1:0]   read_bank,
    input  logic [7:0]   read_tag,
    output logic         read_grant,
    output logic [127:0] read_data
);

    logic [127:0] beat_data;
    logic         beat_first;
    logic         beat_last;
    logic         beat_valid;
    logic [7:0]   beat_tag;

    logic         current_generation;
    logic         current_ok;
    logic [1:0]   current_status;
    logic         current_done;
    logic [3:0]   current_missing;
    logic [1:0]   current_bank;
    logic [7:0]   end_tag;
    logic         older_valid;
    logic         older_ok;
    logic [7:0]   older_tag;
    logic         older_done;
    logic [3:0]   older_missing;

    logic         header_t8;
    logic         header_t9;
    logic [2:0]   header_status;
    logic [4:0]   header_length;
    logic [4:0]   length_less_one;
    logic [1:0]   header_bank;
    logic         header;
    logic         waiting;
    logic [3:0]   missing;
    logic         bypass;
    logic         bypass_older;
    logic         header_ok;
    logic         beat_ok;
    logic         final_ok;
    logic [1:0]   status_code;
    logic         done;
    logic [3:0]   missing_after;

    logic         write_valid;
    logic [1:0]   write_bank;
    logic [7:0]   write_tag;
    logic [127:0] write_data;
    logic [1:0]   read_bank_last;
    logic [127:0] bank_data [4];

    // The beat waits a cycle here, while the tag state is looked up with cpl_tag.
    always_ff @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= cpl_valid;
    end

    always_ff @(posedge clk) begin
        beat_data  <= pdu_data;
        beat_first <= pdu_first;
        beat_last  <= pdu_last;
        beat_tag   <= cpl_tag;
    end

    // header fields
    assign header        = beat_valid && beat_first;
    assign header_t8     = beat_data[CPL_TAG_LSB + 8];
    assign header_t9     = beat_data[CPL_TAG_LSB + 9];
    assign header_status = beat_data[CPL_STATUS_LSB +: 3];
    assign header_length = beat_data[CPL_LENGTH_LSB +: 5];
    assign length_less_one = header_length - 5'd1;
    assign header_bank   = beat_data[CPL_LOWER_ADDR_LSB + 4 +: 2];

    // Reserved status values are taken as Unsupported Request.
    always_comb begin
        case (header_status)
            STATUS_SC: status_code = 2'd0;
            3'b010:    status_code = 2'd2;
            STATUS_CA: status_code = 2'd3;
            default:   status_code = 2'd1;
        endcase
    end

    // tag check
    // The lookup was registered a cycle ago, so it misses the ends of the last two completions:
    // the one in the end register and the one that the tag state took at the last edge. A
    // completion for the same tag takes its state from them, the newer first.
    assign bypass       = end_valid && end_ok && (end_tag == beat_tag);
    assign bypass_older = older_valid && older_ok && (older_tag == beat_tag);

    always_comb begin
        if (bypass) begin
            waiting = !end_done;
            missing = end_missing;
        end else if (bypass_older) begin
            waiting = !older_done;
            missing = older_missing;
        end else begin
            waiting = lookup_waiting;
            missing = lookup_missing;
        end
    end

    // The tag state counts missing doublewords minus one.
    assign done          = (status_code != 2'd0) || (length_less_one == {1'b0, missing});
    assign missing_after = done ? {2'd0, status_code} : missing - header_length[3:0];

    assign header_ok = waiting && (lookup_generation == header_t8) && !header_t9
                       && ((status_code != 2'd0) || ((header_length != 5'd0) && (length_less_one <= {1'b0, missing})));

    assign beat_ok  = current_ok && waiting && (lookup_generation == current_generation);
    assign final_ok = header ? header_ok : beat_ok;

    always_ff @(posedge clk) begin
        if (header) begin
            current_generation <= header_t8;
            current_ok         <= header_ok;
            current_status     <= status_code;
            current_done       <= done;
            current_missing    <= missing_after;
            current_bank       <= header_bank;
        end else if (beat_valid) begin
            current_bank       <= current_bank + 2'd1;
        end
    end

    // end of completion
    always_ff @(posedge clk) begin
        if (!rst_n)
            end_valid <= 1'b0;
        else
            end_valid <= beat_valid && beat_last;
    end

    always_ff @(posedge clk) begin
        if (beat_valid && beat_last) begin
            end_ok  <= final_ok;
            end_tag <= beat_tag;
            for (int tag = 0; tag < 256; tag++)
                end_select[tag] <= (beat_tag == 8'(tag));
            if (header) begin
                end_done    <= done;
                end_missing <= missing_after;
            end else begin
                end_done    <= current_done;
                end_missing <= current_missing;
            end
        end
    end

    // end taken by the tag state at the last edge
    always_ff @(posedge clk) begin
        if (!rst_n)
            older_valid <= 1'b0;
        else
            older_valid <= end_valid;
    end

    always_ff @(posedge clk) begin
        older_ok      <= end_ok;
        older_tag     <= end_tag;
        older_done    <= end_done;
        older_missing <= end_missing;
    end

    // data write register
    always_ff @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= beat_valid && !beat_first && beat_ok && (current_status == 2'd0);
    end

    always_ff @(posedge clk) begin
        if (beat_valid && !beat_first) begin
            write_bank <= current_bank;
            write_tag  <= beat_tag;
            write_data <= beat_data;
        end
    end

    // banks
    assign read_grant = read_enable && !(write_valid && (write_bank == read_bank));

    always_ff @(posedge clk) begin
        if (read_grant)
            read_bank_last <= read_bank;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic bank_write;
        logic bank_read;

        assign bank_write = write_valid && (write_bank == bank);
        assign bank_read  = read_grant && (read_bank == bank);

        tte_ram_256x128 u_ram (
            .clk          (clk),
            .enable       (bank_write || bank_read),
            .write_enable (bank_write),
            .addr         (bank_write ? write_tag : read_tag),
            .write_data   (write_data),
            .read_data    (bank_data[bank])
        );
    end

    assign read_data = bank_data[read_bank_last];

endmodule
