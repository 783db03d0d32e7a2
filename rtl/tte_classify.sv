// CPort of a TLP from the address and requester ID windows
module tte_classify
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // first piece of a TLP, from the ingress register
    input  logic         lookup,
    input  logic         lookup_completion,
    input  logic [15:0]  lookup_address,
    input  logic [15:0]  lookup_requester,

    input  logic [255:0] cfg_addr_base,
    input  logic [255:0] cfg_addr_mask,
    input  logic [255:0] cfg_rid_base,
    input  logic [255:0] cfg_rid_mask,

    output logic [3:0]   cport,
    output logic         ev_unmatched
);

    // window compares
    logic [CPORTS-1:0] address_match;
    logic [CPORTS-1:0] requester_match;
    logic [CPORTS-1:0] match;

    always_comb begin
        for (int n = 0; n < CPORTS; n++) begin
            address_match[n]   = ((lookup_address ^ cfg_addr_base[16*n +: 16]) & cfg_addr_mask[16*n +: 16]) == 16'h0000;
            requester_match[n] = ((lookup_requester ^ cfg_rid_base[16*n +: 16]) & cfg_rid_mask[16*n +: 16]) == 16'h0000;
        end
    end

    assign match = lookup_completion ? requester_match : address_match;

    // lowest window wins
    logic [CPORTS-1:0] below;
    logic [CPORTS-1:0] lowest_match;
    logic [3:0]        window;

    always_comb begin
        below = match << 1;
        for (int span = 1; span < CPORTS; span = span * 2) begin
            below = below | (below << span);
        end
        lowest_match = match & ~below;
        window      = 4'd0;
        for (int n = 0; n < CPORTS; n++) begin
            if (lowest_match[n]) begin
                window = window | 4'(n);
            end
        end
    end

    // registered with the first piece and held for the rest of the TLP
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cport        <= 4'd0;
            ev_unmatched <= 1'b0;
        end else begin
            ev_unmatched <= lookup && (match == '0);
            if (lookup) begin
                cport <= window;
            end
        end
    end

endmodule
