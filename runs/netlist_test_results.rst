Scan and MBIST simulation on the final netlist
==============================================

The release netlist's results (run R6) are in their own section below. The detailed tables are from the
netlist of run R2 (RTL of commit 47a6d97, flow of commit 578467f). Its final database, the netlist that the views stage wrote from it and the
stitching report of its scan stage were copied into a build folder of their own, and the make targets ran there
with the copies marked as up to date, so that nothing upstream was rebuilt:

.. code-block:: text

   make FLOW_BUILD=build/netsim NUM_CORES=2 -o build/netsim/views/rma.v \
     -o build/netsim/place/scan_chains.txt -o build/netsim/final/rma_final.odb \
     scan-shift scan-shift-case scan-capture scan-capture-case mbist-netlist mbist-netlist-case

R2's netlist predates commit 3f644aa (registered cache port address and fill start). The same targets ran
unchanged on run R5's netlist (RTL of commit 3f644aa) and all six passed, each case failing as it should:
16 chains of 1,220 to 1,221 flops with 7 lockup latches, a capture of 32 patterns through 18,969 ``clk``
flops and 561 ``apb_pclk`` flops with no wrong bit, and MBIST in 12,948 cycles with each planted fault read
back at its macro and address. The tables below are R2's.

All three checks simulate the netlist in Verilator 5.046 without delays. Cells take their function from the
kit's Liberty (SS libraries of both Vts, read by Yosys), and the ICGx1 clock gate, which has no function
there, from a model of its own. One build of the 66,000-cell netlist takes 2.5 to 4 minutes on 2 threads
and about 1.7 GB. A simulation then takes 0.5 s for an MBIST run and 4.4 s for 32 capture patterns.

Scan shift
----------

``scan-shift`` shifts 1,282 random bits into all 16 chains at once, with ``scan_en`` and ``test_mode``
high and one 10 ns tester clock on ``clk`` and ``apb_pclk``, and compares every bit that leaves a chain
after it has filled. Each lockup latch named in the stitching report must be a DLL cell of the netlist,
and its output is compared in the low clock phase with the bit stream expected at its place in the chain.
Every chain and every latch passed on R2:

.. list-table::
   :header-rows: 1

   * - chain
     - flops (clk + apb_pclk)
     - lockup latch, after flop
     - bits compared, wrong
     - latch bits compared, wrong
   * - 0, 4
     - 1,217 + 0
     - none
     - 66, 0
     -
   * - 1, 2, 3, 5, 6, 9
     - 1,218 + 0
     - none
     - 65, 0
     -
   * - 7
     - 1,208 + 10
     - scan_lockup_7, 1,208
     - 65, 0
     - 75, 0
   * - 8
     - 1,178 + 39
     - scan_lockup_8, 1,178
     - 66, 0
     - 105, 0
   * - 10
     - 1,152 + 66
     - scan_lockup_10, 1,152
     - 65, 0
     - 131, 0
   * - 11
     - 1,159 + 59
     - scan_lockup_11, 1,159
     - 65, 0
     - 124, 0
   * - 12
     - 1,178 + 39
     - scan_lockup_12, 1,178
     - 66, 0
     - 105, 0
   * - 13
     - 1,129 + 89
     - scan_lockup_13, 1,129
     - 65, 0
     - 154, 0
   * - 14
     - 1,052 + 166
     - scan_lockup_14, 1,052
     - 65, 0
     - 231, 0
   * - 15
     - 1,125 + 93
     - scan_lockup_15, 1,125
     - 65, 0
     - 158, 0

The report gives the first 64 bits compared on each chain as they went in and came out. Chains of odd
length return them inverted, because every link runs from QN to SI:

.. code-block:: text

   chain 0: 1217 flops (1217 clk, 0 apb_pclk), 66 bits compared, 0 wrong
     lockup latches: none
     in  42224b5f6c064b3d
     out bdddb4a093f9b4c2 (odd length, inverted)
   chain 14: 1218 flops (1052 clk, 166 apb_pclk), 65 bits compared, 0 wrong
     lockup latches: scan_lockup_14 after flop 1052, 231 bits, 0 wrong
     in  44bb4416cdaf6164
     out 44bb4416cdaf6164
   SCAN SHIFT PASS

Scan capture
------------

``scan-capture`` loads 32 random patterns, pulses one capture edge and unloads the response, once with
``clk`` and once with ``apb_pclk`` as the capture clock. The other clock stays stopped, since the two are
asynchronous in function. The capture runs with ``scan_en`` low, ``test_mode`` high, ``rst_n`` and
``apb_presetn`` high, the TAP held in reset, and every functional input at a fixed value of each pattern.

