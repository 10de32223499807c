package nolina_tb_pkg;

  localparam int OP_INSTR = 0;
  localparam int OP_WRITER = 1;
  localparam int OP_WAIT = 2;
  localparam int OP_DRAIN = 3;

  // one step of the decode program, taken in order
  class nolina_op;
    int kind;

    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [1:0] sew;
    bit lmul2;
    int vl;
    bit a_en;
    bit b_en;
    bit masked;
    bit result;
    logic [2:0] expect_rf_mask;
    logic [2:0] expect_rf;
    int hold_writers;
    bit expect_capture;
    bit eager;

    int bus;
    logic [4:0] tag;
    int rate;
    int full_pct;
    int beat_bytes;
    int delay;

    int cycles;
    int wait_until;
    int head_cycle;
    int lane_delay[4];

    function new(int kind);
      this.kind = kind;
      expect_rf_mask = '0;
      expect_rf = '0;
      hold_writers = 0;
      expect_capture = 0;
      eager = 0;
      wait_until = -1;
      head_cycle = -1;
      foreach (lane_delay[l])
        lane_delay[l] = -1;
      rate = 100;
      full_pct = 100;
      beat_bytes = 16;
      delay = 0;
    endfunction
  endclass

endpackage
