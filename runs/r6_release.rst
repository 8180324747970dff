R6: release 1.0 from a clean checkout
=====================================

Run R6 is ``make signoff NUM_CORES=13`` in a clean clone of commit 1bfd8dd, with its build folder empty at
the start: synthesis, every stage to the GDS, the hand-off views, ``signoff run signoff/rma.toml -j 13
--record`` and the project's own checks. It is the release run of version 1.0. Two trials on R5's
databases came before it and decided two of its changes; they are recorded first.

Trial C4: smaller sink clusters
-------------------------------

R5's worst clock-pin slew at sign-off, 157.6 ps at TT against 60 ps, was at a register of table entry 31.
A short session on R5's final database followed its clock up the tree:

.. code-block:: text

   u_table_path.u_ot.g_entry[31].u_entry.fields[24]  clk net clknet_1_0__leaf_...g_entry[31].u_entry.entry_clock
     level 0: 13 sinks, driver BUFx12, sink box 337.8 to 359.5 x 27.9 to 73.8 um
     level 1: clknet_0_...entry_clock, 2 sinks, BUFx12
     level 2: the entry's clock gate (ICGx1)
     level 3: clknet_3_4_0_clk_gates_6, 18 sinks, BUFx12
     level 4: clknet_0_clk_gates_6, 8 sinks, BUFx12
     level 5: clk_gates_6 from the trunk's gate buffer of the seventh eighth

   routed wire of the level 0 net (um): M2 2.1, M3 12.1, M4 33.6, M5 59.9, M6 49.6, M7 22.1

The leaf net carries 179 um of wire to 13 registers of one entry spread over a box of 22 by 46 um, so the
slew comes from the cluster's size and the detours of its wire, not from the drive. The tree stage alone
(the flow's script up to the end of the tree, before repair) was run twice on R5's scan-stitched placement
in build folders of its own, on 3 threads each: once as it stood, and once with the tree builder's sink
clusters held to 25 um across and 12 sinks. At the slow corner on placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - clk arrival (ps)
     - setup WNS (ps)
     - hold TNS slow / fast (ns)
   * - as in R5
     - 3,126
     - 349.6 to 490.0, mean 427.5
     - -252.8
     - -45.6 / -45.8
   * - clusters 25 um, 12 sinks
     - 2,700
     - 349.6 to 481.5, mean 426.8
     - -253.1
     - -37.3 / -39.3

No clock pin exceeded 60 ps on placement parasitics in either tree, so the slew itself is judged only on
routed wires, in R6. The smaller clusters were taken into the flow (commit 1bfd8dd).

Trial E5: the ECO stage on R5's route
-------------------------------------

The ECO stage had not run with its repairs on any routed database of the current RTL. It was started on a
copy of R5's routed database and parasitics in a build folder of its own (8 threads), with the flow's
script at commit 745fbbc. Its repairs, on the extracted parasitics of the route:

.. code-block:: text

   routed, before the ECO
   slow corner: setup WNS -111.1 TNS -2378, hold WNS -73.5 TNS -1267
   fast corner: setup WNS 190.1 TNS 0, hold WNS -84.2 TNS -11259
   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0038] Inserted 80 buffers in 97 nets.
   [INFO RSZ-0094] Found 109 endpoints with setup violations.
   [INFO RSZ-0051] Resized 165 instances: 51 up, 0 up match, 0 down, 114 VT
   [INFO RSZ-0046] Found 1591 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2772 hold buffers.
   [INFO RSZ-0098] No setup violations found
   nets routed again: 5889

The repairs ran in about five minutes and reported setup and hold met on their estimates (new nets are
estimated, the rest keep the extracted parasitics). The router then kept every routed net in its first
pass and routed the 5,889 touched nets; that pass reached 40% after 14.5 minutes with 3,683 markers,
holding 38.3 GB. R6's own route was due to start, and the two routers together would not fit in the
machine's 47 GB, so the trial was stopped there: its routed result and extracted timing were not reached.
A first attempt read the script while the router's pass bound was being added to it and stopped at the
router on the new variable (``RMA_ECO_DROUTE_PASSES``), which make exports and that attempt's environment
lacked; the second attempt, recorded above, had it set.

The run
-------

