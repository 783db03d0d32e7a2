// Granted credit totals and the update field that each header beat carries
module tte_credit_advertise
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         credit_free_valid,
    input  logic         credit_free_class,
    input  logic [3:0]   credit_free_cport,
    input  logic [255:0] cfg_credit_grant,

    input  logic         header_start,
    input  logic         credit_init_start,

    output logic [11:0]  update,
    output logic         any_changed
);

    // counter i is class i[4], CPort i[3:0]
    logic [CREDIT_WIDTH-1:0] total [32];
    logic [31:0]             changed;
    logic [4:0]              round;

    // lowest changed counter, else the round
    logic [4:0] lowest;
    logic [4:0] selected;

    always_comb begin
        lowest = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (changed[i]) begin
                lowest = 5'(i);
            end
        end
    end

    assign any_changed = |changed;
    assign selected    = any_changed ? lowest : round;
    assign update      = {total[selected], selected[3:0], selected[4], 1'b1};

    // totals and changed flags
    logic [4:0] free_counter;

    assign free_counter = {credit_free_class, credit_free_cport};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 32; i++) begin
                total[i] <= '0;
            end
            changed <= '0;
            round   <= '0;
        end else if (credit_init_start) begin
            for (int n = 0; n < 16; n++) begin
                total[n]      <= {1'b0, cfg_credit_grant[16*n +: 5]};
                total[16 + n] <= {1'b0, cfg_credit_grant[16*n + 8 +: 5]};
            end
            changed <= '0;
        end else begin
            // A free of the counter just sent keeps its flag, because the header took the old total.
            for (int i = 0; i < 32; i++) begin
                if (credit_free_valid && free_counter == 5'(i)) begin
                    total[i]   <= total[i] + 1'b1;
                    changed[i] <= 1'b1;
                end else if (header_start && selected == 5'(i)) begin
                    changed[i] <= 1'b0;
                end
            end
            if (header_start && !any_changed) begin
                round <= round + 1'b1;
            end
        end
    end

endmodule
