# Mazaruni-RMA

Mazaruni-RMA is the capability-checked remote memory access unit of a fabric NIC, one per 200 Gb/s port.
It takes 256-bit request flits from the link layer on its west edge, looks each request's key up in a
1,024-entry descriptor cache, checks bounds, rights and generation, and forwards the requests that pass to
the memory-side interconnect on its east edge, with an outstanding-request table that lets the owner of a
region revoke it safely. It is one flat ASAP7 block, `rma`, at 1.125 GHz (889 ps) with ten fakeram macros,
full scan, clock gating, an IEEE 1149.1 TAP and memory BIST.

![routed layout, run R13: cells in blue, macros in grey and M7 signal wiring in violet; the dense M7 at the east end is the outstanding-request table](runs/rma_routed_r13.png)

**Release 1.1** is the commit tagged v1.1. It hands over the signed-off design below, with its views in
handoff/ and the integration notes in doc/integration.rst at the release run's figures. The release run
R15 ran `make signoff` from a clean checkout of the release commit on R14's build folder, and then
`signoff run signoff/rma.toml --release` (runs/r15_release.rst). Release 1.0 (commit b532a2a, run R6)
ended SIGNOFF FAIL and is superseded.

The design is **signed off**. Run **R14**, `make NUM_CORES=13 signoff` in a clean checkout of commit
faaeb58 with an empty build folder, rebuilt every stage from synthesis to the GDS and the hand-off views,
ran `signoff run signoff/rma.toml -j 13 --record`, which ended **SIGNOFF PASS** (30 checks passed, four
not applicable, nothing in signoff/pending), and then every own check, which all passed; make exited with
status 0 (runs/r12_clean_run.rst). Run R13 built the same database in one clone across commits 9a7ca4f,
53ad4ad and faaeb58, whose stage inputs are the same, and its sign-off gave every item exactly as R14's.
The figures below are R13's and R14's alike. The RTL is that of commit 3f644aa; commits after faaeb58
change documents and add the mutant proof (formal/), and change no input of a stage.

Since R11, which passed sign-off on a database built across runs R6 to R11 by six different commits:

- The ECO rounds' incremental global route weighs the layers' resistance for the tenth of nets with the
  least slack. Without it, R12's first round put two long nets of the path to `hdr_valid` on M2 to M4, and
  setup missed by 87.0 ps.
- Setup margin at SS fell from +20.0 ps to +3.4 ps. The ECO stage repairs setup to +20 ps on placement
  estimates of the nets it changes, and the rerouted wires took most of that back.
- Hold, slew, clocks, IR drop, routing, DRC and LVS stay met, with the figures below.

Closed in R13 and R14: setup and hold in every mode at every corner, slew and load, clocks, routing, DRC and LVS,
IR drop (sign-off and own check), the bench, coverage and mutants, equivalence, clock-domain crossings,
scan and MBIST on the final netlist, the hand-off SDC check and the outline. The design review's four
findings after placement (A1 to A4) are closed by the runs and tests named in doc/design_review.rst. The
open items are listed at the end.

## Targets and results

