// Kit cells of the RTL as plain behaviour, for the two-engine testbench

module AND2x2_ASAP7_75t_R (
    input  logic A,
    input  logic B,
    output logic Y
);
    assign Y = A & B;
endmodule

module AO22x2_ASAP7_75t_R (
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2,
    output logic Y
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4_ASAP7_75t_R (
    input  logic A,
    output logic Y
);
    assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (
    input  logic A,
    output logic Y
);
    assign Y = ~A;
endmodule

// The enable is latched while CLK is low, so it can only change the next high phase.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
    logic enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;
endmodule
