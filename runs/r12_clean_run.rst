R12 to R14: make signoff from a clean checkout
=============================================

R11 passed sign-off on a database built in stages across runs R6 to R11, each by its own commit's
scripts, so no single commit rebuilt it. R12 is ``make NUM_CORES=13 signoff`` in a clean clone of commit
9a7ca4f with an empty build folder, which runs all four ECO rounds with the present ECO script from the
start. It stopped in the third round, because the second round left a setup miss that the third could not
repair. R13 continues it at commit 53ad4ad after the fix below.

Stages to the detailed route
----------------------------

The scripts of every stage up to the detailed route are those of R6 (synthesis and placement) and R7 (scan
stitching, tree and route), and R12 reproduced their figures exactly on 13 threads: the same global-route
wire length (1,316,008 um before the repair), the same slacks after the tree and at global route, and the
same detailed-route marker counts.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - synthesis
     - 70
     - 0.5
     - the R6 netlist
   * - floorplan, six steps
     - 42
     - 0.5
     - outline, macros, pins, taps, grid, scan flops
   * - placement, four steps
     - 427
     - 1.5
     - global, repair, detail, chain stitching
   * - tree
     - 558
     - 2.1
     - setup +0.4 ps at SS, hold +1.1 ps at FF (placement estimates)
   * - global route
     - 1,626
     - 3.5
     - no overflow
   * - detailed route, five passes
     - 2,791
     - 41.0
     - 19,762, 1,928, 876, 9 and 0 markers

The router took 25% longer than in R7 (42.5 against 34.0 minutes for the same passes) with nothing else
running beside it. A CI run and short timing sessions ran beside placement and the tree stage only.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - repairs
     - nets routed again
     - time (min)
     - setup at SS after (ps)
     - hold at FF after (ps)
   * - before
     - none
     - none
     - none
     - -98.4
     - -42.7
   * - 1
     - 327 slew buffers, 1 cell moved off a detour, 57 cells resized for setup, 4,055 and 540 hold buffers
     - 10,015
     - 48.5
     - -123.6
     - -21.7
   * - 2
     - 18 slew and 16 far-load buffers, 101 cells resized, 485 and 246 hold buffers
     - 1,573
     - 41.8
     - -87.0 (one endpoint)
     - +6.8
   * - 3
     - 65 and 2 cells resized, 36 and 4 hold buffers; stopped in its first router pass
     - 114
     - stopped
     - -52.9 on estimates
     - +10.0 on estimates

A fresh session on the second round's database, with its SPEF read ahead of the flow's constraints, gave
the stage's own figures: setup -87.0 ps at ``u_flit_path.u_ingress.hdr_valid`` and no other endpoint
below zero, hold +6.8 ps at FF. The third round's setup repair, which may only resize cells, left -52.9 ps
on placement estimates, so the run was stopped in its first router pass: the fourth round could only resize
again, and sign-off would have failed setup.

Cause
-----

The path to ``hdr_valid`` is the one that R9 missed by 55.5 ps and R11 met by +39 ps at the same cells
(runs/r10_eco_rounds.rst). It runs from the ingress FIFO's read index at x 17 um to ``_077195_`` (NAND3x2)
at x 142 um, back to ``_077212_`` at x 26.6 um, out again to ``_107915_`` at x 145 um, and to
``hdr_valid`` at x 180.7 um. ``_077195_`` has its other inputs from x 142 and 218.6 um (slack -48.8 and
-25.4 ps), so it is no detour that moving one cell would shorten. Three long nets carry the path:

.. code-block:: text

   net (driver)                     R11, fourth round                    R12, second round
   net30724 / net42334 (place30726) 136.5 um, 110 um on M6              23.6 um + 151.9 um, 113 um on M2 and M3
   net30393 (place30395)            202.5 um, 160 um on M5 and M6       202.9 um, 159 um on M5 and M6
   net30072 (place30074)            151.8 um, 151 um on M5 and M6       185.9 um, 130 um on M2 to M4

In R12's first round, ``repair_design`` split net30724 with a long-wire buffer (``wire42336``, BUFx12f
at x 51.3 um), and the round moved ``_107915_`` from x 51.3 to 145.6 um, as R10's third round had done.
Both rerouted nets went down to M2 to M4: the incremental global route's layer assignment prefers the
lower layers and does not weigh their resistance. The path's wire delays were 119 ps into ``_077195_``,
92 ps into ``_077212_`` and 148 ps into ``_107915_``.

Fix (commit 53ad4ad)
--------------------

The ECO stage's incremental global route now runs with ``-resistance_aware -critical_nets_percentage 10``,
so the rerouted nets among the tenth with the least slack are steered to the layers of lower resistance.
A trial of R12's first round up to that global route, once without and once with the flags (build folders
of their own, 7 threads each, same 10,015 nets rerouted), gave these guides:

.. code-block:: text

   net        without                               with
   net42334   185.8 um: M2 82.1, M3 63.8, M4 23.4,   92.9 um: M6 90.6
              M5 16.5
   net30072   219.5 um: M2 50.7, M3 58.7, M4 50.7,   120.8 um: M6 118.6, M7 2.3
              M5 28.5, M6 30.8

Over all nets' guides the flags moved about 51,000 um from M2 to M4 to M5 to M7 (M6 from 313,000 to
350,000 um, M7 from 42,000 to 57,000 um). The trial stopped before the detailed route, so whether the
router keeps the nets on those layers, and how long it takes, is for R13 to show.

Run R13
-------

R13 is ``make NUM_CORES=13 signoff`` at commit 53ad4ad in R12's clone and build folder. Every stage up to
the detailed route is R12's (their scripts did not change), and all four ECO rounds ran anew.

.. list-table::
   :header-rows: 1

   * - round
     - repairs
     - nets routed again
     - router markers by pass
     - time (min)
     - setup at SS after (ps)
     - hold at FF after (ps)
   * - 1
     - 327 slew buffers, 1 cell moved off a detour (``_107915_``, as in R12), 57 cells resized, 4,055 and 540 hold buffers
     - 10,015
     - 15,150, 795, 492, 11, 1, 1, 0
     - 44.7
     - -45.8
     - -1.6
   * - 2
     - 22 slew and 4 far-load buffers, 31 cells resized, 371 and 168 hold buffers
     - 1,137
     - 1,790, 179, 112, 0 (one DRT-1231 retry)
     - 41.0
     - +3.4
     - +8.9
   * - 3 and 4
     - none: nothing missed, so each kept the database and extracted it again
     - 0
     - none
     - 4.5 each
     - +3.4
     - +8.9

A fresh session on the second round's database, SPEF read ahead of the flow's constraints, gave the same
figures: setup +3.4 ps at ``u_flit_path.u_buffer.slot_second[182]`` (the next at +9.7 ps), hold +8.9 ps
at FF, and no pin over the slew or load limit with ``scan_en`` and ``test_mode`` free. Shift hold was not
read there. The nets of the ``hdr_valid`` path stayed on M6 through the detailed route: net42334 93.5 um
with 89.7 um on M6, and net30072 120.0 um with 117.5 um on M6.

The stage's setup margin is 20 ps, but the repairs run on placement estimates of the nets they change, and
the rerouted wires took 18.9 ps of it back in the second round (+22.3 ps at its last repair, +3.4 ps routed).
Since the round's check for misses looks at slack below zero, the third and fourth rounds did nothing, and
the margin that sign-off sees is +3.4 ps by the flow's reading.

