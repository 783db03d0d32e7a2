// Age matrix over the posted tracking entries, oldest valid entry as a one-hot
module tte_order_age_matrix
    import tte_pkg::*;
(
    input  logic                          clk,
    input  logic                          alloc,
    input  logic [POSTED_TRACK_DEPTH-1:0] alloc_slot,
    input  logic [POSTED_TRACK_DEPTH-1:0] valid,
    output logic [POSTED_TRACK_DEPTH-1:0] oldest
);

    localparam int DEPTH = POSTED_TRACK_DEPTH;

    // younger[i][j], for i < j, is set when entry j came after entry i
    logic [DEPTH-1:0] younger [DEPTH];

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = i + 1; j < DEPTH; j++) begin
                if (alloc && alloc_slot[j]) begin
                    younger[i][j] <= 1'b1;
                end else if (alloc && alloc_slot[i]) begin
                    younger[i][j] <= 1'b0;
                end
            end
        end
    end

    // an entry is oldest when no valid entry is older
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            oldest[i] = valid[i];
            for (int j = 0; j < DEPTH; j++) begin
                if (j < i && valid[j] && younger[j][i]) begin
                    oldest[i] = 1'b0;
                end
                if (j > i && valid[j] && !younger[i][j]) begin
                    oldest[i] = 1'b0;
                end
            end
        end
    end

endmodule
