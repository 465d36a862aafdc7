package qm_pkg;

  // Link word states
  localparam logic [1:0] STATE_FREE    = 2'd0;
  localparam logic [1:0] STATE_VALID   = 2'd1;
  localparam logic [1:0] STATE_PENDING = 2'd2;
  localparam logic [1:0] STATE_SKIP    = 2'd3;

  // Message types
  localparam logic [2:0] MSG_INIT    = 3'd1;
  localparam logic [2:0] MSG_TOKEN   = 3'd2;
  localparam logic [2:0] MSG_CONFIRM = 3'd3;
  localparam logic [2:0] MSG_DEPTH   = 3'd4;
  localparam logic [2:0] MSG_CREDIT  = 3'd5;

  // Sizes
  localparam int RX_FIFO_DEPTH = 32;
  localparam int TX_FIFO_DEPTH = 4;
  localparam int CREDIT_GRANT  = 32;
  localparam int POOL_DEPTH    = 16;
  localparam int INIT_INTERVAL = 32;

  // Queue tag of a cell, checked at every dequeue
  function automatic logic [2:0] queue_tag(input logic [9:0] queue);
    queue_tag = queue[7:5] ^ queue[2:0] ^ {1'b0, queue[9:8]};
  endfunction

  // Ledger bank and entry of a queue
  function automatic logic [2:0] ledger_bank(input logic [9:0] queue);
    ledger_bank = queue[5:3];
  endfunction

  function automatic logic [6:0] ledger_entry(input logic [9:0] queue);
    ledger_entry = {queue[9:6], queue[2:0]};
  endfunction

endpackage
