# Mazaruni-RMA

Mazaruni-RMA is the capability-checked remote memory access unit of a fabric NIC, one per 200 Gb/s port.
It takes 256-bit request flits from the link layer on its west edge, looks each request's key up in a
1,024-entry descriptor cache, checks bounds, rights and generation, and forwards the requests that pass to
the memory-side interconnect on its east edge, with an outstanding-request table that lets the owner of a
region revoke it safely. It is one flat ASAP7 block, `rma`, at 1.125 GHz (889 ps) with ten fakeram macros,
full scan, clock gating, an IEEE 1149.1 TAP and memory BIST.

![routed layout, run R9: cells in blue, macros in grey and M7 signal wiring in violet; the dense M7 at the east end is the outstanding-request table](runs/rma_routed.png)

**Release 1.0** is commit b532a2a (run R6, runs/r6_release.rst). It ended **SIGNOFF FAIL**, and the design
is **not signed off**.

The latest full run is **R9** (runs/r8_clock_steps.rst): the RTL of commit 3f644aa through the flow of
commit 1042942, whose ECO stage runs in two rounds; R9 is the second round on the first round of run R8
(flow of commit 64dfca7, from R7's route), then the finish, views, sign-off and own checks, with
`make signoff NUM_CORES=13 -o build/flow/eco/1_eco.odb` (the own checks with the same `-o`). It ended **SIGNOFF FAIL**: 27 checks pass, electrical is open, and slack
fails, on setup and on a pending row for hold that no longer matched anything, as the tool's message said;
clocks failed only on such a row. Since R7:

- Hold is met in every mode at every corner, shift included. The crossings between `clk` and `apb_pclk`,
  which only shift times, missed by 64.6 ps at FF in R7; the ECO stage now repairs hold in shift too,
  with the constraints switched in place, and its second round repairs on the first round's own wires.
- Clocks are closed: clock-pin slew 45.0 ps at TT against 60 ps (R7: 76.3 ps), and port skew 33.7 ps
  against 44.45 ps (R7: 49.7 ps). The ECO stage gives a macro clock pin a buffer of its own
  where its long wire slowed a register on the same leaf net, and strengthens tree buffers and the leaf
  drivers of late port registers, measuring at TT.
- Slew: one pin over at SS, 336.8 ps against 320 ps (R7: 46 pins, worst 784 ps).
- Setup: -55.5 ps at 14 endpoints (R7: -129.7 ps at 17).
- Routing, DRC and LVS stay clean.

Still open:

- Setup: -55.5 ps, worst from the ingress FIFO's read index to `hdr_valid`, where the FIFO's head is read
  and its header decoded in one cycle over nets that cross the west half twice.
- Slew: the one pin above.

Each miss stands in signoff/pending with its figure and cause.

Closed: the RTL and its bench (every bench run passes on the RTL and on R9's netlist in R9's sign-off;
mutants 30 of 30 and 19 of 20 in R9's sign-off), the protocol models, equivalence, clock-domain crossings,
the structure of the netlist, scan stitching, the power grid, sign-off's IR drop, the SLVT share, the
outline, the hand-off views with their SDC check, routing, DRC and LVS (R7 to R9), clocks (R8 and R9) and
hold (R9).

## Targets and results

Run R9 is the RTL of commit 3f644aa (the RTL has not changed since) through the flow of commit 1042942. Its
build folder began with run R8's stages up to the ECO stage's first round (R8: flow of commit 64dfca7, from
R7's route), and `make signoff NUM_CORES=13 -o build/flow/eco/1_eco.odb` in a clean clone ran the second
ECO round, the finish, the views and `signoff run signoff/rma.toml -j 13 --record`, which wrote
runs/signoff.csv; the own checks ran after it, each as `make -o build/flow/eco/1_eco.odb CHECK`
(runs/r8_clock_steps.rst). R8 is the run before, R7 the one before it
(runs/r7_clock_gates.rst), R6 the release run (runs/r6_release.rst), and R2 the frozen RTL of commit 47a6d97
through the flow of commit 578467f. Bench figures are those of R9's sign-off run. `.ci/run` passed from a
clean clone with an empty HOME at commits 994763c (13.4 min on 12 threads), b4fc07f (12.6 min), 41a77be
(12.8 min on 10 threads), 3f6db17 (14.0 min on 13 threads) and 799b482 (14.0 min on 13 threads; the later commits change only the README).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, func, capture and mbist | 889 ps, WNS >= 0 | -55.5 ps (14 endpoints, TNS -0.17 ns), worst from the ingress FIFO's read index to `hdr_valid`, where the FIFO's head is read and its header decoded in one cycle; R8: -95.8 ps at 72 endpoints; R7: -129.7 ps | R9 at 1042942, sign-off |
| hold at the fast corner | >= 0 | met in every mode at SS, TT and FF (+2.6 ps); R8: -24.3 ps at FF at the ingress FIFO's entries | R9 at 1042942, sign-off |
| scan shift at 10 ns | met | setup and hold met; R8: hold -1.7 ps at SS on five counter snapshot crossings, R7: -64.6 ps at FF (336 endpoints) on the crossings between `clk` and `apb_pclk` | R9 at 1042942, sign-off |
| setup and hold uncertainty | 27 ps, 8 ps | in the SDC of every mode | constraints/rma.sdc; R9 sign-off sdc check |
| request throughput | >= 0.99 flit/cycle | 1.00 | bench run workload; R9 sign-off |
| response throughput | >= 0.99 flit/cycle | 1.00 | bench run read_stream; R9 sign-off |
| hit latency | <= 9 cycles | 9 (largest over all runs, in the model's traces); mean 7 in the bench | bench runs bursts and latency_traces; R9 sign-off (mean 7) |
| MBIST run, all macros | < 15,000 cycles | 12,970 in the bench on RTL and on R9's netlist (gatesim); 12,948 in the own netlist test through the TAP on R9's netlist, which also reads back a fault planted in a tag, a descriptor and a payload macro with its first failing address (tag 2 at 163, descriptor 5 at 77, payload 9 at 45) | R9 sign-off at 1042942; `make mbist-netlist` in R9 |
| standard cells | about 50,000 (ceiling 100,000) | 67,386 synthesized, 87,478 placed with taps and fill aside (R7: 85,488) | R9 at 1042942, `make check-vt` |
| starting utilization | 50% | 50.2% at the floorplan (core 43,110 um2, held from RTL freeze); 57% after the ECO (24,544 um2 with the macros) | R9 at 1042942, floorplan stage and second ECO round |
| outline | about 4.5:1, die at most 45,500 um2 | 445.392 x 102.060 um die, 45,457 um2 (core 441.07 x 97.74 um, 4.51:1), as frozen at RTL freeze | R9 at 1042942, sign-off goals |
| SLVT share | <= 32% of instances | 1.1% (923 of 87,478 cells) | R9 `make check-vt` at 1042942 |
| signal layers | M1 to M7 | M2 to M7 used; M8 and M9 carry only the grid | R9 at 1042942, sign-off |
| power | (no target) | 54.8 mW in the workload run (R7: 54.6 mW) | R9 sign-off power at 1042942 |
| static IR drop | <= 3% at 1.25 times the larger of the write stream and MBIST | sign-off at the workload: 1.36% (VDD), 1.11% (VSS) at 1x; own check on R9's layout and netlist: parallel MBIST (73.0 mW, the larger case; write stream 51.3 mW) VDD 2.39%, VSS 2.32%, worst at hold buffers near x 195 um | R9 sign-off ir at 1042942; `make ir-check` in R9 at 1042942 |
| scan chains | 16, within 2% | 16 of 1,220 to 1,221 flops, 5 lockup latches; a shift through every chain and latch passes, and 32 capture patterns on `clk` and on `apb_pclk` unload the netlist's own next state with no wrong bit | R9 `make check-scan scan-shift scan-capture` at 1042942 |
| routing | no marker | none: the second ECO round routed 2,136 nets to no marker (3,194 / 204 / 155 / 6 / 0, 19 min, 43.9 GB), after one retry on DRT-1231; R8's first round routed 10,000 nets (15,179 / 683 / 405 / 13 / 2 / 2 / 0) | R9 at 1042942, sign-off routing |
| LVS and DRC | clean | LVS clean; DRC with no class beyond a stock block's | R9 at 1042942, sign-off |
| clocks | clock-pin slew <= 60 ps at TT, port skew <= 44.45 ps | clock-pin slew 45.0 ps, 0 of 19,649 pins over (R7: 76.3 ps at 7); port skew 33.7 ps, 0 of 1,374 port registers over (R7: 49.7 ps at 13) | R9 at 1042942, sign-off clocks (only the stale pending row failed) |
| slew | 320 ps | one pin over at SS, 336.8 ps at `u_response.rd_entry_tag[6]/D`; none at TT and FF (R8: 20 pins, worst 399.6 ps; R7: 46 pins, worst 784 ps) | R9 at 1042942, sign-off electrical |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; clocks failed only on its stale pending row and slack on setup and on the stale hold row; electrical is open; each miss is in signoff/pending; runs/signoff.csv has the row | R9 at 1042942, `signoff run -j 13 --record` within `make signoff` |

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
(`$PYTHON_EXE`), jq, and rumur from Debian's
packages for `make model`. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; none of its files are
copied here.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/rma.toml --only lock,design,bench,coverage,mutants` on the RTL |
| `make model` | the two rumur models of the revocation protocol and the lookup pipeline (about 8 minutes) |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan and placement, each stage saving a database under build/flow |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | scan stitching and clock tree, global and detailed routing, the ECO stage, fill and GDS |
| `make views` | the hand-off views in build/flow/views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC by mode and the pin-order CSV |
| `make check-handoff` | each hand-off SDC read alone in a fresh OpenSTA session on the hand-off netlist and SPEF, against the flow's slacks, and its failing case |
| `make signoff` | every stage from a clean checkout, the views, `signoff run signoff/rma.toml` and the project's own checks; fails if any fails |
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
| constraints/ | SDC by mode (func, shift, capture, mbist) |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits, the bump feed points and the open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and its records |
| tests/cases/ | inputs written to show the project's own checks failing |

## Open items

Each sign-off miss stands in signoff/pending with its figure; the run records have the detail.

- Setup at SS: -55.5 ps at 14 endpoints in R9 (R8: -95.8 ps at 72), worst from the ingress FIFO's read
  index to `hdr_valid`. That register is loaded from the FIFO's next head through the read mux, the decode
  of the header's opcode and length into the owed flit count, and the test for no flit owed, all in one
  cycle. In R8 the path crossed the west half of the die twice over three nets of about 100 um; one of its
  cells (`_107915_`) sat at x 51 um between its driver at 146 um and its load at 152 um, held there by two
  more inputs from the west. On placement parasitics R8's database read -32.4 ps at worst, with this path
  not among the five worst, so the routed wires of these nets cost the rest. The ECO's setup repair,
  without pin swaps, stops at this path on its own estimate. Decoding the owed flit count when a flit is
  written into the FIFO, so that the read side only selects it, would take the decode off the path; that
  is an RTL change (review A1's path) and needs a run from synthesis.
- Slew: one pin at SS in R9 (336.8 ps), the one load of a BUFx3 from the placement stage about 80 um away.
  Why the second ECO round's slew repair left it has not been traced.
- Hold in R9 rests on the second ECO round: the first round's hold repair judged the clock nets that its
  clock steps changed on their old wires (R8: -24.3 ps at FF once they were routed again). Doing the clock
  steps in the tree stage instead would let every later repair see the routed tree, and save a round.
- The ECO stage's repairs see new and changed nets through OpenROAD's wire load fallback (EST-0027, no
  estimated parasitics), so they judge those nets without wire; only the route that follows shows their
  delay, so a round's routed result can differ from its repair's estimate (R8: -59.3 ps at the repair,
  -95.8 ps routed; R9: -55.2 and -55.5 ps).
- The ECO stage's own count of clock pins over the limit took in the clock inputs of the gates in R8 (51,
  worst 173.1 ps at the ingress FIFO's gate copies); sign-off does not count them, and commit 1042942
  counts register clock pins only. The gates' clock inputs on the long leaf nets of the gate trees stay
  slow.
- Power: 54.8 mW in R9, with 3,966 functional and 626 shift hold buffers in R8's ECO round, 844 and 187
  in R9's, on top of the tree stage's 6,236.
- The ECO stage sets the route stage's layer adjustments itself, a copy of five lines. Moving them into
  setup.tcl changes every stage's stamp, so that waits for a run that starts from synthesis.
- Mutants: all 30 of the full draw are caught (one more is equivalent) and 19 of 20 of the control draw
  (`signoff run --only mutants` at commit 359d0b1). The one survivor, the idle start's re-read term in the
  cache port, changes no output: the term can be high only in the cycle after an operation used the port,
  and then either the operation's decision is pending or the fill and revocation control holds no valid
  operation, so the start condition is 0 either way. This was proved unbounded with SBY (abc pdr) on a copy
  of the cache port with the fill and revocation control and every other input free; the harness is not
  kept in the repository.
