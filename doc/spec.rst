Mazaruni-RMA specification
==========================

Mazaruni-RMA checks every remote memory access from one 200 Gb/s fabric port against a cached capability descriptor and forwards the accesses that pass to the memory-side interconnect. The NIC carries eight of them, one per fabric port. The block ``rma`` is hardened flat in ASAP7 at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, with ten fakeram macros and 66,820 standard cells as synthesized for run P3 (the plan allowed about 50,000, see Sizes and margins). At this size a flat run fits one machine, and partitions would only add budgets between levels.

Ports, flit formats, credits, registers and the outcome of every race are given in the interface specification, which is the reference for verification. This document describes how the block meets them and derives its sizes and margins.

Operation
---------

A request arrives from the link layer on the west edge as a 256-bit header flit followed by up to eight payload flits. The block decodes the header, looks its key up in the descriptor cache and checks the access against the descriptor, while the payload waits in the payload buffer.

- A request that passes takes an entry in the outstanding-request table and leaves on the east edge with the table index as its tag, followed by its payload.
- A request that fails gets a single-flit NACK on the west edge, and its payload is freed unread.
- A miss also gets a NACK, and a miss notice goes north to the translation agent, which installs the descriptor over the 128-bit fill channel.

Memory responses enter on the east edge, find their table entry by index, have their header rebuilt for the link and run west. The final flit of a response retires the entry.

The owner of a region revokes it over ``rvk_``. The block invalidates the cached copy, marks every request in flight that may still use it, and acknowledges once all of them have completed. The owner has bumped the generation in its own table before it revokes, so a later request with the old key misses, or fails the generation check once the agent has refilled the region with the new generation.

The block sustains one flit per cycle each way. Configuration and counters sit behind APB, and memory BIST is started and read through the TAP.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - clock
     - period
     - reset
     - holds
   * - ``clk``
     - 889 ps
     - ``rst_n``
     - everything but the APB registers and the TAP
   * - ``apb_pclk``
     - 5 ns
     - ``apb_presetn``
     - CONFIG, STATUS, the shadow counters, the APB side of the crossings
   * - ``tap_tck``
     - 20 ns
     - ``tap_trst_n``
     - TAP controller, instruction and data registers

The three clocks are asynchronous to each other.

- Each domain has a reset synchronizer of two flops, with asynchronous assertion and synchronous release. In ``test_mode`` it passes the reset pin straight through so that the tester controls reset.
- Every other ``clk`` and ``apb_pclk`` register uses its synchronized reset synchronously, because ASAP7 has no scan flop with an asynchronous reset.
- The clock-gate wrapper ORs its domain's reset into the enable, so a register behind a closed gate still sees the reset edge. The minimum reset length covers the gate's latch.
- The TAP registers are off the scan chains and are cleared asynchronously by ``tap_trst_n``, as IEEE 1149.1 requires with TCK stopped. A board that holds TRST low therefore never starts MBIST.
- The functional ``clk`` logic takes its reset from the synchronized ``rst_n`` and from the MBIST lock. Starting an MBIST run sets the lock, which only ``rst_n`` clears, so the cache and payload macros that BIST overwrites are never used again without a reset. The counters, the ``clk`` side of the APB crossings and the MBIST unit use the synchronized ``rst_n`` alone. In ``test_mode`` the lock is ignored.
- After the functional reset ends, a counter waits until edge 17 before the block grants its initial credits (see Credit start rule in the interface specification). The synchronizer accounts for the first two of those edges.

The crossings are few and narrow:

- CONFIG goes from ``apb_pclk`` to ``clk`` by a request and acknowledge handshake through two-flop synchronizers, and the data is held stable while the request is up.
- SNAPSHOT uses the same handshake. The ``clk`` side copies all 16 counters into holding registers in one cycle, and the APB side loads its shadow registers from them after the acknowledge.
- Two levels reach the APB side through a two-flop synchronizer. One is the ``clk`` reset, during which the APB side holds its transfers and after which it runs them again, CONFIG included. The other is core_in_reset for STATUS, which also covers the MBIST lock.
- The MBIST start is a pulse one TCK period long, many ``clk`` periods, synchronized into ``clk``, and the sequencer starts on its rising edge. The edge detector resets high, so a start level left over from before a reset never counts, and a TAP reset can only lower the level.
- Done goes back to ``tap_tck`` through a synchronizer. The TAP shows results only after it has seen done fall for the new run and rise again, so the results are static when read.
- The MBIST lock goes to ``tap_tck`` through a synchronizer of its own (``u_tap.u_lock_sync``, cleared by ``tap_trst_n`` like every TAP flop). MBIST_CTRL busy is the TAP's own run flag or the synchronized lock without the synchronized done, so it stays 1 through a TAP reset while the run goes on.

Minimum reset lengths and what each reset does alone are in the interface specification, section Resets.

Request pipeline
----------------

Edges are counted from the one that captures the header at the west pins (E1). The hit latency limit is 9 cycles from the header at the west pins to the header at the east pins, and the pipeline takes 7.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - edge
     - stage
     - work
   * - E1
     - ingress
     - West input register. The header goes to the lookup and payload toward the payload buffer. The 8-entry ingress FIFO is bypassed when empty, and its head is presented to the lookup directly.
   * - E2
     - decode
     - Fields registered. The set index is sampled by all eight tag and descriptor macros and registered as two one-hot vectors of 16 for the valid-bit read. Address plus length is computed.
   * - E3
     - tag compare
     - Four 16-bit tag compares. The set's four valid bits are read through the one-hot index beside the macro access, and with the compares they give the hit way. The 128-bit descriptor select takes the lowest way whose tag matches, without the valid bits, split so that each channel between a macro pair does a 2:1 first.
   * - E4
     - check 1
     - base + dlength, address >= base, rights against the opcode, generation equal.
   * - E5
     - check 2
     - address + length <= base + dlength with carries, verdict.
   * - E6
     - dispatch
     - Table entry allocated from a free index found a cycle early. NACK or forward, egress select.
   * - E7
     - egress
     - Header in the east output register.

The check rules and their order are in the interface specification, section Request checks.

