// scan shift testbench for the tte netlist
`timescale 1ns/1ps
module scan_shift_tb;

    parameter int CHAINS = 16;
    parameter int CYCLES = 4096;

    logic              scan_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Functional clocks stay low and resets inactive, because test_mode gives every domain scan_clk.
    tte dut (
        .core_clk       (1'b0),
        .core_rst_n     (1'b1),
        .ring_clk       (1'b0),
        .ring_rst_n     (1'b1),
        .scan_clk       (scan_clk),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'h0),
        .ring_out_valid (),
        .ring_out_data  (),
        .tlp_in_valid   (1'b0),
        .tlp_in_ready   (),
        .tlp_in_sop     (1'b0),
        .tlp_in_eop     (1'b0),
        .tlp_in_hdr     (128'h0),
        .tlp_in_data    (128'h0),
        .tlp_in_np_ok   (),
        .tlp_in_cpl_ok  (),
        .tlp_out_valid  (),
        .tlp_out_ready  (1'b0),
        .tlp_out_sop    (),
        .tlp_out_eop    (),
        .tlp_out_hdr    (),
        .tlp_out_data   (),
        .tlp_out_np_ok  (1'b0),
        .tx_lane0_data  (),
        .tx_lane0_valid (),
        .tx_lclk0       (),
        .tx_lane1_data  (),
        .tx_lane1_valid (),
        .tx_lclk1       (),
        .tx_lane2_data  (),
        .tx_lane2_valid (),
        .tx_lclk2       (),
        .tx_lane3_data  (),
        .tx_lane3_valid (),
        .tx_lclk3       (),
        .rx_lane0_data  (32'h0),
        .rx_lane0_valid (1'b0),
        .rx_lclk0       (1'b0),
        .rx_lane0_rst_n (1'b1),
        .rx_lane1_data  (32'h0),
        .rx_lane1_valid (1'b0),
        .rx_lclk1       (1'b0),
        .rx_lane1_rst_n (1'b1),
        .rx_lane2_data  (32'h0),
        .rx_lane2_valid (1'b0),
        .rx_lclk2       (1'b0),
        .rx_lane2_rst_n (1'b1),
        .rx_lane3_data  (32'h0),
        .rx_lane3_valid (1'b0),
        .rx_lclk3       (1'b0),
        .rx_lane3_rst_n (1'b1)
    );

    // per-chain state
    int          length [CHAINS];
    int          inverted [CHAINS];
    logic [31:0] lfsr [CHAINS];
    logic        sent [CHAINS][CYCLES];
    int          compared [CHAINS];
    int          mismatches [CHAINS];
    int          unknown [CHAINS];
    int          first_bad [CHAINS];
    logic        expected;
    int          failed;
    int          value;

    initial begin
        // lengths and inversions traced from the netlist
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("FAIL chain %0d: no traced length", chain);
                $finish;
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
                $display("FAIL chain %0d: no traced inversion", chain);
                $finish;
            end
            inverted[chain] = value;
            lfsr[chain] = 32'h6a09e667 ^ (32'h9e3779b9 * (chain + 1));
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
            first_bad[chain] = -1;
        end

        // Outputs are sampled 1 ns into the low phase. A bit driven before edge t then leaves a
        // chain of n flops just before edge t + n.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain][cycle - length[chain]] ^ inverted[chain][0];
                    compared[chain]++;
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                        unknown[chain]++;
                    end
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = cycle;
                        end
                    end
                end
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
            end
            #4 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end

        // results by chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d  %5d flops  %s  %5d bits compared  %0d mismatches  %0d unknown", chain, length[chain],
                     inverted[chain] ? "inverting" : "in phase ", compared[chain], mismatches[chain], unknown[chain]);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] > 0 || compared[chain] < length[chain]) begin
                failed++;
                $display("FAIL chain %0d: %0d of %0d bits wrong on scan_out[%0d] (%0d unknown), first after %0d shifts",
                         chain, mismatches[chain], compared[chain], chain, unknown[chain], first_bad[chain]);
            end
        end
        if (failed == 0) begin
            $display("PASS scan shift: %0d chains, %0d shifts", CHAINS, CYCLES);
        end
        $finish;
    end

endmodule
