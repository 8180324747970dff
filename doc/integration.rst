Mazaruni-RMA integration notes
==============================

``rma`` is a flat hard block of 446.2 x 102.1 um in the placed runs that sits in a strip between the transport engine to the north and the port logic to the south. The NIC carries eight of them, one per 200 Gb/s fabric port. The link layer connects on the west edge, the memory-side interconnect on the east edge, the translation agent, the descriptor owner and APB on the north edge, and clock, reset and test on the south edge.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - use
   * - GDS
     - layout of the routed block, for chip assembly and DRC
   * - LEF
     - abstract with the outline, pin shapes and layers, and the blockages on M1 to M9
   * - Liberty
     - timing model of the block's ports, including the clock insertion delay at ``clk``
   * - netlist
     - final Verilog netlist, with scan inserted, for chip simulation and equivalence
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for the modes func, shift, capture and mbist

The outline, pin positions and layers of the LEF are the ones to use. The notes below give the intent that the LEF implements.

Pin order and sides
-------------------

Each bus runs in ascending bit order. On the west and east edges the pins run from south to north on M4, and on the north and south edges from west to east on M5.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - position
     - pins in order
   * - west
     - south half
     - ``lnk_req_valid``, ``lnk_req_sop``, ``lnk_req_eop``, ``lnk_req_data[0]`` to ``[255]``, ``lnk_req_credit``
   * - west
     - north half
     - ``lnk_rsp_valid``, ``lnk_rsp_sop``, ``lnk_rsp_eop``, ``lnk_rsp_data[0]`` to ``[255]``, ``lnk_rsp_credit``
   * - east
     - south half
     - ``mem_req_valid``, ``mem_req_sop``, ``mem_req_eop``, ``mem_req_data[0]`` to ``[255]``, ``mem_req_credit``
   * - east
     - north half
     - ``mem_rsp_valid``, ``mem_rsp_sop``, ``mem_rsp_eop``, ``mem_rsp_data[0]`` to ``[255]``, ``mem_rsp_credit``
   * - north
     - over the cache macros
     - ``fill_valid``, ``fill_last``, ``fill_data[0]`` to ``[127]``, ``fill_credit``, ``miss_valid``, ``miss_data[0]`` to ``[63]``, ``miss_credit``
   * - north
     - 50 um about the middle
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
   * - north
     - from the payload buffer's east edge to 35 um from the east edge
     - ``rvk_valid``, ``rvk_data[0]`` to ``[63]``, ``rvk_credit``, ``rvk_ack_valid``, ``rvk_ack_data[0]`` to ``[63]``, ``rvk_ack_credit``
   * - south
     - middle, 2 um
     - ``clk``, ``rst_n``
   * - south
     - 4 um west of the middle
     - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
   * - south
     - 4 um east of the middle
     - ``scan_en``, ``test_mode``
   * - south
     - i-th sixteenth of the edge
     - ``scan_in[i]``, ``scan_out[i]``

The west and east edges carry 520 pins each, the north edge 412 and the south edge 41. The port budgets that the neighbours must meet are in the interface specification, section Port timing.

Bump lattice
------------

The power grid is built for an assumed chip bump lattice, and a chip that differs needs a new grid.

- Bump sites form a 50 um square array with VDD and VSS in a checkerboard.
- Rows lie at 25 and 75 um from the die's south edge, and columns at 25 um from its west edge and every 50 um after that, 2 rows of 9.
- The site at (25, 25) um is VDD, and the net alternates along each row and each column.
- The block's M8 and M9 straps of both nets alternate at a 5 um pair pitch over the whole core, and each 16 um pad lands on three straps of its own net on each layer.

The block takes the whole IR limit (3% at 1.25 times the power, 2.4% at 1x) from its bump pads to its cells. A chip that puts a grid of its own between the bumps and the block must share the limit out between the levels, because their drops add.

Integration rules
-----------------

The block's outcomes hold only when its neighbours keep the rules in the interface specification, section Integration rules, with the credit start rule of section Channels and credits and the reset rules of section Resets. In short:

- Every neighbour clears its side of our channels during ``rst_n`` and grants its first credit no earlier than edge 17 after ``rst_n`` rises.
- A revocation in flight at reset is sent again. The owner updates its descriptor table before it revokes, and the agent neither fills a revoked generation nor refills a region retired at generation 255.
- A fill beat reaches the ``fill_`` pins before four revocations sent after it reach the ``rvk_`` pins.
- The memory side never interleaves response packets and is reset or drained with ``rst_n``.
- An ``rst_n`` follows every MBIST run before traffic resumes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - pin
     - provide
     - notes
   * - ``clk``
     - 1.125 GHz
     - Root of the block's tree at the south-middle pin. Every channel on the west, east and north edges is synchronous to it, so the neighbours use the same clock, balanced to the insertion delay in the Liberty model.
   * - ``apb_pclk``
     - 200 MHz
     - asynchronous to ``clk``
   * - ``tap_tck``
     - 50 MHz
     - asynchronous to both, may be stopped
   * - ``rst_n``
     - active low
     - at least 32 ``clk`` cycles with ``clk`` and ``apb_pclk`` running
   * - ``apb_presetn``
     - active low
     - at least 8 ``apb_pclk`` cycles with both clocks running
   * - ``tap_trst_n``
     - active low
     - at least 10 ns, asynchronous, with ``tap_tms`` at 1 while it rises

All three resets are asserted at power-up. What each does alone is in the interface specification, section Resets.

Test access
-----------

- Scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, balanced within 2%, shifted at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. Capture runs ``clk`` at speed with ``scan_en`` = 0 and ``test_mode`` = 1. In ``test_mode`` the resets come straight from their pins. The tester keeps ``rst_n`` high through every at-speed capture and tests the reset paths with captures at the shift rate.
- The TAP has a 4-bit instruction register, IDCODE 0x1524_D001 and BYPASS 0xF. ``tap_tdo`` is always driven, so a chip that chains TAPs adds the output enable.
- Memory BIST tests all ten macros in parallel in under 15,000 ``clk`` cycles (13.3 us). The procedure is to stop traffic, select MBIST_CTRL and update it with bit 0 set, poll it until done, read MBIST_STATUS, and then assert ``rst_n`` before traffic resumes. The registers are in the interface specification, section TAP.

Production test procedure
-------------------------

Scan reaches every ``clk`` and ``apb_pclk`` register, but in ``test_mode`` the ``rst_n`` synchronizer passes the pin straight through and the MBIST lock no longer holds the functional logic in reset. The synchronizer's two stages are on no chain either, because they are cleared asynchronously. A stuck-at-1 fault on its last stage therefore passes every scan pattern and MBIST, and in function ``rst_n`` would then never clear the cache valid bits. The production test runs in this order, and its last two steps, which have ``test_mode`` at 0, cover this path:

#. Scan shift and capture, with the reset paths tested by captures at the shift rate.
#. MBIST as under Test access, with one STATUS read over APB while the run is in progress. core_in_reset must read 1, which shows the lock leg of the core reset.
#. The functional reset step below. Its ``rst_n`` also serves as the reset that must follow the MBIST run.

The functional reset step runs with ``test_mode`` and ``scan_en`` at 0, ``clk`` and ``apb_pclk`` at their functional periods and ``apb_presetn`` high. A read takes two ``apb_pclk`` cycles with no wait state, so the read inside the reset fits in its minimum length of 32 ``clk`` cycles (28.4 ns). A tester that cannot place the read in that window may hold ``rst_n`` low for longer, since 32 cycles is a minimum.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - action
     - expected
   * - read STATUS
     - bit 2 (core_in_reset) is 0
   * - drive ``rst_n`` low for 32 ``clk`` cycles
     -
   * - read STATUS, starting 15 ns (3 ``apb_pclk`` cycles) or more after ``rst_n`` falls and completing before it rises
     - bit 2 is 1
   * - read STATUS, starting 15 ns or more after ``rst_n`` rises
     - bit 2 is 0

The testbench's resets run performs this step four times from the pins, at random phases between ``clk`` and ``apb_pclk``, and also checks that a region cached before the step misses after it. It fails on the fault in tests/cases/reset_sync_stuck_high.patch.

These faults on the reset path stay untestable, by scan and by this procedure alike:

- The first synchronizer stage stuck at 1, or the asynchronous clear of either stage stuck inactive. With ``clk`` running, each only moves the start or the end of the internal reset by one ``clk`` edge, which a STATUS read cannot resolve.
- The select of the synchronizer's output mux stuck at 1 in function. ``rst_n`` then reaches the logic without synchronization, and only the timing of the release changes.
- A reset with ``clk`` stopped. The tester runs ``clk`` through every reset, so the asynchronous clear alone is never seen.

Not yet signed off
------------------

The block is not signed off. The detail-placed design meets timing in func, capture and mbist at the slow corner with ideal clocks (run P3). Clock tree, routing, extraction, hold at the fast corner, power and IR drop are still to come, and every figure that involves a macro rests on the fakeram abstract views and is an estimate.