The descriptor select leaves the valid bits out because they come late in E3, and it is exact all the same. A fill overwrites the way that holds its region valid, or else takes the lowest invalid way, so a valid copy of a region always sits in the lowest way that holds its tag. An assertion in the RTL checks this on every hit. Fills and revocations have their own tag comparators and a one-hot set index registered before their grant. Before this change the valid-bit read fed the hit, the descriptor select and the fill write enables and missed timing by 80 ps at placement (run P2).

Cache port
~~~~~~~~~~

The eight cache macros have one port each, shared by headers, fills, revocations and re-reads.

- A header that can enter E2, or a held header that must read its set again to advance, has the port. Fills and revocations use the other cycles.
- A fill takes two consecutive port cycles, a tag read and then a tag and descriptor write, and nothing separates them. A revocation takes one.
- Operations may delay the headers once. That one delay is used up by any header held back by an operation's port cycle, whatever the cause (a forced access, a stall cycle, or the second cycle of a fill started in an idle cycle), and by a held header that must read its set again.
- The delay is restored at an edge whose cycle had no flit in the ingress FIFO, payload flits included, and no header in the input register. A payload flit alone in the input register counts as empty.
- A revocation starts in any idle cycle, because it delays nothing.
- A fill starts in an idle cycle in which the current packet still owes two or more payload flits (``payload_owed``, a flop set from the next value of the ingress flit count). No header can reach the lookup in the fill's second cycle then, so the start delays nothing.
- In any other idle cycle a fill starts only while the ingress FIFO was empty in the cycle before (``ing_empty_last``) or the delay is unused. Its second cycle may then hold back a header that arrives, which uses the delay up.
- An operation takes any stall cycle, one in which E2 holds a header that the pipeline stalls (``stall_start`` is ``e2_stalled``), whatever the state of the delay. The held header reads its set again in the first free port cycle after the stall releases, which uses up the delay and costs it one cycle, or two when a fill took the last stall cycle and its write cycle comes first. A stalled header has no latency bound, and the headers behind it wait for the stall anyway.
- An operation that has waited 32 port cycles takes the port anyway, again only while the delay is unused.
- Macro outputs are valid only in the cycle after a read. A header held in E2 or E3, by a stall or by a taken port, reads its set again before it advances.
- An operation's key stands from the cycle before it is offered to the port until it decides, so the granted set comes from a register and the queue's read path stays off the macro address.

With these rules at most two stolen port cycles stand ahead of a hit that no stall holds back, so hit latency stays at 9 cycles or less under the conditions given in the interface specification, section Throughput and latency. The bench's largest hit latency is 8 cycles (bench at commits 6ce3b42 and c512a0e). Without a stall the link brings at most 69% of the flit rate (see Sizes and margins), so the FIFO drains and the waiting operation goes. During a stall the operation at the head of the queue is granted in the first stall cycle in which it is offered (``op_valid``), as no header can arrive at an E2 that is held and no other operation is deciding. In a lasting stall a fill is granted every 4 cycles (grant and read, write, ``op_done`` and pop, issue of the next). After a revocation the next operation is offered 7 cycles after the grant when the acknowledge waits for no snapshot and has a credit, or 5 when the revocation is refused.

The payload rule came after placement. In a stream of 8-flit writes at one flit a cycle, a fill started idle holds one header back a cycle, which uses the delay and leaves one flit in the FIFO in every later cycle. Without the rule a second fill, and every revocation queued behind it, then waited until the link left a gap, although 8 of every 9 cycles need no port. With it a fill waits at most 2 cycles in that stream and a revocation at most 1. Only packets with at most one payload flit, sent without a gap after a delay, still hold fills back. The interface specification states that condition and the acknowledge bound that follows.

The macro address is driven by one multiplexer from registers in every case. Routed timing of run R2 missed by 69.5 ps from the FIFO's valid bits through ``empty``, the 256-bit head bypass, ``hdr_valid``, the port select and one set net that fanned out to all 64 address pins over 143 um. The design therefore registers, one cycle early and with no added stage:

- the FIFO's emptiness, from the next valid bits, as the bypass select
- ``hdr_valid``, from the next head and the next flit count
- the arriving header's set (region[7:0]) from the FIFO's next head, once for each tag and descriptor pair and once for the valid-bit index. The copies carry the ``keep`` attribute, since synthesis merges equal registers.
- the fill's write cycle and the 32-cycle wait, which take part in the select

The port selects are now a few gates from registers, and each set copy drives the two macros of its pair. The RTL asserts that every copy equals the value it replaces.

The plan had a lookahead from the west pins (``hdr_next``) that let a fill start whenever no header arrived in the next cycle. It put the 400 ps west input delay on the fill start, the macro address and the FIFO pop, and missed timing by 336 ps at the first placement (run P1), so it was removed. The delay must count payload flits as well as headers. With headers only, the pipeline model finds a hit of 10 cycles. A forced fill holds a write header back 2 cycles, and a second fill starts while that header's payload flits drain ahead of the watched hit (see Protocol models). The ingress FIFO's ``header_waiting`` therefore counts every stored flit, whatever its name suggests.

Stalls
~~~~~~

E6 stalls when the table is full, the egress cannot take the request, or the NACK FIFO is full. E6 holds two requests, so the stall can be registered and the ready signals reach only that stage. A stall holds E2 to E5 and the ingress FIFO, and a full FIFO withholds ``lnk_req_credit``. Nothing is NACKed for lack of space.

Descriptor cache
----------------

The cache holds 1,024 descriptors, 4-way set associative over 256 sets. The tags are in four 256x32 macros and the descriptors in four 256x128 macros, one macro of each per way, and all eight are read for every header.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - bits
     - field
   * - tag (256x32)
     - [15:0]
     - tag, region[23:8]
   * -
     - [23:16]
     - generation
   * -
     - [31:24]
     - 0
   * - descriptor (256x128)
     - [127:0]
     - the layout of the fill's second beat (base, dlength, rights, generation, owner)

The set index is region[7:0], and a slot is {set, way}, 10 bits.

- The 1,024 valid bits are flops beside the pseudo-LRU state. A reset clears the whole cache in one cycle, and a revocation clears a bit without writing a macro. The macros themselves are never cleared.
- The pseudo-LRU is a three-bit tree per set (768 flops), updated on every hit and every fill. The valid bits and pseudo-LRU bits are clock-gated in groups of 16 sets. Back-to-back hits to one set forward the update, so the second sees the first.
- A fill reads the set's tags in its first port cycle, chooses the way by the rule in Cache contents of the interface specification, and writes the tag and descriptor words in its second. If the chosen way held another valid region this is an eviction, and the slot event below marks the requests that used it.

