Readings on R14, trials T1 to T5 and run R16: hold buffers, clock power and margins
===================================================================================

Release 1.1 (R13 to R15) met every limit with thin margins and a heavy clock. The readings below were
taken on R14's database, which release 1.1 hands over, before any change, and decided the changes of
commits a67765d and 42819bb and of the tree stage's port and payload clocks after them. Run R16 is the
first ``make signoff`` of those two commits from an empty build folder.

Readings on R14
---------------

Power at the workload, summed by group from sign-off's per-instance table (its ``instances.tsv``, whose
groups add up to sign-off's internal, switching and leakage figures exactly):

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - mW
   * - clock tree (tree buffers 646, gate copies 2,447, dummy loads 304, trunk 32, gates 195, and others)
     - 3,738
     - 13.53
   * - registers
     - 19,649
     - 9.03
   * - hold buffers
     - 11,370
     - 1.24
   * - repair buffers (placement, wire, slew and load)
     - 6,315
     - 4.13
   * - other logic, port buffers and ties
     - 45,903
     - 3.62
   * - macros in the table (the specification's 22.8 mW is added as power.macro_mw)
     - 10
     - 0.40
   * - all, without the added macro figure
     - 86,985
     - 31.95

The clock's switching power splits by what its nets drive: 4.05 mW on clock cell inputs, 1.95 mW of wire,
1.27 mW on register clock pins and 0.14 mW on macro clock pins. Every clock gate copy's clock input is
2.27 fF, four and a half times a flop's, and toggles in every cycle; the copies' own internal power is
1.62 mW. The hold buffers draw little, so the clock gate copies, not the hold buffers, carry most of
the power that can be saved.

Hold buffers by stage, from the names that each repair gives its buffers and set differences between
the stage databases:

.. list-table::
   :header-rows: 1

   * - stage
     - repair
     - added
     - in the final database
   * - tree
     - functional
     - 6,236
     - 6,236
   * - ECO round 1
     - functional, then shift
     - 4,055 and 540
     - 4,055 and 540
   * - ECO round 2
     - functional, then shift
     - 371 and 168
     - 371 and 168
   * - ECO rounds 3 and 4
     - none
     - 0
     - 0

Every hold buffer is a BUFx2, and no later repair resized or removed one. By the class of path that each
buffer's chain serves, with the skew behind it at FF (capture arrival minus launch arrival on the worst
path as timed, median):

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - FF path skew (ps)
     - hold slack without the buffers (ps, median)
   * - port inputs
     - 4,071
     - 708
     - 48.8
     - -48.4
   * - scan hops and lockups
     - 4,123
     - 3,123
     - 15.3
     - +2.1
   * - macro inputs (payload 1,564, descriptor 424, tag 23)
     - 2,011
     - 482
     - 50.2
     - -45.5
   * - crossings between ``clk`` and ``apb_pclk`` in shift
     - 708
     - 498
     - 27.7
     - -6.0
   * - table entries
     - 37
     - 16
     - 38.2
     - +38.4
   * - others
     - 420
     - 270
     - 30.9
     - +3.1

- Port inputs: an input's budget counts from the early arrival of the reference register, and its
  register is timed late, so a register at the mean still needs about 35 ps of data delay. The ingress
  (1,615), response (1,271) and fill and revocation (1,126) inputs take almost all of them.
- Scan hops: a hop needs about one buffer, from the derates below the branch that the two flops share.
  The stitching kept each clock gate's flops together, but the tree then split them over cluster copies
  and leaves: 6,808 of the hops in R14's order joined two different leaf nets.
- Macro inputs: the payload pair hung on register leaves came 50 ps after the staging registers that
  write it, against the fakeram's 50 ps hold time. Every input of the pair has more than 170 ps of setup
  slack at SS, and its read outputs 174 ps.

Clock arrival at SS by gate group: the means of the 195 groups spread from 390.1 to 441.0 ps (median
429.9, free registers 426.8). The ingress FIFO's entries are the latest eight groups (439.7 to 441.0 ps)
and the payload buffer's staging the earliest but the valid bits (394.7 and 405.4 ps), which is the clock
skew under R13's worst setup path from the FIFO to the staging registers. Inside a group the spread is
36.2 ps (median). A register sees 8 to 11 buffers from the clk pin.

Further readings: every hold buffer is a BUFx2 (about 11 ps at FF), since the kit's delay cells fall
under the flow's ``*xp*`` exclusion. The timer credits no clock reconvergence on a path from an input
delay, so the 5% derates act on the whole latency of a port input's capture clock, about 27 ps at FF.
2,845 of the hold buffers (a quarter) sit on paths that keep their hold slack at both corners without
them, most of them the first ECO round's buffers that raise scan hops to its 10 ps margin (2,119 of its
4,055); 121 of those paths would keep 10 ps. The macro clock pins arrive 25 to 64 ps after the
registers' mean at SS, except one payload macro's.

