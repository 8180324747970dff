# Mazaruni-RMA

Mazaruni-RMA is the capability-checked remote memory access unit of a fabric NIC, one per 200 Gb/s port.
It takes 256-bit request flits from the link layer on its west edge, looks each request's key up in a
1,024-entry descriptor cache, checks bounds, rights and generation, and forwards the requests that pass to
the memory-side interconnect on its east edge, with an outstanding-request table that lets the owner of a
region revoke it safely. It is one flat ASAP7 block, `rma`, at 1.125 GHz (889 ps) with ten fakeram macros,
full scan, clock gating, an IEEE 1149.1 TAP and memory BIST.

![routed layout, run R6 (release 1.0): cells in blue, macros in grey and M7 signal wiring in violet; the dense M7 at the east end is the outstanding-request table](runs/rma_routed.png)

**Release 1.0** is commit b532a2a. `make signoff NUM_CORES=13` from a clean clone of it (run R6,
runs/r6_release.rst) ended **SIGNOFF FAIL**, so the design is **not signed off**. 24 sign-off checks
pass, among them function, equivalence, crossings, structure, placement, grid, power, IR and the die area
(45,457 um2 against 45,500). Routing (35 markers), LVS (6 shorts), DRC (4 markers of two M4 classes
beyond a stock block's), setup (-114.3 ps), hold (-117.5 ps), slew, clock-pin slew and port skew fail.
The routing, LVS and DRC misses all lie at two spots of the table where the tree's buffers of its entry
gates crowd; setup, hold, port skew and the clock-pin slew follow from a clk spread of 183 ps on the
routed wires and from that crowding; the slew misses are left for the ECO's repairs, which the release
lacks. Each miss stands in signoff/pending with its figure and cause. The ECO stage's repairs (2,654 hold
buffers, 100 slew buffers, 105 resized cells) ran but its router stopped on DRT-1231 in its third pass, so
the release carries the routed database without them (`RMA_ECO_REPAIR=0`, runs/r6_release.rst). The
release run took 4 h 22 min up to the ECO stage's stop (01:21 to 05:43 UTC) and 2 h 6 min for the rest
(06:03 to 08:09), on 13 threads. Every own check passed and each of their failing cases failed as it
must; `make signoff` exits with an error, as it does while sign-off fails.

Since R5 (the last run before the release) the floorplan holds the outline frozen at RTL freeze (R3 to R5
had grown it to 45,642 um2) and stands stacked macros 0.288 um apart, which took the two markers at the
tag macros away; the tree builder's sink clusters are held to 25 um and 12 sinks, which cut the tree's
buffers by 426 and its spread at placement from 140 to 132 ps on R5's placement (120 ps on R6's); the route stage stops after five router
passes and the ECO stage's router after four. runs/ has the records.

Closed: the RTL and its bench (every run passes on the RTL and on R6's netlists; mutants 30 of 30 and 19
of 20), the protocol models, equivalence, clock-domain crossings, the structure of the netlist, scan
stitching, the shift and capture through every chain and MBIST through the TAP on the release netlist,
the power grid, sign-off's IR drop and the own IR check, the reset check, the SLVT share, the outline and
the hand-off views with their SDC check. Open: the crowding of the table's tree buffers and with it the
last router markers, the LVS shorts and the two DRC classes; the clock tree's spread on routed wires and
with it setup, hold, port skew and clock-pin slew; the ECO stage's route (see Open items).

## Targets and results