Payload buffer
--------------

Two 64x256 macros serve as one 64 x 512-bit single-port store. A write puts a pair of flits in both macros at one address (flit 2k in macro 0, 2k+1 in macro 1), and a read takes a pair out. Capacity is 128 flits, allocated in pairs, and a payload of odd length leaves half a pair unused.

Reads have the port first. A 9-flit packet flips the pair phase at every packet boundary, so at some edge the buffer must both read the last pair of one packet and write the first pair of the next. With a single staging register per side the write stream would fall to 9 flits in 10 cycles. The buffer therefore keeps two 256-bit staging registers on each side.

- On the write side a complete pair can wait one cycle.
- On the read side the first read of a packet can be taken a cycle early when its parity is wrong, because the verdict is known at E5.

On a NACK the packet's slots are freed unread. On a pass the header leaves without waiting for its payload, and its flits follow on ``mem_req_`` as they arrive from the link, a pair at a time, and as memory credits allow. A packet that the link pauses in therefore has gaps, and the egress takes no other request until its last flit has left. The payload length rules (exact flit count, zero fill, dropped extras) are applied at the ingress, before the buffer, as given in the interface specification, section Payload length.

Outstanding-request table
-------------------------

The table has ``OT_DEPTH`` entries in flops, 96 by default and legal from 96 to 192, each of 57 bits. The depth was set at the first synthesis (see Sizes and margins). A forwarded request allocates one, and the ``eop`` of its memory response retires it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - field
     - bits
     - use
   * - valid
     - 1
     - entry in use
   * - snapshot
     - 1
     - a revocation waits for this entry
   * - stale
     - 1
     - its slot was evicted after the check
   * - slot
     - 10
     - set and way of the descriptor it was checked against
   * - generation
     - 8
     - generation of the request's key
   * - requester id
     - 12
     - response header
   * - transaction tag
     - 16
     - response header
   * - opcode
     - 8
     - response header

A response looks its entry up by index with one 96:1 read, registered, and rebuilds the link response header from it.

One slot comparator array serves every slot event. Its source register is copied four times, one copy per quarter of the table, so no net drives more than 240 of the 960 compare inputs, and the match of all entries is captured in one cycle. Requests in E3 to E6 carry slot, stale and snapshot bits and are matched in the same cycle as the entries.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - slot event
     - raised by
     - effect at the next edge
   * - REVOKE_HIT
     - a revocation that hits and is not refused
     - snapshot on every entry and pipeline request whose slot matches or whose stale bit is set
   * - REVOKE_MISS
     - a revocation that misses
     - snapshot on every stale entry and stale pipeline request
   * - EVICT
     - a fill that evicts a valid slot
     - stale on every entry and pipeline request with that slot

A snapshotted pipeline request carries its bit into the entry it allocates, or drops it if it is NACKed. ``ot_snap_any`` and ``pipe_snap_any`` are registered ORs of the snapshot bits, and the revocation controller samples them no earlier than 3 cycles after the event.

Revocation protocol
-------------------

Fills and revocations share one queue in arrival order, with room for four fills and four revocations, which the initial credits enforce (eight fill beats and four revocations). The queue head is sent to the lookup as an operation and waits for the cache port.

- On arrival, a revocation (R, g) drops every queued fill of R with a generation of g or lower, and enters the revoked-key filter, which keeps the last four revoked keys. A fill (R, f) that arrives later with f at or below a filtered generation of R is dropped. This catches an old fill that was still on the wires when the revocation arrived, as long as fewer than four later revocations overtake it (see Integration rules in the interface specification).
- A fill executes as described under Descriptor cache.
- A revocation reads the set's tag and descriptor words in one port cycle. On a hit whose descriptor names another owner or lacks the owner-may-revoke right it is refused and acknowledged at once. Otherwise it clears the valid bit if the cached generation is g or lower and raises REVOKE_HIT. On a miss it raises REVOKE_MISS.
- The acknowledge is sent when no snapshot bit remains in the table or the pipeline. It carries generation g + 1, or status RETIRED for g = 255. Generation 255 is final, because a wrap to 0 would make old keys valid again.
- One revocation is handled at a time, and the queue waits behind it.

Stale bits make a revocation wait for requests that were checked against a slot that has since been evicted, whichever region now holds it. This is conservative. A revocation may wait for unrelated requests, but never acknowledges ahead of one that used the revoked descriptor.

The outcomes at the pins, including the races between fills, revocations and requests, are in the interface specification, section Where requests meet.

Protocol models
~~~~~~~~~~~~~~~

The revocation protocol is checked with two small Murphi models, at the smallest sizes at which requests collide. ``make model`` runs them with rumur 2025.02.02 on 2 threads, with the generated C built at -O2 and a limit of 300 s a run. Both models have one set of one way, so with two regions every fill of the other region is an eviction. The message model steps through the messages at the ports, and any message that a state does not expect is an error. The pipeline model steps E1 to E7 edge by edge with the table, the queue and the port rules of Cache port.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 11 9

   * - run
     - size (device in parentheses)
     - checks
     - states
     - time
   * - message model
     - 2 regions, 2 table entries (``OT_DEPTH``), generations 0 and 1 (1 stands for 255), filter of 4, 2 fill beat credits (8), 2 revocation credits (4), 1 acknowledge credit
     - no access under a revoked generation reaches memory after its acknowledge, fills and revocations take effect in arrival order, every revocation is acknowledged with the right status and generation, no deadlock over a reset of ``clk`` alone
     - 3,465,222
     - 85 s
   * - pipeline model
     - 2 regions, 2 table entries, 1 ingress flit, no payload, forced access after 2 port cycles (32)
     - a held header never compares another read's macro outputs, no request under an acknowledged revocation leaves for memory, every revocation is acknowledged, an operation at the queue head never waits through a stall cycle, no deadlock
     - 4,113,970
     - 231 s
   * - pipeline model, latency size
     - 1 region, 1 table entry, 3 ingress flits, 1 payload flit a request (8)
     - as above, and a hit leaves within 9 cycles unless a table-full, NACK-FIFO-full or memory-credit stall has met it since the block was last empty of headers
     - 1,966,643
     - 149 s

