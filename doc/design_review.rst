Mazaruni-RMA design review
==========================

The plan was reviewed before any design work by engineers who had no part in it and worked only from the requirements and the plan. Each finding below comes with the case that fails, worked step by step, and the plan was fixed before the RTL started. Severity is high for a wrong result, a broken revocation or a deadlock, and medium for a locked target that is missed or at risk.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back 8-flit writes. At some edge the payload macros must read the last pair of one packet and write the first pair of the next. With one staging register a side the stream falls to 9 flits in 10 cycles (0.90 flit/cycle), or a flit is lost.
     - medium
     - Two staging registers on each side, reads first. A complete pair may wait one cycle, and the first read of a packet may go one cycle early.
     - |workload|, req_flits_per_cycle at least 0.99
   * - R2
     - A fill evicts region A from way 2 of set 5 while write Q to A is in E3, which marks Q stale. The revocation of A then misses and snapshots only the table. Q takes its entry a cycle later without a snapshot, and the acknowledge leaves before Q's write reaches memory.
     - high
     - Requests in E3 to E6 carry slot, stale and snapshot bits like table entries and keep their snapshot in the entry they allocate. The acknowledge waits for the table and the pipeline.
     - |pipeline-model|, |revocation|, |stalls| (an eviction of the slot of a request held at each stage of a stalled pipeline, then a revocation of the evicted region)
   * - R3
     - A fill of (R, 5) waits for the port. The revocation of R goes first, misses and is acknowledged with generation 6. The fill then installs (R, 5), and a request with key (R, 5) hits and is forwarded. A fill still on the wires does the same.
     - high
     - Fills and revocations share one queue in arrival order. A revocation drops queued fills of its region that are not newer, and a filter of the last four revoked keys drops late ones. A fill's tag read and write are never separated. Rules on the owner and the agent in the interface specification.
     - |message-model|, |revocation|, |fills|
   * - R4
     - After ``rst_n`` alone a header for a cached region hits where an empty cache was expected. From an all-ones start every tag reads valid, so regions 0xFFFF00 to 0xFFFFFF hit garbage. The kit's models also OR a write into the old word, so a cleared valid bit stays set.
     - high
     - The 1,024 valid bits are flops, cleared by reset and by revocation. The bench uses the block's own macro models, in which a write replaces the word.
     - |resets|, |reset_min|, each with an access in the first cycle after reset and on the netlist from all ones
   * - R5
     - Header-only burst. A fill forced after its wait takes 2 port cycles and the headers behind it queue. A second forced fill before the FIFO drains brings a hit to 11 cycles.
     - medium
     - Fills and revocations use port cycles that no header needs. A forced access happens once and not again until the ingress FIFO has held no flit, payload included, so at most 2 stolen cycles stand ahead of a hit.
     - |bursts|, hit_latency_cycles at most 9, |pipeline-model|
   * - R6
     - E6 stalls on a full table. A fill takes the free port and reads set 0x99. Header H in E3 then compares against set 0x99, hits or misses wrongly, and records a slot that is not its own. The kit's models also drive X while the chip enable is low.
     - high
     - Macro outputs are valid only in the cycle after the read. A header held by a stall or a taken port reads its set again before it advances.
     - |pipeline-model|, |stalls|
   * - R7
     - ``rst_n`` alone. The ``lnk_rsp_`` counter restarts at zero while the link holds none of the block's flits, so NACKs never leave. Or the link keeps 10 unused credits and is granted 16 more, overrunning a 16-entry buffer.
     - high
     - Integration rule at every port. The far end clears its side of the block's channels during ``rst_n``, counters start at zero, receivers grant initial credits after reset, and a revocation in flight is sent again.
     - |resets|, in mid-traffic with the far ends keeping the rule
   * - R8
     - From an all-ones start, table entry groups whose clock gates stay closed keep valid through reset and the first header stalls for ever. With TCK stopped and TRST low the TAP keeps a random MBIST start bit.
     - high
     - The clock-gate wrapper ORs the domain reset into the enable. The TAP flops are cleared asynchronously by ``tap_trst_n``.
     - |resets| on the netlist from all ones with traffic after the reset, |tap_reset| with TCK stopped
   * - R9
     - Two 33.25 um payload macros side by side in a 70 um slot leave 3.5 um for 1,042 pins and about five hold buffers per input.
     - medium
     - The pair is mirrored about one 23 um channel and the slot is widened to 90 um (195 to 285 um).
     - |floorplan-check|, |placement-run|
   * - R10
     - 8 bumps a rail over 0.038 mm2. The kit's measured case scales to between 2.4% and 5.1% at this lattice, against a budget of 2.4% at 1x. The fakeram Liberty's placeholder energy (about 3 mW a macro) would also count on top of the specification's figures.
     - medium
     - M9 straps of both nets interleave under every bump column, with the sources across each pad on its own net, and the straps are sized from a computed point-fed drop at the first floorplan. The macros' Liberty power is replaced by the specification's figures through a run-time copy.
     - |signoff-ir|

