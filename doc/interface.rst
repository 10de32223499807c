Nolina-VRS interface specification
==================================

This document gives what is seen at the ports and registers of ``nolina_vrs`` and of its partition ``nolina_lane``.
Cycle numbers count rising edges of ``clk``. An input is sampled at the end of the cycle in which it is at the pin.
Every output of an interface is zero in a cycle in which that interface's valid signal is low (``opdL_`` at a core
reset aside, see Resets), and every output is zero while the core is in reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset (active low, asynchronous to the clock, synchronized inside). Each reset must be low
       for at least one full period of its clock.
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     - register port clock and its reset (active low, see Port timing). Each reset must be low for at least one
       full period of its clock.
   * - ``test_mode``
     - in
     - 1
     - holds every macro's read and write enables low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 41, 41
     - scan shift enable and chains: bits 8L+7 to 8L are lane L's, 39 to 32 the top's on ``clk``, 40 the top's on
       ``reg_clk``
   * - ``dsp_valid``, ``dsp_ready``
     - in, out
     - 1, 1
     - dispatch handshake: an instruction is accepted in a cycle in which both are high
   * - ``dsp_uop``
     - in
     - 32
     - operation, passed through to ``iss_uop``
   * - ``dsp_vd``
     - in
     - 5
     - destination register (base of the group)
   * - ``dsp_sew``, ``dsp_lmul2``, ``dsp_vl``
     - in
     - 2, 1, 10
     - element width (0 to 3 for 8 to 64 bits), LMUL 2 when high, vector length in elements (0 to 512)
   * - ``dsp_vs1``, ``dsp_vs1_en``, ``dsp_vs1_pend``
     - in
     - 5, 1, 1
     - source A: register, used, pending on the producer of tag ``dsp_vs1``; the register and pending bit are
       ignored while the source is not used
   * - ``dsp_vs2``, ``dsp_vs2_en``, ``dsp_vs2_pend``
     - in
     - 5, 1, 1
     - source B, likewise; the register and pending bit are ignored while the source is not used
   * - ``dsp_vm``, ``dsp_v0_pend``
     - in
     - 1, 1
     - ``dsp_vm`` low: masked by v0 (the RVV encoding); mask pending on the producer of v0 on ``msk_``.
       ``dsp_v0_pend`` is ignored while ``dsp_vm`` is high
   * - ``dsp_rfbusy``
     - out
     - 32
     - registers that no writer may start to write (the busy set)
   * - ``wbaL_valid``, ``wbaL_tag``, ``wbaL_sew``, ``wbaL_pos``, ``wbaL_cnt``, ``wbaL_last``, ``wbaL_data``
     - in
     - 1, 5, 2, 7, 4, 1, 128
     - arithmetic writeback beat in lane L (L = 0 to 3)
   * - ``wblL_*``
     - in
     - as above
     - load writeback beat in lane L
   * - ``msk_valid``, ``msk_tag``, ``msk_pos``, ``msk_last``, ``msk_data``
     - in
     - 1, 5, 3, 1, 64
     - mask writeback beat: word ``msk_pos`` of register ``msk_tag``
   * - ``opdL_a``, ``opdL_b``
     - out
     - 128, 128
     - operands A and B of the issued group in lane L
   * - ``iss_valid``, ``iss_uop``, ``iss_vd``, ``iss_sew``, ``iss_group``
     - out
     - 1, 32, 5, 2, 3
     - issued group and its instruction
   * - ``iss_first``, ``iss_last``
     - out
     - 1, 1
     - first (group 0) and last group of the instruction
   * - ``iss_rf``
     - out
     - 3
     - bit 0: A, bit 1: B, bit 2: mask come from the register file, not from ``opdL_`` or ``iss_mask``
   * - ``iss_mask_en``, ``iss_mask``
     - out
     - 1, 64
     - masked instruction; the group's mask bits from bit 0
   * - ``rfr_valid``, ``rfr_reg0``, ``rfr_reg1``, ``rfr_reg2``, ``rfr_group``
     - out
     - 3, 5, 5, 5, 2
     - register-file read requests for A, B and the mask
   * - ``reg_req``, ``reg_ack``, ``reg_err``
     - in, out, out
     - 1, 1, 1
     - register port handshake on ``reg_clk``
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - in, in, in, out
     - 1, 8, 32, 32
     - register port access

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in func mode
   * - ``dsp_*`` in and out
     - ``clk``
     - 500 ps input and output delay
   * - ``wbaL_*``, ``wblL_*``, ``msk_*`` in
     - ``clk``
     - 445 ps input delay
   * - ``opdL_*`` out
     - ``clk``
     - 500 ps output delay
   * - ``iss_*``, ``rfr_*`` out
     - ``clk``
     - 555 ps output delay
   * - ``reg_*`` in and out
     - ``reg_clk``
     - 4.0 ns each way
   * - ``scan_*``, ``test_mode``
     - ``clk``
     - 40% of the period