All three pass with the port rule of the RTL, with no error and no deadlock. ``make model`` also runs the pipeline model with the stall rule of the table below taken out, which must stop on its check (6 edges, on one thread so that the trace is a shortest one). The pipeline run takes 231 of its 300 s, so it has little room to grow at this size. The payload rule of Cache port needs two payload flits a request before it can act, and at 3 ingress flits that size did not finish in 8 minutes (over 17 million states), so a run at the latency size with 2 ingress flits and 2 payload flits a request checks it instead. Its search, safety and latency checks only, reached all 8,770,913 states in 252 s without an error. A liveness proof at that size had not finished after 10 minutes, so the run is outside ``make model``. A fourth run at the latency size with 3 payload flits a request and 4 ingress flits, safety checks only, is also outside ``make model`` because of its length. With the present port rule it was stopped at 1,800 s with about 154 million states explored, 20.8 million still queued and no error, so it is undecided. The port rule before operations took any stall cycle passed it with 67,347,471 states.

The message model leaves out:

- pipeline timing (lookup, check and forward are one step), bounds and rights checks, link responses, NACKs and payload
- the pseudo-LRU (one way, so the victim is fixed), malformed fills and CONFIG.notice_enable
- link, memory and miss credits (memory keeps one access a table index, and the notice FIFO holds one and drops when full) and credit pulses in flight (a freed entry returns its credit at once)
- the ``apb_presetn`` and ``tap_trst_n`` resets
- more than one unacknowledged revocation a region, and a filter overflow, which cannot happen at this size

Requests carry the cached generation, since any other is NACKed and changes nothing. REFUSED comes from a descriptor without owner-may-revoke, and an owner mismatch takes the same path in the block.

The pipeline model leaves out:

- reset, REFUSED and generations (a revocation revokes every copy of its region so far, and the message model covers a newer fill ahead of a revocation)
- bounds and rights (a hit passes or is NACKed by free choice), the payload buffer (it never fills), the NACK FIFO and memory credits (free inputs), and response timing (a response retires its entry at any edge after its request left)
- the pseudo-LRU, more than one set or way, E1 to E2 credit timing (credits equal the ingress room) and the counters
- forced access after 32 port cycles (it uses 2), and packets that end short, whose padding flits the RTL counts as owed
- the E6 hand-off, which it treats as a combinational stall of E2 to E5, where the RTL stops on a registered hold with a spare register in E6, so the cycles in which the port sees a stall differ

The checker watches one request at a time for its generation and its latency. This is sound because any request can be the watched one. At the latency size a request has at most one payload flit, which is too small to show that the ingress emptiness must count payload flits. Only the longer run above shows that.

What the models found:

- The pins-only lookahead of the plan let a hit take 10 cycles. A forced fill holds a write header back 2 cycles, and a second fill starts while the FIFO head is that header's payload flit with the watched header behind it. The first fix widened the lookahead, which could not meet timing, so the RTL and the model now use the rule in Cache port. Replayed under it, that trace ends at 9 cycles and the case of three stolen port cycles from the design review at 8.
- The revoked-key filter holds a late fill only for four revocations. With the filter cut to one key, a fill beat of (A, 0) still on its way is overtaken by the revocation of (A, 0), which is acknowledged, and by a revocation of (B, 0), which pushes A out of the filter. The fill then installs generation 0 after its acknowledge, and a request with key (A, 0) is forwarded. This gives the integration rule on ``fill_`` and ``rvk_`` in the interface specification.
- A fill may start on the FIFO emptiness of the cycle before instead of the present cycle, which takes the FIFO's valid bits off the macro address. Every run passes with it. A fill started on owed payload must see two owed flits. With one, it can start on the last payload flit after the delay is used, its write cycle holds the next header back once more, and a hit takes 10 cycles.

Each rule below was taken out of a copy of a model, which then failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - rule
     - model
     - failure without it
   * - revoked-key filter at revocation arrival
     - message
     - a late fill is installed after its revocation
   * - acknowledge waits for snapshots
     - message
     - an access under a revoked generation reaches memory after DONE
   * - a revocation miss snapshots stale entries, and an eviction marks the table and E3 to E5 stale
     - both
     - the same
   * - requests in E3 to E5 snapshotted, and an event applied to the E5 register is carried into the allocated entry
     - pipeline
     - the same
   * - a held header reads its set again
     - pipeline
     - it compares stale outputs, and then an access under a revoked descriptor follows
   * - the acknowledge decided no earlier than 3 edges after the slot event edge
     - pipeline
     - at 2, a request under the revoked descriptor leaves for memory after the acknowledge
   * - forced access only while the delay is unused
     - pipeline
     - hit latency 10
   * - a fill in an idle cycle only with the FIFO empty in the cycle before, the delay unused or two payload flits owed
     - pipeline
     - hit latency 10
   * - a fill's second cycle that holds a header back uses the delay
     - pipeline
     - hit latency 10
   * - the FIFO emptiness counts payload flits
     - pipeline, 3 payload flits
     - hit latency 10
   * - a fill on owed payload only with two or more flits owed (one instead)
     - pipeline, latency size
     - hit latency 10
   * - an operation takes any stall cycle (only while the delay is unused instead)
     - pipeline
     - an operation waits through a stall cycle (6 edges). With the check relaxed to 4 stall cycles in a row the model still fails, with a header waiting in the FIFO, so the wait lasts as long as the stall

The rule that a re-read uses the delay is not shown necessary at these sizes, and the model passes without it. It is kept because the re-read is a header delay that the latency bound has to count. A revocation restricted like a fill in idle cycles also passes, and the RTL leaves revocations free.

Responses, NACKs and notices
----------------------------

Memory responses enter an 8-entry FIFO on the east edge, take the table lookup and run west through two register stages in the band north of the payload buffer and over the macro group. The table index comes only in the header flit and is held until ``eop``, because the interconnect never interleaves packets.

