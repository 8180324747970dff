R3: routability, the derived grid and the cache port from flops
================================================================

Run R3 took the RTL of commit 3f644aa (the cache port and ingress FIFO of review findings A1 and A2) through
the flow of commit 8e6d278 (``make route``, 8 threads to global route and 10 in detailed route). It is the
first run with the M5 straps derived from measured power, a free site beside every cell, routability-driven
placement, the apb_pclk delay and the ECO hold repair by mode. Run E3 tried the same flow on R2's netlist
first and decided one change.

E3: hold repair on global routes
--------------------------------

E3 used R2's synthesized netlist with the new placement settings and the M5 straps at 10.8 um. Global
routing had no overflow (M2 53.7%, M3 48.2%, M4 45.1%), with more capacity on M3 to M5 than R2 had:

.. code-block:: text

   M3              950181        457559           48.15%             0 /  0 /  0
   M4              950693        428940           45.12%             0 /  0 /  0
   M5             1039069        178374           17.17%             0 /  0 /  0

With the layer adjustments of R2 in both, the global router's M3 capacity rose from 897,894 to 950,181
(+5.8%) and M4's from 917,373 to 950,693 (+3.6%) when the M2 to M5 stacks fell from 42,596 to 10,729;
the 8.1 um pitch of R3 lies between (14,145 stacks). The repair that followed closed setup (+0.07 ps) but its hold pass, on 2,179 endpoints, had not ended one
pass after 35 minutes. A stack trace showed every hold buffer rerouting its nets globally
(``RepairHold::makeHoldDelay`` into ``GlobalRouter::updateDirtyRoutes``), and with the padded rows
each of those routes ran long. The run was stopped, and hold repair moved to the ECO stage, where it runs
on the extracted parasitics of the route that ships and in each mode's own constraints.

Synthesis and placement
-----------------------

The registered emptiness, header valid and set copies added 1,169 cells: 67,396 synthesized against
66,227 in R2. Placement read a padded utilization of 63.4% and raised its target density to 0.64, so the
cells spread evenly, and met timing with ideal clocks (+8.3 ps after repair, +6.25 ps legalized), with
no SLVT cell.

The padding did not thin the outstanding-request table. In bins of 20 x 10 um the table's comparator area
(x 320 to 420 um, y 20 to 50 um) holds 50% to 62% cell area, against about 45% in the other logic rows,
as in R2.

Clock tree
----------

The apb_pclk delay took six buffers and brought apb_pclk to clk's insertion at the slow corner:

.. code-block:: text

   clk at slow: 18978 registers, arrival 349.6 to 490.0, mean 427.5
   apb_pclk at slow: 563 registers, arrival 406.2 to 444.2, mean 435.5     (R2: 260.4 to 280.9, mean 275.5)

The spread of clk grew from 99 ps in R2 to 140 ps: two table entries at 350 ps, the PLRU group 12 at 374 ps,
and the 443 counter snapshot registers behind their gate at 480 to 490 ps. With it the hold repair at the
tree put in 7,403 hold buffers against R2's 6,011. Lowering the skew is still open. After repair the
slow corner met setup by 0.3 ps and both corners met hold on placement parasitics.

Global route
------------

With 65% of M2, 55% of M3 and 40% of M4 kept back, global routing had no overflow and used the upper
layers more:

.. code-block:: text

   M2              375002        226422           60.38%             0 /  0 /  0
   M3              716709        409863           57.19%             0 /  0 /  0
   M4              740494        431288           58.24%             0 /  0 /  0
   M5              933867        270572           28.97%             0 /  0 /  0
   M6             1015284        535837           52.78%             0 /  0 /  0
   M7              865983         76048            8.78%             0 /  0 /  0

Setup repair on the global routes brought the slow corner from -162.6 ps to +0.2 ps, and on the fresh route
that follows it read -97.5 ps (TNS -2.78 ns); hold, no longer repaired here, read -67.3 ps at the fast
corner (TNS -23.2 ns).

Detailed route
--------------

The passes on 10 threads compare with R2's as follows:

.. list-table::
   :header-rows: 1

   * - pass
     - R2 markers
     - R2 time
     - R3 markers
     - R3 time
   * - 0
     - 34,274
     - 35 min
     - 22,866
     - 33 min
   * - 1
     - 6,749
     - 66 min
     - 2,904
     - 55 min
   * - 2
     - not run
     -
     - 1,726
     - 41 min
   * - 3
     - not run
     -
     - 1,275 at 40% of the pass
     - stopped after 7 min

Most of the gain is on M3 (spacing 3,984 to 1,386 after the first pass) and V3, where the stacks were
cut to a third. M2 end-of-line keep-out still leads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1726.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     63      0     36      0     13      0      3      0
   EOL                  0     89      0      6      0     20      0      7      0      1      0      0
   Metal Spacing       84    109      0    185      0     56      0     26      0      4      0      0
   Recheck              0    133      0     95      0      7      0      0      0      0      0      0
   Short                0     57      2     16      0     21      0      9      0      7      1      2
   eolKeepOut           0    483      0     45      0     92      0     42      0     12      0      0

Peak memory was 41 GB. The second pass took 41 minutes for 1,726 markers, and the markers fell by only 40%
a pass, so the route would not have converged in the time left for the run, and the router writes its
database only at the end. We stopped R3 in its fourth pass and gave the machine to R4, which carries the
fix for the IR case below and a density screen over the table; no routed database, ECO, GDS or sign-off run
of R3 exists.

Power grid on the MBIST case
----------------------------

While R3 routed, the own IR check was rebuilt on measured activity (R2's final netlist). Parallel MBIST
proved the larger case, 82.7 mW against 47.7 mW for the write stream, because the MBIST lock opens every
clock gate. At 1.25 times that, R3's grid (M5 at 8.1 um everywhere) read 3.34% on VDD and 3.36% on VSS on
R2's layout, worst in the first channel of the macro group, where the rails are cut at both halos and run
up to 8 um to their only strap. One strap pair just inside each halo of the three channels brings the
channels to 1.42% and 1.45% and leaves the table as the worst point (2.92% and 2.85%), for 1,815 more
stacks. That change is in the flow of R4. The figures rest on R2's layout, not R3's.