The scripts are in scripts/readings/, written for R14's stage databases and run from a folder with
``data/`` and ``logs/`` beside them. For example:

.. code-block:: text

   RMA_ROOT=. RMA_FLOW_BUILD=build/flow READING_OUT=data/hold_paths.tsv \
     openroad -no_init -exit -threads 2 scripts/readings/hold_paths.tcl
   python3 scripts/readings/hold_classes.py data/hold_paths.tsv data/hold_origin.tsv data/clock_pins.tsv ...
   python3 scripts/readings/power_groups.py build/signoff/rma/power/instances.tsv data/clock_cells.tsv \
     build/signoff/rma/report.json

Trials on R14's placement
-------------------------

Each trial ran the tree stage alone on R14's scanned placement (two to four threads, beside other runs).
The workload power at the tree comes from a session that applies R14's sign-off activity to the stage
database by pin name, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - gate copies
     - clock power at the tree (mW)
     - hold TNS at FF before repair (ns)
     - hold buffers at the tree
   * - R14
     - (stage as run)
     - 2,447
     - 13.5
     - -38.3
     - 6,236
   * - T1
     - clusters of 24 within 20 um, no dummy loads, clock steps in the tree stage
     - 1,880
     - not read
     - -41.3
     - 6,570
   * - T2
     - T1 and the scan flops in clock-leaf order (3,509 hops between leaves)
     - 1,880
     - 11.0
     - -38.0
     - 5,607
   * - T3
     - T2 with clusters within 30 um, no hold repair
     - 1,225
     - not read
     - -34.4
     - none

Trials on R16's placement
-------------------------

The readings point at three classes that a different clock arrival removes: input ports, the payload
macros and the scan hops. T4 to T7 ran the tree stage (and T6 and T7 the global-route stage) of the
working flow on R16's scanned placement. T4 and T5 ran from the working copy while it was edited, which
OpenROAD reads as it goes (T5 stopped on a half-read line), so later trials ran from a snapshot.

.. list-table::
   :header-rows: 1

   * - trial
     - change on R16's flow
     - hold TNS before repair, SS and FF (ns)
     - clock pins over 60 ps at TT
     - port registers from the mean (ps)
   * - R16
     - (tree stage as run)
     - -32.9 and -42.1
     - 0 (estimate), 1 on the routed wires (81.9 ps)
     - up to 21.7 after (estimate); 57.6 after on the routed wires
   * - T4
     - port branch 30 ps ahead of its region's gated registers; payload macros on their own buffer
     - -13.3 and -20.0
     - 0
     - up to 21.9 after
   * - T6
     - port branch 20 ps ahead of the mean of all registers; the payload macros 60 ps ahead
     - -13.6 and -19.2
     - 0 at the tree; 19 on the global routes (74.1 ps)
     - 60.5 before to 21.6 after at the tree; 79.8 before to 48.0 after on the global routes
   * - T7
     - T6 with clusters within 20 um and the early port registers behind a delay buffer (T7 only)
     - -15.5 and -22.3
     - 0 at the tree; 5 on the global routes (61.0 ps)
     - 35.8 before to 39.0 after at the tree; 60.8 before to 55.1 after on the global routes, 53.3 and 52.4 after the steps there

Ahead of the mean, the port registers and payload macros halve the hold to be repaired at the tree. On
the global routes, though, the clock spreads far more than the tree stage's estimate shows. The tree
stage estimates clock wires with M5's resistance, while the global router may put clock nets anywhere
from M2 to M7; that the leaf nets went to the lower layers has not been traced. T7's steps on
the global routes stopped with port registers 52 to 53 ps from the mean on both sides, beyond
sign-off's 44.45 ps, and its stage then stopped on EST-0104, since the steps' new nets had no global
route. Inside an incremental global route (trial T8) the stage stopped the same way, and with the early
registers' leaf drivers stepped down instead of buffered (T9) a later command did, while the steps left
the port registers 53.0 ps after and 55.6 ps before the mean. The global-route stage therefore keeps no
clock steps, and the first ECO round takes them where the routed tree breaks a limit.

