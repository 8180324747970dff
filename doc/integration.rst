Mazaruni-RMA integration notes
==============================

``rma`` is a flat hard block of 445.4 x 102.1 um that sits in a strip between the transport engine to the north and the port logic to the south. The NIC carries eight of them, one per 200 Gb/s fabric port. The link layer connects on the west edge, the memory-side interconnect on the east edge, the translation agent, the descriptor owner and APB on the north edge, and clock, reset and test on the south edge.

Hand-off views
--------------

The hand-off views are those of run R18's final layout, committed in handoff/ (its README names the target of each file). ``make views`` writes every view from the final layout, each in an OpenROAD session of its own, into ``build/flow/views``, and sign-off compares the committed ones with those of each build. The GDS and the netlist are committed compressed, the GDS with its dates cleared. The SPEF is a built view only (``make build/flow/views/rma.spef``). The figures in these notes are R18's (runs/r18_branch_balance.rst). Release 1.1's views and figures are those of this file at the commit tagged v1.1.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - view
     - file
     - use
   * - GDS
     - ``rma.gds``
     - layout of the routed block, for chip assembly and DRC
   * - LEF
     - ``rma.lef``
     - abstract with the outline, pin shapes and layers, and the blockages on M1 to M9
   * - Liberty
     - ``rma_slow.lib``, ``rma_typical.lib``, ``rma_fast.lib``
     - timing models of the block's ports at SS, TT and FF, including the clock insertion delay at ``clk``
   * - netlist
     - ``rma.v``
     - final Verilog netlist without taps and fill, with scan inserted, for chip simulation and equivalence
   * - SPEF
     - ``rma.spef``
     - parasitics of the routed block, one file for every corner since the kit has one set of extraction rules
   * - SDC
     - ``rma_func.sdc``, ``rma_shift.sdc``, ``rma_capture.sdc``, ``rma_mbist.sdc``
     - stand-alone constraints of each mode, with the port budgets as plain numbers (see Port budgets)
   * - pin order
     - ``rma_pins.csv``
     - every signal pin with its edge, order, direction, layer and centre (see Pin order)

The outline, pin positions and layers of the LEF are the ones to use. The notes below give the intent that the LEF implements.

Pin order
---------

Every signal pin sits on the die edge of its interface. Pins are on M4 on the west and east edges and on M5 on the north and south edges, each bus in ascending bit order. Along the west and east edges the order counts from south to north, and along the north and south edges from west to east. ``make views`` writes every pin of the final layout to ``rma_pins.csv`` among the hand-off views, with its edge, its place in that order, its direction, its layer and its centre in um from the die's south-west corner. The CSV is the reference. The table below groups the committed CSV (handoff/rma_pins.csv, the same in release 1.1 and R18) by interface (die 445.4 x 102.1 um). Run R2 placed every pin where the release has it. The pin placement script fixes the order, and the positions follow from the outline and the macro columns, so they hold as long as the floorplan does.

