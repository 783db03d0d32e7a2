// Scan flop of the SDFH family for the shift bench, from its Liberty function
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