In shift mode every port has 40% of its clock's period. All inputs are driven by BUFx2_ASAP7_75t_L and all outputs
load 10 fF. ``rst_n`` is asynchronous. ``reg_rst_n`` must fall within the register port's budget on ``reg_clk``,
because the ``reg_clk`` side acts on it at the next edge. Its rise is synchronized inside.

Dispatch
--------

``dsp_ready`` in cycle k+1 is high when the dispatch queue will hold at most one instruction after edge k+1, and the
station is active (out of reset for 4 cycles, no BIST requested or running). It depends on registered state only.
An accepted instruction is allocated to an entry no earlier than two cycles later, in queue order.

Decode guarantees the following. The testbench asserts each rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Statement
   * - D1
     - At most one producer is in flight for any architectural register: no producer is started while another in
       flight writes a register that overlaps its destination group.
   * - D2
     - A pending A or B source names the producer's whole group (same base register and LMUL), and that producer
       writes all its beats of a lane on one of ``wbaL_`` and ``wblL_``. A pending mask names a producer of v0 that
       writes on ``msk_`` and covers every mask word that the consumer reads.
   * - D3
     - A source is dispatched as pending only if its producer's final beat reaches the pins, in every lane, in the
       cycle of dispatch or later. Once the final beat has reached the pins in any lane, the source is dispatched as
       ready, and only after the final beat has reached the pins in every lane at least one cycle before dispatch.
       Decode holds the consumer back in between.
   * - D4
     - No writer of a register flagged in ``dsp_rfbusy`` in cycle k is started in cycle k. A writer is also not
       started in a cycle in which an older instruction that reads its destination is offered on ``dsp_``.
   * - D5
     - Registers of an LMUL-2 group are aligned: ``dsp_vd``, ``dsp_vs1`` and ``dsp_vs2`` are even when ``dsp_lmul2``
       is high.

``dsp_rfbusy`` in cycle k+1 is the busy set after edge k+1: it includes the instruction accepted in cycle k. The
register file returns, for a request in cycle k, the contents it holds in cycle k, and a writer started in cycle k
writes no earlier than cycle k+1. A write in cycle k is seen by requests from cycle k+1 on.

The station holds an instruction in the queue (``dsp_ready`` falls once both places are full) while its destination
is busy, while another entry's slot at the same position waits on the same tag, or while no entry is free. The
order of issue among eligible entries is oldest first, and otherwise free: decode must not assume any order of
completion between instructions that do not depend on each other.

Writeback buses
---------------

A beat is one cycle with ``valid`` high. It holds ``cnt + 1`` elements of width SEW (``sew``), packed from bit 0 of
``data``, starting at element ``pos`` of the lane's share of register group ``tag``. ``last`` marks the beat that
completes the register group in that lane. The testbench asserts both rules below on every bus.

.. list-table::
   :header-rows: 1

   * - Rule
     - Statement
   * - B1
     - Every beat lies inside one element group: ``(pos << sew) mod 16 + ((cnt + 1) << sew) <= 16``.
   * - B2
     - Beats of one tag arrive in element order in each lane, without overlap, and the final beat ends the group
       (64 bytes at LMUL 1, 128 at LMUL 2).