The clone was made at commit 1bfd8dd and its build folder linked to an empty folder under /var/cache;
``make signoff NUM_CORES=13`` started at 01:21 UTC. While it ran, main gained two commits that the clone
took by fast-forward before any stage read the files they change: c525d54 drops the pending row of the
die area (signoff/pending, read only by the sign-off step), and b532a2a fixes the ECO stage's router at
four passes (flow/eco.tcl, read when that stage starts, at 04:24). Every stage of the run therefore ran
the files of commit b532a2a, the release commit, as a clean checkout of it does.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis
     - 01:22
     - 67,396 cells (as R3 to R5: the same RTL)
   * - floorplan
     - 01:23
     - core 441.07 x 97.74 um, die 445.392 x 102.060 um (45,457 um2), utilization 50.2% at the freeze's
       setting; tag macros of a column 0.288 um apart
   * - placement and scan
     - 01:29
     - 19,530 scan flops in 16 chains, 5 lockup latches
   * - clock tree and repair
     - 01:36
     - clk at SS 362.7 to 482.9 ps (mean 425.8; R5 349.6 to 490.0), apb_pclk mean 417.6 ps; 7,075 hold
       buffers (R5 7,388); after repair SS setup -0.4 ps, hold met at both corners on placement parasitics
   * - global route
     - 01:58
     - no overflow (M2 61.2%, M3 58.0%, M4 58.6%, M5 29.0%, M6 54.6%, M7 9.4%); after repair SS setup
       -139.5 ps, FF hold -113.0 ps
   * - detailed route (5 passes)
     - 04:24
     - markers 23,879 / 2,885 / 1,822 / 121 / 35 (R5: 23,045 / 2,586 / 1,699 / 63 / 8), passes of 28,
       27, 30, 22 and 15 minutes, peak 42.5 GB; clk at SS 378.7 to 561.7 ps on the extracted wires;
       SS setup -114.3 ps, FF hold -117.5 ps

The route's 35 markers lie in two clusters in the table, none at the macros: 28 within 1.5 um of (359.4,
49.4) um and 7 within 1 um of (367.0, 37.2) um. Their nets are the table's entry clocks, the clock gates' enables and
the root nets of the entry gates' trees (``clknet_0_...entry_clock``, which carry the tree's double-spacing
rule), and VDD or VSS in five of them. The tree stage places each clock gate and its copies at the mean
position of their registers, and the table's entries spread their registers alike, so the entry gates and
their root buffers can crowd one spot of the table; the cells around the two spots were not counted on
this database. R5's router left its shorts to VDD in the same area (359.0 um). The macro gap removed the
two markers at the tag macros.

The clk spread grew from 120.2 ps at the tree (placement parasitics) to 183.0 ps on the extracted wires
(R5: 140.4 to 196.6). A leaf of R5's tree of 13 registers within 22 by 46 um had 179 um of wire, so the
clock nets' routes, and not only their estimate, carry the difference.

ECO stage, with its repairs
---------------------------

The ECO stage started at 04:24 on the routed database and its extracted parasitics:

.. code-block:: text

   routed, before the ECO
   slow corner: setup WNS -114.3 TNS -3032, hold WNS -109.6 TNS -1579
   fast corner: setup WNS 184.3 TNS 0, hold WNS -117.5 TNS -11797
   [INFO RSZ-0034] Found 111 slew violations.
   [INFO RSZ-0038] Inserted 100 buffers in 111 nets.
   [INFO RSZ-0094] Found 107 endpoints with setup violations.
   [INFO RSZ-0051] Resized 105 instances: 36 up, 0 up match, 0 down, 69 VT
   [INFO RSZ-0046] Found 1020 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2654 hold buffers.
   [INFO RSZ-0098] No setup violations found
   nets routed again: 5407

