R5: detailed routing with a database after every pass
=====================================================

Run R5 took the RTL of commit 3f644aa through the flow at the head of main (commit 4523677): R3's
placement settings, R4's channel straps, and a detailed router that writes its database after every pass
(``detailed_route_debug -snapshot_dir`` with the DRT ``snapshot`` debug level), so that a run stopped early
still leaves a routed database. Synthesis and the floorplan up to the grid were taken over from R4's build
folder, whose stamps match; placement to global route ran on 8 threads and detailed routing on 13.

Placement and clock tree
------------------------

Placement and the tree are R3's to the picosecond: +6.25 ps after legalization, clk at the slow corner
349.6 to 490.0 ps (mean 427.5), apb_pclk 406.2 to 444.2 ps (mean 435.5), and 7,388 hold buffers at the
tree (R3: 7,403). The spread of clk arrivals by clock gate, at the slow corner on placement parasitics,
shows where the 140 ps come from:

.. code-block:: text

   group (registers behind it)                         registers  earliest   mean  latest
   u_lookup_pipe.u_valid_plru.g_group[].u_plru_gate          768     373.9  389.8   401.2
   u_table_path.u_ot.g_entry[].u_entry.u_gate               4420     349.6  420.4   451.7
   ungated                                                   3786     377.7  430.9   469.5
   u_table_path.u_response.u_fifo.g_entry[].u_gate          2057     417.2  439.5   481.5
   u_flit_path.u_ingress.u_fifo.g_entry[].u_gate            2064     404.8  444.7   458.1
   u_config.u_counters.u_copy_gate                           512     416.1  477.1   490.0

The means of the gate groups differ by up to 87 ps, and within the table's 96 entry gates the registers
spread over 102 ps. The tree builder balances each gate's own tree but not the trees against each other,
and the flow's branch balance matches only the mean of each region's gated and plain registers.

Global route
------------

The channel straps take M5 tracks inside the macro channels, so the global router needed 13 extra
iterations on each of its two routes (R3 none) before it reported no overflow:

.. code-block:: text

   M2              375023        227156           60.57%             0 /  0 /  0
   M3              714113        410496           57.48%             0 /  0 /  0
   M4              739340        432989           58.56%             0 /  0 /  0
   M5              930235        267291           28.73%             0 /  0 /  0
   M6             1015284        535004           52.70%             0 /  0 /  0
   M7              865983         79726            9.21%             0 /  0 /  0

On the fresh route after setup repair the slow corner read -141.8 ps (TNS -4.63 ns; R3 -97.5 ps) and the
fast corner's hold -91.3 ps (TNS -11.1 ns). The worst path shows skew, not logic, as the cause: the
ingress FIFO's read index launches at 548.0 ps and ``count_short`` captures at 399.1 ps, 149 ps earlier,
and the hold misses at the fast corner are scan hops between table entries and north inputs into
registers clocked late. Setup and hold both wait for a tree whose gate groups are balanced against each
other.

Detailed route
--------------

The first attempt ran out of memory: the router held 43.7 GB in its second pass while simulations of
other work used about 4 GB, and the kernel ended it at 80% of that pass (6,490 markers). A second attempt
with ``MALLOC_ARENA_MAX=2`` held the same memory (12.3 GB at 10% of the first pass, as before) and ran
2.5 times slower, so it was stopped and the route started a third time with nothing else running.

The third attempt ran on 13 threads and followed R3's course through its first three passes, then
dropped to 63 markers in its fourth, where the router widens its search:

.. list-table::
   :header-rows: 1

   * - pass
     - R3 markers (10 threads)
     - R5 markers (13 threads)
     - R5 time
     - R5 peak memory
   * - 0
     - 22,866
     - 23,045
     - 28 min
     - 39.7 GB
   * - 1
     - 2,904
     - 2,586
     - 43 min
     - 44.0 GB
   * - 2
     - 1,726
     - 1,699
     - 31 min
     - 44.7 GB
   * - 3
     - stopped
     - 63
     - 18 min
     - 44.7 GB
   * - 4
     -
     - 8
     - 43 min
     - 44.7 GB

In the fourth and fifth passes one worker ran alone for most of the pass (the process at 100% of one
core). The fifth pass had not passed 40% after five minutes, and the run was stopped there so that the
rest of the flow and a full sign-off run could follow in the time left. The route of R5 is the saved
database after pass 4, which is the one ``make route RMA_DROUTE_PASSES=5`` ends with; a short session read
it, wrote ``route/2_detail.odb`` and extracted it as the stage does.

The eight markers left:

.. code-block:: text

   Metal Spacing   M4  g_tag[2] macro against g_tag[3].u_sram.rd[0]   (114.05, 44.16)
   Metal Spacing   M4  g_tag[0] macro against g_tag[1].u_sram.rd[0]   (93.98, 44.16)
   Metal Spacing   M5  and V4 cut spacing on an entry clock of the table   (364.63, 42.90)
   Short           M3  VDD and clknet_0_clk_registers_6              (359.01, 29.95)
   Short           M3  VDD and net33453                               (399.51, 47.77)
   Metal Spacing   M3  VSS and net32241                               (26.81, 51.86)
   Metal Spacing   M1  _006343_ and net33922                          (344.29, 47.89)