Two fixes were considered and not taken. A 256-cycle sweep of the tag macros after reset would fix R4 at the cost of a recovery time, where valid flops need none. Registering every macro output at E3 would fix R6 with 600 flops and a multiplexer on the hit path, where a re-read serves.

Second review
-------------

The refined interface and pipeline rules were reviewed the same way before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - case
     - failing case
     - severity
     - rule adopted
     - covered by
   * - initial credits dropped after reset
     - The block and a neighbour synchronize ``rst_n`` separately and leave reset a few cycles apart. The block grants its 8 ``lnk_req_`` credits while the link still holds its counter in reset, the link drops them and never sends.
     - high
     - Credit start rule with N = 16. The block grants no initial credit before edge 17 after ``rst_n`` rises, and a neighbour counts grants from edge 16 and grants nothing before edge 17.
     - |reset_min|, |resets|
   * - generation wrap
     - Revoking (R, 255) would give generation 0, and a key (R, 0) handed out long ago becomes valid again once the agent installs (R, 0).
     - high
     - Generation 255 is final. Its revocation is acknowledged RETIRED, the agent never fills that region again, and every generation compare is unsigned.
     - |revocation|, |message-model|
   * - write payload longer than the checked length
     - A WRITE of 32 bytes passes its bounds check for one flit, but the link sends eight payload flits. Forwarding all of them writes 224 bytes beyond the descriptor's bounds.
     - high
     - Exactly ceil(length/32) flits are forwarded. Extra flits are dropped and counted, missing ones are sent as zero flits and counted, and a packet without a header is dropped.
     - |checks|
   * - MBIST overwriting live payload and cache
     - A TAP starts MBIST during traffic. The patterns overwrite descriptor words whose valid bits stay set, so after the run a header hits a pattern word and is forwarded, and payload waiting in the buffer is replaced.
     - high
     - Starting a run sets a lock that holds the functional logic in reset, with its ports closed, until the next ``rst_n``. Traffic resumes only after that reset.
     - |mbist|, |mbist_fault|
   * - table index in every response flit
     - The plan had every memory response flit carry the table index. An interconnect that fills data flits with data alone misroutes them by whatever sits in bits [15:8].
     - high
     - The index is carried only in the header flit and held until ``eop``, and memory response packets are never interleaved.
     - |read_stream|
   * - three stolen port cycles
     - A fill starts in an idle cycle and its second cycle delays an arriving header by one. Before the FIFO empties a forced access takes two more cycles, so a hit sees three stolen cycles and leaves after 10.
     - medium
     - Any header held back by a fill or revocation, including a re-read it causes in a stall, uses up the one allowed delay until a cycle in which the ingress FIFO holds no flit, payload included. A fill starts in an idle cycle only while the FIFO is so empty or the delay is unused, and a forced access also needs it unused. The plan's lookahead from the west pins was dropped because it missed timing by 336 ps (run P1).
     - |bursts|, largest hit latency 8, |pipeline-model|

Changes after placement
-----------------------

Four changes after the first placements altered the plan. Each is kept here with the case that failed. The review of these changes that follows found faults in three of them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - case
     - failing case
     - severity
     - change
     - covered by
   * - lookahead on the macro address
     - The cache port's lookahead from ``lnk_req_valid`` and ``lnk_req_sop`` (400 ps outside) fed the fill start, the macro address and the ingress FIFO pop, and reached the descriptor macros 336 ps late.
     - medium
     - The lookahead is removed and the rule of the case of three stolen port cycles above is stated on the ingress FIFO's emptiness instead. Payload flits count, because with headers only the pipeline model finds a hit of 10 cycles behind three payload flits.
     - |placement-run| P2 and P3, |pipeline-model|, |bursts|
   * - valid-bit read in E3
     - The 256:1 read of the 1,024 valid bits, behind four buffer levels, fed the hit, the descriptor select and the fill's write enables, 80 ps late.
     - medium
     - The set index is registered at E2 as one-hot vectors. The descriptor select takes the lowest way whose tag matches, since a valid copy always sits there (asserted in the RTL), and the hit still uses the valid bits. Fills and revocations have their own comparators.
     - |placement-run| P3, every bench run
   * - reset in capture
     - With the reset bypass in capture, the ``rst_n`` pin and its 444 ps budget drove the synchronous reset of every ``clk`` flop, 91 ps late at 1,784 endpoints.
     - medium
     - The tester keeps ``rst_n`` released through at-speed captures and tests reset paths at shift rate, and the capture constraints hold ``rst_n`` at 1.
     - |placement-run| P3
   * - power grid below M8
     - With M8 and M9 straps only under the bump rows and columns, the own IR check on the placed design read 12.4% on VDD and 16.3% on VSS at 1.25 times an estimated write stream, against 3%. M5 straps carried the current about 25 um to the nearest M8 strap.
     - high
     - M8 and M9 are full meshes, M5 straps stand at 2.7 um, and sparse M6 and M7 straps join them crossing by crossing, with no via stack through M6. The same estimate reads 2.0% and 2.3%.
     - own IR check (``make ir-check``), sign-off ir

