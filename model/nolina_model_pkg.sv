package nolina_model_pkg;

  localparam int LANES = 4;
  localparam int ENTRIES = 16;

  localparam int BUS_ARITH = 0;
  localparam int BUS_LOAD = 1;
  localparam int BUS_MASK = 2;

  localparam int NEVER = -1;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h4e56_5253;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_BIST_CTRL = 8'h10;
  localparam logic [7:0] REG_BIST_STATUS = 8'h14;
  localparam logic [7:0] REG_BIST_FAIL_LANE = 8'h18;
  localparam logic [7:0] REG_BIST_FAIL_MASK = 8'h1c;
  localparam logic [7:0] REG_BIST_INJECT = 8'h20;

  localparam int MASK_MACRO_FIRST = 32;
  localparam int MACROS = 34;

  typedef logic [2047:0] vreg_t;
  typedef logic [4095:0] vpair_t;

  typedef struct packed {
    logic valid;
    logic [31:0] uop;
    logic [4:0] vd;
    logic [1:0] sew;
    logic [2:0] group;
    logic first;
    logic last;
    logic [2:0] rf;
    logic mask_en;
    logic [63:0] mask;
    logic [3:0][127:0] opd_a;
    logic [3:0][127:0] opd_b;
  } issue_obs_t;

  typedef struct packed {
    logic [2:0] valid;
    logic [4:0] reg0;
    logic [4:0] reg1;
    logic [4:0] reg2;
    logic [1:0] group;
  } rfr_obs_t;

  // element layout

  function automatic int elements_per_lane(logic [1:0] sew);
    return 16 >> sew;
  endfunction

  function automatic int group_count(bit lmul2);
    return lmul2 ? 8 : 4;
  endfunction

  function automatic int share_bytes(bit lmul2);
    return lmul2 ? 128 : 64;
  endfunction

  function automatic int vlmax(logic [1:0] sew, bit lmul2);
    return group_count(lmul2) * (64 >> sew);
  endfunction

  // lane share byte offset to the byte index of a register pair (base in the low half)
  function automatic int pair_byte(int offset, int lane);
    return 64 * (offset / 16) + 16 * lane + offset % 16;
  endfunction

  function automatic int active_elements(int vl, logic [1:0] sew, int group, int lane);
    int first;
    int epg;
    epg = elements_per_lane(sew);
    first = (4 * group + lane) * epg;
    if (vl <= first)
      return 0;
    if (vl - first >= epg)
      return epg;
    return vl - first;
  endfunction

  function automatic logic [127:0] operand_chunk(vpair_t value, int group, int lane, logic [1:0] sew, int vl);
    logic [127:0] chunk;
    int keep;
    chunk = value[512 * group + 128 * lane +: 128];
    keep = active_elements(vl, sew, group, lane) << sew;
    for (int b = 0; b < 16; b++)
      if (b >= keep)
        chunk[8 * b +: 8] = 8'h00;
    return chunk;
  endfunction

  function automatic logic [511:0] rf_group_chunk(vpair_t value, int group);
    return value[512 * group +: 512];
  endfunction

  // mask bits of a group: 512 / SEW bits from bit group * (64 >> sew) of v0
  function automatic logic [63:0] mask_bits(logic [511:0] v0, logic [1:0] sew, int group);
    logic [63:0] bits;
    int count;
    count = 64 >> sew;
    bits = '0;
    for (int i = 0; i < count; i++)
      bits[i] = v0[group * count + i];
    return bits;
  endfunction

  function automatic int mask_word(logic [1:0] sew, int group);
    return group >> sew;
  endfunction

  function automatic logic [31:0] group_registers(logic [4:0] base, bit lmul2);
    logic [31:0] regs;
    regs = '0;
    regs[base] = 1'b1;
    if (lmul2)
      regs[base + 5'd1] = 1'b1;
    return regs;
  endfunction

  // beat geometry, in bytes of the lane share
  function automatic int beat_start(logic [1:0] sew, logic [6:0] pos);
    return int'(pos) << sew;
  endfunction

  function automatic int beat_length(logic [1:0] sew, logic [3:0] cnt);
    return (int'(cnt) + 1) << sew;
  endfunction

  function automatic bit beat_in_group(logic [1:0] sew, logic [6:0] pos, logic [3:0] cnt);
    return (beat_start(sew, pos) % 16) + beat_length(sew, cnt) <= 16;
  endfunction

  // register values

  function automatic bit register_mapped(logic [7:0] addr);
    case ({addr[7:2], 2'b00})
      REG_ID, REG_SCRATCH, REG_STATUS, REG_BIST_CTRL, REG_BIST_STATUS,
      REG_BIST_FAIL_LANE, REG_BIST_FAIL_MASK, REG_BIST_INJECT:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] status_value(int valid_entries, int queue_places, bit active);
    return {23'd0, active, 1'b0, 2'(queue_places), 5'(valid_entries)};
  endfunction

  function automatic logic [31:0] bist_fail_lane_expected(bit inject, int macro);
    if (inject && macro < MASK_MACRO_FIRST)
      return 32'd1 << macro;
    return '0;
  endfunction

  function automatic logic [1:0] bist_fail_mask_expected(bit inject, int macro);
    if (inject && macro >= MASK_MACRO_FIRST && macro < MACROS)
      return 2'd1 << (macro - MASK_MACRO_FIRST);
    return '0;
  endfunction

  function automatic logic [31:0] bist_status_expected(bit inject, int macro);
    return {29'd0, inject && macro < MACROS, 1'b1, 1'b0};
  endfunction

  function automatic logic [31:0] inject_value(bit enable, int macro, int word);
    return {enable, 18'd0, 7'(word), 6'(macro)};
  endfunction

  // a producer of one register group, on one bus

  class nolina_writer;
    int id;
    int bus;
    logic [4:0] tag;
    bit lmul2;
    logic [1:0] sew;
    vpair_t data;
    int total;
    int sent[LANES];
    int done_cycle[LANES][8];
    int final_cycle[LANES];
    int start_cycle;
    int rate;
    int full_pct;
    int beat_bytes;
    int hold[LANES];
    int group_ready[8];
    bit station;
    bit captured;
    bit aborted;

    function new(int id, int bus, logic [4:0] tag, bit lmul2, logic [1:0] sew, int start_cycle);
      this.id = id;
      this.bus = bus;
      this.tag = tag;
      this.lmul2 = bus == BUS_MASK ? 1'b0 : lmul2;
      this.sew = sew;
      this.start_cycle = start_cycle;
      this.total = bus == BUS_MASK ? 8 : share_bytes(lmul2);
      this.rate = 100;
      this.full_pct = 100;
      this.beat_bytes = 16;
      for (int g = 0; g < 8; g++)
        group_ready[g] = start_cycle;
      for (int l = 0; l < LANES; l++) begin
        hold[l] = start_cycle;
        sent[l] = 0;
        final_cycle[l] = NEVER;
        for (int g = 0; g < 8; g++)
          done_cycle[l][g] = NEVER;
      end
    endfunction

    function logic [31:0] registers();
      return group_registers(tag, lmul2);
    endfunction

    function bit complete_by(int c);
      for (int l = 0; l < LANES; l++)
        if (final_cycle[l] == NEVER || final_cycle[l] > c)
          return 1'b0;
      return 1'b1;
    endfunction

    // some lanes have seen the final beat by cycle c and others not
    function bit split_by(int c);
      bit some;
      some = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (final_cycle[l] != NEVER && final_cycle[l] <= c)
          some = 1'b1;
      return some && !complete_by(c);
    endfunction

    function int first_final();
      int m;
      m = NEVER;
      for (int l = 0; l < LANES; l++)
        if (final_cycle[l] != NEVER && (m == NEVER || final_cycle[l] < m))
          m = final_cycle[l];
      return m;
    endfunction

    function int last_final();
      int m;
      m = 0;
      for (int l = 0; l < LANES; l++) begin
        if (final_cycle[l] == NEVER)
          return NEVER;
        if (final_cycle[l] > m)
          m = final_cycle[l];
      end
      return m;
    endfunction

    // group g (a word for the mask bus) complete in every lane by cycle c
    function bit unit_done_by(int g, int c);
      for (int l = 0; l < LANES; l++)
        if (done_cycle[l][g] == NEVER || done_cycle[l][g] > c)
          return 1'b0;
      return 1'b1;
    endfunction

    function int unit_done(int g);
      int m;
      m = 0;
      for (int l = 0; l < LANES; l++) begin
        if (done_cycle[l][g] == NEVER)
          return NEVER;
        if (done_cycle[l][g] > m)
          m = done_cycle[l][g];
      end
      return m;
    endfunction

    // bytes a lane may send by cycle c (results follow the issue of their groups)
    function int available(int c);
      int n;
      n = 0;
      while (n < total / 16 && group_ready[n] != NEVER && group_ready[n] <= c)
        n++;
      return bus == BUS_MASK ? total : 16 * n;
    endfunction

    function bit any_sent();
      for (int l = 0; l < LANES; l++)
        if (sent[l] != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit finished();
      for (int l = 0; l < LANES; l++)
        if (sent[l] < total)
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // one dispatched instruction and what it must read

  class nolina_instr;
    int seq;
    logic [31:0] uop;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [1:0] sew;
    bit lmul2;
    int vl;
    bit a_en;
    bit a_pend;
    bit b_en;
    bit b_pend;
    bit vm;
    bit m_pend;
    bit has_result;
    vpair_t a_value;
    vpair_t b_value;
    logic [511:0] m_value;
    nolina_writer a_writer;
    nolina_writer b_writer;
    nolina_writer m_writer;
    nolina_writer result;
    int accept_cycle;
    int groups;
    int issued;
    int iss_cycle[8];
    bit rf_known;
    logic [2:0] rf;
    logic [2:0] missed;
    logic [2:0] expect_rf_mask;
    logic [2:0] expect_rf;

    function new();
      issued = 0;
      rf_known = 1'b0;
      rf = '0;
      missed = '0;
      expect_rf_mask = '0;
      expect_rf = '0;
      a_writer = null;
      b_writer = null;
      m_writer = null;
      result = null;
    endfunction

    function logic [31:0] source_registers();
      logic [31:0] regs;
      regs = '0;
      if (a_en)
        regs |= group_registers(vs1, lmul2);
      if (b_en)
        regs |= group_registers(vs2, lmul2);
      if (!vm)
        regs[0] = 1'b1;
      return regs;
    endfunction

    function logic [4:0] rf_register(logic [4:0] base, int group);
      return base + ((lmul2 && group >= 4) ? 5'd1 : 5'd0);
    endfunction

    function string name();
      string a;
      string b;
      string m;
      a = $sformatf("vs1 %0d", vs1);
      if (!a_en)
        a = {a, " off"};
      else if (a_pend)
        a = {a, " pending"};
      b = $sformatf("vs2 %0d", vs2);
      if (!b_en)
        b = {b, " off"};
      else if (b_pend)
        b = {b, " pending"};
      m = vm ? "unmasked" : (m_pend ? "mask pending" : "masked");
      return $sformatf("uop %0h (vd %0d, %s, %s, %s, sew %0d, lmul %0d, vl %0d)", uop, vd, a, b, m, sew,
                       lmul2 ? 2 : 1, vl);
    endfunction
  endclass

  // issue scoreboard

  class nolina_scoreboard;
    int errors;
    int cycle;
    nolina_instr inflight[$];
    nolina_instr by_uop[logic [31:0]];
    int last_iss_cycle;
    int youngest_granted_seq;
    int chain_latency_max;
    int min_latency_hits;
    int captured_groups;
    int late_groups;
    int issued_groups;
    int completed;
    rfr_obs_t rfr_prev;
    logic [2:0][511:0] rf_prev;
    int rfr_prev_cycle;
    int history;
    logic [31:0] busy_seen[];
    logic [31:0] busy_allowed[];
    logic [31:0] busy_required[];
    bit busy_recorded[];

    function new(int history);
      this.history = history;
      busy_seen = new[history];
      busy_allowed = new[history];
      busy_required = new[history];
      busy_recorded = new[history];
      for (int k = 0; k < history; k++) begin
        busy_seen[k] = '0;
        busy_allowed[k] = '0;
        busy_required[k] = '0;
        busy_recorded[k] = 1'b0;
      end
      errors = 0;
      last_iss_cycle = -100;
      youngest_granted_seq = -1;
      chain_latency_max = 0;
      min_latency_hits = 0;
      captured_groups = 0;
      late_groups = 0;
      issued_groups = 0;
      completed = 0;
      rfr_prev = '0;
      rf_prev = '0;
      rfr_prev_cycle = -100;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void accept(nolina_instr instr);
      instr.groups = group_count(instr.lmul2);
      inflight.push_back(instr);
      by_uop[instr.uop] = instr;
    endfunction

    function int outstanding();
      return inflight.size();
    endfunction

    // a pending source is covered at select cycle s when its producer has finished
    // (a LATE slot is full from then), or when it is known to capture and the group is in
    function bit source_covered(nolina_writer w, bit captures, int unit, int s);
      if (w == null)
        return 1'b1;
      if (w.complete_by(s - 1))
        return 1'b1;
      return captures && w.unit_done_by(unit, s - 1);
    endfunction

    function bit known_eligible(nolina_instr x, int s);
      int g;
      g = x.issued;
      if (g >= x.groups)
        return 1'b0;
      if (x.a_en && x.a_pend && !source_covered(x.a_writer, x.rf_known && !x.rf[0], g, s))
        return 1'b0;
      if (x.b_en && x.b_pend && !source_covered(x.b_writer, x.rf_known && !x.rf[1], g, s))
        return 1'b0;
      if (!x.vm && x.m_pend && !source_covered(x.m_writer, x.rf_known && !x.rf[2], mask_word(x.sew, g), s))
        return 1'b0;
      return 1'b1;
    endfunction

    // the oldest eligible entry is granted in every select cycle
    function string check_select(int cyc, issue_obs_t iss);
      int s;
      int granted_seq;
      int armed_below;
      s = cyc - 3;
      granted_seq = -1;
      if (iss.valid && by_uop.exists(iss.uop))
        granted_seq = by_uop[iss.uop].seq;
      armed_below = granted_seq > youngest_granted_seq ? granted_seq : youngest_granted_seq;
      foreach (inflight[i]) begin
        nolina_instr x;
        x = inflight[i];
        if (x.seq == granted_seq)
          break;
        if (x.issued == 0 && x.seq >= armed_below)
          continue;
        if (known_eligible(x, s)) begin
          if (iss.valid)
            return $sformatf("select cycle %0d granted uop %0h although older %s was eligible for group %0d",
                             s, iss.uop, x.name(), x.issued);
          return $sformatf("select cycle %0d granted nothing although %s was eligible for group %0d",
                           s, x.name(), x.issued);
        end
      end
      return "";
    endfunction

    function void check_idle(int cyc, issue_obs_t iss);
      issue_obs_t zero;
      zero = '0;
      if (iss != zero)
        fail("issue outputs or operands not zero without iss_valid");
      if (rfr_prev.valid != 0 && rfr_prev_cycle == cyc - 1)
        fail($sformatf("register-file request %b in cycle %0d without an issue in cycle %0d",
                       rfr_prev.valid, cyc - 1, cyc));
    endfunction

    function void check_operand(string which, nolina_instr x, int slot, bit used, vpair_t value,
                                nolina_writer w, issue_obs_t iss, int g, int cyc, ref int last_beat,
                                ref bit captured, ref bit late);
      logic [3:0][127:0] opd;
      opd = slot == 0 ? iss.opd_a : iss.opd_b;
      for (int l = 0; l < LANES; l++) begin
        logic [127:0] expected;
        expected = (!used || iss.rf[slot]) ? 128'd0 : operand_chunk(value, g, l, x.sew, x.vl);
        if (opd[l] !== expected)
          fail($sformatf("%s group %0d lane %0d operand %s: got %h expected %h", x.name(), g, l, which,
                         opd[l], expected));
      end
      if (!used)
        return;
      if (iss.rf[slot]) begin
        if (rf_prev[slot] !== rf_group_chunk(value, g))
          fail($sformatf("%s group %0d: register file returned %h for operand %s, the consumer must read %h",
                         x.name(), g, rf_prev[slot], which, rf_group_chunk(value, g)));
        if (w != null) begin
          late = 1'b1;
          if (!w.complete_by(cyc - 2))
            fail($sformatf("%s group %0d: operand %s read from the register file before every lane saw the final beat",
                           x.name(), g, which));
        end
      end else if (w != null) begin
        int d;
        captured = 1'b1;
        w.captured = 1'b1;
        d = w.unit_done(g);
        if (d == NEVER || cyc < d + 4)
          fail($sformatf("%s group %0d: operand %s issued in cycle %0d before its beats could be captured (group complete in cycle %0d)",
                         x.name(), g, which, cyc, d));
        if (d > last_beat)
          last_beat = d;
      end
    endfunction

    function void check_issue(int cyc, issue_obs_t iss);
      nolina_instr x;
      int g;
      int last_beat;
      bit captured;
      bit late;
      logic [2:0] rf_expected;
      logic [2:0] rf_free;
      if (!by_uop.exists(iss.uop)) begin
        fail($sformatf("issue of unknown uop %h", iss.uop));
        return;
      end
      x = by_uop[iss.uop];
      if (x.issued >= x.groups) begin
        fail($sformatf("%s issued a group after its last", x.name()));
        return;
      end
      g = x.issued;
      if (iss.group != 3'(g))
        fail($sformatf("%s issued group %0d, expected group %0d", x.name(), iss.group, g));
      if (iss.first != (g == 0) || iss.last != (g == x.groups - 1))
        fail($sformatf("%s group %0d: iss_first %b iss_last %b", x.name(), g, iss.first, iss.last));
      if (iss.vd != x.vd || iss.sew != x.sew || iss.mask_en != !x.vm)
        fail($sformatf("%s group %0d: iss_vd %0d iss_sew %0d iss_mask_en %b", x.name(), g, iss.vd, iss.sew,
                       iss.mask_en));

      // register-file use
      rf_expected = {!x.vm && !x.m_pend, x.b_en && !x.b_pend, x.a_en && !x.a_pend};
      rf_free = {!x.vm && x.m_pend, x.b_en && x.b_pend, x.a_en && x.a_pend};
      if ((iss.rf & ~rf_free) != rf_expected)
        fail($sformatf("%s group %0d: iss_rf %b, sources ready at dispatch %b", x.name(), g, iss.rf, rf_expected));
      if (x.rf_known && iss.rf != x.rf)
        fail($sformatf("%s group %0d: iss_rf %b changed from %b", x.name(), g, iss.rf, x.rf));
      if (((iss.rf ^ x.expect_rf) & x.expect_rf_mask) != 0)
        fail($sformatf("%s group %0d: iss_rf %b, expected %b for the sources in %b", x.name(), g, iss.rf,
                       x.expect_rf, x.expect_rf_mask));
      if ((x.missed & rf_free & ~iss.rf) != 0)
        fail($sformatf("%s group %0d: a source whose beats passed before dispatch is taken from the buffers (iss_rf %b)",
                       x.name(), g, iss.rf));
      x.rf_known = 1'b1;
      x.rf = iss.rf;

      // register-file requests one cycle earlier
      if (rfr_prev_cycle != cyc - 1)
        fail("register-file request not sampled in the cycle before the issue");
      if (rfr_prev.valid != iss.rf)
        fail($sformatf("%s group %0d: rfr_valid %b in the previous cycle, iss_rf %b", x.name(), g,
                       rfr_prev.valid, iss.rf));
      if (rfr_prev.reg0 != (iss.rf[0] ? x.rf_register(x.vs1, g) : 5'd0) ||
          rfr_prev.reg1 != (iss.rf[1] ? x.rf_register(x.vs2, g) : 5'd0) ||
          rfr_prev.reg2 != 5'd0 ||
          rfr_prev.group != (iss.rf != 0 ? 2'(g) : 2'd0))
        fail($sformatf("%s group %0d: rfr_reg0 %0d rfr_reg1 %0d rfr_reg2 %0d rfr_group %0d", x.name(), g,
                       rfr_prev.reg0, rfr_prev.reg1, rfr_prev.reg2, rfr_prev.group));

      last_beat = -1;
      captured = 1'b0;
      late = 1'b0;
      check_operand("A", x, 0, x.a_en, x.a_value, x.a_en && x.a_pend ? x.a_writer : null, iss, g, cyc,
                    last_beat, captured, late);
      check_operand("B", x, 1, x.b_en, x.b_value, x.b_en && x.b_pend ? x.b_writer : null, iss, g, cyc,
                    last_beat, captured, late);

      // mask bits
      if (x.vm || iss.rf[2]) begin
        if (iss.mask != 64'd0)
          fail($sformatf("%s group %0d: iss_mask %h must be zero", x.name(), g, iss.mask));
      end else if (iss.mask !== mask_bits(x.m_value, x.sew, g)) begin
        fail($sformatf("%s group %0d: iss_mask %h expected %h", x.name(), g, iss.mask,
                       mask_bits(x.m_value, x.sew, g)));
      end
      if (!x.vm && iss.rf[2] && rf_prev[2] !== x.m_value)
        fail($sformatf("%s group %0d: register file returned %h for v0, the consumer must read %h", x.name(), g,
                       rf_prev[2], x.m_value));
      if (!x.vm && x.m_pend) begin
        nolina_writer w;
        w = x.m_writer;
        if (iss.rf[2]) begin
          late = 1'b1;
          if (!w.complete_by(cyc - 2))
            fail($sformatf("%s group %0d: mask read from the register file before its final word", x.name(), g));
        end else begin
          int d;
          captured = 1'b1;
          w.captured = 1'b1;
          d = w.unit_done(mask_word(x.sew, g));
          if (d == NEVER || cyc < d + 4)
            fail($sformatf("%s group %0d: mask issued in cycle %0d before word %0d could be captured",
                           x.name(), g, cyc, mask_word(x.sew, g)));
          if (d > last_beat)
            last_beat = d;
        end
      end

      // chained latency of groups that the last beat made eligible and nothing else delayed
      if (captured && !late) begin
        int ready_select;
        int pointer_select;
        captured_groups++;
        ready_select = last_beat + 1;
        pointer_select = g == 0 ? -1000 : x.iss_cycle[g - 1] - 2;
        if (ready_select >= pointer_select && last_iss_cycle < ready_select + 3) begin
          if (cyc - last_beat > chain_latency_max)
            chain_latency_max = cyc - last_beat;
          if (cyc - last_beat == 4)
            min_latency_hits++;
        end
      end
      if (late)
        late_groups++;

      x.iss_cycle[g] = cyc;
      x.issued++;
      issued_groups++;
      last_iss_cycle = cyc;
      if (x.seq > youngest_granted_seq)
        youngest_granted_seq = x.seq;
      if (x.issued == x.groups)
        retire(x, cyc - 3, 1'b0);
    endfunction

    // busy set bounds of a finished or dropped instruction
    function void retire(nolina_instr x, int last_select, bit dropped);
      int first;
      first = x.accept_cycle + 1;
      for (int k = first; k <= last_select && k < history; k++)
        busy_allowed[k] |= x.source_registers();
      if (!dropped) begin
        mark_required(x, x.a_en, group_registers(x.vs1, x.lmul2), x.a_pend, x.rf[0], x.a_writer, first, last_select);
        mark_required(x, x.b_en, group_registers(x.vs2, x.lmul2), x.b_pend, x.rf[1], x.b_writer, first, last_select);
        mark_required(x, !x.vm, 32'd1, x.m_pend, x.rf[2], x.m_writer, first, last_select);
        completed++;
      end
      foreach (inflight[i])
        if (inflight[i] == x) begin
          inflight.delete(i);
          break;
        end
    endfunction

    function void mark_required(nolina_instr x, bit used, logic [31:0] regs, bit pending, bit late,
                                nolina_writer w, int first, int last_select);
      int last;
      if (!used)
        return;
      last = last_select;
      if (pending && !late) begin
        int f;
        f = w.last_final();
        if (f != NEVER && f + 1 < last)
          last = f + 1;
      end
      for (int k = first; k <= last && k < history; k++)
        busy_required[k] |= regs;
    endfunction

    function void record_busy(int cyc, logic [31:0] busy);
      if (cyc >= 0 && cyc < history) begin
        busy_seen[cyc] = busy;
        busy_recorded[cyc] = 1'b1;
      end
    endfunction

    // a core reset drops every instruction
    function void drop_all(int cyc);
      while (inflight.size() > 0)
        retire(inflight[0], cyc + 4, 1'b1);
      rfr_prev = '0;
      rfr_prev_cycle = -100;
    endfunction

    function void observe(int cyc, issue_obs_t iss, rfr_obs_t rfr, logic [2:0][511:0] rf_now);
      string order;
      cycle = cyc;
      order = check_select(cyc, iss);
      if (iss.valid)
        check_issue(cyc, iss);
      else
        check_idle(cyc, iss);
      if (order != "")
        fail(order);
      if (rfr.valid[0] == 1'b0 && rfr.reg0 != 0 || rfr.valid[1] == 1'b0 && rfr.reg1 != 0 ||
          rfr.valid[2] == 1'b0 && rfr.reg2 != 0 || rfr.valid == 0 && rfr.group != 0)
        fail($sformatf("register-file request fields not zero without their valid bit: %p", rfr));
      rfr_prev = rfr;
      rf_prev = rf_now;
      rfr_prev_cycle = cyc;
    endfunction

    function void check_busy(int last_cycle);
      int reported;
      reported = 0;
      for (int k = 0; k <= last_cycle && k < history; k++) begin
        logic [31:0] extra;
        logic [31:0] missing;
        if (!busy_recorded[k])
          continue;
        extra = busy_seen[k] & ~busy_allowed[k];
        missing = busy_required[k] & ~busy_seen[k];
        if ((extra != 0 || missing != 0) && reported < 5) begin
          reported++;
          if (extra != 0)
            fail($sformatf("dsp_rfbusy in cycle %0d is %h: %h is read by no instruction in the station",
                           k, busy_seen[k], extra));
          if (missing != 0)
            fail($sformatf("dsp_rfbusy in cycle %0d is %h: %h must be busy", k, busy_seen[k], missing));
        end
      end
    endfunction
  endclass

endpackage