Two of them are set by the floorplan, and the router left them in every pass. The tag macros of a column
stand one on another with no gap, and the first pin of the upper one (``rd_out[0]``, 0.048 um above its
lower edge on M4) is too close to the blockage of the macro below for the wire that reaches it. The macro
placement needs a gap between stacked macros of at least the wide-metal spacing. The shorts to VDD lie at
the M2 to M5 stacks of the M5 straps (x 359.0 um is a strap position) in the table.

Timing on the routed wires
--------------------------

Extracted at the end of the stage, before any ECO:

.. code-block:: text

   clk at slow: 18978 registers, arrival 358.2 to 554.8, mean 448.6
   clk at fast: 18978 registers, arrival 235.0 to 374.6, mean 291.7
   apb_pclk at slow: 563 registers, arrival 405.7 to 464.1, mean 452.8
   slow corner: setup WNS -111.1 TNS -2378, hold WNS -73.5 TNS -1166
   fast corner: setup WNS 190.1 TNS 0, hold WNS -84.2 TNS -14486

Setup came out 31 ps better than at global route, as expected, but the clk spread grew from 140 ps on
placement parasitics to 197 ps on the routed wires. The ECO stage was passed through
(``RMA_ECO_REPAIR=0``): its hold repair would have added some thousands of buffers and a second
detailed route of about an hour, which the session could not hold together with a full sign-off run.


Trial: balancing the gate groups
--------------------------------

On R5's placement (its own build folder, the tree stage alone on 4 threads) the tree stage was given one
more step after the tree builder: every clock gate whose registers arrived more than half a buffer ahead
of the latest gate's group took a BUFx4 at its clock input, one a round, for six rounds. Each round the
latest group moved later too, because a group just beyond half a step took a whole step and overtook it:

.. code-block:: text

   gate groups: 381, mean arrivals 349.4 to 487.0
   gate groups: 381, mean arrivals 469.6 to 541.9        (after five rounds)
   delay buffers at clock gate inputs: 2046
   clk at slow: 18978 registers, arrival 495.8 to 616.6, mean 545.6      (R5: 349.6 to 490.0, mean 427.5)
   [INFO RSZ-0046] Found 2848 endpoints with hold violations.           (R5: 2,908)

The spread fell only from 140 ps to 121 ps for 2,102 more buffers and 118 ps more insertion, and hold
repair faced almost as many endpoints, so the spread inside each group, not between the groups, carries
most of the skew. The step was not taken into the flow. The trial's stage also ran once in R5's own
build folder through a make parse while the script was edited, and R5's tree database was written again
from the flow's own script afterwards (same arrivals, 7,388 hold buffers), so the routed database and
everything after it are R5's as recorded.

Sign-off
--------

``signoff run signoff/rma.toml -j 10 --record`` on R5's final database (GDS, views and the bump sources
from make, run time 62 minutes) wrote runs/signoff.csv and ended:

.. code-block:: text

   SIGNOFF FAIL rma (not signed off): 23 passed; failed: drc, slack, goals, record; open: routing, lvs,
   clocks, electrical; not applicable: frozen, antenna, levels

drc, slack and record failed only on pending rows that no longer cover a miss, which then came out:
``drc`` found no class of error beyond a stock block's (131,795 markers of the stock classes, none other;
R2 had V1.M2.EN.2 17,396, M3.S.6 1,122, M2.S.6 179 and more), the shift output hold at ``scan_out`` is met,
and the run recorded its figures. The misses left:

.. list-table::
   :header-rows: 1

   * - check
     - R2 (sign-off)
     - R5 (sign-off)
   * - routing
     - 6,749 router markers
     - 7 markers, two shorts to VDD
   * - lvs
     - 244 shorts
     - 1 short
   * - drc
     - V1.M2.EN.2 17,396, M3.S.6 1,122 and more
     - stock classes only
   * - setup, SS
     - -69.5 ps, 95 endpoints
     - -111.1 ps, 116 endpoints
   * - hold, FF
     - -18.6 ps, 1,168 endpoints
     - -84.2 ps, 828 endpoints
   * - hold in shift, SS
     - -146.6 ps at the handshake synchronizers
     - -73.5 ps on scan hops in the table, and -45.9 ps from the counter copy (clk, the latest gate group) to the APB shadow registers; the handshake synchronizers are not among the worst paths
   * - clock-pin slew, TT
     - 121 ps, 91 pins
     - 157.6 ps, 72 pins
   * - slew, SS
     - 322 pins, worst 635 ps
     - 508 pins, worst 860 ps
   * - goals, die area
     - 45,457 um2
     - 45,642 um2 (at most 45,500)

Sign-off's power in the workload run was 50.7 mW (clock 9.8 mW) and its IR drop 0.92%. The die area
exposes a flow fault: the floorplan stage sizes the outline from the synthesized area, so the 1,169 cells
of commit 3f644aa grew the core from 441.07 x 97.74 um to 440.53 x 98.28 um in R3 to R5, past the outline
frozen at RTL freeze. Timing, slew and the clock misses need the tree's balance and an ECO; routing
needs a gap between stacked macros and a look at the strap stacks in the table.
