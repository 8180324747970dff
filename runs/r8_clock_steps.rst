R8 and R9: clock steps and shift hold in the ECO stage
======================================================

R7 left four classes open at sign-off: setup (-129.7 ps), shift hold (-64.6 ps at FF), slew (46 pins) and
clocks (clock-pin slew 76.3 ps against 60 ps, port skew 49.7 ps against 44.45 ps). R8 reran the ECO stage
on R7's route with three changes and took the result through sign-off; R9 added a second ECO round on R8's
result.

Causes, read on R7's final database
-----------------------------------

The figures below come from an OpenROAD session on R7's ``final/rma_final.odb`` with its SPEF at the slow,
typical and fast corners and the flow's constraints. They match sign-off's: the latest port register
``u_response.in_data[224]`` at 49.74 ps after the mean at SS, 13 port registers over 44.45 ps, and
``rvk_in_key[1]`` at 76.32 ps of clock-pin slew at TT.

- Clock-pin slew. All seven register clock pins over 60 ps at TT sat on five leaf nets, and each of those
  nets also carried a macro clock pin, which the tree stage hangs on the nearest leaf net after the tree is
  built. The leaf driver of ``rvk_in_key[1]`` (a BUFx8 at x 142.6, y 68.3 um) drove eight sinks, one of them
  the clock pin of ``g_dsc[2]`` at y 2.2 um, 66 um below it.
- Port skew. The late port registers (``u_response.in_data[186..224]`` and ``u_fill_rvk.fill_in_data``) sat
  below branch buffers whose nets were long: ``clkbuf_1_1__f_clk_registers_6``, a BUFx12, drove 14 leaf
  buffers and gave them 142 ps of input slew at the slow corner, and the leaf stage took 62 ps.
- Shift hold. Only shift times the crossings between ``clk`` and ``apb_pclk``, and the ECO stage repaired the
  functional constraints alone. With the constraints switched in place (the hold false paths between the two
  clocks removed, both clocks at 10 ns), the session reported the same misses as sign-off, but only with
  ``scan_en`` and ``test_mode`` left free: held at 1, the test enable of the clock gates stops the clock in
  OpenSTA, and the gated registers of every crossing went untimed (2 endpoints instead of 335).

.. code-block:: text

   shift constraints switched in place on R7's final database, scan_en and test_mode free
   slow hold WNS -45.0 TNS -1992      335 endpoints    (sign-off: -48.3 ps, 336 endpoints, -2.007 ns)
   fast hold WNS -66.1 TNS -1452      326 endpoints    (sign-off: -64.6 ps, 326 endpoints)

Changes (commit 64dfca7)
------------------------

- Clock steps at the typical corner, ahead of the repairs (``flow/eco_clock.tcl``). A macro clock pin gets
  a buffer of its own beside its leaf driver where a register on that leaf net is over 50 ps. Every tree
  buffer whose sinks are over 50 ps takes the next drive strength, up to BUFx24, from the leaves up; the
  trunk (dont_touch) and the delay buffers keep their size. A port register more than 40 ps after the mean
  gets a stronger leaf driver.
- A hold repair in shift after the functional repairs, with the constraints switched as above and a 5 ps
  margin, then the functional constraints restored and a last setup repair.
- The slew repair with ``test_mode`` free and the cells that change only their threshold voltage keeping
  their wires (commit a99733d, first run here).

Tried on R7's final database in a session (placement of the moved cells not legalized, wires of the changed
nets not rerouted), the clock steps left no register clock pin over 60 ps at TT (worst 49.9 ps) and the
latest port register at 40.8 ps, and the shift repair put in 1,158 buffers at a 10 ps margin.

Run R8
------

R8 is ``make signoff NUM_CORES=13`` in a clean clone of commit 64dfca7, in a build folder that began with
R7's stages up to the route (copied with their stamps), so the run began at the ECO stage. A first start of
that command synthesized again, because the copied stamps were newer than the synthesis result; it was
ended by its process id in the floorplan stage's first second, before any database was written, and the
synthesis result's date was set back.

ECO stage (13 threads, 35.9 minutes, peak 44.7 GB):

