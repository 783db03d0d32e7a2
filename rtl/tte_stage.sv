// Staging buffer for transmit payload, with its beat free list
//
// Payload of posted writes and of completions from tlp_in waits here, 16 bytes per beat, in two
// 128x64 register files side by side. A piece takes all its beats from the free list in the cycle
// it is allocated, and each beat is written to the macros in the cycle after it arrives. The
// free list is a FIFO of beat indices in four interleaved banks, so the four indices at its head
// can be read at once, and the segmenter returns each beat after it has read it.
module tte_stage
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // allocation by the ingress pipeline
    input  logic [2:0]   alloc_count,
    input  logic         alloc_completion,
    output logic [27:0]  alloc_index,
    output logic [7:0]   free_count,
    output logic [5:0]   completion_count,

    // beat write, beat 0 in the allocation cycle
    input  logic         write_valid,
    input  logic [1:0]   write_beat,
    input  logic [127:0] write_data,

    // segmenter side
    input  logic         stage_read_enable,
    input  logic [6:0]   stage_read_index,
    output logic [127:0] stage_read_data,
    output logic [127:0] stage_written,
    input  logic         stage_free_valid,
    input  logic [6:0]   stage_free_index
);

    localparam int ROWS = STAGE_BEATS / 4;

    // free list banks
    logic [6:0] bank [4][ROWS];
    logic [6:0] head;
    logic [6:0] tail;
    logic [6:0] bank_out [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_out[b] = bank[b][head[6:2] + 5'(b < int'(head[1:0]))];
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            alloc_index[7*k +: 7] = bank_out[2'(head[1:0] + 2'(k))];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < 4; b++) begin
                for (int r = 0; r < ROWS; r++) begin
                    bank[b][r] <= 7'(4 * r + b);
                end
            end
            head       <= 7'd0;
            tail       <= 7'd0;
            free_count <= 8'(STAGE_BEATS);
        end else begin
            if (stage_free_valid) begin
                bank[tail[1:0]][tail[6:2]] <= stage_free_index;
                tail                       <= tail + 7'd1;
            end
            head       <= head + 7'(alloc_count);
            free_count <= free_count - 8'(alloc_count) + 8'(stage_free_valid);
        end
    end

    // indices of the piece being written
    logic [27:0] piece_index;
    logic        piece_completion;

    always_ff @(posedge clk) begin
        if (alloc_count != 3'd0) begin
            piece_index      <= alloc_index;
            piece_completion <= alloc_completion;
        end
    end

    logic [6:0] write_index;
    logic       write_completion;

    assign write_index      = (write_beat == 2'd0) ? alloc_index[6:0] : piece_index[7*write_beat +: 7];
    assign write_completion = (write_beat == 2'd0) ? alloc_completion : piece_completion;

    // The write goes to the macros one cycle later, to keep the free list search and the beat
    // decode in separate cycles. Beat 0 is still written two cycles before the segmenter reads it.
    logic         macro_write;
    logic [6:0]   macro_index;
    logic [127:0] macro_data;
    logic         macro_completion;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            macro_write <= 1'b0;
        end else begin
            macro_write <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            macro_index      <= write_index;
            macro_data       <= write_data;
            macro_completion <= write_completion;
        end
    end

    // written and completion flags per beat
    logic [STAGE_BEATS-1:0] completion_beat;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_written    <= '0;
            completion_beat  <= '0;
            completion_count <= 6'd0;
        end else begin
            if (macro_write) begin
                stage_written[macro_index]   <= 1'b1;
                completion_beat[macro_index] <= macro_completion;
            end
            if (stage_free_valid) begin
                stage_written[stage_free_index] <= 1'b0;
            end
            completion_count <= completion_count
                              + (alloc_completion ? 6'(alloc_count) : 6'd0)
                              - 6'(stage_free_valid && completion_beat[stage_free_index]);
        end
    end

    // macros, bits 63:0 and 127:64
    tte_rf_128x64 u_low (
        .clk          (clk),
        .write_enable (macro_write),
        .write_addr   (macro_index),
        .write_data   (macro_data[63:0]),
        .read_enable  (stage_read_enable),
        .read_addr    (stage_read_index),
        .read_data    (stage_read_data[63:0])
    );

    tte_rf_128x64 u_high (
        .clk          (clk),
        .write_enable (macro_write),
        .write_addr   (macro_index),
        .write_data   (macro_data[127:64]),
        .read_enable  (stage_read_enable),
        .read_addr    (stage_read_index),
        .read_data    (stage_read_data[127:64])
    );

endmodule