NACKs are single flits queued in an 8-entry FIFO at the west edge and merged between response packets, never inside one. When both wait they take turns. Link credits are spent at the merge, so nothing west of it ever stalls. A miss also sends a notice on ``miss_`` through an 8-entry FIFO when CONFIG.notice_enable is set. A notice that finds the FIFO full is dropped and counted, because the translation agent will see the next miss of the same region anyway. A response whose index names an entry that is not valid is dropped up to its ``eop`` and counted.

Configuration and counters
--------------------------

CONFIG, STATUS and the shadow counters sit in ``apb_pclk``. The 16 counters count in ``clk`` from a pulse vector that the units drive, and each adds at most one a cycle. A write to SNAPSHOT copies all of them to the APB side at once. The register map and the counter events are in the interface specification, section APB registers.

Test
----

Scan
~~~~

Every ``clk`` and ``apb_pclk`` flop is on one of 16 scan chains of equal length, within 2%. Chains are stitched in placement order, with a DLLx1 lockup latch wherever a chain crosses between the two clocks. The TAP flops stay off the chains. The scan ports stand in the RTL with their outputs tied low until insertion.

The tester keeps ``rst_n`` high through every at-speed capture and tests the reset paths with captures at the shift rate. The capture constraints hold ``rst_n`` at 1 for that reason. In ``test_mode`` the reset bypass puts the ``rst_n`` pin, with half the period as its budget, on the synchronous reset of every ``clk`` flop along the strip, which missed by 91 ps over 1,784 endpoints at placement (run P2, commit f4515bd).

Clock gating
~~~~~~~~~~~~

Clock gates are ICGx1 cells behind one wrapper in the RTL, with ``scan_en`` as test enable and the domain reset ORed into the enable. The request fields of each table entry are gated, as are the valid bits and pseudo-LRU state, the APB registers, the MBIST unit and the payload staging registers. Gating is what keeps the flop clock power of the write stream within the IR budget. In the layout each gate becomes ICGx5 copies, one for each cluster of at most 12 of its registers and 20 um across, that share its enable and test enable (see Clocking).

Memory BIST
~~~~~~~~~~~

One sequencer in ``clk`` tests all ten macros in parallel at speed. It is started and read through the TAP. The algorithms and their order follow the article on choosing memory test algorithms for the 1645RU5 SRAM ("Young Scientist", No. 10 (114), May 2016, Technical Sciences), in its sections on the Checkerboard, March C and March RAW test algorithms and their tables of detected faults (Tables 2 to 4). As the article recommends, March RAW runs last, after the checkerboard and March C have exercised the array.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - step
     - elements
     - operations
   * - checkerboard
     - ⇑(w CB); ⇑(r CB); ⇑(w ~CB); ⇑(r ~CB)
     - 4N
   * - March C-, solid background
     - ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)
     - 10N
   * - March C-, checkerboard background
     - the same with 0 = CB and 1 = ~CB
     - 10N
   * - March RAW, solid background
     - ⇕(w0); ⇑(r0,w0,r0,r0,w1,r1); ⇑(r1,w1,r1,r1,w0,r0); ⇓(r0,w0,r0,r0,w1,r1); ⇓(r1,w1,r1,r1,w0,r0); ⇕(r0)
     - 26N

The article runs its checkerboard as a 2N pass repeated with inverse data, which is the 4N here. Its March C is the 10N form, which the controller implements as the March C- elements above. CB is the checkerboard pattern, in which bit i of word a is (i + a) mod 2.

- The sequencer sends a two-bit pattern (even and odd bit columns) that each wrapper repeats across its word, so one sequencer serves words of 32, 128 and 256 bits.
- The BIST multiplexers sit in the SRAM wrappers on address, write data, write enable and chip enable. The comparator taps the read data with one extra load, so no multiplexer lands on the descriptor read path of E3.
- The 64-word payload macros are disabled above address 63.
- Each macro keeps a fail flag and the first failing address, read through the TAP data register MBIST_STATUS.
- Starting a run sets the MBIST lock described under Clocks and resets.

The kit's behavioural models OR a write into the old word, and the 64x256 macro ships no model, so the bench uses the block's own models of the three macros, in which a write replaces the word and a read during a write returns the old word.

TAP
~~~

The TAP is an IEEE 1149.1 controller on ``tap_tck`` with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. It has no boundary-scan register. Its instructions and data registers are in the interface specification, section TAP.

Floorplan
---------

The block sits in a strip between the transport engine to the north and the port logic to the south, 446.2 x 102.1 um with a core of 441.9 x 97.7 um (4.52:1) in runs P1 to P3, with the long edge east-west. Requests flow west to east along the south half, and responses east to west along the north half. The core is sized from the synthesized area at 50% utilization, with the height rounded to row pairs and kept at least 8 um above the tallest macro. A margin of 2.16 um on every side puts the core's corner on the M4 track grid, so the macros' M4 pins land on tracks. Positions are measured from the core's west edge. The macro positions are those of the placed runs, and the logic bands are where placement is expected to put each unit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - x (um)
     - contents
   * - 0 to 30
     - link input and output registers, ingress FIFO, header decode, NACK merge
   * - 30 to 173.6
     - cache macro group, with the tag compare, the descriptor way selects, BIST multiplexers and comparators in its channels
   * - 173.6 to 195
     - check, dispatch, response stage
   * - 195 to 284.5
     - payload buffer macros on the south edge about a 23 um channel that holds their staging registers, BIST multiplexers and hold buffers, with a logic band above
   * - 285 to 380
     - outstanding-request table and its comparator array, response lookup
   * - 380 to 441.9
     - east input and output registers, egress multiplexer, credits

Every fakeram input needs room for about five hold buffers beside its pin (the abstract views ask 50 ps of hold), so every macro pin edge faces a channel of at least 20 um. The fakeram pins are on M4 along one side edge, the west edge in R0, so each pair of macros is mirrored about a shared channel, the west macro in MY and the east macro in R0. No macro is rotated by 90 degrees.

