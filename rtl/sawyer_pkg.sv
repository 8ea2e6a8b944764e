package sawyer_pkg;

  // load bus kinds
  localparam logic [2:0] KIND_FRAME = 3'd0;
  localparam logic [2:0] KIND_MATCH = 3'd1;
  localparam logic [2:0] KIND_COUNT = 3'd2;
  localparam logic [2:0] KIND_HYP0  = 3'd3;
  localparam logic [2:0] KIND_HYP1  = 3'd4;

  // pose record status
  localparam logic [1:0] STATUS_FOUND    = 2'd0;
  localparam logic [1:0] STATUS_NOT_MET  = 2'd1;
  localparam logic [1:0] STATUS_NO_HYP   = 2'd2;
  localparam logic [1:0] STATUS_TOO_FEW  = 2'd3;

  // frame phases, as read in STATUS
  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_LOAD    = 3'd1;
  localparam logic [2:0] PHASE_SEARCH  = 3'd2;
  localparam logic [2:0] PHASE_COLLECT = 3'd3;
  localparam logic [2:0] PHASE_REFIT   = 3'd4;
  localparam logic [2:0] PHASE_RESCORE = 3'd5;
  localparam logic [2:0] PHASE_OUTPUT  = 3'd6;

  // register addresses
  localparam logic [7:0] ADDR_THRESHOLD     = 8'h00;
  localparam logic [7:0] ADDR_CONFIDENCE    = 8'h04;
  localparam logic [7:0] ADDR_SEED          = 8'h08;
  localparam logic [7:0] ADDR_BATCH_LIMIT   = 8'h0C;
  localparam logic [7:0] ADDR_REFIT_ITERS   = 8'h10;
  localparam logic [7:0] ADDR_PAIR_DISTANCE = 8'h14;
  localparam logic [7:0] ADDR_COMMAND       = 8'h18;
  localparam logic [7:0] ADDR_STATUS        = 8'h20;
  localparam logic [7:0] ADDR_SEARCH_CYCLES = 8'h24;
  localparam logic [7:0] ADDR_HYPS_SCORED   = 8'h28;
  localparam logic [7:0] ADDR_PAIRS_REJECTED = 8'h2C;
  localparam logic [7:0] ADDR_PARITY_ERRORS = 8'h30;
  localparam logic [7:0] ADDR_FRAMES        = 8'h34;

  // register reset values
  localparam logic [31:0] RESET_THRESHOLD     = 32'h0000_00C8;
  localparam logic [31:0] RESET_CONFIDENCE    = 32'h0000_49AF;
  localparam logic [31:0] RESET_SEED          = 32'h0000_0000;
  localparam logic [31:0] RESET_BATCH_LIMIT   = 32'h0000_0040;
  localparam logic [31:0] RESET_REFIT_ITERS   = 32'h0000_0003;
  localparam logic [31:0] RESET_PAIR_DISTANCE = 32'h0000_0004;

  localparam logic [31:0] SEED_ZERO_STATE = 32'h9E37_79B9;

  // batch gap after the last read of a batch
  localparam int BATCH_GAP = 4;

endpackage
