Bench: mutant scores
====================

The first mutant run at the top could not start, because the ``split`` run broke decode rule D3 as the interface
specification now states it and hung with no mutant on::

   error run: with no mutant on, run test=split,seed=12 of nolina_tb does not pass on the RTL as Yosys reads it

Once the bench's decode kept D3, the draw at both levels left most survivors in entries 7 to 15, which the bench
hardly used, for example::

   survivor 93 (control): rtl/nolina_lane_slot.v:78: u_lane2.g_entry[4].g_used.u_b.take_wba stuck at 0
   survivor 108 (control): rtl/nolina_select.v:98: 'late_a | seen_late_a' inverted, in the logic of u_select.g_entry[8].ready_a

The ``full`` run now fills all sixteen entries in four styles (both sources pending, one pending and one ready,
LMUL 2 behind fillers, producers already streaming) with a masked instruction at a rotating position, and the
``late`` run streams each consumer's producer around dispatch in one lane at a time, rotating lane and bus over every
entry and both slots. The twelve runs take about 3 s together.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``nolina_vrs``
     - all modules
     - 24 of 30
     - 28 of 30
   * - ``nolina_vrs``
     - control logic
     - 10 of 20
     - 20 of 20
   * - ``nolina_lane``
     - all modules
     - 19 of 30
     - 28 of 30
   * - ``nolina_lane``
     - control logic
     - 12 of 20
     - 20 of 20

Three survivors remain, and no behaviour at the ports was found that they change, so they are listed as weaknesses
of the bench rather than answered: a write-request clock-gate enable stuck at 1 (top 19, lane 6), which only lets the
register reload its own value; lane 0 buffer 1's write enable stuck on outside BIST (top 30, and 29 once the lane took its reset register), which rewrites the last
request into the word that already holds it; and ``~late_d`` stuck at 1 in entry 7 slot B (lane 7), which no stream
that keeps rule B2 reaches.

Clock-gated freeze
------------------

The lane's sign-off in run 59 (signoff 1.6d) caught 27 of 30 mutants of the gated RTL (2 more proved equivalent,
limit 85%) and 19 of 20 in control (1 more equivalent, limit 70%), and run 60 drew the same. Four survived. No behaviour at the ports was found that they change, and none was proven
equivalent, so they stand as weaknesses of the locked bench, which the project does not change:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not see it (reasoned, not proven)
   * - lane 4
     - a clock gate's test enable stuck at 1 (``g_request[2]`` data gate)
     - the gate then passes every edge, and its registers reload the value they hold; forcing a gate open changes
       power only, which no functional check measures
   * - lane 7
     - ``~late_d`` stuck at 1 in entry 7 slot B
     - as in release 1.1: no stream that keeps rule B2 reaches it
   * - lane 8
     - ``take & ~alloc`` stuck at 1 as the condition of ``bus <= take_wbl`` in entry 10 slot B
     - the slot's state gate opens only on an allocation or a registered match, so the mutant writes ``bus`` only in
       those cycles; at an allocation the slot is not capturing, and at a match without a take ``take_wbl`` is 0 and
       ``bus`` is not read until the next take writes it again
   * - lane 105 (control)
     - ``bist_write_q`` stuck at 1
     - during BIST the macros are then written in every cycle; in a read cycle the write carries the background that
       the word already holds, so the march reads what it expects

The top's sign-off in run 59 caught 29 of 30 (1 more proved equivalent) and 19 of 20 in control (1 more equivalent).
Two survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not see it (reasoned, not proven)
   * - top 28
     - lane 0 buffer 1's write request stuck at 1 in ``bist_enable ? bist_write : write``
     - as in release 1.1: outside BIST the macro rewrites the last request into the word that already holds it
   * - top 107 (control)
     - ``rst_n`` stuck at 1 in the reset branch of lane 1 entry 11 slot A's match registers
     - the match registers' gate is open during reset, and their next state is 0 while the slot's own state is held
       in reset (``waiting`` is 0, so no match), so they load 0 on the first reset edge without the reset branch
