`timescale 1ns/1ps

module nolina_tb;
  import nolina_model_pkg::*;
  import nolina_tb_pkg::*;

  real period_ns;
  int seed;
  string test;
  int max_cycles;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [40:0] scan_in;
  wire [40:0] scan_out;

  logic dsp_valid;
  wire dsp_ready;
  logic [31:0] dsp_uop;
  logic [4:0] dsp_vd;
  logic [1:0] dsp_sew;
  logic dsp_lmul2;
  logic [9:0] dsp_vl;
  logic [4:0] dsp_vs1;
  logic dsp_vs1_en;
  logic dsp_vs1_pend;
  logic [4:0] dsp_vs2;
  logic dsp_vs2_en;
  logic dsp_vs2_pend;
  logic dsp_vm;
  logic dsp_v0_pend;
  wire [31:0] dsp_rfbusy;

  logic [1:0][3:0] bus_valid;
  logic [1:0][3:0][4:0] bus_tag;
  logic [1:0][3:0][1:0] bus_sew;
  logic [1:0][3:0][6:0] bus_pos;
  logic [1:0][3:0][3:0] bus_cnt;
  logic [1:0][3:0] bus_last;
  logic [1:0][3:0][127:0] bus_data;

  logic msk_valid;
  logic [4:0] msk_tag;
  logic [2:0] msk_pos;
  logic msk_last;
  logic [63:0] msk_data;

  wire [127:0] opd0_a;
  wire [127:0] opd0_b;
  wire [127:0] opd1_a;
  wire [127:0] opd1_b;
  wire [127:0] opd2_a;
  wire [127:0] opd2_b;
  wire [127:0] opd3_a;
  wire [127:0] opd3_b;

  wire iss_valid;
  wire [31:0] iss_uop;
  wire [4:0] iss_vd;
  wire [1:0] iss_sew;
  wire [2:0] iss_group;
  wire iss_first;
  wire iss_last;
  wire [2:0] iss_rf;
  wire iss_mask_en;
  wire [63:0] iss_mask;

  wire [2:0] rfr_valid;
  wire [4:0] rfr_reg0;
  wire [4:0] rfr_reg1;
  wire [4:0] rfr_reg2;
  wire [1:0] rfr_group;

  logic reg_req;
  wire reg_ack;
  wire reg_err;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;

  nolina_vrs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dsp_valid    (dsp_valid),
    .dsp_ready    (dsp_ready),
    .dsp_uop      (dsp_uop),
    .dsp_vd       (dsp_vd),
    .dsp_sew      (dsp_sew),
    .dsp_lmul2    (dsp_lmul2),
    .dsp_vl       (dsp_vl),
    .dsp_vs1      (dsp_vs1),
    .dsp_vs1_en   (dsp_vs1_en),
    .dsp_vs1_pend (dsp_vs1_pend),
    .dsp_vs2      (dsp_vs2),
    .dsp_vs2_en   (dsp_vs2_en),
    .dsp_vs2_pend (dsp_vs2_pend),
    .dsp_vm       (dsp_vm),
    .dsp_v0_pend  (dsp_v0_pend),
    .dsp_rfbusy   (dsp_rfbusy),
    .wba0_valid   (bus_valid[0][0]),
    .wba0_tag     (bus_tag[0][0]),
    .wba0_sew     (bus_sew[0][0]),
    .wba0_pos     (bus_pos[0][0]),
    .wba0_cnt     (bus_cnt[0][0]),
    .wba0_last    (bus_last[0][0]),
    .wba0_data    (bus_data[0][0]),
    .wba1_valid   (bus_valid[0][1]),
    .wba1_tag     (bus_tag[0][1]),
    .wba1_sew     (bus_sew[0][1]),
    .wba1_pos     (bus_pos[0][1]),
    .wba1_cnt     (bus_cnt[0][1]),
    .wba1_last    (bus_last[0][1]),
    .wba1_data    (bus_data[0][1]),
    .wba2_valid   (bus_valid[0][2]),
    .wba2_tag     (bus_tag[0][2]),
    .wba2_sew     (bus_sew[0][2]),
    .wba2_pos     (bus_pos[0][2]),
    .wba2_cnt     (bus_cnt[0][2]),
    .wba2_last    (bus_last[0][2]),
    .wba2_data    (bus_data[0][2]),
    .wba3_valid   (bus_valid[0][3]),
    .wba3_tag     (bus_tag[0][3]),
    .wba3_sew     (bus_sew[0][3]),
    .wba3_pos     (bus_pos[0][3]),
    .wba3_cnt     (bus_cnt[0][3]),
    .wba3_last    (bus_last[0][3]),
    .wba3_data    (bus_data[0][3]),
    .wbl0_valid   (bus_valid[1][0]),
    .wbl0_tag     (bus_tag[1][0]),
    .wbl0_sew     (bus_sew[1][0]),
    .wbl0_pos     (bus_pos[1][0]),
    .wbl0_cnt     (bus_cnt[1][0]),
    .wbl0_last    (bus_last[1][0]),
    .wbl0_data    (bus_data[1][0]),
    .wbl1_valid   (bus_valid[1][1]),
    .wbl1_tag     (bus_tag[1][1]),
    .wbl1_sew     (bus_sew[1][1]),
    .wbl1_pos     (bus_pos[1][1]),
    .wbl1_cnt     (bus_cnt[1][1]),
    .wbl1_last    (bus_last[1][1]),
    .wbl1_data    (bus_data[1][1]),
    .wbl2_valid   (bus_valid[1][2]),
    .wbl2_tag     (bus_tag[1][2]),
    .wbl2_sew     (bus_sew[1][2]),
    .wbl2_pos     (bus_pos[1][2]),
    .wbl2_cnt     (bus_cnt[1][2]),
    .wbl2_last    (bus_last[1][2]),
    .wbl2_data    (bus_data[1][2]),
    .wbl3_valid   (bus_valid[1][3]),
    .wbl3_tag     (bus_tag[1][3]),
    .wbl3_sew     (bus_sew[1][3]),
    .wbl3_pos     (bus_pos[1][3]),
    .wbl3_cnt     (bus_cnt[1][3]),
    .wbl3_last    (bus_last[1][3]),
    .wbl3_data    (bus_data[1][3]),
    .msk_valid    (msk_valid),
    .msk_tag      (msk_tag),
    .msk_pos      (msk_pos),
    .msk_last     (msk_last),
    .msk_data     (msk_data),
    .opd0_a       (opd0_a),
    .opd0_b       (opd0_b),
    .opd1_a       (opd1_a),
    .opd1_b       (opd1_b),
    .opd2_a       (opd2_a),
    .opd2_b       (opd2_b),
    .opd3_a       (opd3_a),
    .opd3_b       (opd3_b),
    .iss_valid    (iss_valid),
    .iss_uop      (iss_uop),
    .iss_vd       (iss_vd),
    .iss_sew      (iss_sew),
    .iss_group    (iss_group),
    .iss_first    (iss_first),
    .iss_last     (iss_last),
    .iss_rf       (iss_rf),
    .iss_mask_en  (iss_mask_en),
    .iss_mask     (iss_mask),
    .rfr_valid    (rfr_valid),
    .rfr_reg0     (rfr_reg0),
    .rfr_reg1     (rfr_reg1),
    .rfr_reg2     (rfr_reg2),
    .rfr_group    (rfr_group),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  // bench state seen by the rule checker
  logic [31:0] seen_busy;
  logic seen_ready;
  logic start_valid;
  logic [1:0] start_bus;
  logic [4:0] start_tag;
  logic start_lmul2;
  int rule_failures;

  nolina_tb_rules rules (
    .clk          (clk),
    .rst_n        (rst_n),
    .busy         (seen_busy),
    .ready        (seen_ready),
    .dsp_valid    (dsp_valid),
    .dsp_uop      (dsp_uop),
    .dsp_vd       (dsp_vd),
    .dsp_sew      (dsp_sew),
    .dsp_lmul2    (dsp_lmul2),
    .dsp_vs1      (dsp_vs1),
    .dsp_vs1_en   (dsp_vs1_en),
    .dsp_vs1_pend (dsp_vs1_pend),
    .dsp_vs2      (dsp_vs2),
    .dsp_vs2_en   (dsp_vs2_en),
    .dsp_vs2_pend (dsp_vs2_pend),
    .dsp_vm       (dsp_vm),
    .dsp_v0_pend  (dsp_v0_pend),
    .start_valid  (start_valid),
    .start_bus    (start_bus),
    .start_tag    (start_tag),
    .start_lmul2  (start_lmul2),
    .bus_valid    (bus_valid),
    .bus_tag      (bus_tag),
    .bus_sew      (bus_sew),
    .bus_pos      (bus_pos),
    .bus_cnt      (bus_cnt),
    .bus_last     (bus_last),
    .msk_valid    (msk_valid),
    .msk_tag      (msk_tag),
    .msk_pos      (msk_pos),
    .msk_last     (msk_last),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .failures     (rule_failures)
  );

  // clocks and fixed inputs

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // reg_clk starts at an unrelated phase
  initial begin
    reg_clk = 1'b0;
    #3.7;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // bench state

  nolina_scoreboard sb;
  int cycle;
  vreg_t rf[32];
  vreg_t arch[32];
  nolina_writer producer_of[32];
  nolina_writer writers[$];
  nolina_op steps[$];
  nolina_instr offered;
  nolina_op offered_op;
  nolina_instr accepted_now;
  int writer_count;
  int seq;
  int accept_log[$];

  bit in_reset;
  int rst_fall;
  int quiet_until;
  int ready_due;
  bit bist_hold;
  int last_progress;
  bit gen_on;
  bit finishing;

  int beat_cycle[$];
  int beat_lane[$];
  int beat_bits[$];
  nolina_writer beat_writer[$];

  // traffic knobs
  int k_offer_pct;
  int k_writer_pct;
  int k_result_pct;
  int k_lmul2_pct;
  int k_mask_pct;
  int k_mask_pend_pct;
  int k_src_en_pct;
  int k_chain_pct;
  int k_vl_full_pct;
  int k_rate_min;
  int k_rate_max;
  int k_full_pct;
  int k_fu_min;
  int k_fu_max;
  int k_delay_max;
  int k_skew_max;
  int k_load_pct;
  int k_mask_writer_pct;
  int k_noise_pct;
  int k_junk_pct;
  int k_lead;
  int k_lead_skew;
  bit k_pick_oldest;

  function automatic void default_knobs();
    k_offer_pct = 80;
    k_writer_pct = 35;
    k_result_pct = 60;
    k_lmul2_pct = 45;
    k_mask_pct = 30;
    k_mask_pend_pct = 50;
    k_src_en_pct = 85;
    k_chain_pct = 70;
    k_vl_full_pct = 50;
    k_rate_min = 30;
    k_rate_max = 100;
    k_full_pct = 50;
    k_fu_min = 1;
    k_fu_max = 4;
    k_delay_max = 8;
    k_skew_max = 4;
    k_load_pct = 50;
    k_mask_writer_pct = 15;
    k_noise_pct = 6;
    k_junk_pct = 50;
    k_lead = 6;
    k_lead_skew = 0;
    k_pick_oldest = 1'b0;
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic int pick(int low, int high);
    return $urandom_range(high, low);
  endfunction

  // ending

  task automatic report_state();
    $display("state at cycle %0d: %0d instructions in flight, %0d writers, %0d program steps", cycle,
             sb.inflight.size(), writers.size(), steps.size());
    foreach (sb.inflight[i])
      if (i < 20)
        $display("  %s accepted in cycle %0d, %0d of %0d groups issued", sb.inflight[i].name(),
                 sb.inflight[i].accept_cycle, sb.inflight[i].issued, sb.inflight[i].groups);
    foreach (writers[i])
      if (i < 20)
        $display("  writer %0d bus %0d tag %0d lmul %0d: sent %0d %0d %0d %0d of %0d", writers[i].id, writers[i].bus,
                 writers[i].tag, writers[i].lmul2 ? 2 : 1, writers[i].sent[0], writers[i].sent[1], writers[i].sent[2],
                 writers[i].sent[3], writers[i].total);
  endtask

  task automatic finish_fail(string why);
    report_state();
    $display("BENCH FAIL: %s", why);
    $error("nolina_tb %s: %s", test, why);
    $finish;
  endtask

  function automatic void fail(string message);
    sb.fail(message);
  endfunction

  // register-file and architectural state

  function automatic vpair_t arch_pair(logic [4:0] base, bit lmul2);
    vpair_t value;
    value = '0;
    value[2047:0] = arch[base];
    if (lmul2)
      value[4095:2048] = arch[base + 5'd1];
    return value;
  endfunction

  function automatic vpair_t random_pair();
    vpair_t value;
    for (int i = 0; i < 128; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit in_flight(int r);
    return producer_of[r] != null && !producer_of[r].aborted && !producer_of[r].complete_by(cycle - 1);
  endfunction

  function automatic bit group_in_flight(logic [31:0] regs);
    for (int r = 0; r < 32; r++)
      if (regs[r] && in_flight(r))
        return 1'b1;
    return 1'b0;
  endfunction

  // 0: ready, 1: pending on w, 2: must wait
  function automatic int source_state(logic [4:0] base, bit lmul2, output nolina_writer w);
    logic [31:0] regs;
    w = null;
    regs = group_registers(base, lmul2);
    for (int r = 0; r < 32; r++)
      if (regs[r] && in_flight(r)) begin
        nolina_writer p;
        p = producer_of[r];
        if (p.tag != base || p.lmul2 != lmul2 || p.bus == BUS_MASK)
          return 2;
        w = p;
      end
    // the final beat has passed in some lanes only, so the source is neither pending nor ready yet
    if (w != null && w.split_by(cycle - 1))
      return 2;
    return w == null ? 0 : 1;
  endfunction

  // as source_state, for the mask: a producer of v0 on wba or wbl holds a masked instruction back
  function automatic int mask_state(output nolina_writer w);
    w = null;
    if (!in_flight(0))
      return 0;
    w = producer_of[0];
    return w.bus == BUS_MASK ? 1 : 2;
  endfunction

  function automatic void write_rf_byte(nolina_writer w, int lane, int offset, logic [7:0] value);
    int b;
    int g;
    g = offset / 16;
    b = 64 * (g % 4) + 16 * lane + offset % 16;
    rf[w.tag + 5'(g / 4)][8 * b +: 8] = value;
  endfunction

  // writers

  function automatic nolina_writer new_writer(int bus, logic [4:0] tag, bit lmul2, logic [1:0] sew, int rate,
                                              int full_pct);
    nolina_writer w;
    logic [31:0] regs;
    w = new(writer_count, bus, tag, lmul2, sew, cycle);
    writer_count++;
    w.data = random_pair();
    w.rate = rate;
    w.full_pct = full_pct;
    if (bus == BUS_MASK) begin
      arch[tag][511:0] = w.data[511:0];
      regs = group_registers(tag, 1'b0);
    end else begin
      arch[tag] = w.data[2047:0];
      if (lmul2)
        arch[tag + 5'd1] = w.data[4095:2048];
      regs = group_registers(tag, lmul2);
    end
    for (int r = 0; r < 32; r++)
      if (regs[r])
        producer_of[r] = w;
    writers.push_back(w);
    return w;
  endfunction

  function automatic bit writer_legal(nolina_op op);
    logic [31:0] regs;
    regs = op.bus == BUS_MASK ? group_registers(op.tag, 1'b0) : group_registers(op.tag, op.lmul2);
    if (group_in_flight(regs))
      return 1'b0;
    if ((regs & seen_busy) != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void start_writer(nolina_op op);
    nolina_writer w;
    w = new_writer(op.bus, op.tag, op.lmul2, op.sew, op.rate, op.full_pct);
    w.beat_bytes = op.beat_bytes;
    for (int l = 0; l < LANES; l++)
      w.hold[l] = cycle + 1 + op.delay + (op.bus == BUS_MASK ? 0 : op.lane_delay[l] >= 0 ? op.lane_delay[l] :
                                                                    pick(0, k_skew_max));
    if (op.bus == BUS_MASK)
      for (int l = 1; l < LANES; l++)
        w.hold[l] = w.hold[0];
    start_valid = 1'b1;
    start_bus = 2'(op.bus);
    start_tag = op.tag;
    start_lmul2 = op.lmul2;
    last_progress = cycle;
  endfunction

  // instructions

  function automatic bit instr_legal(nolina_op op);
    nolina_writer w;
    if (op.result && group_in_flight(group_registers(op.vd, op.lmul2)))
      return 1'b0;
    if (op.a_en && source_state(op.vs1, op.lmul2, w) == 2)
      return 1'b0;
    if (op.b_en && source_state(op.vs2, op.lmul2, w) == 2)
      return 1'b0;
    if (op.masked && mask_state(w) == 2)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic nolina_instr make_instr(nolina_op op);
    nolina_instr x;
    x = new();
    x.seq = seq;
    x.uop = {op.result, 31'(seq)};
    seq++;
    x.vd = op.vd;
    x.vs1 = op.vs1;
    x.vs2 = op.vs2;
    x.sew = op.sew;
    x.lmul2 = op.lmul2;
    x.vl = op.vl;
    x.a_en = op.a_en;
    x.b_en = op.b_en;
    x.vm = !op.masked;
    x.has_result = op.result;
    x.expect_rf_mask = op.expect_rf_mask;
    x.expect_rf = op.expect_rf;
    return x;
  endfunction

  function automatic void update_sources(nolina_instr x);
    nolina_writer w;
    x.a_pend = 1'b0;
    x.b_pend = 1'b0;
    x.m_pend = 1'b0;
    x.a_writer = null;
    x.b_writer = null;
    x.m_writer = null;
    if (x.a_en && source_state(x.vs1, x.lmul2, w) == 1) begin
      x.a_pend = 1'b1;
      x.a_writer = w;
    end
    if (x.b_en && source_state(x.vs2, x.lmul2, w) == 1) begin
      x.b_pend = 1'b1;
      x.b_writer = w;
    end
    if (!x.vm && mask_state(w) == 1) begin
      x.m_pend = 1'b1;
      x.m_writer = w;
    end
  endfunction

  function automatic void drive_dispatch(nolina_instr x);
    dsp_valid = 1'b1;
    dsp_uop = x.uop;
    dsp_vd = x.vd;
    dsp_sew = x.sew;
    dsp_lmul2 = x.lmul2;
    dsp_vl = 10'(x.vl);
    dsp_vs1 = x.vs1;
    dsp_vs1_en = x.a_en;
    dsp_vs1_pend = x.a_pend;
    dsp_vs2 = x.vs2;
    dsp_vs2_en = x.b_en;
    dsp_vs2_pend = x.b_pend;
    dsp_vm = x.vm;
    dsp_v0_pend = x.m_pend;
  endfunction

  function automatic void idle_dispatch();
    dsp_valid = 1'b0;
    if (chance(k_junk_pct)) begin
      {dsp_uop, dsp_vd, dsp_sew, dsp_lmul2, dsp_vl} = {$urandom, $urandom};
      {dsp_vs1, dsp_vs1_en, dsp_vs1_pend, dsp_vs2, dsp_vs2_en, dsp_vs2_pend, dsp_vm, dsp_v0_pend} = 16'($urandom);
    end else begin
      {dsp_uop, dsp_vd, dsp_sew, dsp_lmul2, dsp_vl} = '0;
      {dsp_vs1, dsp_vs1_en, dsp_vs1_pend, dsp_vs2, dsp_vs2_en, dsp_vs2_pend, dsp_vm, dsp_v0_pend} = '0;
      dsp_vm = 1'b1;
    end
  endfunction

  // a producer that has not started yet waits until its consumer is surely armed
  function automatic void hold_writer(nolina_writer w, int lead);
    if (w == null || w.any_sent())
      return;
    for (int l = 0; l < LANES; l++)
      w.hold[l] = cycle + lead + (w.bus == BUS_MASK || k_lead_skew == 0 ? 0 : pick(0, k_lead_skew));
  endfunction

  // a source whose producer starts only after its consumer is armed is captured, on a station that holds nothing back
  function automatic void expect_captures(nolina_instr x);
    nolina_writer w[3];
    w = '{x.a_writer, x.b_writer, x.m_writer};
    for (int i = 0; i < 3; i++)
      if (w[i] != null && !w[i].any_sent()) begin
        x.expect_rf_mask[i] = 1'b1;
        x.expect_rf[i] = 1'b0;
      end
  endfunction

  function automatic void accept(nolina_instr x, nolina_op op);
    x.accept_cycle = cycle;
    x.a_value = x.a_en ? arch_pair(x.vs1, x.lmul2) : '0;
    x.b_value = x.b_en ? arch_pair(x.vs2, x.lmul2) : '0;
    x.m_value = arch[0][511:0];
    if (x.has_result) begin
      nolina_writer w;
      w = new_writer(BUS_ARITH, x.vd, x.lmul2, x.sew, pick(k_rate_min, k_rate_max), k_full_pct);
      w.station = 1'b1;
      for (int g = 0; g < 8; g++)
        w.group_ready[g] = NEVER;
      x.result = w;
    end
    if (op.hold_writers != 0) begin
      hold_writer(x.a_writer, op.hold_writers);
      hold_writer(x.b_writer, op.hold_writers);
      hold_writer(x.m_writer, op.hold_writers);
    end
    if (op.expect_capture)
      expect_captures(x);
    sb.accept(x);
    accept_log.push_back(cycle);
    accepted_now = x;
    last_progress = cycle;
  endfunction

  function automatic bit drained();
    return sb.outstanding() == 0 && writers.size() == 0 && offered == null;
  endfunction

  // decode: program steps in order, at most one writer start and one offer a cycle

  function automatic void decode();
    bit writer_started;
    writer_started = 1'b0;
    accepted_now = null;
    if (cycle < 6) begin
      idle_dispatch();
      return;
    end
    if (gen_on && steps.size() < 2)
      generate_step();
    while (offered == null && steps.size() > 0) begin
      nolina_op op;
      op = steps[0];
      if (op.kind == OP_WAIT) begin
        if (op.wait_until < 0)
          op.wait_until = cycle + op.cycles;
        if (cycle < op.wait_until)
          break;
        void'(steps.pop_front());
      end else if (op.kind == OP_DRAIN) begin
        if (!drained())
          break;
        void'(steps.pop_front());
      end else if (op.kind == OP_WRITER) begin
        if (writer_started || in_reset || !writer_legal(op))
          break;
        start_writer(op);
        writer_started = 1'b1;
        void'(steps.pop_front());
      end else begin
        if (op.head_cycle < 0)
          op.head_cycle = cycle;
        if (!instr_legal(op))
          break;
        if (!op.eager && !chance(k_offer_pct))
          break;
        offered = make_instr(op);
        offered_op = op;
        void'(steps.pop_front());
      end
    end
    // an offer not yet taken is withdrawn when its producer's final beat reaches some lanes
    if (offered != null && !instr_legal(offered_op)) begin
      steps.push_front(offered_op);
      offered = null;
    end
    if (offered != null) begin
      update_sources(offered);
      drive_dispatch(offered);
      // a dispatch in the cycles that the reset takes to arrive is lost with the rest
      if (dsp_ready === 1'b1 && !in_reset) begin
        accept(offered, offered_op);
        offered = null;
      end
    end else begin
      idle_dispatch();
    end
  endfunction

  // writeback buses

  function automatic void send_beat(nolina_writer w, int b, int l);
    int offset;
    int room;
    int most;
    int count;
    int length;
    logic [127:0] data;
    offset = w.sent[l];
    room = 16 - offset % 16;
    most = (room < w.beat_bytes ? room : w.beat_bytes) >> w.sew;
    count = chance(w.full_pct) ? most : pick(1, most);
    length = count << w.sew;
    data = '0;
    for (int i = 0; i < 16; i++)
      if (i < length)
        data[8 * i +: 8] = w.data[8 * pair_byte(offset + i, l) +: 8];
      else if (chance(k_junk_pct))
        data[8 * i +: 8] = 8'($urandom);
    bus_valid[b][l] = 1'b1;
    bus_tag[b][l] = w.tag;
    bus_sew[b][l] = w.sew;
    bus_pos[b][l] = 7'(offset >> w.sew);
    bus_cnt[b][l] = 4'(count - 1);
    bus_last[b][l] = offset + length == w.total;
    bus_data[b][l] = data;
    for (int i = 0; i < length; i++)
      write_rf_byte(w, l, offset + i, data[8 * i +: 8]);
    w.sent[l] = offset + length;
    if (w.sent[l] % 16 == 0)
      w.done_cycle[l][w.sent[l] / 16 - 1] = cycle;
    if (w.sent[l] == w.total)
      w.final_cycle[l] = cycle;
    beat_cycle.push_back(cycle);
    beat_lane.push_back(l);
    beat_bits.push_back(8 * length);
    beat_writer.push_back(w);
  endfunction

  function automatic void send_mask(nolina_writer w);
    int word;
    word = w.sent[0];
    msk_valid = 1'b1;
    msk_tag = w.tag;
    msk_pos = 3'(word);
    msk_last = word == 7;
    msk_data = w.data[64 * word +: 64];
    rf[w.tag][64 * word +: 64] = msk_data;
    for (int l = 0; l < LANES; l++) begin
      w.sent[l] = word + 1;
      w.done_cycle[l][word] = cycle;
      if (word == 7)
        w.final_cycle[l] = cycle;
    end
  endfunction

  function automatic bit may_send(nolina_writer w, int l);
    return !w.aborted && w.sent[l] < w.total && cycle >= w.hold[l] && w.sent[l] < w.available(cycle);
  endfunction

  function automatic void drive_buses();
    for (int b = 0; b < 2; b++)
      for (int l = 0; l < LANES; l++) begin
        bus_valid[b][l] = 1'b0;
        if (chance(k_junk_pct)) begin
          {bus_tag[b][l], bus_sew[b][l], bus_pos[b][l], bus_cnt[b][l], bus_last[b][l]} = 19'($urandom);
          bus_data[b][l] = {$urandom, $urandom, $urandom, $urandom};
        end else begin
          {bus_tag[b][l], bus_sew[b][l], bus_pos[b][l], bus_cnt[b][l], bus_last[b][l]} = '0;
          bus_data[b][l] = '0;
        end
      end
    msk_valid = 1'b0;
    {msk_tag, msk_pos, msk_last} = chance(k_junk_pct) ? 9'($urandom) : 9'd0;
    msk_data = chance(k_junk_pct) ? {$urandom, $urandom} : 64'd0;
    if (in_reset || cycle < 6)
      return;

    for (int b = 0; b < 2; b++)
      for (int l = 0; l < LANES; l++) begin
        nolina_writer candidates[$];
        foreach (writers[i])
          if (writers[i].bus == b && may_send(writers[i], l) && chance(writers[i].rate))
            candidates.push_back(writers[i]);
        if (candidates.size() > 0) begin
          if (k_pick_oldest)
            send_beat(candidates[0], b, l);
          else
            send_beat(candidates[pick(0, candidates.size() - 1)], b, l);
          last_progress = cycle;
        end
      end
    foreach (writers[i])
      if (writers[i].bus == BUS_MASK && may_send(writers[i], 0) && chance(writers[i].rate)) begin
        send_mask(writers[i]);
        last_progress = cycle;
        break;
      end

    // a source whose beats were at the pins by its dispatch cycle can't be captured
    if (accepted_now != null) begin
      if (accepted_now.a_writer != null && accepted_now.a_writer.any_sent())
        accepted_now.missed[0] = 1'b1;
      if (accepted_now.b_writer != null && accepted_now.b_writer.any_sent())
        accepted_now.missed[1] = 1'b1;
      if (accepted_now.m_writer != null && accepted_now.m_writer.any_sent())
        accepted_now.missed[2] = 1'b1;
    end

    for (int i = writers.size() - 1; i >= 0; i--)
      if (writers[i].finished())
        writers.delete(i);
  endfunction

  // a core reset drops the station's contents and stops every producer
  function automatic void core_reset_actions();
    sb.drop_all(cycle);
    foreach (writers[i])
      writers[i].aborted = 1'b1;
    writers.delete();
    for (int r = 0; r < 32; r++) begin
      producer_of[r] = null;
      arch[r] = rf[r];
    end
  endfunction

  // random program

  function automatic logic [4:0] pool_register(bit lmul2);
    return lmul2 ? 5'(2 * pick(0, 14)) : 5'(pick(0, 29));
  endfunction

  function automatic logic [4:0] pick_source(bit lmul2);
    if (chance(k_chain_pct)) begin
      logic [4:0] found[$];
      for (int r = 0; r < 30; r++)
        if (in_flight(r) && producer_of[r].tag == 5'(r) && producer_of[r].lmul2 == lmul2 &&
            producer_of[r].bus != BUS_MASK)
          found.push_back(5'(r));
      if (found.size() > 0)
        return found[pick(0, found.size() - 1)];
    end
    return pool_register(lmul2);
  endfunction

  function automatic nolina_op instr_op(logic [4:0] vd, bit result, logic [4:0] vs1, bit a_en, logic [4:0] vs2,
                                        bit b_en, bit masked, logic [1:0] sew, bit lmul2, int vl);
    nolina_op op;
    op = new(OP_INSTR);
    op.vd = vd;
    op.result = result;
    op.vs1 = vs1;
    op.a_en = a_en;
    op.vs2 = vs2;
    op.b_en = b_en;
    op.masked = masked;
    op.sew = sew;
    op.lmul2 = lmul2;
    op.vl = vl;
    op.cycles = 0;
    return op;
  endfunction

  function automatic nolina_op writer_op(int bus, logic [4:0] tag, bit lmul2, logic [1:0] sew, int rate,
                                         int full_pct, int delay);
    nolina_op op;
    op = new(OP_WRITER);
    op.bus = bus;
    op.tag = tag;
    op.lmul2 = lmul2;
    op.sew = sew;
    op.rate = rate;
    op.full_pct = full_pct;
    op.delay = delay;
    return op;
  endfunction

  function automatic void add(nolina_op op);
    steps.push_back(op);
  endfunction

  function automatic void add_wait(int n);
    nolina_op op;
    op = new(OP_WAIT);
    op.cycles = n;
    steps.push_back(op);
  endfunction

  function automatic void add_drain();
    nolina_op op;
    op = new(OP_DRAIN);
    steps.push_back(op);
  endfunction

  function automatic int random_vl(logic [1:0] sew, bit lmul2);
    int r;
    r = pick(0, 99);
    if (r < k_vl_full_pct)
      return vlmax(sew, lmul2);
    if (r < k_vl_full_pct + 35)
      return pick(0, vlmax(sew, lmul2));
    if (r < k_vl_full_pct + 40)
      return 0;
    return pick(0, 512);
  endfunction

  function automatic nolina_op random_instr();
    bit lmul2;
    bit result;
    logic [1:0] sew;
    logic [4:0] vd;
    nolina_op op;
    lmul2 = chance(k_lmul2_pct);
    sew = 2'(pick(0, 3));
    result = chance(k_result_pct);
    vd = pool_register(lmul2);
    if (result)
      for (int tries = 0; tries < 8 && group_in_flight(group_registers(vd, lmul2)); tries++)
        vd = pool_register(lmul2);
    op = instr_op(vd, result, pick_source(lmul2), chance(k_src_en_pct), pick_source(lmul2), chance(k_src_en_pct),
                  chance(k_mask_pct), sew, lmul2, random_vl(sew, lmul2));
    // a masked instruction never writes v0, as in the RVV encoding
    if (op.masked && vd == 5'd0)
      op.vd = lmul2 ? 5'd2 : 5'd1;
    return op;
  endfunction

  function automatic nolina_op random_writer();
    int r;
    bit lmul2;
    logic [4:0] tag;
    int bus;
    r = pick(0, 99);
    lmul2 = chance(k_lmul2_pct);
    if (r < k_mask_writer_pct) begin
      bus = BUS_MASK;
      tag = chance(20) ? 5'd31 : 5'd0;
      lmul2 = 1'b0;
    end else begin
      bus = chance(k_load_pct) ? BUS_LOAD : BUS_ARITH;
      tag = pool_register(lmul2);
      for (int tries = 0; tries < 8 && (group_in_flight(group_registers(tag, lmul2)) ||
                                        (group_registers(tag, lmul2) & seen_busy) != 0); tries++)
        tag = pool_register(lmul2);
      if (chance(k_noise_pct)) begin
        tag = 5'd30;
        lmul2 = 1'b0;
      end
    end
    return writer_op(bus, tag, lmul2, 2'(pick(0, 3)), pick(k_rate_min, k_rate_max), k_full_pct,
                     pick(0, k_delay_max));
  endfunction

  function automatic void generate_step();
    if (chance(k_writer_pct))
      add(random_writer());
    else
      add(random_instr());
  endfunction

  // cycle loop: outputs are sampled and inputs driven at the falling edge

  function automatic issue_obs_t sample_issue();
    issue_obs_t iss;
    iss.valid = iss_valid;
    iss.uop = iss_uop;
    iss.vd = iss_vd;
    iss.sew = iss_sew;
    iss.group = iss_group;
    iss.first = iss_first;
    iss.last = iss_last;
    iss.rf = iss_rf;
    iss.mask_en = iss_mask_en;
    iss.mask = iss_mask;
    iss.opd_a = {opd3_a, opd2_a, opd1_a, opd0_a};
    iss.opd_b = {opd3_b, opd2_b, opd1_b, opd0_b};
    return iss;
  endfunction

  function automatic rfr_obs_t sample_rfr();
    rfr_obs_t rfr;
    rfr.valid = rfr_valid;
    rfr.reg0 = rfr_reg0;
    rfr.reg1 = rfr_reg1;
    rfr.reg2 = rfr_reg2;
    rfr.group = rfr_group;
    return rfr;
  endfunction

  function automatic void check_quiet(issue_obs_t iss, rfr_obs_t rfr);
    issue_obs_t zero_iss;
    rfr_obs_t zero_rfr;
    zero_iss = '0;
    zero_rfr = '0;
    if (dsp_ready !== 1'b0 || dsp_rfbusy !== 32'd0 || iss !== zero_iss || rfr !== zero_rfr)
      fail($sformatf("core outputs not zero in reset or in the cycles after it: dsp_ready %b dsp_rfbusy %h iss_valid %b rfr_valid %b",
                     dsp_ready, dsp_rfbusy, iss.valid, rfr.valid));
  endfunction

  function automatic void after_issue(issue_obs_t iss);
    nolina_instr x;
    last_progress = cycle;
    if (!sb.by_uop.exists(iss.uop))
      return;
    x = sb.by_uop[iss.uop];
    if (x.result != null)
      x.result.group_ready[iss.group] = cycle + pick(k_fu_min, k_fu_max);
    if (cycle < iss_hist.size())
      iss_hist[cycle] = 1'b1;
    if (x.seq == virus_first_seq && iss.first) begin
      virus_start_cycle = cycle;
      $display("FIGURE virus_start_ns %0.3f", $realtime);
    end
    if (x.seq == virus_last_seq && iss.last) begin
      virus_end_cycle = cycle;
      $display("FIGURE virus_end_ns %0.3f", $realtime);
    end
  endfunction

  int hang_limit;
  bit trace;

  task automatic step();
    issue_obs_t iss;
    rfr_obs_t rfr;
    logic [2:0][511:0] rf_now;
    cycle++;
    seen_ready = dsp_ready;
    seen_busy = dsp_rfbusy;
    start_valid = 1'b0;
    start_bus = '0;
    start_tag = '0;
    start_lmul2 = 1'b0;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        rst_fall = cycle;
        core_reset_actions();
        if (want_first_accept)
          offer_through_reset();
        want_first_accept = 1'b0;
      end
      quiet_until = cycle + 6;
    end else if (in_reset) begin
      in_reset = 1'b0;
      ready_due = cycle + 12;
    end

    iss = sample_issue();
    rfr = sample_rfr();
    rf_now[0] = rfr.valid[0] ? rf[rfr.reg0][512 * rfr.group +: 512] : '0;
    rf_now[1] = rfr.valid[1] ? rf[rfr.reg1][512 * rfr.group +: 512] : '0;
    rf_now[2] = rfr.valid[2] ? rf[0][511:0] : '0;

    if (in_reset || cycle <= quiet_until) begin
      if (cycle >= rst_fall + 5)
        check_quiet(iss, rfr);
    end else begin
      sb.observe(cycle, iss, rfr, rf_now);
      sb.record_busy(cycle, dsp_rfbusy);
      if (iss.valid)
        after_issue(iss);
      if (ready_due >= 0 && dsp_ready === 1'b1)
        ready_due = -1;
      if (ready_due >= 0 && cycle >= ready_due) begin
        fail("dsp_ready not raised within 12 cycles after the core reset ended");
        ready_due = -1;
      end
    end

    if (cycle < ready_hist.size())
      ready_hist[cycle] = dsp_ready === 1'b1;
    if (trace && iss.valid)
      $display("%0d: issue uop %h group %0d rf %b", cycle, iss.uop, iss.group, iss.rf);
    if (trace && rfr.valid != 0)
      $display("%0d: rfr %b %0d %0d %0d group %0d", cycle, rfr.valid, rfr.reg0, rfr.reg1, rfr.reg2, rfr.group);

    decode();
    drive_buses();

    if (trace) begin
      $display("%0d: rst_n %b dsp_ready %b dsp_valid %b rfbusy %h", cycle, rst_n, dsp_ready, dsp_valid, dsp_rfbusy);
      if (accepted_now != null)
        $display("%0d: dispatch %s", cycle, accepted_now.name());
      if (start_valid)
        $display("%0d: writer start bus %0d tag %0d lmul2 %b", cycle, start_bus, start_tag, start_lmul2);
      for (int b = 0; b < 2; b++)
        for (int l = 0; l < LANES; l++)
          if (bus_valid[b][l])
            $display("%0d: beat bus %0d lane %0d tag %0d sew %0d pos %0d cnt %0d last %b", cycle, b, l, bus_tag[b][l],
                     bus_sew[b][l], bus_pos[b][l], bus_cnt[b][l], bus_last[b][l]);
      if (msk_valid)
        $display("%0d: mask beat tag %0d word %0d last %b", cycle, msk_tag, msk_pos, msk_last);
    end

    if (expect_first_accept && !in_reset && dsp_ready === 1'b1) begin
      if (accepted_now == null)
        fail("the instruction offered through the core reset was not taken in the first cycle of dsp_ready");
      expect_first_accept = 1'b0;
    end

    if (cycle > max_cycles)
      finish_fail($sformatf("watchdog: %0d cycles", max_cycles));
    if (!drained() && !bist_hold && cycle - last_progress > hang_limit)
      finish_fail($sformatf("no issue, beat or dispatch for %0d cycles", hang_limit));
    if (sb.errors > 0 || rule_failures > 0)
      finish_fail($sformatf("%0d check failures, %0d rule failures", sb.errors, rule_failures));
  endtask

  always @(negedge clk)
    if (sb != null)
      step();

  // register port

  int reg_reset_cycles;
  bit reg_ack_prev;
  bit reg_req_prev;
  logic [32:0] reg_payload;
  int reg_ack_linger;

  always @(negedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_cycles++;
    else
      reg_reset_cycles = 0;
    if (sb != null && cycle > 6) begin
      if (reg_reset_cycles >= 4 && (reg_ack !== 1'b0 || reg_err !== 1'b0 || reg_rdata !== 32'd0))
        fail("register port outputs not zero while reg_rst_n is low");
      if (reg_rst_n && reg_reset_cycles == 0) begin
        if (reg_ack !== 1'b1 && (reg_err !== 1'b0 || reg_rdata !== 32'd0))
          fail("reg_err or reg_rdata not zero without reg_ack");
        if (reg_ack === 1'b1 && !reg_ack_prev && !reg_req_prev)
          fail("reg_ack raised without a request");
        if (reg_ack === 1'b1 && reg_ack_prev && reg_req_prev && {reg_err, reg_rdata} !== reg_payload)
          fail("reg_err or reg_rdata changed while reg_ack is high");
        if (reg_ack === 1'b1 && !reg_req)
          reg_ack_linger++;
        else
          reg_ack_linger = 0;
        if (reg_ack_linger > 6)
          fail("reg_ack still high 6 cycles after reg_req fell");
      end
    end
    reg_ack_prev = reg_ack === 1'b1;
    reg_req_prev = reg_req;
    reg_payload = {reg_err, reg_rdata};
  end

  task automatic reg_raise(bit we, logic [7:0] addr, logic [31:0] wdata);
    int n;
    n = 0;
    @(negedge reg_clk);
    while (!reg_rst_n)
      @(negedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      n++;
      if (n > 400)
        finish_fail("reg_ack never fell");
    end
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  task automatic reg_await(output logic [31:0] rdata, output bit err);
    int n;
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
      if (!reg_rst_n) begin
        reg_dropped = 1'b1;
        rdata = '0;
        err = 1'b1;
        while (!reg_rst_n)
          @(negedge reg_clk);
        return;
      end
      if (n > 2000)
        finish_fail($sformatf("no acknowledge for the register access at %h", reg_addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    err = reg_err;
  endtask

  task automatic reg_release();
    int n;
    reg_req = 1'b0;
    {reg_we, reg_addr, reg_wdata} = 41'({$urandom, $urandom});
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
      if (n > 400)
        finish_fail("reg_ack did not fall after the request");
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit err);
    reg_raise(we, addr, wdata);
    reg_await(rdata, err);
    if (reg_dropped) begin
      reg_req = 1'b0;
      return;
    end
    reg_release();
    if (we && !err && rdata !== 32'd0)
      fail($sformatf("write to %h returned reg_rdata %h", addr, rdata));
  endtask

  task automatic reg_check(logic [7:0] addr, logic [31:0] expected, logic [31:0] care);
    logic [31:0] rdata;
    bit err;
    reg_access(1'b0, addr, 32'd0, rdata, err);
    if (err || ((rdata ^ expected) & care) != 0)
      fail($sformatf("register %h read %h (err %b), expected %h under %h", addr, rdata, err, expected, care));
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit err;
    reg_access(1'b1, addr, value, rdata, err);
    if (err)
      fail($sformatf("write to register %h answered with reg_err", addr));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    bit err;
    reg_access(1'b0, addr, 32'd0, value, err);
    if (err)
      fail($sformatf("read of register %h answered with reg_err", addr));
  endtask

  task automatic reg_unmapped(logic [7:0] addr, bit we);
    logic [31:0] rdata;
    bit err;
    reg_access(we, addr, $urandom, rdata, err);
    if (!err)
      fail($sformatf("access to unmapped address %h answered without reg_err", addr));
  endtask

  // waits

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_program();
    while (steps.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_drained();
    while (steps.size() > 0 || !drained())
      @(posedge clk);
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int cycles);
    @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #3.3;
    reg_rst_n = 1'b1;
  endtask

  // scenarios

  function automatic nolina_op ready_lmul2(bit result, logic [4:0] vd, bit masked);
    nolina_op op;
    logic [1:0] sew;
    sew = 2'(pick(0, 3));
    op = instr_op(vd, result, 5'd2, 1'b1, 5'd4, 1'b1, masked, sew, 1'b1, vlmax(sew, 1'b1));
    op.eager = 1'b1;
    return op;
  endfunction

  // mixed chained, ready and masked traffic at every SEW and both LMULs
  task automatic test_chain(int cycles);
    gen_on = 1'b1;
    wait_cycles(cycles);
    gen_on = 1'b0;
    wait_drained();
  endtask

  // one consumer at a time on slow producers, so each group goes out as soon as its last beat is in
  task automatic test_bypass();
    for (int trial = 0; trial < 32; trial++) begin
      bit lmul2;
      bit masked;
      bit mask_pending;
      bit b_pending;
      logic [1:0] sew;
      nolina_op op;
      lmul2 = trial % 2;
      sew = 2'(pick(0, 3));
      masked = chance(40);
      mask_pending = masked && chance(50);
      b_pending = chance(50);
      add(writer_op(trial % 3 == 0 ? BUS_ARITH : BUS_LOAD, 5'd8, lmul2, 2'(pick(0, 3)), pick(25, 60), 40, 0));
      if (b_pending)
        add(writer_op(trial % 3 == 0 ? BUS_LOAD : BUS_ARITH, 5'd12, lmul2, 2'(pick(0, 3)), pick(25, 60), 40, 0));
      if (mask_pending)
        add(writer_op(BUS_MASK, 5'd0, 1'b0, 2'd0, pick(20, 50), 100, 0));
      op = instr_op(5'd20, 1'b0, 5'd8, 1'b1, b_pending ? 5'd12 : 5'd16, chance(80), masked, sew, lmul2,
                    chance(70) ? vlmax(sew, lmul2) : pick(0, vlmax(sew, lmul2)));
      if (trial % 4 == 3) begin
        op.vs1 = 5'd16;
        op.vs2 = 5'd8;
        op.b_en = 1'b1;
      end
      op.hold_writers = k_lead;
      op.eager = 1'b1;
      add(op);
      add_drain();
    end
    wait_drained();
    if (sb.min_latency_hits == 0)
      fail("no group reached the operand pins 4 cycles after the beat that completed it");
    if (sb.chain_latency_max != 4)
      fail($sformatf("chained latency of %0d cycles on an idle station, 4 expected", sb.chain_latency_max));
    $display("bypass: %0d groups at the minimum latency", sb.min_latency_hits);
  endtask

  // burst of ready LMUL-2 instructions, then a full station of waiters behind a full queue
  task automatic test_full();
    int first;
    int last;
    int groups;
    int accepted_before;
    k_offer_pct = 100;

    accepted_before = accept_log.size();
    for (int i = 0; i < 60; i++)
      add(ready_lmul2(1'b0, 5'(2 * pick(3, 14)), chance(30)));
    wait_drained();
    for (int i = accepted_before + 1; i < accepted_before + 18; i++)
      if (accept_log[i] != accept_log[i - 1] + 1)
        fail($sformatf("dispatch %0d of the burst accepted in cycle %0d, the one before in cycle %0d",
                       i - accepted_before, accept_log[i], accept_log[i - 1]));
    first = 1 << 30;
    last = 0;
    groups = 0;
    foreach (sb.by_uop[u]) begin
      nolina_instr x;
      x = sb.by_uop[u];
      if (x.seq >= seq - 60) begin
        groups += x.groups;
        if (x.iss_cycle[0] < first)
          first = x.iss_cycle[0];
        if (x.iss_cycle[x.groups - 1] > last)
          last = x.iss_cycle[x.groups - 1];
      end
    end
    if (last - first + 1 != groups)
      fail($sformatf("%0d ready groups took %0d issue cycles", groups, last - first + 1));

    // sixteen waiters on eight slow producers, two ready instructions held in the queue
    for (int p = 0; p < 8; p++)
      add(writer_op(p % 2 ? BUS_LOAD : BUS_ARITH, 5'(6 + 2 * p), 1'b1, 2'(pick(0, 3)), 70, 60, 80));
    for (int p = 0; p < 8; p++) begin
      nolina_op op;
      op = instr_op(5'd2, 1'b0, 5'(6 + 2 * p), 1'b1, 5'd4, 1'b1, chance(30), 2'(pick(0, 3)), 1'b1, 256);
      op.eager = 1'b1;
      add(op);
      op = instr_op(5'd4, 1'b0, 5'd2, 1'b1, 5'(6 + 2 * p), 1'b1, chance(30), 2'(pick(0, 3)), 1'b1, 200);
      op.eager = 1'b1;
      add(op);
    end
    for (int i = 0; i < 6; i++)
      add(ready_lmul2(1'b0, 5'd24, chance(30)));
    wait_drained();

    for (int r = 0; r < 48; r++)
      fill_round(r);

    // chained LMUL-1 results offered every cycle
    for (int i = 0; i < 40; i++) begin
      nolina_op op;
      logic [1:0] sew;
      sew = 2'(pick(0, 3));
      op = instr_op(5'(1 + (i % 12)), 1'b1, 5'(1 + ((i + 11) % 12)), 1'b1, 5'(14 + i % 3), 1'b1, chance(25), sew,
                    1'b0, vlmax(sew, 1'b0));
      op.eager = 1'b1;
      add(op);
    end
    wait_drained();
  endtask

  // entry reuse, a younger writer of a ready source, overlapping groups
  task automatic test_hazard();
    k_offer_pct = 100;
    // R2: an entry freed and taken by a consumer whose source is still pending
    for (int d = 0; d < 14; d++) begin
      bit lmul2;
      nolina_op op;
      lmul2 = d % 2;
      add(writer_op(d % 3 ? BUS_LOAD : BUS_ARITH, 5'd8, lmul2, 2'(pick(0, 3)), 60, 50, 30 + d));
      op = instr_op(5'd20, 1'b0, 5'd2, 1'b1, 5'd4, 1'b1, chance(50), 2'(pick(0, 3)), lmul2, 64);
      op.eager = 1'b1;
      add(op);
      add_wait(d / 2);
      op = instr_op(5'd22, 1'b0, 5'd8, 1'b1, 5'd6, chance(50), chance(30), 2'(pick(0, 3)), lmul2, 128);
      op.eager = 1'b1;
      if (d % 4 == 1) begin
        op.vs1 = 5'd6;
        op.vs2 = 5'd8;
        op.b_en = 1'b1;
      end
      add(op);
      add_drain();
    end

    // R3: vadd v6, v2, v8 waits on a load of v8 while younger writers of v2 come along
    for (int t = 0; t < 8; t++) begin
      bit lmul2;
      nolina_op op;
      lmul2 = t % 2;
      add(writer_op(BUS_LOAD, 5'd8, lmul2, 2'(pick(0, 3)), 40, 30, 25));
      op = instr_op(5'd6, 1'b1, 5'd2, 1'b1, 5'd8, 1'b1, chance(30), 2'(pick(0, 3)), lmul2, vlmax(2'd0, lmul2));
      op.eager = 1'b1;
      add(op);
      if (t % 4 < 2) begin
        op = instr_op(5'd2, 1'b1, 5'd10, 1'b1, 5'd12, 1'b1, 1'b0, 2'(pick(0, 3)), lmul2, 512);
        op.eager = 1'b1;
        add(op);
      end else begin
        add(writer_op(t % 4 == 2 ? BUS_LOAD : BUS_ARITH, 5'd2, lmul2, 2'(pick(0, 3)), 100, 100, 0));
      end
      op = instr_op(5'd14, 1'b0, 5'd2, 1'b1, 5'd6, 1'b1, 1'b0, 2'(pick(0, 3)), lmul2, 512);
      op.eager = 1'b1;
      add(op);
      add_drain();
    end

    wait_drained();
    // overlapping groups of both sizes
    k_offer_pct = 85;
    k_chain_pct = 80;
    k_lmul2_pct = 50;
    k_writer_pct = 40;
    gen_on = 1'b1;
    wait_cycles(1500);
    gen_on = 1'b0;
    wait_drained();
  endtask

  // every entry in use at once, each round with a single masked instruction at its own position
  // style 0: both sources pending
  // style 1: one source pending, the other ready on a register of its own
  // style 2: LMUL 2 in entries 8 to 15, behind LMUL-1 consumers of slow producers
  // style 3: producers streaming from a few cycles before their consumer is offered
  task automatic fill_round(int round);
    int style;
    bit held;
    int masked_at;
    bit mask_pending;
    logic [4:0] tags[16];
    style = round % 4;
    held = style != 3 && round % 8 < 4;
    masked_at = round % 16;
    mask_pending = round >= 16;
    k_lead_skew = held ? pick(0, 12) : 0;
    if (mask_pending)
      add(writer_op(BUS_MASK, 5'd0, 1'b0, 2'd0, pick(30, 100), 100, held ? 200 : pick(0, 30)));

    // producers
    for (int i = 0; i < (style == 0 || style == 3 ? 16 : 8); i++) begin
      nolina_op op;
      tags[i] = style == 2 ? 5'(2 + 2 * i) : 5'(1 + i);
      if (style == 3) begin
        op = writer_op(chance(50) ? BUS_LOAD : BUS_ARITH, tags[i], 1'b0, 2'd0, 100, 0, 12 - i / 2);
        for (int l = 0; l < LANES; l++)
          op.lane_delay[l] = pick(0, 2);
      end else
        op = writer_op(chance(50) ? BUS_LOAD : BUS_ARITH, tags[i], style == 2, 2'(pick(0, 3)), pick(30, 100),
                       pick(0, 100), held ? 200 : pick(0, 40));
      add(op);
    end
    if (style == 2)
      for (int i = 0; i < 8; i++)
        add(writer_op(chance(50) ? BUS_LOAD : BUS_ARITH, 5'(18 + i), 1'b0, 2'(pick(0, 3)), pick(20, 60),
                      pick(0, 100), 60 + pick(0, 40)));

    // consumers, in entries 0 to 15 in turn
    for (int i = 0; i < 16; i++) begin
      nolina_op op;
      bit lmul2;
      logic [1:0] sew;
      lmul2 = style == 2 && i >= 8;
      sew = 2'(pick(0, 3));
      op = instr_op(5'd30, 1'b0, 5'd0, 1'b1, 5'd0, 1'b1, i == masked_at, sew, lmul2,
                    chance(50) ? vlmax(sew, lmul2) : pick(0, vlmax(sew, lmul2)));
      if (style == 0 || style == 3) begin
        op.vs1 = tags[i];
        op.vs2 = tags[(i + 1) % 16];
      end else if (style == 1) begin
        op.vs1 = i < 8 ? tags[i] : 5'(9 + i);
        op.vs2 = i < 8 ? 5'(9 + i) : tags[i - 8];
      end else if (i < 8) begin
        op.vs1 = 5'(18 + i);
        op.b_en = 1'b0;
      end else begin
        op.vs1 = tags[i - 8];
        op.vs2 = tags[(i - 7) % 8];
      end
      if (held && (style != 2 || i >= 8)) begin
        op.hold_writers = k_lead;
        op.expect_capture = 1'b1;
      end
      op.eager = 1'b1;
      add(op);
    end
    wait_drained();
    k_lead_skew = 0;
  endtask

  // sixteen consumers in entries 0 to 15, each with one source whose producer streams around its dispatch in a
  // single lane and starts in the other lanes once every consumer is armed, with lane and bus rotating by round
  task automatic late_round(int round);
    int after;
    bit on_b;
    int beats;
    after = round < 48 ? round / 16 + 1 : 5;
    beats = round < 48 ? 4 : 8;
    on_b = (round / 8) % 2;
    for (int i = 0; i < 16; i++) begin
      nolina_op op;
      int lane;
      lane = (i + round) % 4;
      op = writer_op((i / 4 + round / 4) % 2 ? BUS_LOAD : BUS_ARITH, 5'(1 + i), 1'b0, 2'(pick(0, 3)), 100, 100, 0);
      op.beat_bytes = 64 / beats;
      // producer i starts 15 cycles before consumer i is offered, so its final beat in that lane reaches the pins
      // 'after' cycles past the dispatch, while no other producer uses that lane and bus
      for (int l = 0; l < LANES; l++)
        op.lane_delay[l] = l == lane ? 15 + after - beats : 70 - i;
      add(op);
    end
    for (int i = 0; i < 16; i++) begin
      nolina_op op;
      logic [1:0] sew;
      sew = 2'(pick(0, 3));
      op = instr_op(5'd30, 1'b0, 5'(1 + i), 1'b1, 5'(17 + i % 13), chance(80), 1'b0, sew, 1'b0,
                    chance(50) ? vlmax(sew, 1'b0) : pick(1, vlmax(sew, 1'b0)));
      if (on_b) begin
        op.vs1 = op.vs2;
        op.a_en = op.b_en;
        op.vs2 = 5'(1 + i);
        op.b_en = 1'b1;
      end
      op.expect_rf_mask = on_b ? 3'b010 : 3'b001;
      op.expect_rf = op.expect_rf_mask;
      op.eager = 1'b1;
      add(op);
    end
    wait_drained();
  endtask

  // LATE sources and a second waiter on one tag and slot
  task automatic test_late();
    k_offer_pct = 100;
    // consumers dispatched while their producer streams
    for (int t = 0; t < 16; t++) begin
      bit lmul2;
      nolina_op op;
      int slot;
      lmul2 = t % 2;
      slot = t % 3;
      if (slot == 2)
        add(writer_op(BUS_MASK, 5'd0, 1'b0, 2'd0, 40, 100, 0));
      else
        add(writer_op(t % 4 < 2 ? BUS_LOAD : BUS_ARITH, 5'd8, lmul2, 2'(pick(0, 3)), 35, 40, 0));
      add_wait(pick(1, 14));
      op = instr_op(5'd20, 1'b0, slot == 1 ? 5'd4 : 5'd8, 1'b1, slot == 1 ? 5'd8 : 5'd4, 1'b1, slot == 2 || chance(30),
                    2'(pick(0, 3)), lmul2, 500);
      op.eager = 1'b1;
      add(op);
      add_drain();
    end

    // a second waiter held while the first waits for a slow other operand, alone and with the station full
    for (int full = 0; full < 2; full++)
      for (int t = 0; t < 3; t++) begin
        bit lmul2;
        nolina_op op;
        lmul2 = t == 1;
        if (full)
          for (int p = 0; p < 8; p++) begin
            add(writer_op(p % 2 ? BUS_ARITH : BUS_LOAD, 5'(14 + p), 1'b0, 2'(pick(0, 3)), 60, 50, 150));
            op = instr_op(5'd22, 1'b0, 5'(14 + p), 1'b1, 5'd23, 1'b1, 1'b0, 2'(pick(0, 3)), 1'b0, 64);
            op.eager = 1'b1;
            add(op);
            if (p < 7) begin
              op = instr_op(5'd22, 1'b0, 5'd23, 1'b1, 5'(14 + p), 1'b1, 1'b0, 2'(pick(0, 3)), 1'b0, 64);
              op.eager = 1'b1;
              add(op);
            end
          end
        if (t == 2) begin
          add(writer_op(BUS_MASK, 5'd0, 1'b0, 2'd0, 100, 100, 15));
          add(writer_op(BUS_ARITH, 5'd10, lmul2, 2'(pick(0, 3)), 40, 50, 120));
          op = instr_op(5'd26, 1'b0, 5'd10, 1'b1, 5'd4, 1'b1, 1'b1, 2'(pick(0, 3)), lmul2, 300);
          op.eager = 1'b1;
          add(op);
          op = instr_op(5'd26, 1'b0, 5'd2, 1'b1, 5'd4, 1'b1, 1'b1, 2'(pick(0, 3)), lmul2, 300);
          op.eager = 1'b1;
          op.expect_rf_mask = 3'b100;
          op.expect_rf = 3'b100;
          add(op);
        end else begin
          add(writer_op(BUS_LOAD, 5'd8, lmul2, 2'(pick(0, 3)), 100, 100, 15));
          add(writer_op(BUS_ARITH, 5'd10, lmul2, 2'(pick(0, 3)), 40, 50, 120));
          op = instr_op(5'd26, 1'b0, 5'd8, 1'b1, 5'd10, 1'b1, chance(30), 2'(pick(0, 3)), lmul2, 300);
          op.eager = 1'b1;
          add(op);
          op = instr_op(5'd26, 1'b0, 5'd8, 1'b1, 5'd4, 1'b1, chance(30), 2'(pick(0, 3)), lmul2, 300);
          op.eager = 1'b1;
          op.expect_rf_mask = 3'b001;
          op.expect_rf = 3'b001;
          add(op);
        end
        add_drain();
      end

    wait_drained();
    for (int r = 0; r < 64; r++)
      late_round(r);

    // lanes far out of step around dispatch
    k_skew_max = 20;
    k_chain_pct = 90;
    k_rate_min = 20;
    k_rate_max = 60;
    gen_on = 1'b1;
    wait_cycles(1200);
    gen_on = 1'b0;
    wait_drained();
  endtask

  // lanes out of step around dispatch, with a consumer taken in the cycle of the first lane's final beat or held
  // while the lanes are split and taken as ready in the cycle after the last one
  task automatic test_split();
    k_offer_pct = 100;
    for (int t = 0; t < 12; t++) begin
      nolina_op producer;
      nolina_op op;
      nolina_writer w;
      nolina_instr x;
      logic [31:0] uop;
      bit lmul2;
      bit held;
      bit on_b;
      int beats;
      int spread;
      lmul2 = t % 2;
      held = t % 4 >= 2;
      on_b = t % 3 == 2;
      beats = group_count(lmul2);
      producer = writer_op(t < 6 ? BUS_LOAD : BUS_ARITH, 5'd8, lmul2, 2'(pick(0, 3)), 100, 100, 0);
      for (int l = 0; l < LANES; l++)
        producer.lane_delay[l] = pick(1, 20);
      spread = pick(6, 24);
      producer.lane_delay[t % 4] = 0;
      producer.lane_delay[(t + 2) % 4] = spread;
      add(producer);
      add_wait(held ? beats + pick(1, spread) : beats);
      op = instr_op(5'd20, 1'b0, on_b ? 5'd4 : 5'd8, 1'b1, on_b ? 5'd8 : 5'd4, 1'b1, chance(30), 2'(pick(0, 3)),
                    lmul2, pick(1, 512));
      op.eager = 1'b1;
      op.expect_rf_mask = on_b ? 3'b010 : 3'b001;
      op.expect_rf = op.expect_rf_mask;
      add(op);
      add_drain();
      wait_drained();

      uop = {1'b0, 31'(seq - 1)};
      w = producer_of[8];
      if (!sb.by_uop.exists(uop) || w == null) begin
        fail($sformatf("split trial %0d: consumer or producer not found", t));
        continue;
      end
      x = sb.by_uop[uop];
      if (x.issued != x.groups)
        fail($sformatf("split trial %0d: %s issued %0d of %0d groups", t, x.name(), x.issued, x.groups));
      if (!held && (x.accept_cycle != w.first_final() || !(on_b ? x.b_pend : x.a_pend) ||
                    w.last_final() <= x.accept_cycle))
        fail($sformatf("split trial %0d: %s accepted in cycle %0d, final beats in cycles %0d to %0d", t, x.name(),
                       x.accept_cycle, w.first_final(), w.last_final()));
      if (held && (!w.split_by(op.head_cycle - 1) || x.accept_cycle != w.last_final() + 1 ||
                   (on_b ? x.b_pend : x.a_pend)))
        fail($sformatf("split trial %0d: %s held from cycle %0d, accepted in cycle %0d, final beats in cycles %0d to %0d",
                       t, x.name(), op.head_cycle, x.accept_cycle, w.first_final(), w.last_final()));
    end

    k_skew_max = 20;
    k_chain_pct = 90;
    k_rate_min = 20;
    k_rate_max = 60;
    gen_on = 1'b1;
    wait_cycles(1200);
    gen_on = 1'b0;
    wait_drained();
  endtask

  // every source pairing on both buses and the mask bus
  task automatic test_pairs();
    k_offer_pct = 100;
    for (int a_bus = 0; a_bus < 2; a_bus++)
      for (int b_bus = 0; b_bus < 2; b_bus++)
        for (int m = 0; m < 2; m++)
          for (int lmul2 = 0; lmul2 < 2; lmul2++) begin
            nolina_op op;
            add(writer_op(a_bus, 5'd8, lmul2, 2'(pick(0, 3)), pick(50, 100), 50, 0));
            add(writer_op(b_bus, 5'd12, lmul2, 2'(pick(0, 3)), pick(50, 100), 50, 0));
            if (m)
              add(writer_op(BUS_MASK, 5'd0, 1'b0, 2'd0, pick(30, 100), 100, 0));
            op = instr_op(5'd20, 1'b1, 5'd8, 1'b1, 5'd12, 1'b1, m, 2'(pick(0, 3)), lmul2, 512);
            op.hold_writers = k_lead;
            op.eager = 1'b1;
            add(op);
            add_drain();
          end
    // both slots on one tag, and two entries fed by both buses in one cycle
    for (int t = 0; t < 6; t++) begin
      nolina_op op;
      bit lmul2;
      lmul2 = t % 2;
      add(writer_op(t < 3 ? BUS_ARITH : BUS_LOAD, 5'd8, lmul2, 2'(pick(0, 3)), 100, 70, 0));
      add(writer_op(t < 3 ? BUS_LOAD : BUS_ARITH, 5'd12, lmul2, 2'(pick(0, 3)), 100, 70, 0));
      op = instr_op(5'd20, 1'b0, 5'd8, 1'b1, 5'd8, 1'b1, chance(50), 2'(pick(0, 3)), lmul2, 512);
      op.hold_writers = k_lead;
      op.eager = 1'b1;
      add(op);
      op = instr_op(5'd22, 1'b0, 5'd12, 1'b1, 5'd4, 1'b1, 1'b0, 2'(pick(0, 3)), lmul2, 512);
      op.hold_writers = k_lead;
      op.eager = 1'b1;
      add(op);
      add_drain();
    end
    wait_drained();
    k_chain_pct = 90;
    gen_on = 1'b1;
    wait_cycles(1000);
    gen_on = 1'b0;
    wait_drained();
  endtask

  // resets in mid-traffic, each followed by a transfer as early as allowed
  bit expect_first_accept;
  bit want_first_accept;
  bit reg_dropped;
  bit reg_traffic_on;
  logic [31:0] scratch_value;
  bit scratch_known;

  // the next core reset starts with an instruction on dsp_, to be taken in the first cycle of dsp_ready
  function automatic void offer_through_reset();
    nolina_op op;
    // then both slots wait on v0, a tag that every entry's slots hold from the reset
    op = instr_op(5'd22, 1'b0, 5'd0, 1'b1, 5'd0, 1'b1, 1'b0, 2'(pick(0, 3)), 1'b0, 256);
    op.eager = 1'b1;
    op.hold_writers = k_lead;
    op.expect_capture = 1'b1;
    steps.push_front(op);
    steps.push_front(writer_op(chance(50) ? BUS_LOAD : BUS_ARITH, 5'd0, 1'b0, 2'(pick(0, 3)), 100, 50, 20));
    if (offered == null) begin
      op = instr_op(5'd20, 1'b0, 5'd2, 1'b1, 5'd4, 1'b1, 1'b1, 2'd1, 1'b0, 77);
      op.eager = 1'b1;
      steps.push_front(op);
    end
    expect_first_accept = 1'b1;
  endfunction

  task automatic scratch_traffic();
    while (reg_traffic_on) begin
      logic [31:0] value;
      logic [31:0] rdata;
      bit err;
      value = $urandom;
      reg_access(1'b1, REG_SCRATCH, value, rdata, err);
      if (reg_dropped) begin
        reg_dropped = 1'b0;
        scratch_known = 1'b0;
        continue;
      end
      if (err)
        fail("SCRATCH write answered with reg_err");
      scratch_value = value;
      scratch_known = 1'b1;
      reg_access(1'b0, REG_SCRATCH, 32'd0, rdata, err);
      if (reg_dropped) begin
        reg_dropped = 1'b0;
        continue;
      end
      if (err || (scratch_known && rdata !== scratch_value))
        fail($sformatf("SCRATCH read %h (err %b), %h written", rdata, err, scratch_value));
    end
  endtask

  task automatic test_reset();
    gen_on = 1'b1;
    k_offer_pct = 90;
    for (int r = 0; r < 2; r++) begin
      wait_cycles(pick(400, 600));
      want_first_accept = 1'b1;
      core_reset(r == 0 ? 9 : 3);
      wait_cycles(8);
      reg_check(REG_ID, ID_VALUE, '1);
      if (expect_first_accept)
        fail("no dispatch seen after the core reset");
    end
    reg_traffic_on = 1'b1;
    fork
      scratch_traffic();
      begin
        wait_cycles(pick(150, 250));
        register_reset(6);
        wait_cycles(pick(200, 300));
        register_reset(2);
        wait_cycles(100);
        reg_traffic_on = 1'b0;
      end
    join
    wait_cycles(300);
    gen_on = 1'b0;
    wait_drained();
  endtask

  // register map, errors and the register port around a core reset
  // an access raised at the first reg_clk edge after a one-cycle reg_rst_n pulse, by a requester that samples
  // reg_ack on reg_clk; the pulse drops an earlier access after delay cycles
  task automatic reg_reset_then_access(int delay, bit read);
    logic [31:0] held;
    logic [31:0] rdata;
    logic [31:0] value;
    bit err;
    bit acked;
    held = 32'h5ca7_0000 | 32'(delay);
    reg_write(REG_SCRATCH, held);
    @(posedge reg_clk);
    #0.5;
    reg_we = !read;
    reg_addr = read ? REG_ID : REG_SCRATCH;
    reg_wdata = 32'hdead_0000 | 32'(delay);
    reg_req = 1'b1;
    repeat (delay) @(posedge reg_clk);
    register_reset(1);
    @(negedge reg_clk);
    for (int n = 0; n < 400 && reg_ack !== 1'b0; n++)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      finish_fail("reg_ack still high after a reg_rst_n pulse");
    @(posedge reg_clk);
    #0.5;
    reg_we = !read;
    reg_addr = REG_SCRATCH;
    reg_wdata = 32'h600d_0000 | 32'(delay);
    reg_req = 1'b1;
    acked = 1'b0;
    for (int n = 0; n < 400 && !acked; n++) begin
      @(negedge reg_clk);
      acked = reg_ack === 1'b1;
    end
    if (!acked)
      finish_fail("no acknowledge for the access after a reg_rst_n pulse");
    rdata = reg_rdata;
    err = reg_err;
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b0;
    reg_release();
    if (err)
      fail($sformatf("access after a reg_rst_n pulse %0d cycles into the previous one answered with reg_err", delay));
    if (read && rdata !== held)
      fail($sformatf("read of SCRATCH after a reg_rst_n pulse %0d cycles into a dropped read returned %h, holds %h",
                     delay, rdata, held));
    reg_read(REG_SCRATCH, value);
    if (!read && value !== (32'h600d_0000 | 32'(delay)))
      fail($sformatf("write of SCRATCH after a reg_rst_n pulse %0d cycles into a dropped write lost, SCRATCH %h",
                     delay, value));
  endtask

  // a write raised at the first reg_clk edge after reg_rst_n falls and held until it rises is not performed
  task automatic reg_request_in_reset(int cycles);
    logic [31:0] value;
    value = 32'h1111_0000 | 32'(cycles);
    reg_write(REG_SCRATCH, value);
    fork
      register_reset(cycles);
      begin
        @(negedge reg_rst_n);
        @(posedge reg_clk);
        #0.5;
        reg_we = 1'b1;
        reg_addr = REG_SCRATCH;
        reg_wdata = 32'hbad0_0000 | 32'(cycles);
        reg_req = 1'b1;
        @(posedge reg_rst_n);
        reg_req = 1'b0;
      end
    join
    repeat (8) @(posedge reg_clk);
    reg_check(REG_SCRATCH, value, '1);
  endtask

  task automatic test_regport();
    logic [31:0] value;
    logic [31:0] rdata;
    bit err;
    gen_on = 1'b1;
    k_offer_pct = 60;
    reg_check(REG_ID, ID_VALUE, '1);
    reg_check(8'h03, ID_VALUE, '1);
    reg_check(REG_BIST_STATUS, 32'd0, 32'h7);
    value = $urandom;
    reg_write(REG_SCRATCH, value);
    reg_check(REG_SCRATCH, value, '1);
    value = $urandom;
    reg_write(8'h06, value);
    reg_check(8'h05, value, '1);
    reg_unmapped(8'h0c, 1'b0);
    reg_unmapped(8'h24, 1'b1);
    reg_unmapped(8'hfc, 1'b1);
    for (int i = 0; i < 8; i++) begin
      logic [7:0] addr;
      addr = 8'($urandom);
      if (!register_mapped(addr))
        reg_unmapped(addr, chance(50));
    end
    reg_write(REG_BIST_INJECT, inject_value(1'b0, 13, 77));
    reg_check(REG_BIST_INJECT, inject_value(1'b0, 13, 77), 32'h8000_1fff);
    reg_write(REG_BIST_INJECT, 32'd0);
    reg_check(REG_BIST_INJECT, 32'd0, 32'h8000_1fff);
    reg_write(REG_BIST_CTRL, 32'h2);
    reg_check(REG_BIST_CTRL, 32'h2, 32'h3);
    reg_write(REG_BIST_CTRL, 32'h0);
    reg_check(REG_BIST_CTRL, 32'h0, 32'h3);
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_STATUS, value);
      if (value[4:0] > 5'(ENTRIES) || value[6:5] > 2'd2 || value[8] !== 1'b1)
        fail($sformatf("STATUS %h during traffic", value));
    end
    gen_on = 1'b0;
    wait_drained();
    wait_cycles(10);
    reg_check(REG_STATUS, status_value(0, 0, 1'b1), 32'h1ff);

    // a core reset while an acknowledged request is still held
    reg_write(REG_SCRATCH, 32'h1111_1111);
    reg_raise(1'b1, REG_SCRATCH, 32'h2222_2222);
    reg_await(rdata, err);
    if (err)
      fail("SCRATCH write answered with reg_err");
    core_reset(10);
    wait_cycles(40);
    if (reg_ack !== 1'b1 || reg_err !== 1'b0)
      fail("acknowledge not held across a core reset while the request stays high");
    reg_release();
    reg_read(REG_SCRATCH, value);
    if (value !== 32'h2222_2222 && value !== 32'd0)
      fail($sformatf("SCRATCH reads %h after a core reset", value));

    // a request raised while the core is in reset is refused
    fork
      core_reset(40);
      begin
        wait_cycles(8);
        reg_raise(1'b1, REG_SCRATCH, 32'hbad0_bad0);
        reg_await(rdata, err);
        if (!err)
          fail("request raised during a core reset acknowledged without reg_err");
        reg_release();
      end
    join
    wait_cycles(8);
    reg_read(REG_SCRATCH, value);
    if (value === 32'hbad0_bad0)
      fail("request raised during a core reset was performed");
    reg_check(REG_ID, ID_VALUE, '1);

    // the register port's own reset alone, then an access at once
    for (int delay = 0; delay < 9; delay++) begin
      reg_reset_then_access(delay, 1'b0);
      reg_reset_then_access(delay, 1'b1);
    end
    for (int cycles = 1; cycles < 4; cycles++)
      reg_request_in_reset(cycles);

    gen_on = 1'b1;
    reg_traffic_on = 1'b1;
    fork
      scratch_traffic();
      begin
        wait_cycles(600);
        reg_traffic_on = 1'b0;
      end
    join
    gen_on = 1'b0;
    wait_drained();
  endtask

  // memory BIST through the register port
  bit ready_hist[];

  task automatic run_bist(bit checkerboard, bit inject, int macro, int word);
    logic [31:0] status;
    logic [31:0] value;
    int started;
    int last_busy;
    int polls;
    reg_write(REG_BIST_INJECT, inject_value(inject, macro, word));
    reg_write(REG_BIST_CTRL, {30'd0, checkerboard, 1'b1});
    started = cycle;
    bist_hold = 1'b1;
    reg_check(REG_ID, ID_VALUE, '1);
    reg_write(REG_BIST_CTRL, {30'd0, checkerboard, 1'b1});
    reg_read(REG_STATUS, value);
    if (value[8] !== 1'b0)
      fail($sformatf("STATUS %h during BIST shows dispatch active", value));
    last_busy = cycle;
    polls = 0;
    do begin
      int asked;
      asked = cycle;
      reg_read(REG_BIST_STATUS, status);
      if (status[0])
        last_busy = asked;
      polls++;
      if (polls > 800)
        finish_fail("BIST never finished");
    end while (status[0]);
    for (int k = started + 3; k <= last_busy; k++)
      if (ready_hist[k])
        fail($sformatf("dsp_ready high in cycle %0d while BIST was requested or running", k));
    if (status[2:0] !== bist_status_expected(inject, macro)[2:0])
      fail($sformatf("BIST_STATUS %h after a run with injection %b on macro %0d", status, inject, macro));
    reg_check(REG_BIST_FAIL_LANE, bist_fail_lane_expected(inject, macro), '1);
    reg_check(REG_BIST_FAIL_MASK, {30'd0, bist_fail_mask_expected(inject, macro)}, 32'h3);
    reg_check(REG_BIST_STATUS, bist_status_expected(inject, macro), 32'h7);
    reg_write(REG_BIST_INJECT, 32'd0);
    bist_hold = 1'b0;
    wait_cycles(40);
    polls = 0;
    for (int k = last_busy + 1; k < cycle; k++)
      if (ready_hist[k])
        polls++;
    if (polls == 0)
      fail("dsp_ready not raised after BIST");
    $display("BIST %s background, injection %b on macro %0d word %0d: status %h", checkerboard ? "checkerboard" : "solid",
             inject, macro, word, status);
  endtask

  task automatic test_bist();
    k_offer_pct = 90;
    run_bist(1'b0, 1'b0, 0, 0);
    gen_on = 1'b1;
    wait_cycles(200);
    gen_on = 1'b0;
    wait_drained();
    run_bist(1'b1, 1'b1, pick(0, 31), pick(0, 127));
    run_bist(1'b0, 1'b1, MASK_MACRO_FIRST + pick(0, 1), pick(0, 63));
    gen_on = 1'b1;
    wait_cycles(200);
    // requested with instructions in the queue and the entries, which must drain first
    run_bist(1'b1, 1'b0, 0, 0);
    wait_cycles(200);
    gen_on = 1'b0;
    wait_drained();
  endtask

  // workload: back-to-back LMUL-2 issue, chained traffic and the virus phase
  int virus_first_seq;
  int virus_last_seq;
  real lmul2_cycles;

  function automatic int capture_bits_max();
    int bits[int];
    int best;
    best = 0;
    foreach (beat_cycle[i])
      if (beat_writer[i].captured) begin
        int key;
        key = 4 * beat_cycle[i] + beat_lane[i];
        if (!bits.exists(key))
          bits[key] = 0;
        bits[key] += beat_bits[i];
        if (bits[key] > best)
          best = bits[key];
      end
    return best;
  endfunction

  bit iss_hist[];
  int virus_start_cycle;
  int virus_end_cycle;

  function automatic void virus_statistics();
    int issues;
    int both;
    int span;
    int busy[int];
    span = virus_end_cycle - virus_start_cycle + 1;
    issues = 0;
    for (int k = virus_start_cycle; k <= virus_end_cycle; k++)
      if (iss_hist[k])
        issues++;
    foreach (beat_cycle[i])
      if (beat_cycle[i] >= virus_start_cycle && beat_cycle[i] <= virus_end_cycle && beat_writer[i].captured &&
          beat_writer[i].bus != BUS_MASK) begin
        int key;
        key = 4 * beat_cycle[i] + beat_lane[i];
        if (!busy.exists(key))
          busy[key] = 0;
        busy[key] += beat_bits[i];
      end
    both = 0;
    foreach (busy[key])
      if (busy[key] == 256)
        both++;
    $display("virus: %0d cycles, a group issued in %0d, both buses capturing full beats in %0d of %0d lane cycles",
             span, issues, both, 4 * span);
  endfunction

  task automatic test_workload();
    int first;
    int last;
    int base;
    k_offer_pct = 100;
    base = seq;
    for (int i = 0; i < 24; i++)
      add(ready_lmul2(1'b0, 5'(2 * pick(3, 14)), chance(30)));
    wait_drained();
    first = 1 << 30;
    last = 0;
    foreach (sb.by_uop[u])
      if (sb.by_uop[u].seq >= base) begin
        if (sb.by_uop[u].iss_cycle[0] < first)
          first = sb.by_uop[u].iss_cycle[0];
        if (sb.by_uop[u].iss_cycle[7] > last)
          last = sb.by_uop[u].iss_cycle[7];
      end
    lmul2_cycles = real'(last - first + 1) / 24.0;

    default_knobs();
    gen_on = 1'b1;
    wait_cycles(1500);
    gen_on = 1'b0;
    wait_drained();

    // virus: each consumer chains on the previous one's result and on a load, both at full rate
    k_pick_oldest = 1'b1;
    k_rate_min = 100;
    k_rate_max = 100;
    k_full_pct = 100;
    k_fu_min = 1;
    k_fu_max = 1;
    k_skew_max = 0;
    k_offer_pct = 100;
    virus_first_seq = seq + 4;
    virus_last_seq = seq + 115;
    for (int i = 0; i < 120; i++) begin
      nolina_op op;
      logic [4:0] previous;
      logic [4:0] load;
      logic [1:0] sew;
      previous = i == 0 ? 5'd26 : 5'(2 * (1 + (i - 1) % 6));
      load = 5'(2 * (7 + i % 6));
      sew = 2'(pick(0, 3));
      add(writer_op(BUS_LOAD, load, 1'b1, sew, 100, 100, 100000));
      op = instr_op(5'(2 * (1 + i % 6)), 1'b1, i % 2 ? load : previous, 1'b1, i % 2 ? previous : load, 1'b1, chance(50),
                    sew, 1'b1, 512);
      op.hold_writers = k_lead;
      op.eager = 1'b1;
      add(op);
    end
    wait_drained();
  endtask

  task automatic test_random();
    k_offer_pct = pick(50, 100);
    k_writer_pct = pick(20, 50);
    k_result_pct = pick(30, 80);
    k_lmul2_pct = pick(0, 100);
    k_mask_pct = pick(0, 60);
    k_chain_pct = pick(30, 95);
    k_vl_full_pct = pick(20, 80);
    k_rate_min = pick(10, 60);
    k_rate_max = pick(k_rate_min, 100);
    k_full_pct = pick(0, 100);
    k_fu_min = pick(1, 3);
    k_fu_max = pick(k_fu_min, 8);
    k_delay_max = pick(0, 20);
    k_skew_max = pick(0, 12);
    k_load_pct = pick(20, 80);
    k_mask_writer_pct = pick(5, 25);
    $display("random knobs: offer %0d writer %0d result %0d lmul2 %0d mask %0d chain %0d rate %0d-%0d full %0d",
             k_offer_pct, k_writer_pct, k_result_pct, k_lmul2_pct, k_mask_pct, k_chain_pct, k_rate_min, k_rate_max,
             k_full_pct);
    gen_on = 1'b1;
    wait_cycles(2500);
    gen_on = 1'b0;
    wait_drained();
  endtask

  // main

  task automatic finish_pass();
    wait_cycles(10);
    sb.check_busy(cycle - 5);
    if (sb.errors > 0 || rule_failures > 0)
      finish_fail($sformatf("%0d check failures, %0d rule failures", sb.errors, rule_failures));
    $display("%0d instructions, %0d groups (%0d captured, %0d from LATE sources), %0d at minimum latency, chained latency %0d",
             sb.completed, sb.issued_groups, sb.captured_groups, sb.late_groups, sb.min_latency_hits,
             sb.chain_latency_max);
    if (test == "workload")
      virus_statistics();
    if (test == "workload") begin
      $display("FIGURE lmul2_issue_cycles %0.2f", lmul2_cycles);
      $display("FIGURE lane_capture_bits %0d", capture_bits_max());
      $display("FIGURE chain_latency_cycles %0d", sb.chain_latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "chain";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    max_cycles = 40000;
    trace = $test$plusargs("trace");
    hang_limit = 3000;
    default_knobs();
    ready_hist = new[max_cycles + 100];
    iss_hist = new[max_cycles + 100];
    sb = new(max_cycles + 100);
    for (int r = 0; r < 32; r++) begin
      rf[r] = random_pair()[2047:0];
      arch[r] = rf[r];
      producer_of[r] = null;
    end
    virus_first_seq = -1;
    virus_last_seq = -1;
    cycle = 0;
    in_reset = 1'b0;
    rst_fall = -100;
    quiet_until = 0;
    ready_due = -1;
    seq = 0;
    writer_count = 0;
    offered = null;
    gen_on = 1'b0;
    bist_hold = 1'b0;
    expect_first_accept = 1'b0;
    want_first_accept = 1'b0;
    reg_dropped = 1'b0;
    reg_traffic_on = 1'b0;
    last_progress = 0;
    reg_reset_cycles = 0;
    reg_ack_prev = 1'b0;
    reg_req_prev = 1'b0;
    reg_payload = '0;
    reg_ack_linger = 0;
    seen_busy = '0;
    seen_ready = 1'b0;
    start_valid = 1'b0;
    start_bus = '0;
    start_tag = '0;
    start_lmul2 = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    {reg_we, reg_addr, reg_wdata} = '0;
    idle_dispatch();
    bus_valid = '0;
    msk_valid = 1'b0;
    fork
      begin
        repeat (4) @(posedge reg_clk);
        #3.3;
        reg_rst_n = 1'b1;
      end
    join_none
    repeat (10) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_cycles(12);
    $display("nolina_tb: test %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "chain": test_chain(2500);
      "bypass": test_bypass();
      "full": test_full();
      "hazard": test_hazard();
      "late": test_late();
      "split": test_split();
      "pairs": test_pairs();
      "reset": test_reset();
      "regport": test_regport();
      "bist": test_bist();
      "workload": test_workload();
      "random": test_random();
      default: finish_fail($sformatf("unknown test %s", test));
    endcase
    wait_drained();
    finish_pass();
  end

endmodule
