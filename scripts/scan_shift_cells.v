// SDFH scan flop for the shift testbench, from its Liberty function
module scan_shift_flop (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end

endmodule
