// Catfish-SF shared definitions

package sf_pkg;

  // sizes
  localparam int WAYS            = 8;
  localparam int WAY_BITS        = 4;
  localparam int SLICES          = 4;
  localparam int CORES           = 8;
  localparam int SETS            = 256;
  localparam int SET_BITS        = 8;
  localparam int TAG_BITS        = 32;
  localparam int LINE_BITS       = 42;
  localparam int QUEUE_DEPTH     = 8;
  localparam int COMMAND_CREDITS = 8;
  localparam int TRACKER_CREDITS = 32;
  localparam int TRACKER_ENTRIES = 128;
  localparam int LOG_ENTRIES     = 64;
  localparam int SCAN_CHAINS     = 20;

  // slice internals
  localparam int QUEUE_BITS      = 3;
  localparam int CORE_BITS       = 3;
  localparam int SLOT_BITS       = 5;
  localparam int PLRU_BITS       = WAYS - 1;

  // entry layout in one way word
  localparam int ENTRY_BITS      = 64;
  localparam int DATA_BITS       = 57;
  localparam int CHECK_BITS      = 7;
  localparam int ENTRY_TAG_LSB   = 0;
  localparam int ENTRY_SHARE_LSB = 32;
  localparam int ENTRY_STATE_LSB = 40;
  localparam int FIELD_BITS      = 42;

  // coherence state of an entry
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED  = 2'd1;
  localparam logic [1:0] STATE_UNIQUE  = 2'd2;

  // request opcodes, coreN_req_data[1:0]
  localparam logic [1:0] REQ_READ_SHARED = 2'd0;
  localparam logic [1:0] REQ_READ_UNIQUE = 2'd1;
  localparam logic [1:0] REQ_CLEAN_EVICT = 2'd2;
  localparam logic [1:0] REQ_DIRTY_EVICT = 2'd3;

  // snoop channel types, coreN_snp_data[1:0]
  localparam logic [1:0] SNP_INVALIDATE     = 2'd0;
  localparam logic [1:0] SNP_SHARE          = 2'd1;
  localparam logic [1:0] SNP_SET_INVALIDATE = 2'd2;
  localparam logic [1:0] SNP_COMPLETE       = 2'd3;

  // snoop response types, coreN_rsp_data[0]
  localparam logic RSP_ACK      = 1'b0;
  localparam logic RSP_SET_LINE = 1'b1;

  // home output types, home_out_data[1:0]
  localparam logic [1:0] HOME_RECALL_NOTICE = 2'd0;
  localparam logic [1:0] HOME_CONFIG_DATA   = 2'd1;
  localparam logic [1:0] HOME_LOG_DATA      = 2'd2;

  // home input types, home_in_data[1:0]
  localparam logic [1:0] HOME_CONFIG_WRITE = 2'd0;
  localparam logic [1:0] HOME_CONFIG_READ  = 2'd1;
  localparam logic [1:0] HOME_LOG_READ     = 2'd2;

  // slice command snoop kinds, cmd_snoop
  localparam logic [1:0] CMD_SNOOP_NONE       = 2'd0;
  localparam logic [1:0] CMD_SNOOP_INVALIDATE = 2'd1;
  localparam logic [1:0] CMD_SNOOP_SHARE      = 2'd2;

  // configuration register numbers
  localparam logic [5:0] REG_CONTROL       = 6'd0;
  localparam logic [5:0] REG_INJECT        = 6'd1;
  localparam logic [5:0] REG_CORRECTED     = 6'd2;
  localparam logic [5:0] REG_UNCORRECTABLE = 6'd3;
  localparam logic [5:0] REG_LOG_STATUS    = 6'd4;
  localparam logic [5:0] REG_STATUS        = 6'd5;

endpackage
