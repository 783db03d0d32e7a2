// Far-end engine at T-PDU level, the peer of tte on its four lanes
module tte_far_end
    import tte_model::*;
(
    input  logic        far_clk0,
    input  logic        far_clk1,
    input  logic        far_clk2,
    input  logic        far_clk3,
    input  logic        core_rst_n,
    input  logic [3:0]  lane_rst_n,
    input  logic        tx_lclk0,
    input  logic        tx_lclk1,
    input  logic        tx_lclk2,
    input  logic        tx_lclk3,
    input  logic [31:0] tx_lane0_data,
    input  logic [31:0] tx_lane1_data,
    input  logic [31:0] tx_lane2_data,
    input  logic [31:0] tx_lane3_data,
    input  logic        tx_lane0_valid,
    input  logic        tx_lane1_valid,
    input  logic        tx_lane2_valid,
    input  logic        tx_lane3_valid,
    output logic        rx_lclk0,
    output logic        rx_lclk1,
    output logic        rx_lclk2,
    output logic        rx_lclk3,
    output logic [31:0] rx_lane0_data,
    output logic [31:0] rx_lane1_data,
    output logic [31:0] rx_lane2_data,
    output logic [31:0] rx_lane3_data,
    output logic        rx_lane0_valid,
    output logic        rx_lane1_valid,
    output logic        rx_lane2_valid,
    output logic        rx_lane3_valid
);

    // knobs set by the tests
    int     gap_percent = 0;
    int     credit_idle = 4;
    int     request_first = 0;
    bit     posted_pass = 0;
    bit     quiet = 0;
    bit     core_reset_mark = 0;
    longint core_reset_cycle = 0;
    bit     expect_align_first = 1;
    bit     discard_to_align = 0;
    bit     armed = 0;
    bit     off = 0;
    int     blind_edges = 0;

    // transmit lane counters
    longint tx_lane_cycles = 0;
    longint tx_align_beats = 0;
    longint tx_beats = 0;
    longint tx_headers = 0;
    longint header_cycles [$];
    longint align_cycles [$];
    longint align_core_cycles [$];

    // receive lane counters
    longint rx_align_beats = 0;
    longint rx_lane_cycles = 0;
    realtime rx_align_times [$];
    realtime rx_idle_times [$];
    longint  rx_align_cycles [$];
    longint  rx_completion_cycles [$];
    realtime rx_completion_times [$];

    // Far-end link-reset T-PDUs and credit inits at the receive lane pins. An answer also keeps the
    // number of the engine start that it answers, in the order of engine_start_times.
    typedef struct {
        bit       init;
        bit       answer;
        session_t session;
        int       start_number;
        realtime  arrival;
        longint   arrival_cycle;
        int       lanes;
    } far_header_t;

    far_header_t far_headers [$];

    // ------------------------------------------------------------------
    // transmit lanes
    pdu_c   current;
    int     beats_left = 0;
    bit     previous_align = 0;
    longint align_age = 0;
    bit     reset_during_pdu = 0;
    bit     finished = 0;

    always @(posedge tx_lclk0) begin
        tx_lane_cycles++;
        if (blind_edges > 0)
            blind_edges--;
    end

    // sampled mid-cycle once the power-up reset has acted
    always @(negedge tx_lclk0) begin
        if (armed && (tx_lclk1 || tx_lclk2 || tx_lclk3))
            fail("transmit lane clocks are not in phase with tx_lclk0");
        if (armed)
            sample_transmit();
    end

    // A word launched while CONTROL bit 1 held the forwarded clocks is captured by the first
    // rising edge after the stop and meets no falling edge before it, so it is taken on that edge.
    realtime last_rise = 0;
    realtime rise_period = 0;

    // With CONTROL bit 1 set, tx_lclk0 must run for the whole of the engine's link reset, and the
    // link reset's alignment beat is launched no earlier than 8 lane cycles after the clocks start
    // again, so its capture edge is at least the tenth running edge.
    int  run_edges = 0;
    int  align_run_edges = 0;
    int  link_align_edges_min = 1 << 30;
    bit  link_reset_window = 0;

    // Answer time. The alignment beat ahead of every answer must be launched at least
    // answer_cycles_min lane cycles after the header beat of the far-end start that it answers
    // has been driven on all four receive lanes. The start is the newest one with the answer's
    // session whose header was in before that beat. Answers to starts that came in during our
    // own link reset, after our start had left, are counted apart.
    real     answer_cycles_min = 9.7;
    bit      sampled_after_stop = 0;
    realtime align_launch = -1.0;
    longint  align_lane_cycle = -1;
    realtime engine_start_times [$];
    realtime engine_init_times [$];
    int      answers_checked = 0;
    real     answer_least = 0;
    real     answer_last = 0;
    int      crossed_answers = 0;
    real     crossed_least = 0;

    // Our link reset runs from our start until our credit init has left and one from the far
    // end has come in.
    function automatic bit in_own_link_reset(realtime arrival);
        realtime own_start = -1.0;
        bit      own_init = 0;
        bit      far_init = 0;
        foreach (engine_start_times[i])
            if (engine_start_times[i] < arrival)
                own_start = engine_start_times[i];
        if (own_start < 0)
            return 0;
        foreach (engine_init_times[i])
            if (engine_init_times[i] > own_start && engine_init_times[i] < arrival)
                own_init = 1;
        foreach (far_headers[i])
            if (far_headers[i].init && far_headers[i].arrival > own_start && far_headers[i].arrival < arrival)
                far_init = 1;
        return !(own_init && far_init);
    endfunction

    function automatic void check_answer(session_t session);
        int  found = -1;
        real cycles = 0;

        if (align_launch < 0 || align_lane_cycle != tx_lane_cycles - 1) begin
            fail($sformatf("link-reset answer, session %0d, without an alignment beat launched in the lane cycle before it", session));
            return;
        end
        if (rise_period == 0) begin
            fail("link-reset answer before the tx_lclk0 period was measured");
            return;
        end

        foreach (far_headers[i])
            if (!far_headers[i].init && !far_headers[i].answer && far_headers[i].lanes == 4 && far_headers[i].arrival < align_launch
                && far_headers[i].session == session && (found < 0 || far_headers[i].arrival > far_headers[found].arrival))
                found = i;
        if (found < 0) begin
            fail($sformatf("link-reset answer, session %0d, with no far-end start of that session before its alignment beat", session));
            return;
        end

        cycles = (align_launch - far_headers[found].arrival) / rise_period;
        answer_last = cycles;
        if (answers_checked == 0 || cycles < answer_least)
            answer_least = cycles;
        answers_checked++;
        if (in_own_link_reset(far_headers[found].arrival)) begin
            if (crossed_answers == 0 || cycles < crossed_least)
                crossed_least = cycles;
            crossed_answers++;
        end
        note($sformatf("answer, session %0d, alignment beat %0.3f lane cycles after the start at %0.3f ns", session, cycles, far_headers[found].arrival));
        if (cycles < answer_cycles_min)
            fail($sformatf("alignment beat ahead of a link-reset answer launched at %0.3f ns, %0.3f lane cycles after the far-end start reached the receive lane pins at %0.3f ns, limit %0.1f",
                           align_launch, cycles, far_headers[found].arrival, answer_cycles_min));
    endfunction

    bit answer_summary_shown = 0;

    function automatic void answer_summary();
        string text = $sformatf("answer time: %0d answers checked", answers_checked);
        if (answers_checked != 0)
            text = {text, $sformatf(", least %0.3f lane cycles", answer_least)};
        text = {text, $sformatf("; %0d to a start in the engine's own link reset", crossed_answers)};
        if (crossed_answers != 0)
            text = {text, $sformatf(", least %0.3f lane cycles", crossed_least)};
        $display("%s", text);
        $display("credit inits: %0d checked against what the engine heard, %0d taken ones checked at the request after them; %0d far-end answers to an older start arrived",
                 inits_checked, takes_checked, stale_answers);
        $display("link-reset sessions: %0d starts checked; %0d alignment beats launched on the first edge of a core reset, %0d core resets with a start due and nothing at the pins, %0d numbers skipped after them",
                 sb.starts_checked, sb.cut_starts, sb.hidden_cuts, sb.skipped_sessions);
        if (retries_seen == 0)
            $display("link-reset retries: none");
        else
            $display("link-reset retries: %0d, %0d to %0d cycles after the start before them", retries_seen, retry_gap_least, retry_gap_most);
        answer_summary_shown = 1;
    endfunction

    // also for a run stopped by its failures
    final
        if (!answer_summary_shown)
            answer_summary();

    always @(posedge tx_lclk0) begin
        if (last_rise > 0 && (rise_period == 0 || $realtime - last_rise < rise_period))
            rise_period = $realtime - last_rise;
        if (armed && rise_period > 0 && $realtime - last_rise > 1.5 * rise_period) begin
            if (link_reset_window && sb.regs.control[1] && core_rst_n)
                fail("tx_lclk0 stopped during the engine's link reset with CONTROL bit 1 set");
            run_edges = 0;
            if ({tx_lane3_valid, tx_lane2_valid, tx_lane1_valid, tx_lane0_valid} != 0
                || {tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data} != 0) begin
                sampled_after_stop = 1;
                sample_transmit();
                sampled_after_stop = 0;
            end
        end
        run_edges++;
        last_rise = $realtime;
    end

    // Link-reset retry. During a link reset only a core reset, a lane reset or the retry makes the
    // engine send a start, and only a restart by its own start arms the retry, so a restart by a
    // far-end start (sent as an answer) never leads to one. A start that follows another
    // link-reset T-PDU of the engine, with no core reset between, no lane reset in the last
    // reset_margin cycles and the link not up in between, is therefore a retry. It must follow a
    // start, and no far-end start, nor an answer with that start's session, may have reached all
    // four receive lanes between the two, up to heard_margin cycles before the retry. The link may
    // have been up once the engine has sent a credit init and one from the far end has arrived.
    //
    // The restarts are not seen here. Each start leaves a fixed time after its restart plus the
    // time it waits for what is in flight, so the retry follows the first start by 2,048 cycles,
    // later by what the retry waits for inside a link reset (one completion and one periodic beat,
    // 6 cycles) and earlier by what the first start waited for (from up, also a posted pick and
    // 8 cycles of clock warm-up with CONTROL bit 1), hence retry_late and retry_early.
    localparam int retry_cycles = 2048;

    int     retry_early = 24;
    int     retry_late = 8;
    int     reset_margin = 64;
    int     heard_margin = 32;
    bit     engine_previous_valid = 0;
    bit     engine_previous_answer = 0;
    session_t engine_previous_session = 0;
    longint engine_previous_launch = 0;
    longint engine_init_launch = -1;
    longint reset_change_cycle = -1;
    int     retries_seen = 0;
    longint retry_gap_least = 0;
    longint retry_gap_most = 0;

    bit core_reset_low = 0;

    always @(core_rst_n or lane_rst_n) begin
        reset_change_cycle = cycle;
        if (!core_rst_n && !core_reset_low)
            start_due_at_reset();
        core_reset_low = !core_rst_n;
        if (!core_rst_n)
            engine_previous_valid = 0;
    end

    function automatic void check_retry(session_t session);
        longint gap = cycle - engine_previous_launch;
        bit     far_init = 0;
        if (!engine_previous_valid || !core_rst_n || lane_rst_n != 4'b1111 || reset_change_cycle >= cycle - reset_margin)
            return;
        foreach (far_headers[i])
            if (far_headers[i].init && far_headers[i].lanes == 4 && far_headers[i].arrival_cycle > engine_previous_launch)
                far_init = 1;
        if (far_init && engine_init_launch > engine_previous_launch)
            return;

        if (engine_previous_answer) begin
            fail($sformatf("engine sent a link-reset start, session %0d, %0d cycles after its answer, with no core or lane reset just before it and the link not up between",
                           session, gap));
            return;
        end
        foreach (far_headers[i])
            if (!far_headers[i].init && far_headers[i].lanes == 4 && (!far_headers[i].answer || far_headers[i].session == engine_previous_session)
                && far_headers[i].arrival_cycle > engine_previous_launch && far_headers[i].arrival_cycle < cycle - heard_margin) begin
                string heard = far_headers[i].answer ? "answer" : "start";
                fail($sformatf("engine sent a link-reset start, session %0d, as a retry %0d cycles after its start with session %0d, though a far-end %s with session %0d reached the receive lanes %0d cycles after that start",
                               session, gap, engine_previous_session, heard, far_headers[i].session, far_headers[i].arrival_cycle - engine_previous_launch));
            end
        if (gap < retry_cycles - retry_early || gap > retry_cycles + retry_late)
            fail($sformatf("engine sent a link-reset start, session %0d, %0d cycles after its start with session %0d, with no core or lane reset just before it and the link not up between, outside the retry window of %0d cycles (-%0d, +%0d)",
                           session, gap, engine_previous_session, retry_cycles, retry_early, retry_late));
        if (retries_seen == 0 || gap < retry_gap_least)
            retry_gap_least = gap;
        if (retries_seen == 0 || gap > retry_gap_most)
            retry_gap_most = gap;
        retries_seen++;
        note($sformatf("engine retry start, session %0d, %0d cycles after its start with session %0d", session, gap, engine_previous_session));
    endfunction

    // A retry start can leave from core cycle launch on, counted from the previous start's header
    // as check_retry counts it, while nothing from the far end has answered that start.
    function automatic bit retry_due(longint launch);
        if (!engine_previous_valid || engine_previous_answer || launch < engine_previous_launch - 2 + retry_cycles - retry_early)
            return 0;
        foreach (far_headers[i])
            if (far_headers[i].lanes == 4 && far_headers[i].arrival_cycle > engine_previous_launch
                && (far_headers[i].init || !far_headers[i].answer || far_headers[i].session == engine_previous_session))
                return 0;
        return 1;
    endfunction

    function automatic void engine_link_reset_launched(bit answer, session_t session);
        if (!answer)
            check_retry(session);
        engine_previous_valid = 1;
        engine_previous_answer = answer;
        engine_previous_session = session;
        engine_previous_launch = cycle;
    endfunction

    // Credit inits. Since its last restart, the engine must have heard a far-end start, or the far
    // end's answer to the engine's newest start, before it sends its credit init, and the far-end
    // credit init that it takes must follow such a T-PDU. Which start an answer belongs to is the
    // far end's own record, not its session, because an engine with too few session values reuses
    // them. Restarts are not seen here, so the last one is placed after the engine's T-PDU before
    // its last link-reset T-PDU, less restart_margin lane cycles for the way through both ends'
    // pipelines, and after the last release of a core or lane reset before that link-reset T-PDU.
    // Far-end T-PDUs that the engine's own lanes lost still count, so a loss can hide a miss here.
    typedef struct {
        int       typ;
        bit       answer;
        session_t session;
        int       start_number;
        int       clears;
        realtime  launch;
    } engine_header_t;

    engine_header_t engine_headers [$];
    realtime        reset_rises [$];
    bit             take_pending = 0;
    int             restart_margin = 20;
    int             inits_checked = 0;
    int             takes_checked = 0;
    int             stale_answers = 0;

    always @(posedge core_rst_n) reset_rises.push_back($realtime);
    always @(posedge lane_rst_n[0]) reset_rises.push_back($realtime);
    always @(posedge lane_rst_n[1]) reset_rises.push_back($realtime);
    always @(posedge lane_rst_n[2]) reset_rises.push_back($realtime);
    always @(posedge lane_rst_n[3]) reset_rises.push_back($realtime);
    always @(negedge core_rst_n) take_pending = 0;

    function automatic void engine_header_sent(pdu_c pdu);
        engine_header_t header;
        header.typ = pdu.typ;
        header.answer = pdu.answer;
        header.session = pdu.session;
        header.start_number = pdu.start_number;
        header.clears = sb.session_clears;
        header.launch = last_rise;
        engine_headers.push_back(header);
        take_pending = pdu.typ == PDU_CREDIT_INIT;
    endfunction

    // the engine's last link-reset T-PDU and its last start
    function automatic void last_link_reset(output int last, output int newest);
        last = -1;
        newest = -1;
        for (int i = engine_headers.size() - 1; i >= 0 && newest < 0; i--)
            if (engine_headers[i].typ == PDU_LINK_RESET) begin
                if (last < 0)
                    last = i;
                if (!engine_headers[i].answer)
                    newest = i;
            end
    endfunction

    function automatic realtime restart_bound(int last);
        realtime bound = -1.0;
        if (last > 0)
            bound = engine_headers[last - 1].launch - restart_margin * rise_period;
        foreach (reset_rises[i])
            if (reset_rises[i] < engine_headers[last].launch && reset_rises[i] > bound)
                bound = reset_rises[i];
        return bound;
    endfunction

    function automatic int engine_start(int number);
        for (int i = engine_headers.size() - 1; i >= 0; i--)
            if (engine_headers[i].typ == PDU_LINK_RESET && !engine_headers[i].answer && engine_headers[i].start_number == number)
                return i;
        return -1;
    endfunction

    // An answer to an older start with the newest start's session is taken as fresh only across a
    // clear of the session number, as "Resets" allows after a reset of the core and all four lanes.
    function automatic bit heard_fresh(int index, realtime bound, int newest);
        int older = -1;
        if (far_headers[index].init || far_headers[index].lanes != 4 || far_headers[index].arrival <= bound)
            return 0;
        if (!far_headers[index].answer)
            return 1;
        if (newest < 0)
            return 0;
        if (far_headers[index].start_number == engine_headers[newest].start_number)
            return 1;
        older = engine_start(far_headers[index].start_number);
        return older >= 0 && engine_headers[older].session == engine_headers[newest].session
            && engine_headers[older].clears != engine_headers[newest].clears;
    endfunction

    function automatic string answered_start(int index);
        int older = engine_start(far_headers[index].start_number);
        if (older < 0)
            return "a start that the far end saw before these records";
        return $sformatf("the start that left at %0.3f ns", engine_headers[older].launch);
    endfunction

    function automatic string newest_start(int newest);
        if (newest < 0)
            return "no start of the engine has left";
        return $sformatf("the engine's newest start, session %0d, left at %0.3f ns", engine_headers[newest].session, engine_headers[newest].launch);
    endfunction

    function automatic void check_credit_init();
        int      last = -1;
        int      newest = -1;
        int      stale = -1;
        realtime bound = 0;
        last_link_reset(last, newest);
        if (last < 0)
            return;
        bound = restart_bound(last);
        inits_checked++;
        foreach (far_headers[i])
            if (far_headers[i].lanes == 4 && far_headers[i].arrival < last_rise) begin
                if (heard_fresh(i, bound, newest))
                    return;
                if (far_headers[i].answer && far_headers[i].arrival > bound)
                    stale = i;
            end
        if (stale >= 0)
            fail($sformatf("engine sent a credit init at %0.3f ns on a stale far-end answer: the answer, session %0d, reached the receive lane pins at %0.3f ns and answers %s, but %s",
                           last_rise, far_headers[stale].session, far_headers[stale].arrival, answered_start(stale), newest_start(newest)));
        else
            fail($sformatf("engine sent a credit init at %0.3f ns with no far-end start, nor an answer to its newest start, at its receive lane pins since its last restart (after %0.3f ns); %s",
                           last_rise, bound, newest_start(newest)));
    endfunction

    function automatic void check_credit_taken(pdu_c pdu);
        int      last = -1;
        int      newest = -1;
        int      heard = -1;
        int      stale = -1;
        realtime bound = 0;
        take_pending = 0;
        last_link_reset(last, newest);
        if (last < 0)
            return;
        bound = restart_bound(last);
        takes_checked++;
        foreach (far_headers[i]) begin
            if (!far_headers[i].init) begin
                heard = i;
                continue;
            end
            if (far_headers[i].lanes != 4 || far_headers[i].arrival >= last_rise || far_headers[i].arrival <= bound || heard < 0)
                continue;
            if (heard_fresh(heard, bound, newest))
                return;
            if (far_headers[heard].answer && far_headers[heard].arrival > bound)
                stale = heard;
        end
        if (stale >= 0)
            fail($sformatf("engine sent %s at %0.3f ns under a stale far-end credit init: the only credit inits since its last restart follow the answer, session %0d, that reached the receive lane pins at %0.3f ns and answers %s, but %s",
                           pdu.describe(), last_rise, far_headers[stale].session, far_headers[stale].arrival, answered_start(stale), newest_start(newest)));
        else
            fail($sformatf("engine sent %s at %0.3f ns after its credit init with no far-end credit init since its last restart (after %0.3f ns) behind a far-end start or an answer to its newest start",
                           pdu.describe(), last_rise, bound));
    endfunction

    // Cut starts. The engine takes a start's session number as the start leaves for the lanes, one
    // core_clk edge before its alignment beat reaches the pins and two before its header does. The
    // lanes are idle from the second edge after core_rst_n falls, so a start is cut after its beat
    // only when core_rst_n falls in the core_clk cycle before the beat's launch edge, and the beat
    // is then the last word at the pins. Each such beat lets the next start skip one number. A
    // reset that falls a cycle earlier cuts the beat too and leaves nothing at the pins, so it
    // allows no skip. The pins do not tell a start's beat from an answer's or a periodic one, and
    // every beat cut in this way opens a skip.
    function automatic void start_cut();
        sb.cuts_open++;
        sb.cut_starts++;
        note($sformatf("alignment beat launched on the first edge of the core reset asserted at core cycle %0d, and its T-PDU cut",
                       core_reset_cycle));
    endfunction

    // Hidden cuts. A core reset asserted in the cycle before the edge on which a start leaves
    // cuts its beat as well, so nothing shows at the pins. We allow one skip for it only when a
    // restart of the engine's own (from the bench's stimulus, or an expected retry) was due with a
    // start that could have left on the first edge of the reset, and no T-PDU was left unfinished
    // at the pins there, because the start goes only behind a finished one.
    //
    // Each restart carries the earliest core cycle on which its start can leave. The block leaves
    // a core reset on the second edge after the pin rises and sends its beat two or more cycles
    // later, one edge after the start leaves, hence 3. A lane reset's start left 11 or 12 cycles
    // after the pin rose in every run of this bench, by the phase of the lane clock. The Interface
    // gives no such figure, so we take 11, and an engine that gets faster fails here rather than
    // passing a skip.
    int    lane_end_lead = 11;
    int    core_end_lead = 3;
    string due_cause = "";

    always @(posedge core_rst_n) sb.own_restart("core reset end", core_end_lead);
    always @(posedge lane_rst_n[0]) if (core_rst_n) sb.own_restart("lane 0 reset end", lane_end_lead);
    always @(posedge lane_rst_n[1]) if (core_rst_n) sb.own_restart("lane 1 reset end", lane_end_lead);
    always @(posedge lane_rst_n[2]) if (core_rst_n) sb.own_restart("lane 2 reset end", lane_end_lead);
    always @(posedge lane_rst_n[3]) if (core_rst_n) sb.own_restart("lane 3 reset end", lane_end_lead);

    function automatic void start_due_at_reset();
        int due = sb.own_start_due(cycle + 1);
        due_cause = "";
        if (due >= 0)
            due_cause = $sformatf("%s at core cycle %0d", sb.restarts_due[due].cause, sb.restarts_due[due].trigger);
        else if (retry_due(cycle + 1))
            due_cause = $sformatf("a retry of the start at core cycle %0d", engine_previous_launch - 2);
        sb.restarts_due.delete();
    endfunction

    function automatic void start_hidden_cut();
        sb.cuts_open++;
        sb.hidden_cuts++;
        note($sformatf("core reset asserted at core cycle %0d with the start of %s due, and nothing at the pins",
                       core_reset_cycle, due_cause));
    endfunction

    // Same-edge check, the bench's side of the lane window's multicycle paths in the timing
    // constraints (setup on the launching edge, hold on the edge before it): a lane's data and
    // valid change only in a time step in which that lane's forwarded clock rises, or while it
    // is stopped. A change at any other time fails at the lane clock's next rising edge.
    longint  same_edge_changes [4] = '{default: 0};
    longint  stopped_changes [4] = '{default: 0};
    realtime lane_rise [4] = '{default: -1.0};
    realtime lane_period [4] = '{default: 0.0};
    bit      lane_pending [4] = '{default: 0};
    realtime lane_pending_time [4] = '{default: 0.0};

    function automatic void lane_word_changed(int lane);
        if (!armed)
            return;
        if ($realtime == lane_rise[lane]) begin
            same_edge_changes[lane]++;
        end else if (!lane_pending[lane]) begin
            lane_pending[lane] = 1;
            lane_pending_time[lane] = $realtime;
        end
    endfunction

    function automatic void lane_clock_rose(int lane);
        if (lane_rise[lane] >= 0 && (lane_period[lane] == 0 || $realtime - lane_rise[lane] < lane_period[lane]))
            lane_period[lane] = $realtime - lane_rise[lane];
        if (lane_pending[lane]) begin
            if (lane_pending_time[lane] == $realtime)
                same_edge_changes[lane]++;
            else if (lane_period[lane] > 0 && $realtime - lane_rise[lane] > 1.5 * lane_period[lane])
                stopped_changes[lane]++;
            else
                fail($sformatf("lane %0d data changed at %0.3f ns, between rising edges of tx_lclk%0d at %0.3f and %0.3f ns",
                               lane, lane_pending_time[lane], lane, lane_rise[lane], $realtime));
            lane_pending[lane] = 0;
        end
        lane_rise[lane] = $realtime;
    endfunction

    always @(posedge tx_lclk0) lane_clock_rose(0);
    always @(posedge tx_lclk1) lane_clock_rose(1);
    always @(posedge tx_lclk2) lane_clock_rose(2);
    always @(posedge tx_lclk3) lane_clock_rose(3);
    always @(tx_lane0_data or tx_lane0_valid) lane_word_changed(0);
    always @(tx_lane1_data or tx_lane1_valid) lane_word_changed(1);
    always @(tx_lane2_data or tx_lane2_valid) lane_word_changed(2);
    always @(tx_lane3_data or tx_lane3_valid) lane_word_changed(3);

    // A far end of this kind loses what its lanes receive in its own core reset and until
    // tx_lclk0 has risen 8 times after it, and then waits for an alignment beat.
    task automatic sample_transmit();
        logic [3:0]   valid = '0;
        logic [127:0] beat = '0;
        logic [31:0]  words [4] = '{default: 0};

        valid = {tx_lane3_valid, tx_lane2_valid, tx_lane1_valid, tx_lane0_valid};
        words[0] = tx_lane0_data;
        words[1] = tx_lane1_data;
        words[2] = tx_lane2_data;
        words[3] = tx_lane3_data;
        beat = {tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data};

        if (off || blind_edges > 0) begin
            current = null;
            reset_during_pdu = 0;
            discard_to_align = 1;
            align_age = 0;
            return;
        end

        // The beat of the first edge in core reset is still taken. A T-PDU left
        // unfinished after it is discarded at the alignment beat that follows.
        if (core_reset_mark && cycle >= core_reset_cycle + 2) begin
            if (previous_align && align_core_cycles.size() != 0 && align_core_cycles[$] == core_reset_cycle + 1)
                start_cut();
            else if (due_cause != "" && current == null)
                start_hidden_cut();
            due_cause = "";
            reset_during_pdu = current != null;
            expect_align_first = 1;
            core_reset_mark = 0;
        end

        // no periodic beat is due in a core reset
        if (!core_rst_n)
            align_age = 0;
        align_age++;
        sb.tx_align_age = align_age;
        sb.tx_busy = current != null;

        if (valid != 4'b0000 && valid != 4'b1111) begin
            fail($sformatf("transmit lanes disagree on valid: %b", valid));
        end else if (valid == 4'b0000) begin
            int align_words = 0;
            int idle_words = 0;
            align_words = 0;
            idle_words = 0;
            for (int n = 0; n < 4; n++) begin
                if (words[n] == ALIGN_WORD)
                    align_words++;
                else if (words[n] == 0)
                    idle_words++;
            end
            if (idle_words != 4 && align_words != 4)
                fail($sformatf("transmit lanes send neither idle nor an alignment beat: %h", beat));
            if (align_words == 4) begin
                tx_align_beats++;
                align_cycles.push_back(tx_lane_cycles);
                align_core_cycles.push_back(cycle);
                align_launch = sampled_after_stop ? -1.0 : last_rise;
                align_lane_cycle = tx_lane_cycles;
                if (current != null) begin
                    if (!reset_during_pdu)
                        fail($sformatf("alignment beat inside an unfinished %s", current.describe()));
                    current = null;
                end
                reset_during_pdu = 0;
                align_age = 0;
                align_run_edges = run_edges;
                expect_align_first = 0;
                discard_to_align = 0;
                previous_align = 1;
                sb.latency_beat(0, null, cycle);
            end
        end else if (discard_to_align) begin
            align_age = 0;
        end else begin
            tx_beats++;
            if (expect_align_first)
                fail("first beat after a core reset is not an alignment beat");
            expect_align_first = 0;
            if (current == null) begin
                pdu_c pdu;
                pdu = new;
                pdu.from_header(beat);
                pdu.header_cycle = cycle;
                tx_headers++;
                if (pdu.typ == PDU_POSTED)
                    header_cycles.push_back(tx_lane_cycles);
                if (align_age > 1024 + 24)
                    fail($sformatf("no alignment beat for %0d lane cycles", align_age));
                if (pdu.typ == PDU_LINK_RESET && !previous_align)
                    fail("link-reset T-PDU without an alignment beat just before it");
                if (pdu.typ == PDU_LINK_RESET && pdu.answer)
                    check_answer(pdu.session);
                if (pdu.typ == PDU_LINK_RESET && !pdu.answer) begin
                    pdu.start_number = engine_start_times.size();
                    engine_start_times.push_back(last_rise);
                    sb.own_start_left(cycle - 2);
                end
                if (pdu.typ == PDU_LINK_RESET)
                    engine_link_reset_launched(pdu.answer, pdu.session);
                if (pdu.typ == PDU_CREDIT_INIT) begin
                    check_credit_init();
                    engine_init_times.push_back(last_rise);
                    engine_init_launch = cycle;
                end
                if (pdu.typ == PDU_LINK_RESET || pdu.typ == PDU_CREDIT_INIT)
                    engine_header_sent(pdu);
                if ((pdu.typ == PDU_POSTED || pdu.typ == PDU_NONPOSTED) && take_pending)
                    check_credit_taken(pdu);
                if (pdu.typ == PDU_LINK_RESET && sb.regs.control[1]) begin
                    if (align_run_edges < link_align_edges_min)
                        link_align_edges_min = align_run_edges;
                    if (align_run_edges < 10)
                        fail($sformatf("alignment beat of a link reset captured on running edge %0d of tx_lclk0 with CONTROL bit 1 set",
                                       align_run_edges));
                    link_reset_window = 1;
                end
                if (pdu.typ == PDU_CREDIT_INIT)
                    link_reset_window = 0;
                if (pdu.typ == 0 || pdu.typ == 7)
                    fail($sformatf("engine sent T-PDU type %0d", pdu.typ));
                if (pdu.typ >= PDU_POSTED && pdu.typ <= PDU_CREDIT_INIT && pdu.header() != beat)
                    fail($sformatf("header beat %h has bits set that its type does not define", beat));
                if (pdu.beats != pdu.body_beats())
                    fail($sformatf("%s announces %0d data beats, its length needs %0d", pdu.describe(), pdu.beats, pdu.body_beats()));
                current = pdu;
                beats_left = pdu.beats;
                if (sb.latency_piece != null) begin
                    piece_c head;
                    head = null;
                    if (pdu.typ == PDU_POSTED && sb.posted_q[pdu.cport].size() != 0)
                        head = sb.posted_q[pdu.cport][0];
                    sb.latency_beat(1, head, cycle);
                end
            end else begin
                current.data_beats.push_back(beat);
                beats_left--;
            end
            previous_align = 0;
            finished = current != null;
            if (finished && beats_left <= 0) begin
                current.take_data();
                sb.far_take(current);
                current = null;
            end
        end
        finished = current == null;
        if (align_age > 1024 + 24 && finished && align_age % 64 == 0)
            fail($sformatf("idle lanes without an alignment beat for %0d lane cycles", align_age));
    endtask

    // ------------------------------------------------------------------
    // receive lanes, one schedule replayed on each lane's own clock
    typedef struct packed {
        logic        valid;
        logic [31:0] data;
    } word_t;

    word_t  lane_q [4][$];

    // engine start numbers of the far end's link-reset T-PDUs on their way to the lanes
    int     link_reset_starts [$];

    // Each lane word of a far-end link-reset T-PDU's or credit init's header beat carries the header's
    // number in far_headers beside lane_q. The header is in once all four lanes have driven it.
    int lane_header [4][$];
    int frame_left = 0;

    function automatic int header_number(logic [128:0] entry);
        far_header_t header;
        if (!entry[128]) begin
            if (entry[127:0] == {4{ALIGN_WORD}})
                frame_left = 0;
            return 0;
        end
        if (frame_left > 0) begin
            frame_left--;
            return 0;
        end
        frame_left = int'(entry[9:7]);
        header.init = entry[2:0] == 3'(PDU_CREDIT_INIT);
        if (!header.init && entry[2:0] != 3'(PDU_LINK_RESET))
            return 0;
        header.answer = !header.init && entry[22];
        header.session = '0;
        header.start_number = -1;
        if (!header.init) begin
            header.session = entry[38:23];
            header.start_number = link_reset_starts.pop_front();
        end
        header.arrival = -1.0;
        header.arrival_cycle = -1;
        header.lanes = 0;
        far_headers.push_back(header);
        return far_headers.size();
    endfunction

    function automatic void header_word_driven(int number);
        if (number == 0)
            return;
        far_headers[number - 1].lanes++;
        if (far_headers[number - 1].lanes == 4) begin
            far_headers[number - 1].arrival = $realtime;
            far_headers[number - 1].arrival_cycle = cycle;
            if (far_headers[number - 1].answer && far_headers[number - 1].start_number >= 0
                && far_headers[number - 1].start_number < engine_start_times.size() - 1)
                stale_answers++;
        end
    endfunction

    logic [128:0] sending [$];
    longint rx_align_age = 0;
    longint link_align_cycle = 0;
    longint idle_since_header = 0;
    longint order = 0;
    int     pick_turn = 0;

    function automatic void queue_pdu(pdu_c pdu);
        sb.far_credit_field(pdu);
        pdu.order = order;
        note($sformatf("far end sends %s, credit %0d/%0d=%0d", pdu.describe(), pdu.credit_class, pdu.credit_cport, pdu.credit_total));
        sending.push_back({1'b1, pdu.header()});
        foreach (pdu.data_beats[k])
            sending.push_back({1'b1, pdu.data_beats[k]});
        idle_since_header = 0;
    endfunction

    // A hold keeps every beat from then on in flight, as a long wire would. Idle beats are dropped
    // while it lasts, and after it the held beats go out in the place of idle ones. A release of
    // some beats lets that many leave from the head during the hold.
    bit           hold_lanes = 0;
    int           hold_release = 0;
    logic [128:0] held [$];

    function automatic void push_beat(logic valid, logic [127:0] beat);
        logic [128:0] entry = {valid, beat};
        int           header = 0;
        if (hold_lanes || held.size() != 0) begin
            if (valid || beat != 0)
                held.push_back(entry);
            entry = '0;
            if (held.size() != 0 && (!hold_lanes || hold_release > 0)) begin
                entry = held.pop_front();
                if (hold_lanes)
                    hold_release--;
            end
        end
        header = header_number(entry);
        for (int n = 0; n < 4; n++) begin
            lane_q[n].push_back({entry[128], entry[32 * n +: 32]});
            lane_header[n].push_back(header);
        end
    endfunction

    // lets the held beats through the far end's next link-reset T-PDU leave
    function automatic void release_through_link_reset();
        for (int i = 0; i < held.size(); i++)
            if (held[i][128] && held[i][2:0] == 3'(PDU_LINK_RESET)) begin
                hold_release = i + 1;
                return;
            end
        fail("no far-end link-reset T-PDU held on the lanes");
    endfunction

    // lets the held beats through the far end's next credit init and its two data beats leave,
    // counting T-PDU beats so that no data beat is taken for a header
    function automatic void release_through_init();
        int left = 0;
        for (int i = 0; i < held.size(); i++) begin
            if (!held[i][128]) begin
                left = 0;
            end else if (left > 0) begin
                left--;
            end else if (held[i][2:0] == 3'(PDU_CREDIT_INIT)) begin
                hold_release = i + 3;
                return;
            end else begin
                left = int'(held[i][9:7]);
            end
        end
        fail("no far-end credit init held on the lanes");
    endfunction

    // Beats for a lane that lags the others by two words: single alignment beats 5 lane cycles
    // apart, then two beats around a one-beat credit T-PDU with a far-end read behind the second,
    // once 2 and once 3 lane cycles apart. The lagging lane then shows the first beat's mark at
    // the same time as the others show the second's, in the same core cycle or one later. A far
    // end of this kind never sends beats this close, so this only tests the deskew.
    function automatic void inject_beats(far_request_c first, far_request_c second);
        logic [128:0] align = {1'b0, {4{ALIGN_WORD}}};
        far_request_c reads [2];
        reads[0] = first;
        reads[1] = second;
        for (int i = 0; i < 4; i++) begin
            held.push_back(align);
            repeat (4)
                held.push_back('0);
        end
        for (int k = 0; k < 2; k++) begin
            pdu_c credit = new;
            pdu_c read;
            credit.typ = PDU_CREDIT;
            credit.body = new;
            sb.far_credit_field(credit);
            held.push_back(align);
            held.push_back({1'b1, credit.header()});
            if (k == 1)
                held.push_back('0);
            held.push_back(align);
            order++;
            read = sb.far_request_pdu(reads[k], order);
            sb.far_credit_field(read);
            held.push_back({1'b1, read.header()});
            repeat (4)
                held.push_back('0);
        end

        // The deskew drops every beat until it has settled, so the far end's answer to the
        // link reset that follows must come after that.
        repeat (16)
            held.push_back('0);
    endfunction

    // one lane's words from now on arrive later than the others'
    function automatic void delay_lane(int lane, int words);
        repeat (words) begin
            lane_q[lane].push_back('0);
            lane_header[lane].push_back(0);
        end
    endfunction

    // CONTROL bit 0 of the far end, ignored during a link reset
    function automatic void start_link_reset();
        if (!sb.far_in_link_reset)
            sb.far_restart(0, 0);
    endfunction

    function automatic int pick_request();
        bit busy [2][16] = '{default: '{default: 0}};
        for (int i = 0; i < sb.far_send_q.size(); i++) begin
            far_request_c request = sb.far_send_q[i];
            int k = request.posted ? 0 : 1;
            if (!busy[0][request.cport] && (!busy[1][request.cport] || (posted_pass && k == 0)) && sb.far_may_send(request))
                return i;
            busy[k][request.cport] = 1;
        end
        return -1;
    endfunction

    function automatic int pick_answer();
        for (int i = 0; i < sb.answers.size(); i++)
            if (sb.answers[i].ready_cycle <= rx_cycle)
                return i;
        return -1;
    endfunction

    function automatic void schedule();
        int request_index = 0;
        int answer_index = 0;

        // far end in its own core reset
        if (off) begin
            push_beat(0, '0);
            return;
        end

        rx_align_age++;
        idle_since_header++;

        if (sending.size() != 0) begin
            int draw = $urandom_range(99);
            if (draw < gap_percent) begin
                push_beat(0, '0);
                return;
            end
            push_beat(1, sending.pop_front());
            return;
        end

        // With the clock stop on, the beat of a link reset waits for 8 running lane cycles
        if (sb.far_need_align && sb.far_in_link_reset && clock_stop && warm_edges < 8) begin
            push_beat(0, '0);
            return;
        end

        if (sb.far_need_align || rx_align_age >= 1024) begin
            if (sb.far_need_align && sb.far_in_link_reset)
                link_align_cycle = cycle;
            push_beat(0, {4{ALIGN_WORD}});
            rx_align_age = 0;
            rx_align_beats++;
            rx_align_times.push_back($realtime);
            rx_align_cycles.push_back(rx_cycle);
            sb.far_need_align = 0;
            return;
        end

        if (sb.far_need_link_reset) begin
            pdu_c pdu = new;
            pdu.typ = PDU_LINK_RESET;
            pdu.body = new;
            sb.far_link_reset_fields(pdu);
            link_reset_starts.push_back(pdu.start_number);
            sb.far_need_link_reset = 0;
            sb.far_link_reset_sent = 1;
            sb.far_link_resets_sent++;
            queue_pdu(pdu);
            push_beat(1, sending.pop_front()[127:0]);
            return;
        end

        if (quiet) begin
            push_beat(0, '0);
            return;
        end

        // credit init once a start, or an answer with our own session, is in since the restart
        if (sb.far_init_ready()) begin
            pdu_c pdu = sb.far_init_pdu();
            sb.far_need_init = 0;
            queue_pdu(pdu);
            push_beat(1, sending.pop_front()[127:0]);
            return;
        end

        request_index = pick_request();
        answer_index = pick_answer();
        if (request_index >= 0 && (answer_index < 0 || request_first != 0 || pick_turn[0])) begin
            far_request_c request = sb.far_send_q[request_index];
            pdu_c pdu;
            sb.far_send_q.delete(request_index);
            order++;
            pdu = sb.far_request_pdu(request, order);
            queue_pdu(pdu);
            pick_turn++;
            push_beat(1, sending.pop_front()[127:0]);
            return;
        end
        if (answer_index >= 0) begin
            answer_c answer = sb.answers[answer_index];
            sb.answers.delete(answer_index);
            order++;
            sb.answer_sent(answer, order);
            if (!answer.stale) begin
                rx_completion_cycles.push_back(rx_cycle);
                rx_completion_times.push_back($realtime);
            end
            queue_pdu(answer.pdu);
            pick_turn++;
            push_beat(1, sending.pop_front()[127:0]);
            return;
        end

        if (sb.far_credit_changed() && idle_since_header >= credit_idle && !sb.far_in_link_reset) begin
            pdu_c pdu = new;
            pdu.typ = PDU_CREDIT;
            pdu.body = new;
            queue_pdu(pdu);
            push_beat(1, sending.pop_front()[127:0]);
            return;
        end

        rx_idle_times.push_back($realtime);
        push_beat(0, '0);
    endfunction

    initial begin
        rx_lclk0 = 0;
        rx_lclk1 = 0;
        rx_lclk2 = 0;
        rx_lclk3 = 0;
        rx_lane0_valid = 0;
        rx_lane1_valid = 0;
        rx_lane2_valid = 0;
        rx_lane3_valid = 0;
        rx_lane0_data = '0;
        rx_lane1_data = '0;
        rx_lane2_data = '0;
        rx_lane3_data = '0;
    end

    // Forwarded clocks. With clock_stop set, a lane clock rises only to capture a word or an
    // alignment beat, once more after a word and twice more after a beat, so that the receiver
    // writes them, during a lane reset and 8 cycles after it, and during the far end's own link
    // reset. A core reset of the engine gets no edges of its own.
    localparam int SENT_IDLE  = 0;
    localparam int SENT_WORD  = 1;
    localparam int SENT_ALIGN = 2;

    bit  clock_stop = 0;
    int  sent [4][3] = '{default: '{default: SENT_IDLE}};
    int  reset_edges [4] = '{default: 10};
    bit  clock_open [4] = '{default: 1};
    longint stopped_edges [4] = '{default: 0};
    int  warm_edges = 8;

    function automatic void launched(int lane, word_t word);
        sent[lane][2] = sent[lane][1];
        sent[lane][1] = sent[lane][0];
        if (word.valid)
            sent[lane][0] = SENT_WORD;
        else if (word.data == ALIGN_WORD)
            sent[lane][0] = SENT_ALIGN;
        else
            sent[lane][0] = SENT_IDLE;
        if (!lane_rst_n[lane])
            reset_edges[lane] = 10;
        else if (reset_edges[lane] > 0)
            reset_edges[lane]--;
    endfunction

    function automatic bit edge_needed(int lane);
        if (!clock_stop || reset_edges[lane] > 0 || !lane_rst_n[lane] || sb.far_in_link_reset)
            return 1;
        return sent[lane][0] != SENT_IDLE || sent[lane][1] != SENT_IDLE || sent[lane][2] == SENT_ALIGN;
    endfunction

    always @(negedge far_clk0) begin rx_lclk0 = 0; clock_open[0] = edge_needed(0); if (!clock_open[0]) stopped_edges[0]++; end
    always @(negedge far_clk1) begin rx_lclk1 = 0; clock_open[1] = edge_needed(1); if (!clock_open[1]) stopped_edges[1]++; end
    always @(negedge far_clk2) begin rx_lclk2 = 0; clock_open[2] = edge_needed(2); if (!clock_open[2]) stopped_edges[2]++; end
    always @(negedge far_clk3) begin rx_lclk3 = 0; clock_open[3] = edge_needed(3); if (!clock_open[3]) stopped_edges[3]++; end
    always @(posedge far_clk0) begin
        rx_lclk0 = clock_open[0];
        if (clock_stop && !sb.far_in_link_reset)
            warm_edges = 0;
        else if (clock_open[0] && warm_edges < 8)
            warm_edges++;
    end
    always @(posedge far_clk1) rx_lclk1 = clock_open[1];
    always @(posedge far_clk2) rx_lclk2 = clock_open[2];
    always @(posedge far_clk3) rx_lclk3 = clock_open[3];

    // data changes 0.2 ns after the rising lane clock, inside the 100 to 450 ps window
    always @(posedge far_clk0) begin
        word_t word;
        int    header;
        rx_cycle++;
        rx_lane_cycles++;
        schedule();
        word = lane_q[0].size() != 0 ? lane_q[0].pop_front() : '0;
        header = lane_header[0].size() != 0 ? lane_header[0].pop_front() : 0;
        launched(0, word);
        #0.2;
        rx_lane0_valid = word.valid;
        rx_lane0_data = word.data;
        header_word_driven(header);
    end

    always @(posedge far_clk1) begin
        word_t word;
        int    header;
        word = lane_q[1].size() != 0 ? lane_q[1].pop_front() : '0;
        header = lane_header[1].size() != 0 ? lane_header[1].pop_front() : 0;
        launched(1, word);
        #0.2;
        rx_lane1_valid = word.valid;
        rx_lane1_data = word.data;
        header_word_driven(header);
    end

    always @(posedge far_clk2) begin
        word_t word;
        int    header;
        word = lane_q[2].size() != 0 ? lane_q[2].pop_front() : '0;
        header = lane_header[2].size() != 0 ? lane_header[2].pop_front() : 0;
        launched(2, word);
        #0.2;
        rx_lane2_valid = word.valid;
        rx_lane2_data = word.data;
        header_word_driven(header);
    end

    always @(posedge far_clk3) begin
        word_t word;
        int    header;
        word = lane_q[3].size() != 0 ? lane_q[3].pop_front() : '0;
        header = lane_header[3].size() != 0 ? lane_header[3].pop_front() : 0;
        launched(3, word);
        #0.2;
        rx_lane3_valid = word.valid;
        rx_lane3_data = word.data;
        header_word_driven(header);
    end

endmodule