The mask bus carries one 64-bit word ``msk_pos`` of register ``msk_tag`` a beat, in word order. Only beats with tag 0
concern the station. ``last`` marks the final word.

Operands and issue control
--------------------------

For a group granted at edge E2, the register-file requests are at the ``rfr_`` pins in cycle 3 and the operands and
issue control in cycle 4, so the register file has one cycle of read latency. ``iss_valid`` is high for exactly one
cycle per group, in group order per instruction. ``iss_first`` marks group 0 and ``iss_last`` the final group
(3 at LMUL 1, 7 at LMUL 2).

``opdL_a`` carries lane L's 128 bits of group ``iss_group`` of source A, with every element at or beyond ``vl``
zeroed at the instruction's SEW. It is zero when ``iss_rf[0]`` is high or source A is not used. ``opdL_b`` likewise.
``iss_mask`` carries the group's ``64 >> sew`` mask bits from bit 0, upper bits zero. It is zero when the
instruction is not masked or ``iss_rf[2]`` is high, in which case the consumer takes those bits from v0 as read by the
mask request.

``iss_rf[i]`` is high when source i is used and read from the register file: a source ready at dispatch, or a pending
source that turned LATE. ``rfr_valid[i]`` is high one cycle earlier, with ``rfr_reg0 = vs1 + group[2]`` and
``rfr_reg1 = vs2 + group[2]`` at LMUL 2 (the base register at LMUL 1), ``rfr_group = group[1:0]``, and
``rfr_reg2 = 0``. The mask request always reads group 0 of v0, whatever ``rfr_group`` says. A register field is zero
when its valid bit is low, and ``rfr_group`` is zero when no bit of ``rfr_valid`` is high.

Register port
-------------

The register port is a four-phase request and acknowledge link on ``reg_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them stable until ``reg_ack`` rises. The station then holds
``reg_ack``, ``reg_err`` and ``reg_rdata`` stable until ``reg_req`` falls, and lowers ``reg_ack`` after it. The next
request may be raised once ``reg_ack`` is low. ``reg_err`` is high with ``reg_ack`` when the access was not performed:
an address outside the map, or a request that the core side saw high when it became active after a core reset and
had not performed before it. ``reg_err`` and ``reg_rdata`` are zero while ``reg_ack`` is low. ``reg_rdata`` is the
register's value on a read and zero on a write or outside the map. A write to a read-only register has no effect and
no error.

Registers are 32 bits at word addresses (``reg_addr[1:0]`` ignored).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4E565253
   * - 0x04
     - SCRATCH
     - RW
     - any value, reset 0
   * - 0x08
     - STATUS
     - RO
     - [4:0] valid entries, [6:5] queue occupancy, [8] dispatch active (``dsp_ready`` may rise)
   * - 0x10
     - BIST_CTRL
     - RW
     - [0] start, reads 0; [1] checkerboard background (0: solid)
   * - 0x14
     - BIST_STATUS
     - RO
     - [0] busy, [1] done, [2] fail (any macro)
   * - 0x18
     - BIST_FAIL_LANE
     - RO
     - bit 8L+m: lane L, macro m failed
   * - 0x1C
     - BIST_FAIL_MASK
     - RO
     - [1:0]: mask macro 0 (entries 0 to 7), mask macro 1 (entries 8 to 15) failed
   * - 0x20
     - BIST_INJECT
     - RW
     - [5:0] macro (lane L macro m is 8L+m, mask macros 32 and 33), [12:6] word, [31] enable; reset 0. A macro
       number above 33, or a word above 63 in a mask macro, injects nothing.

Bits not listed read 0 and ignore writes.

Lane macro m is buffer ``m >> 1`` (0: A from ``wba``, 1: A from ``wbl``, 2: B from ``wba``, 3: B from ``wbl``), half
``m & 1`` (0: bits 63:0, 1: bits 127:64).

