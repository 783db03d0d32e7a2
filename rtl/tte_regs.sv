// Configuration and status registers.
// An access arrives from the ring slice by a four-phase handshake: we synchronize cross_req,
// capture the held command in the next cycle, perform it one cycle later, and raise cross_ack
// with the read data, which stays put until the next access. cross_ack falls once cross_req has.
module tte_regs
    import tte_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // handshake with the ring slice
    input  logic         cross_req,
    input  logic         cross_write,
    input  logic [7:0]   cross_addr,
    input  logic [15:0]  cross_wdata,
    output logic         cross_ack,
    output logic [15:0]  cross_rdata,

    // configuration
    output logic [255:0] cfg_addr_base,
    output logic [255:0] cfg_addr_mask,
    output logic [255:0] cfg_rid_base,
    output logic [255:0] cfg_rid_mask,
    output logic [255:0] cfg_credit_grant,
    output logic [15:0]  cfg_timeout,
    output logic [15:0]  cfg_credit_idle,
    output logic [15:0]  cfg_completer_id,
    output logic         cfg_link_reset,
    output logic         cfg_clock_stop,

    // events and status
    input  logic         ev_unsupported,
    input  logic         ev_unmatched,
    input  logic         ev_dropped_cpl,
    input  logic [1:0]   ev_lost_pdu,
    input  logic         ev_timeout,
    input  logic         ev_link_reset,
    input  logic         link_up,
    input  logic         tag_quarantine
);

    // handshake
    logic req_sync;
    logic access;
    logic capture;

    tte_sync u_req_sync (
        .clk      (clk),
        .async_in (cross_req),
        .sync_out (req_sync)
    );

    assign capture = req_sync && !cross_ack && !access;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access    <= 1'b0;
            cross_ack <= 1'b0;
        end else begin
            access <= capture;
            if (access) begin
                cross_ack <= 1'b1;
            end else if (!req_sync) begin
                cross_ack <= 1'b0;
            end
        end
    end

    logic        access_write;
    logic [7:0]  access_addr;
    logic [15:0] access_wdata;

    always_ff @(posedge clk) begin
        if (capture) begin
            access_write <= cross_write;
            access_addr  <= cross_addr;
            access_wdata <= cross_wdata;
        end
    end

    // write decode
    logic       write;
    logic [3:0] group;
    logic [3:0] index;

    assign write = access && access_write;
    assign group = access_addr[7:4];
    assign index = access_addr[3:0];

    logic write_control;
    logic write_timeout;
    logic write_credit_idle;
    logic write_completer_id;
    logic clear_dropped_cpl;
    logic clear_lost_pdu;
    logic clear_timeouts;
    logic clear_unsupported;
    logic clear_unmatched;
    logic clear_link_resets;

    assign write_control      = write && access_addr == REG_CONTROL;
    assign write_timeout      = write && access_addr == REG_TIMEOUT;
    assign write_credit_idle  = write && access_addr == REG_CREDIT_IDLE;
    assign write_completer_id = write && access_addr == REG_COMPLETER_ID;
    assign clear_dropped_cpl  = write && access_addr == REG_DROPPED_CPL;
    assign clear_lost_pdu     = write && access_addr == REG_LOST_PDU;
    assign clear_timeouts     = write && access_addr == REG_TIMEOUTS;
    assign clear_unsupported  = write && access_addr == REG_UNSUPPORTED;
    assign clear_unmatched    = write && access_addr == REG_UNMATCHED;
    assign clear_link_resets  = write && access_addr == REG_LINK_RESETS;

    // control and settings
    // TIMEOUT and CREDIT_IDLE drive 1 when written with 0, and a flag keeps the 0 for reads.
    logic timeout_zero;
    logic credit_idle_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_link_reset   <= 1'b0;
            cfg_clock_stop   <= 1'b0;
            cfg_timeout      <= 16'd200;
            timeout_zero     <= 1'b0;
            cfg_credit_idle  <= 16'd64;
            credit_idle_zero <= 1'b0;
            cfg_completer_id <= '0;
        end else begin
            cfg_link_reset <= write_control && access_wdata[0];
            if (write_control) begin
                cfg_clock_stop <= access_wdata[1];
            end
            if (write_timeout) begin
                cfg_timeout  <= (access_wdata == 16'd0) ? 16'd1 : access_wdata;
                timeout_zero <= access_wdata == 16'd0;
            end
            if (write_credit_idle) begin
                cfg_credit_idle  <= (access_wdata == 16'd0) ? 16'd1 : access_wdata;
                credit_idle_zero <= access_wdata == 16'd0;
            end
            if (write_completer_id) begin
                cfg_completer_id <= access_wdata;
            end
        end
    end

    // windows and grants
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int n = 0; n < 16; n++) begin
                cfg_addr_base[16*n +: 16]    <= 16'(n << 12);
                cfg_addr_mask[16*n +: 16]    <= 16'hF000;
                cfg_rid_base[16*n +: 16]     <= 16'(n);
                cfg_rid_mask[16*n +: 16]     <= 16'h000F;
                cfg_credit_grant[16*n +: 16] <= (n < 4) ? 16'h0201 : 16'h0000;
            end
        end else begin
            // We write constant slices under a decode of the index. Yosys writes a variable part-select
            // on the left out as a select that starts below bit 0, which Verilator simulates as zero.
            for (int n = 0; n < 16; n++) begin
                if (write && index == 4'(n)) begin
                    case (group)
                        REG_ADDR_BASE[7:4]:    cfg_addr_base[16*n +: 16]    <= access_wdata;
                        REG_ADDR_MASK[7:4]:    cfg_addr_mask[16*n +: 16]    <= access_wdata;
                        REG_RID_BASE[7:4]:     cfg_rid_base[16*n +: 16]     <= access_wdata;
                        REG_RID_MASK[7:4]:     cfg_rid_mask[16*n +: 16]     <= access_wdata;
                        REG_CREDIT_GRANT[7:4]: cfg_credit_grant[16*n +: 16] <= access_wdata;
                        default: ;
                    endcase
                end
            end
        end
    end

    // counters
    // An event in the cycle of a clearing write is counted after the clear.
    logic [15:0] dropped_cpl;
    logic [15:0] lost_pdu;
    logic [15:0] timeouts;
    logic [15:0] unsupported;
    logic [15:0] unmatched;
    logic [15:0] link_resets;

    function automatic logic [15:0] count(input logic [15:0] value, input logic clear, input logic [1:0] events);
        logic [16:0] sum;
        sum = {1'b0, clear ? 16'd0 : value} + {15'd0, events};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropped_cpl <= '0;
            lost_pdu    <= '0;
            timeouts    <= '0;
            unsupported <= '0;
            unmatched   <= '0;
            link_resets <= '0;
        end else begin
            dropped_cpl <= count(dropped_cpl, clear_dropped_cpl, {1'b0, ev_dropped_cpl});
            lost_pdu    <= count(lost_pdu, clear_lost_pdu, {1'b0, ev_lost_pdu[0]} + {1'b0, ev_lost_pdu[1]});
            timeouts    <= count(timeouts, clear_timeouts, {1'b0, ev_timeout});
            unsupported <= count(unsupported, clear_unsupported, {1'b0, ev_unsupported});
            unmatched   <= count(unmatched, clear_unmatched, {1'b0, ev_unmatched});
            link_resets <= count(link_resets, clear_link_resets, {1'b0, ev_link_reset});
        end
    end

    // read
    logic [15:0] read_value;

    always_comb begin
        read_value = '0;
        case (group)
            REG_ADDR_BASE[7:4]:    read_value = cfg_addr_base[16*index +: 16];
            REG_ADDR_MASK[7:4]:    read_value = cfg_addr_mask[16*index +: 16];
            REG_RID_BASE[7:4]:     read_value = cfg_rid_base[16*index +: 16];
            REG_RID_MASK[7:4]:     read_value = cfg_rid_mask[16*index +: 16];
            REG_CREDIT_GRANT[7:4]: read_value = cfg_credit_grant[16*index +: 16];
            4'h0: begin
                case (index)
                    REG_ID[3:0]:           read_value = BLOCK_ID;
                    REG_CONTROL[3:0]:      read_value = {14'd0, cfg_clock_stop, 1'b0};
                    REG_STATUS[3:0]:       read_value = {14'd0, tag_quarantine, link_up};
                    REG_TIMEOUT[3:0]:      read_value = timeout_zero ? 16'd0 : cfg_timeout;
                    REG_CREDIT_IDLE[3:0]:  read_value = credit_idle_zero ? 16'd0 : cfg_credit_idle;
                    REG_COMPLETER_ID[3:0]: read_value = cfg_completer_id;
                    REG_DROPPED_CPL[3:0]:  read_value = dropped_cpl;
                    REG_LOST_PDU[3:0]:     read_value = lost_pdu;
                    REG_TIMEOUTS[3:0]:     read_value = timeouts;
                    REG_UNSUPPORTED[3:0]:  read_value = unsupported;
                    REG_UNMATCHED[3:0]:    read_value = unmatched;
                    REG_LINK_RESETS[3:0]:  read_value = link_resets;
                    default:               read_value = '0;
                endcase
            end
            default: read_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (access) begin
            cross_rdata <= read_value;
        end
    end

endmodule