.. list-table::
   :header-rows: 1
   :widths: 9 33 10 24 12

   * - edge
     - pins in order
     - order
     - span of the centres (um)
     - pitch (um)
   * - west
     - ``lnk_req_valid``, ``lnk_req_sop``, ``lnk_req_eop``, ``lnk_req_data[0]`` to ``[255]``, ``lnk_req_credit``
     - 1 to 260
     - y 2.076 to 50.940
     - 0.192 or 0.144
   * - west
     - ``lnk_rsp_valid``, ``lnk_rsp_sop``, ``lnk_rsp_eop``, ``lnk_rsp_data[0]`` to ``[255]``, ``lnk_rsp_credit``
     - 261 to 520
     - y 51.132 to 99.948
     - 0.192 or 0.144
   * - east
     - ``mem_req_valid``, ``mem_req_sop``, ``mem_req_eop``, ``mem_req_data[0]`` to ``[255]``, ``mem_req_credit``
     - 1 to 260
     - y 2.076 to 50.940
     - 0.192 or 0.144
   * - east
     - ``mem_rsp_valid``, ``mem_rsp_sop``, ``mem_rsp_eop``, ``mem_rsp_data[0]`` to ``[255]``, ``mem_rsp_credit``
     - 261 to 520
     - y 51.132 to 99.948
     - 0.192 or 0.144
   * - north
     - ``fill_valid``, ``fill_last``, ``fill_data[0]`` to ``[127]``, ``fill_credit``
     - 1 to 131
     - x 32.556 to 127.356
     - 0.72 or 0.768
   * - north
     - ``miss_valid``, ``miss_data[0]`` to ``[63]``, ``miss_credit``
     - 132 to 197
     - x 128.076 to 175.500
     - 0.72 or 0.768
   * - north
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
     - 198 to 280
     - x 198.012 to 247.404
     - 0.576 or 0.624
   * - north
     - ``rvk_valid``, ``rvk_data[0]`` to ``[63]``, ``rvk_credit``
     - 281 to 346
     - x 287.196 to 348.108
     - 0.912 or 0.96
   * - north
     - ``rvk_ack_valid``, ``rvk_ack_data[0]`` to ``[63]``, ``rvk_ack_credit``
     - 347 to 412
     - x 349.020 to 409.932
     - 0.912 or 0.96
   * - south
     - ``scan_in[i]`` then ``scan_out[i]``, for i from 0 to 7
     - 1 to 16
     - pair i at about x 13.7 + 27.84 i
     - 0.48 to 0.53 in a pair
   * - south
     - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 17 to 21
     - x 218.076 to 221.292
     - about 0.8
   * - south
     - ``clk``, ``rst_n``
     - 22, 23
     - x 222.204, 223.212
     -
   * - south
     - ``scan_en``, ``test_mode``
     - 24, 25
     - x 224.700, 226.716
     -
   * - south
     - ``scan_in[i]`` then ``scan_out[i]``, for i from 8 to 15
     - 26 to 41
     - pair i at about x 13.7 + 27.84 i
     - 0.48 to 0.53 in a pair

The west and east edges carry 520 pins each, the north edge 412 and the south edge 41. Where the pitch has two values, the pins are spread evenly and each centre is moved to the nearest routing track.

Integration rules
-----------------

The block's outcomes hold only when its neighbours keep the rules in the interface specification, section Integration rules, with the credit start rule of section Channels and credits and the reset rules of section Resets. In short:

- Every neighbour clears its side of the block's channels during ``rst_n`` and grants its first credit no earlier than edge 17 after ``rst_n`` rises.
- A revocation in flight at reset is sent again. The owner updates its descriptor table before it revokes, and the agent neither fills a revoked generation nor refills a region retired at generation 255.
- A fill beat reaches the ``fill_`` pins before four revocations sent after it reach the ``rvk_`` pins.
- The memory side never interleaves response packets and is reset or drained with ``rst_n``.
- An ``rst_n`` follows every MBIST run before traffic resumes.

Clocks
------

The block has three clocks, each with its own tree from its pin. They are asynchronous to each other, and every crossing between them goes through a two-flop synchronizer or a synchronized handshake (specification, section Clocks and resets). The SDC bounds each crossing to one ``clk`` period for setup and checks no hold on it, except between ``clk`` and ``apb_pclk`` in shift, where both come from the scan clock and are timed as synchronous.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 24 24

   * - pin
     - func, capture, mbist
     - shift
     - tree
     - mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns, from the scan clock
     - trunk from the south-middle pin, eight taps
     - 431.4 / 333.0 / 276.7 ps
   * - ``apb_pclk``
     - 5 ns (200 MHz)
     - 10 ns, from the scan clock
     - local tree at the APB registers, delayed to ``clk``'s insertion
     - 376.4 / 284.1 / 231.8 ps
   * - ``tap_tck``
     - 20 ns (50 MHz), may be stopped
     - 20 ns
     - local tree at the TAP
     - 108.1 / 81.7 / 66.8 ps

The means are R18's, as sign-off measured them with 5% early and late derates and the mean taken midway between the two. ``make clock-arrivals`` reads the earliest and latest arrival at the registers and macro clock pins in the same way on the hand-off netlist and SPEF (scripts/clock_arrivals.tcl):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - pin
     - SS: earliest to latest, spread
     - TT
     - FF
   * - ``clk`` (19,012 sinks)
     - 384.8 to 498.9 ps, 114.0 ps
     - 294.2 to 388.1 ps, 93.9 ps
     - 242.7 to 324.8 ps, 82.2 ps
   * - ``apb_pclk`` (563)
     - 348.5 to 394.2 ps, 45.7 ps
     - 261.9 to 300.5 ps, 38.6 ps
     - 213.0 to 247.2 ps, 34.2 ps
   * - ``tap_tck`` (112)
     - 105.6 to 173.9 ps, 68.3 ps
     - 79.6 to 130.2 ps, 50.6 ps
     - 64.9 to 105.6 ps, 40.8 ps