The finish found no antenna violation and no router marker, and gave 24,540 um2 (57% utilization). Its
own timing report, which reads the SDC ahead of the SPEF (see R11's record), shows hold -1.4 ps at FF where
the fresh session above reads +8.9 ps. The views followed.

The stage report of the final database in shift, with the SPEF read first and both corners in one session,
gives setup met and hold -8.8 ps at FF, at the removal check of ``apb_presetn`` into the APB reset
synchronizer (``u_rst_apb.stages[0]`` and ``[1]``). The same reading of R11's final database gives -8.7
ps, where R11's sign-off measured removal in shift at FF +12.9 ps on the same path. The 21.6 ps between the
two readings comes from the port budget's reference register, which the flow's session chooses without the
registers behind the clock gates (see "Removal in shift, traced" below).

R13's routed layout (cells in blue, macros in grey, M7 signal wiring in violet), drawn by
flow/layout_image.py from its final DEF:

.. image:: rma_routed_r13.png

The run was stopped seconds into the sign-off command, after its lock and rebuilt checks had passed, and
before the own checks.

Sign-off of R13
---------------

The same ``make NUM_CORES=13 signoff`` was started again on R13's clone and build folder at commit faaeb58,
whose changes since 53ad4ad are documents only. It reran no stage, went straight to
``signoff run signoff/rma.toml -j 13 --record``, and then ran the own checks three at a time. It ended with
exit status 0 after 110 minutes (sign-off 75 minutes, own checks 35), with a peak of 10.2 GB.

.. code-block:: text

   PASS  slack        96 of 96 items passed, 1334 s
   PASS  ir           2 of 2 items passed, 2731 s
   PASS  routing      6 of 6 items passed, 3213 s
   PASS  clocks       44 of 44 items passed, 3738 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 642 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rma: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - R11 sign-off
     - R13 sign-off
   * - setup at SS, func, capture and mbist (ps)
     - +20.0 at ``g_dsc[2]`` ``we_in``
     - +3.4 at ``u_flit_path.u_buffer.slot_second[182]``
   * - setup at TT and FF (ps)
     - +133.3, +189.6
     - +143.5, +195.2
   * - hold at FF, func, capture and mbist (ps)
     - +8.8
     - +8.2 at ``rvk_data[13]``
   * - hold in shift at FF (ps)
     - +5.0
     - +5.5 at the counter snapshot's shadow registers
   * - removal in shift at FF (ps)
     - +12.9
     - +11.3 at ``apb_presetn``
   * - worst slew (ps, limit 320)
     - 318.1
     - 318.6 at SS
   * - clock-pin slew at TT (ps, limit 60)
     - 45.0
     - 44.4, 0 of 19,649 pins over
   * - port skew of ``clk`` at SS (ps, limit 44.45)
     - 34.1
     - 39.6, 0 of 1,374 port registers over
   * - IR drop at the workload, 1x (VDD, VSS)
     - 1.36%, 1.11%
     - 1.37%, 1.11%
   * - power in the workload run (mW)
     - 54.8
     - 54.7
   * - standard-cell area (um2)
     - 14,247
     - 14,236
   * - routing, DRC and LVS
     - clean, stock DRC classes only
     - clean, stock DRC classes only

The worst setup path at SS, from sign-off's report in func mode (capture and mbist report the same path),
with the clock paths cut short:

.. code-block:: text

   Startpoint: u_flit_path.u_ingress.u_fifo.read_index[1]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_flit_path.u_buffer.slot_second[182]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
     ...
                       0.0224    0.0005    0.4782 ^ u_flit_path.u_ingress.u_fifo.read_index[1]$_SDFFE_PN0P_/CLK
        2    3.1762    0.0214    0.0467    0.5249 v u_flit_path.u_ingress.u_fifo.read_index[1]$_SDFFE_PN0P_/QN
        3   10.3168    0.0145    0.0222    0.5471 v place34576/Y (BUFx12f_ASAP7_75t_SL)
        3    4.8415    0.0101    0.0108    0.5580 ^ _077169_/Y (INVx13_ASAP7_75t_L)
        3    7.2554    0.0349    0.0201    0.5780 v _077217_/Y (NAND2x2_ASAP7_75t_L)
       13   21.8342    0.0297    0.0380    0.6161 v place32317/Y (BUFx10_ASAP7_75t_SL)
        4    3.6721    0.0224    0.0482    0.6643 v place32313/Y (BUFx2_ASAP7_75t_L)
       28   35.6957    0.0682    0.0406    0.7049 v place32312/Y (BUFx5_ASAP7_75t_SL)
       45   54.9966    0.0582    0.0771    0.7820 v place32311/Y (BUFx10_ASAP7_75t_SL)
       52   67.1567    0.0695    0.0759    0.8579 v place32310/Y (BUFx10_ASAP7_75t_SL)
        1    0.7975    0.0511    0.0780    0.9359 ^ _078411_/Y (OAI22x1_ASAP7_75t_L)
        1    0.4643    0.0163    0.0119    0.9478 v _078412_/Y (INVx1_ASAP7_75t_L)
        1    0.6616    0.0190    0.0427    0.9905 v _078416_/Y (OA211x2_ASAP7_75t_L)
        1    1.2405    0.0226    0.0388    1.0293 v _078417_/Y (AO221x1_ASAP7_75t_L)
        1   18.7854    0.0990    0.0529    1.0822 v _078418_/Y (OA21x2_ASAP7_75t_L)
        2   25.3794    0.0248    0.0726    1.1549 v place30712/Y (BUFx24_ASAP7_75t_L)
        3    2.2971    0.0484    0.0562    1.2111 ^ _078419_/Y (NOR2x1_ASAP7_75t_L)
        1    0.5550    0.0151    0.0318    1.2429 ^ _081470_/Y (OA21x2_ASAP7_75t_L)
                       0.0151    0.0000    1.2430 ^ u_flit_path.u_buffer.slot_second[182]$_DFF_P_/D
                                           1.2430   data arrival time
     ...
                       0.0249    0.0004    1.2728 ^ u_flit_path.u_buffer.slot_second[182]$_DFF_P_/CLK
                                -0.0270    1.2458   clock uncertainty
                                 0.0236    1.2694   clock reconvergence pessimism
                                -0.0231    1.2463   library setup time
                                           1.2463   data required time
   -------------------------------------------------------------------------------------
                                           1.2463   data required time
                                          -1.2430   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0034   slack (MET)
   

The own checks passed on R13's layout and netlist: scan (16 chains of 1,220 to 1,221 flops, 5 lockup
latches) and the shift through every chain, the capture on each scanned clock, MBIST through the TAP on
the final netlist (12,948 cycles, and a planted fault in each macro kind read back with its address), the
four-state reset run, the hand-off SDC in every mode at SS and FF, the Vt share (469 SLVT of 86,975 cells,
0.5%) and the IR check (parallel MBIST 72.9 mW, the larger case: VDD 2.40%, VSS 2.34% at 1.25 times;
write stream 51.2 mW: 1.80% and 1.47%). Each check's failing case failed as it should.