Writing 1 to BIST_CTRL[0] while BIST is idle requests a run: ``dsp_ready`` falls, the station finishes every
instruction it holds, and then March C- runs on every macro. BIST_STATUS reads busy from the request until the end, then
done, which stays set with the fail bits until the next start. A start while busy has no effect. The fail bits are
cleared at a start. Register accesses during a run are served as usual. ``dsp_ready`` rises at most 800 cycles of
``clk`` after the station has drained. During a run the fail bits show the failures found so far. The station holds no
operand across a run. While fault injection is enabled, every BIST write to the
selected word of the selected macro has its data bit 0 inverted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Every entry, the dispatch queue, the busy set, BIST and the registers of the map are cleared, and every core
       output goes to zero. The top enters reset at the third ``clk`` edge after ``rst_n`` falls and the lanes two
       edges later, so ``opdL_`` can be nonzero for two cycles after ``iss_valid`` falls. The lanes leave reset two
       cycles after the top. ``dsp_ready`` rises no earlier than 4 cycles after the top leaves reset. The register
       port's ``reg_clk`` side is unaffected. An acknowledge already given stays high until ``reg_req`` falls. An
       access that the core side performed before the top entered reset is acknowledged with its own answer. A
       request that the core side sees high when it becomes active, 4 cycles after reset, and has not performed is
       acknowledged with ``reg_err`` high and has no effect; one that it sees rise later is performed. It sees
       ``reg_req`` up to one ``reg_clk`` period and two ``clk`` cycles after it rises. No request is accepted before
       ``reg_req`` has been seen low after the reset.
   * - ``reg_rst_n`` low
     - The ``reg_clk`` side returns to idle at the first ``reg_clk`` edge at which ``reg_rst_n`` is low: from that
       edge ``reg_ack``, ``reg_err`` and ``reg_rdata`` are zero, and a request is dropped without an acknowledge. The
       core side sees the request fall and returns to idle. An access already performed stays performed. No request
       is accepted at an edge at which ``reg_rst_n`` is low, nor at the first two edges at which it is high again.
       Dispatch, issue and a running BIST are unaffected. ``reg_clk`` may be stopped; the register port then serves
       no access and the rest of the station works.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A capture and an issue read of one buffer word in one cycle
     - The read returns the new bytes (the bypass), so the issued group holds the beat that made it eligible.
   * - Both buses hit one entry in one cycle
     - Slot A and slot B capture into different buffers, or one slot captures from one bus only (D1 and D2 allow one
       producer per tag), so both beats are written.
   * - Both slots of one entry wait on the same tag
     - Both capture every beat, into the A and B buffers of the delivering bus.
   * - An entry is freed and allocated in one cycle
     - The entry is freed at the grant of its last group and can be allocated at the next edge at the earliest. It is
       armed one cycle later, so no coverage of the previous instruction is used.
   * - Dispatch of a writer of a busy register
     - The instruction waits in the queue until no valid entry's busy source names its destination.
   * - Dispatch of a second waiter on one tag and slot position
     - The instruction waits in the queue until the earlier slot has seen the final beat in every lane or its entry
       is freed. It is then allocated with that source LATE in every lane that saw the final beat, and read from the
       register file. A masked instruction can be freed before its producer's final mask word; a waiter allocated
       then enters LATE at the next word.
   * - Two eligible entries
     - The older one is granted, whatever their entry numbers.
   * - A register-port access during BIST
     - Served as usual. A start is ignored.
   * - ``rst_n`` during a register-port request
     - As in the reset table: acknowledged with its own answer if the core side performed it before the reset or saw
       it rise after it became active, else with ``reg_err`` high. An acknowledge already given is held until
       ``reg_req`` falls.
   * - ``reg_rst_n`` during a core access
     - The access completes or is dropped in the core. No acknowledge is seen on ``reg_clk`` for it.

Lane ports
----------

