Power recovery for release 1.1
==============================

Release 1.0 draws 19.91 mW in a lane and 88.08 mW in the whole block over the workload's virus window (2055 to 3050
ns, TT). The limits of release 1.1 are 18.9 and 83.6 mW. The operand and mask macros count 9.6 and 1.6 mW by the
specification, so the 5% has to come out of the lane's 9.1 mW and the top's 6.8 mW of cells.

Run 48 rebuilt release 1.0 (a clean checkout of 19cb025 with the new limits files, 8 threads). Its figures equal
release run 47's: the lane 19.91 mW, the top 88.08 mW, and every sign-off failed only on the new power goal and,
at the top, on ``levels`` through the lane. Run 49 was the working build at 4 threads in which each step was judged
by ``make power-estimate`` at global route. Run 50 is the release run of commit a0a0a5a (``release_50.rst``).

Where the power goes
--------------------

``make power-breakdown`` on the sign-off command's ``power/instances.tsv`` of run 48, in mW:

.. list-table::
   :header-rows: 1

   * - Kind of cell
     - Lane, count
     - Lane
     - Top's own, count
     - Top's own
   * - macros (Liberty leakage, pin switching and the specification's figure)
     - 8
     - 10.83
     - 2
     - 0.26 + 1.60
   * - clock buffers and inverters (dummy loads among them)
     - 564 (225)
     - 2.69 (0.39)
     - 584 (244)
     - 1.70 (0.24)
   * - other logic
     - 11,413
     - 1.91
     - 9,397
     - 0.54
   * - flops of the slots
     - 704
     - 0.85
     -
     -
   * - flops of the write requests
     - 609
     - 0.61
     -
     -
   * - flops of the bus, operand and output registers
     - 872
     - 1.59
     -
     -
   * - flops of the top's units
     -
     -
     - 2,121
     - 1.61
   * - hold buffers
     - 2,576
     - 0.62
     - 1,501
     - 0.12
   * - port buffers
     - 744
     - 0.48
     - 2,645
     - 2.03
   * - repair buffers
     - 838
     - 0.34
     - 2,305
     - 0.53
   * - clock gates
     - 4
     - 0.005
     - 16
     - 0.005
   * - total
     -
     - 19.91
     -
     - 6.81 + 1.60 + 4 lanes = 88.08

Leakage is 1.06 mW in the lane, and 1.03 mW of it is the operand macros' Liberty leakage. All the lane's cells leak
0.027 mW at TT, the 7,740 SLVT instances (fill and taps included) 0.017 mW of it, so a choice of threshold voltage
cannot recover a measurable share, and none was made. The largest switching nets are the macros' clock nets (two 25 fF
pins each, 0.023 mW a net), then the register tree's upper levels. The top's port buffers are the BUFx2 of the band,
whose output buffers switch the specification's 10 fF port loads (1.40 mW for 1,225 of them). Nothing short of a
smaller load takes that out.

Two causes stand out in the lane. The tree builder clustered about 8 registers on each BUFx8 or BUFx12 leaf
(``Best clustering solution was found from clustering size of 10 and clustering diameter of 50``) and balanced the
levels with 225 dummy loads. The macros hung at the register leaves' depth were clocked 20 to 30 ps after the write
request registers, so every data, mask and address bit into the macros carried two or three hold buffers (about
1,350 of the 2,576). Those buffers switch with the write data.

Steps
-----

Each step was judged on the lane's global-route database by ``make power-estimate``, which simulates the locked
bench's workload on the database's netlist and reads the window's activity into OpenROAD at TT. On run 48's
global-route database it read 19.90 mW against sign-off's 19.91 on the routed lane (clock 2.77 against 2.69,
sequential 3.08 against 3.05, combinational 3.42 against 3.35). The clock trees were also compared at the clock
tree stage with the clock group of ``report_power``, which does not depend on data activity.