The latest ``clk`` sink is the clock pin of a descriptor macro (``g_dsc[2]``), and the earliest a register of the response path (``retire_index[7]``). The latest ``tap_tck`` sink is a falling-edge register (``mbist_start``), counted from the falling edge. The flow delays ``apb_pclk`` to ``clk``'s insertion at the tree, and on R18's routed wires ``apb_pclk`` arrives 55 ps ahead of ``clk`` at SS (release 1.1: 9 ps), since the first ECO round's branch balance added delay buffers to ``clk`` alone. Release 1.0 (run R6) had a ``clk`` spread of 183 ps at SS (378.7 to 561.7 ps). The Liberty models carry the insertion delay in their arcs.

Every channel on the west, east and north edges is synchronous to ``clk``. The port budgets below count from the block's mean arrival, so a neighbour whose registers on these channels are clocked earlier or later than that gains or loses the difference from its budget. In shift the tester drives ``clk`` and ``apb_pclk`` from one scan clock. The chains cross between the two trees only through lockup latches, and the handshake synchronizers see the difference between the trees as skew, so the chip must deliver both pins from one source with matched delay in shift.

Resets
------

Each domain has its own active-low reset. ``rst_n`` and ``apb_presetn`` take effect at once and are released through a two-flop synchronizer in their clock, and ``tap_trst_n`` clears the TAP asynchronously, as IEEE 1149.1 requires with TCK stopped. While a domain is in reset its ports send nothing, return no credit and drop what arrives. All three are asserted at power-up, they may overlap in any way, and each must last at least its own minimum length:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - pin
     - minimum length
     - conditions
   * - ``rst_n``
     - 32 ``clk`` cycles (28.4 ns)
     - ``clk`` and ``apb_pclk`` running. The neighbours on every ``clk`` channel clear their side of it meanwhile, and the memory side is reset or drained with it.
   * - ``apb_presetn``
     - 8 ``apb_pclk`` cycles (40 ns)
     - ``apb_pclk`` and ``clk`` running
   * - ``tap_trst_n``
     - 10 ns
     - asynchronous, ``tap_tck`` may be stopped, ``tap_tms`` held at 1 while it rises

The interface specification, section Resets, derives these lengths and gives what each reset does alone. ``rst_n`` is timed as an input synchronous to ``clk`` with the test pins' budget, and ``apb_presetn`` as an APB input.

Credits start by a fixed rule after ``rst_n``, because the block and each neighbour synchronize the release on their own (interface specification, section Credit start rule). Count the rising edges of ``clk`` from the first one at which ``rst_n`` is high, which is edge 1.

- The block's internal reset ends at edge 2 or 3, and from then on it counts credits and accepts flits.
- The block sends its first initial credit no earlier than the cycle after edge 17.
- A neighbour counts the block's grants from edge 16 at the latest, and grants nothing to the block before edge 17.

Port budgets
------------

The external delay of a port is the share of its clock period taken outside the block. It counts from the mean arrival of the port's clock at the block's registers, not from the clock pin, so a neighbour register clocked at that arrival has the full budget. Inputs are driven by a BUFx4_ASAP7_75t_L and outputs see 5 fF. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 14 20

   * - ports
     - clock
     - func, capture, mbist
     - shift
     - hand-off SDC in func, input and output ``-max`` (ps)
   * - ``lnk_*`` (west)
     - ``clk``
     - 400 ps
     - 4 ns
     - 860.15, -60.15
   * - ``mem_*`` (east)
     - ``clk``
     - 355 ps
     - 4 ns
     - 815.15, -105.15
   * - ``fill_*``, ``miss_*``, ``rvk_*`` (north)
     - ``clk``
     - 445 ps
     - 4 ns
     - 905.15, -15.15
   * - ``apb_*`` (north)
     - ``apb_pclk``
     - 2 ns (40%)
     - 4 ns
     - 2401.33, 1598.67
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo`` (south)
     - ``tap_tck``
     - 10 ns (50%)
     - 10 ns
     - 10115.88, 9878.80
   * - ``scan_*``, ``test_mode``, ``rst_n`` (south)
     - ``clk``
     - 444.5 ps (50%)
     - 4 ns
     - 904.65, -15.65

