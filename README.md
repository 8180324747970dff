# Mazaruni-RMA

Mazaruni-RMA is the capability-checked remote memory access unit of a fabric NIC, one per 200 Gb/s port.
It takes 256-bit request flits from the link layer on its west edge, looks each request's key up in a
1,024-entry descriptor cache, checks bounds, rights and generation, and forwards the requests that pass to
the memory-side interconnect on its east edge, with an outstanding-request table that lets the owner of a
region revoke it safely. It is one flat ASAP7 block, `rma`, at 1.125 GHz (889 ps) with ten fakeram macros,
full scan, clock gating, an IEEE 1149.1 TAP and memory BIST.

![routed layout of run R18 on main: cells in blue, macros in grey and M7 signal wiring in violet; the dense M7 at the east end is the outstanding-request table](runs/rma_routed_r18.png)

**Main** carries two RTL fixes over release 1.1 (commit ec52513), and run **R18** is its layout. A fill
or revocation at the head of the queue takes any stall cycle of the cache port (in release 1.1, under a
lasting NACK FIFO or table-full stall, operations waited until the link stopped sending and a revocation
went unacknowledged meanwhile), and MBIST_CTRL busy reads the sequencer's lock through the synchronizer
`u_tap.u_lock_sync`, so it stays 1 through a TAP reset during a run. The bench tests both (the stalls and
mbist runs), sign-off's fault check fails the bench on each fault put back
(tests/cases/stall_cycle_after_delay.patch, tests/cases/mbist_busy_run_flag.patch), and the pipeline
model checks that no operation waits through a stall cycle. The RTL also selects the ingress FIFO's head
per 32-bit slice by its own copies of the read index (commit a67765d).

R18 is R17's route of that RTL (release 1.1's flow through the detailed route) taken through the ECO
stage of commits 47f3ef4 to bc25d79: a branch balance of the clock trunk's taps at the start of the
first ECO round, rounds that route again where router markers are left, and the net and supply fixes
that the run turned up (runs/r18_branch_balance.rst, with what ran and what was done by hand).
Sign-off on R18 (`signoff run signoff/rma.toml` and `make own-checks` at commit bc25d79; the finish of
commit cebd474 gives the same views byte for byte) gives **SIGNOFF OPEN**: 29 checks pass and every limit of the specification
is met, every own check passes, and the one open item is the project's own goal of at most 51.5 mW at the
workload, where R18 reads 54.7 mW (signoff/pending). The design is therefore not signed off. R18 restarted
from R17's build folder, so it is not a `make signoff` from an empty one. The hand-off views in handoff/
are R18's, and sign-off compares them with every build's.
The integration notes (doc/integration.rst) give R18's figures.

**Release 1.1** (commit 5bfef7c, tagged v1.1, run R15) is the last tagged release and was signed off
with the release bars (runs/r15_release.rst). Its views carry the two faults above. Release 1.0
(commit b532a2a, run R6) failed sign-off and is superseded. The flow changes of R16 (commits 42819bb to
e273250, runs/r16_recovery.rst) are off main since commit ed352f2 and stay in its history. No ECO of a
signed-off database was made for the RTL fixes, so there are no ECO scripts or patches to keep.

## Targets and results

The figures are R18's sign-off and own checks at commit bc25d79 (runs/r18_branch_balance.rst), with
release 1.1 (run R15, runs/r15_release.rst) for comparison. The other runs are in runs/runs.rst. `.ci/run`
passed from a clean clone with an empty HOME at commit 59f9ef6 (17.0 min on 8 threads, alone, exit 0);
the later commit changes only this line.

