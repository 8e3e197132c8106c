// Shared operation codes, access kinds and pipeline item types of the tile matrix unit.
package tmu_pkg;

  // OPERATION CODES
  localparam logic [1:0] OP_LOAD  = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_ZERO  = 2'd2;
  localparam logic [1:0] OP_DOT   = 2'd3;

  // ACCESS KINDS
  typedef enum logic [2:0] {
    KIND_FETCH      = 3'd0,  // A-row read of all eight tile banks
    KIND_MULTIPLY   = 3'd1,  // B read of one K block
    KIND_STORE_TILE = 3'd2,
    KIND_STORE_ACC  = 3'd3,
    KIND_WRITE_TILE = 3'd4,  // load row or zero row
    KIND_LOAD_ACC   = 3'd5,
    KIND_ZERO_ACC   = 3'd6
  } access_kind_t;

  // One bank access and what follows it down the pipeline
  typedef struct packed {
    logic              valid;
    access_kind_t      kind;
    logic              enable;       // cleared for a dropped load row
    logic              zero;         // write a zero row
    logic [3:0][6:0]   address;      // tile bank address per bank pair; pair 0 also addresses the accumulator banks
    logic [1:0]        rotate;
    logic [3:0]        row;
    logic [1:0]        pass;
    logic [1:0]        block;
    logic              accumulator;
    logic              sign_a;
    logic              sign_b;
    logic [3:0]        tile;
    logic [1:0]        slot;
    logic              finish;       // the access completes its operation
    logic              error;
    logic              last;         // last multiply item of a DOT
    logic              writeback;    // multiply item with kb = 3
  } access_t;

  // A read item in the bank output and bank data register stages
  typedef struct packed {
    logic              valid;
    access_kind_t      kind;
    logic [1:0]        rotate;
    logic [3:0]        row;
    logic [1:0]        pass;
    logic [1:0]        block;
    logic              accumulator;
    logic              sign_a;
    logic              sign_b;
    logic [3:0]        tile;
    logic [1:0]        slot;
    logic              last;
    logic              writeback;
  } read_item_t;

  // A multiply item in the grid stages
  typedef struct packed {
    logic       valid;
    logic [1:0] block;
    logic [3:0] row;
    logic [1:0] pass;
    logic       accumulator;
    logic [1:0] slot;
    logic       last;
    logic       writeback;
  } dot_item_t;

endpackage