``tap_tdo`` is launched on the falling edge of ``tap_tck`` and its budget counts from that edge. ``tap_trst_n`` is asynchronous and is bounded to half a ``tap_tck`` period from the pin.

The flow's constraints find the register nearest the mean arrival on the layout and count each budget from its clock pin. The hand-off SDC of each mode (``rma_func.sdc``, ``rma_shift.sdc``, ``rma_capture.sdc`` and ``rma_mbist.sdc``) stands alone instead, with that register's arrival added to each input delay and taken from each output delay as a plain number. A ``-max`` delay carries the late arrival at SS and a ``-min`` delay the early arrival at FF, so the file gives setup at SS and hold at FF exactly as sign-off times them. The last column above is R18's, where ``clk`` reaches the reference register 460.15 ps late at SS and 256.58 ps early at FF, ``apb_pclk`` 401.33 and 216.95 ps, and ``tap_tck`` 115.88 and 62.10 ps (121.20 and 65.26 ps on its falling edge). A ``-min`` delay is therefore 256.58 ps on a ``clk`` input and -256.58 ps on a ``clk`` output. Each file's header lists its arrivals. The shift SDC has its own: ``clk`` 455.83 and 256.19 ps, ``apb_pclk`` 374.96 and 202.89 ps. Release 1.1 had 455.95 and 255.55 ps for ``clk``, and release 1.0 (run R6) 489.69 and 277.48 ps. At TT, or for setup at FF and hold at SS, the port paths of the hand-off SDC are off by the change in arrival between corners, and the Liberty model of that corner is the view to use.

``make check-handoff-sdc`` reads each mode's SDC alone in a fresh OpenSTA session on the hand-off netlist and SPEF, and compares the worst slack and the slack at every port, setup at SS and hold at FF, with what the flow's own constraints give on the same layout. It fails on a difference over 0.5 ps or on any message while the SDC is read, an unmatched object above all. One difference is expected and is reported without failing. Where a crossing bounded by ``set_max_delay -ignore_clock_latency`` ends at an output, the flow's budget leaves the clock arrival out and the plain number keeps it. In R18 this affects only the ``apb_pclk`` registers that end a scan chain at ``scan_out[13]`` to ``[15]``, whose timing against ``clk`` has no meaning outside shift (setup at SS 738 to 794 ps under the hand-off SDC, 278 to 334 ps under the flow's). ``make check-handoff-sdc-case`` raises the west inputs' ``clk`` arrival by 30 ps in a copy of the func SDC (tests/cases/handoff_sdc_late_arrival.tcl), and the check must fail on exactly those 260 ports. In R18 it does, and the worst setup slack goes from 20.52 to 16.36 ps.

``make own-checks`` ran ``check-handoff-sdc`` on R18's views. Every mode passes, the port slacks agree within 0.01 ps in setup and in hold, and the worst slacks are:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup at SS, sign-off (ps)
     - flow's SDC
     - hand-off SDC
     - hold at FF, sign-off (ps)
     - flow's SDC
     - hand-off SDC
   * - func
     - 20.52
     - 20.52
     - 20.52
     - 0.77
     - 0.77
     - 0.77
   * - shift
     - 4742.01
     - 4742.01
     - 4742.01
     - 0.77
     - 0.77
     - 0.77
   * - capture
     - 20.52
     - 20.52
     - 20.52
     - 0.77
     - 0.77
     - 0.77
   * - mbist
     - 20.52
     - 20.52
     - 20.52
     - 0.77
     - 0.77
     - 0.77

The flow's figures match sign-off's in every mode. The worst hold at FF, in every mode, is at the write data of a descriptor macro (``g_dsc[2]`` ``wd_in[0]``), whose timing comes from the fakeram's typical view, so it is an estimate. In shift, with ``scan_en`` at 1, the kit's clock-gate Liberty gives the gate's clock arc the condition ``(ENA) + (!ENA * SE)``, under which the flow's timer leaves the gated ``apb_pclk`` registers out of the mean arrival, so the shift SDC's ``apb_pclk`` reference (202.89 ps at FF) can differ from sign-off's. Sign-off reads the removal check of ``apb_presetn`` at +19.1 ps at FF in every mode of R18. The hand-off shift SDC and the flow's constraints agree within 0.01 ps at every port, with a worst hold of +0.77 ps, and the flow's own reading of that removal check was not taken apart in R18.