The 256x128 macros are 84 um tall and span the strip, so the macro group is a wall that the buses cross on M6 over the macros, which block M1 to M4 only. All macros sit on the south edge, which leaves a band of at least 8 um under the north edge for the ``fill_``, ``miss_`` and ``rvk_`` pin registers and for cells to pass.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - x (um)
     - column
     - orientation, pins facing
   * - 30.0 to 46.7
     - descriptor way 0
     - MY, east
   * - 46.7 to 66.7
     - channel 1
     - 2:1 select of descriptor ways 0 and 1
   * - 66.7 to 83.4
     - descriptor way 1
     - R0, west
   * - 83.4 to 91.8
     - tag ways 0 and 1, stacked (2 x 42 um)
     - MY, east
   * - 91.8 to 111.8
     - channel 2
     - four tag compares, hit way
   * - 111.8 to 120.2
     - tag ways 2 and 3, stacked
     - R0, west
   * - 120.2 to 136.9
     - descriptor way 2
     - MY, east
   * - 136.9 to 156.9
     - channel 3
     - 2:1 select of descriptor ways 2 and 3
   * - 156.9 to 173.6
     - descriptor way 3
     - R0, west
   * - 195.0 to 228.3
     - payload macro 0
     - MY, east
   * - 228.3 to 251.3
     - payload channel (23 um)
     - staging registers, BIST multiplexers
   * - 251.3 to 284.5
     - payload macro 1
     - R0, west

The plan gave the macro group 30 to 155 um. Six macro columns of 83.6 um and three 20 um channels need 143.6 um, so the group runs to 173.6 um and the band for check and dispatch shrinks from 40 to 21.4 um. The tag compare sits in the middle channel, and the hit way reaches the two descriptor channels about 45 um to either side. The payload pair is 2 x 33.25 um about a 23 um channel, 89.5 um of the 90 um slot.

Pins are on M4 on the west and east edges and on M5 on the north and south edges, spread evenly over their spans:

- West: ``lnk_req_`` in the south half and ``lnk_rsp_`` in the north half, 520 pins.
- East: ``mem_req_`` in the south half and ``mem_rsp_`` in the north half, 520 pins.
- North: ``fill_`` and ``miss_`` over the cache macros, ``apb_`` over 50 um in the middle, ``rvk_`` from the east edge of the payload buffer to 35 um from the east edge, 412 pins.
- South: ``clk`` and ``rst_n`` in the middle, the TAP just west of them, ``scan_en`` and ``test_mode`` just east, and ``scan_in[i]`` and ``scan_out[i]`` together in the i-th sixteenth of the edge, 41 pins.

Placement and routing
---------------------

- Every cell keeps a free site on each side in legalization (two in global placement), so the router can reach the M1 pins from M2. The padded cells fill about 63% of the free core.
- Global placement is timing- and routability-driven, with a target density at the padded utilization, so the cells spread evenly. A density screen over the outstanding-request table (run R4) thinned the table to half the density of the other logic but did not lower the router's markers and slowed its second pass, so it was taken out again.
- Global routing keeps back 65% of M2, 55% of M3, 40% of M4, 30% of M5 and 10% of M6 and M7, so that the long nets move up to M5 to M7 and the lower layers are left to pin access and the grid's via stacks. Signals and clocks use M2 to M7.
- Hold is repaired after the tree on placement parasitics and in the ECO stage on extracted wires. Setup is repaired after global placement, at the tree, at global route and in the ECO stage.
- The ECO stage runs in four rounds. A later round that finds no setup, hold, slew or load miss on the functional constraints, and no router marker left by the round before, passes the database on unchanged. One with markers but no miss routes the nets named at the markers again and repairs nothing. Otherwise a round repairs slew, setup and hold on the functional constraints, the first round after the clock steps under Clocking, then hold with the constraints switched to shift, and routes the touched nets again. The first round works on the extracted wires of the route stage and each later round on those of the round before, so the buffers that one round adds are judged on their routed wires by the next. The third and fourth rounds extract those wires again in a session of their own, after giving a suffix to any net named like an instance, because the SPEF's inner nodes (``net:index``) of such a net read as that instance's pins. A net that a round creates or changes is estimated from the placement until it is routed. The setup repair keeps a margin of 20 ps for the wires that change when the touched nets are routed again. It makes no pin swap, because a swap reroutes both nets, and no buffering or buffer removal, because both need whole global routes, which the routed database does not hold.
- After the slew repair, a load that is still over the limit at the end of a long wire gets a buffer halfway along it, since the repair judges a net by the slew at its driver.
- The touched nets are routed again by an incremental global route that weighs each layer's resistance for the tenth of nets with the least slack, and then by the detailed router. Without it, the layer assignment prefers the lower layers, and in R12 two long nets of the path to ``hdr_valid`` went down to M2 to M4 and the path missed setup by 87 ps.
- Before the setup repair, a cell of a failing path that lies off the box between its neighbours on that path, by more than 40 um there and back, is moved to the nearest point of the box (R9: ``_107915_`` at x 51 um between cells at 145.6 and 152.2 um on the path to ``hdr_valid``).

Clocking
--------

- The ``clk`` root is the south-middle pin. A balanced trunk of BUFx16f buffers, a three-level H-tree in the band of rows above the macros, runs along the strip to eight taps an eighth of the core width apart. Its nets are routed on M2 to M7 like every other clock net.
- Each tap drives two branches, one to the registers of its eighth of the core and one to its clock gates, so the gates get their clock a few levels ahead of their registers. The register branch of each eighth then takes delay buffers, one at a time and at most eight, until its registers arrive on average no more than 10 ps ahead of its gated registers at the slow corner.
- Each clock gate is copied once for each cluster of at most 12 of its registers and 20 um across, and each copy, an ICGx5 beside its cluster, drives its registers without a tree; CTS builds the trees from the taps to the registers and to the gate copies. With one gate and one tree a table entry, whose registers spread over the whole table, the trees of all entries met at the table's centre (R6: 32 clock cells in one 4 x 4 um bin, and 28 of its 35 router markers).
- The ten macro clock pins are hung on the register tree after CTS, each on the nearest leaf net that clocks registers and has no clock gate above it, so each macro is clocked with the registers around it. Where that leaves a register on the same leaf net over 50 ps of clock slew at TT, the first ECO round gives the macro pin a buffer of its own beside the leaf driver (eight of ten in R8).
- The trunk's taps are alike, but their routed wires are not. The first ECO round therefore starts by measuring each of the 16 branches on the route's extracted wires. A branch whose registers arrive on average more than 15 ps from the mean over all registers at the slow corner loses the last of its delay buffers, when late, or gains a BUFx4 at its root, when early, for at most three rounds. On R17's route the branch means spread from -39.4 to +41.3 ps about the mean, and the west registers drew hold buffers into the ingress corner.
- The first ECO round also raises the drive of every tree buffer whose sinks see more than 50 ps at TT, up to BUFx24, and of the leaf driver of every port register more than 40 ps after the mean clock arrival. Register clock pins still over 55 ps at TT then get a BUFx12f of their own among them, and a port register more than 40 ps ahead of the mean that hangs on an inner tree net moves to the nearest leaf below it. These steps keep the sign-off limits of 60 ps and 44.45 ps with some margin for the rerouted clock nets.
- Clock wires are estimated with M5 resistance until they are routed.
- ``apb_pclk`` and ``tap_tck`` drive small local trees near the APB registers and the TAP.
- In shift ``clk`` and ``apb_pclk`` run at 10 ns from one scan clock, and ``tap_tck`` at 20 ns. Delay buffers at the root of ``apb_pclk`` bring its mean insertion to that of ``clk`` at the slow corner, since the handshake synchronizers and ``scan_out`` see the difference as skew (R2 missed shift hold by 146.6 ps with ``apb_pclk`` 151 ps early). The lockup latches cover what remains where chains cross.