Run R14
-------

R14 is ``make NUM_CORES=13 signoff`` in a fresh clone of commit faaeb58 with an empty build folder, so
every stage ran from the committed files of one commit. It ran alone on the machine except during R13's
sign-off and own checks, which overlapped synthesis to the global route, and a CI run, which overlapped
the third and fourth ECO rounds, the finish and the views. Every stage gave R12's and R13's figures exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result, the same as in R12 and R13
   * - synthesis
     - 77
     - 0.5
     - the R6 netlist
   * - floorplan, six steps
     - 51
     - 0.5
     - outline, macros, pins, taps, grid, scan flops
   * - placement, four steps
     - 544
     - 1.5
     - global, repair, detail, chain stitching
   * - tree
     - 611
     - 2.1
     - setup +0.4 ps at SS, hold +1.1 ps at FF (placement estimates)
   * - global route
     - 1,598
     - 3.5
     - no overflow, 1,320,330 um of guides
   * - detailed route, five passes
     - 2,603
     - 41.4
     - 19,762, 1,928, 876, 9 and 0 markers
   * - ECO round 1
     - 2,673
     - 45.1
     - 10,015 nets routed again, 15,150 to 0 markers in seven passes; setup -45.8 ps, hold -1.6 ps
   * - ECO round 2
     - 1,882
     - 45.0
     - 1,137 nets routed again (one DRT-1231 retry), 1,790 to 0 markers in four passes; setup +3.4 ps, hold +8.9 ps
   * - ECO rounds 3 and 4
     - 224, 216
     - 5.5
     - nothing to repair
   * - finish
     - 294
     - 4.2
     - no antenna violation, no router marker, 24,540 um2 (57% utilization)
   * - views
     - about 960
     - not measured
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order
   * - sign-off command
     - about 3,240
     - not measured
     - SIGNOFF PASS, every item as in R13's sign-off
   * - own checks
     - about 1,500
     - not measured
     - all passed, with R13's figures

The second round's router again met DRT-1231 on the scan-enable pin of
``u_config.u_apb_regs.shadow[104]`` and routed the cell's five nets again, as in R13. The round took 31
minutes against R13's 41 for the same work; the machine's speed varies by that much between days.

The sign-off command gave SIGNOFF PASS with 30 checks passed and four not applicable. Each of its 422
items read exactly as in R13's sign-off (the same slacks, paths, counts and drops), and the runs/signoff.csv
that it wrote is R13's, byte for byte. The own checks then passed with R13's figures: scan and the shift
through every chain, capture, MBIST on the final netlist (12,948 cycles), the four-state reset run, the
hand-off SDC in every mode, the Vt share (0.5%) and the IR check (2.40% and 2.34% at 1.25 times parallel
MBIST). make exited with status 0.

The make ran in two parts, since the detailed route could not share the machine's memory with R13's
sign-off: synthesis to the global route took 2,882 s, a wait of 60 minutes followed, and the rest took
13,584 s. Without the wait, ``make signoff`` from a clean checkout took 4.6 hours, with a peak of 45.1 GB
in the ECO rounds' router.

R14 is the run that the done criterion asks for: ``make signoff`` from a clean checkout, at one commit,
ending in SIGNOFF PASS with every own check passing. Its database is R13's, stage for stage.

Removal in shift, traced
------------------------

The flow's reading of the removal check at ``apb_presetn`` in shift was -8.8 ps at FF, where sign-off
measures +11.3 ps on the same path. The APB port budgets take their reference register from the sign-off
SDC helper, which picks the register whose clock arrival lies nearest the mean over every register of
``apb_pclk``. With the kit's Liberty, the clock gate's timing arc carries the condition
``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 in shift the flow's session leaves the registers
behind the gates out of that mean. The helper then picked ``u_config.u_apb_regs.config_hold`` at 219.1 ps
instead of sign-off's ``u_config.u_apb_regs.shadow[260]`` at 239.4 ps, and the input's hold-side arrival
fell by the difference. A session with one FF corner on R13's final database gave -8.96 ps with the
kit's sequential Liberty and +11.34 ps with sign-off's run-time copies, whose clock-gate arcs have no
condition. Only the stage reports in shift read this way, since they take the shift SDC with
``scan_en`` at 1. The ECO stage's shift hold repair leaves ``scan_en`` and ``test_mode`` free for the same
reason, and so was not affected. Sign-off's shift figures pass, and no stage input was changed.