.. code-block:: text

   routed, before the ECO
   slow corner: setup WNS -98.4 TNS -2195, hold WNS -29.7 TNS -170
   fast corner: setup WNS 199.6 TNS 0, hold WNS -42.7 TNS -2309
   macro clock pins with a buffer of their own: 8
   clock tree drivers, round 1: 60 upsized
   port registers: 1347, latest 46.9 ps after the mean, 13 over 40 ps
   ...
   port registers: 1347, latest 36.9 ps after the mean, 0 over 40 ps
   repair_design: 375 slew and 2 load violations, 323 buffers, 91 resized
   repair_timing -setup: 81 endpoints, 88 resized (72 of them Vt only), WNS -101.4 -> -59.3 ps
   repair_timing -hold: 3,222 endpoints, 3,966 hold buffers
   shift, before its hold repair
   slow corner: ... hold WNS -47.0 TNS -1537
   fast corner: ... hold WNS -67.6 TNS -1149
   repair_timing -hold (shift): 626 hold buffers
   functional, after the shift hold repair
   slow corner: setup WNS -59.2 TNS -59, hold WNS 20.2 TNS 0
   fast corner: setup WNS 199.6 TNS 0, hold WNS 8.0 TNS 0
   nets routed again: 10000
   router markers after passes 0 to 7: 15,179 / 683 / 405 / 13 / 2 / 2 / 0, in 10.8, 10.3, 2.4, 1.5 minutes and less
   after the ECO
   clk at slow: 18976 registers, arrival 383.2 to 510.9, mean 424.7
   slow corner: setup WNS -95.8 TNS -1785, hold WNS 17.5 TNS 0
   fast corner: setup WNS 201.4 TNS 0, hold WNS -24.3 TNS -506

The stage's own count of clock pins over 60 ps in R8 took in the clock inputs of the gates, which sign-off
does not count (51 pins, worst 173.1 ps at the gate copies of the ingress FIFO). Counted over register
clock pins only, on the same database, no pin is over (worst 44.4 ps), and the latest port register is 33.4
ps after the mean. Commit 1042942 counts register clock pins only.

Two things went wrong. Hold at the fast corner fell from +8.0 ps at the repair to -24.3 ps once routed, at
the scan inputs of the ingress FIFO's entries (``u_fifo.g_entry[*].data[175..186]``, -24.3 to -16.9 ps) and
at a few data inputs: the hold repair judged the clock nets that the clock steps had changed on their old
wires, and those nets were routed again. And setup stayed where the route left it, at ``hdr_valid``
(-95.8 ps); the setup repair, without pin swaps, stopped at -59.3 ps on its own estimate.

The path to ``hdr_valid`` has three long nets, each behind a small driver, and its cells cross the die
twice (x in um):

.. code-block:: text

   R8, slow corner, extracted                                   cap (fF)  slew (ps)  delay (ps)
   wire42336/Y (BUFx2)                                            27.18     118.26      38.87
   _077195_/Y (NAND3x2)                                            1.32      76.95     129.27
   place30395/Y (BUFx10)                                          38.89      39.24      36.23
   _077212_/Y (AOI21x1)                                            1.26      62.85      82.14
   _107915_/Y (NAND3x2), at x 51.3 between its driver at 145.6 and its load at 152.2   25.90  171.94  64.42
   _107916_/Y (NOR2x1)                                             1.28      67.50      68.14

``_107915_`` has two more inputs from buffers at x 23.7 and 27.2 um, which hold it in the west half. On
placement parasitics, the same database reads -32.4 ps at worst and puts this path below it, so the loss is
in the routed wires of these nets rather than in their length.

R8's sign-off (``signoff run signoff/rma.toml -j 13 --record`` within ``make signoff``) ended SIGNOFF FAIL
with 27 checks passed; clocks failed only because its pending row no longer matched anything:

.. code-block:: text

   OPEN  electrical   13 of 25 items passed
         fail slew/func/SS: 20 pins over; worst _093797_/A1 0.3996 ns (at most 0.32)
   OPEN  slack        84 of 96 items passed
         fail setup/func/SS: -0.095752 ns, ...read_index[1]$_SDFFE_PN0P_/QN to ...hdr_valid$_SDFF_PN0_/D; 72 of 43068 endpoints miss, by 1.781 ns in all
         fail hold/func/FF: -0.024305 ns, ...g_entry[3].data[166]$_DFF_P_/QN to ...g_entry[3].data[175]$_DFF_P_/SI; 74 of 42549 endpoints miss
         fail hold/shift/SS: -0.001724 ns, ...snapshot_data[79]$_DFF_P_/QN to ...shadow[79]$_DFF_P_/D; 5 of 43066 endpoints miss
   FAIL  clocks       44 of 45 items passed
         fail pending/*: nothing fails under the pending row rma:clocks:*: remove the row
   SIGNOFF FAIL rma (not signed off): 27 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - R7
     - R8
   * - setup, SS (func, capture, mbist)
     - -129.7 ps, 17 endpoints
     - -95.8 ps, 72 endpoints
   * - hold, FF (func, capture, mbist)
     - met
     - -24.3 ps, 74 endpoints
   * - shift hold
     - -64.6 ps at FF, 336 endpoints at SS
     - -1.7 ps at SS on the crossings (5 endpoints); -24.3 ps at FF at the FIFO entries
   * - slew over 320 ps at SS
     - 46 pins, worst 784 ps
     - 20 pins, worst 399.6 ps
   * - load in shift
     - one pin over
     - none
   * - clock-pin slew at TT
     - 76.3 ps, 7 pins over 60 ps
     - 45.1 ps, none over
   * - port skew at SS
     - 49.7 ps, 13 registers over 44.45 ps
     - 33.4 ps, none over
   * - power, workload
     - 54.6 mW
     - 54.7 mW
   * - IR drop, sign-off
     - 1.29% / 1.11%
     - 1.36% / 1.10%
   * - routing, DRC, LVS
     - pass (``--only`` run)
     - pass

The slew misses are the far loads of nets behind BUFx2 and BUFx3 buffers that the first round's slew repair
put in (``wire42326`` drives 12 loads from x 178 um to x 100 um), sized on estimated wires. The new setup
endpoints of R8 beside ``hdr_valid`` (``u_fill_rvk.fill_read_index``, the cache port's ``arriving_set``
and ``index_set`` registers, -28 to -83 ps) were not among R7's 17; their paths have not been traced.

Run R9: a second ECO round
--------------------------

Commit 1042942 splits the ECO stage into two rounds: the second (``eco/2_eco``, ``flow/eco_round2.tcl``)
reads the first round's database and extracted wires, repairs again without the clock steps, and routes
again. R9 is that stage on R8's first-round database, in a clone of commit 1042942 whose build folder began
with R8's stages up to the first round, then the rest of ``make signoff``.

A first attempt ran the stage alone on 6 threads beside R8's sign-off (``make eco NUM_CORES=6 -o
build/flow/eco/1_eco.odb``), with the router's OOM score raised so that the kernel would end it before the
sign-off. It reached 37.8 GB in the router's first pass and was ended there (signal 9); the sign-off went
on. On this machine the router's memory hardly falls with its thread count (13 threads: 43.6 GB), so one
route runs at a time. The second attempt, ``make signoff NUM_CORES=13 -o build/flow/eco/1_eco.odb`` after
R8 had finished, repeated the first attempt's repairs exactly:

.. code-block:: text

   routed, before the ECO (R8's first round, extracted)
   slow corner: setup WNS -95.8 TNS -1781, hold WNS 17.5 TNS 0
   fast corner: setup WNS 201.4 TNS 0, hold WNS -24.3 TNS -506
   register clock pins over 60 ps at the typical corner: 0 (worst over the limit 44.4 ps)
   repair_design: 64 slew violations, 41 buffers
   repair_timing -setup: 41 endpoints, 74 resized, WNS -55.2 ps left at hdr_valid
   repair_timing -hold: 700 endpoints, 844 hold buffers
   shift, before its hold repair: hold WNS -1.7 ps slow, -0.3 ps fast; 187 hold buffers
   functional, after the shift hold repair
   slow corner: setup WNS -55.2 TNS -55, hold WNS 20.5 TNS 0
   fast corner: setup WNS 203.7 TNS 0, hold WNS 7.5 TNS 0
   nets routed again: 2136
   router markers after passes 0 to 4: 3,194 / 204 / 155 / 6 / 0 (19 minutes, peak 43.9 GB)
   DRT-1231 on u_config.u_apb_regs.shadow\[104\]$_DFF_P_/SE: 5 nets of the cell lose their wires, route attempt 2
   detailed route: 0 markers, after 1 retries
   after the ECO
   register clock pins over 60 ps at the typical corner: 0 (worst over the limit 44.4 ps)
   port registers: 1347, latest 33.7 ps after the mean, 0 over 40 ps
   clk at slow: 18976 registers, arrival 382.5 to 511.1, mean 424.5
   slow corner: setup WNS -55.5 TNS -167, hold WNS 19.7 TNS 0
   fast corner: setup WNS 204.7 TNS 0, hold WNS 7.6 TNS 0

The stage took 29.5 minutes on 13 threads. Its router stopped once on DRT-1231, at the scan enable of an
APB shadow register that none of the repairs had touched, and the retry of commit 7d1c9b5 ran for the first
time: it took the wires off the five nets of that cell and routed again, to no marker. On its own
extraction the second round met hold at both corners (+7.6 ps at FF) and brought setup from -95.8 to
-55.5 ps, the figure its repair had estimated, with TNS from -1.78 to -0.17 ns.

``make signoff`` runs each own check as a make of its own, and make does not pass ``-o`` down, so after the
sign-off the first own check began the first ECO round again (its stamp had changed with commit 1042942).
It was ended by its process id in the router's first pass, before any file of the stage was written; the
own checks then ran in the same loop with ``-o build/flow/eco/1_eco.odb`` on each make.

R9's sign-off ended SIGNOFF FAIL with 27 checks passed. Hold passed everywhere, so the pending row for it
failed as unmatched, as did the clocks row that R8 had already closed:

.. code-block:: text

   OPEN  electrical   21 of 25 items passed
         fail slew/func/SS: 1 pins over; worst u_table_path.u_response.rd_entry_tag[6]$_DFF_P_/D 0.3368 ns (at most 0.32)
   FAIL  slack        93 of 97 items passed
         fail pending/hold/*: nothing fails under the pending row rma:slack:hold/*: remove the row
         fail setup/func/SS: -0.055516 ns, ...read_index[1]$_SDFFE_PN0P_/QN to ...hdr_valid$_SDFF_PN0_/D; 14 of 43068 endpoints miss, by 0.1659 ns in all
   FAIL  clocks       44 of 45 items passed
         fail pending/*: nothing fails under the pending row rma:clocks:*: remove the row
   SIGNOFF FAIL rma (not signed off): 27 passed; failed: slack, clocks; open: electrical

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - R7
     - R8
     - R9
   * - setup, SS
     - -129.7 ps, 17 endpoints
     - -95.8 ps, 72 endpoints
     - -55.5 ps, 14 endpoints, TNS -0.17 ns
   * - hold, every mode and corner
     - func, capture, mbist met; shift -64.6 ps
     - -24.3 ps at FF
     - met (+2.6 ps)
   * - slew over 320 ps
     - 46 pins at SS
     - 20 pins at SS
     - 1 pin at SS (336.8 ps)
   * - clock-pin slew at TT / port skew at SS
     - 76.3 / 49.7 ps
     - 45.1 / 33.4 ps
     - 45.0 / 33.7 ps
   * - power, workload
     - 54.6 mW
     - 54.7 mW
     - 54.8 mW
   * - IR drop, sign-off
     - 1.29% / 1.11%
     - 1.36% / 1.10%
     - 1.36% / 1.11%

The slew pin left in R9 is the one load of ``place31111``, a BUFx3 from the placement stage about 80 um
away; why the second round's slew repair, with its 30% margin, left it has not been traced. Among the
failing setup paths in sign-off's report, ``hdr_valid`` is at -55.5 ps and the next are
``u_tag_compare.op_refused`` (-24.4 ps), ``u_fill_rvk.fill_read_index[1]`` (-23.6 ps) and a cache port
``arriving_set`` copy (-8.3 ps); the README's open items give the RTL change that would take the header
decode off the worst path.

The own checks passed on R9's layout and netlist: MBIST through the TAP (12,948 cycles, with the planted
faults read back at their first failing addresses), scan shift and capture, the reset check, the IR check
at 1.25 times parallel MBIST (72.97 mW: 2.39% on VDD, 2.32% on VSS), ``check-scan``, ``check-vt`` (SLVT 1.1%
of 87,478 cells) and the hand-off SDC check, each with its failing case.