Power
-----

- Rails are on M1 and M2. Straps of both nets alternate on M5 to M9, each layer joined to the next only where their straps cross, as in the table below.
- Signals are routed on M1 to M7 only, and M8 and M9 carry only the grid. M6 keeps its tracks between its own sparse straps for the buses over the macros, because no via stack runs through it.
- The bump sites are a 50 um square array with VDD and VSS in a checkerboard. Rows are at 25 and 75 um from the die's south edge and columns at 25 um from the west edge and every 50 um after that, so the strip sees 2 rows of 9, 9 bumps a rail. This chip lattice is assumed and is an integration constraint.
- Ten strap pairs of M8 and M9 fit a bump pitch, and every bump centre falls midway between a VSS and a VDD strap, so a 16 um pad lands on three straps of its own net on each layer. The sources given to sign-off are the nine crossings of those straps under each pad.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 22

   * - layer
     - width, gap (um)
     - pitch of a pair (um)
     - share of the layer's tracks
   * - M5, core
     - 0.12, 0.072
     - 8.1
     - about 6%
   * - M5, macro-group channels
     - 0.12, 0.072
     - one pair more inside each halo
     - about 2% of a channel
   * - M5, over macros
     - 0.12, 0.072
     - 5.4
     - about 9%
   * - M6
     - 0.288, 0.096
     - 8.64
     - about 10%
   * - M7
     - 0.544, 0.096
     - 5.4
     - about 25%
   * - M8, M9
     - 1.5, 1.0
     - 5.0
     - grid only

- Cells are LVT first, flops and clock buffers included. SLVT stays at or below 32% of instances.