Run R6 is the release: the RTL of commit 3f644aa (the RTL has not changed since) through the flow of the
release commit b532a2a, built by `make signoff NUM_CORES=13` from a clean clone, with the ECO stage passed
through (`RMA_ECO_REPAIR=0`) after its repairs' route stopped (runs/r6_release.rst); `signoff run
signoff/rma.toml -j 13 --record` within it wrote runs/signoff.csv. R5 is the same RTL through the flow of
commit 4523677 and `signoff run -j 10 --record` at commit 87b4396 (runs/r5_route.rst); R2 is the frozen RTL
of commit 47a6d97 through the flow of commit 578467f. Bench figures are those of R6's sign-off run.
`.ci/run` passed from a clean clone with an empty HOME at commits 994763c (13.4 min on 12 threads) and b4fc07f (12.6 min).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, func, capture and mbist | 889 ps, WNS >= 0 | -114.3 ps (125 endpoints, TNS -3.03 ns), worst from the MBIST expect register to a tag macro's mismatch flop; no ECO repair; clk spread 183 ps on the routed wires; R5: -111.1 ps | R6 at b532a2a, sign-off |
| hold at the fast corner | >= 0 | -117.5 ps (703 endpoints, TNS -11.8 ns) on scan hops between table entries; no ECO repair; R5: -84.2 ps | R6 at b532a2a, sign-off |
| scan shift at 10 ns | met | setup met (+4.74 ns at SS); hold -109.6 ps at SS, -117.5 ps at FF on the same scan hops in the table as func | R6 at b532a2a, sign-off |
| setup and hold uncertainty | 27 ps, 8 ps | in the SDC of every mode | constraints/rma.sdc at b532a2a; R6 sign-off sdc check |
| request throughput | >= 0.99 flit/cycle | 1.00 | bench run workload; R6 sign-off at b532a2a |
| response throughput | >= 0.99 flit/cycle | 1.00 | bench run read_stream; R6 sign-off at b532a2a |
| hit latency | <= 9 cycles | 9 (largest over all runs, in the model's traces); mean 7 in the bench | bench runs bursts and latency_traces; R6 sign-off at b532a2a (largest 9, mean 7) |
| MBIST run, all macros | < 15,000 cycles | 12,970 in the bench on RTL and on R6's netlist (gatesim); 12,948 in the own netlist test through the TAP on R6's netlist, which also reads back a fault planted in a tag, a descriptor and a payload macro with its first failing address | R6 sign-off at b532a2a; R6 `make mbist-netlist` at b532a2a |
| standard cells | about 50,000 (ceiling 100,000) | 67,386 synthesized (R2: 66,227), 82,142 placed with taps and fill aside | R6 at b532a2a, sign-off |
| starting utilization | 50% | 50.2% at the floorplan (core 43,110 um2, held from RTL freeze); 55.2% routed | R6 at b532a2a, floorplan stage and sign-off |
| outline | about 4.5:1, die at most 45,500 um2 | 445.392 x 102.060 um die, 45,457 um2 (core 441.07 x 97.74 um, 4.51:1), as frozen at RTL freeze; R3 to R5 had 45,642 um2 | R6 at b532a2a, sign-off goals |
| SLVT share | <= 32% of instances | 0.7% (579 of 82,142 cells) | R6 `make check-vt` at b532a2a |
| signal layers | M1 to M7 | M2 to M7 used; M8 and M9 carry only the grid | R6 at b532a2a, sign-off |
| power | (no target) | 49.0 mW in the workload run (clock 8.1 mW, macros 23.2 mW) | R6 sign-off power at b532a2a |
| static IR drop | <= 3% at 1.25 times the larger of the write stream and MBIST | sign-off at the workload: 0.95% (VDD), 0.88% (VSS) at 1x; own check on R6's layout and netlist: parallel MBIST (80.4 mW) VDD 2.95%, VSS 2.77%, worst at the table's crowded clock buffers; write stream (46.5 mW) 1.36%, 1.27% | R6 sign-off ir at b532a2a; R6 `make ir-check` at b532a2a |
| scan chains | 16, within 2% | 16 of 1,220 to 1,221 flops, 5 lockup latches; a shift through every chain and latch passes, and 32 capture patterns on `clk` and on `apb_pclk` unload the netlist's own next state | R6, `make check-scan scan-shift scan-capture` at b532a2a |
| routing | no marker | 35 router markers after five passes (R5: 8), all at two spots of the table where its tree buffers crowd; no marker at the macros | R6 at b532a2a, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; drc fails (4 markers of two M4 classes, at the same two spots); routing, lvs (6 shorts), slack, clocks and electrical are open, each in signoff/pending; runs/signoff.csv has the row | R6 at b532a2a, `signoff run -j 13 --record` within `make signoff` |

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

- Routing: R6's router reached 35 markers in five passes (2 h 23 min on 13 threads, peak 42.5 GB; R5: 8),
  all in two spots of the outstanding-request table where the clock tree's buffers crowd: 32 clock cells
  in one bin of 4 by 4 um holds 28 of them (trial C5, runs/r6_release.rst). The tree builder puts the
  buffers of each table entry's gate at the centres of its registers, and the entries spread their
  registers alike. The next tree step spreads those buffers before legalization. The gap between stacked
  tag macros (R5's two markers there) is in the floorplan since R6 and left no marker.
- Clock tree: the clk spread is 120 ps at the tree on placement parasitics and 183 ps on R6's extracted
  wires (R5: 140 and 197 ps); a leaf of 13 registers within 22 by 46 um carried 179 um of wire in R5. Setup
  (-114.3 ps at SS by the flow's count) and hold (-117.5 ps at FF) on the routed wires follow from it, and
  so do port skew and the clock-pin slew.
- The ECO stage, with its repairs on, ran for the first time on a routed database of the current RTL in R6:
  100 slew buffers, 105 resized cells and 2,654 hold buffers (1,020 endpoints), after which its router, which
  keeps every routed net, came to 11,678 and 2,415 markers in two passes of 35 minutes each at up to
  46.1 GB, and stopped in its third on DRT-1231 (a pin of an untouched register without access point). The
  stage needs the nets at such pins unrouted as well, and fewer hold buffers: most of the hold misses come
  from the clock spread. R6 was released without the ECO's repairs.
- The ECO stage repairs on the functional constraints only. A second `read_sdc` adds to the constraints in
  force, so shift cannot follow function in one session; shift read first gave sign-off's -146.6 ps on
  R2's database and 63 hold buffers mended it, but the functional repair after it stopped on one of their
  nets (RSZ-0074). OpenSTA's modes (`define_scene -mode`, `read_sdc -mode`) would let one repair see every
  mode, but in this OpenROAD three of four modes read as unconstrained and repair_timing crashed (signal 11
  in `makeBufferedNetGroute`). The cause of the shift misses, apb_pclk ahead of clk, is corrected in the
  tree instead; a shift ECO in a session of its own is the fallback if the timing reports still show one.
  A trial of the stage's repairs on R2's routed database (without its reroute) left setup at +0.1 ps,
  hold at +5.0 ps and 23 slew misses by the flow's own count (36 before; sign-off counted 322 pins on R2)
  after 43 slew buffers and 1,475 hold buffers.
- The own IR check's MBIST case is the larger one, because the MBIST lock holds the functional reset, which
  opens every clock gate. On R6's layout it reads 2.95% on VDD against 3% (R5: 2.86% on VSS), worst at the
  clock buffers that crowd in the table, so it has under 2% of margin in power; spreading those buffers
  and MBIST clock gating (an RTL change not made) are the levers.
- Mutants: all 30 of the full draw are caught (one more is equivalent) and 19 of 20 of the control draw
  (`signoff run --only mutants` at commit 359d0b1). The one survivor, the idle start's re-read term in the
  cache port, changes no output: the term can be high only in the cycle after an operation used the port,
  and then either the operation's decision is pending or the fill and revocation control holds no valid
  operation, so the start condition is 0 either way. This was proved unbounded with SBY (abc pdr) on a copy
  of the cache port with the fill and revocation control and every other input free; the harness is not
  kept in the repository.
