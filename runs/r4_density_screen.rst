R4: channel straps and the table's density screen
=================================================

Run R4 took R3's netlist (RTL of commit 3f644aa) through the flow of commit 5cf6151, which adds two things
to R3's: a strap pair inside each halo of the three macro-group channels, for the MBIST IR case, and a
density screen over the outstanding-request table, where R2 and R3 left most router markers. Floorplan to
global route ran on 4 threads beside R3's detailed route, and detailed route on 10.

Placement
---------

The first global placement finds the table, and the screen is a partial blockage over the middle 90% of
its cells, limited to their mean padded density over the free core area:

.. code-block:: text

   table screen: 9822 cells in 319.2 6.0 405.0 69.3 um, at most 55%

The placer counts more area than that mean (its own utilization figure is 63.4%, and 67.5% with the
screen), so the screen over-thins the table. In bins of 20 x 10 um the screened area holds 20% to 29% cell
area and the logic around it 40% to 50%, against 50% to 62% and about 45% in R3. A limit taken from the
placer's own figure would even the two out; it is the next change to judge.

Clock tree
----------

The tree was shorter in spread than R3's, and took fewer hold buffers:

.. code-block:: text

   clk at slow: 18976 registers, arrival 362.3 to 473.2, mean 429.4      (R3: 349.6 to 490.0, mean 427.5)
   apb_pclk at slow: 563 registers, arrival 399.7 to 429.2, mean 421.9
   hold buffers: 6,695                                                  (R3: 7,403; R2: 6,011)

After repair the slow corner missed setup by 1.0 ps (TNS -1 ps) and both corners met hold on placement
parasitics.

Global route
------------

No overflow, with use as in R3:

.. code-block:: text

   M2              375165        224855           59.93%             0 /  0 /  0
   M3              714113        415286           58.15%             0 /  0 /  0
   M4              739340        414713           56.09%             0 /  0 /  0
   M5              930235        263912           28.37%             0 /  0 /  0
   M6             1015284        519928           51.21%             0 /  0 /  0
   M7              865983         81244            9.38%             0 /  0 /  0

On the fresh route after setup repair the slow corner read -68.0 ps (TNS -2.23 ns, R3 -97.5 ps and
-2.78 ns), the fast corner's hold -66.6 ps (TNS -21.3 ns, left to the ECO stage), and 159 pins broke the
slew limit (R3 380).

Detailed route
--------------

The first pass ended with as many markers as R3's, so the density screen did not relieve the router:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22807.                         (R3: 22,866)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    369      0    292      0     83      0     99      0
   EOL                  0    647      0    134      0    134      0     34      0     15      0      6
   Metal Spacing      374   1015      0   1389      0    447      0    206      0     62      0     31
   Recheck              7   3116      0   2202      0   1105      0    394      0    130      0     27
   Short                0   1362     29    601     36    293     37    245     12    226     12     77
   eolKeepOut           0   6075      0    568      0    660      0    156      0     75      0     24

M2 end-of-line keep-out leads in both runs, and the table's share of the markers is unknown until the
router writes its report at the end of the run, so the screen was judged on the wrong evidence: R2's
marker map, whose table cluster came with M3 spacing on the grid's stacks that R3 had already cut. The
next step is a marker map per pass, read before the next placement change.

The second pass then slowed down where R3's had not: it reached 40% of its workers after 19 minutes with
16,421 markers (R3: 18 minutes, 17,049), but had not reported 50% 36 minutes later, where R3 took 10
minutes. The run was stopped there, so R4 has no second-pass count and no routed database. With no
gain in the first pass and a slower second, the screen was taken out of the flow again; the channel
straps stay.