The IR limit is 3% per rail at 1.25 times the larger of the sustained write stream and parallel MBIST. Static drop is linear in current, so the drop at 1x power is held to 3% / 1.25 = 2.4%. Sign-off takes the activity of the sustained write stream and adds every macro at its full figure as if accessed every cycle. Parallel MBIST draws more, so the project's own check solves both cases. It runs the bench's workload and MBIST runs on the final netlist in a gate-level simulation (Verilator with the kit's cell functions) and takes each case's activity over 400 cycles of its steady state, after 1,000 flits of the write stream and inside March C- on the solid background. On R2's final netlist:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - case
     - cells
     - macros
     - total
   * - sustained write stream
     - 24.9 mW
     - 22.8 mW
     - 47.7 mW
   * - parallel MBIST
     - 59.9 mW
     - 22.8 mW
     - 82.7 mW

MBIST is the larger case because the MBIST lock holds the functional reset, which the clock-gate wrapper ORs into every enable, so every gate is open and all 19,000 flops are clocked in every cycle (clock tree 30.8 mW, flop internal power 22.0 mW). The IR case is therefore 1.25 x 82.7 = 103.4 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18

   * - macro
     - count
     - figure
     - total
   * - 256x128 descriptor
     - 4
     - 3.0 mW
     - 12.0 mW
   * - 64x256 payload
     - 2
     - 3.0 mW
     - 6.0 mW
   * - 256x32 tag
     - 4
     - 1.2 mW
     - 4.8 mW
   * - all macros
     - 10
     -
     - 22.8 mW

The fakeram Liberty carries a placeholder clock-pin energy of 1.345 pJ an edge, about 3 mW a macro at 1.125 GHz, which would count on top of these figures. Sign-off therefore reads a run-time copy of each macro's Liberty without its power groups and adds the figures above.

With 9 bumps a rail the budget is tight. The first grid, with M8 and M9 straps only under the bump rows and columns and M5 straps at 5.4 um, read 12.4% on VDD and 16.3% on VSS in the project's own IR check on the placed design, because M5 carried the current about 25 um to the nearest M8 strap. Full M8 and M9 meshes fixed that. Those figures rested on an estimated activity (every input toggling half the cycles, 188.9 mW), almost four times the 50.4 mW that sign-off measures in the write stream, and the 2.7 um M5 pitch chosen on them put a via stack from M2 to M5 at every crossing of an M5 strap with a rail, about 42,600 in all, which closed M3 and M4 tracks in every row.

The M5 pitch is derived from the measured case instead. On R2's placement, with the logic scaled to the measured write stream (27.6 mW) and every macro at its figure (22.8 mW), the own check at 1.25 times that power reads:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - M5 pitch (um)
     - M2 to M5 stacks
     - VDD drop
     - VSS drop
     - worst point
   * - 2.7
     - 42,596
     - 1.02%
     - 1.06%
     - tag macro feed
   * - 5.4
     - 21,298
     - 1.03%
     - 1.06%
     - tag macro feed
   * - 8.1
     - 14,145
     - 1.32%
     - 1.53%
     - cells between the descriptor macros
   * - 10.8
     - 10,729
     - 1.95%
     - 1.87%
     - cells between the descriptor macros

Up to 5.4 um the drop is set by M5 to M9 and by the macros' own feed. From 8.1 um the M1 and M2 rails take half of it, worst in the 20 um channels of the macro group, where the rails are cut at the macro halos and fed from one side. The first choice was 8.1 um on the write stream alone (run R3). The measured MBIST case then showed the channels' weakness at full scale, on R2's final layout at 1.25 times each case's measured power:

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - grid
     - stacks
     - MBIST VDD, VSS
     - write VDD, VSS
     - worst point
   * - M5 at 2.7 um
     - 42,596
     - 1.57%, 1.52%
     - 0.98%, 1.03%
     - table
   * - M5 at 5.4 um
     - 21,298
     - 2.33%, 2.12%
     - 1.77%, 1.28%
     - first channel
   * - M5 at 8.1 um
     - 14,145
     - 3.34%, 3.36%
     - 1.80%, 1.69%
     - first channel
   * - M5 at 8.1 um and a strap pair inside each halo of the three channels
     - 15,960
     - 2.92%, 2.85%
     - 1.59%, 1.65%
     - table

The grid of the last row is the flow's from run R4 on. The channel pairs take the channels to 1.42% and 1.45%, and the worst point moves to the outstanding-request table, which is left only 3% under the limit in power. Straps over the table would put stacks in the router's worst area, so the remaining lever there is clock power in MBIST (every gate is held open by the lock), which is a change of the RTL and is not made. The figures rest on R2's layout; the own check on each final layout is the one that counts.

Sizes and margins
-----------------

Area and outline. The plan's figures are estimates from the abstract views. The measured ones come from the synthesis and placement of run P3.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - plan
     - run P3
   * - 4 tag macros, 8.36 x 42 um
     - 1,404 um2
     - 1,404 um2
   * - 4 descriptor macros, 16.72 x 84 um
     - 5,618 um2
     - 5,618 um2
   * - 2 payload macros, 33.25 x 46.8 um
     - 3,112 um2
     - 3,112 um2
   * - flops
     - 18,750 at 0.36 um2, 6,750 um2
     - 19,484
   * - other cells
     - 32,000 at 0.075 um2, 2,400 um2
     - 47,336
   * - standard cells
     - about 50,000, 9,150 um2
     - 66,820, 9,820 um2
   * - outline
     - about 415 x 92 um at 4.5:1 from a 38,500 um2 core at 50%
     - 446.2 x 102.1 um, core 441.9 x 97.7 um (4.52:1)

The plan's flop count was close, but the logic around the flop arrays was not. The flop-based FIFOs (ingress, response input, NACK and miss notice) read and write through wide multiplexers, the payload buffer's two 256-bit staging registers a side need their own selects, and the 1,024 valid bits and the pseudo-LRU state are read through 256-way multiplexers. Together these bring the other cells to about 1.5 times the plan. The outline was set from the synthesized area at 50% utilization and frozen at RTL freeze (commit 47a6d97) at a core of 441.07 x 97.74 um, which the floorplan stage now takes as it is. The RTL of commit 3f644aa fills it to 50.2%.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - budget
     - figure
     - derivation
   * - hit latency
     - 7 of 9 cycles
     - E1 to E7 is 7 cycles. The 2 spare cycles take one forced fill of 2 port cycles, and the rules under Cache port keep any more from standing ahead of a hit. The bench's largest is 8 (commit c512a0e).
   * - link rate
     - 69%
     - 200 Gb/s against 256 bits x 1.125 GHz = 288 Gb/s, so the ingress FIFO drains and fills get idle cycles.
   * - request stream
     - 0.99 flit/cycle
     - back-to-back 8-flit writes need the two staging registers a side of the payload buffer, and one a side gives 0.90. The bench measures 1.0 each way (commit 6ce3b42).
   * - MBIST
     - 12,806 of 15,000 cycles
     - 50N = 12,800 with N = 256. The sequencer moves between elements without a dead cycle, so the start synchronizer and the compare pipeline add 6 cycles (commit 54b2b75). Through the TAP the bench measures 12,970 (commit 6ce3b42), so about 2,000 cycles (13%) stay spare.
   * - table depth
     - 96 entries
     - covers about 860 cycles (0.77 us) of memory latency for 8-flit reads at full response bandwidth (96 x 9 flits), or 96 cycles for single-flit accesses
   * - payload buffer
     - 128 flits
     - 16 packets of 8 flits between arrival and egress
   * - slot compare fanout
     - 240 inputs
     - 96 entries x 10 bits = 960 inputs over four copies of the source register
   * - port budgets
     - 462, 507, 417 ps
     - inside time left for the west, east and north input paths after 400, 355 and 445 ps outside and 27 ps of uncertainty
   * - IR drop
     - 2.4% at 1x
     - 3% at 1.25 times the power, with drop linear in current

MBIST time by step, at N = 256:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - step
     - operations
     - cycles
   * - checkerboard
     - 4N
     - 1,024
   * - March C-, solid
     - 10N
     - 2,560
   * - March C-, checkerboard
     - 10N
     - 2,560
   * - March RAW, solid
     - 26N
     - 6,656
   * - total
     - 50N
     - 12,800

Cells by unit, as estimated for the plan at 128 entries:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - unit
     - flops
     - cells
   * - ingress, 8-flit FIFO, decode
     - 2,400
     - 4,500
   * - lookup, valid bits, pseudo-LRU
     - 2,300
     - 7,000
   * - check
     - 800
     - 3,500
   * - payload buffer control and staging
     - 1,200
     - 3,000
   * - egress
     - 400
     - 1,500
   * - outstanding-request table (128)
     - 7,700
     - 17,000
   * - response path and NACK queue
     - 1,600
     - 3,500
   * - fill, miss and revocation control
     - 900
     - 2,500
   * - APB, counters and crossings
     - 1,000
     - 3,000
   * - MBIST and SRAM wrappers
     - 300
     - 4,000
   * - TAP
     - 150
     - 600
   * - total
     - about 18,750
     - about 50,000

``OT_DEPTH`` was set at the first synthesis. At 128 entries the block came to 72,093 cells (commit 4ad8c8b) and at 96 to 69,527 (run P1), about 80 cells an entry, not the 130 of the plan. The depth is 96, the legal depth nearest the planned 50,000. The timing work of runs P2 and P3 brought the block to 66,820 cells.

The macro timing comes from the fakeram Liberty, which has one typical view (0.7 V, 25 C) with a flat 218 ps clock-to-output. Every macro path slack at the SS and FF corners is therefore an estimate.
