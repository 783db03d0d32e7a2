// four-state reset testbench
`timescale 1ns/1ps
module xcheck_tb;

    parameter real RUN_NS = 400.0;

    // clocks
    logic       core_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       scan_clk = 1'b0;
    logic [3:0] rx_lclk = '0;

    always #0.4545 core_clk = ~core_clk;
    always #2.5 ring_clk = ~ring_clk;
    always #5.0 scan_clk = ~scan_clk;

    // The receive lane clocks run 100 ppm apart and out of phase, as asynchronous clocks would.
    for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
        initial begin
            #(0.11 * (lane + 1));
            forever #(0.4544 * (1.0 + 0.0001 * (lane - 1.5))) rx_lclk[lane] = ~rx_lclk[lane];
        end
    end

    // resets at their minimum low time
    logic       core_rst_n = 1'b0;
    logic       ring_rst_n = 1'b0;
    logic [3:0] rx_rst_n = '0;

    initial #20.0 core_rst_n = 1'b1;
    initial #20.0 ring_rst_n = 1'b1;
    for (genvar lane = 0; lane < 4; lane++) begin : g_rx_reset
        initial begin
            repeat (8) @(posedge rx_lclk[lane]);
            rx_rst_n[lane] = 1'b1;
        end
    end

    // outputs
    wire         tlp_in_ready;
    wire         tlp_in_np_ok;
    wire         tlp_in_cpl_ok;
    wire         tlp_out_valid;
    wire         ring_out_valid;
    wire [3:0]   tx_valid;
    wire [3:0]   tx_lclk;
    wire [31:0]  tx_data [4];
    wire [15:0]  scan_out;

    tte dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_clk       (scan_clk),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'h0),
        .scan_out       (scan_out),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'h0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (),
        .tlp_in_valid   (1'b0),
        .tlp_in_ready   (tlp_in_ready),
        .tlp_in_sop     (1'b0),
        .tlp_in_eop     (1'b0),
        .tlp_in_hdr     (128'h0),
        .tlp_in_data    (128'h0),
        .tlp_in_np_ok   (tlp_in_np_ok),
        .tlp_in_cpl_ok  (tlp_in_cpl_ok),
        .tlp_out_valid  (tlp_out_valid),
        .tlp_out_ready  (1'b1),
        .tlp_out_sop    (),
        .tlp_out_eop    (),
        .tlp_out_hdr    (),
        .tlp_out_data   (),
        .tlp_out_np_ok  (1'b1),
        .tx_lane0_data  (tx_data[0]),
        .tx_lane0_valid (tx_valid[0]),
        .tx_lclk0       (tx_lclk[0]),
        .tx_lane1_data  (tx_data[1]),
        .tx_lane1_valid (tx_valid[1]),
        .tx_lclk1       (tx_lclk[1]),
        .tx_lane2_data  (tx_data[2]),
        .tx_lane2_valid (tx_valid[2]),
        .tx_lclk2       (tx_lclk[2]),
        .tx_lane3_data  (tx_data[3]),
        .tx_lane3_valid (tx_valid[3]),
        .tx_lclk3       (tx_lclk[3]),
        .rx_lane0_data  (32'h0),
        .rx_lane0_valid (1'b0),
        .rx_lclk0       (rx_lclk[0]),
        .rx_lane0_rst_n (rx_rst_n[0]),
        .rx_lane1_data  (32'h0),
        .rx_lane1_valid (1'b0),
        .rx_lclk1       (rx_lclk[1]),
        .rx_lane1_rst_n (rx_rst_n[1]),
        .rx_lane2_data  (32'h0),
        .rx_lane2_valid (1'b0),
        .rx_lclk2       (rx_lclk[2]),
        .rx_lane2_rst_n (rx_rst_n[2]),
        .rx_lane3_data  (32'h0),
        .rx_lane3_valid (1'b0),
        .rx_lclk3       (rx_lclk[3]),
        .rx_lane3_rst_n (rx_rst_n[3])
    );

    // control output checks
    // Lane data is checked as control, because with valid low it tells idle from an alignment
    // word. Headers and payload are qualified by a valid and are not checked.
    int unknown = 0;
    int samples = 0;

    task automatic check(string name, logic [31:0] value);
        if ((^value) === 1'bx) begin
            unknown++;
            if (unknown <= 20) begin
                $display("FAIL %s is %0h at %0.3f ns", name, value, $realtime);
            end
        end
    endtask

    task automatic check_core;
        samples++;
        check("tlp_in_ready", tlp_in_ready);
        check("tlp_in_np_ok", tlp_in_np_ok);
        check("tlp_in_cpl_ok", tlp_in_cpl_ok);
        check("tlp_out_valid", tlp_out_valid);
        for (int lane = 0; lane < 4; lane++) begin
            check($sformatf("tx_lane%0d_valid", lane), tx_valid[lane]);
            check($sformatf("tx_lclk%0d", lane), tx_lclk[lane]);
            check($sformatf("tx_lane%0d_data", lane), tx_data[lane]);
        end
        check("scan_out", scan_out);
    endtask

    // A reset ends for the block on the second edge of its own clock after the pin rises.
    logic core_ended = 1'b0;
    logic ring_ended = 1'b0;

    initial begin
        @(posedge core_rst_n);
        repeat (2) @(posedge core_clk);
        core_ended = 1'b1;
    end

    initial begin
        @(posedge ring_rst_n);
        repeat (2) @(posedge ring_clk);
        ring_ended = 1'b1;
    end

    // sampling after each reset ends
    always @(core_clk) begin
        if (core_ended) begin
            #0.2 check_core();
        end
    end

    always @(ring_clk) begin
        if (ring_ended) begin
            #0.2 check("ring_out_valid", ring_out_valid);
        end
    end

    // verdict
    initial begin
        #(RUN_NS);
        if (!core_ended || !ring_ended || samples == 0) begin
            $display("FAIL xcheck: a reset never ended");
        end else if (unknown > 0) begin
            $display("FAIL xcheck: %0d unknown control outputs in %0d samples", unknown, samples);
        end else begin
            $display("PASS xcheck: every control output known in %0d samples up to %0.0f ns", samples, RUN_NS);
        end
        $finish;
    end

endmodule
