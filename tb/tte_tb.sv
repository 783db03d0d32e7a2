// Self-checking top-level testbench of tte
module tte_tb;
    import tte_model::*;

    // clocks and resets
    logic        core_clk = 0;
    logic        ring_clk = 0;
    logic        scan_clk = 0;
    logic        far_clk0 = 0;
    logic        far_clk1 = 0;
    logic        far_clk2 = 0;
    logic        far_clk3 = 0;
    logic        rx_lclk0;
    logic        rx_lclk1;
    logic        rx_lclk2;
    logic        rx_lclk3;
    logic        core_rst_n = 0;
    logic        ring_rst_n = 0;
    logic [3:0]  rx_rst_n = 4'b0000;

    logic        test_mode = 0;
    logic        scan_en = 0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out = '0;

    logic        ring_in_valid = '0;
    logic [15:0] ring_in_data = '0;
    logic        ring_out_valid = '0;
    logic [15:0] ring_out_data = '0;

    logic         tlp_in_valid = '0;
    logic         tlp_in_ready = '0;
    logic         tlp_in_sop = '0;
    logic         tlp_in_eop = '0;
    logic [127:0] tlp_in_hdr = '0;
    logic [127:0] tlp_in_data = '0;
    logic         tlp_in_np_ok = '0;
    logic         tlp_in_cpl_ok = '0;
    logic         tlp_out_valid = '0;
    logic         tlp_out_ready = '0;
    logic         tlp_out_sop = '0;
    logic         tlp_out_eop = '0;
    logic [127:0] tlp_out_hdr = '0;
    logic [127:0] tlp_out_data = '0;
    logic         tlp_out_np_ok = '0;

    logic [31:0] tx_lane0_data = '0;
    logic [31:0] tx_lane1_data = '0;
    logic [31:0] tx_lane2_data = '0;
    logic [31:0] tx_lane3_data = '0;
    logic        tx_lane0_valid = '0;
    logic        tx_lane1_valid = '0;
    logic        tx_lane2_valid = '0;
    logic        tx_lane3_valid = '0;
    logic        tx_lclk0 = '0;
    logic        tx_lclk1 = '0;
    logic        tx_lclk2 = '0;
    logic        tx_lclk3 = '0;
    logic [31:0] rx_lane0_data = '0;
    logic [31:0] rx_lane1_data = '0;
    logic [31:0] rx_lane2_data = '0;
    logic [31:0] rx_lane3_data = '0;
    logic        rx_lane0_valid = '0;
    logic        rx_lane1_valid = '0;
    logic        rx_lane2_valid = '0;
    logic        rx_lane3_valid = '0;

    tte dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tlp_in_valid   (tlp_in_valid),
        .tlp_in_ready   (tlp_in_ready),
        .tlp_in_sop     (tlp_in_sop),
        .tlp_in_eop     (tlp_in_eop),
        .tlp_in_hdr     (tlp_in_hdr),
        .tlp_in_data    (tlp_in_data),
        .tlp_in_np_ok   (tlp_in_np_ok),
        .tlp_in_cpl_ok  (tlp_in_cpl_ok),
        .tlp_out_valid  (tlp_out_valid),
        .tlp_out_ready  (tlp_out_ready),
        .tlp_out_sop    (tlp_out_sop),
        .tlp_out_eop    (tlp_out_eop),
        .tlp_out_hdr    (tlp_out_hdr),
        .tlp_out_data   (tlp_out_data),
        .tlp_out_np_ok  (tlp_out_np_ok),
        .tx_lane0_data  (tx_lane0_data),
        .tx_lane0_valid (tx_lane0_valid),
        .tx_lclk0       (tx_lclk0),
        .tx_lane1_data  (tx_lane1_data),
        .tx_lane1_valid (tx_lane1_valid),
        .tx_lclk1       (tx_lclk1),
        .tx_lane2_data  (tx_lane2_data),
        .tx_lane2_valid (tx_lane2_valid),
        .tx_lclk2       (tx_lclk2),
        .tx_lane3_data  (tx_lane3_data),
        .tx_lane3_valid (tx_lane3_valid),
        .tx_lclk3       (tx_lclk3),
        .rx_lane0_data  (rx_lane0_data),
        .rx_lane0_valid (rx_lane0_valid),
        .rx_lclk0       (rx_lclk0),
        .rx_lane0_rst_n (rx_rst_n[0]),
        .rx_lane1_data  (rx_lane1_data),
        .rx_lane1_valid (rx_lane1_valid),
        .rx_lclk1       (rx_lclk1),
        .rx_lane1_rst_n (rx_rst_n[1]),
        .rx_lane2_data  (rx_lane2_data),
        .rx_lane2_valid (rx_lane2_valid),
        .rx_lclk2       (rx_lclk2),
        .rx_lane2_rst_n (rx_rst_n[2]),
        .rx_lane3_data  (rx_lane3_data),
        .rx_lane3_valid (rx_lane3_valid),
        .rx_lclk3       (rx_lclk3),
        .rx_lane3_rst_n (rx_rst_n[3])
    );

    tte_host u_host (
        .core_clk      (core_clk),
        .tlp_in_valid  (tlp_in_valid),
        .tlp_in_ready  (tlp_in_ready),
        .tlp_in_sop    (tlp_in_sop),
        .tlp_in_eop    (tlp_in_eop),
        .tlp_in_hdr    (tlp_in_hdr),
        .tlp_in_data   (tlp_in_data),
        .tlp_in_np_ok  (tlp_in_np_ok),
        .tlp_in_cpl_ok (tlp_in_cpl_ok),
        .tlp_out_valid (tlp_out_valid),
        .tlp_out_ready (tlp_out_ready),
        .tlp_out_sop   (tlp_out_sop),
        .tlp_out_eop   (tlp_out_eop),
        .tlp_out_hdr   (tlp_out_hdr),
        .tlp_out_data  (tlp_out_data),
        .tlp_out_np_ok (tlp_out_np_ok)
    );

    tte_far_end u_far (
        .far_clk0       (far_clk0),
        .far_clk1       (far_clk1),
        .far_clk2       (far_clk2),
        .far_clk3       (far_clk3),
        .core_rst_n     (core_rst_n),
        .lane_rst_n     (rx_rst_n),
        .tx_lclk0       (tx_lclk0),
        .tx_lclk1       (tx_lclk1),
        .tx_lclk2       (tx_lclk2),
        .tx_lclk3       (tx_lclk3),
        .tx_lane0_data  (tx_lane0_data),
        .tx_lane1_data  (tx_lane1_data),
        .tx_lane2_data  (tx_lane2_data),
        .tx_lane3_data  (tx_lane3_data),
        .tx_lane0_valid (tx_lane0_valid),
        .tx_lane1_valid (tx_lane1_valid),
        .tx_lane2_valid (tx_lane2_valid),
        .tx_lane3_valid (tx_lane3_valid),
        .rx_lclk0       (rx_lclk0),
        .rx_lclk1       (rx_lclk1),
        .rx_lclk2       (rx_lclk2),
        .rx_lclk3       (rx_lclk3),
        .rx_lane0_data  (rx_lane0_data),
        .rx_lane1_data  (rx_lane1_data),
        .rx_lane2_data  (rx_lane2_data),
        .rx_lane3_data  (rx_lane3_data),
        .rx_lane0_valid (rx_lane0_valid),
        .rx_lane1_valid (rx_lane1_valid),
        .rx_lane2_valid (rx_lane2_valid),
        .rx_lane3_valid (rx_lane3_valid)
    );

    tte_ring_master u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // ------------------------------------------------------------------
    // clocks
    realtime core_period = 0.909;
    realtime rx_period [4] = '{0.9088, 0.9088, 0.9088, 0.9088};
    realtime rx_phase [4] = '{0.11, 0.37, 0.52, 0.73};
    string   test_name = "workload";
    int      seed = 1;

    initial begin
        real value = 0;
        if ($value$plusargs("period_ns=%f", value))
            core_period = value;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        if ($test$plusargs("verbose"))
            verbose = 1;
        void'($urandom(seed));
        // lane clocks 300 ppm faster than core_clk
        if (test_name == "align")
            for (int n = 0; n < 4; n++)
                rx_period[n] = core_period / 1.0003;
    end

    always #(core_period / 2) core_clk = ~core_clk;
    always #2.5 ring_clk = ~ring_clk;

    initial begin
        #(rx_phase[0]);
        forever #(rx_period[0] / 2) far_clk0 = ~far_clk0;
    end

    initial begin
        #(rx_phase[1]);
        forever #(rx_period[1] / 2) far_clk1 = ~far_clk1;
    end

    initial begin
        #(rx_phase[2]);
        forever #(rx_period[2] / 2) far_clk2 = ~far_clk2;
    end

    initial begin
        #(rx_phase[3]);
        forever #(rx_period[3] / 2) far_clk3 = ~far_clk3;
    end

    // Self-test of the far end's same-edge check: +lane_edge_fault turns one bit of lane 0 a
    // quarter of a cycle after a core_clk edge, and the check must report it.
    initial begin
        if ($test$plusargs("lane_edge_fault")) begin
            wait (u_far.armed);
            repeat (200) @(posedge core_clk);
            #(core_period / 4);
            force tx_lane0_data[5] = ~tx_lane0_data[5];
            @(posedge core_clk);
            release tx_lane0_data[5];
        end
    end

    // ------------------------------------------------------------------
    // Lane probe: one receive lane and its reset synchronizer beside the engine, driven with a word
    // stream on its own clock. Its FIFO is read out continuously, so the words that it wrote show
    // which edges a lane reset blocks, which the engine's flush hides at the ports.
    logic        probe_clk = 0;
    logic        probe_pin_rst_n = 0;
    logic        probe_rst_n;
    logic        probe_core_reset = 1;
    logic [31:0] probe_data = '0;
    logic        probe_valid = 0;
    logic        probe_read = 0;
    logic        probe_flush = 1;
    logic        probe_ready;
    logic [31:0] probe_word;
    logic        probe_mark;
    logic        probe_empty;

    tte_reset_sync u_probe_reset_sync (
        .clk       (probe_clk),
        .rst_n_in  (probe_pin_rst_n),
        .test_mode (1'b0),
        .rst_n_out (probe_rst_n)
    );

    tte_rx_lane u_probe_lane (
        .rx_lclk          (probe_clk),
        .rx_rst_n         (probe_rst_n),
        .core_reset_async (probe_core_reset),
        .lane_data        (probe_data),
        .lane_valid       (probe_valid),
        .core_clk         (core_clk),
        .read_enable      (probe_read),
        .read_flush       (probe_flush),
        .read_ready       (probe_ready),
        .read_data        (probe_word),
        .read_mark        (probe_mark),
        .read_empty       (probe_empty)
    );

    // Each word carries the number of the edge that captures it
    longint probe_edge = 0;
    longint probe_align_at = -1;
    bit     probe_on = 0;
    logic [33:0] probe_seen [$];

    initial begin
        #(0.29);
        forever #(rx_period[1] / 2) probe_clk = ~probe_clk;
    end

    always @(posedge probe_clk) begin
        probe_edge++;
        #0.2;
        if (probe_edge + 1 == probe_align_at) begin
            probe_valid = 0;
            probe_data = ALIGN_WORD;
        end else begin
            probe_valid = probe_on;
            probe_data = 32'(probe_edge + 1);
        end
    end

    always @(negedge core_clk) begin
        probe_read = probe_ready && !probe_flush;
        if (probe_read)
            probe_seen.push_back({probe_mark, probe_empty, probe_word});
    end

    // A lane reset asserted between edges A0 and A1 and released between R0 and R1: the last write
    // is on A2, the first after it on R5, and an alignment beat captured on R3 marks nothing while
    // one captured on R4 marks the word captured on R5.
    task automatic lane_probe_check();
        longint first_blocked = 0;
        longint first_after = 0;
        bit     marked = 0;
        int     gaps = 0;

        repeat (8) @(posedge probe_clk);
        probe_core_reset = 0;
        repeat (4) @(posedge probe_clk);
        probe_pin_rst_n = 1;
        repeat (8) @(posedge probe_clk);
        @(negedge core_clk);
        probe_flush = 0;
        probe_on = 1;

        for (int round = 0; round < 16; round++) begin
            int phase = round % 8;
            int late = (3 * round + 1) % 8;
            repeat (6) @(posedge probe_clk);
            probe_seen.delete();
            repeat (4) @(posedge probe_clk);
            #(phase * rx_period[1] / 8 + 0.05);
            probe_pin_rst_n = 0;
            first_blocked = probe_edge + 2;
            repeat (12) @(posedge probe_clk);
            #(late * rx_period[1] / 8 + 0.05);
            probe_pin_rst_n = 1;
            marked = round >= 8;
            first_after = marked ? probe_edge + 5 : probe_edge + 4;
            probe_align_at = marked ? probe_edge + 4 : probe_edge + 3;
            repeat (16) @(posedge probe_clk);
            repeat (6) @(negedge core_clk);
            gaps = 0;
            for (int i = 1; i < probe_seen.size(); i++) begin
                logic [31:0] word = probe_seen[i][31:0];
                logic [31:0] previous = probe_seen[i - 1][31:0];
                if (probe_seen[i][32])
                    fail($sformatf("lane probe read an empty entry after word %0d", previous));
                if (probe_seen[i][33] != (marked && word == 32'(first_after)))
                    fail($sformatf("lane probe: word %0d %s, alignment beat captured on edge %0d", word,
                                   probe_seen[i][33] ? "marked" : "not marked", probe_align_at));
                if (word != previous + 1) begin
                    gaps++;
                    if (previous != 32'(first_blocked - 1) || word != 32'(first_after))
                        fail($sformatf("lane probe: lane reset in phase %0d/8 wrote words up to %0d and from %0d, expected up to %0d and from %0d",
                                       phase, previous, word, first_blocked - 1, first_after));
                end
            end
            if (gaps != 1)
                fail($sformatf("lane probe: %0d gaps in the words around a lane reset in phase %0d/8", gaps, phase));
        end
        probe_on = 0;
    endtask

    // ------------------------------------------------------------------
    // monitors
    int      core_reset_edges = 0;
    realtime core_reset_time = 0;
    longint  release_cycle = -1;
    bit      ready_rise_checked = 1;
    bit      quarantine_checked = 1;
    int      link_resets_started = 0;

    always @(posedge core_clk) begin
        cycle++;
        if (!core_rst_n)
            core_reset_edges++;
        else
            core_reset_edges = 0;
        sb.latency_tick(cycle);
        if (sb.late_pieces.size() != 0)
            sb.late_answer_tick();
    end

    // session number clear
    // A core reset that overlaps a reset of all four lanes for 2 core cycles clears the engine's
    // session number, so its next start carries 1. A shorter overlap may or may not, so the next
    // start may carry 1 or its previous start's session plus one.
    realtime overlap_start = -1.0;

    always @(core_rst_n or rx_rst_n) begin
        if (!core_rst_n && rx_rst_n == 4'b0000) begin
            if (overlap_start < 0)
                overlap_start = $realtime;
        end else if (overlap_start >= 0) begin
            if ($realtime - overlap_start >= 2 * core_period) begin
                sb.engine_session = 0;
                sb.engine_session_cleared = 1;
                sb.cuts_open = 0;
                sb.session_clears++;
            end else if ($realtime > overlap_start) begin
                sb.engine_session_either = 1;
                sb.session_clears++;
            end
            overlap_start = -1.0;
        end
    end

    // PCIe outputs fall at assertion, lanes go idle from the second edge
    bit      core_reset_pulsed = 0;

    function automatic void check_pcie_idle(string when);
        if (tlp_in_ready || tlp_in_np_ok || tlp_in_cpl_ok || tlp_out_valid)
            fail($sformatf("PCIe stream outputs not idle %s (core reset asserted at %0.3f ns): ready %0d np_ok %0d cpl_ok %0d tlp_out_valid %0d",
                           when, core_reset_time, tlp_in_ready, tlp_in_np_ok, tlp_in_cpl_ok, tlp_out_valid));
    endfunction

    always @(negedge core_rst_n) begin
        #0.01;
        if (!core_rst_n && core_reset_pulsed)
            check_pcie_idle("just after core reset assertion");
    end

    // an edge at the instant of assertion is not after it
    always @(posedge core_clk)
        if (!core_rst_n && $realtime > core_reset_time && (core_reset_pulsed || core_reset_edges >= 1))
            check_pcie_idle($sformatf("at core_clk edge %0d of core reset", core_reset_edges + 1));

    always @(negedge core_clk) begin
        logic [131:0] lanes = '0;
        lanes = {tx_lane3_valid, tx_lane2_valid, tx_lane1_valid, tx_lane0_valid,
                 tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data};
        if (!core_rst_n && core_reset_edges >= 1)
            check_pcie_idle($sformatf("%0d edges into core reset", core_reset_edges));
        if (!core_rst_n && core_reset_edges >= 2 && lanes != 0)
            fail($sformatf("transmit lanes not idle %0d edges into core reset (asserted at %0.3f ns): %h",
                           core_reset_edges, core_reset_time, lanes));
        if (core_rst_n && release_cycle >= 0) begin
            if (!ready_rise_checked && tlp_in_ready) begin
                ready_rise_checked = 1;
                if (cycle - release_cycle < 2 || cycle - release_cycle > 8)
                    fail($sformatf("tlp_in_ready rose %0d core cycles after core reset release", cycle - release_cycle));
            end
            if (!ready_rise_checked && cycle - release_cycle > 8) begin
                ready_rise_checked = 1;
                fail("tlp_in_ready still low 8 core cycles after core reset release");
            end
            if (!quarantine_checked && tlp_in_np_ok) begin
                quarantine_checked = 1;
                if (cycle - release_cycle < 384)
                    fail($sformatf("tlp_in_np_ok rose %0d core cycles after core reset, before four timeout ticks", cycle - release_cycle));
            end
            if ($isunknown({tlp_in_ready, tlp_in_np_ok, tlp_in_cpl_ok, tlp_out_valid, lanes, ring_out_valid}))
                fail("control output unknown after reset");
        end
    end

    // Self-test of the session check: +session_fault=plain adds one to every session that it reads
    // from the end of the first core reset that cut no start, +session_fault=cut from the end of
    // the first one that cut a start's beat at the pins, and +session_fault=hidden from the end of
    // the first one that may have cut a due start with nothing at the pins. The next start then
    // skips a number with no cut, or two behind one cut.
    string session_fault = "";
    int    cuts_before_reset = 0;
    int    hidden_before_reset = 0;

    initial
        void'($value$plusargs("session_fault=%s", session_fault));

    always @(negedge core_rst_n) begin
        cuts_before_reset = sb.cut_starts;
        hidden_before_reset = sb.hidden_cuts;
    end

    always @(posedge core_rst_n) begin
        bit cut;
        bit hidden;
        cut = sb.cut_starts != cuts_before_reset;
        hidden = sb.hidden_cuts != hidden_before_reset;
        if (core_reset_pulsed && sb.session_fault == 0
            && ((session_fault == "plain" && !cut && !hidden)
                || (session_fault == "cut" && cut)
                || (session_fault == "hidden" && hidden))) begin
            sb.session_fault = 1;
            note("session check reads every start's session one higher from here");
        end
    end

    // ------------------------------------------------------------------
    // reset tasks
    // The synchronizer releases the core on the second core_clk edge after the pin rises.
    function automatic longint synchronizer_release();
        return cycle + 2;
    endfunction

    task automatic core_reset_pulse(realtime length);
        realtime start = $realtime;
        core_rst_n = 0;
        core_reset_time = start;
        core_reset_pulsed = 1;
        u_host.core_reset();
        u_host.in_reset = 1;
        sb.latency_piece = null;
        u_far.core_reset_mark = 1;
        u_far.core_reset_cycle = cycle;

        // The beat launched on the first edge still reaches the far end, so the
        // scoreboard is cleared only once that beat has been taken.
        @(posedge core_clk);
        @(negedge core_clk);
        #0.1;
        sb.core_reset();
        sb.link_resets_seen = 0;
        link_resets_started = 0;
        #(start + length - $realtime);

        core_rst_n = 1;
        u_host.in_reset = 0;
        release_cycle = synchronizer_release();
        ready_rise_checked = 0;
        quarantine_checked = 0;
        link_resets_started = 1;
    endtask

    // a write offered in the first cycle after core_rst_n rises, held until ready
    task automatic write_after_core_reset(logic [63:0] address);
        host_write(address, 64);
        @(negedge core_clk);
        #0.02;
        if (!(tlp_in_valid && tlp_in_sop))
            fail("bench offered no tlp_in beat in the first cycle after core reset");
    endtask

    // the first ring frame after a ring reset must start on the third edge
    task automatic check_first_ring_frame();
        if (u_ring.first_frame_edge != 3)
            fail($sformatf("bench started its first ring frame on edge %0d after ring reset", u_ring.first_frame_edge));
    endtask

    // what a lane reset may lose
    function automatic void lane_reset_losses();
        sb.loss_window = 1;
        sb.mark_far_losses();
        sb.mark_read_losses();
        for (int c = 0; c < 6; c++)
            if (c != CNT_UNSUPPORTED && c != CNT_UNMATCHED)
                sb.count_exact[c] = 0;
    endfunction

    task automatic check_link_status();
        logic [15:0] value = '0;
        u_ring.read(8'h02, value);
        if (!value[0])
            fail($sformatf("STATUS reads %h with the link up at the far end", value));
    endtask

    task automatic lane_reset_pulse(int lane, int lane_cycles);
        int seen_before = sb.link_resets_seen;
        lane_reset_losses();
        rx_rst_n[lane] = 0;
        note($sformatf("lane %0d reset for %0d lane cycles", lane, lane_cycles));
        #(lane_cycles * rx_period[lane]);
        rx_rst_n[lane] = 1;
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
    endtask

    task automatic wait_link_reset_start(int limit, int seen_before);
        longint start = cycle;
        while (sb.link_resets_seen == seen_before && cycle - start < limit)
            @(negedge core_clk);
        if (sb.link_resets_seen == seen_before)
            fail($sformatf("no link-reset T-PDU from the engine %0d cycles after a lane reset or CONTROL.link_reset", limit));
    endtask

    // after a core reset: shorten the tag quarantine, then set the run's timeout
    task automatic after_core_reset(int timeout_units);
        logic [15:0] value = '0;
        u_ring.write(8'h03, 16'd1, 200);
        u_ring.read(8'h02, value);
        if (!value[1])
            fail("STATUS does not show the tag quarantine after core reset");
        wait_cycles_until_np_ok(1500);
        wait_link_up(3000);
        u_ring.write(8'h03, 16'(timeout_units));
    endtask

    task automatic wait_cycles_until_np_ok(int limit);
        longint start = cycle;
        while (!tlp_in_np_ok && cycle - start < limit)
            @(negedge core_clk);
        if (!tlp_in_np_ok)
            fail($sformatf("tlp_in_np_ok still low %0d cycles after the timeout was shortened", limit));
    endtask

    task automatic wait_link_up(int limit);
        longint start = cycle;
        while (!(sb.engine_up && !sb.far_in_link_reset) && cycle - start < limit)
            @(negedge core_clk);
        if (!sb.engine_up)
            fail($sformatf("link not up %0d cycles after a link reset (far end saw %0d link resets, %0d credit inits)",
                           limit, sb.link_resets_seen, sb.inits_seen));
        sb.loss_window = 0;
    endtask

    // With far_first set, the far end leaves its own reset first and its alignment beat and
    // link-reset start go out while core_rst_n is still low.
    task automatic power_up(int timeout_units, int far_first = 0);
        #30;
        u_far.armed = 1;
        u_host.armed = 1;
        rx_rst_n = 4'b1111;
        ring_rst_n = 1;
        #10;
        if (far_first > 0) begin
            sb.far_core_reset(1);
            while (!sb.far_link_reset_sent)
                @(negedge core_clk);
            wait_cycles(far_first);
        end
        core_rst_n = 1;
        release_cycle = synchronizer_release();
        ready_rise_checked = 0;
        quarantine_checked = 0;
        link_resets_started = 1;
        after_core_reset(timeout_units);
        check_id();
    endtask

    task automatic check_id();
        logic [15:0] value = '0;
        u_ring.read(8'h00, value);
    endtask

    // ------------------------------------------------------------------
    // traffic tasks
    function automatic logic [63:0] address_of(int cport, longint offset);
        return {32'h0, 4'(cport), 28'(offset)};
    endfunction

    task automatic host_write(logic [63:0] address, int bytes);
        u_host.send(u_host.make_write(address, bytes));
    endtask

    task automatic host_read(logic [63:0] address, int bytes);
        tlp_c tlp = u_host.make_read(address, bytes);
        while (tlp == null) begin
            @(negedge core_clk);
            tlp = u_host.make_read(address, bytes);
        end
        u_host.send(tlp);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_host_queue(int depth);
        longint start = cycle;
        while (u_host.posted_q.size() + u_host.request_q.size() > depth) begin
            @(negedge core_clk);
            if (cycle - start > 4000) begin
                fail($sformatf("tlp_in takes nothing for 4000 cycles: %s", sb.pending()));
                start = cycle;
            end
        end
    endtask

    task automatic wait_reads_below(int count);
        longint start = cycle;
        while (sb.reads.num() > count) begin
            @(negedge core_clk);
            if (cycle - start > 6000) begin
                fail($sformatf("reads not completed for 6000 cycles: %s", sb.pending()));
                start = cycle;
            end
        end
    endtask

    function automatic bit all_idle();
        if (u_host.north_tlp != null)
            return 0;
        if (u_far.current != null)
            return 0;
        return sb.idle() && u_host.queues_empty() && u_far.sending.size() == 0;
    endfunction

    task automatic wait_idle(int limit);
        longint start = cycle;
        while (!all_idle() && cycle - start < limit)
            @(negedge core_clk);
        if (!all_idle())
            fail($sformatf("traffic not drained after %0d cycles: %s, host queues %0d/%0d/%0d",
                           limit, sb.pending(), u_host.posted_q.size(), u_host.request_q.size(), u_host.completion_q.size()));
    endtask

    // random host and far-end traffic
    int  max_write = 256;
    int  max_read = 512;
    int  read_percent = 40;
    int  region = 16'hFFFF;
    bit  traffic_on = 0;
    int  traffic_gap = 20;
    int  far_gap = 150;
    int  host_reads_limit = 24;

    task automatic random_host_op();
        int  cport = $urandom_range(15);
        logic [63:0] address = address_of(cport, $urandom_range(region));
        if ($urandom_range(15) == 0)
            address[63:32] = 32'($urandom_range(255) + 1);
        if ($urandom_range(99) < read_percent) begin
            int bytes = $urandom_range(max_read, 4);
            if (bytes + int'(address[1:0]) > 512)
                bytes = 512 - int'(address[1:0]);
            wait_reads_below(host_reads_limit);
            host_read(address, bytes);
        end else begin
            int bytes = $urandom_range(max_write, 4);
            if (bytes + int'(address[1:0]) > 256)
                bytes = 256 - int'(address[1:0]);
            host_write(address, bytes);
        end
    endtask

    task automatic random_far_op();
        int  cport = $urandom_range(15);
        logic [63:0] address = '0;
        int  bytes = 0;
        int  posted = $urandom_range(1);
        while (posted != 0 ? sb.regs.credit_grant[cport][4:0] == 0 : sb.regs.credit_grant[cport][12:8] == 0)
            cport = $urandom_range(15);
        address = {32'h0, 4'h8, 4'(cport), 24'($urandom_range(16'hFFFF))};
        bytes = $urandom_range(64 - int'(address[5:0]), 1);
        if ($urandom_range(7) == 0)
            address[63:32] = 32'h1;
        if (sb.far_send_q.size() > 4)
            return;
        if (posted != 0)
            void'(sb.far_write(cport, address, bytes));
        else
            void'(sb.far_read(cport, address, bytes));
    endtask

    task automatic background();
        longint next_far = cycle;
        while (traffic_on) begin
            if (core_rst_n) begin
                wait_host_queue(4);
                random_host_op();
            end
            if (cycle >= next_far) begin
                random_far_op();
                next_far = cycle + far_gap / 2 + $urandom_range(far_gap);
            end
            wait_cycles($urandom_range(traffic_gap));
        end
    endtask

    // ------------------------------------------------------------------
    // end of run
    task automatic check_counters();
        string names [6] = '{"DROPPED_CPL", "LOST_PDU", "TIMEOUTS", "UNSUPPORTED", "UNMATCHED", "LINK_RESETS"};
        logic [15:0] value = '0;
        int          expected = 0;
        sb.expect_count[CNT_LINK_RESETS] = link_resets_started;
        for (int c = 0; c < 6; c++) begin
            u_ring.read(8'h08 + c, value);
            expected = sb.expect_count[c] > 16'hFFFF ? 16'hFFFF : sb.expect_count[c];
            $display("counter %s %0d, model %0d%s", names[c], value, expected, sb.count_exact[c] ? "" : " or more");
            if (sb.count_exact[c] && int'(value) != expected)
                fail($sformatf("%s reads %0d, expected %0d", names[c], value, expected));
            if (!sb.count_exact[c] && c != CNT_LOST_PDU && c != CNT_DROPPED_CPL && int'(value) < expected)
                fail($sformatf("%s reads %0d, expected at least %0d", names[c], value, expected));
        end
    endtask

    task automatic finish_run(int limit = 20000);
        traffic_on = 0;
        wait_idle(limit);
        check_counters();
        $display("pieces accepted %0d, posted %0d, non-posted %0d and completions %0d seen by the far end",
                 sb.accepted_pieces, sb.delivered_posted, sb.delivered_nonposted, sb.delivered_completions);
        $display("north: %0d completions, %0d far-end requests; far-end requests sent %0d, lost %0d",
                 sb.north_completions, sb.north_requests, sb.far_requests_sent, sb.far_requests_lost);
        $display("posted latency checks %0d, worst %0d core cycles; credit updates checked %0d, carried within %0d headers; link resets %0d",
                 sb.latency_checks, sb.latency_max, sb.credit_checks, sb.credit_wait_max, sb.link_resets_seen);
        $display("run time %0.1f ns, %0d core cycles", $realtime, cycle);
        $display("lane words changed on their forwarded clock's edge %0d, %0d, %0d and %0d times, and %0d while it was stopped",
                 u_far.same_edge_changes[0], u_far.same_edge_changes[1], u_far.same_edge_changes[2],
                 u_far.same_edge_changes[3],
                 u_far.stopped_changes[0] + u_far.stopped_changes[1] + u_far.stopped_changes[2] + u_far.stopped_changes[3]);
        if (u_far.same_edge_changes[0] == 0 || u_far.same_edge_changes[1] == 0 || u_far.same_edge_changes[2] == 0
            || u_far.same_edge_changes[3] == 0)
            fail("a transmit lane never changed on its forwarded clock's edge, same-edge check unexercised");
        u_far.answer_summary();
        if (sb.latency_checks == 0)
            fail("no posted write was sent without contention, latency unchecked");
        if (errors == 0)
            $display("BENCH PASS");
        $finish;
    endtask

    // a lone write, so that every run checks the posted latency
    task automatic latency_probe(int cport);
        wait_idle(4000);
        wait_cycles(60);
        host_write(address_of(cport, 16'h0100), 64);
        wait_idle(2000);
    endtask

    // ------------------------------------------------------------------
    // register checks
    // Every read-write register takes the complement of its value and then the value again,
    // each read back, so every bit is seen at 1 and at 0. Traffic must be drained, because the
    // address windows and credit grants change meanwhile.
    task automatic register_walk();
        int          addresses [$] = '{8'h03, 8'h04, 8'h05};
        logic [15:0] value = '0;
        logic [15:0] seen = '0;
        for (int a = 8'h20; a < 8'h70; a++)
            addresses.push_back(a);
        foreach (addresses[i]) begin
            value = 16'(sb.regs.read(addresses[i]));
            u_ring.write(addresses[i], ~value);
            u_ring.read(addresses[i], seen);
            u_ring.write(addresses[i], value);
            u_ring.read(addresses[i], seen);
        end
    endtask

    // TIMEOUT and CREDIT_IDLE keep a written 0 for reads, and unlisted addresses read 0 and
    // ignore writes
    task automatic register_corners(int timeout_units);
        int          unlisted [] = '{8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h1F, 8'h70, 8'hA5, 8'hFF};
        logic [15:0] value = '0;
        u_ring.write(8'h03, 16'd0);
        u_ring.read(8'h03, value);
        u_ring.write(8'h04, 16'd0);
        u_ring.read(8'h04, value);
        u_ring.write(8'h03, 16'(timeout_units));
        u_ring.write(8'h04, 16'd64);
        foreach (unlisted[i]) begin
            u_ring.write(unlisted[i], 16'hFFFF);
            u_ring.read(unlisted[i], value);
        end
    endtask

    // UNSUPPORTED stops at 0xFFFF, and a write clears it. The lanes stay without a header for
    // longer than the idle counter of the segmenter can count.
    task automatic counter_limit();
        tlp_c        message = new;
        logic [15:0] value = '0;
        longint      start = cycle;
        message.kind = OTHER;
        message.fmt_type = 8'b001_10000;
        message.length = 0;
        message.requester = 16'h0100;
        message.data = new[0];
        for (int i = 0; i < 65600; i++)
            u_host.send_anyway(message);
        while (u_host.posted_q.size() != 0 && cycle - start < 80000)
            @(negedge core_clk);
        wait_idle(1000);
        u_ring.read(8'h0B, value);
        if (value != 16'hFFFF)
            fail($sformatf("UNSUPPORTED reads %h after %0d drops", value, sb.expect_count[CNT_UNSUPPORTED]));
        u_ring.write(8'h0B, 16'h0000);
        sb.expect_count[CNT_UNSUPPORTED] = 0;
        u_ring.read(8'h0B, value);
        if (value != 0)
            fail($sformatf("UNSUPPORTED reads %h after it was cleared", value));
    endtask

    // tx_lclk edges of each lane in a window of core cycles
    int lane_clock_edges [4] = '{default: 0};

    always @(posedge tx_lclk0) lane_clock_edges[0]++;
    always @(posedge tx_lclk1) lane_clock_edges[1]++;
    always @(posedge tx_lclk2) lane_clock_edges[2]++;
    always @(posedge tx_lclk3) lane_clock_edges[3]++;

    // Each tx_lclkN must rise in the lane cycle that captures a word and once more after it, and
    // twice more after an alignment beat, so that a receive lane of this design writes them.
    int     lane_edges_before [4] = '{default: 0};
    longint edges_required [4] = '{default: -1};
    longint required_from [4] = '{default: 0};
    bit     required_align [4] = '{default: 0};

    always @(negedge core_clk) begin
        logic [32:0] words [4];
        bit          rose;
        words[0] = {tx_lane0_valid, tx_lane0_data};
        words[1] = {tx_lane1_valid, tx_lane1_data};
        words[2] = {tx_lane2_valid, tx_lane2_data};
        words[3] = {tx_lane3_valid, tx_lane3_data};
        for (int n = 0; n < 4; n++) begin
            rose = lane_clock_edges[n] != lane_edges_before[n];
            lane_edges_before[n] = lane_clock_edges[n];
            if (u_far.armed && core_rst_n && cycle <= edges_required[n] && !rose)
                fail($sformatf("tx_lclk%0d did not rise %0d lane cycles after %s left its launch flops",
                               n, cycle - required_from[n], required_align[n] ? "an alignment beat" : "a word"));
            if (words[n][32] && edges_required[n] < cycle + 2) begin
                edges_required[n] = cycle + 2;
                required_from[n] = cycle;
                required_align[n] = 0;
            end else if (!words[n][32] && words[n][31:0] == ALIGN_WORD && edges_required[n] < cycle + 3) begin
                edges_required[n] = cycle + 3;
                required_from[n] = cycle;
                required_align[n] = 1;
            end
        end
    end

    task automatic count_lane_clocks(int window, output int edges [4]);
        int start_edges [4];
        start_edges = lane_clock_edges;
        wait_cycles(window);
        for (int n = 0; n < 4; n++)
            edges[n] = lane_clock_edges[n] - start_edges[n];
    endtask

    // CONTROL bit 1 on idle lanes. An alignment beat may fall in the window and runs the
    // clocks for a cycle or two, so a few edges are allowed.
    task automatic clock_stop_check();
        int          edges [4];
        logic [15:0] value = '0;
        wait_idle(4000);
        u_ring.write(8'h01, 16'h0002);
        u_ring.read(8'h01, value);
        wait_cycles(20);
        count_lane_clocks(300, edges);
        for (int n = 0; n < 4; n++)
            if (edges[n] > 6)
                fail($sformatf("tx_lclk%0d had %0d edges in 300 idle core cycles with CONTROL bit 1 set", n, edges[n]));
        u_ring.write(8'h01, 16'h0000);
        u_ring.read(8'h01, value);
        wait_cycles(20);
        count_lane_clocks(300, edges);
        for (int n = 0; n < 4; n++)
            if (edges[n] < 298)
                fail($sformatf("tx_lclk%0d had %0d edges in 300 core cycles after CONTROL bit 1 was cleared", n, edges[n]));
    endtask

    // ------------------------------------------------------------------
    // far-end grants
    task automatic grant_all(int posted, int nonposted);
        for (int c = 0; c < 16; c++) begin
            sb.far_grant[0][c] = posted;
            sb.far_grant[1][c] = nonposted;
        end
    endtask

    // ------------------------------------------------------------------
    // tests
    task automatic test_workload();
        int      writes = 400;
        int      reads = 400;
        longint  first_cycle = 0;
        longint  last_cycle = 0;
        int      aligns = 0;
        int      backlog = 0;
        real     figure = 0;

        grant_all(32, 32);
        power_up(16);
        latency_probe(2);

        // posted writes, back to back
        for (int i = 0; i < writes; i++) begin
            wait_host_queue(8);
            host_write(address_of(i % 16, 64 * i), 64);
        end
        wait_idle(6000);
        first_cycle = u_far.header_cycles[u_far.header_cycles.size() - writes + 100];
        last_cycle = u_far.header_cycles[u_far.header_cycles.size() - 50];
        aligns = 0;
        foreach (u_far.align_cycles[i])
            if (u_far.align_cycles[i] > first_cycle && u_far.align_cycles[i] < last_cycle)
                aligns++;
        figure = real'(last_cycle - first_cycle - aligns) / real'(writes - 150);
        $display("FIGURE posted_write_cycles %0.3f", figure);
        if (figure > 5.0)
            fail($sformatf("posted writes take %0.3f lane cycles each", figure));

        // reads of 64 bytes, answered at once; the far end's sending rate counts while tlp_out keeps up with it
        sb.answer_delay_min = 1;
        sb.answer_delay_max = 3;
        u_host.north_cpl_times.delete();
        u_far.rx_completion_cycles.delete();
        u_far.rx_completion_times.delete();
        for (int i = 0; i < reads; i++) begin
            wait_host_queue(8);
            host_read(address_of(i % 16, 64 * i + 16'h8000), 64);
        end
        wait_idle(8000);
        first_cycle = u_far.rx_completion_cycles[100];
        last_cycle = u_far.rx_completion_cycles[reads - 50];
        aligns = 0;
        foreach (u_far.rx_align_cycles[i])
            if (u_far.rx_align_cycles[i] > first_cycle && u_far.rx_align_cycles[i] < last_cycle)
                aligns++;
        backlog = 0;
        for (int k = 100; k <= reads - 50; k++) begin
            int sent = 0;
            while (sent < reads && u_far.rx_completion_times[sent] < u_host.north_cpl_times[k])
                sent++;
            if (sent - k > backlog)
                backlog = sent - k;
        end
        $display("completions in flight between the far end and tlp_out: at most %0d", backlog);
        if (backlog > 24)
            fail($sformatf("tlp_out falls behind the receive lanes by %0d completions", backlog));
        figure = real'(last_cycle - first_cycle - aligns) / real'(reads - 150);
        $display("FIGURE completion_cycles %0.3f", figure);
        if (figure > 5.0)
            fail($sformatf("completions take %0.3f lane cycles each", figure));

        // both directions with far-end requests, for activity
        sb.answer_delay_max = 8;
        fork
            begin
                for (int i = 0; i < 200; i++) begin
                    wait_host_queue(6);
                    host_write(address_of(i % 16, 64 * i + 16'h4000), 64);
                    if (i % 2 == 0)
                        host_read(address_of((i + 5) % 16, 64 * i + 16'hC000), 64);
                end
            end
            begin
                for (int i = 0; i < 12; i++) begin
                    wait_cycles(100);
                    random_far_op();
                end
            end
        join
        finish_run();
    endtask

    // the far end sends write W, then completion C, while tlp_out_ready is low
    task automatic write_then_completion();
        far_request_c write;
        logic [63:0]  address = address_of(9, 16'h7700);
        wait_idle(6000);
        sb.answer_hold_all = 1;
        host_read(address, 64);
        while (sb.answers.size() == 0)
            @(negedge core_clk);
        u_host.hold_ready_low = 1;
        write = sb.far_write(1, 64'h8100_0040, 32);
        while (!write.sent)
            @(negedge core_clk);
        sb.answer_hold_all = 0;
        foreach (sb.answers[i])
            sb.answers[i].ready_cycle = rx_cycle;
        wait_cycles(120);
        u_host.hold_ready_low = 0;
        wait_idle(3000);
    endtask

    task automatic test_mixed();
        grant_all(8, 8);
        power_up(16);
        latency_probe(5);
        u_host.in_gap_percent = 25;
        u_host.between_gap_percent = 30;
        u_host.ready_low_percent = 25;
        u_host.np_ok_low_percent = 15;
        u_far.gap_percent = 10;
        sb.answer_delay_min = 2;
        sb.answer_delay_max = 60;

        if (seed % 2 == 0) begin
            tlp_c odd = new;
            // window 15 moved onto window 0, so addresses 0xFxxxxxxx match no window
            u_ring.write(8'h2F, 16'h0000);
            host_write(address_of(15, 16'h0040), 16);
            host_read(address_of(15, 16'h0080), 8);
            // a message and an over-long read are dropped
            odd.kind = OTHER;
            odd.fmt_type = 8'b001_10000;
            odd.length = 0;
            odd.requester = 16'h0100;
            odd.data = new[0];
            u_host.send_anyway(odd);
            odd = u_host.make_read(address_of(3, 0), 600);
            u_host.send_anyway(odd);
            u_host.tag_busy[int'(odd.tag)] = 0;
            odd = u_host.make_write(address_of(4, 16'h0200), 320);
            u_host.send_anyway(odd);
        end

        traffic_on = 1;
        far_gap = 60;
        traffic_gap = 6;
        fork
            background();
        join_none
        wait_cycles(2500);
        traffic_on = 0;
        wait_idle(8000);
        write_then_completion();
        traffic_on = 1;
        fork
            background();
        join_none
        wait_cycles(2500);
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // tracking queue age order
    task automatic wait_posted_count(int cport, int count, int limit);
        longint start = cycle;
        while (sb.posted_q[cport].size() != count && cycle - start < limit)
            @(negedge core_clk);
        if (sb.posted_q[cport].size() != count)
            fail($sformatf("%0d writes wait on cport %0d after %0d cycles, expected %0d",
                           sb.posted_q[cport].size(), cport, limit, count));
    endtask

    // the far end keeps every posted credit return, and the engine spends what it still has
    task automatic hold_posted_credit();
        for (int c = 0; c < 16; c++)
            sb.far_hold[0][c] = 1;
        for (int c = 0; c < 16; c++)
            for (int i = sb.far_received[0][c]; i < sb.far_total[0][c]; i++)
                host_write(address_of(c, 16'hC000 + 16 * i), 4);
        wait_idle(3000);
    endtask

    task automatic release_write(int cport);
        sb.far_release(0, cport);
        wait_posted_count(cport, 0, 600);
    endtask

    // Sixteen held writes, one per cport, fill the tracking queue in order, and a completion is
    // accepted right behind the keeper. The writes ahead of the keeper leave and their entries are
    // taken by writes queued behind cport 15, so those entries become the youngest. The writes
    // after the keeper then leave one at a time, and at every step the completion must still wait.
    task automatic age_round(int keeper);
        far_request_c far;
        int           cport = (keeper + 3) % 16;
        logic [27:0]  base = 28'(16'hD000 + 16'h0100 * keeper);

        hold_posted_credit();
        for (int s = 0; s < 16; s++) begin
            host_write(address_of(s, base + 16 * s), 8);
            wait_posted_count(s, 1, 400);
            if (s == keeper) begin
                longint start = cycle;
                far = sb.far_read(s % 4, 64'h8400_0000 + 64'(64 * keeper), 8);
                far.body.requester = 16'hFE00 | 16'(cport);
                while (sb.completion_q[cport].size() == 0 && cycle - start < 600)
                    @(negedge core_clk);
                if (sb.completion_q[cport].size() == 0)
                    fail($sformatf("no completion accepted on cport %0d behind the keeper", cport));
            end
        end

        for (int s = 0; s < keeper; s++)
            release_write(s);
        for (int s = 0; s < keeper; s++)
            host_write(address_of(15, base + 16'h80 + 16 * s), 4);
        wait_posted_count(15, keeper + 1, 400);

        for (int s = keeper + 1; s < 15; s++) begin
            release_write(s);
            wait_cycles(20);
            if (sb.completion_q[cport].size() != 1)
                fail($sformatf("completion left while the write in tracking entry %0d waits", keeper));
        end

        for (int c = 0; c < 16; c++)
            sb.far_release(0, c);
        wait_idle(3000);
    endtask

    // The far end sends one-doubleword writes and reads on cports 0 to 3 as fast as the reset
    // grants of CREDIT_GRANT allow, its writes passing reads that wait for credit, and the host
    // sends nothing. The engine's headers are then credit T-PDUs and completions, and every
    // counter must still be carried, so reads keep going north in every window.
    task automatic credit_return_flow(int windows, int window);
        int reads_before [4];
        int i = 0;
        wait_idle(3000);
        u_far.posted_pass = 1;
        for (int w = 0; w < windows; w++) begin
            longint start = cycle;
            for (int c = 0; c < 4; c++)
                reads_before[c] = sb.north_reads[c];
            while (cycle - start < window) begin
                int writes = 0;
                foreach (sb.far_send_q[q])
                    writes += int'(sb.far_send_q[q].posted);
                if (writes < 4)
                    void'(sb.far_write(i % 4, {32'h0, 4'h8, 4'(i % 4), 24'(16'h4000 + 16 * i)}, 4));
                if (sb.far_send_q.size() - writes < 4)
                    void'(sb.far_read(i % 4, {32'h0, 4'h8, 4'(i % 4), 24'(16'h6000 + 16 * i)}, 4));
                i++;
                wait_cycles(4);
            end
            for (int c = 0; c < 4; c++)
                if (w > 0 && sb.north_reads[c] == reads_before[c])
                    fail($sformatf("no far-end read on cport %0d went north in %0d cycles, while %0d far-end requests went north in all",
                                   c, window, sb.north_requests));
        end
        wait_idle(4000);
        u_far.posted_pass = 0;
    endtask

    // A read behind a write that waits for posted credit on the same cport must wait with it
    task automatic read_behind_held_write(int cport);
        wait_idle(3000);
        sb.far_hold[0][cport] = 1;
        for (int i = sb.far_received[0][cport]; i <= sb.far_total[0][cport]; i++)
            host_write(address_of(cport, 16'h4800 + 64 * i), 16);
        host_read(address_of(cport, 16'h4C40), 4);
        wait_cycles(300);
        if (sb.posted_q[cport].size() != 1)
            fail($sformatf("%0d writes wait on cport %0d, expected 1 beyond its credit", sb.posted_q[cport].size(), cport));
        if (sb.nonposted_q[cport].size() != 1)
            fail($sformatf("read on cport %0d left while an earlier write waited for posted credit", cport));
        sb.far_release(0, cport);
        wait_idle(3000);
    endtask

    task automatic test_starve();
        logic [63:0] address = '0;
        far_request_c far;
        grant_all(4, 2);
        sb.far_grant[1][5] = 1;
        sb.far_grant[0][6] = 1;
        sb.far_grant[1][6] = 1;
        power_up(16);
        latency_probe(3);

        // reads on cport 5 hold its only non-posted credit, writes keep flowing everywhere
        // Cport 9 keeps two writes beyond its posted credit while the totals of cports 0 to 5 move on.
        sb.far_hold[1][5] = 1;
        sb.far_hold[0][9] = 1;
        host_read(address_of(5, 16'h1000), 64);
        host_read(address_of(5, 16'h1040), 64);
        host_read(address_of(5, 16'h1080), 4);
        for (int i = 0; i < 6; i++)
            host_write(address_of(9, 16'h1000 + 64 * i), 32);
        for (int i = 0; i < 60; i++) begin
            wait_host_queue(4);
            host_write(address_of(i % 6, 16'h2000 + 64 * i), 64 + 4 * (i % 3));
        end
        wait_cycles(400);
        for (int c = 0; c < 16; c++)
            if (c != 9 && sb.posted_q[c].size() != 0)
                fail($sformatf("%0d writes wait on cport %0d while reads wait for credit on cport 5", sb.posted_q[c].size(), c));
        if (sb.nonposted_q[5].size() != 2)
            fail($sformatf("%0d reads wait on cport 5, expected 2 without credit", sb.nonposted_q[5].size()));
        if (sb.posted_q[9].size() != 2)
            fail($sformatf("%0d writes wait on cport 9, expected 2 beyond its credit", sb.posted_q[9].size()));
        sb.far_release(1, 5);
        sb.far_release(0, 9);
        wait_idle(3000);
        read_behind_held_write(7);

        // cport 5 keeps two writes beyond its posted credit while cports 0 to 3 take updates
        sb.far_hold[0][5] = 1;
        for (int i = 0; i < 6; i++)
            host_write(address_of(5, 16'h1400 + 64 * i), 16);
        for (int i = 0; i < 24; i++) begin
            wait_host_queue(4);
            host_write(address_of(i % 4, 16'h2400 + 64 * i), 64);
        end
        wait_cycles(300);
        if (sb.posted_q[5].size() != 2)
            fail($sformatf("%0d writes wait on cport 5, expected 2 beyond its credit", sb.posted_q[5].size()));
        sb.far_release(0, 5);
        wait_idle(3000);

        // Writes held on cports 10 to 13, each followed by a completion. The completions take
        // every slot of their queue, with cport 9 in the odd slots and then in the even ones.
        for (int pass = 0; pass < 2; pass++) begin
            int order [4] = '{12, 10, 13, 11};
            for (int c = 10; c < 14; c++) begin
                sb.far_hold[0][c] = 1;
                for (int i = sb.far_received[0][c]; i < sb.far_sent_total[0][c]; i++)
                    host_write(address_of(c, 16'h8000 + 64 * i), 16);
            end
            wait_idle(2000);
            for (int i = 0; i < 8; i++) begin
                int waiting = 0;
                longint start = cycle;
                host_write(address_of(10 + (3 * i) % 4, 16'h8400 + 16'h0200 * pass + 64 * i), 8 + 8 * (i % 3));
                far = sb.far_read(i % 4, 64'h8300_0000 + 64'(64 * i + 1024 * pass), 8);
                far.body.requester = (i % 2 != pass) ? 16'hFE09 : 16'hFE08 + 16'(2 * (i / 2) + 2 * pass) % 8;
                while (waiting < i + 1 && cycle - start < 400) begin
                    @(negedge core_clk);
                    waiting = 0;
                    for (int c = 8; c < 16; c++)
                        waiting += sb.completion_q[c].size();
                end
            end

            // and reads behind them, which must wait for the writes of their own cport
            for (int c = 10; c < 14; c++)
                host_read(address_of(c, 16'h8800 + 16'h0100 * pass), 8);
            wait_cycles(200);
            for (int c = 10; c < 14; c++)
                if (sb.nonposted_q[c].size() != 1)
                    fail($sformatf("read on cport %0d left ahead of the writes held before it", c));
            for (int round = 0; round < 4; round++) begin
                sb.far_release(0, order[(round + pass) % 4]);
                wait_cycles(120);
            end
            wait_idle(3000);
        end

        // cport 6 at one credit of each class, credit returned late: a write, then one-beat reads behind it
        sb.far_hold[0][6] = 1;
        sb.far_hold[1][6] = 1;
        host_write(address_of(6, 16'h3000), 64);
        host_write(address_of(6, 16'h3040), 8);
        host_read(address_of(6, 16'h3000), 8);
        host_read(address_of(6, 16'h3100), 4);
        host_read(address_of(6, 16'h3200), 4);
        for (int round = 0; round < 6; round++) begin
            wait_cycles(150);
            sb.far_release(0, 6);
            sb.far_release(1, 6);
            sb.far_hold[0][6] = 1;
            sb.far_hold[1][6] = 1;
        end
        sb.far_release(0, 6);
        sb.far_release(1, 6);
        wait_idle(3000);

        // back-to-back one-beat completions behind a write that has no credit
        u_host.answer_unsupported = 1;
        u_host.answer_delay_min = 1;
        u_host.answer_delay_max = 2;
        sb.far_hold[0][7] = 1;
        for (int i = 0; i < 4; i++)
            host_write(address_of(7, 16'h4000 + 64 * i), 16);
        wait_idle(2000);
        host_write(address_of(7, 16'h4100), 32);
        for (int i = 0; i < 4; i++) begin
            far = sb.far_read(2, 64'h8200_0000 + 64'(16 * i), 4);
            far.body.requester = 16'hFE07;
        end
        wait_cycles(300);
        if (sb.completion_q[7].size() == 0)
            fail("no completion waits behind the write without credit on cport 7");
        sb.far_release(0, 7);
        wait_idle(3000);
        u_host.answer_unsupported = 0;

        // reads go on non-posted credit while cport 8 has no posted credit, and the reverse
        sb.far_hold[0][8] = 1;
        for (int i = 0; i < 4; i++)
            host_write(address_of(8, 16'h5000 + 64 * i), 64);
        wait_idle(2000);
        for (int i = 0; i < 6; i++)
            host_read(address_of(8, 16'h6000 + 64 * i), 16);
        wait_idle(2000);
        sb.far_hold[1][8] = 1;
        host_read(address_of(8, 16'h6200), 16);
        host_read(address_of(8, 16'h6240), 16);
        host_read(address_of(8, 16'h6280), 16);
        sb.far_release(0, 8);
        for (int i = 0; i < 8; i++)
            host_write(address_of(8, 16'h7000 + 64 * i), 64);
        wait_cycles(300);
        if (sb.posted_q[8].size() != 0)
            fail("writes on cport 8 wait while only its non-posted credit is withheld");
        sb.far_release(1, 8);
        wait_idle(3000);

        for (int keeper = 0; keeper < 15; keeper++)
            age_round(keeper);
        credit_return_flow(6, 1500);
        finish_run();
    endtask

    function automatic int reads_unsent();
        int count = 0;
        for (int c = 0; c < 16; c++)
            count += sb.nonposted_q[c].size();
        return count;
    endfunction

    // Reads sent and held unanswered take the lower half of the tag table, and then a read on a
    // cport without credit takes tags 128 to 135. The held reads are answered, and timeout sweeps
    // at the shortest period pass the unsent tags, which must keep their read until it is sent.
    task automatic unsent_tags_through_sweeps(int timeout_units);
        int     cport = 15;
        int     held = 0;
        longint start = 0;

        sb.answer_hold_all = 1;
        sb.far_hold[1][cport] = 1;
        for (int i = sb.far_received[1][cport]; i < sb.far_total[1][cport]; i++) begin
            host_read(address_of(cport, 16'h4000 + 64 * i), 64);
            held++;
        end
        for (int c = 0; held + 8 <= 128; c = (c + 1) % cport) begin
            host_read(address_of(c, 16'h6000 + 16'h0200 * held), 512);
            held += 8;
        end
        for (; held < 128; held++)
            host_read(address_of(0, 16'h5000 + 64 * held), 64);

        start = cycle;
        while ((reads_unsent() != 0 || !u_host.queues_empty()) && cycle - start < 3000)
            @(negedge core_clk);
        if (reads_unsent() != 0 || !u_host.queues_empty())
            fail($sformatf("%0d read pieces not sent after 3000 cycles", reads_unsent()));

        host_read(address_of(cport, 16'h7000), 512);
        start = cycle;
        while (sb.nonposted_q[cport].size() != 8 && cycle - start < 400)
            @(negedge core_clk);
        if (sb.nonposted_q[cport].size() != 8)
            fail($sformatf("%0d pieces of the read wait on cport %0d, expected 8", sb.nonposted_q[cport].size(), cport));

        sb.answer_hold_all = 0;
        foreach (sb.answers[i])
            sb.answers[i].ready_cycle = rx_cycle;
        start = cycle;
        while (sb.reads.num() > 1 && cycle - start < 3000)
            @(negedge core_clk);
        if (sb.reads.num() > 1)
            fail($sformatf("%0d reads outstanding after their answers", sb.reads.num()));

        u_ring.write(8'h03, 16'd1);
        wait_cycles(400);
        u_ring.write(8'h03, 16'(timeout_units));
        sb.far_release(1, cport);
        wait_idle(4000);
    endtask

    // Lane figures: a far-end 64-byte write from its header on the lanes to tlp_out, a far-end
    // link reset from its alignment beat until the link is up, and eight host writes on cport 5, which has one posted
    // credit, until the far end has them all. A read answered 70 lane cycles after its header
    // must not time out with TIMEOUT 2.
    task automatic lane_figures(output int figures [3]);
        longint start = 0;
        int     seen_before = 0;
        figures = '{default: 0};
        wait_idle(3000);
        for (int i = 0; i < 4; i++) begin
            void'(sb.far_write(i, {32'h0, 4'h8, 4'(i), 24'(16'h7000 + 64 * i)}, 64));
            wait_idle(2000);
            if (sb.far_write_latency > figures[0])
                figures[0] = sb.far_write_latency;
            wait_cycles(100);
        end

        start = cycle;
        seen_before = sb.link_resets_seen;
        sb.far_grant[0][5] = 1;
        u_far.start_link_reset();
        link_resets_started++;
        wait_link_reset_start(2000, seen_before);
        wait_link_up(3000);
        figures[1] = int'(cycle - u_far.link_align_cycle);
        check_link_status();

        wait_cycles(100);
        start = cycle;
        for (int i = 0; i < 8; i++)
            host_write(address_of(5, 16'h3000 + 64 * i), 64);
        wait_idle(8000);
        figures[2] = int'(cycle - start);

        u_ring.write(8'h03, 16'd2);
        sb.answer_delay_min = 70;
        sb.answer_delay_max = 70;
        wait_cycles(100);
        host_read(address_of(1, 16'h3400), 4);
        wait_idle(2000);
        sb.answer_delay_min = 2;
        sb.answer_delay_max = 80;
        u_ring.write(8'h03, 16'd16);
        sb.far_grant[0][5] = 8;
    endtask

    // CONTROL bit 1 at this end and the same clock stop at the far end must give the figures of
    // running clocks
    task automatic stopped_clock_figures();
        int          running [3];
        int          stopped [3];
        string       names [3] = '{"far-end write latency", "far-end link reset", "writes on one credit"};
        logic [15:0] value = '0;
        lane_figures(running);
        u_ring.write(8'h01, 16'h0002);
        u_ring.read(8'h01, value);
        u_far.clock_stop = 1;
        lane_figures(stopped);
        u_far.clock_stop = 0;
        u_ring.write(8'h01, 16'h0000);
        // With CONTROL bit 1 set, the engine's alignment beat waits until its clocks have run 8
        // cycles from the restart, against one cycle for the hold to settle with running clocks.
        // So the link reset takes 7 cycles more, give or take one for the receive crossing.
        for (int i = 0; i < 3; i++) begin
            $display("%s: %0d core cycles with running lane clocks, %0d with stopped ones", names[i], running[i], stopped[i]);
            if (i == 1 && (stopped[i] < running[i] + 6 || stopped[i] > running[i] + 8))
                fail($sformatf("%s takes %0d core cycles with stopped lane clocks, against %0d with running ones and 7 more expected",
                               names[i], stopped[i], running[i]));
            if (i != 1 && stopped[i] > running[i] + running[i] / 10 + 4)
                fail($sformatf("%s takes %0d core cycles with stopped lane clocks, against %0d with running ones",
                               names[i], stopped[i], running[i]));
        end
        $display("alignment beat of a link reset with CONTROL bit 1 set captured on running edge %0d or later of tx_lclk0",
                 u_far.link_align_edges_min);
        if (u_far.stopped_edges[0] == 0)
            fail("far-end forwarded clocks never stopped");
    endtask

    task automatic test_reads();
        grant_all(8, 16);
        power_up(16);
        latency_probe(1);
        sb.answer_delay_min = 2;
        sb.answer_delay_max = 80;
        // every byte offset in a block, random sizes
        for (int offset = 0; offset < 64; offset++) begin
            int bytes = $urandom_range(512 - offset % 4, 4);
            wait_reads_below(12);
            host_read(address_of(offset % 16, 16'h0400 * offset + offset), bytes);
        end
        // sizes at the block edges
        for (int i = 0; i < 13; i++) begin
            int sizes [13] = '{4, 8, 60, 64, 65, 127, 128, 129, 192, 256, 448, 508, 512};
            wait_reads_below(12);
            host_read(address_of(i, 16'h8000 + 16'h0800 * i), sizes[i]);
            host_read(address_of(i, 16'h8000 + 16'h0800 * i + 16'h3C), sizes[i] > 508 ? 508 : sizes[i]);
        end
        for (int bytes = 1; bytes <= 8; bytes++)
            for (int offset = 0; offset < 4; offset++)
                host_read(address_of(10, 16'hF000 + 64 * bytes + 16 * offset + offset), bytes);

        // zero-length reads, Length 1 with First BE 0
        for (int i = 0; i < 3; i++) begin
            tlp_c tlp = u_host.make_read(address_of(11, 16'hE000 + 64 * i + 20 * i), 4);
            while (tlp == null) begin
                @(negedge core_clk);
                tlp = u_host.make_read(address_of(11, 16'hE000 + 64 * i + 20 * i), 4);
            end
            tlp.first_be = 4'h0;
            u_host.send(tlp);
        end

        // most of the tags held at once, then answered in random order, so later pieces
        // of a read often complete before the head
        wait_idle(6000);
        sb.answer_hold_all = 1;
        for (int i = 0; i < 26; i++)
            host_read(address_of(i % 16, 16'hA000 + 16'h0200 * (i / 16)), 512);
        wait_cycles(600);
        sb.answer_hold_all = 0;
        foreach (sb.answers[i])
            sb.answers[i].ready_cycle = rx_cycle + $urandom_range(600);
        wait_idle(6000);
        unsent_tags_through_sweeps(16);
        clock_stop_check();
        stopped_clock_figures();
        finish_run();
    endtask

    // host read of count one-piece blocks, returning its pieces once the far end has them
    task automatic read_pieces(logic [63:0] address, int count, output piece_c pieces [$]);
        tlp_c   tlp = u_host.make_read(address, 64 * count);
        longint start = cycle;
        while (tlp == null) begin
            @(negedge core_clk);
            tlp = u_host.make_read(address, 64 * count);
        end
        u_host.send(tlp);
        pieces.delete();
        while (pieces.size() < count && cycle - start < 600) begin
            read_c read;
            @(negedge core_clk);
            pieces.delete();
            if (sb.reads.exists(sb.read_key(tlp.requester, tlp.tag))) begin
                read = sb.reads[sb.read_key(tlp.requester, tlp.tag)];
                foreach (read.pieces[i])
                    if (read.pieces[i].sent_cycle >= 0)
                        pieces.push_back(read.pieces[i]);
            end
        end
        if (pieces.size() < count)
            fail($sformatf("read at %h not on the lanes after 600 cycles", address));
    endtask

    // A read that the far end answers late but inside 2T. Reads of the same size follow, each
    // answered within 60 cycles, so that the timed-out tags come back at once if they are free.
    // A read that gets one of them with its old generation is held until the late answer has gone.
    task automatic late_completion(int count, int late_cycles);
        piece_c      late [$];
        piece_c      pieces [$];
        logic [63:0] address = address_of(13, 16'hC000 + 16'h0400 * count);
        longint      header = 0;
        longint      send_at = 0;
        int          reads = 0;

        wait_idle(3000);
        u_ring.write(8'h03, 16'd16);
        sb.answer_delay_min = 10;
        sb.answer_delay_max = 50;
        for (int k = 0; k < count; k++)
            sb.answer_rule[address + 64 * k] = ANSWER_NEVER;
        read_pieces(address, count, late);
        header = late[0].sent_cycle;
        send_at = header + late_cycles;

        while (cycle < send_at - 100) begin
            read_pieces(address_of(14, 16'h2000 + 16'h0100 * reads), count, pieces);
            reads++;
            foreach (pieces[i])
                foreach (late[j])
                    if (pieces[i].engine_tag == late[j].engine_tag && pieces[i].generation == late[j].generation) begin
                        foreach (sb.answers[a])
                            if (sb.answers[a].piece == pieces[i])
                                sb.answers[a].ready_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
                        $display("tag %0d generation %0d taken again %0d cycles after the header of the read that timed out with it",
                                 pieces[i].engine_tag, pieces[i].generation, pieces[i].sent_cycle - header);
                        // the late answer comes while this read waits
                        if (cycle + 400 < send_at)
                            send_at = cycle + 400;
                    end
            wait_cycles(60);
        end
        while (cycle < send_at)
            @(negedge core_clk);

        foreach (late[j]) begin
            answer_c stale = new;
            stale.piece = late[j];
            stale.pdu = sb.make_answer(late[j], STATUS_SC);
            stale.stale = 1;
            stale.ready_cycle = rx_cycle;
            sb.answers.push_front(stale);
            sb.expect_count[CNT_DROPPED_CPL]++;
        end
        $display("late answer %0d cycles after its read's header, %0d reads between", cycle - header, reads);
        wait_cycles(150);
        foreach (sb.answers[a])
            if (!sb.answers[a].stale)
                sb.answers[a].ready_cycle = rx_cycle;
        wait_idle(3000);
    endtask

    // Reads on the lanes within 2000 cycles while every answer is held, out of 256 offered
    task automatic held_read_capacity(int base, output int sent);
        int delivered = sb.delivered_nonposted;
        wait_idle(3000);
        sb.answer_hold_all = 1;
        for (int i = 0; i < 256; i++)
            host_read(address_of(i % 16, 16'(base + 64 * (i / 16))), 4);
        wait_cycles(2000);
        sent = sb.delivered_nonposted - delivered;
        sb.answer_hold_all = 0;
        foreach (sb.answers[i])
            sb.answers[i].ready_cycle = rx_cycle + $urandom_range(200);
        wait_idle(6000);
    endtask

    // Every tag times out once, and after the quarantine as many reads must be held at once as
    // before it
    task automatic every_tag_times_out();
        logic [63:0] address = '0;
        int          held_before = 0;
        int          held_after = 0;
        u_ring.write(8'h03, 16'd64);
        held_read_capacity(16'hD000, held_before);
        u_ring.write(8'h03, 16'd2);
        for (int i = 0; i < 256; i++) begin
            address = address_of(i % 16, 16'hE000 + 64 * (i / 16));
            sb.answer_rule[address] = ANSWER_NEVER;
            host_read(address, 4);
        end
        wait_idle(6000);
        wait_cycles(2 * sb.regs.timeout_cycles() + 256);
        u_ring.write(8'h03, 16'd64);
        held_read_capacity(16'hF000, held_after);
        $display("reads held at once: %0d before every tag timed out, %0d after", held_before, held_after);
        if (held_after < held_before)
            fail($sformatf("%0d reads held at once after every tag timed out, %0d before", held_after, held_before));
    endtask

    // Every tag but eight spares takes a read that is never answered, with TIMEOUT HIGH, and
    // TIMEOUT is then written with 1. A read of nine pieces waits at tlp_in, and the engine accepts
    // it only with nine tags free, so it takes the spares and the first timed-out tag to come back,
    // which the scoreboard checks against 2T after that tag's header. Reads of one piece leave
    // eight tags free, so the spares are 248 to 255 in the first layout. In the second they are 239
    // to 246, held by answered reads while a read of nine pieces takes 247 to 255.
    // The Completer Aborts are held on tlp_out for six ticks of the new value, so that a tag whose
    // quarantine ends too early is freed at its release, where the free count sees it. In the first
    // layout four answered reads of one beat fill the egress beforehand (output register, skid
    // entry and two descriptors), so that no tag is released early. In the second the lowest few
    // are, and the first layout covers them.
    task automatic lowered_timeout_every_tag(int high, bit spares_low, ref bit covered [256]);
        tlp_c        tlp;
        tlp_c        upper [$];
        int          spares [$];
        logic [63:0] address = '0;
        longint      start = 0;
        longint      lowered = 0;
        longint      first_header = 64'h7FFF_FFFF_FFFF_FFFF;
        longint      last_header = 0;
        longint      taken = -1;
        int          base = spares_low ? 28'h0340000 : 28'h0300000;
        int          timeout_cycles = 256 * high;
        int          victims = 0;
        int          key = 0;

        wait_idle(6000);
        u_ring.write(8'h03, 16'(high));
        start = cycle;

        // egress filled with completions whose tags are free again
        if (!spares_low) begin
            u_host.hold_ready_low = 1;
            for (int i = 0; i < 4; i++)
                host_read(address_of(i, base + 28'h10000 + 64 * i), 4);
        end

        // victims
        for (int i = 0; i < (spares_low ? 239 : 248); i++) begin
            address = address_of(i % 16, base + 64 * (i / 16));
            sb.answer_rule[address] = ANSWER_NEVER;
            host_read(address, 4);
        end

        // spares held until the upper tags are taken, then a victim of nine pieces
        if (spares_low) begin
            for (int i = 0; i < 8; i++) begin
                address = address_of(i, base + 28'h10000 + 64 * i);
                sb.answer_rule[address] = ANSWER_HOLD;
                tlp = u_host.make_read(address, 4);
                spares.push_back(sb.read_key(tlp.requester, tlp.tag));
                u_host.send(tlp);
            end
            tlp = u_host.make_read(address_of(15, base + 28'h20020), 512);
            cut(tlp, upper);
            foreach (upper[i])
                sb.answer_rule[upper[i].address] = ANSWER_NEVER;
            u_host.send(tlp);
        end

        // Every read must be on the lanes long before a victim's tag may come back at 2T.
        while ((reads_unsent() != 0 || u_host.request_q.size() != 0) && cycle - start < timeout_cycles + 512)
            @(negedge core_clk);
        if (reads_unsent() != 0 || u_host.request_q.size() != 0)
            fail($sformatf("%0d of the lowered-timeout round's reads not on the lanes after %0d cycles, so fewer than 256 tags were free",
                           reads_unsent() + u_host.request_q.size(), cycle - start));
        foreach (sb.answers[a])
            if (!sb.answers[a].stale)
                sb.answers[a].ready_cycle = rx_cycle;
        foreach (spares[i])
            while (sb.reads.exists(spares[i]) && cycle - start < timeout_cycles + 512)
                @(negedge core_clk);
        foreach (spares[i])
            if (sb.reads.exists(spares[i]))
                fail("spare reads of the lowered-timeout round not answered");

        foreach (sb.by_engine_tag[tag]) begin
            piece_c piece = sb.by_engine_tag[tag];
            if (piece.never_answer && piece.sent_cycle >= start) begin
                victims++;
                covered[tag] = 1;
                if (piece.sent_cycle < first_header)
                    first_header = piece.sent_cycle;
                if (piece.sent_cycle > last_header)
                    last_header = piece.sent_cycle;
            end
        end

        // lower TIMEOUT with the Completer Aborts held
        u_host.hold_ready_low = 1;
        u_ring.write(8'h03, 16'd1);
        lowered = cycle;
        $display("%0d reads never answered on the lanes with TIMEOUT %0d over %0d cycles, TIMEOUT 1 %0d cycles after the last header",
                 victims, high, last_header - first_header, lowered - last_header);
        tlp = u_host.make_read(address_of(14, base + 28'h30020), 512);
        key = sb.read_key(tlp.requester, tlp.tag);
        u_host.send(tlp);
        wait_cycles(6 * 128);
        u_host.hold_ready_low = 0;

        // the read that takes the first tag to come back
        while (taken < 0 && cycle - lowered < 4 * timeout_cycles) begin
            @(negedge core_clk);
            if (sb.reads.exists(key) && sb.reads[key].pieces[0].sent_cycle >= 0)
                taken = sb.reads[key].pieces[0].sent_cycle;
        end
        if (taken < 0)
            fail($sformatf("read of nine pieces not on the lanes %0d cycles after TIMEOUT was lowered", cycle - lowered));
        $display("read of nine pieces on the lanes %0d cycles after the first header and %0d after the last, 2T is %0d",
                 taken - first_header, taken - last_header, 2 * timeout_cycles);

        // A victim is free again three counted ticks after its timeout, or four if its release
        // met a visit.
        wait_idle(3000);
        while (cycle < lowered + 4 * timeout_cycles + 256)
            @(negedge core_clk);
    endtask

    // Every tag times out at the same tick, with TIMEOUT 16 (T of 4096 cycles). The Completer
    // Aborts are held on tlp_out so that all but the upper tags leave before the second tick of
    // the quarantine and the rest after it. A read offered then must wait for a tag until the
    // third tick, and no tag may be taken again before 2T after the header of its read.
    task automatic tags_released_late();
        logic [63:0] address = '0;
        longint      armed = 0;
        longint      start = 0;
        int          base = 0;
        wait_idle(6000);

        // TIMEOUT 1 ticks every 128 cycles, so the last such tick comes at most 128 cycles before
        // TIMEOUT 16 takes effect, and the ticks then fall 2048 cycles apart from it
        u_ring.write(8'h03, 16'd1);
        wait_cycles(300);
        u_ring.write(8'h03, 16'd16);
        armed = cycle;
        u_host.hold_ready_low = 1;
        for (int i = 0; i < 256; i++) begin
            address = address_of(i % 16, 16'hC800 + 64 * (i / 16));
            sb.answer_rule[address] = ANSWER_NEVER;
            host_read(address, 4);
        end
        start = cycle;
        while (reads_unsent() != 0 && cycle - start < 1500)
            @(negedge core_clk);
        if (cycle - armed > 1800)
            fail($sformatf("reads of the late-release round sent over %0d cycles, more than a tick period", cycle - armed));

        // timeouts at the second tick after the headers, the quarantine's second tick 2T later
        while (cycle < armed + 4400)
            @(negedge core_clk);
        base = sb.north_completions;
        u_host.hold_ready_low = 0;
        while (sb.north_completions < base + 170 && cycle < armed + 7500)
            @(negedge core_clk);
        u_host.hold_ready_low = 1;
        if (sb.north_completions < base + 170)
            fail($sformatf("%0d Completer Aborts north in the late-release round, expected 170", sb.north_completions - base));
        while (cycle < armed + 8300)
            @(negedge core_clk);
        u_host.hold_ready_low = 0;
        host_read(address_of(3, 16'hCC00), 4);
        wait_idle(12000);
    endtask

    // The far end holds the answer to a read A while TIMEOUT is 16 (T of 4,096 cycles). Once A's
    // Completer Abort has gone north, TIMEOUT is written with 1, and reads of 64 bytes follow, each
    // answered within 60 cycles. The engine takes the lowest free tag, so we keep X + 3 reads
    // outstanding, with X the tag of A, to reach X. A read B that takes X with A's generation from
    // cycle 4,863 after A's header on is held, and A's answer goes out at once, or at cycle 5,063
    // if no read takes X. B comes so late because with TIMEOUT 1 it would time out itself. A's tag
    // must stay out of use until 2T after A's header, so the answer must be dropped and B must get
    // its own data.
    task automatic late_answer_after_lowered_timeout();
        piece_c      late [$];
        piece_c      reuse;
        piece_c      last_seen;
        logic [63:0] address = address_of(13, 16'hD800);
        logic [15:0] value = '0;
        longint      header = 0;
        longint      send_at = 0;
        int          tag = 0;
        int          reads = 0;
        int          takes = 0;
        int          dropped = 0;

        wait_idle(3000);
        u_ring.write(8'h03, 16'd16);
        sb.answer_delay_min = 10;
        sb.answer_delay_max = 50;
        sb.answer_rule[address] = ANSWER_NEVER;
        read_pieces(address, 1, late);
        header = late[0].sent_cycle;
        tag = late[0].engine_tag;
        send_at = header + 5063;
        last_seen = late[0];

        while (!late[0].parent.done && cycle < header + 4096 + 256 + 200)
            @(negedge core_clk);
        if (!late[0].parent.done)
            fail($sformatf("no Completer Abort north for the read on tag %0d %0d cycles after its header", tag, cycle - header));
        $display("read on tag %0d generation %0d timed out, Completer Abort north %0d cycles after its header",
                 tag, late[0].generation, cycle - header);
        u_ring.write(8'h03, 16'd1);

        while (reuse == null && cycle < send_at) begin
            if (sb.reads.num() < tag + 3 && u_host.request_q.size() == 0) begin
                host_read(address_of(14, 16'h4000 + 16'h0040 * (reads % 256)), 64);
                reads++;
            end
            @(negedge core_clk);
            if (sb.by_engine_tag[tag] != last_seen) begin
                last_seen = sb.by_engine_tag[tag];
                if (takes == 0)
                    $display("tag %0d taken again with generation %0d, %0d cycles after the header of the read that timed out on it",
                             tag, last_seen.generation, last_seen.sent_cycle - header);
                takes++;
                if (last_seen.generation == late[0].generation && cycle >= send_at - 200) begin
                    reuse = last_seen;
                    foreach (sb.answers[a])
                        if (sb.answers[a].piece == reuse)
                            sb.answers[a].ready_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
                    $display("tag %0d taken with generation %0d by the read held as B, %0d cycles after that header",
                             tag, reuse.generation, reuse.sent_cycle - header);
                end
            end
        end
        while (reuse == null && cycle < send_at)
            @(negedge core_clk);

        dropped = sb.expect_count[CNT_DROPPED_CPL] + 1;
        sb.send_late_answer(late[0]);
        $display("late answer %0d cycles after its read's header, 2T is %0d, after %0d reads, the tag taken %0d times in between",
                 cycle - header, 2 * late[0].timeout_most, reads, takes);
        wait_cycles(60);
        foreach (sb.answers[a])
            if (!sb.answers[a].stale)
                sb.answers[a].ready_cycle = rx_cycle;
        wait_idle(3000);
        u_ring.read(8'h08, value);
        if (sb.count_exact[CNT_DROPPED_CPL] && int'(value) != dropped)
            fail($sformatf("DROPPED_CPL reads %0d after the late answer to the read that timed out, expected %0d", value, dropped));
    endtask

    // Reads while TIMEOUT is written with values from 1 to 6. A fifth of the pieces are never
    // answered, and a fifth get an answer after their timeout and inside 2T of the value at their
    // header.
    task automatic timeout_changes(int length);
        longint stop = cycle + length;
        int     reads = 0;
        int     writes = 0;

        wait_idle(3000);
        sb.answer_delay_min = 2;
        sb.answer_delay_max = 30;
        sb.early_timeouts = 1;
        fork
            while (cycle < stop) begin
                u_ring.write(8'h03, 16'($urandom_range(6, 1)));
                writes++;
                wait_cycles($urandom_range(1200, 150));
            end
            while (cycle < stop) begin
                tlp_c        tlp;
                tlp_c        pieces [$];
                logic [63:0] address = address_of($urandom_range(15), 28'h0100000 + 28'h200 * reads + $urandom_range(63));
                wait_reads_below(6);
                tlp = u_host.make_read(address, $urandom_range(192, 4));
                while (tlp == null) begin
                    @(negedge core_clk);
                    tlp = u_host.make_read(address, $urandom_range(192, 4));
                end
                cut(tlp, pieces);
                foreach (pieces[i]) begin
                    int draw = $urandom_range(99);
                    if (draw < 20)
                        sb.answer_rule[pieces[i].address] = ANSWER_NEVER;
                    else if (draw < 40)
                        sb.answer_rule[pieces[i].address] = ANSWER_LATE;
                end
                u_host.send(tlp);
                reads++;
                wait_cycles($urandom_range(40));
            end
        join
        while (sb.late_pieces.size() != 0)
            @(negedge core_clk);
        wait_idle(6000);
        sb.early_timeouts = 0;
        $display("%0d reads under %0d TIMEOUT writes: %0d late answers sent, %0d left out because TIMEOUT 1 or a higher value shut their window, %0d answers near the timeout",
                 reads, writes, sb.late_answers_sent, sb.late_answers_skipped, sb.early_answers);
        if (sb.late_answers_sent == 0)
            fail("no late answer sent while TIMEOUT changed");
    endtask

    task automatic test_timeout();
        piece_c      lost [$];
        tlp_c        original;
        logic [63:0] address = '0;
        logic [15:0] value = '0;
        int          reissued = 0;
        bit          reused = 0;
        bit          covered [256] = '{default: 0};

        grant_all(8, 16);
        power_up(2);
        latency_probe(4);
        sb.timeout_bounds = 1;

        // a read that is never answered
        address = address_of(4, 16'h1000);
        sb.answer_rule[address] = ANSWER_NEVER;
        host_read(address, 64);

        // a cut read whose middle piece is never answered
        address = address_of(5, 16'h2000);
        sb.answer_rule[address + 64] = ANSWER_NEVER;
        host_read(address + 16, 176);

        // status other than SC on the first piece, and on the last
        address = address_of(6, 16'h3000);
        sb.answer_rule[address] = ANSWER_STATUS;
        sb.answer_rule_status[address] = STATUS_UR;
        host_read(address, 128);
        address = address_of(7, 16'h4000);
        sb.answer_rule[address + 128] = ANSWER_STATUS;
        sb.answer_rule_status[address + 128] = STATUS_CA;
        host_read(address + 8, 160);
        address = address_of(11, 16'h4800);
        sb.answer_rule[address + 64] = ANSWER_STATUS;
        sb.answer_rule_status[address + 64] = STATUS_CRS;
        host_read(address, 192);

        // a completion sent twice
        address = address_of(8, 16'h5000);
        sb.answer_rule[address] = ANSWER_TWICE;
        host_read(address, 32);
        wait_idle(3000);

        // three more that time out, then completions for them after the timeout
        for (int i = 0; i < 3; i++) begin
            address = address_of(9, 16'h6000 + 64 * i);
            sb.answer_rule[address] = ANSWER_NEVER;
            host_read(address, 16);
        end
        while (sb.nonposted_q[9].size() != 0)
            @(negedge core_clk);
        foreach (sb.by_engine_tag[tag])
            if (sb.by_engine_tag[tag].never_answer && sb.by_engine_tag[tag].cport == 9)
                lost.push_back(sb.by_engine_tag[tag]);
        wait_idle(3000);
        foreach (lost[i]) begin
            answer_c stale = new;
            stale.piece = lost[i];
            stale.pdu = sb.make_answer(lost[i], STATUS_SC);
            stale.stale = 1;
            stale.ready_cycle = rx_cycle;
            sb.answers.push_back(stale);
            sb.expect_count[CNT_DROPPED_CPL]++;
        end
        wait_idle(1000);

        // reuse one of those tags with a held answer, then send the stale completion
        wait_cycles(1000);
        u_ring.write(8'h03, 16'd64);
        sb.timeout_bounds = 0;
        sb.answer_hold_all = 1;
        reissued = 0;
        while (!reused && reissued < 255) begin
            longint start = cycle;
            address = address_of(10, 16'h8000 + 16 * reissued);
            host_read(address, 4);
            reissued++;
            while (sb.nonposted_q[10].size() != 0 && cycle - start < 200)
                @(negedge core_clk);
            if (sb.nonposted_q[10].size() != 0)
                break;
            foreach (lost[i])
                if (sb.by_engine_tag.exists(lost[i].engine_tag) && sb.by_engine_tag[lost[i].engine_tag] != lost[i]) begin
                    answer_c stale = new;
                    stale.piece = lost[i];
                    stale.pdu = sb.make_answer(lost[i], STATUS_SC);
                    stale.stale = 1;
                    stale.ready_cycle = rx_cycle;
                    sb.answers.push_front(stale);
                    sb.expect_count[CNT_DROPPED_CPL]++;
                    reused = 1;
                    $display("tag %0d reused after %0d reads", lost[i].engine_tag, reissued);
                    break;
                end
        end
        if (!reused)
            $display("no timed-out tag was reused within %0d reads", reissued);
        wait_cycles(100);
        sb.answer_hold_all = 0;
        foreach (sb.answers[i])
            if (!sb.answers[i].stale)
                sb.answers[i].ready_cycle = rx_cycle + 40;
        wait_idle(6000);

        every_tag_times_out();

        // every tag timed out, then TIMEOUT lowered
        lowered_timeout_every_tag(4, 0, covered);
        lowered_timeout_every_tag(4, 1, covered);
        foreach (covered[tag])
            if (!covered[tag])
                fail($sformatf("tag %0d never timed out before TIMEOUT was lowered", tag));

        tags_released_late();

        // late answers inside 2T, to a read of one piece and to one of two
        sb.timeout_bounds = 1;
        late_completion(1, 7323);
        late_completion(2, 7600);
        late_answer_after_lowered_timeout();
        timeout_changes(16000);

        // TIMEOUT written with 0 acts as 1
        u_ring.write(8'h03, 16'd0);
        u_ring.read(8'h03, value);
        sb.timeout_bounds = 1;
        address = address_of(12, 16'h9000);
        sb.answer_rule[address] = ANSWER_NEVER;
        host_read(address, 16);
        wait_idle(3000);
        finish_run();
    endtask

    task automatic test_large_posted();
        grant_all(2, 2);
        power_up(16);
        latency_probe(0);
        for (int round = 0; round < 5; round++) begin
            for (int c = 0; c < 16; c += 2)
                sb.far_hold[0][c] = 1;
            for (int i = 0; i < 16; i++) begin
                int bytes = $urandom_range(256, 65);
                logic [63:0] address = address_of(i, 16'h1000 * round + 16'h100 * i + $urandom_range(63));
                if (bytes + int'(address[1:0]) > 256)
                    bytes = 256 - int'(address[1:0]);
                wait_host_queue(6);
                host_write(address, bytes);
            end
            wait_cycles(200);
            for (int c = 0; c < 16; c += 2)
                sb.far_release(0, c);
            wait_idle(4000);
        end
        // read one back through the far end
        host_read(address_of(3, 16'h0300), 256);
        wait_idle(4000);
        register_walk();
        register_corners(16);
        counter_limit();
        finish_run();
    endtask

    // One-beat reads and writes both ways while link resets start near the cycle in which a
    // periodic alignment beat falls due. The far end starts most of them, and CONTROL bit 0 every
    // tenth. The far end checks that each link-reset T-PDU follows its alignment beat at once.
    bit storm_on = 0;

    task automatic storm_host();
        int i = 0;
        while (storm_on) begin
            wait_host_queue(2);
            host_write(address_of(i % 16, 16'h5000 + 64 * i), 16);
            if (i % 2 == 0)
                host_read(address_of((i + 3) % 16, 16'h7000 + 64 * i), 8);
            i++;
        end
    endtask

    task automatic storm_far();
        int i = 0;
        while (storm_on) begin
            wait_cycles(20 + $urandom_range(20));
            if (sb.far_send_q.size() < 3) begin
                if (i % 2 == 0)
                    void'(sb.far_write(i % 4, {32'h0, 4'h8, 4'(i % 4), 24'(16'h2000 + 16 * i)}, 16));
                else
                    void'(sb.far_read(i % 4, {32'h0, 4'h8, 4'(i % 4), 24'(16'h3000 + 16 * i)}, 8));
                i++;
            end
        end
    endtask

    task automatic link_reset_storm(int attempts);
        longint due = 0;
        longint latency = 0;
        longint start = 0;
        longint last = u_far.align_core_cycles[$];
        int     seen_before = 0;

        // The periodic beats fall due at one phase of a free-running count, and one that waits
        // for a T-PDU to end goes later, so the earliest phase seen is taken.
        due = last;
        for (int i = 1; i < u_far.align_core_cycles.size(); i++)
            if (last - u_far.align_core_cycles[i] < 8 * 1024
                && (u_far.align_core_cycles[i] - last + 8 * 1024 + 512) % 1024 - 512 < due - last)
                due = last + (u_far.align_core_cycles[i] - last + 8 * 1024 + 512) % 1024 - 512;
        storm_on = 1;
        fork
            storm_host();
            storm_far();
        join_none

        // Latency from a far-end trigger to the engine's alignment beat, from one link reset
        wait_cycles(300);
        u_far.quiet = 1;
        wait_cycles(12);
        lane_reset_losses();
        seen_before = sb.link_resets_seen;
        start = cycle;
        u_far.start_link_reset();
        u_far.quiet = 0;
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
        latency = u_far.align_core_cycles[$] - start;
        wait_link_up(3000);

        // The far end sends nothing new for 12 cycles before it starts, so that its link-reset
        // T-PDU leaves at once.
        for (int attempt = 0; attempt < attempts; attempt++) begin
            int offset = attempt % 7 - 2;
            while (due - latency + offset - cycle < 100)
                due += 1024;
            while (cycle < due - latency + offset - 12)
                @(negedge core_clk);
            u_far.quiet = attempt % 10 != 9;
            while (cycle < due - latency + offset)
                @(negedge core_clk);
            lane_reset_losses();
            seen_before = sb.link_resets_seen;
            if (attempt % 10 == 9)
                u_ring.write(8'h01, 16'h0001);
            else
                u_far.start_link_reset();
            u_far.quiet = 0;
            link_resets_started++;
            wait_link_reset_start(400, seen_before);
            wait_link_up(3000);
        end
        storm_on = 0;
        wait_idle(6000);
    endtask

    task automatic test_align();
        align_payload = 1;
        grant_all(16, 16);
        power_up(16);
        latency_probe(6);
        sb.answer_delay_min = 1;
        sb.answer_delay_max = 4;
        fork
            for (int i = 0; i < 500; i++) begin
                wait_host_queue(6);
                host_write(address_of(i % 16, 64 * i + (i % 4) * 4), 64 - (i % 4) * 4);
                if (i % 3 == 0)
                    host_read(address_of((i + 7) % 16, 16'h8000 + 64 * i), 64);
            end
            for (int i = 0; i < 30; i++) begin
                wait_cycles(150);
                void'(sb.far_write(i % 4, {32'h0, 4'h8, 28'(64 * i)}, 64));
            end
        join
        link_reset_storm(15);
        finish_run();
    endtask

    // wait for the engine to be inside a multi-beat T-PDU on its lanes
    task automatic wait_mid_pdu(int limit);
        longint start = cycle;
        while (cycle - start < limit) begin
            pdu_c pdu = u_far.current;
            if (pdu != null) begin
                if (pdu.beats >= 2 && pdu.data_beats.size() == 0)
                    break;
            end
            @(negedge tx_lclk0);
        end
    endtask

    // The far end resets too and leaves its reset first, lead cycles before this end
    task automatic both_reset_far_first(int lead);
        traffic_on = 0;
        wait_idle(6000);
        fork
            core_reset_pulse((6 + lead) * core_period);
            begin
                wait_cycles(3);
                sb.far_core_reset();
            end
        join
        u_ring.write(8'h03, 16'd1, 200);
        wait_link_up(3000);
        check_link_status();
        wait_cycles_until_np_ok(1500);
        u_ring.write(8'h03, 16'd4);
    endtask

    // The far end starts a link reset by its CONTROL bit 0 start cycles into a core reset here,
    // which ends lead cycles after that.
    task automatic far_start_in_core_reset(int start, int lead);
        fork
            core_reset_pulse((start + lead) * core_period);
            begin
                wait_cycles(start);
                u_far.start_link_reset();
            end
        join
        u_ring.write(8'h03, 16'd1, 200);
        wait_link_up(3000);
        check_link_status();
        wait_cycles_until_np_ok(1500);
        u_ring.write(8'h03, 16'd4);
    endtask

    // The far end has taken this end's credit init and has a core reset before it sends its own
    task automatic far_reset_before_init();
        int     inits = sb.inits_seen;
        longint start = 0;
        traffic_on = 0;
        wait_idle(6000);
        sb.far_hold_init = 1;
        u_ring.write(8'h01, 16'h0001);
        link_resets_started++;
        start = cycle;
        while (sb.inits_seen == inits && cycle - start < 1000)
            @(negedge core_clk);
        if (sb.inits_seen == inits)
            fail("engine sent no credit init after CONTROL bit 0 was written");
        wait_cycles(20);
        sb.far_core_reset();
        sb.far_hold_init = 0;
        wait_link_up(3000);
        check_link_status();
    endtask

    // Starts that cross. The far end's start is held on its lanes until this end's start, by
    // CONTROL bit 0, has reached the far end, so each end restarts on the other's start. The far
    // end's answer and credit init then stay in flight, and so does a write that the far end
    // sends once it has taken this end's credit init.
    task automatic crossed_starts(int cport, output far_request_c write);
        int     seen_before = 0;
        longint start = 0;
        wait_idle(6000);
        lane_reset_losses();
        u_far.hold_lanes = 1;
        u_far.hold_release = 0;
        u_far.start_link_reset();
        write = sb.far_write(cport, {32'h0, 4'h8, 4'(cport), 24'h5C0000}, 64);
        seen_before = sb.link_resets_seen;
        u_ring.write(8'h01, 16'h0001);
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
        u_far.release_through_link_reset();
        start = cycle;
        while (!write.sent && cycle - start < 1000)
            @(negedge core_clk);
        if (!write.sent)
            fail("far end sent no write after taking the credit init of crossed starts");
        write.may_lose = 1;
    endtask

    // Starts that cross on an idle link. The far end's start is held until our start by CONTROL
    // bit 0 has reached the far end and let go delay lane cycles later, so that it arrives in our
    // link reset. The far end's answer and credit init stay held until we have answered.
    task automatic crossed_start_answer(int delay);
        int seen_before = 0;
        int answers = u_far.crossed_answers;
        wait_idle(6000);
        u_far.hold_lanes = 1;
        u_far.hold_release = 0;
        u_far.start_link_reset();
        seen_before = sb.link_resets_seen;
        u_ring.write(8'h01, 16'h0001);
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
        repeat (delay)
            @(posedge far_clk0);
        u_far.release_through_link_reset();
        wait_cycles(40);
        u_far.hold_lanes = 0;
        wait_link_up(3000);
        check_link_status();
        if (u_far.crossed_answers == answers)
            fail("no answer to a far-end start that came in during our own link reset");
    endtask

    // The receive lane clocks slip against core_clk, so each round of crossed starts waits for
    // a sixteenth of the core cycle, at the rise of rx_lclk3, that no round has had yet. The
    // answer times must then spread over most of a lane cycle.
    realtime core_rise = 0;

    always @(posedge core_clk)
        core_rise = $realtime;

    task automatic crossed_start_phases();
        bit     used [16] = '{default: 0};
        int     phase = 0;
        longint start = 0;
        real    least = 0;
        real    most = 0;
        traffic_on = 0;
        wait_idle(6000);
        for (int round = 0; round < 16; round++) begin
            start = cycle;
            do begin
                @(posedge far_clk3);
                phase = int'($floor(($realtime - core_rise) / u_far.rise_period * 16)) % 16;
            end while (used[phase] && cycle - start < 6000);
            if (used[phase])
                fail("receive lane clocks do not slip against core_clk, so crossed starts meet too few phases");
            used[phase] = 1;
            crossed_start_answer(round % 4);
            if (round == 0 || u_far.answer_last < least)
                least = u_far.answer_last;
            if (round == 0 || u_far.answer_last > most)
                most = u_far.answer_last;
        end
        $display("crossed starts at 16 phases of core_clk: answers %0.3f to %0.3f lane cycles after the start", least, most);
        if (most - least < 0.75)
            fail($sformatf("crossed starts at 16 phases of core_clk gave answers only %0.3f to %0.3f lane cycles after the start",
                           least, most));
    endtask

    // Crossed starts, then a lane reset here after our credit init has left and before the far
    // end's answer arrives. That answer echoes our old session, so we must not send a credit init
    // on it while the far end's write under our earlier credit init is still on its way.
    task automatic lane_reset_after_crossed_starts();
        far_request_c write;
        int           seen_before = 0;
        crossed_starts(4, write);
        seen_before = sb.link_resets_seen;
        rx_rst_n[1] = 0;
        #(10 * rx_period[1]);
        rx_rst_n[1] = 1;
        wait_link_reset_start(300, seen_before);
        u_far.hold_lanes = 0;
        wait_link_up(3000);
        check_link_status();
        wait_idle(3000);
    endtask

    // Crossed starts, then a core reset here while the far end's answer, credit init and write are
    // in flight. The start that follows the reset carries the next session, so the answer is to an
    // older start and must not be taken.
    task automatic core_reset_after_crossed_starts();
        far_request_c write;
        traffic_on = 0;
        wait_idle(6000);
        crossed_starts(2, write);
        core_reset_pulse(40);
        wait_link_reset_start(300, 0);
        wait_cycles(20);
        u_far.hold_lanes = 0;
        u_ring.write(8'h03, 16'd1, 200);
        wait_link_up(3000);
        check_link_status();
        wait_cycles_until_np_ok(1500);
        u_ring.write(8'h03, 16'd4);
        wait_idle(3000);
    endtask

    // The far end stops its clocks on idle lanes, and a core reset here of 1.2 us spans one of its
    // periodic alignment beats. The receive lanes then leave the reset without edges.
    task automatic core_reset_stopped_far_clocks();
        traffic_on = 0;
        wait_idle(6000);
        u_far.clock_stop = 1;
        wait_cycles(50);
        core_reset_pulse(1200);
        u_ring.write(8'h03, 16'd1, 200);
        wait_link_up(3000);
        check_link_status();
        wait_cycles_until_np_ok(1500);
        u_ring.write(8'h03, 16'd4);
        void'(sb.far_write(0, {32'h0, 4'h8, 4'h0, 24'h5D0000}, 64));
        host_write(address_of(1, 16'h5D00), 64);
        host_read(address_of(2, 16'h5D40), 64);
        wait_idle(3000);
        if (u_far.stopped_edges[0] == 0)
            fail("far-end forwarded clocks never stopped");
        u_far.clock_stop = 0;
    endtask

    // CONTROL bit 1 here on idle lanes, and a far-end core reset of 1.2 us that spans one of our
    // periodic alignment beats. The far end then loses what arrives until tx_lclk0 has risen 8
    // times, so our alignment beat ahead of the answer to its start must come later than that.
    task automatic far_core_reset_stopped_clocks();
        logic [15:0] value = '0;
        traffic_on = 0;
        wait_idle(6000);
        u_ring.write(8'h01, 16'h0002);
        u_ring.read(8'h01, value);
        wait_cycles(50);
        u_far.off = 1;
        #1200;
        u_far.off = 0;
        u_far.blind_edges = 8;
        sb.far_core_reset();
        link_resets_started++;
        wait_link_up(3000);
        check_link_status();
        void'(sb.far_write(1, {32'h0, 4'h8, 4'h1, 24'h5E0000}, 64));
        host_write(address_of(1, 16'h5E00), 64);
        host_read(address_of(2, 16'h5E40), 64);
        wait_idle(3000);
        u_ring.write(8'h01, 16'h0000);
    endtask

    task automatic test_reset_core();
        logic [15:0] value = '0;
        int          status = 0;
        answer_c     old_answer;

        grant_all(8, 8);
        power_up(4, 5);
        latency_probe(2);
        max_write = 128;
        max_read = 128;
        traffic_gap = 8;
        far_gap = 80;
        traffic_on = 1;
        fork
            background();
        join_none

        for (int round = 0; round < 2; round++) begin
            wait_cycles(500 + $urandom_range(300));
            if (round == 0)
                wait_mid_pdu(2000);
            else
                #($urandom_range(900) / 1000.0);
            while (sb.answers.size() == 0)
                @(negedge core_clk);
            old_answer = sb.answers[0];
            old_answer.stale = 1;
            fork
                begin
                    core_reset_pulse(60);
                    write_after_core_reset(address_of(1, 16'hA000 + 64 * round));
                end
                begin
                    wait_cycles(3);
                    u_ring.access(2, 8'h05, 16'h1234, status, value);
                    if (status != 2)
                        fail($sformatf("ring write during core reset answered with status %0d", status));
                end
            join
            u_ring.write(8'h03, 16'd1, 200);
            wait_link_up(3000);
            // a completion for a read from before the reset, inside the quarantine
            if (tlp_in_np_ok)
                fail("tag quarantine over before the link came up");
            old_answer.ready_cycle = rx_cycle;
            sb.answers.push_back(old_answer);
            sb.expect_count[CNT_DROPPED_CPL]++;
            wait_cycles_until_np_ok(1500);
            u_ring.write(8'h03, 16'd4);
            u_ring.read(8'h05, value);
            wait_cycles(200);
        end

        // far-end link-reset T-PDUs lost in a core reset here
        far_start_in_core_reset(2, 23);
        far_start_in_core_reset(10, 120);
        far_start_in_core_reset(6, 70);
        both_reset_far_first(60);
        both_reset_far_first(200);
        far_reset_before_init();
        core_reset_after_crossed_starts();
        core_reset_stopped_far_clocks();
        far_core_reset_stopped_clocks();
        late_answer_retry();
        session_core_rounds();
        traffic_on = 1;
        fork
            background();
        join_none
        wait_cycles(800);
        finish_run();
    endtask

    // far-end alignment beat, returned once it is on the lanes
    task automatic far_align_beat();
        longint aligns = u_far.rx_align_beats;
        longint start = cycle;
        sb.far_need_align = 1;
        while (u_far.rx_align_beats == aligns && cycle - start < 1000)
            @(posedge far_clk0);
        if (u_far.rx_align_beats == aligns)
            fail("far end sent no alignment beat in 1000 cycles");
    endtask

    // On an idle link, lane 2 or 3 is reset alone just after a far-end alignment beat, and a
    // far-end write follows the release by gap cycles.
    task automatic lane_reset_after_align(int lane, int gap);
        int seen_before = sb.link_resets_seen;
        wait_idle(3000);
        far_align_beat();
        wait_cycles(5);
        lane_reset_losses();
        rx_rst_n[lane] = 0;
        #(20 * rx_period[lane]);
        rx_rst_n[lane] = 1;
        link_resets_started++;
        wait_cycles(gap);
        void'(sb.far_write(0, {32'h0, 4'h8, 4'h0, 24'(16'h6000 + 64 * gap)}, 64));
        wait_link_reset_start(300, seen_before);
        wait_link_up(3000);
        check_link_status();
        wait_idle(3000);
    endtask

    // One to four lanes reset in traffic, with a far-end alignment beat 0 to 3 lane cycles before
    // the reset, at least 10 inside it, or 0 to 3 before its release, so that its marks are
    // stored around the flush. The far end starts no T-PDU from the beat until 2 to 13 cycles
    // after the release, so the lanes that were not reset still hold the beat's mark.
    task automatic lanes_reset_around_align(int round);
        int         seen_before = sb.link_resets_seen;
        logic [3:0] lanes = 4'($urandom_range(15, 1));
        int         length = $urandom_range(40, 12);
        int         held = 0;
        lane_reset_losses();
        u_far.quiet = 1;
        if (round % 3 == 0) begin
            far_align_beat();
            repeat ($urandom_range(3))
                @(posedge rx_lclk0);
            rx_rst_n = rx_rst_n & ~lanes;
            repeat (length)
                @(posedge rx_lclk0);
        end else if (round % 3 == 2) begin
            rx_rst_n = rx_rst_n & ~lanes;
            repeat (length - 4)
                @(posedge rx_lclk0);
            far_align_beat();
            repeat ($urandom_range(3))
                @(posedge rx_lclk0);
        end else begin
            longint aligns = u_far.rx_align_beats;
            rx_rst_n = rx_rst_n & ~lanes;
            repeat (2)
                @(posedge rx_lclk0);
            sb.far_need_align = 1;
            held = 2;
            while (u_far.rx_align_beats == aligns && held < 200) begin
                @(posedge rx_lclk0);
                held++;
            end
            if (u_far.rx_align_beats == aligns)
                fail("far end sent no alignment beat in a lane reset of 200 cycles");
            repeat (held + 10 > length ? 10 + $urandom_range(4) : length - held)
                @(posedge rx_lclk0);
        end
        #0.3;
        rx_rst_n = 4'b1111;
        link_resets_started++;
        note($sformatf("lanes %b reset around a far-end alignment beat", lanes));
        repeat ($urandom_range(13, 2))
            @(posedge rx_lclk0);
        u_far.quiet = 0;
        wait_link_reset_start(300, seen_before);
        wait_link_up(3000);
        check_link_status();
    endtask

    // In a link reset started by CONTROL bit 0, a lane reset starts delay far-end cycles after the
    // far end's answer has left and hides the credit init that follows it
    task automatic lane_reset_across_init(int lane, int lane_cycles, int delay);
        int     sent = sb.far_link_resets_sent;
        longint start = 0;
        wait_idle(3000);
        lane_reset_losses();
        fork
            u_ring.write(8'h01, 16'h0001);
        join_none
        link_resets_started++;
        start = cycle;
        while (sb.far_link_resets_sent == sent && cycle - start < 1000)
            @(posedge far_clk0);
        if (sb.far_link_resets_sent == sent)
            fail("far end sent no link-reset T-PDU after CONTROL bit 0 was written");
        repeat (delay)
            @(posedge far_clk0);
        #0.3;
        rx_rst_n[lane] = 0;
        #(lane_cycles * rx_period[lane]);
        rx_rst_n[lane] = 1;
        wait (!u_ring.busy);
        wait_link_up(3000);
        check_link_status();
    endtask

    // With lane 3 two words behind, a lane reset and then alignment beats that keep the deskew
    // settling, among them pairs whose marks reach the heads of all four lanes at once from
    // different beats. Nothing may be assembled from them.
    task automatic beats_while_settling();
        far_request_c reads [2];
        int           seen_before = 0;
        wait_idle(3000);
        lane_reset_losses();
        for (int k = 0; k < 2; k++) begin
            reads[k] = sb.far_read(4, {32'h0, 4'h8, 4'h4, 24'(24'h5F0000 + 64 * k)}, 4);
            void'(sb.far_send_q.pop_back());
        end
        if (!sb.far_may_send(reads[0]))
            fail("no non-posted credit on cport 4 for the settling round");
        seen_before = sb.link_resets_seen;
        rx_rst_n[0] = 0;
        #(10 * rx_period[0]);
        rx_rst_n[0] = 1;
        link_resets_started++;
        u_far.inject_beats(reads[0], reads[1]);
        wait_link_reset_start(300, seen_before);
        wait_link_up(3000);
        check_link_status();
        wait_idle(3000);
    endtask

    // Link-reset retry. On an idle link nothing is in flight when the engine restarts, apart from
    // one beat (a periodic alignment beat or a credit T-PDU), so its start leaves a fixed time
    // after the restart, give or take one lane cycle. A retry start must then follow the lost
    // start by 2,048 cycles within retry_tolerance.
    int retry_tolerance = 1;

    task automatic read_link_resets(output int count);
        logic [15:0] value = '0;
        u_ring.read(8'h0D, value);
        count = int'(value);
    endtask

    // The far end loses our start, as a far end whose deskew is still settling would, while it is
    // up or in a link reset of its own. Up, it misses a start by CONTROL bit 0. In its own link
    // reset, its start reaches us during a reset of all four lanes and is lost too, and it misses
    // our start after that reset. We must send a new start with the next session 2,048 cycles
    // after the lost one, which the far end answers. LINK_RESETS counts only the first start.
    task automatic lost_start_retry(bit far_in_reset);
        int     seen_before = 0;
        int     retries = u_far.retries_seen;
        int     counted = 0;
        int     counted_after = 0;
        longint lost_launch = 0;
        session_t lost_session = 0;
        longint start = 0;

        traffic_on = 0;
        wait_idle(6000);
        read_link_resets(counted);
        seen_before = sb.link_resets_seen;
        sb.far_drop_start = 1;
        if (far_in_reset) begin
            int sent = sb.far_link_resets_sent;
            lane_reset_losses();
            rx_rst_n = 4'b0000;
            u_far.start_link_reset();
            while (sb.far_link_resets_sent == sent)
                @(posedge far_clk0);
            repeat (6)
                @(posedge far_clk0);
            rx_rst_n = 4'b1111;
        end else begin
            u_ring.write(8'h01, 16'h0001);
        end
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
        if (sb.far_drop_start || u_far.engine_previous_answer) begin
            fail("the far end has not dropped a start of ours for the retry round");
            sb.far_drop_start = 0;
        end
        lost_launch = u_far.engine_previous_launch;
        lost_session = u_far.engine_previous_session;

        // the retry
        start = cycle;
        while (sb.link_resets_seen == seen_before + 1 && cycle - start < 2048 + 200)
            @(negedge core_clk);
        if (sb.link_resets_seen == seen_before + 1) begin
            fail($sformatf("no link-reset T-PDU from the engine %0d cycles after its lost start", cycle - lost_launch));
        end else begin
            longint gap = u_far.engine_previous_launch - lost_launch;
            string  state = far_in_reset ? "in its own link reset" : "up";
            string  sent = u_far.engine_previous_answer ? "an answer" : "a start";
            $display("retry round, far end %s: lost start with session %0d, new start %0d cycles later", state, lost_session, gap);
            if (u_far.engine_previous_answer || u_far.engine_previous_session != session_t'(lost_session + 1))
                fail($sformatf("engine followed its lost start with session %0d by %s with session %0d, not a start with the next session",
                               lost_session, sent, u_far.engine_previous_session));
            if (gap < 2048 - retry_tolerance || gap > 2048 + retry_tolerance)
                fail($sformatf("engine sent its new start %0d cycles after the lost one, expected 2048 within %0d", gap, retry_tolerance));
            if (u_far.retries_seen != retries + 1)
                fail("the far end did not take the engine's new start as a retry");
        end

        wait_link_up(3000);
        check_link_status();
        read_link_resets(counted_after);
        if (counted_after != counted + 1)
            fail($sformatf("LINK_RESETS went from %0d to %0d over one link reset with a retry", counted, counted_after));
    endtask

    // The far end's answer to our start, and all that follows it, is held on its lanes until we
    // have sent a new start. The late answer carries our old session, so it and the credit init
    // behind it must not count, and the link comes up on the answer to the new start.
    task automatic late_answer_retry();
        int     seen_before = 0;
        int     counted = 0;
        int     counted_after = 0;
        longint first_launch = 0;
        session_t first_session = 0;
        longint start = 0;

        traffic_on = 0;
        wait_idle(6000);
        read_link_resets(counted);
        seen_before = sb.link_resets_seen;
        u_far.hold_lanes = 1;
        u_far.hold_release = 0;
        u_ring.write(8'h01, 16'h0001);
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
        first_launch = u_far.engine_previous_launch;
        first_session = u_far.engine_previous_session;

        start = cycle;
        while (sb.link_resets_seen == seen_before + 1 && cycle - start < 2048 + 200)
            @(negedge core_clk);
        if (sb.link_resets_seen == seen_before + 1) begin
            fail($sformatf("no new start from the engine %0d cycles after a start whose answer is held", cycle - first_launch));
        end else begin
            longint gap = u_far.engine_previous_launch - first_launch;
            string  sent = u_far.engine_previous_answer ? "an answer" : "a start";
            $display("retry round, far end answers late: start with session %0d, new start %0d cycles later", first_session, gap);
            if (u_far.engine_previous_answer || u_far.engine_previous_session != session_t'(first_session + 1)
                || gap < 2048 - retry_tolerance || gap > 2048 + retry_tolerance)
                fail($sformatf("engine followed its start with session %0d by %s with session %0d %0d cycles later, expected a start with the next session after 2048 within %0d",
                               first_session, sent, u_far.engine_previous_session, gap, retry_tolerance));
        end

        u_far.hold_lanes = 0;
        wait_link_up(3000);
        check_link_status();
        read_link_resets(counted_after);
        if (counted_after != counted + 1)
            fail($sformatf("LINK_RESETS went from %0d to %0d over one link reset with a retry", counted, counted_after));
    endtask

    // The far end answers our start, or starts a link reset itself, and then holds its credit
    // init for 2,600 cycles. We have heard from it, so we must not send a start again.
    task automatic held_init_no_retry(bit far_starts);
        int     seen_before = 0;
        int     counted = 0;
        int     counted_after = 0;
        int     inits = 0;
        longint start = 0;

        traffic_on = 0;
        wait_idle(6000);
        read_link_resets(counted);
        seen_before = sb.link_resets_seen;
        inits = sb.inits_seen;
        sb.far_hold_init = 1;
        if (far_starts)
            u_far.start_link_reset();
        else
            u_ring.write(8'h01, 16'h0001);
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
        start = cycle;
        while (cycle - start < 2600)
            @(negedge core_clk);
        if (sb.link_resets_seen != seen_before + 1)
            fail($sformatf("engine sent %0d link-reset T-PDUs in a link reset that had heard from the far end, expected one",
                           sb.link_resets_seen - seen_before));
        if (sb.inits_seen == inits)
            fail("engine sent no credit init while the far end held its own");
        sb.far_hold_init = 0;
        wait_link_up(3000);
        check_link_status();
        read_link_resets(counted_after);
        if (counted_after != counted + 1)
            fail($sformatf("LINK_RESETS went from %0d to %0d over one link reset", counted, counted_after));
    endtask

    // ------------------------------------------------------------------
    // link-reset sessions

    // A lane reset of 8 lane cycles, the minimum, that returns once the start of the engine's
    // restart has left
    task automatic lane_reset_to_start(int lane);
        int     starts = u_far.engine_start_times.size();
        longint start = 0;
        note($sformatf("lane %0d reset for 8 lane cycles", lane));
        rx_rst_n[lane] = 0;
        #(8 * rx_period[lane]);
        rx_rst_n[lane] = 1;
        start = cycle;
        while (u_far.engine_start_times.size() == starts && cycle - start < 300)
            @(negedge core_clk);
        if (u_far.engine_start_times.size() == starts)
            fail($sformatf("no link-reset start from the engine 300 cycles after a reset of lane %0d", lane));
    endtask

    function automatic void queue_full_grant(ref far_request_c writes [$], input int base);
        for (int c = 0; c < 16; c++)
            repeat (int'(sb.regs.credit_grant[c][4:0]))
                writes.push_back(sb.far_write(c, {32'h0, 4'h8, 4'(c), 24'(base + 64 * writes.size())}, 64));
    endfunction

    int start_lanes [4][3] = '{'{2, 0, 1}, '{3, 3, 3}, '{0, 1, 2}, '{1, 2, 1}};

    // Three starts before the far end's answer to the first. With the link up, lane resets follow
    // each other gap cycles after the start of each restart has left. The far end's lanes hold
    // what it sends from before the first, so its answer to the first start and the credit init
    // behind it arrive only after the third start has left. That answer belongs to an older start,
    // so the engine must neither send its credit init on it nor take the far end's, and it comes
    // up on the answer to its third start. A write waits on tlp_in meanwhile, so the engine's first
    // T-PDU after its credit init shows which far-end credit init it took.
    task automatic three_starts(int round, int gap);
        int stale = u_far.stale_answers;
        wait_idle(3000);
        u_far.hold_lanes = 1;
        u_far.hold_release = 0;
        wait_cycles(4);
        #((round % 4) * core_period / 4 + 0.1);
        for (int k = 0; k < 3; k++) begin
            lane_reset_to_start(start_lanes[round % 4][k]);
            wait_cycles(gap);
        end
        link_resets_started++;
        host_write(address_of(5, 16'hC000 + 64 * round), 64);
        u_far.release_through_init();
        wait_cycles(200);
        if (u_far.stale_answers == stale)
            fail("no far-end answer to an older start reached the engine in a round of three starts");
        u_far.hold_lanes = 0;
        wait_link_up(3000);
        check_link_status();
        wait_idle(3000);
    endtask

    // Three starts again, the first crossing a far-end start, so that the far end takes the credit
    // init that the engine sends on that start and writes a full grant under it. The far end's
    // lanes hold its answer to the first start, its credit init and those writes while two lane
    // resets send the second and third starts, and tlp_out keeps the writes in the receive request
    // queue once they arrive. The engine must wait for the answer to its third start and an empty
    // queue before it grants again, so the second full grant of writes fits and no write is lost.
    task automatic second_grant(int round, int gap);
        far_request_c first [$];
        far_request_c second [$];
        logic [15:0]  lost = '0;
        logic [15:0]  lost_after = '0;
        int           seen_before = 0;
        int           stale = u_far.stale_answers;
        longint       start = 0;
        bit           sent = 0;

        wait_idle(6000);
        u_ring.read(8'h09, lost);

        // crossed starts, then the far end's first grant
        u_far.hold_lanes = 1;
        u_far.hold_release = 0;
        u_far.start_link_reset();
        queue_full_grant(first, 24'h700000 + 24'h1000 * round);
        seen_before = sb.link_resets_seen;
        u_ring.write(8'h01, 16'h0001);
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
        u_far.release_through_link_reset();
        start = cycle;
        while (!sent && cycle - start < 1000) begin
            @(negedge core_clk);
            sent = 1;
            foreach (first[i])
                sent &= first[i].sent;
        end
        if (!sent)
            fail("far end did not send a full grant of writes under the credit init of crossed starts");

        // second and third starts while the grant is on its way
        u_host.hold_ready_low = 1;
        wait_cycles(gap);
        for (int k = 0; k < 2; k++) begin
            lane_reset_to_start(start_lanes[round % 4][k]);
            wait_cycles(gap);
        end
        queue_full_grant(second, 24'h780000 + 24'h1000 * round);
        host_write(address_of(7, 16'hC800 + 64 * round), 64);
        u_far.release_through_init();
        wait_cycles(200);
        if (u_far.stale_answers == stale)
            fail("no far-end answer to an older start reached the engine in a round of two grants");
        u_far.hold_lanes = 0;
        wait_cycles(300);
        u_host.hold_ready_low = 0;
        wait_link_up(3000);
        check_link_status();
        wait_idle(4000);
        u_ring.read(8'h09, lost_after);
        if (lost_after != lost)
            fail($sformatf("LOST_PDU went from %0d to %0d in a round of two grants of writes", lost, lost_after));
    endtask

    task automatic session_start_rounds();
        int gaps [6] = '{0, 1, 3, 6, 10, 15};
        traffic_on = 0;
        for (int round = 0; round < 6; round++) begin
            three_starts(round, gaps[round]);
            if (round < 4)
                second_grant(round, gaps[5 - round]);
        end
    endtask

    // A lane reset and then a core reset before the start of the next restart leaves. The first
    // lane reset's start has left, and the far end's lanes hold its answer until after the core
    // reset. A second lane reset follows, and offset core cycles after its pin rises core_rst_n
    // falls for 23 to 30 cycles. The start after the core reset must carry the session after the
    // last one that left, and the held answer belongs to an older start, so it must not be taken.
    int core_rounds_cut = 0;
    int core_rounds_left = 0;

    task automatic core_reset_after_restart(int round, int offset);
        int stale = u_far.stale_answers;
        int starts = 0;
        int lane = (round + 1) % 4;
        wait_idle(3000);
        u_far.hold_lanes = 1;
        u_far.hold_release = 0;
        wait_cycles(4);
        lane_reset_to_start(round % 4);
        wait_cycles(2 + round % 3);
        starts = u_far.engine_start_times.size();
        note($sformatf("lane %0d reset for 8 lane cycles, core reset %0d core cycles after it", lane, offset));
        rx_rst_n[lane] = 0;
        #(8 * rx_period[lane]);
        rx_rst_n[lane] = 1;
        repeat (offset)
            @(posedge core_clk);
        #(core_period / 4);
        note($sformatf("core reset for %0d core cycles", 23 + round % 8));
        core_reset_pulse((23 + round % 8) * core_period);
        if (u_far.engine_start_times.size() == starts)
            core_rounds_cut++;
        else
            core_rounds_left++;

        // The receive lanes may lose what arrives in the first 8 lane cycles after the reset.
        wait_link_reset_start(300, 0);
        host_write(address_of(6, 16'hC000 + 64 * round), 64);
        wait_cycles(10);
        u_far.release_through_init();
        u_ring.write(8'h03, 16'd1, 200);
        wait_cycles(100);
        if (u_far.stale_answers == stale)
            fail("no far-end answer to an older start reached the engine after a core reset");
        u_far.hold_lanes = 0;
        wait_link_up(3000);
        check_link_status();
    endtask

    task automatic session_core_rounds();
        traffic_on = 0;
        for (int round = 0; round < 20; round++)
            core_reset_after_restart(round, round % 13);
        $display("core reset after a lane reset: %0d rounds cut the restart's start, %0d let it leave first",
                 core_rounds_cut, core_rounds_left);
        if (core_rounds_cut == 0)
            fail("no round cut the start of a lane reset's restart with the core reset");
        wait_cycles_until_np_ok(1500);
        u_ring.write(8'h03, 16'd4);
    endtask

    task automatic test_session_starts();
        grant_all(8, 8);
        power_up(4);
        latency_probe(2);
        session_start_rounds();
        finish_run();
    endtask

    task automatic test_session_core();
        grant_all(8, 8);
        power_up(4);
        latency_probe(2);
        session_core_rounds();
        host_write(address_of(3, 16'hD000), 64);
        host_read(address_of(3, 16'hD000), 64);
        finish_run();
    endtask

    task automatic test_reset_lane();
        int seen_before = 0;
        fork
            lane_probe_check();
        join_none
        grant_all(8, 8);
        power_up(4);
        latency_probe(2);

        // The far end has been up for long, so its session numbers wrap in this run.
        sb.far_session = 16'hFFF4;

        max_write = 128;
        max_read = 128;
        traffic_gap = 8;
        far_gap = 60;
        traffic_on = 1;
        fork
            background();
        join_none

        // each lane alone in mid-traffic
        for (int lane = 0; lane < 4; lane++) begin
            wait_cycles(300 + $urandom_range(200));
            lane_reset_pulse(lane, 12);
            wait_link_up(3000);
        end

        // Lane 3 arrives two words behind the others from here on, so after the flush the lanes
        // hold different words until the deskew realigns them on the alignment beat.
        wait_cycles(200);
        u_far.delay_lane(3, 2);
        lane_reset_pulse(0, 8);
        wait_link_up(3000);

        // one lane reset at each lane cycle after a beat leaves the far end
        for (int offset = 0; offset < 8; offset++) begin
            wait_cycles(200);
            while (!(u_far.sending.size() != 0))
                @(posedge rx_lclk2);
            #(offset * rx_period[2] + 0.3);
            lane_reset_pulse(2, 8);
            wait_link_up(3000);
        end

        // lane resets that meet a far-end alignment beat
        for (int round = 0; round < 12; round++) begin
            wait_cycles(200 + $urandom_range(200));
            lanes_reset_around_align(round);
        end

        // a link reset started by the far end, then one by CONTROL with new grants
        wait_cycles(300);
        sb.loss_window = 1;
        sb.mark_far_losses();
        u_far.start_link_reset();
        link_resets_started++;
        wait_link_up(3000);
        traffic_on = 0;
        wait_idle(8000);
        u_ring.write(8'h63, 16'h0000);
        u_ring.write(8'h64, 16'h0201);
        u_ring.write(8'h6C, 16'h0100);
        u_ring.write(8'h62, 16'h0101);
        sb.loss_window = 1;
        sb.mark_far_losses();
        seen_before = sb.link_resets_seen;
        u_ring.write(8'h01, 16'h0001);
        link_resets_started++;
        wait_link_reset_start(300, seen_before);
        wait_link_up(3000);

        // more requests than credit on each cport of the new grants
        for (int i = 0; i < 4; i++) begin
            void'(sb.far_write(4, {32'h0, 4'h8, 4'h4, 24'(64 * i)}, 64));
            void'(sb.far_write(2, {32'h0, 4'h8, 4'h2, 24'(64 * i)}, 16));
            void'(sb.far_read(12, {32'h0, 4'h8, 4'hC, 24'(64 * i)}, 16));
            void'(sb.far_read(2, {32'h0, 4'h8, 4'h2, 24'(64 * i + 32)}, 8));
        end
        wait_idle(4000);

        for (int gap = 2; gap <= 13; gap += 11)
            for (int lane = 2; lane < 4; lane++)
                lane_reset_after_align(lane, gap);
        lane_reset_across_init(1, 10, 0);
        lane_reset_across_init(3, 26, 1);
        lane_reset_across_init(0, 16, 2);
        lane_reset_after_crossed_starts();
        crossed_start_phases();
        beats_while_settling();
        beats_while_settling();
        lost_start_retry(0);
        lost_start_retry(1);
        held_init_no_retry(0);
        held_init_no_retry(1);
        session_start_rounds();

        traffic_on = 1;
        fork
            background();
        join_none
        wait_cycles(800);
        finish_run(30000);
    endtask

    // A ring write whose command word was taken delay ring cycles and offset ns before the core
    // reset is asserted. Its response must be an error unless its first word left before then.
    task automatic ring_write_at_core_reset(int delay, realtime offset);
        logic [15:0] value = '0;
        int          status = 0;
        realtime     taken = u_ring.command_time;
        realtime     asserted = 0;
        fork
            u_ring.access(2, 8'h05, 16'(16'hC000 + delay), status, value, 60);
            begin
                while (u_ring.command_time == taken)
                    @(posedge ring_clk);
                #(delay * 5.0 + offset);
                asserted = $realtime;
                core_reset_pulse(60);
            end
        join
        if (status == 0)
            fail($sformatf("ring write with the core reset asserted %0d ring cycles after its command word got no response", delay));
        else if (status == 1 && asserted < u_ring.response_time)
            fail($sformatf("ring write answered OK at %0.3f ns, although the core reset was asserted at %0.3f ns (%0d ring cycles and %0.1f ns after its command word)",
                           u_ring.response_time, asserted, delay, offset));
        $display("ring write with the core reset %0d ring cycles and %0.1f ns after its command word: status %0d, response %0.1f ns after the reset",
                 delay, offset, status, u_ring.response_time - asserted);
        wait_link_up(3000);
        u_ring.read(8'h05, value);
    endtask

    // The same for a read of ID, whose request data word differs from the register's value, so an
    // error response shows which word it carries
    task automatic ring_read_at_core_reset(int delay, realtime offset);
        logic [15:0] value = '0;
        int          status = 0;
        realtime     taken = u_ring.command_time;
        realtime     asserted = 0;
        fork
            u_ring.access(1, 8'h00, 16'(16'hA5C0 + delay), status, value, 60);
            begin
                while (u_ring.command_time == taken)
                    @(posedge ring_clk);
                #(delay * 5.0 + offset);
                asserted = $realtime;
                core_reset_pulse(60);
            end
        join
        if (status == 0)
            fail($sformatf("ring read with the core reset asserted %0d ring cycles after its command word got no response", delay));
        else if (status == 1 && asserted < u_ring.response_time)
            fail($sformatf("ring read answered OK at %0.3f ns, although the core reset was asserted at %0.3f ns (%0d ring cycles and %0.1f ns after its command word)",
                           u_ring.response_time, asserted, delay, offset));
        else if (status == 1 && value != 16'h7E01)
            fail($sformatf("ring read of ID answered OK with %h", value));
        $display("ring read with the core reset %0d ring cycles and %0.1f ns after its command word: status %0d, data %h, response %0.1f ns after the reset",
                 delay, offset, status, value, u_ring.response_time - asserted);
        wait_link_up(3000);
    endtask

    // A write whose response waits for its slot behind requests for another slice, while a core
    // reset of the minimum length comes and goes delay ring cycles after the command word. The
    // reset fell before the response's command word, so the response is an error.
    task automatic ring_reset_while_response_waits(int delay);
        logic [31:0] response = '0;
        bit          found = 0;
        realtime     taken = u_ring.command_time;
        fork
            u_ring.write_behind_frames(16'(16'h4320 + delay), 10, response, found);
            begin
                while (u_ring.command_time == taken)
                    @(posedge ring_clk);
                #(delay * 5.0 + 1.0);
                core_reset_pulse(20);
            end
        join
        if (!found)
            fail($sformatf("no response to a ring write held behind other frames, core reset %0d ring cycles after it", delay));
        else if (response[29:28] != 2'd2 || response[15:0] != 16'(16'h4320 + delay))
            fail($sformatf("ring write held behind other frames answered %h with a core reset %0d ring cycles after its command word",
                           response, delay));
        wait_link_up(3000);
    endtask

    task automatic test_reset_ring();
        logic [15:0] value = '0;
        int          status = 0;

        grant_all(8, 8);
        power_up(16);
        latency_probe(2);
        traffic_gap = 30;
        traffic_on = 1;
        fork
            background();
        join_none
        u_ring.forward_check();
        u_ring.second_request_check();
        for (int gap = 1; gap < 6; gap++)
            u_ring.second_request_check(gap);
        u_ring.lone_word_check();
        u_ring.read(8'h00, value);

        // between accesses, then an access in the first cycle after the reset ends
        @(negedge ring_clk);
        ring_rst_n = 0;
        #25;
        ring_rst_n = 1;
        u_ring.read(8'h00, value);
        check_first_ring_frame();

        // in mid-access, at each ring cycle of it
        for (int offset = 0; offset < 10; offset++) begin
            sb.completer_maybe = 16'h5A00 + offset;
            fork
                u_ring.access(2, 8'h05, 16'(16'h5A00 + offset), status, value, 40);
                begin
                    repeat (offset + 1) @(posedge ring_clk);
                    #1;
                    ring_rst_n = 0;
                    #20;
                    ring_rst_n = 1;
                end
            join
            u_ring.access(1, 8'h05, 16'h0, status, value);
            check_first_ring_frame();
            if (status != 1)
                fail($sformatf("ring read after a ring reset answered with status %0d", status));
            if (value != sb.regs.completer_id && value != 16'(16'h5A00 + offset))
                fail($sformatf("COMPLETER_ID %h after a write cut by a ring reset", value));
            sb.regs.completer_id = value;
            sb.completer_maybe = 0;
            u_ring.write(8'h05, 16'h0000);
            sb.completer_maybe = -1;
        end

        // an access in flight when the core reset is asserted, and accesses during it
        traffic_on = 0;
        fork
            u_ring.access(2, 8'h04, 16'd99, status, value);
            begin
                @(negedge ring_clk);
                @(posedge ring_clk);
                #0.5;
                core_reset_pulse(60);
            end
        join
        if (status != 2)
            fail($sformatf("ring write in flight at core reset answered with status %0d", status));
        wait_link_up(3000);

        // the core reset at each ring cycle of a write and after its response
        for (int pass = 0; pass < 2; pass++)
            for (int delay = 0; delay < 14; delay++)
                ring_write_at_core_reset(delay, pass == 0 ? 1.0 : 3.5);
        for (int pass = 0; pass < 2; pass++)
            for (int delay = 0; delay < 14; delay++)
                ring_read_at_core_reset(delay, pass == 0 ? 1.0 : 3.5);
        for (int delay = 7; delay <= 11; delay += 2)
            ring_reset_while_response_waits(delay);
        after_core_reset(16);
        u_ring.read(8'h04, value);
        traffic_on = 1;
        fork
            background();
        join_none
        wait_cycles(1500);
        finish_run();
    endtask

    task automatic test_reset_min();
        logic [15:0] value = '0;
        realtime     offset = 0;
        grant_all(8, 8);
        power_up(4);
        latency_probe(2);
        max_write = 128;
        max_read = 128;
        traffic_gap = 10;
        far_gap = 80;
        traffic_on = 1;
        fork
            background();
        join_none

        for (int round = 0; round < 8; round++) begin
            int kind = round % 4;
            wait_cycles(150 + $urandom_range(300));
            // Eight phases of the core cycle, none on an edge, where the
            // order of assertion and edge would be undefined.
            offset = (2 * round + 1) * core_period / 16;
            #(offset);
            case (kind)
                0: begin
                    core_reset_pulse(20);
                    write_after_core_reset(address_of(round, 16'hB000));
                    after_core_reset(4);
                end
                1: begin
                    ring_rst_n = 0;
                    #20;
                    ring_rst_n = 1;
                    u_ring.read(8'h00, value);
                    check_first_ring_frame();
                end
                2: begin
                    lane_reset_pulse((round / 2) % 4, 8);
                    wait_link_up(3000);
                end
                default: begin
                    fork
                        core_reset_pulse(20);
                        begin
                            ring_rst_n = 0;
                            #20;
                            ring_rst_n = 1;
                        end
                        begin
                            rx_rst_n = 4'b0000;
                            #(8 * rx_period[3] + 0.1);
                            rx_rst_n = 4'b1111;
                        end
                    join
                    write_after_core_reset(address_of(round, 16'hB000));
                    sb.count_exact[CNT_LINK_RESETS] = 0;
                    after_core_reset(4);
                    check_first_ring_frame();
                end
            endcase
            // traffic checked after each reset
            host_write(address_of(round, 16'h9000), 64);
            host_read(address_of(round, 16'h9000), 64);
        end
        wait_cycles(500);
        finish_run(30000);
    endtask

    // ------------------------------------------------------------------
    initial begin
        sb = new;
        #0.01;
        case (test_name)
            "workload":     test_workload();
            "mixed":        test_mixed();
            "starve":       test_starve();
            "reads":        test_reads();
            "timeout":      test_timeout();
            "large_posted": test_large_posted();
            "align":        test_align();
            "reset_core":   test_reset_core();
            "reset_lane":   test_reset_lane();
            "reset_ring":   test_reset_ring();
            "reset_min":    test_reset_min();
            "session_starts": test_session_starts();
            "session_core": test_session_core();
            default: begin
                fail($sformatf("unknown test %s", test_name));
                $finish;
            end
        endcase
    end

    // watchdog
    initial begin
        #200000;
        fail($sformatf("watchdog: run %s did not finish in 200 us (%s)", test_name, sb.pending()));
        $finish;
    end

endmodule
