lonato-vperm design review
==========================

Before design work started, the plan was given, with the requirements and
nothing else, to reviewers who had no part in it. They worked concrete cases
through it by reading and arithmetic (ordinary operation, limits and errors,
and the budgets), recomputed its figures, and reported only faults they could
show with a failing case. The plan was corrected for each finding below, and
the specification describes the corrected design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The first sustained workload asked each tile for 2.25 lane accesses,
       0.5 load/store accesses and 2.0 slide accesses a cycle, 4.75 against
       four banks, so a requester was held off in three of every four cycles
       and the stall target could not be met.
     - serious
     - The workload is derived from the banks' budget: 2.25 lane, 0.25
       load/store and about 0.7 permute accesses a cycle, 3.2 of 4 (80%). The
       slide and compress rates are measured in runs of their own with the
       banks free.
     - bench run ``test=workload`` (and ``seed=2``): ``bank_stall_pct`` with
       the per-tile demand printed beside it, against the workload table of
       the specification
   * - R2
     - With bank = (w + r) mod 4, an LMUL 8 multiply and add on v0, v8 and v16
       put both operands in one bank in every tile and every cycle, at least
       25% stalls with no other traffic. A slide could also meet its own write
       seven cycles later in one bank.
     - serious
     - Bank = (w + r + r div 4 + r div 16) mod 4 at the same address, so v0,
       v8, v16, v24 and v0, v2, v4, v6 fall in four banks at one row. Store
       reads prefetch up to four rows ahead and permute reads up to five, and
       each takes a free bank.
     - bench run ``test=chaining``: LMUL 8 and LMUL 4 streams on aligned
       groups of different bank classes with zero stalls, and a slide whose
       source and destination share a bank class
   * - R3
     - A segment filled tile by tile on the ring was complete only in
       ``u_tile7``, so ``u_tile0`` needed a second lap and a round took at
       least 60 cycles instead of 32 passes. A tile whose read lost a bank
       could neither hold the ring (a combinational ready around a loop) nor
       let an incomplete segment pass (its index would never be captured).
     - serious
     - The top assembles every segment from the eight ``xbar_src`` lanes and
       injects it into ``u_tile0`` only when all eight are present. Each
       segment passes every tile once, and the ring has no ready.
     - bench run ``test=gather``: indices in every lane and segment while lane
       traffic delays one tile's reads, every element captured, and the ring
       check of the interface's latency table
   * - R4
     - The kit's ``fakeram_256x64`` model ORs each write into the old word, so
       0x0F written over 0xF0 reads 0xFF and every self-checking test that
       overwrites a nonzero word fails.
     - serious
     - The project's simulations use their own model with plain writes, the
       sign-off command substitutes its corrected model, and the
       specification states the difference.
     - bench run ``test=smoke``: a nonzero word overwritten by one with fewer
       bits set, on RTL and, through the sign-off command, on both netlists
   * - R5
     - Reverse at vl = 13: vd[0] in tile 0 needs vs2[12] from tile 4, row 1,
       but a plain mirror select (output j from input 7 - j) delivers tile
       7's element.
     - minor
     - Output lane j takes input lane (vl - 1 - j) mod 8, and each element
       carries its destination row.
     - bench run ``test=reverse``: reverse at vl 13, 8, 1 and 256
   * - R6
     - ``vrgather.vv v8, v16, v24`` followed by ``vslidedown.vi v8, v12, 1``:
       the slide's passes were written by cycle 40 and the gather's later, so
       v8 ended with the gather's result, against program order. A gather
       that reads its source once per round also let a later writer overwrite
       a pass before the second round read it.
     - serious
     - Write after write is checked per pass. For gathers and compresses the
       rules hold for the whole register until completion, and a source pass
       counts as consumed only after its last read. The scoreboard's
       Murphi model is written to check both.
     - bench run ``test=chaining``: the two sequences above, and the
       scoreboard model under ``make model``
   * - R7
     - An AHB write to a core register waits with its request high, ``rst_ni``
       pulses, and the fabric answers ERROR 4 to 6 ns later, while the core,
       out of reset and still seeing the request high, performs the write.
     - serious
     - Four-phase handshake. The core acts only on a request that it has
       first seen low after its reset. The core reset sets a flag in the
       fabric domain that is answered with ERROR, and a new crossing starts
       only when the synchronized acknowledge is low.
     - bench run ``test=resets``: a core reset pulse at every phase of a
       pending AHB read and write, each ending either performed with OKAY or
       not performed with ERROR, never both, and the same for a fabric reset
   * - R8
     - ``reverse v8, v8``: pass p reads row 31 - p and writes row p seven
       cycles later, so rows 0 to 12 are overwritten before passes 19 to 31
       read them.
     - minor
     - The overlaps that RVV 1.0 reserves for gathers and compress, vd with v0
       when masked, and vd with vs2 in a reverse are refused at issue. The
       instruction writes nothing, sets an error bit and completes.
     - bench run ``test=errors``: each reserved overlap, with the ERROR
       register read over AHB
   * - R9
     - A 40 um south strip had about 1,028 usable M4 and M6 tracks for about
       1,200 wires (17% overflow), and the tile row alone with 12 um channels
       was wider than a 500 um block.
     - serious
     - The ring feed no longer returns across the block. The strip is 60 um
       for about 1,250 wires at its busiest cut, the channels are 4 um, and
       the block is about 530 by 265 um, confirmed at global route.
     - the top's global-route overflow report and layout picture, and the
       top's floorplan check (``scripts/check_top_floorplan.tcl``)
   * - R10
     - Each tile's SRAMs draw 12 mW in 55 by 84 um, a band of 2.6 W/mm2
       across the block. Scaled from the kit's case, feeds at points on M9
       give about 4.4% drop over the band and feeds over pad footprints
       about 2.1%, both over the top's former 2.0%, while a tile used only
       0.2 to 0.35% of its 1.0%.
     - serious
     - The 3% per rail is shared as 0.5% in the tile and 2.5% at the top. The
       top is fed over 16 um pad footprints at 50 um pitch per rail, with
       denser M8 and M9 straps over the SRAM band.
     - the sign-off ir check at both levels, with the feed points stated in
       the integration notes
   * - R11
     - (3,000 + 2,809) / 0.52 = 11,171 um2 of core, but a 55 by 200 um tile
       has 11,000 um2, above 52% before any margin.
     - minor
     - The tile core is at least 11,200 um2 (about 57 by 197 um) and is
       resized from the first synthesis.
     - the tile's floorplan check in CI (``make check-floorplan``), which
       holds the placed tile to 52%

   * - R12
     - The bank stall was first defined as any cycle in which a request was
       refused a bank. In the sustained workload the loads and stores fall in
       cycles where the stream's reads and write hold three of the four
       banks, so about three in four of them wait one cycle in their buffers
       with the port still ready. That alone counts about 19% of cycles in
       every tile, against a target under 2%, for waits that the buffers
       exist to absorb.
     - serious
     - A stall is counted only when a requester is held off at its
       interface: buffer full, more work waiting, and its oldest request
       refused a bank (interface, Registers).
     - bench runs ``test=workload`` and ``test=workload,seed=2``:
       ``bank_stall_pct`` from STALL_CYCLES
   * - R13
     - At 24 slots the first synthesis counts 5,562 flops in a tile, more
       than five chains of at most 1,000 can hold, and the top's core domain
       holds about 7,800 flops against four chains.
     - serious
     - Seven chains a tile and nine in the top's core domain, for about
       5,700 and 7,950 flops as synthesized with every register kept, so the
       block's scan ports are 66 bits and the tile's 7.
     - the scan shift simulation through every chain, and the chain count in
       the floorplan check in CI
   * - R14
     - A lane write to a register is in flight when a slide that writes the
       same register is issued. With ``seq_vd_consumed_i`` counting only
       earlier outside readers, the slide writes pass 0 while the lane write
       still holds it, and the lane write's later data overwrites the slide's
       result against program order. Found by the chaining model with lane
       writers left out of that count.
     - serious
     - ``seq_vd_consumed_i`` counts a pass only when every earlier outside
       reader has read it and every earlier outside writer has written it.
     - the chaining model under ``make model`` and its broken variant under
       ``make model-faults``, and bench run ``test=chaining``
   * - R15
     - The split of the ``lsu_`` budget between the top and the tile left the
       top's path across the strip into the tile's ``lsu_`` inputs 15 ps
       short, because the tile's input register sat behind its queue logic.
     - serious
     - The tile's ``lsu_`` input buffers and their first registers are
       placed at the south-edge pins. The split of the 943 ps between top
       and tile stays as it is: 472 ps outside the block, then the top's
       driver, port buffer and strip wire, then the tile's input path. The
       layout is held to it, and the ``lsu_`` ports keep the lane ports'
       latencies.
     - placed and signed-off timing of the ``lsu_`` paths at both levels
   * - R16
     - Loads to v4 row 0 (bank 1) and row 1 (bank 2) have their handshakes in
       cycles 0 and 1 while lane reads of other bank-1 words hold bank 1, so
       the row-1 load waits behind the row-0 load in the load port's skid
       buffer. A lane read of v4 row 1 with its handshake in cycle 2 finds
       bank 2 free in cycle 3 and returns the old word. The lanes and the
       load/store unit see no write completion and cannot avoid it. A lane
       write that loses its bank to a lane read of its word from the same
       cycle is overtaken in the same way by a lane read one cycle later.
     - serious
     - Accesses to one word through the lane and load/store ports take effect
       in handshake order whatever the contention. In the cycle after its
       handshake a request compares its word with the other ports' buffers,
       and it is held while an older request of a conflicting kind to that
       word still waits. The uncontended latencies are unchanged.
     - bench run ``test=ordering``: this case, again with ``ex_wr`` and with a
       store read, two writes to one word held off in both port orders, a
       store read held off ahead of a younger write, a lane write behind a
       lane read of its cycle, and random traffic on every port with forced
       bank conflicts. Every run checks each lane and store read against the
       handshake order.
   * - R17
     - A load still writes passes 1 to 31 of v8 when a ``vslidedown`` with
       vl = 8 into v8 is issued. The slide writes pass 0 once
       ``seq_vd_consumed_i`` covers it, then reports the tail passes 1 to 31
       as written and frees its id while the load is still writing them, so
       a consumer chained on v8 can read them too early. Passes below a
       ``vslideup`` offset were reported from the start in the same way, and
       refused and vl = 0 instructions completed at decode whatever the
       count.
     - serious
     - ``seq_vd_written_o`` is the smaller of the block's own count and the
       sampled ``seq_vd_consumed_i`` count, and ``seq_done_o`` waits until
       that count covers the group, for every instruction. The comparison is
       registered, which delays the bound by one cycle and leaves the own
       count's latency as it was.
     - bench run ``test=chaining``: a load writes v4 slower than
       ``vslidedown`` v4, v8 at vl 256 and at vl 8 and ``vslideup`` v4, v8
       with OFFSET 19, while readers follow ``seq_vd_written_o``. Every run
       holds the count to the destination count presented three cycles
       earlier and completion to a count that covers the group.
   * - R18
     - ``rst_ni`` falls just before a ``clk_i`` edge. The region reset flops
       sampled the synchronizer's asynchronously falling output directly, so
       each could resolve at a different edge, and the fabric's state flops
       used the asynchronously asserted fabric reset and the core-reset flag
       after one flop at most. One bit of a state machine could then enter
       reset an edge before another and leave an illegal state.
     - serious
     - Two plain flops of the receiving domain follow every reset
       synchronizer, the core-reset flag's included, and no logic takes a
       reset or the flag before them. Only the forcing of the AHB outputs
       during reset uses the asynchronous copy, and the AHB read-data
       register has no reset. Every reset edge in the interface
       specification moved by the added stages, and the crossing's start
       hold was derived again (unchanged at 6 cycles).
     - the reset structure check on the block's netlist, and bench run
       ``test=resets`` with the moved edges: each reset alone in mid-traffic,
       an access on every port in the first cycle after each reset, and an
       AHB access that waits while ``rst_ni`` falls 0.01 to 0.4 ns before an
       ``hclk_i`` edge, which ends with a two-cycle ERROR or with OKAY
   * - R19
     - ``reverse v8, v4`` chained pass by pass: destination pass p takes
       source pass V - 1 - p, so a pass rule would read source passes that
       the producer of v4 has not written yet and report destination passes
       whose value depends on them.
     - serious
     - None needed. Like gathers and compresses, reverse reads its source
       only once the vs2 count covers the whole group, writes only once the
       consumed count does, and reports its written count at completion.
     - bench run ``test=chaining``: ``reverse v8, v4`` at LMUL 4 and vl 256
       with the producer of v4 to v7 and a reader of the old v8 both in
       flight, once with each count covering the group last. The written
       count stays 0 until ``seq_done_o``, the result holds only new source
       values, the reader sees only old ones, and every reverse and compress
       completes no sooner than the passes it still has to move after each
       count covers the group.
   * - R20
     - Tile 0 takes ``lsu_ld`` writes of v4 row 3 (bank 0) and row 4 (bank
       1) in cycles 0 and 1 while ``ex_rd0`` reads hold bank 0, so the row-4
       load waits behind the row-3 load in the load port's buffer. The
       sequencer raises the vs2 count of ``vslidedown`` v12, v4 in cycle 2,
       and the slide's read of v4 row 4 finds bank 1 free and takes the old
       word. In the same way an ``ex_wr`` of v8 row 4, held behind an
       ``ex_wr`` to a busy bank, landed after the slide's write of that word,
       which the consumed count had allowed, and overwrote the result.
     - serious
     - A permute read waits for every ``ex_wr`` and ``lsu_ld`` write of its
       word still queued when it enters the tile, and the permute write
       queue waits like a third write port for the lane, load and store
       requests of its word queued before it. No port request waits for a
       permute access, so the order among the ports is as before, and the
       uncontended latencies and the slide and compress rates are unchanged.
     - bench run ``test=hazards``: both cases in tile 0, with every word of
       the slide's destination read back, and the ``test=workload`` figures
   * - R21
     - ``vrgather.vv v8, v16, v24`` is issued in cycle 0 and ``vslideup.vx
       v8, v4`` with OFFSET 64 in cycle 1. The slide counts the passes below
       its offset from the start, so ``seq_vd_written_o`` reported 8 passes
       six cycles after its issue, while the gather, whose count stays 0
       until it completes, had not written them, and a reader chained on the
       count took the old v8. With OFFSET 256 or vl 0 the slide has nothing
       to write, and it completed from decode with the whole group reported,
       about 190 cycles before the gather.
     - serious
     - Each scoreboard entry keeps the set of entries older than it and a
       registered bound, the lowest own count of an older writer of an
       overlapping group taken in its own passes (0 for a gather, compress
       or reverse until it completes). The reported count is the smallest
       of the own count, the destination count and this bound, and an entry
       completes only when no older writer has passes of its group left. An
       instruction with nothing to write completes from decode only then. A
       refused instruction still does not wait, because it may name no real
       group.
     - bench run ``test=hazards``: ``vslideup`` by 64, by vl and with vl 0
       behind a gather, each with the gather running and with its index
       count held at 0, every covered pass read when it is first covered.
       The scoreboard model under ``make model``, and its variants without
       either rule, refuted under ``make model-faults``
   * - R22
     - Third stall attempt: a round counted as written back when the count
       of write-back elements pushed but not yet written reached zero. With a
       masked gather whose slots 1 and 2 of ``u_tile0`` have write enable 0, the
       count is zero two cycles into the scan, the slots clear and round 2 starts
       with slots 3 to 23 unwritten.
     - serious
     - A round ends only when the scan has passed the highest loaded slot and
       the count is zero (plan, Gather stage and ring).
     - bench run ``test=ordering``: the directly driven tile's write-back
       of six slots, slots 1 and 2 masked off, rows 3 to 5 read back after
       ``sts_round_done_o``
   * - R23
     - Third stall attempt: about 400 register bits a tile give a core of
       14,706 to 14,787 um2 against the die-area goal of 14,600, and the block
       181,040 to 181,870 um2 against 180,500.
     - serious
     - The die-area goals are now 15,600 um2 for the tile and 194,000 um2 for
       the block, which leave room for the overlap at 52% (plan, RTL freeze).
     - first synthesis of the new RTL (run record "Bank-conflict stalls, third attempt built")
   * - R24
     - Third stall attempt: with 13 credits the credit-held cycles, which
       the new hold bit counts, give about 2.6% and 2.4% for the permute read
       alone on the measured counts.
     - serious
     - The eight-entry command FIFO stays in front of the 14 entries, so a tile
       holds 22 commands against about 17 in a slide's burst, and the credits and
       their return stay as they were. No hold bit is needed (plan, Register
       file and arbiter).
     - bench run ``test=ordering``: 24 PREADs behind lane reads on the
       directly driven tile, the held-off flag checked cycle by cycle
   * - R25
     - Third stall attempt: the hold bit counted a wait for a data register
       or for another tile's crossbar element as a stall, and was two cycles old
       against a credit return of four.
     - minor
     - The hold bit is gone. One data register is always left for the oldest
       pending read, and the permute read is counted on its oldest entry only
       (R31).
     - bench run ``test=ordering``: a bank-1 PREAD at each window position
       with the crossbar stopped, and results waiting for the crossbar not
       counted
   * - R26
     - Third stall attempt: "oldest request refused a bank" is ambiguous for
       requesters that retire out of order (a younger entry granted while the
       oldest waits).
     - minor
     - Restated by kind: entries freed in request order are counted on the
       oldest entry, entries freed at their grant when some entry asks and none
       is granted (interface, Registers; plan, Register file and arbiter).
     - own check ``make stall-count``: the independent count equals
       STALL_CYCLES at both seeds, and its selftest fails
   * - R27
     - Third stall attempt: the bank choice of the out-of-order writers was
       unspecified, and the serial class chain across banks had no timing
       budget inside the read's fixed cycle.
     - minor
     - Each writer offers its oldest entry per bank from its own registers and
       takes the oldest offer on a bank that no higher class takes. The chain is
       budgeted with R41.
     - bench run ``test=ordering``: an ``ex_wr`` write and a crossbar
       element each performed past an older one on a busy bank
   * - R28
     - Third stall attempt: a store-read wait recorded by lane-write slot
       could wait for a later write that reused the slot, which in turn waits
       for the store read (deadlock).
     - serious
     - Each recorded bit clears when that entry is granted, and with R30 a bit
       is never set at the edge that frees its entry.
     - bench run ``test=ordering``: a second ``ex_wr`` write of a store
       read's word at four distances from the end of the hold
   * - R29
     - Third stall attempt: the plan kept "first pass after the previous
       instruction's last" while the gather context breaks it, and claimed a
       model check that had not run.
     - minor
     - The order is restated for two command sources (plan, Sequencer interface
       and scoreboard) and the scoreboard model was run under it (Model checking
       of chaining and the scoreboard).
     - bench run ``test=hazards``: slides in a gather's waits and the
       chained slides, with every result checked
   * - R30
     - Revised third attempt: an ``ex_wr`` W1 and an ``lsu_st`` S to word A in
       one cycle, and ``ex_wr`` W2 to A in the next. S records its wait on W1's
       entry at the edge at which W1 is granted; W2 lands in the freed entry and
       waits for S, which waits for that entry (deadlock, no stall counted).
     - serious
     - A waiter records only entries not granted in its compare cycle.
     - bench run ``test=ordering``: the case as stated, every read checked
       against handshake order
   * - R31
     - Revised third attempt: the permute read counted as held off when some
       entry asked and none was granted. That counts waits for a data register
       (a crossbar wait) and misses cycles in which a younger read is granted
       while the oldest is refused and the window cannot free.
     - serious
     - Requesters whose entries free in request order are counted on their
       oldest entry being refused its bank; "asks" is defined for the others.
     - bench run ``test=ordering``: ``sts_bank_stall_o`` cycle by cycle on
       the directly driven tile (results waiting for the crossbar, store reads
       behind their oldest, lane writes), and ``make stall-count``
   * - R32
     - Revised third attempt: the estimate of 0.7% left out the gather's
       write-back and an interleaved instruction sharing the permute write queue,
       about three banks covered instead of four; estimated 1.0 to 2.2% in all.
     - serious
     - Queue depth made a tile parameter set by the workload run, measured with the
       write-back windows split out; entries of its own for the write-back if it
       misses.
     - bench runs ``test=workload`` at both seeds, split by requester by
       ``make stall-count``. The permute write's cycles are not yet split
       into write-back windows and the rest
   * - R33
     - Revised third attempt: it was not said whether a permute write entry is
       freed when written or when reported; freed only when reported, the queue
       behaves as the in-order queue of before and its 2.2 to 2.5% remain.
     - serious
     - An entry is freed when its element is written or dropped; the report
       order is kept in 16 done flags in arrival order.
     - bench run ``test=ordering``: eight crossbar elements behind one on
       a busy bank on the directly driven tile
   * - R34
     - Revised third attempt: waits on store-read entries were still described
       as counts of grants; a younger store read's grant could release a write
       ahead of an older store read of its word (wrong data).
     - minor
     - Waits on requesters served in any order are one bit per entry.
     - bench run ``test=ordering``: the case as stated, every read
       checked against handshake order
   * - R35
     - Revised third attempt: R27's fix was not cited in the plan.
     - minor
     - Cited at the out-of-order writers' pick.
     - none: wording
   * - R36
     - Revised third attempt: an unmasked gather in the context could let the
       next instruction send its first command before the gather's first GLOAD,
       against the order that the model checks.
     - minor
     - The queue head sends nothing until the context's first GLOAD.
     - none: which command reaches the tiles first is not seen at the
       block's ports, and the bench may not read inside the design
   * - R37
     - Revised third attempt: the write-back's turns depended on
       ``xbar_dst_valid_i`` in the same cycle, so ``xbar_dst_ready_o`` could not
       be predicted from registers.
     - minor
     - Turns defined from registers: ready low after every handshake cycle
       while the scan runs, and while the queue is full.
     - bench run ``test=ordering``: crossbar elements during the directly
       driven tile's write-back
   * - R38
     - Revised third attempt: the gather's later commands can sit behind 16
       commands, not 13.
     - minor
     - Bound corrected to 16.
     - none: wording
   * - R39
     - Revised third attempt: the engine-rate estimate ignored trios in which
       the compress shares a register with the gather (21 to 31%).
     - minor
     - Restated: 79 to 82% load, about 1.22 times the issue rate.
     - bench run ``test=workload`` (engine figures in the run record)
   * - R40
     - Revised third attempt: the permute read's bit count could not be
       reproduced; at the upper end the core at 52% reaches 15,700 um2.
     - minor
     - Counted item by item in the plan; the first synthesis decides.
     - first synthesis of the new RTL
   * - R41
     - Revised third attempt: the ``cmd_`` input path and the arbitration
       cycle both grow and had no budget.
     - minor
     - Both budgeted and checked at synthesis and placement.
     - tile placement of the new RTL
   * - R42
     - Revised third attempt: the reset case could not fail as written, and a
       refused instruction's outcome around a reset was not stated.
     - minor
     - Outcome stated by issue cycle.
     - bench run ``test=hazards``: in a reset in mid-overlap, a refused
       instruction issued ten cycles before it and one issued at its second
       edge, then ERROR read after the release
   * - R43
     - Revised third attempt: the lane write picked before the load write's
       tie and could lose a cycle with another free bank offered.
     - minor
     - The bank that ``lsu_ld`` wins is left out of the pick.
     - bench run ``test=workload``
   * - R44
     - Revised third attempt: four permute write entries cover three banks
       across a register boundary.
     - minor
     - Qualified: within one register.
     - none: wording
   * - R45
     - Revised third attempt: case wording (slides send nothing until the
       gather completes) and the mask rule's "GLOADs of any round".
     - minor
     - Reworded.
     - bench run ``test=hazards``: the three chained slides and a masked
       two-round gather before a compress
   * - R46
     - The bank-stall rule required the refusal in the same cycle as the
       hold. A port's ready is a register, so the refusal that fills a
       buffer comes one cycle ahead of the hold: ``ex_rd0`` and ``ex_rd1``
       streaming to one bank were each held in every other cycle and no
       stall was reported, and the workload's lane-write holds (199 and
       314 cycles at seeds 1 and 2) were not counted. Counted by the
       restated rule, the RTL of release 1.1 read 5.77% and 8.54%.
     - serious
     - A hold counts when the refusal came in that cycle or the one before
       (interface, Registers). The lane write, permute write and permute
       read queues have 4, 5 and 14 entries (specification, Register file
       and arbiter).
     - bench run ``test=ordering``: the pair streams on one bank on the
       direct tile and at the block, and the three restated direct-tile
       stall cases; ``test=workload``: STALL_CYCLES at least the held lane
       and load port cycles; ``make stall-count``: every held lane or load
       port cycle has its tile's flag

