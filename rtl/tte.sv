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

    // The ring slice also takes the core reset from a synchronizer of its own, whose output asserts
    // at once, so that a reset just before a response still turns it into an error.
    logic core_rst_n_ring;

    tte_reset_sync u_ring_core_reset_sync (
        .clk       (ring_clk_root),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_ring)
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

    // PCIe handshake outputs
    // The units see the reset one register later, so these outputs are gated by the synchronizer
    // itself. That way no transfer is offered or taken on the first edge after core_rst_n falls.
    logic ingress_ready;
    logic ingress_np_ok;
    logic ingress_cpl_ok;
    logic egress_valid;

    assign tlp_in_ready  = ingress_ready & core_rst_n_sync;
    assign tlp_in_np_ok  = ingress_np_ok & core_rst_n_sync;
    assign tlp_in_cpl_ok = ingress_cpl_ok & core_rst_n_sync;
    assign tlp_out_valid = egress_valid & core_rst_n_sync;

    // core reset distribution
    // Each unit takes its synchronous reset from a register of its own, kept apart in synthesis, so
    // that the reset of 20,000 flops has a whole cycle to fan out inside each unit.
    logic core_rst_n_ingress;
    logic core_rst_n_classify;
    logic core_rst_n_order;
    logic core_rst_n_stage;
    logic core_rst_n_segment;
    logic core_rst_n_tx_lane0;
    logic core_rst_n_tx_lane1;
    logic core_rst_n_tx_lane2;
    logic core_rst_n_tx_lane3;
    logic core_rst_n_regs;
    logic core_rst_n_rx_deskew;
    logic core_rst_n_rx_parse;
    logic core_rst_n_reasm;
    logic core_rst_n_tags;
    logic core_rst_n_rx_reqq;
    logic core_rst_n_egress;

    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_ingress <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_classify <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_order <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_stage <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_segment <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_tx_lane0 <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_tx_lane1 <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_tx_lane2 <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_tx_lane3 <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_regs <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_rx_deskew <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_rx_parse <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_reasm <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_tags <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_rx_reqq <= core_rst_n_sync;
    (* keep *) always_ff @(posedge core_clk_root) core_rst_n_egress <= core_rst_n_sync;


    // scan chains are stitched by the flow
    assign scan_out = '0;

    // configuration
    logic [255:0] cfg_addr_base;
    logic [255:0] cfg_addr_mask;
    logic [255:0] cfg_rid_base;
    logic [255:0] cfg_rid_mask;
    logic [15:0]  cfg_timeout;
    logic [15:0]  cfg_completer_id;

    // events
    logic         ev_unsupported;
    logic         ev_unmatched;
    logic         ev_dropped_cpl;
    logic [1:0]   ev_lost_pdu;
    logic         ev_timeout;

    // tags
    logic [8:0]   tag_free_count;
    logic         tag_quarantine;
    logic [7:0]   tag_alloc_tag;
    logic         tag_alloc_gen;
    logic         tag_alloc_take;
    logic         tag_alloc_first;
    logic         tag_alloc_last;
    logic [55:0]  tag_alloc_fields;
    logic         tag_sent_valid;
    logic [7:0]   tag_sent_tag;

    // credit and link messages from the parser
    logic         rx_credit_valid;
    logic         rx_credit_class;
    logic [3:0]   rx_credit_cport;
    logic [5:0]   rx_credit_total;
    logic         rx_credit_init_valid;
    logic [127:0] rx_credit_init_posted;
    logic [127:0] rx_credit_init_nonposted;
    logic         rx_link_reset;
    logic         rx_link_reset_answer;
    logic [SESSION_BITS-1:0] rx_link_reset_session;
    logic         rx_lane_reset_seen;
    logic         rx_lane_reset_all;
    logic         credit_init_take;
    logic         link_hold_next;

    // picks and staging
    logic         seg_pick_ready;
    logic         pick_valid;
    logic [1:0]   pick_class;
    logic [3:0]   pick_cport;
    logic [105:0] pick_fields;
    logic [2:0]   pick_beats;
    logic [27:0]  pick_beat_index;
    logic         stage_read_enable;
    logic [6:0]   stage_read_index;
    logic [127:0] stage_read_data;
    logic [127:0] stage_written;
    logic         stage_free_valid;
    logic [6:0]   stage_free_index;

    // request queue and credit return
    logic         rx_reqq_empty;
    logic         credit_free_valid;
    logic         credit_free_class;
    logic [3:0]   credit_free_cport;

    // transmit ingress, ordering and staging
    logic         window_lookup;
    logic         window_lookup_completion;
    logic [15:0]  window_lookup_address;
    logic [15:0]  window_lookup_requester;
    logic [3:0]   e1_piece_cport;
    logic         e1_piece_valid;
    logic [1:0]   e1_piece_class;
    logic [105:0] e1_piece_fields;
    logic [2:0]   e1_piece_beats;
    logic         e1_piece_first;
    logic         e1_piece_last;
    logic [9:0]   e1_piece_tag;
    logic [6:0]   e1_piece_lower_address;
    logic [11:0]  e1_piece_byte_count;
    logic         e1_beat_valid;
    logic [1:0]   e1_beat_number;
    logic [127:0] e1_beat_data;
    logic         e1_piece_hold;
    logic [4:0]   np_queue_free;
    logic [4:0]   cpl_queue_free;
    logic [27:0]  staging_alloc_index;
    logic [7:0]   staging_free_count;
    logic [5:0]   staging_completion_count;
    logic [2:0]   staging_alloc_count;
    logic         staging_alloc_completion;
    logic         staging_write_valid;

    tte_ingress u_ingress (
        .clk                    (core_clk_root),
        .rst_n                  (core_rst_n_ingress),
        .tlp_in_valid           (tlp_in_valid),
        .tlp_in_ready           (ingress_ready),
        .tlp_in_sop             (tlp_in_sop),
        .tlp_in_eop             (tlp_in_eop),
        .tlp_in_hdr             (tlp_in_hdr),
        .tlp_in_data            (tlp_in_data),
        .tlp_in_np_ok           (ingress_np_ok),
        .tlp_in_cpl_ok          (ingress_cpl_ok),
        .tag_free_count         (tag_free_count),
        .tag_quarantine         (tag_quarantine),
        .tag_take_pending       (tag_alloc_take),
        .np_free                (np_queue_free),
        .cpl_free               (cpl_queue_free),
        .stage_completion_count (staging_completion_count),
        .piece_hold             (e1_piece_hold),
        .lookup                 (window_lookup),
        .lookup_completion      (window_lookup_completion),
        .lookup_address         (window_lookup_address),
        .lookup_requester       (window_lookup_requester),
        .piece_valid            (e1_piece_valid),
        .piece_class            (e1_piece_class),
        .piece_fields           (e1_piece_fields),
        .piece_beats            (e1_piece_beats),
        .piece_first            (e1_piece_first),
        .piece_last             (e1_piece_last),
        .piece_tag              (e1_piece_tag),
        .piece_lower_address    (e1_piece_lower_address),
        .piece_byte_count       (e1_piece_byte_count),
        .beat_valid             (e1_beat_valid),
        .beat_number            (e1_beat_number),
        .beat_data              (e1_beat_data),
        .ev_unsupported         (ev_unsupported)
    );

    tte_classify u_classify (
        .clk               (core_clk_root),
        .rst_n             (core_rst_n_classify),
        .lookup            (window_lookup),
        .lookup_completion (window_lookup_completion),
        .lookup_address    (window_lookup_address),
        .lookup_requester  (window_lookup_requester),
        .cfg_addr_base     (cfg_addr_base),
        .cfg_addr_mask     (cfg_addr_mask),
        .cfg_rid_base      (cfg_rid_base),
        .cfg_rid_mask      (cfg_rid_mask),
        .cport             (e1_piece_cport),
        .ev_unmatched      (ev_unmatched)
    );

    tte_order u_order (
        .clk                      (core_clk_root),
        .rst_n                    (core_rst_n_order),
        .piece_valid              (e1_piece_valid),
        .piece_class              (e1_piece_class),
        .piece_cport              (e1_piece_cport),
        .piece_fields             (e1_piece_fields),
        .piece_beats              (e1_piece_beats),
        .piece_first              (e1_piece_first),
        .piece_last               (e1_piece_last),
        .piece_tag                (e1_piece_tag),
        .piece_lower_address      (e1_piece_lower_address),
        .piece_byte_count         (e1_piece_byte_count),
        .beat_valid               (e1_beat_valid),
        .piece_hold               (e1_piece_hold),
        .np_free                  (np_queue_free),
        .cpl_free                 (cpl_queue_free),
        .stage_alloc_index        (staging_alloc_index),
        .stage_free_count         (staging_free_count),
        .stage_alloc_count        (staging_alloc_count),
        .stage_alloc_completion   (staging_alloc_completion),
        .stage_write_valid        (staging_write_valid),
        .tag_alloc_tag            (tag_alloc_tag),
        .tag_alloc_gen            (tag_alloc_gen),
        .tag_alloc_take           (tag_alloc_take),
        .tag_alloc_first          (tag_alloc_first),
        .tag_alloc_last           (tag_alloc_last),
        .tag_alloc_fields         (tag_alloc_fields),
        .rx_credit_valid          (rx_credit_valid),
        .rx_credit_class          (rx_credit_class),
        .rx_credit_cport          (rx_credit_cport),
        .rx_credit_total          (rx_credit_total),
        .rx_credit_init_valid     (credit_init_take),
        .rx_credit_init_posted    (rx_credit_init_posted),
        .rx_credit_init_nonposted (rx_credit_init_nonposted),
        .link_hold_next           (link_hold_next),
        .seg_pick_ready           (seg_pick_ready),
        .pick_valid               (pick_valid),
        .pick_class               (pick_class),
        .pick_cport               (pick_cport),
        .pick_fields              (pick_fields),
        .pick_beats               (pick_beats),
        .pick_beat_index          (pick_beat_index)
    );

    tte_stage u_stage (
        .clk               (core_clk_root),
        .rst_n             (core_rst_n_stage),
        .alloc_count       (staging_alloc_count),
        .alloc_completion  (staging_alloc_completion),
        .alloc_index       (staging_alloc_index),
        .free_count        (staging_free_count),
        .completion_count  (staging_completion_count),
        .write_valid       (staging_write_valid),
        .write_beat        (e1_beat_number),
        .write_data        (e1_beat_data),
        .stage_read_enable (stage_read_enable),
        .stage_read_index  (stage_read_index),
        .stage_read_data   (stage_read_data),
        .stage_written     (stage_written),
        .stage_free_valid  (stage_free_valid),
        .stage_free_index  (stage_free_index)
    );

    // segmenter and lane distribution
    logic [127:0] lane_beat_data;
    logic         lane_beat_valid;
    logic         lane_beat_align;
    logic [255:0] cfg_credit_grant;
    logic [15:0]  cfg_credit_idle;
    logic         cfg_link_reset;
    logic         cfg_clock_stop;
    logic         link_up;
    logic         ev_link_reset;

    tte_segment u_segment (
        .clk                  (core_clk_root),
        .rst_n                (core_rst_n_segment),
        .pick_valid           (pick_valid),
        .pick_class           (pick_class),
        .pick_cport           (pick_cport),
        .pick_fields          (pick_fields),
        .pick_beats           (pick_beats),
        .pick_beat_index      (pick_beat_index),
        .seg_pick_ready       (seg_pick_ready),
        .stage_read_enable    (stage_read_enable),
        .stage_read_index     (stage_read_index),
        .stage_read_data      (stage_read_data),
        .stage_written        (stage_written),
        .stage_free_valid     (stage_free_valid),
        .stage_free_index     (stage_free_index),
        .tag_sent_valid       (tag_sent_valid),
        .tag_sent_tag         (tag_sent_tag),
        .credit_free_valid    (credit_free_valid),
        .credit_free_class    (credit_free_class),
        .credit_free_cport    (credit_free_cport),
        .rx_reqq_empty        (rx_reqq_empty),
        .rx_credit_init_valid (rx_credit_init_valid),
        .rx_link_reset        (rx_link_reset),
        .rx_link_reset_answer (rx_link_reset_answer),
        .rx_link_reset_session(rx_link_reset_session),
        .rx_lane_reset_seen   (rx_lane_reset_seen),
        .rx_lane_reset_all (rx_lane_reset_all),
        .credit_init_take     (credit_init_take),
        .link_hold_next       (link_hold_next),
        .link_up              (link_up),
        .ev_link_reset        (ev_link_reset),
        .cfg_credit_grant     (cfg_credit_grant),
        .cfg_credit_idle      (cfg_credit_idle),
        .cfg_link_reset       (cfg_link_reset),
        .cfg_clock_stop       (cfg_clock_stop),
        .lane_beat_data       (lane_beat_data),
        .lane_beat_valid      (lane_beat_valid),
        .lane_beat_align      (lane_beat_align)
    );

    // transmit lanes
    tte_tx_lane u_tx_lane0 (
        .clk        (core_clk_root),
        .rst_n      (core_rst_n_tx_lane0),
        .scan_en    (scan_en),
        .clock_stop (cfg_clock_stop),
        .link_up    (link_up),
        .beat_word  (lane_beat_data[31:0]),
        .beat_valid (lane_beat_valid),
        .beat_align (lane_beat_align),
        .lane_data  (tx_lane0_data),
        .lane_valid (tx_lane0_valid),
        .lane_clock (tx_lclk0)
    );

    tte_tx_lane u_tx_lane1 (
        .clk        (core_clk_root),
        .rst_n      (core_rst_n_tx_lane1),
        .scan_en    (scan_en),
        .clock_stop (cfg_clock_stop),
        .link_up    (link_up),
        .beat_word  (lane_beat_data[63:32]),
        .beat_valid (lane_beat_valid),
        .beat_align (lane_beat_align),
        .lane_data  (tx_lane1_data),
        .lane_valid (tx_lane1_valid),
        .lane_clock (tx_lclk1)
    );

    tte_tx_lane u_tx_lane2 (
        .clk        (core_clk_root),
        .rst_n      (core_rst_n_tx_lane2),
        .scan_en    (scan_en),
        .clock_stop (cfg_clock_stop),
        .link_up    (link_up),
        .beat_word  (lane_beat_data[95:64]),
        .beat_valid (lane_beat_valid),
        .beat_align (lane_beat_align),
        .lane_data  (tx_lane2_data),
        .lane_valid (tx_lane2_valid),
        .lane_clock (tx_lclk2)
    );

    tte_tx_lane u_tx_lane3 (
        .clk        (core_clk_root),
        .rst_n      (core_rst_n_tx_lane3),
        .scan_en    (scan_en),
        .clock_stop (cfg_clock_stop),
        .link_up    (link_up),
        .beat_word  (lane_beat_data[127:96]),
        .beat_valid (lane_beat_valid),
        .beat_align (lane_beat_align),
        .lane_data  (tx_lane3_data),
        .lane_valid (tx_lane3_valid),
        .lane_clock (tx_lclk3)
    );

    // register ring slice and crossing into the core
    logic        cross_req;
    logic        cross_write;
    logic [7:0]  cross_addr;
    logic [15:0] cross_wdata;
    logic        cross_ack;
    logic [15:0] cross_rdata;

    tte_ring u_ring (
        .clk              (ring_clk_root),
        .rst_n            (ring_rst_n_sync),
        .core_reset_level (core_reset_level),
        .core_rst_n_ring  (core_rst_n_ring),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .cross_req        (cross_req),
        .cross_write      (cross_write),
        .cross_addr       (cross_addr),
        .cross_wdata      (cross_wdata),
        .cross_ack        (cross_ack),
        .cross_rdata      (cross_rdata)
    );

    tte_regs u_regs (
        .clk              (core_clk_root),
        .rst_n            (core_rst_n_regs),
        .cross_req        (cross_req),
        .cross_write      (cross_write),
        .cross_addr       (cross_addr),
        .cross_wdata      (cross_wdata),
        .cross_ack        (cross_ack),
        .cross_rdata      (cross_rdata),
        .cfg_addr_base    (cfg_addr_base),
        .cfg_addr_mask    (cfg_addr_mask),
        .cfg_rid_base     (cfg_rid_base),
        .cfg_rid_mask     (cfg_rid_mask),
        .cfg_credit_grant (cfg_credit_grant),
        .cfg_timeout      (cfg_timeout),
        .cfg_credit_idle  (cfg_credit_idle),
        .cfg_completer_id (cfg_completer_id),
        .cfg_link_reset   (cfg_link_reset),
        .cfg_clock_stop   (cfg_clock_stop),
        .ev_unsupported   (ev_unsupported),
        .ev_unmatched     (ev_unmatched),
        .ev_dropped_cpl   (ev_dropped_cpl),
        .ev_lost_pdu      (ev_lost_pdu),
        .ev_timeout       (ev_timeout),
        .ev_link_reset    (ev_link_reset),
        .link_up          (link_up),
        .tag_quarantine   (tag_quarantine)
    );

    // receive lanes
    logic [3:0]   lane_read;
    logic         lane_flush;
    logic [3:0]   lane_ready;
    logic [127:0] lane_data;
    logic [3:0]   lane_mark;
    logic [3:0]   lane_empty;
    logic [31:0]  rx_lane_data_pin [4];
    logic [3:0]   rx_lane_valid_pin;

    assign rx_lane_data_pin[0] = rx_lane0_data;
    assign rx_lane_data_pin[1] = rx_lane1_data;
    assign rx_lane_data_pin[2] = rx_lane2_data;
    assign rx_lane_data_pin[3] = rx_lane3_data;
    assign rx_lane_valid_pin   = {rx_lane3_valid, rx_lane2_valid, rx_lane1_valid, rx_lane0_valid};

    for (genvar lane = 0; lane < 4; lane++) begin : g_rx_lane
        tte_rx_lane u_rx_lane (
            .rx_lclk          (rx_lclk_root[lane]),
            .rx_rst_n         (rx_rst_n_sync[lane]),
            .core_reset_async (core_reset_level),
            .lane_data        (rx_lane_data_pin[lane]),
            .lane_valid       (rx_lane_valid_pin[lane]),
            .core_clk         (core_clk_root),
            .read_enable      (lane_read[lane]),
            .read_flush       (lane_flush),
            .read_ready       (lane_ready[lane]),
            .read_data        (lane_data[32*lane +: 32]),
            .read_mark        (lane_mark[lane]),
            .read_empty       (lane_empty[lane])
        );
    end

    // deskew and parser
    logic         beat_valid;
    logic         beat_mark;
    logic [127:0] beat_data;
    logic [127:0] pdu_data;
    logic         pdu_first;
    logic         pdu_last;
    logic         cpl_valid;
    logic [7:0]   cpl_tag;
    logic         req_valid;
    logic         req_abort;

    tte_rx_deskew u_rx_deskew (
        .clk                (core_clk_root),
        .rst_n              (core_rst_n_rx_deskew),
        .lane_rst_n_async   (rx_rst_n_sync),
        .lane_ready         (lane_ready),
        .lane_data          (lane_data),
        .lane_mark          (lane_mark),
        .lane_empty         (lane_empty),
        .lane_read          (lane_read),
        .lane_flush         (lane_flush),
        .beat_valid         (beat_valid),
        .beat_mark          (beat_mark),
        .beat_data          (beat_data),
        .rx_lane_reset_seen (rx_lane_reset_seen),
        .rx_lane_reset_all (rx_lane_reset_all)
    );

    tte_rx_parse u_rx_parse (
        .clk                      (core_clk_root),
        .rst_n                    (core_rst_n_rx_parse),
        .beat_valid               (beat_valid),
        .beat_mark                (beat_mark),
        .beat_data                (beat_data),
        .pdu_data                 (pdu_data),
        .pdu_first                (pdu_first),
        .pdu_last                 (pdu_last),
        .cpl_valid                (cpl_valid),
        .cpl_tag                  (cpl_tag),
        .req_valid                (req_valid),
        .req_abort                (req_abort),
        .rx_credit_valid          (rx_credit_valid),
        .rx_credit_class          (rx_credit_class),
        .rx_credit_cport          (rx_credit_cport),
        .rx_credit_total          (rx_credit_total),
        .rx_credit_init_valid     (rx_credit_init_valid),
        .rx_credit_init_posted    (rx_credit_init_posted),
        .rx_credit_init_nonposted (rx_credit_init_nonposted),
        .rx_link_reset            (rx_link_reset),
        .rx_link_reset_answer     (rx_link_reset_answer),
        .rx_link_reset_session    (rx_link_reset_session),
        .ev_lost_pdu              (ev_lost_pdu[0])
    );

    // reassembly and tags
    logic         lookup_waiting;
    logic         lookup_generation;
    logic [3:0]   lookup_missing;
    logic         end_valid;
    logic         end_ok;
    logic [255:0] end_select;
    logic         end_done;
    logic [3:0]   end_missing;
    logic         slot_read_enable;
    logic [1:0]   slot_read_bank;
    logic [7:0]   slot_read_tag;
    logic         slot_read_grant;
    logic [127:0] slot_read_data;
    logic         slot_done_valid;
    logic [7:0]   slot_done_tag;
    logic         release_room;
    logic         release_valid;
    logic [7:0]   release_tag;
    logic [55:0]  release_fields;
    logic [2:0]   release_status;
    logic         release_data;

    tte_reasm u_reasm (
        .clk               (core_clk_root),
        .rst_n             (core_rst_n_reasm),
        .pdu_data          (pdu_data),
        .pdu_first         (pdu_first),
        .pdu_last          (pdu_last),
        .cpl_valid         (cpl_valid),
        .cpl_tag           (cpl_tag),
        .lookup_waiting    (lookup_waiting),
        .lookup_generation (lookup_generation),
        .lookup_missing    (lookup_missing),
        .end_valid         (end_valid),
        .end_ok            (end_ok),
        .end_select        (end_select),
        .end_done          (end_done),
        .end_missing       (end_missing),
        .read_enable       (slot_read_enable),
        .read_bank         (slot_read_bank),
        .read_tag          (slot_read_tag),
        .read_grant        (slot_read_grant),
        .read_data         (slot_read_data)
    );

    tte_tags u_tags (
        .clk               (core_clk_root),
        .rst_n             (core_rst_n_tags),
        .cfg_timeout       (cfg_timeout),
        .tag_free_count    (tag_free_count),
        .tag_quarantine    (tag_quarantine),
        .tag_alloc_tag     (tag_alloc_tag),
        .tag_alloc_gen     (tag_alloc_gen),
        .tag_alloc_take    (tag_alloc_take),
        .tag_alloc_first   (tag_alloc_first),
        .tag_alloc_last    (tag_alloc_last),
        .tag_alloc_fields  (tag_alloc_fields),
        .tag_sent_valid    (tag_sent_valid),
        .tag_sent_tag      (tag_sent_tag),
        .lookup_tag        (cpl_tag),
        .lookup_waiting    (lookup_waiting),
        .lookup_generation (lookup_generation),
        .lookup_missing    (lookup_missing),
        .end_valid         (end_valid),
        .end_ok            (end_ok),
        .end_select        (end_select),
        .end_done          (end_done),
        .end_missing       (end_missing),
        .release_room      (release_room),
        .release_valid     (release_valid),
        .release_tag       (release_tag),
        .release_fields    (release_fields),
        .release_status    (release_status),
        .release_data      (release_data),
        .slot_done_valid   (slot_done_valid),
        .slot_done_tag     (slot_done_tag),
        .ev_dropped_cpl    (ev_dropped_cpl),
        .ev_timeout        (ev_timeout)
    );

    // request queue and egress
    logic         posted_ready;
    logic [127:0] posted_beat;
    logic         posted_pop;
    logic         np_ready;
    logic [127:0] np_header;
    logic         np_pop;
    logic         egress_request_busy;

    tte_rx_reqq u_rx_reqq (
        .clk                 (core_clk_root),
        .rst_n               (core_rst_n_rx_reqq),
        .pdu_data            (pdu_data),
        .pdu_first           (pdu_first),
        .pdu_last            (pdu_last),
        .req_valid           (req_valid),
        .req_abort           (req_abort),
        .posted_ready        (posted_ready),
        .posted_beat         (posted_beat),
        .posted_pop          (posted_pop),
        .np_ready            (np_ready),
        .np_header           (np_header),
        .np_pop              (np_pop),
        .egress_request_busy (egress_request_busy),
        .rx_reqq_empty       (rx_reqq_empty),
        .ev_lost_pdu         (ev_lost_pdu[1])
    );

    tte_egress u_egress (
        .clk                 (core_clk_root),
        .rst_n               (core_rst_n_egress),
        .cfg_completer_id    (cfg_completer_id),
        .release_valid       (release_valid),
        .release_tag         (release_tag),
        .release_fields      (release_fields),
        .release_status      (release_status),
        .release_data        (release_data),
        .release_room        (release_room),
        .read_enable         (slot_read_enable),
        .read_bank           (slot_read_bank),
        .read_tag            (slot_read_tag),
        .read_grant          (slot_read_grant),
        .read_data           (slot_read_data),
        .slot_done_valid     (slot_done_valid),
        .slot_done_tag       (slot_done_tag),
        .posted_ready        (posted_ready),
        .posted_beat         (posted_beat),
        .posted_pop          (posted_pop),
        .np_ready            (np_ready),
        .np_header           (np_header),
        .np_pop              (np_pop),
        .egress_request_busy (egress_request_busy),
        .credit_free_valid   (credit_free_valid),
        .credit_free_class   (credit_free_class),
        .credit_free_cport   (credit_free_cport),
        .tlp_out_valid       (egress_valid),
        .tlp_out_ready       (tlp_out_ready),
        .tlp_out_sop         (tlp_out_sop),
        .tlp_out_eop         (tlp_out_eop),
        .tlp_out_hdr         (tlp_out_hdr),
        .tlp_out_data        (tlp_out_data),
        .tlp_out_np_ok       (tlp_out_np_ok)
    );


endmodule
