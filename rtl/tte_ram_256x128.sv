// Single-port 256x128 RAM
module tte_ram_256x128 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write_enable,
    input  logic [7:0]   addr,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