The lane is placed four times. Its buses and operands are the top's ports of its index without the index, and its
other ports connect to the top only.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset (active low)
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - test controls and the lane's eight chains
   * - ``wba_*``, ``wbl_*``
     - in
     - 148 each
     - buses, as the top's
   * - ``opd_a``, ``opd_b``
     - out
     - 128 each
     - operands, registered
   * - ``alc_valid``, ``alc_entry``
     - in
     - 1, 4
     - allocation of an entry, applied at the next edge
   * - ``alc_a_mode``, ``alc_a_tag``, ``alc_b_mode``, ``alc_b_tag``
     - in
     - 2, 5, 2, 5
     - slot mode (0 READY, 1 CAPTURE, 2 FINAL_SEEN) and tag
   * - ``isc_valid``, ``isc_entry``, ``isc_group``
     - in
     - 1, 4, 3
     - issue command, cycle 2; drives the macros' read address directly
   * - ``isc_sew``, ``isc_active``, ``isc_rf_a``, ``isc_rf_b``
     - in
     - 2, 5, 1, 1
     - consumer SEW, active elements of this lane's chunk (0 to 16), output zero for A or B
   * - ``cov_groups``
     - out
     - 64
     - per entry e, bits 4e+3 to 4e: groups covered by both slots (0 to 8), including the beat in the bus registers
   * - ``cov_done``, ``cov_late``
     - out
     - 32, 32
     - per entry e and slot s (bit 2e+s, s = 0 for A): slot not waiting (READY or final beat seen); slot LATE
   * - ``cov_fina_valid``, ``cov_fina_tag``, ``cov_finl_valid``, ``cov_finl_tag``
     - out
     - 1, 5, 1, 5
     - final beat in the ``wba`` and ``wbl`` input registers this cycle
   * - ``bist_en``, ``bist_write``, ``bist_read``, ``bist_addr``
     - in
     - 1, 1, 1, 7
     - BIST owns the macros; write and read one word this cycle
   * - ``bist_bg``, ``bist_value``, ``bist_expect``
     - in
     - 1, 1, 1
     - background (0 solid, 1 checkerboard); written data and expected read data are the background inverted when
       high
   * - ``bist_inject``, ``bist_clear``, ``bist_fail``
     - in, in, out
     - 8, 1, 8
     - invert bit 0 of this write for macro m; clear the fail bits; sticky fail bit per macro

The checkerboard background has bit i of word a equal to ``i[0] ^ a[0]``. The lane registers the BIST inputs once,
applies them to the macros in the next cycle, and compares one cycle after the read. ``bist_fail`` is a registered
output.

A slot's coverage in ``cov_groups`` is 8 for READY, for LATE after the final beat and for CAPTURE after the final
beat, 0 for LATE before the final beat, and the byte counter divided by 16 otherwise. ``cov_groups``, ``cov_done`` and
``cov_late`` are the values after the beat in the bus input registers is applied (next state), so that the top can
select in the same cycle.

Lane budgets (func mode, relative to ``clk``): bus inputs 470 ps input delay (the top's 445 ps plus 25 ps for the
top's port buffer and wiring, which took up to 19.1 ps at SS in run 32), operands 510 ps output delay, coverage outputs 631 ps output delay (450 ps from the clock to the pin),
issue command 350 ps input delay, allocation, BIST inputs, reset and ``test_mode`` 450 ps input delay, ``bist_fail``
500 ps output delay. The issue command comes straight from the top's grant register, and the lane needs the rest of
the cycle to select the bypass data of the granted slot by its bus, so its budget is the tighter one.

Hold budgets (minimum input delay, both modes, relative to the lanes' mean register clock) are derived from the top's
earliest arrival at the lane pins at FF:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Minimum input delay
     - Derivation
   * - ``wba_``, ``wbl_``
     - -15 ps
     - the top's registers, from which the bus ports' delays count, are clocked up to 17 ps before the lanes' mean
       at FF (flat timing of release run 24: 239.6 ps against 248.2 to 257.0 ps), where the bus input hold missed by
       6.6 ps with no budget; 30 ps (lane trial run 30) put two to four hold buffers on the bus inputs' setup paths
   * - ``isc_``
     - +30 ps
     - the earliest issue command reaches a lane pin 66 ps (lane 0) to 89 ps (lane 3) after that lane's mean
       register clock at FF (same run), and half of the smaller figure is given to hold, so that the lane puts no
       hold buffer behind these pins
   * - all others
     - 0 ps
     - the top's logic between its registers and these pins covers the early top clock (no flat hold miss on them
       in release run 24)
