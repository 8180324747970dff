R18: branch balance in the first ECO round, on R17's route
==========================================================

R18 takes R17's route of main's RTL through the ECO stage again, with three changes that R17's readings
asked for: a branch-level clock step at the start of the first ECO round, a later round that routes
again where the round before left router markers, and a buffer of its own for register clock pins that
stay over the slew target at the largest drive. Two faults of the new code stopped or misled later
rounds and were mended during the run (see below).

What ran
--------

R18 is ``make NUM_CORES=13 views`` in the clone of R17, on R17's build folder. Synthesis to the detailed
route are R17's stages, whose inputs are unchanged on main. The build folder had lost
``synth/rma_synth.v`` and its ``.done`` marker since R17, so they were copied back from the ORFS result
of R17's own synthesis with a date between the synthesis and the floorplan, which kept every stage up
to the route. The ECO stage then ran in these steps:

#. Rounds 1 and 2 at commit 47f3ef4. Round 3 stopped at once on ``invalid command name "footprint"``:
   the proc was defined inside the repair block, which a round with markers and no timing miss skips.
#. Commit 525ff76 defines it ahead of the block. Round 3 routed the 166 markers of round 2 away, and
   round 4 found nothing to do.
#. The finish read 768 STA-1652 warnings on its extracted wires (see Net names below). Commit e9ff8fd
   renames such nets before the finish's extraction, and the finish ran again.
#. Commit c6505cf has rounds 3 and 4 rename the nets and extract the wires in their own session. Round 3
   then reached 47.6 GB in its router and the kernel ended it (``Command terminated by signal 9``).
#. Commit 6ac7015 moves the rename and the extraction into a child session (flow/eco_names.tcl). Rounds 3
   and 4, the finish and the views ran to the end.
#. The first sign-off on those views (``signoff run signoff/rma.toml -j 9 --record`` beside
   ``make NUM_CORES=6 own-checks``, the two halves of ``make signoff``) failed its grid group: the 18 supply
   pins of the nine branch delay buffers were on no net, because the step sets them dont_touch and
   ``global_connect`` skips such cells (ODB-0383 in the finish log). Every other group that ended passed,
   routing and clocks among them, and it was stopped before ir, goals and faults. The own IR check had
   stopped at once (``IR ACTIVITY FAIL: design.json lists 0 bench runs of test mbist``, since the bench
   has run mbist and mbist_tap_reset together from commit b1112dd); commit bc43007 takes the test from
   such a run. Every other own check passed.
#. Commit bc25d79 connects the supply pins of held cells in the finish stage and fails it on any supply
   pin on no net. The finish and the views ran again (8 threads) in a copy of the build folder, and the
   views came out byte for byte as before. Sign-off and the own checks ran again on it, side by side
   (``-j 10`` and ``NUM_CORES=5``).

