Clock tree of the clock-gated top
=================================

The clock-gated freeze puts 2,120 of the top's 2,141 flops behind 58 gates. As in the lane, the tree builder is
given the gates' clock pins and the registers of ``reg_clk`` as sinks, the mask macros and the 21 free registers are
hung beside the gates afterwards, and the trunk along the strip then balances the top's registers to the middle of
the lanes' insertion. Each step below was judged at the clock tree stage and at global route, by the flow's repaired
slack and hold buffers, and the last one by sign-off. Release 1.1's top (release run 54) is the reference. Runs 59,
61 and 62 built the top at 8 threads on lanes of identical content; run 60 built it at 6 threads from the same commit
as run 59 and gave the same figures to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Tree
     - Hold buffers at the tree stage
     - Global route, before repair: setup SS, hold FF (ps)
     - Global route, repaired: setup SS, hold SS, hold FF (ps)
   * - 54, 4a139e9 (release 1.1)
     - stock tree to the registers, 16 payload gates
     - 1,292
     - -80.8, 1.6
     - 8.7, 13.6, 10.0
   * - 59, 89af6c6
     - gates as leaves, no balancing of the leaves
     - 2,815
     - -91.9, -47.5
     - -13.6, 12.5, -8.9
   * - 61, 649c83a
     - leaves balanced in four rounds
     - 3,394
     - -110.0, -47.3
     - not finished (stopped once run 62 was judged)
   * - 62, 825e00a
     - gates loaded above 40 fF split in two, then leaves balanced in four rounds
     - 2,260
     - -95.9, -3.9
     - 12.0, 13.4, 9.7

Run 59: the gates' own delays
-----------------------------

The tree builder balances the gates' clock pins, and each gate then adds the delay of its own load. The registers'
clock arrivals at SS, on placement estimates of run 60's global-routed top, by group (release 1.1 at the same stage
for comparison)::

   group                    run 60: mean   release 1.1: mean
   u_select.g_row (age)          357.1          464.2
   u_select.g_entry              389.4          457.5
   u_select.entry_pointer        389.1          471.7
   entry_uop (payload)           466.1          438.2
   entry_vs1_pend (payload)      476.7          434.1
   iss_mask                      519.5          525.3
   all clk registers             441.4          457.9

The select's registers came 70 to 100 ps before the payload's, and the lanes' coverage outputs into the select's
valid registers missed setup at global route::

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_select.g_entry[10].valid$_SDFFE_PN0P_
                      205.5  205.5   clock network delay (propagated)
                      306.8 1417.8   clock network delay (propagated)
                             -13.6   slack (VIOLATED)

Routed, the repair round after extraction put in 302 hold buffers, and their routing left setup at -31.8 ps (SS) and
hold at -27.2 ps (FF). The top's sign-off in run 59 failed on them and on two clock rules::

   fail port_skew/func/SS/clk: 0.07983 ns (at most 0.05555), entry_vs1_pend[0]$_DFF_P_/CLK at 0.4889, mean 0.4091
   fail slew/func/TT: 120.17 ps (at most 60), entry_vd[9]$_DFF_P_/CLK; 21 of 2141 pins over

The 21 pins over the slew limit are all on the payload's gates, each an ICGx8DC driving 66 registers over 65 to
77 um (about 50 fF). Its power was 76.157 mW against the limit of 81.5.

Runs 61 and 62: balanced leaves, split payload gates
----------------------------------------------------

Run 61 balanced the leaves as the lane does: a gate more than 10 ps behind the median takes the next size, and a
leaf more than 10 ps ahead of it gets a BUFx2 in front, in four rounds. The median rose from 302.8 to 316.5 ps, but
the payload's gates were already the largest size and stayed at the top of the range, so the spread between leaves
stayed, and the tree stage put in more hold buffers than before (3,394), most on scan paths between neighbours of a
chain that sit on different leaves.

