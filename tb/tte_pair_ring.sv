// Ring master of one engine, which is alone on its ring
module tte_pair_ring
    import tte_pair_pkg::*;
#(
    parameter int SIDE = 0
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    output logic        ring_in_valid,
    output logic [15:0] ring_in_data,
    input  logic        ring_out_valid,
    input  logic [15:0] ring_out_data
);

    localparam int STATUS_OK    = 1;
    localparam int STATUS_ERROR = 2;

    int          release_edges = 0;
    logic [15:0] words [$];
    bit          busy = 0;
    int          accesses = 0;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
    end

    always @(posedge ring_clk)
        release_edges = ring_rst_n ? release_edges + 1 : 0;

    always @(negedge ring_clk)
        if (ring_out_valid)
            words.push_back(ring_out_data);

    // one access; status 0 when no response came
    // The slice leaves its reset on the second edge after ring_rst_n rises, so a frame is driven
    // from the falling edge after that and meets the third edge first.
    task automatic access(input bit write, input logic [7:0] address, input logic [15:0] value,
                          output int status, output logic [15:0] data);
        logic [15:0] command;
        int          waited = 0;

        wait (!busy);
        busy = 1;
        accesses++;
        command = {write ? 2'd2 : 2'd1, 2'd0, 4'd0, address};
        @(negedge ring_clk);
        while (!ring_rst_n || release_edges < 2)
            @(negedge ring_clk);
        words.delete();
        ring_in_valid = 1'b1;
        ring_in_data  = command;
        @(negedge ring_clk);
        ring_in_data  = value;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;

        while (words.size() < 2 && waited < 200) begin
            @(negedge ring_clk);
            waited++;
        end
        status = 0;
        data = '0;
        if (words.size() < 2) begin
            fail($sformatf("engine %s: no ring response to %s of %h", side_name(SIDE), write ? "a write" : "a read", address));
        end else begin
            status = int'(words[0][13:12]);
            data = words[1];
            if (words[0][15:14] != command[15:14] || words[0][11:0] != command[11:0])
                fail($sformatf("engine %s: ring response %h to command %h", side_name(SIDE), words[0], command));
            if (status != STATUS_OK && status != STATUS_ERROR)
                fail($sformatf("engine %s: ring response status %0d", side_name(SIDE), status));
        end
        busy = 0;
    endtask

    // write, repeated while the core answers with error
    task automatic write(input logic [7:0] address, input logic [15:0] value);
        int          status = 0;
        logic [15:0] data;
        for (int tries = 0; tries < 20; tries++) begin
            access(1, address, value, status, data);
            if (status == STATUS_OK)
                return;
        end
        fail($sformatf("engine %s: ring write of %h to %h never answered OK", side_name(SIDE), value, address));
    endtask

    // read; ok is 0 when the core answered with error
    task automatic read(input logic [7:0] address, output logic [15:0] data, output bit ok);
        int status = 0;
        access(0, address, 16'h0, status, data);
        ok = (status == STATUS_OK);
    endtask

endmodule
