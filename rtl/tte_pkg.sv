// Shared widths, codes and field positions
package tte_pkg;

    // sizes
    localparam int CPORTS              = 16;
    localparam int TAGS                = 256;
    localparam int STAGE_BEATS         = 128;
    localparam int STAGE_CPL_BEATS     = 32;
    localparam int POSTED_TRACK_DEPTH  = 16;
    localparam int SEQ_WIDTH           = 16;
    localparam int SEQ_WINDOW          = 32767;
    localparam int ALIGN_INTERVAL      = 1024;
    localparam int REQQ_BEATS          = 24;
    localparam int REQQ_NP_HEADERS     = 8;
    localparam int LANE_FIFO_WORDS     = 8;
    localparam int CREDIT_WIDTH        = 6;

    // lane codes
    localparam logic [31:0] ALIGN_WORD = 32'hBC5A_C35A;

    // T-PDU types
    localparam logic [2:0] PDU_POSTED      = 3'd1;
    localparam logic [2:0] PDU_NONPOSTED   = 3'd2;
    localparam logic [2:0] PDU_COMPLETION  = 3'd3;
    localparam logic [2:0] PDU_CREDIT      = 3'd4;
    localparam logic [2:0] PDU_LINK_RESET  = 3'd5;
    localparam logic [2:0] PDU_CREDIT_INIT = 3'd6;

    // pick classes
    localparam logic [1:0] CLASS_POSTED     = 2'd0;
    localparam logic [1:0] CLASS_NONPOSTED  = 2'd1;
    localparam logic [1:0] CLASS_COMPLETION = 2'd2;

    // header beat, common fields
    localparam int HDR_TYPE_LSB          = 0;
    localparam int HDR_CPORT_LSB         = 3;
    localparam int HDR_BEATS_LSB         = 7;
    localparam int HDR_CREDIT_VALID      = 10;
    localparam int HDR_CREDIT_CLASS      = 11;
    localparam int HDR_CREDIT_CPORT_LSB  = 12;
    localparam int HDR_CREDIT_TOTAL_LSB  = 16;
    localparam int HDR_FIELDS_LSB        = 22;
    localparam int HDR_FIELDS_WIDTH      = 106;

    // link-reset fields: answer, then the session number
    localparam int LR_ANSWER             = 22;
    localparam int LR_SESSION_LSB        = 23;
    localparam int SESSION_BITS          = 16;

    // posted and non-posted fields
    localparam int REQ_ADDRESS_LSB       = 22;
    localparam int REQ_LENGTH_LSB        = 84;
    localparam int REQ_FIRST_BE_LSB      = 89;
    localparam int REQ_LAST_BE_LSB       = 93;
    localparam int REQ_REQUESTER_LSB     = 97;
    localparam int REQ_TC_LSB            = 113;
    localparam int REQ_ATTR_LSB          = 116;
    localparam int REQ_TAG_LSB           = 119;
    localparam int REQ_GENERATION        = 127;

    // completion fields
    localparam int CPL_COMPLETER_LSB     = 22;
    localparam int CPL_STATUS_LSB        = 38;
    localparam int CPL_BCM               = 41;
    localparam int CPL_BYTE_COUNT_LSB    = 42;
    localparam int CPL_REQUESTER_LSB     = 54;
    localparam int CPL_TAG_LSB           = 70;
    localparam int CPL_LOWER_ADDR_LSB    = 80;
    localparam int CPL_LENGTH_LSB        = 87;
    localparam int CPL_TC_LSB            = 92;
    localparam int CPL_ATTR_LSB          = 95;

    // PCIe TLP format and type
    localparam logic [2:0] FMT_3DW_NO_DATA = 3'b000;
    localparam logic [2:0] FMT_4DW_NO_DATA = 3'b001;
    localparam logic [2:0] FMT_3DW_DATA    = 3'b010;
    localparam logic [2:0] FMT_4DW_DATA    = 3'b011;
    localparam logic [4:0] TYPE_MEMORY     = 5'b00000;
    localparam logic [4:0] TYPE_COMPLETION = 5'b01010;

    // completion status
    localparam logic [2:0] STATUS_SC = 3'b000;
    localparam logic [2:0] STATUS_UR = 3'b001;
    localparam logic [2:0] STATUS_CA = 3'b100;

    // registers
    localparam logic [7:0] REG_ID           = 8'h00;
    localparam logic [7:0] REG_CONTROL      = 8'h01;
    localparam logic [7:0] REG_STATUS       = 8'h02;
    localparam logic [7:0] REG_TIMEOUT      = 8'h03;
    localparam logic [7:0] REG_CREDIT_IDLE  = 8'h04;
    localparam logic [7:0] REG_COMPLETER_ID = 8'h05;
    localparam logic [7:0] REG_DROPPED_CPL  = 8'h08;
    localparam logic [7:0] REG_LOST_PDU     = 8'h09;
    localparam logic [7:0] REG_TIMEOUTS     = 8'h0A;
    localparam logic [7:0] REG_UNSUPPORTED  = 8'h0B;
    localparam logic [7:0] REG_UNMATCHED    = 8'h0C;
    localparam logic [7:0] REG_LINK_RESETS  = 8'h0D;
    localparam logic [7:0] REG_ADDR_BASE    = 8'h20;
    localparam logic [7:0] REG_ADDR_MASK    = 8'h30;
    localparam logic [7:0] REG_RID_BASE     = 8'h40;
    localparam logic [7:0] REG_RID_MASK     = 8'h50;
    localparam logic [7:0] REG_CREDIT_GRANT = 8'h60;
    localparam logic [15:0] BLOCK_ID        = 16'h7E01;

    // ring command word
    localparam logic [1:0] RING_OP_READ      = 2'd1;
    localparam logic [1:0] RING_OP_WRITE     = 2'd2;
    localparam logic [1:0] RING_STATUS_REQ   = 2'd0;
    localparam logic [1:0] RING_STATUS_OK    = 2'd1;
    localparam logic [1:0] RING_STATUS_ERROR = 2'd2;

endpackage