Run 62 splits each gate whose load (half a femtofarad a register and 0.2 fF a micrometre of the registers' box)
exceeds 40 fF into two along the box's longer side, each copy with the same clock, enable and test enable; this
takes the 16 payload gates to 32 of 33 registers. The leaves' median was 322.5 ps before the rounds and 330.9 ps
after them, with the latest leaf at 354.5 and 356.2 ps, and the tree stage took 396 s against 1,988 in run 59 and
1,942 in run 61. At global route the setup repair reached +12.0 ps and
hold was repaired with 288 buffers.

Run 62 routed and signed off
----------------------------

Extracted after routing, the flow read setup +11.0 ps (SS) and hold +2.1 ps (FF); its repair round after extraction
then read +8.5 ps and -10.3 ps. Sign-off (signoff 1.6d) agreed on hold and read setup at +4.5 ps::

   fail hold/func/FF: -0.010265 ns (at least 0), entry_uop[32]$_DFF_P_/QN to entry_tail[20]$_DFF_P_/SI; 29 of 5961 endpoints miss
   fail slew/func/TT: 87.397 ps (at most 60), entry_vs2_pend[11]$_DFF_P_/CLK; 122 of 2141 pins over
   power_mw=76.386 setup_slack_ns=0.00449 hold_slack_ns=-0.010265

The port skew now passes. The slew misses are all on the payload gates' second copies: the split at the middle of
the registers' order along x left those copies with registers over 51 to 77 um (the first copies 39 to 45 um), and
the repair round's ``repair_clock_sinks`` put a BUFx4 of its own in front of each register over 80 ps at SS, 67 of
them here (1,035 in run 59), whose inputs load the same leaf net: entry 11's second copy drives 24 such buffers and 9
registers. That repair was written for a single far register on a tree built below the gates (release run 38); on
gate leaves it makes the slew worse. The top's ECO stage then stopped in the same procedure (``invalid command name
NULL``) before repairing any hold. Next for this tree: split by the registers' span as well as their count, into as
many copies as keep each below about 25 fF, and replace the per-register buffers on gate leaves by a further split.

The ECO of run 62
-----------------

``repair_clock_sinks`` now skips a pin without a net and leaves registers on a gate's leaf alone. With it, the top's
ECO stage on run 62 (4 threads) read sign-off's parasitics, added 57 cells and resized 21 for hold with the setup
floor, and rerouted 172 nets::

   signoff FF setup 242.9 ps hold -10.3 ps
   eco SS setup 13.1 ps hold 13.5 ps
   eco FF setup 242.9 ps hold 6.5 ps

Its sign-off: SIGNOFF FAIL nolina_vrs_eco, 29 checks pass, setup +15.9 ps (SS), hold +6.5 ps (FF), 76.385 mW; it
fails only on the clock slew (87.5 ps at TT, 124 pins), which the ECO does not touch, and on record; ir open (tool).

Run 63: gates split to 25 fF
----------------------------

Run 63 (branch commit 87e1588, merged) halves each gate's registers at the longer side of their box until each part
is below 25 fF, and the route stage no longer buffers registers on gate leaves. The payload's gates went to three or
four copies each, and five more gates (the CSR scratch, allocation, mask beat and write, register port's held data)
to two, 102 gates in all. At the tree stage it put in 1,529 hold buffers (run 62: 2,260; release 1.1: 1,292); at
global route the repaired setup was -10.6 ps on ``scan_out[26]`` from ``u_lane3``, and after routing and the repair
round the flow read +6.3 ps and +3.2 ps. Sign-off::

   power_mw=76.319 setup_slack_ns=0.010163 hold_slack_ns=0.004888
   FAIL  slack        36 of 37 items passed
           fail pending/hold/*: nothing fails under the pending row nolina_vrs:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row nolina_vrs:clocks:slew/*: remove the row

Timing and every clock rule pass, and the two rows are removed. Hold at FF is 0.1 ps under the +5 ps kept in hand
before the top's ECO, which repairs to 6 ps.