Review of the changes after placement
-------------------------------------

The four changes above and the first routed run R2 were reviewed the same way, by one reviewer who had no part in the work and read the requirements, this specification and review table, the RTL of the cache port, ingress FIFO and lookup, the constraints, the power grid script and the R2 run record. The lowest-matching-way descriptor select held up under every case tried. The findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - case
     - failing case
     - severity
     - change
     - covered by
   * - macro address from the ingress FIFO's valid bits (A1)
     - Routed run R2: setup -69.5 ps at SS from the FIFO's ``entry_valid[4]`` through ``empty``, the head bypass, ``hdr_valid`` and one set net to 64 macro address pins over 143 um. The +6.8 ps of run P3 had ideal clocks and placement parasitics.
     - medium
     - FIFO emptiness, ``hdr_valid`` and the arriving header's set are registered a cycle early, with one kept set copy for each tag and descriptor pair. A fill starts on the FIFO emptiness of the cycle before. No stage is added.
     - slow-corner timing at global route of runs R3 and R4 (the macro address no longer among the worst endpoints before repair in R4); routed run R8, where no macro address pin is among the 20 worst endpoints but the inputs of the early registers are (R8: ``hdr_valid`` -95.8 ps, the ``arriving_set`` copies -53.6 ps); routed run R11, setup met at SS (+20.0 ps at sign-off), after the ECO stage moved the one cell of the ``hdr_valid`` path that sat 95 um off its line (R10); |pipeline-model|, every bench run
   * - fills starved by a write stream at one flit a cycle (A2)
     - After a fill's write cycle delays one header, the FIFO holds a flit in every cycle, so the one allowed delay stays used, and a second fill, with any revocation behind it, waits until the link leaves a gap, though 8 of every 9 cycles are payload cycles.
     - medium
     - A fill also starts in an idle cycle in which two or more payload flits of the current packet are owed (a flop), since no header can reach the port in its write cycle. The interface states the remaining case (packets of at most one payload flit without an empty cycle), its bound at the link's rate, and the acknowledge bound in a write stream.
     - |bursts| (fills and revocations during a write stream, planted fault ``fill_start_owed_off``), |pipeline-model|
   * - grid densified on an estimated activity (A3)
     - The own IR check used 188.9 mW (every input toggling half the cycles) against the 50.4 mW that sign-off measures in the write stream. The 2.7 um M5 pitch chosen on it doubled the M2 to M5 via stacks (about 42,600), closing M3 and M4 tracks in every row where R2's router stalled.
     - medium
     - The own check takes the measured activity of the write stream and of parallel MBIST on the final netlist and solves both at 1.25 times. The M5 pitch is derived from the measured cases: 8.1 um (14,145 stacks against 42,596), with a strap pair inside each halo of the three macro-group channels, since parallel MBIST proved the larger case (82.7 mW on R2's netlist, because the MBIST lock holds the functional reset, which opens every clock gate) and at 8.1 um alone read 3.34% in the first channel. With the pairs it reads 2.92% and 2.85% on R2's layout, worst in the table.
     - own IR check (``make ir-check``), |signoff-ir|, route marker counts of runs R2 and R3, channel straps from run R4
   * - functional reset path untested (A4)
     - With ``test_mode`` at 1 the ``rst_n`` synchronizer's output and the MBIST lock leg of the core reset are bypassed and off the chains, so a stuck-at-1 on the synchronizer's last stage passes every pattern and MBIST.
     - medium
     - A functional reset step in the production test procedure (integration notes): ``test_mode`` 0, ``rst_n`` low for 32 cycles, STATUS.core_in_reset read over APB inside and after the reset. The faults that stay untestable are listed there.
     - |resets| (planted fault ``reset_sync_stuck_high``)

The same review traced most of R2's detailed-route markers to the via stacks of A3, and named three hot spots that the placement did not relieve: the row band above the macro group, the west edge, and the table's slot comparator near x 356 to 366 um. These are closure work and are covered by the run records.

Review of the signed-off design and release 1.0
------------------------------------------------

After runs R13 and R14 signed the design off, the project was read again without running a flow: the README, the run records, the sign-off report's worst path, the constraints, the floorplan and macro placement scripts, the integration notes and the routed picture. The floorplan, the constraints by mode and the bounded crossings held up. The findings:

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - case
     - failing case
     - severity
     - change
     - covered by
   * - no signed-off release (B1)
     - Release 1.0 is run R6's layout, which failed sign-off (35 router markers, 6 LVS shorts, setup -114.3 ps), and the integration notes gave R6's clock arrivals (a 183 ps ``clk`` spread at SS), reference arrivals, power and IR. The release bars (``signoff run --release``) had never been run.
     - high
     - Release 1.1 from the signed-off stage inputs of commit faaeb58, with ``make signoff`` and ``signoff run --release``, and the integration notes and README at the release run's figures.
     - release run R15 (runs/r15_release.rst)
   * - hand-off views only in the build folder (B2)
     - The views existed only under build/flow/views, so nothing showed that a rebuild gives the views that were handed over, and no release carried the pin order or the abstract.
     - medium
     - The release's views are committed in handoff/ by ``make handoff`` (GDS with its dates cleared and the netlist compressed), and sign-off compares them with each build's (``[[rebuilt]]``). The SPEF stays a built view.
     - sign-off rebuilt check in release run R15
   * - thin timing margins (B3)
     - Setup +3.4 ps at SS at the payload buffer's ``slot_second[182]``: the ingress FIFO's read index drives the 256-bit slot select through five buffer levels (fanout 13 to 52), and its clock arrives 94 ps after the capturing register's. Hold +5.5 ps in shift, worst slew 318.6 ps against 320 ps. The ECO rounds repair setup only below zero, so the reroute's loss of 18.9 ps stands.
     - medium
     - The ingress FIFO's head is selected per 32-bit slice by its own copy of the read index and emptiness (the slot select of R13's worst path off one register), commit a67765d. Sign-off holds a goal of +15 ps at SS.
     - R18 sign-off (runs/r18_branch_balance.rst): setup +20.5 ps at SS, so the goal is met; worst slew 314.3 ps. Open for hold, which is +0.8 ps at FF at a descriptor macro's write data
   * - heavy hold buffering (B4)
     - About 11,370 hold buffers in 86,975 cells (6,236 from the tree stage, 4,595 and 539 in the first two ECO rounds), behind a ``clk`` insertion of 425 ps and a skew of 82 ps at SS. 54.7 mW at the workload, 13.5 mW of it clock.
     - medium
     - Measured on R14 by group and cause (runs/r16_recovery.rst). R16's changes (commits 42819bb to e273250) did not pass sign-off and are off main. On main the first ECO round balances the trunk's branches on the routed wires before its hold repair.
     - open: R18 carries 6,448 hold buffers from the tree stage and 5,044 from the ECO stage, and draws 54.7 mW at the workload (13.7 mW of clock), against the project's goal of 51.5 mW (signoff/pending)
   * - no memory or run-time margin in the flow (B5)
     - The detailed router peaked at 47.2 GB on a 47 GiB machine without swap (R11), a first attempt of R9 was ended by the kernel for memory, the ECO stage takes up to four rounds that each route the whole block, and ``make signoff`` takes 4.6 to 6.5 hours.
     - medium
     - None on main. The router's memory grows with the routed part of the block in its first pass, whatever the allocator's arena count (a trial with MALLOC_ARENA_MAX=2 read 11.3 GB at a tenth against 12.2 GB), so routing only the changed nets or bounding the memory is not done. The third and fourth ECO rounds extract the wires in a child session, since an extraction in the round's session took its router over the machine's memory.
     - open: R18's ECO routers peaked at 45.4 GB, and one attempt of its third round was ended by the kernel at 47.6 GB

.. |workload| replace:: bench run workload
.. |read_stream| replace:: bench run read_stream
.. |checks| replace:: bench run checks
.. |revocation| replace:: bench run revocation
.. |fills| replace:: bench run fills
.. |bursts| replace:: bench run bursts
.. |stalls| replace:: bench run stalls
.. |resets| replace:: bench run resets
.. |reset_min| replace:: bench run reset_min
.. |tap_reset| replace:: bench run tap_reset
.. |mbist| replace:: bench run mbist
.. |mbist_fault| replace:: bench run mbist_fault
.. |placement-run| replace:: placement run
.. |signoff-ir| replace:: signoff ir
.. |floorplan-check| replace:: floorplan check
.. |message-model| replace:: message model
.. |pipeline-model| replace:: pipeline model
