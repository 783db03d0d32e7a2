// Lane deskew: reads the four lane FIFOs in the same cycle and realigns them on alignment marks.
// A core reset or a lane reset flushes every FIFO by loading the read pointers from the
// synchronized write pointers. After a flush, or when the marks of one beat disagree, each lane
// drops words until its head word carries the mark, and the marked words then form the next beat.
module tte_rx_deskew (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   lane_rst_n_async,
    // lane FIFOs
    input  logic [3:0]   lane_ready,
    input  logic [127:0] lane_data,
    input  logic [3:0]   lane_mark,
    output logic [3:0]   lane_read,
    output logic         lane_flush,
    // beats to the parser
    output logic         beat_valid,
    output logic         beat_mark,
    output logic [127:0] beat_data,
    output logic         rx_lane_reset_seen
);

    logic [3:0] lane_rst_n;
    logic       lane_reset_any;
    logic [1:0] flush_tail;
    logic       lane_reset_pending;
    logic       aligned;
    logic       all_ready;
    logic       all_marked;
    logic       marks_agree;
    logic       take_beat;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset_sync
        tte_sync u_lane_reset_sync (
            .clk      (clk),
            .async_in (lane_rst_n_async[lane]),
            .sync_out (lane_rst_n[lane])
        );
    end

    assign lane_reset_any = !(&lane_rst_n);

    // flush
    // The flush is held three cycles past the last reset so that a write pointer cleared late in a
    // lane reset has passed its synchronizer before the read pointers are taken from it.
    always_ff @(posedge clk) begin
        if (!rst_n || lane_reset_any)
            flush_tail <= 2'd3;
        else if (flush_tail != 2'd0)
            flush_tail <= flush_tail - 2'd1;
    end

    assign lane_flush = !rst_n || lane_reset_any || (flush_tail != 2'd0);

    // lane reset report, once the flush is over
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_reset_pending <= 1'b0;
            rx_lane_reset_seen <= 1'b0;
        end else begin
            rx_lane_reset_seen <= lane_reset_pending && !lane_flush;
            if (lane_reset_any)
                lane_reset_pending <= 1'b1;
            else if (!lane_flush)
                lane_reset_pending <= 1'b0;
        end
    end

    // lockstep read
    assign all_ready   = &lane_ready;
    assign all_marked  = &lane_mark;
    assign marks_agree = all_marked || !(|lane_mark);

    assign take_beat = !lane_flush && all_ready && (aligned ? marks_agree : all_marked);

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_flush)
                lane_read[lane] = 1'b0;
            else if (take_beat)
                lane_read[lane] = 1'b1;
            else
                lane_read[lane] = !aligned && lane_ready[lane] && !lane_mark[lane];
        end
    end

    always_ff @(posedge clk) begin
        if (lane_flush)
            aligned <= 1'b0;
        else if (take_beat)
            aligned <= 1'b1;
        else if (all_ready && !marks_agree)
            aligned <= 1'b0;
    end

    // beat register
    always_ff @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= take_beat;
    end

    always_ff @(posedge clk) begin
        if (take_beat) begin
            beat_data <= lane_data;
            beat_mark <= all_marked;
        end
    end

endmodule
