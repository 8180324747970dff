# Mazaruni-RMA

Mazaruni-RMA is the capability-checked remote memory access unit of a fabric NIC, one per 200 Gb/s port.
It takes 256-bit request flits from the link layer on its west edge, looks each request's key up in a
1,024-entry descriptor cache, checks bounds, rights and generation, and forwards the requests that pass to
the memory-side interconnect on its east edge, with an outstanding-request table that lets the owner of a
region revoke it safely. It is one flat ASAP7 block, `rma`, at 1.125 GHz (889 ps) with ten fakeram macros,
full scan, clock gating, an IEEE 1149.1 TAP and memory BIST.

![routed layout, run R5: cells in blue, macros in grey and M7 signal wiring in violet; the dense M7 at the east end is the outstanding-request table](runs/rma_routed.png)

The design is **not signed off**. Run R5 (RTL of commit 3f644aa, flow of commit 4523677) is the last run
taken to a GDS and through the whole `signoff run`, with `--record`: 23 checks pass, DRC among them (no
class beyond a stock block's; R2 failed it), and so do function, equivalence, crossings, structure,
placement, grid, power and IR. Routing (7 markers), LVS (one short), setup (-111.1 ps), hold (-84.2 ps),
clock-pin slew and port skew, slew and the die area (45,642 um2 against 45,500) fail. Every miss stands in
signoff/pending with its figure and cause.

Since R2 (RTL of commit 47a6d97) the cache port's macro address and the fill start come from flops
(review findings A1 and A2, commit 3f644aa), the bench covers fills and revocations in a write stream and
the functional reset step of the production test (A2, A4), the own IR check runs on measured activity
(A3), and the flow derives the M5 straps from it, pads every cell, delays apb_pclk to clk's insertion for
shift and saves the router's database after every pass. In R5 the detailed router came down to 23,045,
2,586, 1,699, 63 and 8 markers after its first five passes (R2: 34,274 and 6,749 after two), and its
database after the fifth pass was finished without ECO repair. Two of the markers are set by the
floorplan (stacked tag macros with no gap between them). Setup and hold both follow from a clk spread of
197 ps on the routed wires, between and within the clock gates' groups. runs/ has the records.

Closed: the RTL and its bench (every run passes on the RTL and on R5's netlists; mutants 30 of 30 and 19
of 20), the protocol models, equivalence, clock-domain crossings, the structure of the netlist, scan
stitching, the shift and capture through every chain and MBIST through the TAP on R5's netlist, DRC, the
power grid, sign-off's IR drop and the own IR check on R5's layout, the reset check, the SLVT share and the
hand-off views with their SDC check. Open: the last router markers and the LVS short, the clock tree's
spread and with it setup, hold, port skew and clock-pin slew, the ECO repairs, and the outline, which the
floorplan stage must hold at its frozen size (see Open items).

## Targets and results

Run R2 is the RTL of commit 47a6d97 taken through the flow of commit 578467f (`make views
RMA_DROUTE_PASSES=1 RMA_ECO_REPAIR=0`, the pass count as that commit read it, which ran two router passes)
and `signoff run signoff/rma.toml -j 10` at the same commit. R3 and R4 are the RTL of commit 3f644aa
through the flows of commits 8e6d278 and 5cf6151, up to detailed routing. R5 is the same RTL through the
flow of commit 4523677 (`make route` stopped in the router's sixth pass, its database after the fifth kept,
as `RMA_DROUTE_PASSES=5` gives it, then `make views RMA_ECO_REPAIR=0`) and `signoff run signoff/rma.toml
-j 10 --record` at commit 87b4396, whose row is in runs/signoff.csv. Bench figures are those of
`make test` at commit 87b4396; `.ci/run` passed from a clean clone with an empty HOME at commits 87b4396
(11.5 min on 6 threads) and 7e9b0f6 (13.6 min on 12 threads, with the frozen outline).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, func, capture and mbist | 889 ps, WNS >= 0 | -111.1 ps (116 endpoints, TNS -2.38 ns), no ECO repair, from a clk spread of 197 ps on the routed wires; R2: -69.5 ps | R5 at 4523677, sign-off |
| hold at the fast corner | >= 0 | -84.2 ps (828 endpoints, TNS -10.6 ns), no ECO repair, on scan hops between table entries; R2: -18.6 ps | R5 at 4523677, sign-off |
| scan shift at 10 ns | met | setup met; hold -73.5 ps at SS on scan hops in the table and -45.9 ps from the counter copy to the APB shadow registers; the handshake synchronizers (R2: -146.6 ps) no longer appear among the worst paths, with apb_pclk 4 ps after clk's mean | R5 at 4523677, sign-off |
| setup and hold uncertainty | 27 ps, 8 ps | in the SDC of every mode | constraints/rma.sdc |
| request throughput | >= 0.99 flit/cycle | 1.00 | bench run workload; R5 sign-off at 87b4396, and CI `make test` at 87b4396 and 7e9b0f6 |
| response throughput | >= 0.99 flit/cycle | 1.00 | bench run read_stream; R5 sign-off at 87b4396 |
| hit latency | <= 9 cycles | 9 (largest over all runs, in the model's traces); at most 8 in a write stream with fills | bench runs bursts and latency_traces; R5 sign-off at 87b4396 (largest 9, mean 7) |
| MBIST run, all macros | < 15,000 cycles | 12,970 in the bench on RTL and on R5's netlist; 12,948 in the own netlist test through the TAP, which also reads back a fault planted in a tag, a descriptor and a payload macro with its address | R5 sign-off gatesim at 87b4396; R5 `make mbist-netlist` at 87b4396 |
| standard cells | about 50,000 (ceiling 100,000) | 67,386 synthesized (R2: 66,227), 83,142 placed with taps and fill aside (R2: 82,329) | R5 at 4523677, sign-off |
| starting utilization | 50% | 50% (core 43,110 um2) in R2; 55% routed in R5 | R2 at 578467f; R5 sign-off at 87b4396 (55.3%) |
| outline | about 4.5:1, die at most 45,500 um2 | R2: 445.4 x 102.1 um die, 45,457 um2 (core 441.1 x 97.7 um); R3 to R5: 444.9 x 102.6 um, 45,642 um2, over the limit, because the floorplan stage sized the outline from the grown synthesis | R2; R5 at 4523677, sign-off goals |
| SLVT share | <= 32% of instances | 1.0% in R2; 0.0% at R3's placement; R5 passes `make check-vt` | R2 at 578467f, R3 at 8e6d278, R5 `make check-vt` at 87b4396 |
| signal layers | M1 to M7 | M2 to M7 used; M8 and M9 carry only the grid | R2 at 578467f to R5 at 4523677 |
| power | (no target) | 50.7 mW in the workload run (clock 9.8 mW, macros 23.2 mW); own gate-level runs on R2's netlist: write stream 47.7 mW, parallel MBIST 82.7 mW, macros at the specification's figures | R5 sign-off power at 87b4396; own check at 3b3f363 on R2's netlist |
| static IR drop | <= 3% at 1.25 times the larger of the write stream and MBIST | own check on R5's layout and netlist: parallel MBIST (82.7 mW) VDD 2.70%, VSS 2.86%, worst in the table; write stream (47.9 mW) 1.32%, 1.20%; sign-off at the workload: 0.92% at 1x | R5 `make ir-check` at 87b4396; R5 sign-off ir at 87b4396 |
| scan chains | 16, within 2% | 16 of 1,220 to 1,221 flops, 7 lockup latches; a shift through every chain and latch passes, and 32 capture patterns on `clk` and on `apb_pclk` unload the netlist's own next state | R5, `make check-scan scan-shift scan-capture` at 87b4396 |
| routing | no marker | 7 markers in sign-off after five router passes (R2: 6,749 after two), two of them at stacked tag macros that the floorplan leaves no gap between, two shorts to VDD at strap stacks in the table | R5 at 4523677, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass, DRC among them (stock classes only; R2 failed it); routing, lvs (1 short), slack, clocks, electrical and the die area fail, each in signoff/pending; runs/signoff.csv has the row | R5 at 4523677, `signoff run -j 10 --record` |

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
  opens every clock gate. On R5's layout the table reads 2.86% on VSS against 3%, so it has 5% of margin
  in power; the lever is MBIST clock gating, an RTL change not made.
- Mutants: all 30 of the full draw are caught (one more is equivalent) and 19 of 20 of the control draw
  (`signoff run --only mutants` at commit 359d0b1). The one survivor, the idle start's re-read term in the
  cache port, changes no output: the term can be high only in the cycle after an operation used the port,
  and then either the operation's decision is pending or the fill and revocation control holds no valid
  operation, so the start condition is 0 either way. This was proved unbounded with SBY (abc pdr) on a copy
  of the cache port with the fill and revocation control and every other input free; the harness is not
  kept in the repository.