Power
-----

The power grid is built for an assumed chip bump lattice, and a chip that differs needs a new grid.

- Bump sites form a 50 um square array with VDD and VSS in a checkerboard.
- Rows lie at 25 and 75 um from the die's south edge, and columns at 25 um from its west edge and every 50 um after that, 2 rows of 9.
- The site at (25, 25) um is VDD, and the net alternates along each row and each column.
- The block's M8 and M9 straps of both nets alternate at a 5 um pair pitch over the whole core, and each 16 um pad lands on three straps of its own net on each layer.

The power below is R18's. Every macro counts at the specification's figure as if accessed every cycle (3.0 mW for a 256x128 or 64x256 macro, 1.2 mW for a 256x32), because the fakeram views carry only a placeholder, so every figure that includes the macros is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - case
     - cells
     - macros
     - total
     - measured by
   * - workload run (8-flit writes)
     - 31.5 mW (clock 13.7 mW)
     - 23.2 mW
     - 54.7 mW
     - sign-off power
   * - sustained write stream
     - 28.3 mW
     - 22.8 mW
     - 51.1 mW
     - own IR check on the final netlist
   * - parallel MBIST
     - 49.8 mW
     - 22.8 mW
     - 72.6 mW
     - own IR check on the final netlist

The IR limit is 3% of the supply per rail at 1.25 times the larger case, parallel MBIST, which is 90.8 mW. The block is checked against all of it, from its bump pads to its cells:

- The own check reads 1.80% on VDD and 1.75% on VSS in that case, worst at a hold buffer at (194.7, 28.4) um and at (250.5, 14.0) um, and 1.29% and 1.38% in the write stream. Sign-off reads 0.98% (VDD) and 1.03% (VSS) in the workload run at 1x. Release 1.1 read 2.40% and 2.34% in the MBIST case.
- Release 1.0 (run R6) read 2.95% and 2.77% in the MBIST case (100.5 mW at 1.25 times), worst at the clock buffers that crowded at the table's centre, and 49.0 mW in the workload run.

A chip that puts a grid of its own between the bumps and the block must share the 3% out between the levels, because their drops add. With the present grid the block's own figures leave the chip 1.20% on VDD and 1.25% on VSS at 1.25 times the MBIST case. The lattice above assumes that the chip's bumps land on the block's M9 straps directly.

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

Sign-off status
---------------

The views in handoff/ are R18's layout of the present RTL, which mends two faults of release 1.1: under a lasting stall (NACK FIFO or table full) a fill or revocation at the head of the queue could wait until the link stopped sending, and after a TAP reset during an MBIST run MBIST_CTRL read busy 0 until done (interface specification, Cache contents and TAP). R18 took the route of R17 (release 1.1's flow on that RTL) through the ECO stage of commit bc25d79, the finish and the views. ``signoff run signoff/rma.toml`` on it gave SIGNOFF OPEN: 29 checks passed and four were not applicable, and the only open item is the project's goal of at most 51.5 mW at the workload, where R18 reads 54.7 mW. Every limit of the specification passes, and every own check passed. The design is not signed off while that goal stands open in signoff/pending. R18 restarted from R17's build folder rather than running ``make signoff`` from an empty one (runs/r18_branch_balance.rst).

R18 leaves these open:

- Hold at FF is +0.77 ps in every mode, at a descriptor macro's write data, and the macros' timing is typical only. Two endpoints are under +5 ps at FF, both descriptor macro write-data pins, and 29 under +10 ps.
- Power at the workload is 54.7 mW (13.7 mW of clock) against the project's goal of 51.5 mW.

Release 1.1, the commit tagged v1.1 (run R15), was signed off with SIGNOFF PASS and the release bars (runs/r15_release.rst). Its netlist carries the two faults above.

Release 1.0 (commit b532a2a, run R6) failed sign-off (35 router markers, 6 LVS shorts, setup -114.3 ps) and is superseded. Every figure that involves a macro rests on the fakeram abstract views and is an estimate.
