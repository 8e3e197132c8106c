package tmu_model_pkg;

  typedef logic [511:0] row_t;

  localparam int TILES = 10;                   // 0..7 register tiles, 8..9 accumulators
  localparam int ROWS = 16;
  localparam int COUNT_LIMIT = 16'hFFFF;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_ZERO = 2'd2;
  localparam logic [1:0] OP_DOT = 2'd3;

  // REGISTER MAP
  localparam logic [7:0] ADDR_MODE = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERR_OP = 8'h08;
  localparam logic [7:0] ADDR_ERR_TAG = 8'h0C;
  localparam logic [7:0] ADDR_ERR_REPEAT = 8'h10;
  localparam logic [7:0] ADDR_INFO = 8'h14;
  localparam logic [31:0] INFO_VALUE = {20'd0, 4'd2, 4'd8, 4'd4};

  function automatic bit op_legal(logic [1:0] code, logic [3:0] tile);
    if (tile >= 4'd10)
      return 1'b0;
    if (code == OP_DOT && tile < 4'd8)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] product(logic [7:0] a, logic [7:0] b, bit sign_a, bit sign_b);
    logic signed [9:0] wide_a;
    logic signed [9:0] wide_b;
    logic signed [19:0] wide_product;
    wide_a = sign_a ? {{2{a[7]}}, a} : {2'b00, a};
    wide_b = sign_b ? {{2{b[7]}}, b} : {2'b00, b};
    wide_product = wide_a * wide_b;
    return {{12{wide_product[19]}}, wide_product};
  endfunction

  class tmu_model;

    // ARCHITECTURAL STATE
    row_t rows [TILES][ROWS];
    bit known [TILES][ROWS];                   // cleared by a core reset, contents undefined
    int unsigned err_op;
    int unsigned err_tag;
    int unsigned err_repeat;
    bit mode_enable;

    // CURRENT LOAD
    bit load_active;
    logic [3:0] load_tile;
    int load_count;
    bit [ROWS-1:0] load_written;
    bit load_error;

    function new();
      reset_core();
      reset_cfg();
    endfunction

    function void reset_core();
      foreach (known[tile, row]) begin
        known[tile][row] = 1'b0;
        rows[tile][row] = '0;
      end
      err_op = 0;
      err_tag = 0;
      err_repeat = 0;
      load_active = 1'b0;
      load_count = 0;
      load_written = '0;
      load_error = 1'b0;
    endfunction

    function void reset_cfg();
      mode_enable = 1'b1;
    endfunction

    local function int unsigned saturate_increment(int unsigned count);
      return (count < COUNT_LIMIT) ? count + 1 : count;
    endfunction

    // ISSUE
    // Returns 0 for an illegal operation, which changes nothing but ERR_OP.
    function bit issue(logic [1:0] code, logic [3:0] tile, logic [2:0] src_a, logic [2:0] src_b,
                       bit sign_a, bit sign_b);
      if (!op_legal(code, tile)) begin
        err_op = saturate_increment(err_op);
        return 1'b0;
      end
      case (code)
        OP_LOAD: begin
          load_active = 1'b1;
          load_tile = tile;
          load_count = 0;
          load_written = '0;
          load_error = 1'b0;
        end
        OP_ZERO: zero(tile);
        OP_DOT: dot(tile, src_a, src_b, sign_a, sign_b);
        default: ;
      endcase
      return 1'b1;
    endfunction

    // LOAD TRANSFER
    // Returns 1 on the sixteenth transfer, which ends the LOAD; load_error then gives cmp_error.
    function bit load_transfer(logic [3:0] tag_tile, logic [3:0] tag_row, row_t data);
      if (!load_active)
        return 1'b0;
      if (tag_tile != load_tile) begin
        err_tag = saturate_increment(err_tag);
        load_error = 1'b1;
      end else begin
        if (load_written[tag_row]) begin
          err_repeat = saturate_increment(err_repeat);
          load_error = 1'b1;
        end
        load_written[tag_row] = 1'b1;
        rows[load_tile][tag_row] = data;
        known[load_tile][tag_row] = 1'b1;
      end
      load_count++;
      if (load_count == ROWS) begin
        load_active = 1'b0;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // STORE
    function row_t store_row(logic [3:0] tile, logic [3:0] row);
      return rows[tile][row];
    endfunction

    function bit store_known(logic [3:0] tile, logic [3:0] row);
      return known[tile][row];
    endfunction

    // ZERO
    function void zero(logic [3:0] tile);
      for (int row = 0; row < ROWS; row++) begin
        rows[tile][row] = '0;
        known[tile][row] = 1'b1;
      end
    endfunction

    // DOT
    // C[m][n] += sum over k of A[m][k] * B[k/4][4n + k%4], modulo 2^32.
    function void dot(logic [3:0] acc, logic [2:0] src_a, logic [2:0] src_b, bit sign_a, bit sign_b);
      int m;
      int n;
      int k;
      logic [31:0] sum;
      bit b_known;

      // one pass over every product, k innermost
      sum = '0;
      for (int index = 0; index < ROWS * 16 * 64; index++) begin
        m = index / 1024;
        n = (index / 64) % 16;
        k = index % 64;
        if (k == 0)
          sum = rows[acc][m][32*n +: 32];
        sum += product(rows[src_a][m][8*k +: 8], rows[src_b][k/4][8*(4*n + k%4) +: 8], sign_a, sign_b);
        if (k == 63)
          rows[acc][m][32*n +: 32] = sum;
      end

      b_known = 1'b1;
      for (int row = 0; row < ROWS; row++)
        b_known &= known[src_b][row];
      for (int row = 0; row < ROWS; row++)
        known[acc][row] = known[acc][row] & known[src_a][row] & b_known;
    endfunction

    // REGISTERS
    // A write to a count clears it and ignores the data. The clear comes before any event of its
    // own cycle, so that event is counted.
    function void register_write(logic [7:0] addr, logic [31:0] data);
      case (addr)
        ADDR_MODE: mode_enable = data[0];
        ADDR_ERR_OP: err_op = 0;
        ADDR_ERR_TAG: err_tag = 0;
        ADDR_ERR_REPEAT: err_repeat = 0;
        default: ;
      endcase
    endfunction

    // Fixed part of a read; STATUS and the counts come from the core and are checked by the bench.
    function logic [31:0] register_read(logic [7:0] addr);
      case (addr)
        ADDR_MODE: return {31'd0, mode_enable};
        ADDR_STATUS: return '0;
        ADDR_ERR_OP: return err_op;
        ADDR_ERR_TAG: return err_tag;
        ADDR_ERR_REPEAT: return err_repeat;
        ADDR_INFO: return INFO_VALUE;
        default: return '0;
      endcase
    endfunction

  endclass

endpackage