| target | specification | measured on R18 | release 1.1 (R15) | check |
|---|---|---|---|---|
| core clock, slow corner, func, capture and mbist | 889 ps, WNS >= 0 | +20.5 ps (`u_fill_rvk.rvk_in_key[7]` to `fill_read_index[1]`); +156.5 ps at TT, +207.8 ps at FF; the project's goal of +15 ps is met | +3.4 ps | sign-off slack |
| hold | >= 0 at every corner | +12.6 ps at SS, +10.5 ps at TT, +0.8 ps at FF in every mode, the FF figure at a descriptor macro's write data (an estimate) | +8.2 ps at FF, +5.5 ps in shift | sign-off slack |
| scan shift at 10 ns | met | setup +4.74 ns; hold +0.8 ps at FF; removal at `apb_presetn` +19.1 ps at FF | setup +4.78 ns, hold +5.5 ps | sign-off slack |
| setup and hold uncertainty | 27 ps, 8 ps | in the SDC of every mode | the same | sign-off sdc |
| request throughput | >= 0.99 flit/cycle | 1.00 | 1.00 | bench run workload |
| response throughput | >= 0.99 flit/cycle | 1.00 | 1.00 | bench run read_stream |
| hit latency | <= 9 cycles | 9 (largest over all runs, in the model's traces); mean 7 in the bench | the same | bench runs bursts and latency_traces |
| MBIST run, all macros | < 15,000 cycles | 12,970 in the bench on RTL and on the final netlist; 12,948 through the TAP on the final netlist, which also finds a fault planted in a tag, a descriptor and a payload macro at its address (tag 2 at 163, descriptor 5 at 77, payload 9 at 45) | the same | bench, gatesim, own check `mbist-netlist` |
| standard cells | about 50,000 (ceiling 100,000) | 67,746 synthesized, 86,977 placed with taps and fill aside | 67,386 and 86,975 | sign-off size, own check `check-vt` |
| starting utilization | 50% | core 43,110 um2 held from RTL freeze; 56.8% at the finish with the macros | 57% | sign-off placement |
| outline | about 4.5:1, die at most 45,500 um2 | 445.392 x 102.060 um, 45,457 um2 (core 4.51:1), as frozen | the same | sign-off goals |
| SLVT share | <= 32% of instances | 0.5% (463 of 86,977) | 0.5% | own check `check-vt` |
| signal layers | M1 to M7 | M2 to M7 used; M8 and M9 carry only the grid | the same | sign-off routing |
| power | (no target; the project's goal is 51.5 mW) | 54.7 mW at the workload: macros 23.2, clock 13.7, registers 9.1, other logic 8.6 mW; goal missed | 54.7 mW | sign-off power and goals |
| static IR drop | <= 3% at 1.25 times the larger of the write stream and MBIST | own check at 1.25 times parallel MBIST (72.6 mW, the larger case): VDD 1.80%, VSS 1.75%; write stream 1.29% and 1.38%; sign-off at the workload 0.98% and 1.03% at 1x | MBIST 2.40% and 2.34% | own check `ir-check`, sign-off ir |
| scan chains | 16, within 2% | 16 of 1,222 to 1,223 flops, 3 lockup latches; the shift through every chain and the capture on each clock pass | 1,220 to 1,221, 5 latches | own checks `check-scan`, `scan-shift`, `scan-capture` |
| routing | no marker | none: the ECO stage's third round routed the second round's 166 markers away | none | sign-off routing |
| LVS and DRC | clean | LVS clean; DRC with no class beyond a stock block's | the same | sign-off lvs and drc |
| clocks | clock-pin slew <= 60 ps at TT, port skew <= 44.45 ps | slew 52.2 ps, none of 19,680 pins over; port skew 37.6 ps at SS, none of 1,376 port registers over | 44.4 ps and 39.6 ps | sign-off clocks |
| slew | 320 ps | worst 314.3 ps at SS, no pin over | 318.6 ps | sign-off electrical |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, four not applicable, goals open on power; every own check passes | SIGNOFF PASS with the release bars | `signoff run`, `make own-checks` |

Figures that involve a macro rest on the fakeram abstract views, which have typical timing only and a
placeholder power model, so they are estimates.

## RTL freeze

The RTL is frozen at commit 47a6d97. Its synthesis (run R2) gives 66,227 cells, 11,421 um2 of standard
cells counted with the scan flops that replace the plain ones, and 10,135 um2 of macros. At the starting
utilization of 50% that is a core of 43,110 um2, which at 4.5:1 is 441.1 x 97.7 um, in a die of
445.4 x 102.1 um with the 2.16 um margin. From here on an RTL change needs a reason from a report, a review
or a failing test. One has been made since: commit 3f644aa registers the cache port's macro address and the
fill start (review of the changes after placement, A1 and A2, and R2's routed timing), for 1,169 more cells;
the outline stays as frozen.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with its
built-in `read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`, for synthesis and the ASAP7 platform),
OpenSTA (`sta`) and `tclsh` for the hand-off check, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), jq, SymbiYosys (`sby`) with ABC for `make mutant-proof`, and rumur from Debian's
packages for `make model`. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; none of its files are
copied here.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/rma.toml --only lock,design,bench,coverage,mutants` on the RTL |
| `make model` | the two rumur models of the revocation protocol and the lookup pipeline, and the pipeline model with the stall rule taken out, which must fail (about 8 minutes) |
| `make mutant-proof` | SBY (abc pdr) proof that the control draw's surviving mutant changes no output (formal/, about 2 s); fails on a counterexample, a timeout (300 s) or an undecided proof |
| `make mutant-proof-case` | the same proof on a copy of the RTL with tests/cases/op_valid_after_grant.patch applied, which must fail on the proof's assertion |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan and placement, each stage saving a database under build/flow |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | scan stitching and clock tree, global and detailed routing, the ECO stage, fill and GDS |
| `make views` | the hand-off views in build/flow/views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC by mode and the pin-order CSV, and the compressed GDS and netlist that a release commits |
| `make handoff` | copies the views that a release commits into handoff/; sign-off compares handoff/ with every build's views |
| `make clock-arrivals` | earliest, mean and latest arrival of each clock at its registers at SS, TT and FF on the hand-off netlist and SPEF |
| `make check-handoff` | each hand-off SDC read alone in a fresh OpenSTA session on the hand-off netlist and SPEF, against the flow's slacks, and its failing case |
| `make signoff` | every stage from a clean checkout, the views, `signoff run signoff/rma.toml` and the project's own checks; fails if any fails |
| `make own-checks` | the project's own checks below with their failing cases, three at a time (`OWN_JOBS`), each on its share of `NUM_CORES`; `make signoff` runs them after the sign-off command |
| `make ci-flow` | the flow checks CI runs on the globally placed design, then `signoff run --early` |

The project's own checks, each with a failing case in tests/cases: `check-scan` (16 chains within 2%,
lockup latches, no chain ending on a synchronizer's first stage), `check-vt` (SLVT share),
`scan-shift` (a shift simulation through every chain of the final netlist), `scan-capture` (one capture on each
scanned clock, unloaded and compared with a direct load and capture of the same netlist), `mbist-netlist`
(MBIST through the TAP on the final netlist, clean and with a fault in one macro of each kind), `check-handoff-sdc`
(each hand-off SDC alone reproduces the flow's slacks of its mode), `reset-xcheck` (a four-state
Icarus run in which no control output is unknown after reset), `ir-check` (static IR drop at 1.25 times the
larger of the write stream and parallel MBIST) and `check-floorplan`. The SDC sets no clock-path slew
limit, so no own clock-slew check is needed.

`.ci/run` runs `make test` and `make ci-flow` on a clean checkout. `build/` is made on first use; results
are never committed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file; `rma.sv` is the top, `rma_pkg.sv` the shared formats |
| tb/ | the self-checking bench, its agents and scoreboard, and the block's own fakeram models |
| model/ | the reference model and the rumur protocol models |
| formal/ | the SBY harness and configuration of the mutant proof |
| constraints/ | SDC by mode (func, shift, capture, mbist) |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks, the clock arrival reading, the GDS date clearing of the hand-off, and in scripts/readings the readings of layouts that run records quote |
| signoff/ | the sign-off configuration, the locked limits, the bump feed points and the open items |
| handoff/ | the hand-off views of the current release, generated (see its README) |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and its records |
| tests/cases/ | inputs written to show the project's own checks failing |

## Open items

signoff/rma.toml keeps two goals of the project beyond the specification's limits: setup at SS of at least
+15 ps, which R18 meets (+20.5 ps), and power at the workload of at most 51.5 mW, which R18 misses at
54.7 mW. That miss stands in signoff/pending with its figure and keeps the verdict at SIGNOFF OPEN.

- Power is 54.7 mW at the workload, as in release 1.1: 23.2 mW of macros at the specification's figures,
  13.7 mW of clock, 9.1 mW of registers and 8.6 mW of other logic. R18 carries 6,448 hold buffers from the
  tree stage and 5,044 from the ECO stage. R16's flow changes reached 51.57 mW but missed setup and the
  clock limits (runs/r16_recovery.rst); they stay in main's history (commits 42819bb to e273250).
- Hold at FF is +0.8 ps in every mode, at a descriptor macro's write data, whose timing comes from the
  fakeram's typical view. The ECO stage repairs hold to zero, not to a margin. On R18's final database
  with the flow's functional constraints, 2 endpoints are under +5 ps at FF (both descriptor macro
  write-data pins) and 29 under +10 ps (10 at the descriptor macros, 8 in the table's entries), and none
  at SS (scripts/readings/hold_margin.tcl).
- R18 is not a `make signoff` from an empty folder. It restarted from R17's route, and the databases of
  the first two ECO rounds were kept by hand through commits that do not change what those rounds do
  (runs/r18_branch_balance.rst). A clean build runs the same steps, which no run has yet shown.
- The first ECO round's branch step names its delay buffers and their nets from one prefix, so six nets
  share a buffer's name, and the first two rounds read those nets' SPEF without their inner nodes. Later
  rounds and the finish rename such nets first. Naming them apart at the step changes the first round, so
  it waits for the next run of the whole ECO stage.
- The ECO stage's routers peak at about 45 GB on a machine with 47 GiB and no swap, and an extraction in the
  same session took one over (the kernel ended it at 47.6 GB). Nothing else of size can run beside them.
  Each round's router visits the whole block in every pass.
- From an empty folder `make signoff` took 4.6 hours in R14. In R18 the ECO rounds took 49, 68 and 33
  minutes, sign-off 60 minutes at 10 jobs and the own checks 26 minutes beside it.
- A resized cell's nets lose their extracted wires to the placement estimate until they are routed again;
  the figures in the run records come from fresh sessions or from sign-off.
- The setup repair in the ECO stage only resizes cells: buffering and buffer removal need whole global
  routes, which the routed database does not hold (RSZ-0075; RSZ-0074 stopped R11's fourth round twice).
- In shift, with `scan_en` at 1, the kit's clock-gate arc (condition `(ENA) + (!ENA * SE)`) leaves the
  gated `apb_pclk` registers out of the flow's mean arrival, so the shift SDC's `apb_pclk` reference can
  differ from sign-off's (release 1.1 read the removal check at `apb_presetn` at -8.96 ps at FF there,
  against sign-off's +11.3 ps). In R18 the hand-off shift SDC agrees with the flow's constraints at every
  port, and sign-off reads that check at +19.1 ps.
- The ECO stage sets the route stage's layer adjustments itself, a copy of five lines.
- Mutants: all 30 of the full draw are caught (one more is equivalent) and 19 of 20 of the control draw
  (R18's sign-off run, as in R15's). The one survivor, the idle start's re-read term in the cache port, changes no
  output. The term can be high only in the cycle after an operation used the port. Either that operation's
  decision is then pending, or it was a fill in its write cycle, and the fill and revocation control holds
  no valid operation until the tag compare's op_done ends it two cycles after the grant.
  `make mutant-proof` proves unbounded with SBY (abc pdr) that `header_again` is never high while
  `op_valid` is high and `op_decide` low, so both grants are 0 there whatever the idle start. The harness
  instantiates the cache port, the tag compare and the fill and revocation control from rtl/ with every
  other input free, and the proof takes about 2 s. Without the tag compare, with op_done free, the property
  does not hold. `make mutant-proof-case` shows the proof failing on a fill and revocation control that
  keeps op_valid up after the grant. Both passed on main's RTL. Neither target is among the own checks of `make signoff`.