The expected response comes from a second simulation of the same netlist. Each scan flop gets its index in
a copy of the netlist, and in the reference run the flops are loaded directly with the state that the
shift would leave, take one capture edge from D whatever their SE pin holds, with the clock gates
following their functional enable alone, and are read back. The first run uses nothing but the ports:
shift in through ``scan_in``, capture, shift out through ``scan_out``. The unloaded bits are then compared
with the reference state in the order of the stitching report. The macros' read data is held at 0 in both
runs, because their contents after a shift depend on its history.

A pass shows that the chain order and polarity are as the stitching report gives them (which is what a
pattern generator reads), that the loaded pattern reaches every scan flop, that every SE pin and clock-gate
test enable is low in capture, that each domain captures on its own clock while the flops of the stopped
clock hold, and that the response leaves intact. It does not check the logic's function, which
equivalence covers, or timing, and the read paths of the macros are left to MBIST. The TAP flops are on no
chain, so there is no capture on ``tap_tck``. Random patterns leave many flops behind closed clock gates or
disabled enables, and such a flop is only shown to hold: with 32 patterns, 9,246 of the 18,923 ``clk``
flops and 542 of the 561 ``apb_pclk`` flops changed at the capture edge at least once.

.. code-block:: text

   capture on clk: 32 patterns, 18923 flops on this clock, 623488 bits unloaded, 0 wrong
     flops of clk that changed at the capture edge: 1215 to 2448 a pattern, 9246 in at least one pattern
     flops of the stopped clock that held their load: 17952 of 17952
   capture on apb_pclk: 32 patterns, 561 flops on this clock, 623488 bits unloaded, 0 wrong
     flops of apb_pclk that changed at the capture edge: 1 to 277 a pattern, 542 in at least one pattern
     flops of the stopped clock that held their load: 605536 of 605536
   SCAN CAPTURE PASS

Memory BIST
-----------

``mbist-netlist`` runs a small testbench of its own on the netlist with the block's macro models, in which
a write replaces the word and a stuck-at bit can be planted. After all three resets it reads IDCODE,
starts the run with an Update-DR of MBIST_CTRL, polls MBIST_CTRL until done, and reads MBIST_STATUS. Every
macro's flag and first failing address must match the planted fault, and the count from the start's
Update-DR to the capture that first reads done must stay under the specification's 15,000 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - run
     - planted fault
     - MBIST_STATUS
     - read through the TAP
     - cycles
   * - clean
     - none
     - 0x00000000000000000000003
     - done, every macro passes
     - 12,948
   * - tag
     - g_tag[2] (256x32), address 163, bit 26 stuck at 0
     - 0x00000000000000a30000011
     - macro 2 fails at address 163, the other nine pass
     - 12,948
   * - descriptor
     - g_dsc[1] (256x128), address 77, bit 101 stuck at 1
     - 0x000000004d0000000000081
     - macro 5 fails at address 77, the other nine pass
     - 12,948
   * - payload
     - g_pay[1] (64x256), address 45, bit 200 stuck at 0
     - 0x2d000000000000000000801
     - macro 9 fails at address 45, the other nine pass
     - 12,948

.. code-block:: text

   run descriptor
     fault planted in g_dsc[1] (256x128) address 77 bit 101 stuck at 1
     MBIST_STATUS 000000004d0000000000081: done 1, pass_all 0
     macro 4 g_dsc[0] 256x128: pass
     macro 5 g_dsc[1] 256x128: fail, first failing address 77
     macro 6 g_dsc[2] 256x128: pass
     MBIST cycles 12948 (limit 15000)
     MBIST NETLIST PASS
   MBIST NETLIST PASS: 4 runs

The count depends on where the polling scans fall. The sign-off bench's mbist run on the same netlist,
which polls from another point, measured 12,970:

.. list-table::
   :header-rows: 1

   * - measurement on R2's netlist
     - cycles
     - margin to 15,000
   * - sign-off gate-level run of the bench (mbist)
     - 12,970
     - 2,030
   * - ``mbist-netlist``, clean run
     - 12,948
     - 2,052

Failing cases
-------------

Each check was seen to fail on a netlist written from R2's database by a script in tests/cases:

