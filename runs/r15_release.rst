R15: release 1.1
================

Release 1.1 hands over the design that R13 and R14 signed off. The release commit 5bfef7c (tag v1.1)
adds the hand-off views in handoff/, the ``[[rebuilt]]`` entries that compare them with every build,
``make handoff`` and ``make clock-arrivals``, and the integration notes at the release's figures. It
changes no stage input: the RTL is that of commit 3f644aa and the flow that of commit 53ad4ad, as at
commit faaeb58.

What ran
--------

R15 is ``make NUM_CORES=13 signoff`` in a fresh clone of 5bfef7c whose build folder is R14's, followed by
``signoff run signoff/rma.toml -j 13 --release --out build/signoff-release`` on the same build. R14 had
built that folder from empty at faaeb58, so make reran no stage of the flow. It wrote the two new
compressed views, and remade the run-time macro Liberty copies and the bump feed points, whose sources are
older than the clone by date only; sign-off's rebuilt check found each equal to the committed one.

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - time
     - peak memory
     - result
   * - ``make signoff``: sign-off command and own checks
     - 23:12 on 27 December
     - 73.8 min
     - 10.2 GB
     - SIGNOFF PASS, every own check passed, exit 0
   * - ``signoff run --release``
     - 00:01 on 28 December
     - 49.0 min
     - 10.3 GB
     - SIGNOFF PASS, with the record compared

The release bars ran beside the own checks of ``make signoff`` for their first 25 minutes.

The sign-off command's summary in ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 229 s
   PASS  bench        17 of 17 items passed, 496 s
   PASS  drc          3 of 3 items passed, 772 s
   PASS  slack        96 of 96 items passed, 982 s
   PASS  ir           2 of 2 items passed, 1832 s
   PASS  routing      6 of 6 items passed, 2169 s
   PASS  clocks       44 of 44 items passed, 2526 s
   PASS  sdc          40 of 40 items passed, 2528 s
   PASS  faults       4 of 4 items passed, 407 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rma: 30 passed; not applicable: frozen, antenna, levels, record

Every other group passed as well (size, structure, design, coverage, equiv, gatesim, crossings, placement,
rtl, grid, mutants, power, macros, electrical, parasitics, corners, exceptions, constrained and goals).
runs/signoff.csv came out byte for byte as committed. Of the 434 items in the sign-off report, all but
the lock files (the bench is now locked too, 10 files against 1), the eleven new rebuilt items and the RTL
simulation's run time read exactly as in R14's report.

The release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 252 s
   PASS  bench        17 of 17 items passed, 561 s
   PASS  drc          3 of 3 items passed, 785 s
   PASS  slack        96 of 96 items passed, 921 s
   PASS  ir           2 of 2 items passed, 1947 s
   PASS  routing      6 of 6 items passed, 2235 s
   PASS  clocks       44 of 44 items passed, 2521 s
   PASS  sdc          40 of 40 items passed, 2523 s
   PASS  faults       4 of 4 items passed, 409 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rma: 31 passed; not applicable: frozen, antenna, levels

Every group passed that passed in ``make signoff``, and the record check compared the run's figures with
runs/signoff.csv within 2% (19 items). signoff/pending is empty, and the project has no tb/pending.

The own checks after the sign-off command:

.. code-block:: text

   scan: 16 chains of 1220 to 1221 flops, 5 lockup latches
   Vt: 86975 cells, L 86506 SL 469; SLVT 0.5%, limit 32%
   SCAN SHIFT PASS
   SCAN CAPTURE PASS
   MBIST NETLIST PASS: 4 runs (12,948 cycles, limit 15,000)
   RESET XCHECK PASS: 1061 clk, 186 apb_pclk and 36 TAP shift cycles, no output unknown
   HANDOFF SDC PASS in every mode, setup at SS and hold at FF
   IR mbist VDD: 91.12 mW (1.25 x 72.90 mW), worst drop 15.12 mV = 2.40% of 0.63 V, limit 3.0%: pass
   IR mbist VSS: 91.12 mW (1.25 x 72.90 mW), worst drop 14.72 mV = 2.34% of 0.63 V, limit 3.0%: pass
   IR write VDD: 64.00 mW (1.25 x 51.20 mW), worst drop 11.33 mV = 1.80% of 0.63 V, limit 3.0%: pass
   IR write VSS: 64.00 mW (1.25 x 51.20 mW), worst drop 9.25 mV = 1.47% of 0.63 V, limit 3.0%: pass

Each own check's failing case failed as it should.

Figures
-------

Every figure of the README's targets table, from R15's sign-off report and own checks. Each equals R14's.

.. list-table::
   :header-rows: 1

   * - target
     - R15
   * - setup at SS, func, capture and mbist
     - +3.4 ps (``u_flit_path.u_buffer.slot_second[182]``); +143.5 ps at TT, +195.2 ps at FF
   * - hold
     - +8.2 ps at FF in func, capture and mbist; +5.5 ps in shift
   * - scan shift at 10 ns
     - setup +4.78 ns, hold +5.5 ps at FF, removal at ``apb_presetn`` +11.3 ps at FF
   * - request and response throughput
     - 1.00 and 1.00 flit a cycle
   * - hit latency
     - 9 cycles at most, 7 on average in the bench
   * - MBIST run
     - 12,970 cycles in the bench on RTL and netlist; 12,948 through the TAP on the final netlist
   * - standard cells
     - 67,386 synthesized, 86,975 placed
   * - utilization
     - 50.2% at the floorplan (core 43,110 um2), 57% at the finish
   * - outline
     - 445.392 x 102.060 um, 45,457 um2
   * - SLVT share
     - 0.5% (469 of 86,975)
   * - signal layers
     - M2 to M7
   * - power
     - 54.7 mW in the workload run
   * - static IR drop
     - sign-off 1.37% (VDD) and 1.11% (VSS) at 1x; own check 2.40% and 2.34% in parallel MBIST at 1.25 times
   * - scan chains
     - 16 chains of 1,220 to 1,221 flops, 5 lockup latches
   * - routing, LVS, DRC
     - no router marker, LVS clean, DRC with no class beyond a stock block's
   * - clocks
     - clock-pin slew 44.4 ps at TT, port skew 39.6 ps at SS
   * - slew
     - worst 318.6 ps at SS against 320 ps
   * - sign-off
     - SIGNOFF PASS in ``make signoff`` and with the release bars (31 checks, record compared)

Open at the release
-------------------

- The hand-off shift SDC reads -8.96 ps at the removal check of ``apb_presetn`` at FF, where sign-off
  reads +11.3 ps (integration notes, Port budgets). The flow picks the reference register of the
  ``apb_pclk`` budgets with the kit's clock-gate Liberty, which leaves the gated registers out of the mean
  arrival when ``scan_en`` is 1.
- The margins are those of R13 and R14: setup +3.4 ps, hold +5.5 ps in shift, worst slew 318.6 ps.
- The SPEF is not committed and cannot be compared, since its ``*DATE`` line changes with every build.
