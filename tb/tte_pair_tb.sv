// Two tte engines back to back, lane for lane, through resets of either end
module tte_pair_tb;
    import tte_pair_pkg::*;

    localparam realtime CORE_PERIOD = 1.0 / 1.1;
    localparam realtime RING_PERIOD = 5.0;

    // Link-up bound after the last event of a round, in lane cycles. One exchange of start, answer
    // and credit init takes at most about 200: 10 from the end of a core reset to the start, 5 to
    // finish a T-PDU, 1 to settle, 8 for the clocks to warm, 2 beats, 5 on the lanes with 3 of skew
    // and 20 through the far end's receive lanes, deskew and parser, then the same back for the
    // answer and for each credit init, which also waits for the far end's 24 beats of request
    // queue to drain. A crossed start can cost one more exchange, and STATUS is polled about every
    // 60 lane cycles. The bound also stays well under the 1,024 lane cycles between periodic
    // alignment beats, so a recovery that waits for one fails. When both ends lose each other's
    // start, the link can only come up after a retry start 2,048 core_clk cycles after the last
    // restart, so a round in which the testbench sees a retry gets the same bound from that start.
    localparam int UP_BOUND_CYCLES = 500;

    // stay-up window after the bound, longer than two alignment periods
    localparam realtime STAY_NS = 2200.0;

    // ------------------------------------------------------------------
    // engines and their lanes
    logic        core_clk [2];
    logic        ring_clk [2];
    logic        core_rst_n [2];
    logic        ring_rst_n [2];
    logic        lane_rst_n [2][4];

    logic        tx_clock [2][4];
    logic [31:0] tx_data [2][4];
    logic        tx_valid [2][4];
    logic        rx_clock [2][4];
    logic [31:0] rx_data [2][4];
    logic        rx_valid [2][4];

    logic         tlp_in_ready [2];
    logic         tlp_in_np_ok [2];
    logic         tlp_in_cpl_ok [2];
    logic         tlp_out_valid [2];
    logic         tlp_out_sop [2];
    logic         tlp_out_eop [2];
    logic [127:0] tlp_out_hdr [2];
    logic [127:0] tlp_out_data [2];
    logic         ring_out_valid [2];

    for (genvar side = 0; side < 2; side++) begin : g_side
        logic         ring_in_valid;
        logic [15:0]  ring_in_data;
        logic [15:0]  ring_out_data;
        logic         tlp_in_valid;
        logic         tlp_in_sop;
        logic         tlp_in_eop;
        logic [127:0] tlp_in_hdr;
        logic [127:0] tlp_in_data;
        logic         tlp_out_ready;
        logic         tlp_out_np_ok;
        logic [15:0]  scan_out;

        tte_pair_clock u_core_clock (.clock(core_clk[side]));
        tte_pair_clock u_ring_clock (.clock(ring_clk[side]));

        tte u_engine (
            .core_clk       (core_clk[side]),
            .core_rst_n     (core_rst_n[side]),
            .ring_clk       (ring_clk[side]),
            .ring_rst_n     (ring_rst_n[side]),
            .scan_clk       (1'b0),
            .test_mode      (1'b0),
            .scan_en        (1'b0),
            .scan_in        (16'h0),
            .scan_out       (scan_out),
            .ring_in_valid  (ring_in_valid),
            .ring_in_data   (ring_in_data),
            .ring_out_valid (ring_out_valid[side]),
            .ring_out_data  (ring_out_data),
            .tlp_in_valid   (tlp_in_valid),
            .tlp_in_ready   (tlp_in_ready[side]),
            .tlp_in_sop     (tlp_in_sop),
            .tlp_in_eop     (tlp_in_eop),
            .tlp_in_hdr     (tlp_in_hdr),
            .tlp_in_data    (tlp_in_data),
            .tlp_in_np_ok   (tlp_in_np_ok[side]),
            .tlp_in_cpl_ok  (tlp_in_cpl_ok[side]),
            .tlp_out_valid  (tlp_out_valid[side]),
            .tlp_out_ready  (tlp_out_ready),
            .tlp_out_sop    (tlp_out_sop[side]),
            .tlp_out_eop    (tlp_out_eop[side]),
            .tlp_out_hdr    (tlp_out_hdr[side]),
            .tlp_out_data   (tlp_out_data[side]),
            .tlp_out_np_ok  (tlp_out_np_ok),
            .tx_lane0_data  (tx_data[side][0]),
            .tx_lane0_valid (tx_valid[side][0]),
            .tx_lclk0       (tx_clock[side][0]),
            .tx_lane1_data  (tx_data[side][1]),
            .tx_lane1_valid (tx_valid[side][1]),
            .tx_lclk1       (tx_clock[side][1]),
            .tx_lane2_data  (tx_data[side][2]),
            .tx_lane2_valid (tx_valid[side][2]),
            .tx_lclk2       (tx_clock[side][2]),
            .tx_lane3_data  (tx_data[side][3]),
            .tx_lane3_valid (tx_valid[side][3]),
            .tx_lclk3       (tx_clock[side][3]),
            .rx_lane0_data  (rx_data[side][0]),
            .rx_lane0_valid (rx_valid[side][0]),
            .rx_lclk0       (rx_clock[side][0]),
            .rx_lane0_rst_n (lane_rst_n[side][0]),
            .rx_lane1_data  (rx_data[side][1]),
            .rx_lane1_valid (rx_valid[side][1]),
            .rx_lclk1       (rx_clock[side][1]),
            .rx_lane1_rst_n (lane_rst_n[side][1]),
            .rx_lane2_data  (rx_data[side][2]),
            .rx_lane2_valid (rx_valid[side][2]),
            .rx_lclk2       (rx_clock[side][2]),
            .rx_lane2_rst_n (lane_rst_n[side][2]),
            .rx_lane3_data  (rx_data[side][3]),
            .rx_lane3_valid (rx_valid[side][3]),
            .rx_lclk3       (rx_clock[side][3]),
            .rx_lane3_rst_n (lane_rst_n[side][3])
        );

        tte_pair_ring #(.SIDE(side)) u_ring (
            .ring_clk       (ring_clk[side]),
            .ring_rst_n     (ring_rst_n[side]),
            .ring_in_valid  (ring_in_valid),
            .ring_in_data   (ring_in_data),
            .ring_out_valid (ring_out_valid[side]),
            .ring_out_data  (ring_out_data)
        );

        tte_pair_host #(.SIDE(side)) u_host (
            .core_clk      (core_clk[side]),
            .tlp_in_valid  (tlp_in_valid),
            .tlp_in_ready  (tlp_in_ready[side]),
            .tlp_in_sop    (tlp_in_sop),
            .tlp_in_eop    (tlp_in_eop),
            .tlp_in_hdr    (tlp_in_hdr),
            .tlp_in_data   (tlp_in_data),
            .tlp_out_valid (tlp_out_valid[side]),
            .tlp_out_ready (tlp_out_ready),
            .tlp_out_sop   (tlp_out_sop[side]),
            .tlp_out_eop   (tlp_out_eop[side]),
            .tlp_out_hdr   (tlp_out_hdr[side]),
            .tlp_out_data  (tlp_out_data[side]),
            .tlp_out_np_ok (tlp_out_np_ok)
        );

        // lanes from this engine to the other
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            tte_pair_lane u_lane (
                .tx_clock (tx_clock[side][lane]),
                .tx_data  (tx_data[side][lane]),
                .tx_valid (tx_valid[side][lane]),
                .rx_clock (rx_clock[1 - side][lane]),
                .rx_data  (rx_data[1 - side][lane]),
                .rx_valid (rx_valid[1 - side][lane])
            );
        end
    end

    // ------------------------------------------------------------------
    // lane delays
    realtime core_period [2];
    real     lane_skew_cycles [2];
    real     skew_most = 0;
    real     window_least = 1.0;
    real     window_most = 0;
    int      skew_rounds_zero = 0;
    int      skew_rounds_full = 0;

    // Data of lane N reaches the far pins base + skew[N] after launch, and its clock arrives
    // window[N] ahead of it, so data and valid change 100 to 450 ps after the rising edge.
    task automatic draw_delays(input int side, output realtime clock_delay [4], output realtime data_delay [4]);
        realtime period = core_period[side];
        realtime base = draw_real(0.45, 1.5);
        realtime skew [4];
        realtime window;
        int      mode = draw(4);
        int      early = draw(4);
        int      late = (early + 1 + draw(3)) % 4;
        realtime low = 1.0e9;
        realtime high = 0;

        for (int lane = 0; lane < 4; lane++)
            skew[lane] = mode == 0 ? 0.0 : draw_real(0.0, 3.0 * period);
        if (mode == 1) begin
            skew[early] = 0.0;
            skew[late] = 3.0 * period;
        end
        for (int lane = 0; lane < 4; lane++) begin
            case (draw(5))
                0: window = 0.100;
                1: window = 0.450;
                default: window = draw_real(0.100, 0.450);
            endcase
            data_delay[lane] = base + skew[lane];
            clock_delay[lane] = data_delay[lane] - window;
            if (window < window_least)
                window_least = window;
            if (window > window_most)
                window_most = window;
            if (skew[lane] < low)
                low = skew[lane];
            if (skew[lane] > high)
                high = skew[lane];
        end
        lane_skew_cycles[side] = (high - low) / period;
        if (lane_skew_cycles[side] > skew_most)
            skew_most = lane_skew_cycles[side];
        if (mode == 0)
            skew_rounds_zero++;
        if (mode == 1)
            skew_rounds_full++;
    endtask

    task automatic set_lane_delays_now(input int side);
        realtime clock_delay [4];
        realtime data_delay [4];
        draw_delays(side, clock_delay, data_delay);
        if (side == 0) begin
            g_side[0].g_lane[0].u_lane.clock_delay = clock_delay[0];
            g_side[0].g_lane[0].u_lane.data_delay = data_delay[0];
            g_side[0].g_lane[1].u_lane.clock_delay = clock_delay[1];
            g_side[0].g_lane[1].u_lane.data_delay = data_delay[1];
            g_side[0].g_lane[2].u_lane.clock_delay = clock_delay[2];
            g_side[0].g_lane[2].u_lane.data_delay = data_delay[2];
            g_side[0].g_lane[3].u_lane.clock_delay = clock_delay[3];
            g_side[0].g_lane[3].u_lane.data_delay = data_delay[3];
        end else begin
            g_side[1].g_lane[0].u_lane.clock_delay = clock_delay[0];
            g_side[1].g_lane[0].u_lane.data_delay = data_delay[0];
            g_side[1].g_lane[1].u_lane.clock_delay = clock_delay[1];
            g_side[1].g_lane[1].u_lane.data_delay = data_delay[1];
            g_side[1].g_lane[2].u_lane.clock_delay = clock_delay[2];
            g_side[1].g_lane[2].u_lane.data_delay = data_delay[2];
            g_side[1].g_lane[3].u_lane.clock_delay = clock_delay[3];
            g_side[1].g_lane[3].u_lane.data_delay = data_delay[3];
        end
    endtask

    // New delays on the lanes from side to the other engine, which must be in its core reset,
    // because its receive clocks pause while the lanes change.
    task automatic change_lane_delays(input int side);
        realtime clock_delay [4];
        realtime data_delay [4];
        draw_delays(side, clock_delay, data_delay);
        if (side == 0)
            fork
                g_side[0].g_lane[0].u_lane.set_delays(clock_delay[0], data_delay[0]);
                g_side[0].g_lane[1].u_lane.set_delays(clock_delay[1], data_delay[1]);
                g_side[0].g_lane[2].u_lane.set_delays(clock_delay[2], data_delay[2]);
                g_side[0].g_lane[3].u_lane.set_delays(clock_delay[3], data_delay[3]);
            join
        else
            fork
                g_side[1].g_lane[0].u_lane.set_delays(clock_delay[0], data_delay[0]);
                g_side[1].g_lane[1].u_lane.set_delays(clock_delay[1], data_delay[1]);
                g_side[1].g_lane[2].u_lane.set_delays(clock_delay[2], data_delay[2]);
                g_side[1].g_lane[3].u_lane.set_delays(clock_delay[3], data_delay[3]);
            join
    endtask

    // ------------------------------------------------------------------
    // receive clock edges at the pins, for the lane reset lengths
    longint rx_rises [2][4];

    for (genvar side = 0; side < 2; side++) begin : g_rise
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            initial rx_rises[side][lane] = 0;
            always @(posedge rx_clock[side][lane])
                rx_rises[side][lane]++;
        end
    end

    task automatic wait_rx_rises(input int side, input int lane, input int count);
        longint target = rx_rises[side][lane] + count;
        while (rx_rises[side][lane] < target)
            @(posedge rx_clock[side][lane]);
    endtask

    task automatic wait_rx_rises_all(input int side, input int count);
        fork
            wait_rx_rises(side, 0, count);
            wait_rx_rises(side, 1, count);
            wait_rx_rises(side, 2, count);
            wait_rx_rises(side, 3, count);
        join
    endtask

    // ------------------------------------------------------------------
    // ring access by side
    task automatic ring_write(input int side, input logic [7:0] address, input logic [15:0] value);
        if (side == 0)
            g_side[0].u_ring.write(address, value);
        else
            g_side[1].u_ring.write(address, value);
    endtask

    task automatic ring_read(input int side, input logic [7:0] address, output logic [15:0] data, output bit ok);
        if (side == 0)
            g_side[0].u_ring.read(address, data, ok);
        else
            g_side[1].u_ring.read(address, data, ok);
    endtask

    localparam logic [7:0] REG_CONTROL     = 8'h01;
    localparam logic [7:0] REG_STATUS      = 8'h02;
    localparam logic [7:0] REG_LINK_RESETS = 8'h0D;

    // ------------------------------------------------------------------
    // resets
    bit powered [2] = '{0, 0};

    initial begin
        for (int side = 0; side < 2; side++) begin
            core_rst_n[side] = 1'b0;
            ring_rst_n[side] = 1'b0;
            for (int lane = 0; lane < 4; lane++)
                lane_rst_n[side][lane] = 1'b0;
        end
    end

    // Core reset of one engine for at least 20 ns. The lanes into it may take new delays meanwhile.
    task automatic core_reset(input int side, input realtime length, input bit new_delays);
        realtime start = $realtime;
        core_rst_n[side] = 1'b0;
        if (new_delays)
            change_lane_delays(1 - side);
        if ($realtime < start + length)
            #(start + length - $realtime);
        core_rst_n[side] = 1'b1;
    endtask

    // Power-up of one engine. Its lane resets run with their clocks for at least 8 edges and
    // overlap the core reset there, and every reset is then released at its own time.
    task automatic power_up_release(input int side);
        realtime start = $realtime;
        wait_rx_rises_all(side, 8);
        fork
            begin
                #(draw_real(0.0, 30.0));
                if ($realtime < start + 20.0)
                    #(start + 20.0 - $realtime);
                core_rst_n[side] = 1'b1;
            end
            begin
                #(draw_real(0.0, 30.0));
                if ($realtime < start + 20.0)
                    #(start + 20.0 - $realtime);
                ring_rst_n[side] = 1'b1;
            end
            begin
                #(draw_real(0.0, 30.0));
                lane_rst_n[side][0] = 1'b1;
            end
            begin
                #(draw_real(0.0, 30.0));
                lane_rst_n[side][1] = 1'b1;
            end
            begin
                #(draw_real(0.0, 30.0));
                lane_rst_n[side][2] = 1'b1;
            end
            begin
                #(draw_real(0.0, 30.0));
                lane_rst_n[side][3] = 1'b1;
            end
        join
        powered[side] = 1;
    endtask

    // every reset of both engines at once, with new delays in both directions
    task automatic power_up_again();
        for (int side = 0; side < 2; side++) begin
            core_rst_n[side] = 1'b0;
            ring_rst_n[side] = 1'b0;
            for (int lane = 0; lane < 4; lane++)
                lane_rst_n[side][lane] = 1'b0;
        end
        fork
            change_lane_delays(0);
            change_lane_delays(1);
        join
        fork
            power_up_release(0);
            power_up_release(1);
        join
    endtask

    // A lane reset holds for 8 to 20 edges of its clock, which must keep running after it.
    task automatic lane_reset(input int side, input int lane);
        lane_rst_n[side][lane] = 1'b0;
        wait_rx_rises(side, lane, 8 + draw(13));
        #(draw_real(0.0, 0.9));
        lane_rst_n[side][lane] = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // reset-state check
    // This simulator has no unknown value, so the testbench is built to start every variable at random
    // instead, so a control output that still depends on an unreset flop after power-up makes
    // this hash differ between two runs of one seed under different simulator seeds.
    longint unsigned output_hash = 64'hCBF29CE484222325;
    longint          output_samples = 0;

    function automatic void hash_in(logic [63:0] value);
        output_hash = (output_hash ^ value) * 64'h100000001B3;
    endfunction

    for (genvar side = 0; side < 2; side++) begin : g_hash
        always @(posedge core_clk[side]) begin
            #0.2;
            if (powered[side]) begin
                hash_in({1'(side), tlp_in_ready[side], tlp_in_np_ok[side], tlp_in_cpl_ok[side], tlp_out_valid[side],
                         tlp_out_valid[side] && tlp_out_sop[side], tlp_out_valid[side] && tlp_out_eop[side],
                         tx_valid[side][0], tx_valid[side][1], tx_valid[side][2], tx_valid[side][3],
                         tx_clock[side][0], tx_clock[side][1], tx_clock[side][2], tx_clock[side][3]});
                hash_in({tx_data[side][1], tx_data[side][0]});
                hash_in({tx_data[side][3], tx_data[side][2]});
                output_samples++;
            end
        end

        always @(negedge ring_clk[side])
            if (powered[side])
                hash_in({1'(side), 1'b1, ring_out_valid[side]});
    end

    // ------------------------------------------------------------------
    // alignment beats at the transmit pins
    localparam logic [31:0] ALIGN_WORD = 32'hBC5AC35A;

    realtime align_time [2] = '{-1.0, -1.0};
    int      align_count [2] = '{0, 0};

    for (genvar side = 0; side < 2; side++) begin : g_align
        always @(posedge core_clk[side]) begin
            #0.2;
            if (!tx_valid[side][0] && tx_data[side][0] == ALIGN_WORD) begin
                align_time[side] = $realtime;
                align_count[side]++;
            end
        end
    end

    // +trace prints each engine's alignment beats, link-reset T-PDUs and credit inits at its pins.
    bit trace = 0;
    int data_beats_left [2] = '{0, 0};

    for (genvar side = 0; side < 2; side++) begin : g_trace
        always @(posedge core_clk[side]) begin
            logic [127:0] beat;
            #0.2;
            beat = {tx_data[side][3], tx_data[side][2], tx_data[side][1], tx_data[side][0]};
            if (tx_valid[side][0]) begin
                if (data_beats_left[side] > 0) begin
                    data_beats_left[side]--;
                end else begin
                    data_beats_left[side] = int'(beat[9:7]);
                    if (trace && beat[2:0] == 3'd5)
                        $display("trace %0.3f ns: %s sends a link-reset %s, session %0d", $realtime,
                                 side_name(side), beat[22] ? "answer" : "start", beat[38:23]);
                    if (trace && beat[2:0] == 3'd6)
                        $display("trace %0.3f ns: %s sends a credit init", $realtime, side_name(side));
                    if (beat[2:0] == 3'd5)
                        sent_link_reset(side, beat[22], beat[38:23]);
                    if (beat[2:0] == 3'd6)
                        sent_credit_init(side);
                end
            end else if (tx_data[side][0] == ALIGN_WORD) begin
                if (trace)
                    $display("trace %0.3f ns: %s sends an alignment beat", $realtime, side_name(side));
                sent_align(side);
            end
            if (!core_rst_n[side])
                data_beats_left[side] = 0;
        end
    end

    // The next alignment beat of an engine whose link is up and idle is a periodic one.
    task automatic wait_align(input int side, output realtime launched);
        int count = align_count[side];
        realtime limit = $realtime + 1500.0;
        while (align_count[side] == count && $realtime < limit)
            #1.0;
        launched = align_count[side] == count ? -1.0 : align_time[side];
    endtask

    // lane reset released at a given time, held for at least 8 edges of its clock
    task automatic lane_reset_until(input int side, input int lane, input realtime release_time);
        if (release_time - 30.0 > $realtime)
            #(release_time - 30.0 - $realtime);
        lane_rst_n[side][lane] = 1'b0;
        wait_rx_rises(side, lane, 8);
        if (release_time > $realtime)
            #(release_time - $realtime);
        lane_rst_n[side][lane] = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // rounds
    typedef enum int {
        POWER_UP,
        CORE_A,
        CORE_B,
        CORE_BOTH,
        LANE_A,
        LANE_B,
        LANE_IN_LINK_RESET,
        LANE_BOTH,
        LANE_AT_BEAT,
        CONTROL_BOTH,
        KINDS
    } kind_t;

    string kind_names [KINDS] = '{"power-up", "core reset A", "core reset B", "core reset both",
                                  "lane reset A", "lane reset B", "lane reset in a link reset",
                                  "lane resets at both", "lane resets at a periodic beat",
                                  "CONTROL bit 0 both"};
    int      kind_count [KINDS];
    real     kind_most_cycles [KINDS];
    int      stop_rounds = 0;
    real     up_most_cycles = 0;
    int      up_most_round = 0;
    realtime last_event = 0;
    int      round = 0;
    bit      clock_stop [2] = '{0, 0};
    string   round_text;

    // Bound and end of the running round, moved later when a retry is seen
    realtime round_bound;
    realtime round_end;
    bit      round_active = 0;

    // ------------------------------------------------------------------
    // link-reset retries
    // The restart behind a start is not seen at the pins. A start counts as a retry when its engine
    // has had no reset or CONTROL write and has sent no credit init since its previous start, and
    // it is timed from that start.
    localparam int RETRY_CYCLES = 2048;

    // A start leaves a fixed time after its restart, plus the settle cycle (none after a core reset),
    // up to 12 lane cycles for the T-PDU on the lanes and a pending pick, 8 for the clocks to warm
    // with CONTROL bit 1, and 3 for a credit T-PDU and a periodic beat. The retry waits only for the
    // settle cycle and the last of these, because its link reset has already stopped posted writes.
    // It therefore leaves from 23 lane cycles before to 4 after 2,048 from the previous start.
    localparam int RETRY_EARLY = 23;
    localparam int RETRY_LATE = 4;

    // An engine's own start leaves well within this many lane cycles of a reset or CONTROL write.
    localparam int CAUSE_CYCLES = 100;

    // A start or answer that reaches the receive pins this long before a retry leaves has passed
    // the receive lanes, deskew and parser (about 20 lane cycles) before the retry's restart.
    localparam int HEARD_CYCLES = 50;

    // After a reset of its own end, the deskew surely takes the first alignment beat that arrives
    // SETTLE_CYCLES after the release, with no other beat in the QUIET_CYCLES before it.
    localparam int SETTLE_CYCLES = 40;
    localparam int QUIET_CYCLES = 10;

    int      retries = 0;
    int      round_retries = 0;
    string   retry_rounds = "";
    real     retry_up_most = 0;
    realtime retry_last = -1.0;

    // restart causes that the testbench makes
    int      event_count [2] = '{0, 0};
    realtime event_last [2] = '{0.0, 0.0};
    bit      control_writing [2] = '{0, 0};

    function automatic void note_event(int side);
        event_count[side]++;
        event_last[side] = $realtime;
    endfunction

    function automatic bit reset_held(int side);
        return !core_rst_n[side] || !lane_rst_n[side][0] || !lane_rst_n[side][1] || !lane_rst_n[side][2] ||
               !lane_rst_n[side][3];
    endfunction

    // receive side of each engine
    realtime settle_from [2] = '{0.0, 0.0};
    realtime beat_arrived [2] = '{-1.0e9, -1.0e9};
    bit      rx_aligned [2] = '{0, 0};

    for (genvar side = 0; side < 2; side++) begin : g_event
        always @(core_rst_n[side] or lane_rst_n[side][0] or lane_rst_n[side][1] or lane_rst_n[side][2] or
                 lane_rst_n[side][3]) begin
            note_event(side);
            rx_aligned[side] = 0;
            settle_from[side] = $realtime + SETTLE_CYCLES * CORE_PERIOD;
        end
    end

    // what each engine has sent since its last start
    bit       start_seen [2] = '{0, 0};
    realtime  start_time [2];
    session_t start_session [2];
    int       start_events [2];
    bit       answered [2] = '{0, 0};
    bit       init_sent [2] = '{0, 0};
    realtime  heard_at [2] = '{-1.0, -1.0};

    function automatic realtime lane_delay_most(int side);
        realtime most = 0;
        realtime delay [4];
        if (side == 0) begin
            delay[0] = g_side[0].g_lane[0].u_lane.data_delay;
            delay[1] = g_side[0].g_lane[1].u_lane.data_delay;
            delay[2] = g_side[0].g_lane[2].u_lane.data_delay;
            delay[3] = g_side[0].g_lane[3].u_lane.data_delay;
        end else begin
            delay[0] = g_side[1].g_lane[0].u_lane.data_delay;
            delay[1] = g_side[1].g_lane[1].u_lane.data_delay;
            delay[2] = g_side[1].g_lane[2].u_lane.data_delay;
            delay[3] = g_side[1].g_lane[3].u_lane.data_delay;
        end
        foreach (delay[lane])
            if (delay[lane] > most)
                most = delay[lane];
        return most;
    endfunction

    function automatic void beat_arrives(int side);
        if (!reset_held(side) && $realtime >= settle_from[side] &&
            $realtime - beat_arrived[side] > QUIET_CYCLES * CORE_PERIOD)
            rx_aligned[side] = 1;
        beat_arrived[side] = $realtime;
    endfunction

    function automatic void link_reset_arrives(int side, bit answer, session_t session);
        if (rx_aligned[side] && !reset_held(side) && start_seen[side] && heard_at[side] < 0 &&
            (!answer || session == start_session[side]))
            heard_at[side] = $realtime;
    endfunction

    // session numbers
    // Each start carries the session after the engine's previous start, and the first after
    // power-up carries 1. A core reset can cut a start at the pins after it has taken its number,
    // so the first start after one may also skip a number.
    session_t session_last [2];
    bit       session_skip [2] = '{0, 0};
    int       starts_checked = 0;

    for (genvar side = 0; side < 2; side++) begin : g_session
        int overlap = 0;
        bit core_was_up = 0;

        always @(posedge core_clk[side]) begin
            if (core_was_up && !core_rst_n[side])
                session_skip[side] = 1;
            core_was_up = core_rst_n[side];
            if (!core_rst_n[side] && !lane_rst_n[side][0] && !lane_rst_n[side][1] && !lane_rst_n[side][2] &&
                !lane_rst_n[side][3])
                overlap++;
            else
                overlap = 0;
            if (overlap >= 2) begin
                session_last[side] = '0;
                session_skip[side] = 0;
            end
        end
    end

    function automatic void check_session(int side, session_t session);
        session_t expected = session_last[side] + 16'd1;
        starts_checked++;
        if (session != expected && !(session_skip[side] && session == expected + 16'd1))
            fail($sformatf("round %0d (%s): engine %s sent a start with session %0d after one with %0d",
                           round, round_text, side_name(side), session, session_last[side]));
        session_last[side] = session;
        session_skip[side] = 0;
    endfunction

    task automatic sent_align(input int side);
        realtime delay = lane_delay_most(side);
        fork
            begin
                #(delay);
                beat_arrives(1 - side);
            end
        join_none
    endtask

    task automatic sent_credit_init(input int side);
        init_sent[side] = 1;
    endtask

    task automatic sent_link_reset(input int side, input bit answer, input session_t session);
        realtime delay = lane_delay_most(side);
        fork
            begin
                #(delay);
                link_reset_arrives(1 - side, answer, session);
            end
        join_none
        if (answer) begin
            answered[side] = 1;
        end else begin
            if (start_seen[side] && !reset_held(side) && !control_writing[side] && !init_sent[side] &&
                event_count[side] == start_events[side] && $realtime - event_last[side] > CAUSE_CYCLES * CORE_PERIOD)
                check_retry(side, session);
            check_session(side, session);
            start_seen[side] = 1;
            start_time[side] = $realtime;
            start_session[side] = session;
            start_events[side] = event_count[side];
            answered[side] = 0;
            init_sent[side] = 0;
            heard_at[side] = -1.0;
        end
    endtask

    // A retry is allowed only while its engine has heard neither a start nor an answer to its own
    // start. An answer that the engine itself sent shows that it has received a start.
    function automatic void check_retry(int side, session_t session);
        real cycles = ($realtime - start_time[side]) / core_period[side];
        string text = $sformatf("round %0d (%s): engine %s sent a retry start %0.1f lane cycles after its previous start",
                                round, round_text, side_name(side), cycles);
        retries++;
        round_retries++;
        retry_last = $realtime;
        retry_rounds = {retry_rounds, $sformatf(" %0d %s (%0.1f)", round, side_name(side), cycles)};
        if (cycles < RETRY_CYCLES - RETRY_EARLY || cycles > RETRY_CYCLES + RETRY_LATE)
            fail($sformatf("%s, expected %0d to %0d", text, RETRY_CYCLES - RETRY_EARLY, RETRY_CYCLES + RETRY_LATE));
        if (session == start_session[side])
            fail($sformatf("%s, with the same session %0d", text, session));
        if (answered[side])
            fail($sformatf("%s, though it has answered a start since", text));
        else if (heard_at[side] >= 0 && heard_at[side] < $realtime - HEARD_CYCLES * core_period[side])
            fail($sformatf("%s, though a start or an answer with its session %0d reached its pins at %0.3f ns",
                           text, start_session[side], heard_at[side]));
        if (round_active && $realtime + UP_BOUND_CYCLES * CORE_PERIOD > round_bound) begin
            round_bound = $realtime + UP_BOUND_CYCLES * CORE_PERIOD;
            round_end = round_bound + STAY_NS;
        end
    endfunction

    // Polls STATUS until the end of the round. Keeps the time of the first 1 after the last 0, and
    // the last time the link was seen down again after being up.
    realtime up_at [2];
    realtime down_again [2];
    bit      poll_running = 0;

    task automatic poll_status(input int side);
        logic [15:0] data;
        bit          ok;
        bit          up = 0;
        up_at[side] = -1.0;
        down_again[side] = -1.0;
        while ($realtime < round_end) begin
            ring_read(side, REG_STATUS, data, ok);
            if (ok && data[0]) begin
                if (!up)
                    up_at[side] = $realtime;
                up = 1;
            end else begin
                if (up_at[side] >= 0)
                    down_again[side] = $realtime;
                up = 0;
                up_at[side] = -1.0;
            end
        end
    endtask

    // Writes queued during the link reset may be lost with it. Those queued once both ends have
    // been seen up must all arrive.
    task automatic queue_writes(input bit may_be_lost);
        int count;
        for (int side = 0; side < 2; side++) begin
            count = 1 + draw(4);
            for (int i = 0; i < count; i++)
                if (side == 0)
                    g_side[0].u_host.queue_write(may_be_lost);
                else
                    g_side[1].u_host.queue_write(may_be_lost);
        end
    endtask

    task automatic send_writes();
        #(draw_real(0.0, 300.0));
        queue_writes(1);
        while ((up_at[0] < 0 || up_at[1] < 0) && $realtime < round_end - 1000.0)
            #10.0;
        #(draw_real(0.0, 100.0));
        queue_writes(0);
    endtask

    function automatic int writes_pending(int side);
        int count = side == 0 ? g_side[0].u_host.to_send.size() + int'(g_side[0].u_host.sending)
                              : g_side[1].u_host.to_send.size() + int'(g_side[1].u_host.sending);
        for (int cport = 0; cport < 16; cport++)
            foreach (in_flight[side][cport][i])
                if (!in_flight[side][cport][i].may_be_lost)
                    count++;
        return count;
    endfunction

    // CONTROL bit 1 for the round, with the link up
    task automatic set_clock_stop(input bit stop_a, input bit stop_b);
        clock_stop[0] = stop_a;
        clock_stop[1] = stop_b;
        fork
            ring_write(0, REG_CONTROL, {14'd0, stop_a, 1'b0});
            ring_write(1, REG_CONTROL, {14'd0, stop_b, 1'b0});
        join
        if (stop_a || stop_b)
            stop_rounds++;
    endtask

    task automatic clear_link_resets();
        fork
            ring_write(0, REG_LINK_RESETS, 16'h0);
            ring_write(1, REG_LINK_RESETS, 16'h0);
        join
    endtask

    task automatic link_reset_write(input int side);
        control_writing[side] = 1;
        note_event(side);
        if (side == 0)
            g_side[0].u_ring.write(REG_CONTROL, {14'd0, clock_stop[0], 1'b1});
        else
            g_side[1].u_ring.write(REG_CONTROL, {14'd0, clock_stop[1], 1'b1});
        control_writing[side] = 0;
        note_event(side);
    endtask

    // the events of one round; last_event is when the last of them took place
    task automatic apply_events(input kind_t kind);
        realtime offset;
        realtime length [2];
        int      side;
        int      lane;
        int      other_lane;
        int      writer;

        case (kind)
            POWER_UP: begin
                if (powered[0] && powered[1]) begin
                    round_text = "every reset of both engines again";
                    power_up_again();
                end else begin
                    round_text = "power-up";
                    fork
                        power_up_release(0);
                        power_up_release(1);
                    join
                end
                last_event = $realtime;
            end

            CORE_A, CORE_B: begin
                side = kind == CORE_A ? 0 : 1;
                length[0] = draw_real(20.0, 80.0);
                core_reset(side, length[0], draw(2));
                round_text = $sformatf("core reset %s for %0.3f ns", side_name(side), length[0]);
                last_event = $realtime;
            end

            CORE_BOTH: begin
                case (draw(3))
                    0: offset = draw_real(-3.0 * CORE_PERIOD, 3.0 * CORE_PERIOD);
                    1: offset = draw_real(-60.0, 60.0);
                    default: offset = draw_real(-400.0, 400.0);
                endcase
                length[0] = draw_real(20.0, 60.0);
                length[1] = draw_real(20.0, 60.0);
                round_text = $sformatf("core reset A for %0.3f ns, B for %0.3f ns from %0.3f ns later",
                                       length[0], length[1], offset);
                fork
                    begin
                        if (offset < 0)
                            #(-offset);
                        core_reset(0, length[0], draw(2));
                    end
                    begin
                        if (offset > 0)
                            #(offset);
                        core_reset(1, length[1], draw(2));
                    end
                join
                last_event = $realtime;
            end

            LANE_A, LANE_B: begin
                side = kind == LANE_A ? 0 : 1;
                lane = draw(4);
                round_text = $sformatf("reset of receive lane %0d of %s", lane, side_name(side));
                lane_reset(side, lane);
                last_event = $realtime;
            end

            LANE_IN_LINK_RESET: begin
                side = draw(2);
                lane = draw(4);
                writer = draw(2);
                offset = draw_real(0.0, 300.0);
                round_text = $sformatf("CONTROL bit 0 at %s, then %0.3f ns later a reset of receive lane %0d of %s",
                                       side_name(writer), offset, lane, side_name(side));
                link_reset_write(writer);
                #(offset);
                lane_reset(side, lane);
                last_event = $realtime;
            end

            LANE_BOTH: begin
                offset = draw(2) == 0 ? draw_real(-5.0, 5.0) : draw_real(-40.0, 40.0);
                lane = draw(4);
                other_lane = draw(4);
                round_text = $sformatf("reset of receive lane %0d of A and, %0.3f ns later, of lane %0d of B",
                                       lane, offset, other_lane);
                fork
                    lane_reset_until(0, lane, $realtime + 40.0 + (offset < 0 ? -offset : 0.0));
                    lane_reset_until(1, other_lane, $realtime + 40.0 + (offset > 0 ? offset : 0.0));
                join
                last_event = $realtime;
            end

            // The far end's periodic alignment beat reaches an engine that has just flushed its
            // lanes, while the far end starts a link reset of its own.
            LANE_AT_BEAT: begin
                realtime beat;
                realtime release_time [2];
                side = draw(2);
                wait_align(1 - side, beat);
                if (beat < 0) begin
                    fail($sformatf("round %0d: no alignment beat from engine %s", round, side_name(1 - side)));
                    beat = $realtime;
                end
                beat += 1024.0 * core_period[1 - side];
                release_time[side] = beat - draw_real(0.0, 60.0) * CORE_PERIOD;
                release_time[1 - side] = draw(3) == 0 ? -1.0 : release_time[side] + draw_real(-20.0, 20.0) * CORE_PERIOD;
                lane = draw(4);
                other_lane = draw(4);
                round_text = $sformatf("reset of receive lane %0d of %s released %0.1f lane cycles before the periodic beat of %s",
                                       lane, side_name(side), (beat - release_time[side]) / CORE_PERIOD, side_name(1 - side));
                if (release_time[1 - side] >= 0)
                    round_text = {round_text, $sformatf(", and of lane %0d of %s %0.1f lane cycles later", other_lane,
                                                        side_name(1 - side), (release_time[1 - side] - release_time[side]) / CORE_PERIOD)};
                fork
                    lane_reset_until(side, lane, release_time[side]);
                    if (release_time[1 - side] >= 0)
                        lane_reset_until(1 - side, other_lane, release_time[1 - side]);
                join
                last_event = $realtime;
            end

            CONTROL_BOTH: begin
                offset = draw(3) == 0 ? 0.0 : draw_real(-20.0, 20.0);
                round_text = $sformatf("CONTROL bit 0 at A and %0.3f ns later at B", offset);
                fork
                    begin
                        if (offset < 0)
                            #(-offset);
                        link_reset_write(0);
                    end
                    begin
                        if (offset > 0)
                            #(offset);
                        link_reset_write(1);
                    end
                join
                last_event = $realtime;
            end

            default: ;
        endcase
    endtask

    task automatic run_round(input kind_t kind);
        realtime     read_bound = -1.0;
        real         cycles [2];
        real         after_retry;
        logic [15:0] count_at_bound [2];
        logic [15:0] count_at_end [2];
        logic [15:0] data;
        bit          ok;
        bit          stop_a;
        bit          stop_b;
        int          failures_before = failures;
        string       verdict;

        round++;
        kind_count[kind]++;

        // clock stop in a third of the rounds, never on the engine that feeds a lane reset
        stop_a = draw(3) == 0 && draw(2) == 0;
        stop_b = draw(3) == 0 && draw(2) == 0;
        if (kind == LANE_A || kind == LANE_IN_LINK_RESET || kind == LANE_BOTH || kind == LANE_AT_BEAT)
            stop_b = 0;
        if (kind == LANE_B || kind == LANE_IN_LINK_RESET || kind == LANE_BOTH || kind == LANE_AT_BEAT)
            stop_a = 0;
        if (kind == POWER_UP) begin
            clock_stop[0] = 0;
            clock_stop[1] = 0;
        end else begin
            set_clock_stop(stop_a, stop_b);
            clear_link_resets();
        end
        #(draw_real(0.0, 200.0));

        round_retries = 0;
        apply_events(kind);
        round_bound = last_event + UP_BOUND_CYCLES * CORE_PERIOD;
        round_end = round_bound + STAY_NS;
        round_active = 1;

        // link up, traffic, and the stay-up window
        up_at[0] = -1.0;
        up_at[1] = -1.0;
        fork
            poll_status(0);
            poll_status(1);
            send_writes();

            // LINK_RESETS at the bound, again whenever a retry moves it
            while ($realtime < round_end) begin
                if (read_bound == round_bound) begin
                    #(round_end - $realtime < 5.0 ? round_end - $realtime : 5.0);
                end else if ($realtime < round_bound) begin
                    #(round_bound - $realtime);
                end else begin
                    read_bound = round_bound;
                    ring_read(0, REG_LINK_RESETS, count_at_bound[0], ok);
                    ring_read(1, REG_LINK_RESETS, count_at_bound[1], ok);
                end
            end
        join
        round_active = 0;

        for (int side = 0; side < 2; side++) begin
            ring_read(side, REG_LINK_RESETS, count_at_end[side], ok);
            ring_read(side, REG_STATUS, data, ok);
            cycles[side] = up_at[side] < 0 ? -1.0 : (up_at[side] - last_event) / CORE_PERIOD;
            if (up_at[side] < 0 || !ok || !data[0])
                fail($sformatf("round %0d (%s): engine %s not up %0.0f lane cycles after the last event",
                               round, round_text, side_name(side), (round_end - last_event) / CORE_PERIOD));
            else if (up_at[side] > round_bound && round_retries == 0)
                fail($sformatf("round %0d (%s): engine %s up only %0.1f lane cycles after the last event, bound %0d",
                               round, round_text, side_name(side), cycles[side], UP_BOUND_CYCLES));
            else if (up_at[side] > round_bound)
                fail($sformatf("round %0d (%s): engine %s up only %0.1f lane cycles after the last retry start, bound %0d",
                               round, round_text, side_name(side), (up_at[side] - retry_last) / CORE_PERIOD,
                               UP_BOUND_CYCLES));
            if (down_again[side] > round_bound)
                fail($sformatf("round %0d (%s): engine %s link down again at %0.3f ns", round, round_text,
                               side_name(side), down_again[side]));
            if (count_at_end[side] != count_at_bound[side])
                fail($sformatf("round %0d (%s): engine %s LINK_RESETS went from %0d to %0d after link up",
                               round, round_text, side_name(side), count_at_bound[side], count_at_end[side]));
            if (count_at_end[side] == 0)
                fail($sformatf("round %0d (%s): engine %s counted no link reset", round, round_text, side_name(side)));
            if (writes_pending(side) != 0)
                fail($sformatf("round %0d (%s): %0d writes of engine %s not delivered by the end of the round",
                               round, round_text, writes_pending(side), side_name(side)));
            if (cycles[side] > kind_most_cycles[kind])
                kind_most_cycles[kind] = cycles[side];
            if (round_retries == 0 && cycles[side] > up_most_cycles) begin
                up_most_cycles = cycles[side];
                up_most_round = round;
            end
            after_retry = (up_at[side] - retry_last) / CORE_PERIOD;
            if (round_retries != 0 && up_at[side] >= 0 && after_retry > retry_up_most)
                retry_up_most = after_retry;
        end
        for (int side = 0; side < 2; side++)
            for (int cport = 0; cport < 16; cport++) begin
                foreach (in_flight[side][cport][i])
                    if (in_flight[side][cport][i].may_be_lost)
                        writes_lost[side]++;
                in_flight[side][cport].delete();
            end

        verdict = failures == failures_before ? "" : "; FAILED";
        if (round_retries != 0)
            verdict = {$sformatf("; %0d retry starts", round_retries), verdict};
        $display("round %0d: %s; clock stop A %0d B %0d; lane skew A->B %0.2f B->A %0.2f cycles; up A %0.1f B %0.1f lane cycles; link resets A %0d B %0d%s",
                 round, round_text, clock_stop[0], clock_stop[1], lane_skew_cycles[0], lane_skew_cycles[1],
                 cycles[0], cycles[1], count_at_end[0], count_at_end[1], verdict);
        if (kind == CORE_A || kind == CORE_BOTH || kind == POWER_UP)
            clock_stop[0] = 0;
        if (kind == CORE_B || kind == CORE_BOTH || kind == POWER_UP)
            clock_stop[1] = 0;
    endtask

    // ------------------------------------------------------------------
    // run
    int seed = 1;
    int rounds = 24;
    int only_kind = -1;
    realtime limit_ns;

    task automatic summary();
        $display("summary: seed %0d, %0d rounds, core_clk A %0.6f ns B %0.6f ns (%0.0f ppm apart)",
                 seed, round, core_period[0], core_period[1],
                 1.0e6 * (core_period[1] - core_period[0]) / core_period[0]);
        for (int kind = 0; kind < KINDS; kind++)
            $display("summary: %0d x %s, longest time to link up %0.1f lane cycles", kind_count[kind],
                     kind_names[kind], kind_most_cycles[kind]);
        $display("summary: %0d rounds with CONTROL bit 1 set", stop_rounds);
        $display("summary: longest time to link up %0.1f lane cycles (%0.1f ns) in round %0d, bound %0d",
                 up_most_cycles, up_most_cycles * CORE_PERIOD, up_most_round, UP_BOUND_CYCLES);
        if (retries == 0)
            $display("summary: 0 retry starts");
        else
            $display("summary: %0d retry starts, by round, engine and lane cycles after the previous start:%s; longest time to link up after a retry start %0.1f lane cycles, bound %0d",
                     retries, retry_rounds, retry_up_most, UP_BOUND_CYCLES);
        $display("summary: %0d starts checked for their session number", starts_checked);
        $display("summary: lane skew up to %0.3f lane cycles (%0d delay sets at 0, %0d at the full 3), data %0.3f to %0.3f ns after the clock",
                 skew_most, skew_rounds_zero, skew_rounds_full, window_least, window_most);
        $display("summary: writes A to B %0d sent, %0d received, %0d lost in a link reset; B to A %0d sent, %0d received, %0d lost in a link reset",
                 writes_sent[0], writes_received[1], writes_lost[0], writes_sent[1], writes_received[0], writes_lost[1]);
        $display("summary: control output hash %016h over %0d samples", output_hash, output_samples);
        $display("summary: %0d errors", failures);
    endtask

    initial begin
        kind_t kind;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("kind=%d", only_kind));
        trace = $test$plusargs("trace");
        seed_random(seed);
        limit_ns = 2000.0 + rounds * 6000.0;

        // core clocks within 300 ppm of each other, random phases
        for (int side = 0; side < 2; side++) begin
            real ppm;
            ppm = seed % 3 == 0 ? (side == 0 ? -150.0 : 150.0) : draw_real(-150.0, 150.0);
            core_period[side] = CORE_PERIOD * (1.0 + ppm * 1.0e-6);
        end
        g_side[0].u_core_clock.half_period = core_period[0] / 2.0;
        g_side[0].u_core_clock.phase = draw_real(0.0, core_period[0]);
        g_side[1].u_core_clock.half_period = core_period[1] / 2.0;
        g_side[1].u_core_clock.phase = draw_real(0.0, core_period[1]);
        g_side[0].u_ring_clock.half_period = RING_PERIOD / 2.0;
        g_side[0].u_ring_clock.phase = draw_real(0.0, RING_PERIOD);
        g_side[1].u_ring_clock.half_period = RING_PERIOD / 2.0;
        g_side[1].u_ring_clock.phase = draw_real(0.0, RING_PERIOD);
        set_lane_delays_now(0);
        set_lane_delays_now(1);
        g_side[0].u_core_clock.running = 1;
        g_side[1].u_core_clock.running = 1;
        g_side[0].u_ring_clock.running = 1;
        g_side[1].u_ring_clock.running = 1;

        // power-up, then rounds of random kinds, each kind at least once
        for (int i = 0; i < rounds; i++) begin
            kind = i < KINDS ? kind_t'(i) : kind_t'(draw(KINDS));
            if (only_kind >= 0 && i > 0)
                kind = kind_t'(only_kind);
            run_round(kind);
        end

        summary();
        if (failures == 0)
            $display("PAIR PASS");
        else
            $display("PAIR FAIL");
        $finish;
    end

    // watchdog
    initial begin
        #1;
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns, in round %0d (%s)", limit_ns, round, round_text));
        summary();
        $display("PAIR FAIL");
        $finish;
    end

endmodule