.. list-table::
   :header-rows: 1

   * - Step (cause taken)
     - Lane at global route, mW
     - Clock
     - Sequential
     - Combinational
     - Hold buffers
   * - release 1.0 (run 48)
     - 19.90
     - 2.77
     - 3.08
     - 3.42
     - 2,360 at the tree, 2,507 at global route
   * - macros a level above the register leaves (hold buffers on the macros' inputs)
     - not estimated alone
     - 
     - 
     - 
     - 1,345 at the tree
   * - no dummy loads; clusters of 20 within 40 um on BUFx4 and BUFx8 (the tree's buffers)
     - 18.60
     - 1.64
     - 3.12
     - 3.21
     - 1,330 at the tree

The tree steps were chosen at the clock tree stage on run 48's placement (clock group at TT, placement parasitics,
latest register at SS):

.. list-table::
   :header-rows: 1

   * - Lane tree
     - Clock cells
     - Clock power
     - Registers at SS
     - Hold TNS at the tree
   * - as built by release 1.0, macros a level up, no dummy loads
     - 338
     - 2.61 mW
     - 217 to 247 ps
     - -4.9 ns
   * - clusters of 20 within 40 um
     - 206
     - 2.06 mW
     - 219 to 244 ps
     - -5.7 ns
   * - the same on BUFx4 and BUFx8 only (chosen)
     - 206
     - 1.98 mW
     - 221 to 248 ps
     - -4.9 ns
   * - clusters of 30 within 50 um
     - 171
     - 1.91 mW
     - 222 to 276 ps
     - -9.7 ns

Clusters of 30 reached 276 ps on placement estimates, where the routed lane must stay within 260 ps, and brought nine
registers over 50 ps of clock slew at TT (sign-off's limit is 60), so 20 was kept.

The top's register tree was tried the same way. At the clock tree stage on run 48's placement, clusters of 20 cut
its clock power (default activity, TT) from 2.47 to 1.54 mW but lost 26 ps of setup and 24 ps of hold before
repair, and clusters of 12 gave 1.75 mW at the stock tree's slack (-29.8 ps against -26.5), so release run 50 built
the top with clusters of 12. On global-route parasitics that tree read -25.4 ps of hold at FF before repair, against
+1.9 with the stock tree, and the repair added 2,418 hold buffers (89 in run 48), 1,577 of them between the top's
input ports and their port buffers and 813 on the lanes' bus data inputs, so they switch with the buses. The top's
own cells then drew 6.86 mW, against 6.81 in release 1.0, and its sign-off missed hold by 6.1 ps at FF (22 scan
paths into the mask capture). The stock tree on run 50's lanes put 61 hold buffers in at global route, with +9.1 ps
of setup. The top therefore keeps the stock tree (commit 936abba), and run 51 rebuilt the top from its clock tree on
run 50's build. The clock group at the tree stage does not show what a tree does to hold on routed wires, so a tree
is judged at global route from now on.



Tried and left out
------------------

- Clock gates on the slots' state. In the virus window the 512 state registers of the 32 slots (tag, counter,
  waiting, late, bus) change in fewer than 2% of their cycles, and one gate a slot, opened by an allocation or a
  registered match, stops their clock 93% of the time (every bench run passed on the RTL, and the mutants check passed
  with one survivor that release 1.0 does not have). The tree builder then put the 32 gates at 180 to 215 ps and every register
  60 ps later than before (290 to 310 ps at SS, over the 260 ps limit); gates hung on the leaves' inputs by the flow
  clocked their registers 40 to 60 ps after the rest. The change was left out, and the finding stands for a later tree design.
- A clock gate on each operand's 128 bypass data registers, opened by a bypass. The gate is open half the window,
  since the workload reads the word being written in every other cycle, and the estimate gained 0.13 mW (18.47
  against 18.60) while the tree moved 30 ps later and took 476 more hold buffers. Left out, since the RTL would
  change for 0.7% of the lane.
- The bus data registers a level early, to spare the two or three hold buffers on each of their 256 inputs (about
  850 buffers that switch every other cycle). It halved the tree's hold TNS but widened the lane's register skew
  beyond its 60 ps target, so it was left out.

Result
------

Sign-off, TT, the same window; the lane from release run 50 and the top from run 51:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 48)
     - Release 1.1 (runs 50 and 51)
     - Limit
   * - lane
     - 19.91 mW
     - 18.61 mW
     - 18.9
   * - lane clock, sequential, combinational, macros
     - 2.69, 3.05, 3.35, 10.83
     - 1.58, 3.09, 3.12, 10.82
     -
   * - lane clock buffers and inverters
     - 564 cells, 2.69 mW
     - 206 cells, 1.58 mW
     -
   * - lane hold buffers
     - 2,576 cells, 0.62 mW
     - 1,463 cells, 0.36 mW
     -
   * - lane cell area
     - 2,303.0 um2
     - 2,164.7 um2
     -
   * - top's own cells (mask macros' figure aside)
     - 6.81 mW
     - 6.70 mW (clock 1.65, port buffers 2.02, hold buffers 0.09)
     -
   * - whole block
     - 88.08 mW
     - 82.75 mW
     - 83.6

The lane gave 1.30 mW: its clock tree 1.11 mW and its hold buffers 0.26 mW, while the rest rose by 0.07 mW. The four
lanes make 5.2 mW of the block's 5.3. With its tree unchanged, the top's own cells drew 0.11 mW less, 0.05 mW of it
in the clock and 0.03 mW in hold buffers (1,410 against 1,501).

On run 50's routed lane with the flow's own TT extraction, the estimate read 18.48 mW against sign-off's 18.61 (clock
1.58 and 1.58, sequential 3.10 and 3.09, combinational 3.17 and 3.12); the 0.19 mW that the estimate lacks is the
macros' pin switching, which sign-off counts in the macro group. At global route it read 18.60.
