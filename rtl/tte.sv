// overhang-tte transport engine, top level
module tte
    import tte_pkg::*;
(
    // clocks, resets and test (west edge)
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_clk,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    // register ring (west edge)
    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data,
    // PCIe in (north edge, west half)
    input  logic         tlp_in_valid,
    output logic         tlp_in_ready,
    input  logic         tlp_in_sop,
    input  logic         tlp_in_eop,
    input  logic [127:0] tlp_in_hdr,
    input  logic [127:0] tlp_in_data,
    output logic         tlp_in_np_ok,
    output logic         tlp_in_cpl_ok,
    // PCIe out (north edge, east half)
    output logic         tlp_out_valid,
    input  logic         tlp_out_ready,
    output logic         tlp_out_sop,
    output logic         tlp_out_eop,
    output logic [127:0] tlp_out_hdr,
    output logic [127:0] tlp_out_data,
    input  logic         tlp_out_np_ok,
    // transmit lanes (south edge)
    output logic [31:0]  tx_lane0_data,
    output logic         tx_lane0_valid,
    output logic         tx_lclk0,
    output logic [31:0]  tx_lane1_data,
    output logic         tx_lane1_valid,
    output logic         tx_lclk1,
    output logic [31:0]  tx_lane2_data,
    output logic         tx_lane2_valid,
    output logic         tx_lclk2,
    output logic [31:0]  tx_lane3_data,
    output logic         tx_lane3_valid,
    output logic         tx_lclk3,
    // receive lanes (south edge)
    input  logic [31:0]  rx_lane0_data,
    input  logic         rx_lane0_valid,
    input  logic         rx_lclk0,
    input  logic         rx_lane0_rst_n,
    input  logic [31:0]  rx_lane1_data,
    input  logic         rx_lane1_valid,
    input  logic         rx_lclk1,
    input  logic         rx_lane1_rst_n,
    input  logic [31:0]  rx_lane2_data,
    input  logic         rx_lane2_valid,
    input  logic         rx_lclk2,
    input  logic         rx_lane2_rst_n,
    input  logic [31:0]  rx_lane3_data,
    input  logic         rx_lane3_valid,
    input  logic         rx_lclk3,
    input  logic         rx_lane3_rst_n
);

    // clock roots
    logic       core_clk_root;
    logic       ring_clk_root;
    logic [3:0] rx_lclk_root;

    tte_clock_mux u_core_clock_mux (
        .func_clk  (core_clk),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_root)
    );

    tte_clock_mux u_ring_clock_mux (
        .func_clk  (ring_clk),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (ring_clk_root)
    );

    logic [3:0] rx_lclk_pin;
    logic [3:0] rx_lane_rst_n_pin;

    assign rx_lclk_pin       = {rx_lclk3, rx_lclk2, rx_lclk1, rx_lclk0};
    assign rx_lane_rst_n_pin = {rx_lane3_rst_n, rx_lane2_rst_n, rx_lane1_rst_n, rx_lane0_rst_n};

    for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
        tte_clock_mux u_rx_clock_mux (
            .func_clk  (rx_lclk_pin[lane]),
            .test_clk  (scan_clk),
            .test_mode (test_mode),
            .clk_out   (rx_lclk_root[lane])
        );
    end

    // reset synchronizers
    logic       core_rst_n_sync;
    logic       ring_rst_n_sync;
    logic [3:0] rx_rst_n_sync;
    logic       core_reset_level;

    tte_reset_sync u_core_reset_sync (
        .clk       (core_clk_root),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync)
    );

    tte_reset_sync u_ring_reset_sync (
        .clk       (ring_clk_root),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n_sync)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_rx_reset
        tte_reset_sync u_rx_reset_sync (
            .clk       (rx_lclk_root[lane]),
            .rst_n_in  (rx_lane_rst_n_pin[lane]),
            .test_mode (test_mode),
            .rst_n_out (rx_rst_n_sync[lane])
        );
    end

    assign core_reset_level = ~core_rst_n_sync;

    // scan chains are stitched by the flow
    assign scan_out = '0;

    // UNITS: pasted from the groups

endmodule