T10 and T11 are the tree stage as committed, with a port lead of 10 ps and the early port registers'
leaf drivers stepped down, buffers and clock gate copies alike (T11). Before the repair T10 read hold
TNS of -25.7 ns at SS and -26.6 ns at FF. In T11 the earliest port register stayed 53.4 ps before the
mean (61.2 ps before the steps). The earliest are output registers of the response path behind one
clock gate copy (in T6, ``lnk_rsp_data`` behind ``u_out_gate``'s copy 86 at -50.9 ps), not the port
branch, which puts them outside what the steps can move; a copy that clocks few registers runs early.

Run R16
-------

R16 is ``make NUM_CORES=13 signoff`` in a fresh clone of commit 42819bb with an empty build folder: the
ingress FIFO's head slices (a67765d), clock gate copies for clusters of 24 registers within 25 um, no
dummy loads, the clock steps in the tree stage, the scan flops in clock-leaf order, hold repaired once
in the ECO stage, and two ECO rounds with a 40 ps setup margin. It ran beside the release run R15 up to
the global route, and then alone but for the trials below.

.. list-table::
   :header-rows: 1

   * - stage
     - R14
     - R16
   * - synthesis
     - 67,396 cells
     - 67,379 cells
   * - tree: gate copies
     - 2,447
     - 1,532
   * - tree: hold TNS before repair, SS and FF (ns)
     - -35.9 and -38.3
     - -32.9 and -42.1
   * - tree: hold buffers
     - 6,236
     - none (repaired in the ECO stage)
   * - global route after repair: setup WNS and TNS at SS
     - -125.7 ps, -3.90 ns
     - -85.2 ps, -1.65 ns
   * - detailed route
     - 43 min, 41.4 GB, 0 markers after five passes
     - 31 min, 40.3 GB, 1 marker after five passes
   * - first ECO round, routed wires before it: setup WNS at SS, hold TNS at FF
     - -98.4 ps, -2.31 ns (after the tree's hold buffers)
     - -103.2 ps, -51.4 ns (no hold buffer yet)
   * - first ECO round: hold buffers, functional and shift
     - 4,055 and 540
     - 5,347 and 967 (3,098 and 515 endpoints)

R16's first ECO round read the routed tree outside sign-off's clock limits: one register clock pin at
81.9 ps at TT (limit 60 ps) and 51 port registers more than 40 ps after the mean, the latest 57.6 ps
(limit 44.45 ps), where the tree stage had estimated 46.6 ps and 21.7 ps. The steps had moved out of
the ECO stage, so nothing repaired them in R16.

.. code-block:: text

   routed, before the ECO
   slow corner: setup WNS -103.2 TNS -581, hold WNS -99.3 TNS -36256
   fast corner: setup WNS 169.3 TNS 0, hold WNS -77.3 TNS -51397
   register clock pins over 60 ps at the typical corner: 1 (worst over the limit 81.9 ps)
   port registers: 1347, latest 57.6 ps after the mean, 51 over 40 ps
   [INFO RSZ-0046] Found 3098 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5347 hold buffers.
   [INFO RSZ-0046] Found 515 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 967 hold buffers.
   functional, after the shift hold repair
   slow corner: setup WNS 41.1 TNS 0, hold WNS 15.0 TNS 0
   fast corner: setup WNS 187.1 TNS 0, hold WNS 8.6 TNS 0
   nets routed again: 17561

The round's router stopped once on DRT-1231 (an SE pin of ``u_fill_rvk.filter_key[40]`` without an
access point) and ran again after the cell's five nets lost their wires, as the stage provides. The
round took 98.7 minutes and peaked at 45.2 GB (its router at 44.1 GB).

On the round's extracted wires the second round read setup at -38.2 ps at SS, where the first round's
repair had left +41.1 ps on its estimates: the 6,314 hold buffers and 17,561 rerouted nets moved the
setup paths by 79 ps. R14, whose tree stage had placed its hold buffers before the detailed route, lost
18.9 ps in its second round. The second round repaired by resizing alone to 0.0 ps on its estimates,
short of its 40 ps margin, and added 37 functional and 4 shift hold buffers.

.. code-block:: text

   routed, before the ECO
   slow corner: setup WNS -38.2 TNS -59, hold WNS 12.6 TNS 0
   fast corner: setup WNS 161.7 TNS 0, hold WNS -4.2 TNS -4
   register clock pins over 60 ps at the typical corner: 7 (worst over the limit 81.4 ps)
   port registers: 1347, latest 57.9 ps after the mean, 51 over 40 ps
   [INFO RSZ-0032] Inserted 37 hold buffers.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   functional, after the shift hold repair
   slow corner: setup WNS 0.0 TNS 0, hold WNS 16.9 TNS 0
   fast corner: setup WNS 157.8 TNS 0, hold WNS 10.0 TNS 0
   nets routed again: 365

R16 has 6,355 hold buffers (R14: 11,370), all from the ECO stage. Its tree broke sign-off's clock limits
on the routed wires (seven register clock pins over 60 ps at TT, up to 81.4 ps, and 51 port registers
over 40 ps from the mean), and its setup margin after two rounds rests on a repair that stopped at 0.0 ps
on estimates.

Router memory
-------------

R14's route stage grew from 3.9 GB at the start of the first pass to 12.2 GB at a tenth of it, 23.3 GB
at a fifth and 35.1 GB at its end, so the memory follows the routed part of the block rather than the
threads' work areas. A trial of the same pass on R14's global route with ``MALLOC_ARENA_MAX=2`` read 11.3
GB at a tenth (stopped there), so the allocator's arenas are not the cause. The ECO rounds route with the
repairs' timing data still loaded: R14's first round peaked at 45.1 GB, and R16's first round's router
at 43.8 GB. Routing only the changed nets and bounding the memory stay open.

R16's sign-off run read setup at SS at -28.0 ps on one endpoint in func, capture and mbist, from the
ingress FIFO's read index to ``hdr_valid``: the read index still selects the head's sop bit for the
header decode, and the path then crosses about 100 um in two long-wire buffers (place30937 and
place30936, 156 ps together). The slice copies took the payload buffer's select off this register, but
not the header decode (review A1's path family).

.. code-block:: text

   fail setup/func/SS: -0.027994 ns (at least 0), u_flit_path.u_ingress.u_fifo.read_index[1]$_SDFFE_PN0P_/QN
     to u_flit_path.u_ingress.hdr_valid$_SDFF_PN0_/D; 1 of 42215 endpoints miss, by 0.02799 ns in all

The sign-off command's other misses on R16, as the ECO stage had read them (the faults and record
checks and the own checks had not ended when this record was written):

.. code-block:: text

   FAIL  rebuilt      3 of 12 items passed, 2 s
   FAIL  slack        93 of 96 items passed, 846 s
   FAIL  clocks       31 of 44 items passed, 2471 s
     fail port_skew/func/SS/clk: 0.058113 ns (at most 0.04445), u_table_path.u_response.in_data[207]$_DFF_P_/CLK
       at 0.4708, mean 0.4126; 39 of 1374 port registers over
     fail slew/func/TT: 81.397 ps (at most 60), u_table_path.u_response.packet_drop$_SDFFE_PN0P_/CLK; 6 of 19680 pins over

Every other group that had ended passed: lvs, drc, routing, ir, power, electrical, corners, sdc,
constrained, exceptions, bench, coverage, mutants, equiv, gatesim, crossings, placement, rtl, grid,
macros, parasitics and the locked goals. The rebuilt check compares R16's views with release 1.1's, which
R16's layout is not.

R16's routed layout (cells in blue, macros in grey, M7 signal wiring in violet) is
runs/rma_routed_r16.png.

Against R14
-----------

.. list-table::
   :header-rows: 1

   * - target of release 1.2
     - R14
     - R16
   * - hold buffers at most 5,700
     - 11,370
     - 6,355 (ECO rounds only)
   * - power at the workload at most 51.5 mW
     - 54.7 mW
     - 51.57 mW at sign-off (28.77 mW in its instance table, with the specification's 22.80 mW of macros added): logic and clock 28.38 mW against R14's 31.55 mW (10.0% lower), just over the 51.5 mW goal; an estimate read on the second round's database with R14's activity had given about 51.2 mW
   * - setup at SS at least +15 ps
     - +3.4 ps
     - -28.0 ps at sign-off (one endpoint, read index to ``hdr_valid``)
   * - standard-cell area at most 14,236.2 um2
     - 14,236.2 um2
     - about 13,830 um2: the finish stage's 24,136 um2 with the macros and taps, where R14's 24,540 um2 held 14,236.2 um2 of standard cells
   * - route and ECO peak memory at most 40 GB, at most two ECO rounds
     - 41.4 GB and 45.1 GB, four rounds
     - 40.3 GB and 45.8 GB, two rounds
   * - sign-off clocks: clock-pin slew at most 60 ps at TT, port skew at most 44.45 ps
     - 44.4 ps and 39.6 ps
     - 81.4 ps (six pins over) and 58.1 ps at SS (39 port registers over, the response path's input registers)

Open after R16
--------------

- The routed clock spreads beyond the tree stage's estimate at the port registers, on both sides, and
  at a few register clock pins. The next run must read the port skew and clock-pin slew at the global
  route, before the detailed route, and the tree stage's estimate of clock wires needs to be brought
  nearer the routed wires (trials T6 to T11).
- Hold repaired once after the detailed route costs setup: the second round found -38.2 ps where the
  first had left +41.1 ps, and resizing alone could not restore the 40 ps margin. A quarter of R14's
  hold buffers kept their paths' slack without them, mostly from the 10 ps margin on scan hops.
- The router's memory (45.8 GB in R16's second ECO round on 13 threads) is not bounded, and each round
  routes the whole block.