The reviewers also recomputed and found sound: the SRAM read cycle (about
420 ps with the 4:1 mux and 50 um of wire), the crossbar's legs, the gather
compare and capture cycle, the ``seq_`` port paths, and the pin counts of
every edge (the ring's 530 pins need about 51 um of M4, or half that on M4
and M6). The ring's return hop across the block, measured at 600 to 650 um,
no longer exists after R3.

R12 to R15 were found after the plan was corrected, by the first synthesis,
the chaining model and the timing of the first RTL, and were worked in the
same way. R20 to R29 came from a review of the plan of the third
bank-stall attempt (run record "Bank-conflict stalls, third attempt"), given with the requirements and
nothing else to a reviewer who had no part in it. R20 and R21 were faults of
the design as built, not of the change: the bench run ``test=hazards``,
written from the reviewer's cases, reproduced both on the RTL, and the RTL
was fixed. The reviewer also worked the same-word cases with
handshakes in one cycle and found the interface's table sound there; the
bench run ``test=hazards`` checks them (an ``ex_rd0`` read with an ``ex_wr``
or ``lsu_ld`` write, and an ``lsu_st`` read with either, with responses
held and with the bank busy).

The third attempt was then revised so that R22 to R29 are fixed in its plan,
and the revised plan was given, with the requirements and the interface
document and nothing else, to another reviewer who had no part in it. That
review worked five cases (a masked gather overlapped with a chained slide of
the same register, a reset and a refused instruction in mid-overlap, a store
read and a lane write to one word under out-of-order retirement, credits
exhausted in a slide's burst, and both seeds' worst cycle) and gave R30 to
R45. It found sound the fixes of R22, R24 and the deadlock freedom of R25,
case 1 as a whole, and the restart after a reset. Rows are added here when
later work changes the architecture.