Each of those commits changes the ECO scripts, whose content the stage stamps hold, so make would have
run rounds 1 and 2 again. None of them alters what rounds 1 and 2 do (the proc's place, and paths that
only rounds 3 and 4 take), so the databases of rounds 1 and 2 were dated after their new stamps by hand
and kept. A clean build runs the same steps. Nothing else ran beside the rounds. CI ran beside the
finish and the views (4 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - R17
     - R18
   * - routed, before the ECO: setup WNS at SS, hold WNS at FF
     - -70.0 ps, -53.6 ps
     - the same database
   * - first ECO round: clock steps
     - macro pins 4, drive steps, leaf drivers of late port registers
     - branch balance (10 delay buffers added and 4 removed over three steps, one of them added a step before; see below), macro pins 4,
       66 tree buffers upsized, 2 ``apb_pclk`` register clock pins behind a buffer of their own, no
       port register leaf upsized or moved
   * - first ECO round: hold buffers, functional and shift
     - 4,914 and 17
     - 4,644 and 21
   * - first ECO round: nets routed again, router markers after each pass
     - 1,414 markers after seven passes (81.7 min, 45.9 GB)
     - 9,932 nets; 13,840, 722, 441, 15, 2, 0 (48.7 min, 45.4 GB)
   * - first ECO round, on its own extracted wires
     - latest port register +47.5 ps, 121 over 40 ps; setup -6.7 ps at SS, hold +1.5 ps at FF
     - latest port register +29.6 ps, none over 40 ps; clock-pin slew at TT at most 49.2 ps; setup
       +0.1 ps at SS, hold -9.8 ps at FF
   * - second ECO round: hold buffers, functional and shift; nets routed again
     - 150 and 297; 972
     - 377 and 2; 807
   * - second ECO round: router markers after each pass
     - 2,067 to 283
     - 1,863, 193, then a DRT-1231 retry, 352, 331, 331, 168, 166, 166, 166, 166 (68.2 min, 45.4 GB)
   * - third ECO round: markers only
     - passed on with 283 markers
     - at 525ff76: 105 nets at the 166 markers routed again, 906, 39, 7, 0 (31 min, 44.9 GB). At 6ac7015,
       on its own extraction with six nets renamed: hold +0.8 ps at FF, so no repair; 101 nets routed
       again, 869 to 0 markers (33.2 min, 45.2 GB); setup +20.5 ps at SS, hold +0.8 ps at FF
   * - fourth ECO round
     - nothing to repair, database kept
     - nothing to repair and no marker, database kept
   * - finish
     - 283 markers; 24,568 um2 with the macros (57%)
     - 0 markers, 0 antenna violations; 24,490 um2 with the macros (57%)

The branch balance
------------------

The step measures the mean arrival of each branch's registers at SS on the route's extracted wires,
against the mean over all 19,005 ``clk`` registers, and moves every branch that is more than 15 ps off by
one delay buffer, three times at most. Its lines in the first round (branches within the band left out):

.. code-block:: text

   branch balance, round 1: clk_gates_4 -32.6 ps, one delay buffer more
   branch balance, round 1: clk_gates_5 -21.7 ps, one delay buffer more
   branch balance, round 1: clk_gates_7 -19.1 ps, one delay buffer more
   branch balance, round 1: clk_registers_0 +41.3 ps, one delay buffer less
   branch balance, round 1: clk_registers_1 +34.7 ps, one delay buffer less
   branch balance, round 1: clk_registers_3 +19.7 ps, one delay buffer less
   branch balance, round 1: clk_registers_4 -39.4 ps, one delay buffer more
   branch balance, round 1: clk_registers_5 -19.0 ps, one delay buffer more
   branch balance, round 2: clk_registers_1 -19.0 ps, one delay buffer more
   branch balance, round 2: clk_registers_3 -28.0 ps, one delay buffer more
   branch balance, round 2: clk_registers_4 -27.9 ps, one delay buffer more
   branch balance, round 2: clk_registers_7 -25.6 ps, one delay buffer more
   branch balance, round 3: clk_registers_1 +18.2 ps, one delay buffer less
   branch balance, round 3: clk_registers_2 -15.9 ps, one delay buffer more
   branch offsets after balance: clk_registers_7 -3.6, clk_registers_2 +23.4, clk_registers_3 +8.0, ...

A step moves a gate branch by about 20 ps, but a register branch by 35 to 55 ps where the removed
buffer drove the long wire to the tree's root buffer, so the small register branches swing. A trial of
the clock steps alone on the same database (scripts/readings/clock_steps.tcl, no repairs and no routing)
used a band of half a step (10 ps) first: the branches swung further in the third step and the band
became 15 ps. With 15 ps the trial read what the round then did: branch means from -39.4..+41.3 ps to
-21.4..+23.4 ps, no port register over 44.45 ps at any corner (earliest -39.4 ps, latest +37.0 ps; 133
over before), and hold TNS at FF before any repair from -10.8 to -6.5 ns. The early register that failed
R17's sign-off, ``u_fill_rvk.rvk_in_key[31]``, hangs on an inner net of tap 4's register tree; the
branch step moved it with its branch, and the step that moves an early port register to a leaf found
nothing left to move.

The first round still put in 4,644 hold buffers, 270 fewer than R17's, but its router finished with no
marker, where R17's left 1,414 in the ingress corner.

Net names of the branch delays
------------------------------

``insert_buffer`` numbers the buffers and the nets it makes from one counter, and the branch step gave
both the prefix ``clk_branch_delay``, so six of its nets had the name of one of its buffers. The SPEF
names a net's inner nodes ``net:index``, and OpenSTA took those for pins of the instance:

.. code-block:: text

   [WARNING STA-1652] .../final/rma_final.spef line 6002864, pin clk_branch_delay42477:37 not found.

Rounds 2 to 4 read the round before's SPEF so, with the inner nodes of six branch roots dropped (1,001
warnings, the message's limit, in each round). Rounds 3 and 4 now read the previous database with those
nets renamed and a SPEF extracted in a child session (flow/eco_names.tcl), and the finish renames any
such net before its extraction. The branch step still names its nets so, and the first two rounds still
read them so; renaming the nets at the step would change the first round, so that is left for the next
run of the whole stage. How much the dropped nodes moved the second round's repairs was not measured.

The finish stage's own report read the SDC before the SPEF, so the port budgets counted from a
reference arrival on placement estimates (an open item of release 1.1). On the final database it read
hold -0.7 ps at FF (TNS -5 ps), where the fourth round, on the same wires with the SDC read after them,
read +0.8 ps. Commit cebd474 reads the SDC after extraction. The finish and the views ran again on a copy
of R18's build folder at that commit (6 threads, 16 minutes), and the report then read what sign-off
reads:

.. code-block:: text

   slow corner: setup WNS 20.5 TNS 0, hold WNS 12.6 TNS 0
   fast corner: setup WNS 209.0 TNS 0, hold WNS 0.8 TNS 0

The DEF and every committed view came out byte for byte as before, so the sign-off below stands for that
commit too.

Sign-off
--------

The second sign-off ran at commit bc25d79, on the finish and views of that commit, as
``signoff run signoff/rma.toml -j 10 --record`` (60 min) beside ``make NUM_CORES=5 own-checks``
(26 min). Every input that its report hashes outside the build folder is the same in main's tree. The
pending file held one row, the power goal. Its last lines:

.. code-block:: text

   PASS  slack        96 of 96 items passed, 1252 s
   PASS  clocks       44 of 44 items passed, 2933 s
   PASS  grid         7 of 7 items passed, 1181 s
   PASS  routing      6 of 6 items passed, 2653 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 54.679 (at most 51.5)
   SIGNOFF OPEN rma (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Every limit of the specification passes. The one open item is the project's own power goal, which no
run has met with the clock steps of the ECO stage (54.7 mW in release 1.1 as here). The control draw's
one surviving mutant is the re-read term of the cache port's idle start, which ``make mutant-proof``
proves changes no output; it passed again on main's RTL, and its failing case failed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release 1.1 (R15)
     - R17
     - R18
   * - setup at SS, func, capture and mbist
     - +3.4 ps
     - +6.9 ps
     - +20.5 ps, ``u_fill_rvk.rvk_in_key[7]`` to ``fill_read_index[1]``
   * - hold at FF, every mode
     - +8.2 ps (+5.5 ps in shift)
     - +4.8 ps
     - +0.8 ps, ``u_cache_port.dsc_wd[0]`` to ``g_dsc[2]`` ``wd_in[0]`` (a fakeram input, so an estimate)
   * - port skew at SS, ``clk``
     - 39.6 ps
     - 71.7 ps (51 port registers over 44.45 ps)
     - 37.6 ps, none over
   * - clock-pin slew at TT
     - 44.4 ps
     - 61.3 ps at 2 pins
     - 52.2 ps, none over 60 ps
   * - worst slew, any corner
     - 318.6 ps
     - passed, figure not kept
     - 314.3 ps at SS (limit 320 ps)
   * - router markers after the ECO stage
     - 0
     - 283
     - 0
   * - hold buffers from the ECO stage, functional and shift
     - 4,426 and 708
     - 5,064 and 314
     - 5,021 and 23
   * - power at the workload (TT)
     - 54.7 mW
     - not run
     - 54.7 mW: macros 23.2, clock 13.7, registers 9.1, other logic 8.6, leakage 0.2
   * - static IR drop at the workload, sign-off
     - 1.37% VDD, 1.11% VSS
     - not run
     - 0.98% VDD, 1.03% VSS
   * - own IR check at 1.25 times MBIST (72.6 mW)
     - 2.40% VDD, 2.34% VSS
     - not run
     - 1.80% VDD, 1.75% VSS
   * - placed cells, SLVT
     - 86,975, 469
     - not run
     - 86,977, 463 (0.5%)

The own checks all passed on R18's views: scan (16 chains of 1,222 to 1,223 flops, 3 lockup latches),
the shift through every chain, the capture on ``clk`` and ``apb_pclk`` (32 patterns each, no wrong bit),
MBIST on the netlist (12,948 cycles, and the three planted faults found at their addresses), the reset
X check, the SLVT share, IR, and each hand-off SDC alone (func, capture and mbist +20.52 ps at SS and
+0.77 ps at FF; shift +4,742.01 ps and +0.77 ps). Each failing case failed.

Left open
---------

- The power goal, 54.7 mW against 51.5 mW (signoff/pending).
- Hold at FF is +0.8 ps at a descriptor macro's write data, whose timing is the fakeram's typical view.
  scripts/readings/hold_margin.tcl on the final database (functional constraints, read after the SPEF)
  counts 2 endpoints under +5 ps at FF, both descriptor macro write-data pins, and 29 under +10 ps: 10 at
  the descriptor macros, 8 in the table's entries, 4 in the fill queue and 7 elsewhere. None is under
  +10 ps at SS.
- The branch step's shared name prefix, and the two first rounds' reading of six nets without inner nodes.
- The ECO routers peak at 45 GB on the 47 GiB machine, so nothing of size can run beside them.
- This run is not a ``make signoff`` from an empty folder: it restarted from R17's route with the
  rounds 1 and 2 kept by hand as described above.