Runs R13 and R14 are the RTL of commit 3f644aa (the RTL has not changed since) through the flow of commit
53ad4ad, signed off at commit faaeb58 (runs/r12_clean_run.rst); where the table names R13, R14 gave the
same figure. Their sign-off runs wrote the same runs/signoff.csv. R11 is in
runs/r10_eco_rounds.rst, R9 and R8 in runs/r8_clock_steps.rst, R7 in runs/r7_clock_gates.rst, R6 is the
release run (runs/r6_release.rst), and R2 the frozen RTL of commit 47a6d97 through the flow of commit
578467f. Bench figures are those of R13's sign-off run. `.ci/run` passed from a clean clone with an empty
HOME at commits 994763c (13.4 min on 12 threads), b4fc07f (12.6 min), 41a77be (12.8 min on 10 threads),
3f6db17 (14.0 min on 13 threads), 799b482 (14.0 min on 13 threads), 88601b0 (16.1 min on 10 threads, beside
R11's own checks), 98487ce (15.3 min on 13 threads), 9a7ca4f (15.9 min on 4 threads, beside R12), 81fea68
(18.0 min on 4 threads, beside R13's finish and views), 822edcc (18.8 min on 13 threads) and 39a77cb
(13.1 min on 4 threads, beside R14's last ECO rounds, finish and views) and 9230dd0 (11.9 min on 13
threads; later commits change only this README).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, func, capture and mbist | 889 ps, WNS >= 0 | +3.4 ps in func, capture and mbist (worst at `u_flit_path.u_buffer.slot_second[182]`); +143.5 ps at TT, +195.2 ps at FF; R11: +20.0 ps; R12: -87.0 ps at `hdr_valid`; R7: -129.7 ps | R13 at faaeb58, sign-off |
| hold at the fast corner | >= 0 | met in every mode at SS, TT and FF: +8.2 ps at FF in func, capture and mbist, +5.5 ps in shift; R8: -24.3 ps at FF at the ingress FIFO's entries | R13 at faaeb58, sign-off |
| scan shift at 10 ns | met | setup +4.78 ns and hold +5.5 ps at FF; removal at `apb_presetn` +11.3 ps at FF; R7: hold -64.6 ps at FF (336 endpoints) on the crossings between `clk` and `apb_pclk` | R13 at faaeb58, sign-off |
| setup and hold uncertainty | 27 ps, 8 ps | in the SDC of every mode | constraints/rma.sdc; R13 sign-off sdc check at faaeb58 |
| request throughput | >= 0.99 flit/cycle | 1.00 | bench run workload; R13 sign-off at faaeb58 |
| response throughput | >= 0.99 flit/cycle | 1.00 | bench run read_stream; R13 sign-off at faaeb58 |
| hit latency | <= 9 cycles | 9 (largest over all runs, in the model's traces); mean 7 in the bench | bench runs bursts and latency_traces; R13 sign-off at faaeb58 |
| MBIST run, all macros | < 15,000 cycles | 12,970 in the bench on RTL and on R13's netlist (gatesim); 12,948 in the own netlist test through the TAP on R13's netlist, which also reads back a fault planted in a tag, a descriptor and a payload macro with its first failing address (tag 2 at 163, descriptor 5 at 77, payload 9 at 45) | R13 sign-off and `make mbist-netlist` at faaeb58 |
| standard cells | about 50,000 (ceiling 100,000) | 67,386 synthesized, 86,975 placed with taps and fill aside (R11: 87,560) | R13 at faaeb58, `make check-vt` |
| starting utilization | 50% | 50.2% at the floorplan (core 43,110 um2, held from RTL freeze); 57% at the finish (24,540 um2 with the macros) | R13 (floorplan at 9a7ca4f, finish at 53ad4ad) and R14 at faaeb58, the same |
| outline | about 4.5:1, die at most 45,500 um2 | 445.392 x 102.060 um die, 45,457 um2 (core 441.07 x 97.74 um, 4.51:1), as frozen at RTL freeze | R13 at faaeb58, sign-off goals |
| SLVT share | <= 32% of instances | 0.5% (469 of 86,975 cells) | R13 at faaeb58, `make check-vt` |
| signal layers | M1 to M7 | M2 to M7 used; M8 and M9 carry only the grid | R13 at faaeb58, sign-off routing |
| power | (no target) | 54.7 mW in the workload run (R11: 54.8 mW) | R13 at faaeb58, sign-off power |
| static IR drop | <= 3% at 1.25 times the larger of the write stream and MBIST | sign-off at the workload: 1.37% (VDD), 1.11% (VSS) at 1x; own check on R13's layout and netlist: parallel MBIST (72.9 mW, the larger case; write stream 51.2 mW) VDD 2.40%, VSS 2.34%, worst at hold buffers near x 195 um; write stream 1.80% and 1.47% | R13 sign-off ir and `make ir-check` at faaeb58 |
| scan chains | 16, within 2% | 16 of 1,220 to 1,221 flops, 5 lockup latches; a shift through every chain and latch passes, and the capture patterns on `clk` and on `apb_pclk` unload the netlist's own next state with no wrong bit | R13 `make check-scan scan-shift scan-capture` at faaeb58 |
| routing | no marker | none: the second ECO round routed 1,137 nets to no marker (1,790 / 179 / 112 / 0, 41 min with the repairs); the third and fourth rounds found nothing to repair | R13 at 53ad4ad, ECO stage; sign-off routing at faaeb58 |
| LVS and DRC | clean | LVS clean; DRC with no class beyond a stock block's | R13 at faaeb58, sign-off |
| clocks | clock-pin slew <= 60 ps at TT, port skew <= 44.45 ps | clock-pin slew 44.4 ps, 0 of 19,649 pins over (R7: 76.3 ps at 7); port skew 39.6 ps at SS, 0 of 1,374 port registers over (R7: 49.7 ps at 13) | R13 at faaeb58, sign-off clocks |
| slew | 320 ps | no pin over in any mode or corner, worst 318.6 ps at SS (R7: 46 pins, worst 784 ps) | R13 at faaeb58, sign-off electrical |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, four not applicable, nothing pending, and every own check passes; runs/signoff.csv has the row | R14 at faaeb58, `make signoff` from a clean checkout; R13 the same |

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
| `make model` | the two rumur models of the revocation protocol and the lookup pipeline (about 8 minutes) |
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
| scripts/ | the project's own checks, the clock arrival reading and the GDS date clearing of the hand-off |
| signoff/ | the sign-off configuration, the locked limits, the bump feed points and the open items |
| handoff/ | the hand-off views of the current release, generated (see its README) |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and its records |
| tests/cases/ | inputs written to show the project's own checks failing |

## Open items

signoff/pending is empty since R11; the run records have the detail.

- From an empty folder `make signoff` takes 4.5 to 6.5 hours on this machine (R14: 4.6 hours): about 1.5
  hours to the detailed route, 30 to 45 minutes for each ECO round that repairs and 5 for one that does
  not, 20 to 25 minutes for the finish and views, 55 to 75 minutes of sign-off and 25 to 35 of own checks.
- `signoff run signoff/rma.toml --release` (the release bars) has not been run on R13 or R14, and no
  release after 1.0 has been made.
- Margins at sign-off are thin: setup +3.4 ps at SS, hold +5.5 ps in shift and +8.2 ps at FF in the
  functional modes, and the worst slew 318.6 ps against 320 ps. The ECO stage repairs setup to +20 ps on
  placement estimates of the nets it changes, and the routed wires took 18.9 ps of that back in R13's
  second round; a round repairs only below zero, so the later rounds left it there.
- The ECO stage needs up to four rounds. Each round's router visits the whole block in every pass (about
  10 minutes a pass at 13 threads), even for a few nets. The first round's clock steps change clock nets
  that its hold repair then judges on their old wires; doing the clock steps in the tree stage would let
  every later repair see the routed tree and could save a round.
- A resized cell's nets lose their extracted wires to the placement estimate until they are routed again,
  and the stage's last report, taken in the same session after extraction, still carries such estimates
  (R10: -0.2 ps there, -8.9 ps in a fresh session on the same database). The figures in the run records
  come from fresh sessions or from sign-off.
- The setup repair in the ECO stage only resizes cells: buffering and buffer removal need whole global
  routes, which the routed database does not hold (RSZ-0075; RSZ-0074 stopped R11's fourth round twice).
- The flow's own timing figures choose the port budgets' reference registers through the sign-off SDC
  helper on the session as loaded. Read ahead of the parasitics, as the finish stage's report still does,
  a table entry's register was chosen, and R11's ingress input registers read -1.8 ps of hold at FF
  against sign-off's +8.8 ps. In shift, with `scan_en` at 1, the kit's clock-gate arc (condition
  `(ENA) + (!ENA * SE)`) leaves the gated registers out of the mean arrival, and R13's removal check at
  `apb_presetn` read -8.8 ps at FF in the stage report against sign-off's +11.3 ps. Both are readings of
  the flow's reports only: the ECO stage's repairs read the SPEF first and leave `scan_en` free.
- The detailed router peaked at 47.2 GB in R11's fourth round on 13 threads, on a machine with 47 GiB
  and no swap, so nothing else of size can run beside a route.
- The ECO stage's own count of clock pins over the limit took in the clock inputs of the gates in R8 (51,
  worst 173.1 ps at the ingress FIFO's gate copies); sign-off does not count them, and commit 1042942
  counts register clock pins only. The gates' clock inputs on the long leaf nets of the gate trees stay
  slow.
- Power: 54.7 mW in R13, with 4,055 functional and 540 shift hold buffers in its first ECO round and 371
  and 168 in its second, on top of the tree stage's 6,236.
- The ECO stage sets the route stage's layer adjustments itself, a copy of five lines. Moving them into
  setup.tcl changes every stage's stamp, so that waits for a run that starts from synthesis.
- Mutants: all 30 of the full draw are caught (one more is equivalent) and 19 of 20 of the control draw
  (R13's sign-off run). The one survivor, the idle start's re-read term in the cache port, changes no
  output. The term can be high only in the cycle after an operation used the port. Either that operation's
  decision is then pending, or it was a fill in its write cycle, and the fill and revocation control holds
  no valid operation until the tag compare's op_done ends it two cycles after the grant.
  `make mutant-proof` proves unbounded with SBY (abc pdr) that `header_again` is never high while
  `op_valid` is high and `op_decide` low, so both grants are 0 there whatever the idle start. The harness
  instantiates the cache port, the tag compare and the fill and revocation control from rtl/ with every
  other input free, and the proof takes about 2 s. Without the tag compare, with op_done free, the property
  does not hold. `make mutant-proof-case` shows the proof failing on a fill and revocation control that
  keeps op_valid up after the grant. Neither target is among the own checks of `make signoff`.
