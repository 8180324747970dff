Runs
====

Each row is one run of the flow on the full design. Setup is at the slow corner (SS, 0.63 V, 100 C) and,
from the clock tree on, hold at the fast corner (FF), with 5% derate on cells and nets, 10% on the fakeram
macros and 27 ps setup and 8 ps hold uncertainty. P1 to P3 have ideal clocks and placement parasitics, and
their hold is at the slow corner before any clock tree, so it says little. C1 and C2 have the built tree,
with placement or global-route parasitics as the stage column says.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS func (ps)
     - TNS func (ns)
     - WNS capture (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - std-cell area (um2)
     - utilization
   * - P1
     - 56437e6 and the lookup RTL of 22:20
     - global placement
     - -335.6
     - -260.8
     - not run
     - not run
     - not measured
     - not measured
     - 69,527
     - 10,060
     - 54%
   * - P2
     - 4ad8c8b
     - detailed placement
     - -80.3
     - -7.5
     - -90.7
     - +11.2
     - not measured
     - not measured
     - 69,535 (same RTL and flow, rerun in a second build folder)
     - not recorded
     - 54%
   * - P3
     - f4515bd
     - detailed placement
     - +6.8
     - 0.0
     - +6.8
     - +11.5
     - not measured
     - not measured
     - 66,820
     - 9,820
     - 54%

   * - C1
     - f4515bd, flow 6591f76 with the route script then in the working tree
     - global route (detailed route stopped in its first pass)
     - -130.0
     - -13.4
     - not run
     - -22.2 (FF)
     - 0
     - 26,888 markers at 90% of the first pass
     - 82,815 with taps (7,822 hold buffers)
     - 23,795 (with the macros)
     - 55%
   * - C2
     - 47a6d97, flow 6591f76 (grid of the plan)
     - clock tree, repaired
     - +0.1
     - 0.0
     - not run
     - +0.4 (FF)
     - not measured
     - not measured
     - 80,085 with taps (6,011 hold buffers)
     - 23,569 (with the macros)
     - 55%
   * - R2
     - 47a6d97, flow 578467f
     - GDS and full sign-off, after two detailed-route passes and no ECO repair
     - -69.5 (extracted)
     - -2.40
     - -69.5
     - -18.6 (FF)
     - 0
     - 6,749 router markers
     - 82,329 without taps and fill
     - 23,878 (with the macros)
     - 55%
   * - E3
     - 47a6d97, flow of 8e6d278 with M5 at 10.8 um
     - global route; its hold repair stopped after 35 minutes
     - +0.1 (global route, before hold repair)
     - 0.0
     - not run
     - not run
     - 0
     - not run
     - 80,157 after the tree
     - 23,560 (with the macros)
     - 55%
   * - R3
     - 3f644aa, flow 8e6d278
     - detailed route, stopped in the fourth pass
     - -97.5 (global route)
     - -2.78
     - not run
     - -67.3 (FF, global route, not yet repaired)
     - 0
     - 22,866, 2,904 and 1,726 router markers after passes 0 to 2
     - 84,615 nets routed globally (7,403 hold buffers at the tree)
     - 23,944 (with the macros)
     - 55%
   * - R4
     - 3f644aa, flow 5cf6151
     - detailed route, stopped in its second pass
     - -68.0 (global route)
     - -2.23
     - not run
     - -66.6 (FF, global route, not yet repaired)
     - 0
     - 22,807 router markers after pass 0
     - 6,695 hold buffers at the tree
     - 23,890 (with the macros)
     - 55%

   * - R5
     - 3f644aa, flow 4523677
     - GDS and full sign-off, the route after pass 4 of the router kept (pass 5 stopped), no ECO repair
     - -111.1 (extracted)
     - -2.38
     - not run
     - -84.2 (FF, extracted, no ECO repair)
     - 0
     - 23,045, 2,586, 1,699, 63 and 8 router markers after passes 0 to 4; 7 in sign-off, DRC stock classes only
     - 7,388 hold buffers at the tree
     - 23,930 (with the macros)
     - 55%

   * - R6
     - 3f644aa, flow of release commit b532a2a (release 1.0)
     - GDS and full sign-off from ``make signoff`` in a clean clone; the ECO's route stopped on DRT-1231, so no ECO repair
     - -114.3 (sign-off)
     - -3.03
     - -114.3
     - -117.5 (FF, sign-off, 703 endpoints)
     - 0
     - 23,879, 2,885, 1,822, 121 and 35 router markers after passes 0 to 4; 35 in sign-off, DRC 4 markers beyond the stock classes
     - 7,075 hold buffers at the tree
     - 23,790 (with the macros)
     - 55%

   * - C5
     - 3f644aa, R6's placement, tree stage with each clock gate at the register nearest its registers' mean (not kept)
     - clock tree, before repair
     - -284.4 (before repair; R6's tree -283.5)
     - -37.1
     - not run
     - -66.0 (FF, before repair; R6's tree -68.4)
     - not run
     - not run
     - tree buffers still 32 to a 4 x 4 um bin at 360-364 x 48-52 um, as in R6
     - not measured
     - not measured

   * - C3
     - 3f644aa, R5's placement with a trial tree step (not kept)
     - clock tree, stopped in its repair
     - -235.6 (before repair)
     - -10.1
     - not run
     - -69.1 (FF, before repair; 2,848 endpoints against R5's 2,908)
     - not run
     - not run
     - 2,102 delay buffers more than R5
     - not measured
     - not measured
   * - C4
     - 3f644aa, R5's placement, tree stage with sink clusters of at most 25 um and 12 sinks (kept)
     - clock tree, before repair
     - -253.1 (before repair; R5's tree -252.8)
     - not recorded
     - not run
     - hold TNS -37.3 ns slow, -39.3 ns fast before repair (R5's tree -45.6, -45.8)
     - not run
     - not run
     - 2,700 clock buffers against 3,126
     - not measured
     - not measured
   * - E5
     - 3f644aa, R5's routed database, ECO stage with repairs on (stopped)
     - ECO, stopped at 40% of its router's first pass (3,683 markers, 38.3 GB)
     - -111.1 before the ECO; met on the repair's estimates
     - -2.38 before the ECO
     - not run
     - -84.2 before the ECO; met on the repair's estimates with 2,772 hold buffers
     - not run
     - not reached
     - 80 slew buffers, 165 resized cells, 2,772 hold buffers
     - not measured
     - not measured

   * - C6
     - 3f644aa, R6's placement, tree stage with a clock gate copy (ICGx5) for each cluster of at most 12 registers (kept, commit 059d481)
     - clock tree, repaired
     - +0.4 (placement parasitics; -548.2 before repair)
     - 0.0
     - not run
     - +1.1 (FF; -56.0 before repair)
     - not run
     - not run
     - 2,643 clock gates, 715 tree buffers, 6,232 hold buffers (R6's tree: 2,718 tree buffers, 7,075 hold buffers); at most 10 clock cells a 4 x 4 um bin
     - 23,811 (with the macros)
     - 55%
   * - C7
     - as C6 with ICGx1 copies (not kept)
     - clock tree, repaired
     - +0.2
     - 0.0
     - not run
     - +1.6 (FF)
     - not run
     - not run
     - 6,876 hold buffers; clock-pin slew up to 180 ps at the slow corner
     - 23,704 (with the macros)
     - 55%
   * - C8
     - as C6 for gates of at most 64 registers only (not kept)
     - clock tree, repaired
     - -0.4
     - 0.0
     - not run
     - +1.0 (FF)
     - not run
     - not run
     - 1,582 clock gates, 1,617 tree buffers, 7,670 hold buffers; clk spread 175 ps at the slow corner
     - 23,796 (with the macros)
     - 55%

   * - R7
     - 3f644aa, flow of commit 7d1c9b5 (clock gate copies by cluster), from R6's placement
     - GDS and full sign-off, with the ECO's repairs
     - -129.7 (sign-off; -98.4 on the route before the ECO)
     - -0.50
     - -129.7
     - met in func, capture and mbist; shift -64.6 (FF, 336 endpoints at SS)
     - 0
     - 19,762, 1,928, 876, 9 and 0 router markers in the route stage, 0 after the ECO; sign-off DRC stock classes only, LVS clean
     - 85,488 cells with taps and fill aside; 6,236 hold buffers at the tree and 3,991 in the ECO
     - 24,380 (with the macros, after the ECO)
     - 57%
   * - R8
     - 3f644aa, flow of commit 64dfca7 (clock steps and shift hold in the ECO stage), from R7's route
     - GDS and full sign-off, with the ECO's repairs
     - -95.8 (sign-off, 72 endpoints; -98.4 on the route before the ECO, -59.3 at the ECO's repair)
     - -1.78
     - -95.8
     - -24.3 (FF, 74 endpoints) in func, capture and mbist and in shift, at the ingress FIFO's entries; shift crossings -1.7 (SS, 5 endpoints)
     - 0
     - 15,179, 683, 405, 13, 2, 2 and 0 router markers in the ECO's route of 10,000 nets; sign-off DRC stock classes only, LVS clean
     - 86,406 cells with taps and fill aside; 3,966 functional and 626 shift hold buffers in the ECO
     - 24,465 (with the macros, after the ECO)
     - 57%
   * - R9
     - 3f644aa, flow of commit 1042942 (a second ECO round), on R8's first ECO round
     - GDS and full sign-off
     - -55.5 (sign-off, 14 endpoints; -55.2 at the round's repair)
     - -0.17
     - -55.5
     - met in every mode at every corner, shift included (+2.6)
     - 0
     - 3,194, 204, 155, 6 and 0 router markers in the second round's route of 2,136 nets, after one retry on DRT-1231; sign-off DRC stock classes only, LVS clean
     - 844 functional and 187 shift hold buffers in the second round
     - 24,544 (with the macros, after the second round)
     - 57%
   * - R10
     - 3f644aa, flow of commit 026d678 (a third ECO round: placement estimates for changed nets, far-load buffers, detoured cells moved), on R9's second round
     - third ECO round; stopped in the views, no sign-off
     - -8.9 (fresh session on the round's database, at ``op_refused``; +10.1 at the round's repair; ``hdr_valid`` met)
     - -0.01
     - -8.9
     - -2.1 (FF) in the flow's constraints, which read a few ps below sign-off's
     - 0
     - 475, 77, 69, 1, 1 and 0 router markers in the third round's route of 118 nets
     - 1 far-load buffer, 1 cell moved, 25 hold buffers in the third round
     - 24,548 (with the macros, after the third round)
     - 57%
   * - R11
     - 3f644aa, flow of commit 1855a12 (a fourth ECO round, 20 ps setup margin, setup repair by resizing only), on R10's third round
     - GDS and full sign-off: SIGNOFF PASS
     - +20.0 (sign-off; +20.0 at the round's repair)
     - 0
     - +20.0
     - met in every mode at every corner: +8.8 (FF) in func, capture and mbist, +5.0 in shift
     - 0
     - 493, 64, 56, 3, 3 and 0 router markers in the fourth round's route of 91 nets; sign-off DRC stock classes only, LVS clean
     - 47 resized and 33 hold buffers in the fourth round
     - 24,551 (with the macros, after the fourth round)
     - 57%
   * - R12
     - 3f644aa, flow of commit 9a7ca4f: ``make signoff`` from a clean checkout and an empty build folder
     - second ECO round; stopped in the third (setup repair by resizing could not close ``hdr_valid``)
     - -87.0 (fresh session on the second round, one endpoint)
     - -0.09
     - not run
     - +6.8 (FF, flow's constraints)
     - 0
     - 19,762, 1,928, 876, 9 and 0 router markers in the route stage; 0 after each round
     - 4,595 and 731 hold buffers in the first two rounds
     - 24,496 (with the macros, after the first round)
     - 57%
   * - R13
     - 3f644aa, flow of commit 53ad4ad (resistance-aware incremental route in the ECO rounds), ``make signoff`` on R12's stages up to the detailed route, resumed at faaeb58 for the sign-off command and the own checks
     - GDS, hand-off views and full sign-off: SIGNOFF PASS, every own check passed
     - +3.4 (sign-off; the same in a fresh session on the second round, and the third and fourth repaired nothing)
     - 0
     - +3.4
     - met in every mode at every corner: +8.2 (FF) in func, capture and mbist, +5.5 in shift
     - 0
     - 15,150 to 0 in seven passes in the first round, 1,790 to 0 in four in the second; sign-off DRC stock classes only, LVS clean
     - 4,595 and 539 hold buffers in the first two rounds
     - 24,540 (with the macros, at the finish)
     - 57%
   * - R14
     - 3f644aa, flow of commit faaeb58: ``make signoff`` from a clean checkout and an empty build folder
     - GDS, hand-off views and full sign-off: SIGNOFF PASS, every own check passed; every stage and sign-off item as in R13
     - +3.4 (sign-off)
     - 0
     - +3.4
     - met in every mode at every corner: +8.2 (FF) in func, capture and mbist, +5.5 in shift
     - 0
     - 19,762, 1,928, 876, 9 and 0 router markers in the route stage; 0 after each round; sign-off DRC stock classes only, LVS clean
     - 4,595 and 539 hold buffers in the first two rounds
     - 24,540 (with the macros, at the finish)
     - 57%
   * - R15
     - 3f644aa, flow of commit 53ad4ad, release commit 5bfef7c: ``make signoff`` from a clean checkout on R14's build folder, then ``signoff run --release``
     - release 1.1: no stage rerun; sign-off SIGNOFF PASS, every own check passed; release bars SIGNOFF PASS (31 checks, the record compared)
     - +3.4 (sign-off)
     - 0
     - +3.4
     - as R14: +8.2 (FF) in func, capture and mbist, +5.5 in shift
     - 0
     - R14's route; sign-off DRC stock classes only, LVS clean
     - R14's database, 86,975 cells
     - 24,540 (with the macros, at the finish)
     - 57%
   * - R16
     - a67765d, flow of commit 42819bb (finish stage fixed by fa76ca6): ``make signoff`` from a clean checkout and an empty build folder
     - GDS, views and sign-off: fails setup at SS (-28.0 ps, one endpoint), clocks (port skew 58.1 ps, clock-pin slew 81.4 ps) and the rebuilt views; every other group that ended passed; own checks not run
     - -28.0 (second ECO round's extracted wires)
     - -0.03
     - -28.0
     - +3.0 (FF, second round's wires)
     - 0
     - 1 marker after the route stage's five passes; 0 after each ECO round
     - 6,355 hold buffers, all from the ECO stage
     - 24,136 (with the macros, at the finish)
     - 56%
   * - R17
     - ec52513 (stall-cycle and MBIST busy fixes), flow of release 1.1 with the ECO stage of 6c8ef24: ``make views`` from a clean checkout and an empty build folder
     - GDS and views; sign-off groups slack and electrical pass, routing (283 markers) and clocks (port skew 71.7 ps, clock-pin slew 61.3 ps) fail; other groups and own checks not run
     - +6.9 (sign-off)
     - 0
     - +6.9
     - +4.8 (sign-off)
     - 0
     - 2 markers after the route stage; 1,414 after the first ECO round and 283 after the second, kept by the third and fourth
     - 6,448 tree, 4,931 and 447 in the first two ECO rounds
     - 24,568 (with the macros, at the finish)
     - 57%
   * - R18
     - ec52513 as R17, R17's route; ECO stage of commits 47f3ef4 to bc25d79 (branch balance, marker rounds, net names, supply pins)
     - GDS, views and sign-off: SIGNOFF OPEN, 29 groups pass and goals open on power (54.7 mW against the project's 51.5 mW); every own check passes
     - +20.5 (sign-off)
     - 0
     - +20.5
     - +0.8 (sign-off, FF, every mode)
     - 0
     - 2 markers after the route stage; 0 after the first ECO round, 166 after the second, 0 after the third
     - 6,448 tree, 4,665 and 379 in the first two ECO rounds
     - 24,490 (with the macros, at the finish)
     - 57%

The outline of P1 to P3 and C1 is 446.2 x 102.1 um (core 441.9 x 97.7 um, 4.52:1), and of C2 and R2, on the
frozen RTL, 445.4 x 102.1 um (core 441.1 x 97.7 um), each set from the synthesized area at 50% utilization. Shift mode (10 ns) has more than 4.9 ns of slack in every run.

Records
-------

- `P1: pin lookahead on the macro address <p1_pin_lookahead.rst>`_
- `P2: valid-bit read and reset bypass <p2_valid_read.rst>`_
- `P3: placed timing met in every mode <p3_placed.rst>`_
- `C1 and C2: clock tree and the first detailed route <c1_clock_tree.rst>`_
- `R2: first full pass to GDS and sign-off <r2_first_full_pass.rst>`_
- `E3 and R3: routability, the derived grid and the cache port from flops <r3_routability.rst>`_
- `R4: channel straps and the table's density screen <r4_density_screen.rst>`_
- `R5: detailed routing with a database after every pass <r5_route.rst>`_ (C3 is its section on balancing the gate groups)
- `R6: release 1.0 from a clean checkout <r6_release.rst>`_ (with the trials C4, E5 and C5)
- `R7: clock gates by cluster <r7_clock_gates.rst>`_ (with the trials C6 to C8)
- `R8 and R9: clock steps and shift hold in the ECO stage <r8_clock_steps.rst>`_
- `R10 and R11: third and fourth ECO rounds <r10_eco_rounds.rst>`_
- `R12 to R14: make signoff from a clean checkout <r12_clean_run.rst>`_
- `R15: release 1.1 <r15_release.rst>`_
- `Readings on R14, trials T1 to T11 and R16 <r16_recovery.rst>`_
- `R17: the stall-cycle and MBIST busy fixes through the release 1.1 flow <r17_fixes.rst>`_
- `R18: branch balance in the first ECO round, on R17's route <r18_branch_balance.rst>`_
- `Scan and MBIST simulation on the final netlist <netlist_test_results.rst>`_