Its router, keeping every routed net, left 11,678 markers after its first pass (34 minutes, peak 44.3 GB)
and 2,415 after its second (35 minutes, peak 46.1 GB, within 2 GB of the machine's memory). A minute into
the third pass it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_config.u_apb_regs.shadow\[249\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 128 DRT-1231
   run time 4770.70 s, peak memory 47229628 kB

The pin belongs to a register that the repairs did not touch, and the cause was not traced on this
database. The sign-off command's notes on closing (ASAP7 at 20,000 cells and more) describe the same
error in an ECO's route on nets that were not touched, mended by removing those nets' wires as well and
routing again. The stage has no such step yet, and each new start of its router costs a first pass of
about half an hour here. The makeup of the first
pass's markers also shows the cost of the repair's scale: 2,654 hold buffers spread over the block put
markers in almost every region, so each pass visits the whole block again.

With three hours of the session left, the release went on from the routed database without the ECO's
repairs: ``make signoff NUM_CORES=13 RMA_ECO_REPAIR=0`` in the same clone at 06:03 UTC, which kept every
stage up to the detailed route (their inputs unchanged) and passed the route through the ECO stage. The
ECO's results are not in the release.

Trial C5: where the table's clock cells crowd
---------------------------------------------

Beside the release's later stages, the tree stage alone (the flow's script up to the end of the tree,
before repair, 2 threads) ran twice on R6's scan-stitched placement in build folders of its own: once as
the flow has it, and once with each clock gate and copy placed at the register nearest the mean position
of its registers rather than at the mean itself. A count of clock gates and tree buffers in bins of 4 by
4 um, after the gates were legalized and again after the tree:

.. code-block:: text

   as the flow has it
   gates legalized: top bins (x/4um y/4um count): {90 13} 10, {91 9} 9, {5 11} 8, {104 9} 8
   after the tree:  top bins (x/4um y/4um count): {90 12} 32, {89 12} 24, {90 11} 22, {91 10} 22
   clk at slow: 18976 registers, arrival 362.7 to 482.9, mean 425.8
   gate at the register nearest the mean
   gates legalized: top bins (x/4um y/4um count): {5 11} 7, {81 22} 6, {89 13} 5, {90 12} 5
   after the tree:  top bins (x/4um y/4um count): {90 12} 32, {89 12} 24, {90 11} 22, {91 10} 22
   clk at slow: 18976 registers, arrival 361.7 to 479.9, mean 425.4

Moving the gates spreads them, but the crowding that matters comes from the tree builder: 32 clock cells
in the bin from 360 to 364 um by 48 to 52 um, which holds 28 of R6's 35 router markers, and 20 or more in
each of the bins around it. The tree builder puts the buffers of each entry gate's tree at the centres of
its register clusters, and the entries of the table spread their registers alike, so the buffers of
many entries stack on one spot. The next tree step spreads these buffers before they are legalized
(padding on the tree's own buffers, or a density limit for clock cells) and is judged by this count at
the tree and by the markers of a bounded route. The gate change alone was not taken into the flow.

Finish, views and sign-off
--------------------------

``make signoff NUM_CORES=13 RMA_ECO_REPAIR=0`` passed the route through the ECO stage (146 s, 35 markers
kept), filled and wrote the GDS (no antenna violation), built the views, and ran ``signoff run
signoff/rma.toml -j 13 --record`` from 06:24 to 07:25 UTC:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 270 s
   FAIL  drc          3 of 5 items passed, 885 s
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (367.10, 38.06) in rma, (367.20, 38.06) in rma; stock blocks have none
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (360.25, 49.45) in rma, (360.28, 49.45) in rma; stock blocks have none
   OPEN  electrical   10 of 25 items passed, 1069 s
           fail slew/func/SS: 591 pins over; worst _086752_/A1 0.7407 ns (at most 0.32)
   OPEN  slack        81 of 96 items passed, 1073 s
           fail setup/func/SS: -0.11431 ns (at least 0), u_mbist.bist_expect[1]$_SDFF_PN0_/QN to g_tag[3].u_sram.bist_mismatch$_DFF_P_/D; 125 of 40812 endpoints miss, by 3.032 ns in all
           fail hold/func/FF: -0.11745 ns (at least 0), u_table_path.u_ot.g_entry[4].u_entry.fields[35]$_DFF_P_/QN to u_table_path.u_ot.g_entry[6].u_entry.fields[28]$_DFF_P_/SI; 703 of 40293 endpoints miss, by 11.76 ns in all
   OPEN  clocks       31 of 44 items passed, 2683 s
           fail port_skew/func/SS/clk: 0.070153 ns (at most 0.04445), u_table_path.u_fill_rvk.fill_in_data[19]$_DFF_P_/CLK at 0.5264, mean 0.4563; 264 of 1374 port registers over
           fail slew/func/TT: 374.25 ps (at most 60), u_table_path.u_ot.g_entry[6].u_entry.fields[31]$_DFF_P_/CLK; 103 of 19649 pins over
   OPEN  routing      4 of 14 items passed, 2732 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 474 s
   SIGNOFF FAIL rma (not signed off): 24 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, record

The open checks ran against the pending rows of R5, which the release commit carries; the rows now in
signoff/pending carry R6's figures. Against R5's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - R5 (commit 87b4396)
     - R6, release 1.0 (commit b532a2a)
   * - die area
     - 45,642 um2, over the limit
     - 45,457 um2, passes
   * - routing
     - 7 markers
     - 35 markers (9 shorts), all at two spots of the table
   * - lvs
     - 1 short
     - 6 shorts, at the same spots
   * - drc
     - stock classes only
     - M4.AUX.3 2 and M4.S.2 2, at the same spots
   * - setup, SS
     - -111.1 ps, 116 endpoints
     - -114.3 ps, 125 endpoints
   * - hold, FF
     - -84.2 ps, 828 endpoints
     - -117.5 ps, 703 endpoints
   * - slew pins over 320 ps, SS
     - 508
     - 591
   * - clock-pin slew, TT
     - 157.6 ps, 72 pins
     - 374.3 ps, 103 pins
   * - port skew, SS
     - 65.6 ps, 284 registers
     - 70.2 ps, 264 registers
   * - clk spread at SS, routed
     - 196.6 ps (the flow's extraction)
     - 183.0 ps (sign-off and the flow's extraction)
   * - power, workload
     - 50.7 mW
     - 49.0 mW (clock 8.1 mW)
   * - IR drop, workload at 1x
     - 0.92%
     - 0.95% VDD, 0.88% VSS

The smaller sink clusters lowered the tree's power and its spread, and the hold misses at FF fell in
number but not in depth. The clock-pin slew grew where the router left its shorts, on the table's entry
clocks, so it is a routing miss as much as a tree miss. R6 is the release because it is the only routed
layout inside the frozen outline and the only one made from a clean checkout; R5 had fewer router markers
and 33 ps less hold miss but an outline over the limit.

Own checks
----------

After the sign-off command, ``make signoff`` ran the project's own checks on R6's layout and netlist (07:25
to 08:09 UTC); every one passed and each failing case failed as it must:

.. code-block:: text

   scan: 16 chains of 1220 to 1221 flops, 5 lockup latches
   scan check: clean
   Vt: 82142 cells, L 81563 SL 579; SLVT 0.7%, limit 32%
   SCAN SHIFT PASS
   SCAN CAPTURE PASS
   MBIST NETLIST PASS: 4 runs                    (12948 cycles, limit 15000)
   RESET XCHECK PASS: 1061 clk, 186 apb_pclk and 36 TAP shift cycles, no output unknown
   IR mbist VDD: 100.53 mW (1.25 x 80.43 mW), feed points 81, worst drop 18.61 mV = 2.95% of 0.63 V at clkbuf_0_u_table_path.u_ot.g_entry\[6\].u_entry.entry_clock (362.7180, 51.5700), limit 18.90 mV (3.0%): pass
   IR mbist VSS: 100.53 mW (1.25 x 80.43 mW), feed points 81, worst drop 17.44 mV = 2.77% of 0.63 V at clkbuf_1_1__f_u_table_path.u_ot.g_entry\[53\].u_entry.entry_clock (362.0160, 50.7600), limit 18.90 mV (3.0%): pass
   IR write VDD: 58.17 mW (1.25 x 46.53 mW), feed points 81, worst drop 8.58 mV = 1.36% of 0.63 V at hold36962 (194.4270, 24.5700), limit 18.90 mV (3.0%): pass
   IR write VSS: 58.17 mW (1.25 x 46.53 mW), feed points 81, worst drop 7.99 mV = 1.27% of 0.63 V at place32533 (194.2920, 50.2200), limit 18.90 mV (3.0%): pass
   IR CHECK PASS
   mode func     SS setup worst: flow   -114.31 ps, hand-off   -114.31 ps; 1443 ports, largest difference 0.00 ps
   mode func     FF hold  worst: flow   -117.45 ps, hand-off   -117.45 ps; 1443 ports, largest difference 0.00 ps
   mode shift    SS setup worst: flow   4744.53 ps, hand-off   4744.53 ps; 1176 ports, largest difference 0.00 ps
   mode shift    FF hold  worst: flow    -59.72 ps, hand-off    -59.72 ps; 1176 ports, largest difference 0.00 ps
   HANDOFF SDC PASS (func, shift, capture and mbist at SS and FF)

The own IR check's MBIST case is worst at the table's crowded clock buffers, within 2% of its limit in
power. The worst shift hold at FF that the hand-off SDC check reads from the flow's own constraints (-59.72 ps)
differs from sign-off's (-117.5 ps, on the table's scan hops); the difference was not traced in this run. The release
commit listed scan-capture and mbist-netlist twice among the own checks (flow/netsim.mk already adds them),
so they ran twice, passing both times; main lists them once since.

The first invocation took 4 h 22 min (01:21 to 05:43 UTC) up to the ECO stage's stop, and the second 2 h 6
min (06:03 to 08:09), both on 13 threads. ``make signoff`` exits with an error while sign-off fails, and did.
R6's views (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC by mode and the pin-order CSV) are in
its build folder; make rebuilds them from the release commit.