.. list-table::
   :header-rows: 1

   * - target
     - input
     - how the check failed
   * - ``scan-shift-case``
     - scan_chain_cut.tcl: chain 5 skips its 100th flop
     - ``chain 5: 1218 flops (1218 clk, 0 apb_pclk), 65 bits compared, 35 wrong`` and ``SCAN SHIFT FAIL: 1 chains``
   * - ``scan-capture-case``
     - scan_capture_se_stuck.tcl: SE of the first link input register flop on the chains (u_flit_path.u_ingress.input_data[19]) tied high
     - ``capture on clk: 32 patterns, 18923 flops on this clock, 623488 bits unloaded, 17 wrong``, all 17 at ``chain 0 flop 0 u_flit_path.u_ingress.input_data[19]$_DFF_P_``, and ``SCAN CAPTURE FAIL: 1 clock domains``. The ``apb_pclk`` capture found nothing, as it should
   * - ``mbist-netlist-case``
     - mbist_fail_flag_cut.tcl: the functional loads of the fail flag of macro 5 moved to a tie-high net
     - the descriptor run read ``MBIST_STATUS 000000004d0000000000003: done 1, pass_all 1``, then ``MBIST NETLIST ERROR: macro 5 g_dsc[1] reads pass`` and ``MBIST NETLIST FAIL: runs descriptor``. The address register still held 77, but no flag went with it

The stuck scan enable passes the shift simulation: ``scan_shift.py`` on the same netlist gave
``SCAN SHIFT PASS`` with no wrong bit on any chain, so this fault is seen only by the capture.

Release netlist (R6)
--------------------

The release run R6 (``make signoff NUM_CORES=13`` in a clean clone of commit b532a2a, runs/r6_release.rst)
ran the same targets on its own final netlist, ``build/flow/views/rma.v``, and its own stitching report,
within ``make signoff`` after the sign-off command. All six passed, and each case failed as it should.
From that run's output:

.. code-block:: text

   scan: 16 chains of 1220 to 1221 flops, 5 lockup latches
   chain 10: 1220 flops (1171 clk, 49 apb_pclk), 66 bits compared, 0 wrong
   chain 14: 1221 flops (1007 clk, 214 apb_pclk), 65 bits compared, 0 wrong
   chain 15: 1221 flops (1002 clk, 219 apb_pclk), 65 bits compared, 0 wrong
   SCAN SHIFT PASS
   capture on clk: 32 patterns, 18969 flops on this clock, 624960 bits unloaded, 0 wrong
     flops of clk that changed at the capture edge: 1179 to 2596 a pattern, 9196 in at least one pattern
   capture on apb_pclk: 32 patterns, 561 flops on this clock, 624960 bits unloaded, 0 wrong
     flops of apb_pclk that changed at the capture edge: 2 to 290 a pattern, 516 in at least one pattern
   SCAN CAPTURE PASS
   run clean        every macro pass, MBIST cycles 12948 (limit 15000)
   run tag          macro 2 g_tag[2] 256x32: fail, first failing address 163; the others pass
   run descriptor   macro 5 g_dsc[1] 256x128: fail, first failing address 77; the others pass
   run payload      macro 9 g_pay[1] 64x256: fail, first failing address 45; the others pass
   MBIST NETLIST PASS: 4 runs

The other chains had 0 wrong bits too; the shift case failed on one chain, the capture case on the stuck
scan enable of ``u_flit_path.u_ingress.input_data[6]``, and the MBIST case with macro 5 reading pass. R6
has 5 lockup latches where R5 had 7: the stitching orders the chains by location, and R6's placement
differs from R5's.

Clock-tree netlist of the new RTL
---------------------------------

The routing run that follows R4 (RTL of commit 3f644aa, flow of commit 3a85454) was still routing, so a
netlist was written from its clock-tree database with the views stage's ``write_verilog`` command and the
three checks ran on it with its own stitching report. Routing and the ECO stage can still add buffers, but the
chains, the clock gates and the MBIST logic are those of the new RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result on the clock-tree netlist
   * - ``scan-shift``
     - 16 chains of 1,220 or 1,221 flops and 7 lockup latches (chains 9 to 15), no wrong bit
   * - ``scan-capture``
     - 32 patterns a clock, no wrong bit; 8,951 of 18,969 ``clk`` flops and 528 of 561 ``apb_pclk`` flops changed at least once
   * - ``mbist-netlist``
     - the same four results as on R2, 12,948 cycles

The three failing cases, run on the same database, failed as on R2: chain 5 with 35 wrong bits, the stuck
scan enable of ``u_flit_path.u_ingress.input_data[9]`` (now the first input register flop on the chains)
in 18 of 32 ``clk`` patterns, and the descriptor run with macro 5 reading pass.

Not run
-------

- Delays. All three checks are zero-delay simulations, and shift and capture timing are left to sign-off's
  timing in the shift and capture modes.
- Captures at the shift rate with ``rst_n`` toggled, which the tester uses for the reset paths, and
  patterns from a pattern generator.
