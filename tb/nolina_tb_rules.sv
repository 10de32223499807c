module nolina_tb_rules
  import nolina_model_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [31:0] busy,
  input logic ready,

  input logic dsp_valid,
  input logic [31:0] dsp_uop,
  input logic [4:0] dsp_vd,
  input logic [1:0] dsp_sew,
  input logic dsp_lmul2,
  input logic [4:0] dsp_vs1,
  input logic dsp_vs1_en,
  input logic dsp_vs1_pend,
  input logic [4:0] dsp_vs2,
  input logic dsp_vs2_en,
  input logic dsp_vs2_pend,
  input logic dsp_vm,
  input logic dsp_v0_pend,

  input logic start_valid,
  input logic [1:0] start_bus,
  input logic [4:0] start_tag,
  input logic start_lmul2,

  input logic [1:0][3:0] bus_valid,
  input logic [1:0][3:0][4:0] bus_tag,
  input logic [1:0][3:0][1:0] bus_sew,
  input logic [1:0][3:0][6:0] bus_pos,
  input logic [1:0][3:0][3:0] bus_cnt,
  input logic [1:0][3:0] bus_last,

  input logic msk_valid,
  input logic [4:0] msk_tag,
  input logic [2:0] msk_pos,
  input logic msk_last,

  input logic reg_clk,
  input logic reg_rst_n,
  input logic reg_req,
  input logic reg_we,
  input logic [7:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic reg_ack,

  output int failures
);

  // producers in flight, by base register
  bit active[32];
  bit wide[32];
  int bus_of[32];
  logic [3:0] finals[32];
  bit ended[32];
  int next_offset[2][4][32];
  int next_word[32];

  initial begin
    failures = 0;
    for (int r = 0; r < 32; r++) begin
      active[r] = 0;
      ended[r] = 0;
      finals[r] = '0;
      next_word[r] = 0;
      for (int b = 0; b < 2; b++)
        for (int l = 0; l < 4; l++)
          next_offset[b][l][r] = 0;
    end
  end

  function automatic void report(string rule, string message);
    failures++;
    $display("ASSERTION %s failed at %0t: %s", rule, $realtime, message);
  endfunction

  function automatic logic [31:0] in_flight();
    logic [31:0] regs;
    regs = '0;
    for (int r = 0; r < 32; r++)
      if (active[r])
        regs |= group_registers(5'(r), wide[r]);
    return regs;
  endfunction

  function automatic bit names_producer(logic [4:0] base, bit lmul2);
    return active[base] && wide[base] == lmul2 && bus_of[base] != BUS_MASK;
  endfunction

  function automatic void open_producer(int bus, logic [4:0] base, bit lmul2);
    logic [31:0] dest;
    dest = group_registers(base, bus == BUS_MASK ? 1'b0 : lmul2);
    for (int r = 0; r < 32; r++)
      if ((group_registers(5'(r), wide[r]) & dest) != 0)
        ended[r] = 1'b0;
    active[base] = 1'b1;
    wide[base] = bus == BUS_MASK ? 1'b0 : lmul2;
    bus_of[base] = bus;
    finals[base] = '0;
  endfunction

  // D2 and D3 at dispatch, before this cycle's beats are counted in finals
  function automatic void check_source(string name, logic [4:0] base, bit pending);
    logic [31:0] regs;
    regs = group_registers(base, dsp_lmul2);
    if (pending) begin
      if (names_producer(base, dsp_lmul2)) begin
        assert (finals[base] == 4'h0)
        else report("D3", $sformatf("%s v%0d dispatched as pending after its producer's final beat reached lanes %b",
                                    name, base, finals[base]));
      end else if (ended[base] && wide[base] == dsp_lmul2 && bus_of[base] != BUS_MASK) begin
        report("D3", $sformatf("%s v%0d dispatched as pending after its producer's final beat reached every lane",
                               name, base));
      end else begin
        report("D2", $sformatf("%s v%0d pending at LMUL %0d without a producer of that group on wba or wbl",
                               name, base, dsp_lmul2 ? 2 : 1));
      end
    end else begin
      assert ((in_flight() & regs) == 0)
      else report("D3", $sformatf("%s v%0d dispatched as ready before the final beat reached every lane a cycle earlier (lanes %b)",
                                  name, base, finals[base]));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 32; r++) begin
        active[r] = 0;
        ended[r] = 0;
        next_word[r] = 0;
        for (int b = 0; b < 2; b++)
          for (int l = 0; l < 4; l++)
            next_offset[b][l][r] = 0;
      end
    end else begin
      logic [31:0] dest;

      // writers started by decode
      if (start_valid) begin
        dest = start_bus == 2'(BUS_MASK) ? group_registers(start_tag, 1'b0) : group_registers(start_tag, start_lmul2);
        assert ((in_flight() & dest) == 0)
        else report("D1", $sformatf("writer of v%0d started while a producer of an overlapping group is in flight",
                                    start_tag));
        assert ((busy & dest) == 0)
        else report("D4", $sformatf("writer of v%0d started while dsp_rfbusy is %h", start_tag, busy));
        if (dsp_valid) begin
          logic [31:0] ready_sources;
          ready_sources = '0;
          if (dsp_vs1_en && !dsp_vs1_pend)
            ready_sources |= group_registers(dsp_vs1, dsp_lmul2);
          if (dsp_vs2_en && !dsp_vs2_pend)
            ready_sources |= group_registers(dsp_vs2, dsp_lmul2);
          if (!dsp_vm && !dsp_v0_pend)
            ready_sources[0] = 1'b1;
          assert ((ready_sources & dest) == 0)
          else report("D4", $sformatf("writer of v%0d started while an instruction reading it is offered", start_tag));
        end
        open_producer(int'(start_bus), start_tag, start_lmul2);
      end

      // decode rules on the offered instruction
      if (dsp_valid) begin
        assert (!dsp_lmul2 || (!dsp_vd[0] && !dsp_vs1[0] && !dsp_vs2[0]))
        else report("D5", $sformatf("LMUL 2 with vd %0d vs1 %0d vs2 %0d", dsp_vd, dsp_vs1, dsp_vs2));
      end

      // dispatch
      if (dsp_valid && ready) begin
        if (dsp_vs1_en)
          check_source("vs1", dsp_vs1, dsp_vs1_pend);
        if (dsp_vs2_en)
          check_source("vs2", dsp_vs2, dsp_vs2_pend);
        if (!dsp_vm) begin
          if (dsp_v0_pend) begin
            assert (active[0] && bus_of[0] == BUS_MASK)
            else report("D2", "mask pending without a producer of v0 on the mask bus");
          end else begin
            assert (!in_flight()[0])
            else report("D3", "mask dispatched as ready while v0 is being written");
          end
        end
        if (dsp_uop[31]) begin
          dest = group_registers(dsp_vd, dsp_lmul2);
          assert ((in_flight() & dest) == 0)
          else report("D1", $sformatf("instruction writing v%0d dispatched while a producer of an overlapping group is in flight",
                                      dsp_vd));
          open_producer(BUS_ARITH, dsp_vd, dsp_lmul2);
        end
      end

      // writeback buses
      for (int b = 0; b < 2; b++)
        for (int l = 0; l < 4; l++)
          if (bus_valid[b][l]) begin
            int start;
            int stop;
            int size;
            logic [4:0] tag;
            tag = bus_tag[b][l];
            start = beat_start(bus_sew[b][l], bus_pos[b][l]);
            stop = start + beat_length(bus_sew[b][l], bus_cnt[b][l]);
            assert (beat_in_group(bus_sew[b][l], bus_pos[b][l], bus_cnt[b][l]))
            else report("B1", $sformatf("bus %0d lane %0d tag %0d: beat of %0d bytes at byte %0d crosses a group",
                                        b, l, tag, stop - start, start));
            assert (active[tag] && bus_of[tag] == b)
            else report("B2", $sformatf("bus %0d lane %0d: beat of tag %0d without a producer on this bus", b, l, tag));
            size = share_bytes(wide[tag]);
            assert (start == next_offset[b][l][tag] && stop <= size && bus_last[b][l] == (stop == size))
            else report("B2", $sformatf("bus %0d lane %0d tag %0d: beat covers bytes %0d to %0d (last %b), expected byte %0d of %0d",
                                        b, l, tag, start, stop - 1, bus_last[b][l], next_offset[b][l][tag], size));
            next_offset[b][l][tag] = bus_last[b][l] ? 0 : stop;
            if (bus_last[b][l])
              finals[tag][l] = 1'b1;
          end
      if (msk_valid) begin
        assert (active[msk_tag] && bus_of[msk_tag] == BUS_MASK)
        else report("B2", $sformatf("mask beat of tag %0d without a producer on the mask bus", msk_tag));
        assert (int'(msk_pos) == next_word[msk_tag] && msk_last == (msk_pos == 3'd7))
        else report("B2", $sformatf("mask beat of tag %0d: word %0d (last %b), expected word %0d", msk_tag, msk_pos,
                                    msk_last, next_word[msk_tag]));
        next_word[msk_tag] = msk_last ? 0 : int'(msk_pos) + 1;
        if (msk_last)
          finals[msk_tag] = '1;
      end
      for (int r = 0; r < 32; r++)
        if (active[r] && finals[r] == 4'hf) begin
          active[r] = 1'b0;
          ended[r] = 1'b1;
        end
    end
  end

  // four-phase register port, requester side
  bit req_seen;
  bit waiting;
  logic [40:0] held;

  initial begin
    req_seen = 0;
    waiting = 0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      waiting = 0;
    end else begin
      assert (!(reg_req && !req_seen && reg_ack))
      else report("P3", "request raised while the previous acknowledge is still high");
      if (waiting) begin
        assert (reg_req || reg_ack)
        else report("P2", "request withdrawn before its acknowledge");
        assert (!reg_req || {reg_we, reg_addr, reg_wdata} == held)
        else report("P1", $sformatf("request changed from %h to %h before its acknowledge", held,
                                    {reg_we, reg_addr, reg_wdata}));
      end
      if (reg_req && !req_seen) begin
        waiting = 1;
        held = {reg_we, reg_addr, reg_wdata};
      end
      if (reg_ack || !reg_req)
        waiting = 0;
    end
    req_seen = reg_req;
  end

endmodule
