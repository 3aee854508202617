lonato-vperm specification
==========================

lonato-vperm is the vector permute unit and register file of one core of a
16-core long-vector processor. It holds the core's whole vector register file
(32 registers of 16 Kibit, RVV 1.0 with VLEN = 16,384 and SEW = 64), serves
the execution lanes and the load/store unit, and executes slides, compress,
reverse and register gathers for the sequencer. It is built in ASAP7 for
943 ps (1.06 GHz) at SS, 0.63 V, 100 C, as eight identical lane tiles
(``vperm_tile``, instances ``u_tile0`` to ``u_tile7``) under a shared top
(``vperm``), on the qualified memory release. Each tile holds its 64 Kibit
slice in four ``fakeram_256x64`` macros, 32 in the block. The withdrawn
256x128 macro is used nowhere, and every latency seen by the neighbours is
the one they had with it.

Ports, registers, operation semantics and every port-visible latency are
specified in the interface document (lonato-vperm interface). This document
gives the design behind them, its floorplan, clocking, power and budgets, and
the verification plan.


Data layout
-----------

Element i of a register sits in tile i mod 8 at row (i mod 256) div 8, so each
tile holds 32 rows of each of the 32 registers: 1,024 words of 64 bits in four
banks of 256 words. Groups of LMUL 1, 2, 4 and 8 are handled by the register
number and the row count. Pass p of a group (eight elements, one row in every
tile) is the unit of chaining and of the crossbar.

Bank map
~~~~~~~~

The word of register r, row w lives in

* bank (w + f(r)) mod 4, with f(r) = r + r div 4 + r div 16,
* at bank address r x 8 + w div 4 (``{r[4:0], w[4:2]}``).

The four rows that share w div 4 go to four different banks at one address,
so every bank holds exactly eight words of each register. A stream over
consecutive rows of one register visits the banks in turn.

The upper register bits are folded in so that aligned groups at the same row
fall in different banks (R2):

==================  ==============  ==============
registers           f(r)            bank at row 0
==================  ==============  ==============
v0, v8, v16, v24    0, 10, 21, 31   0, 2, 1, 3
v0, v2, v4, v6      0, 2, 5, 7      0, 2, 1, 3
==================  ==============  ==============

The bank class f(r) mod 4 of every register is:

====================  ===  ===  ===  ===  ===  ===  ===  ===
registers             +0   +1   +2   +3   +4   +5   +6   +7
====================  ===  ===  ===  ===  ===  ===  ===  ===
v0 to v7              0    1    2    3    1    2    3    0
v8 to v15             2    3    0    1    3    0    1    2
v16 to v23            1    2    3    0    2    3    0    1
v24 to v31            3    0    1    2    0    1    2    3
====================  ===  ===  ===  ===  ===  ===  ===  ===

No map of 32 registers onto four banks keeps every pair apart. Two registers
of one class meet in one bank at every row. At LMUL 4 the aligned pairs
v4/v16, v8/v20, v12/v24 and v0/v28 share a class, and at LMUL 2 several do.
Store reads and permute reads therefore run a few rows ahead and take
whichever bank is free. Lane reads and all writes go to a fixed bank.


Operations
----------

The block executes ``vslideup``, ``vslidedown`` (``.vx``, ``.vi``),
``vslide1up``, ``vslide1down``, ``vrgather.vv``, ``vrgather.vx``, ``.vi``,
``vcompress.vm`` and a reverse (vd[i] = vs2[vl - 1 - i]) at SEW 64, with RVV
1.0 masking and the tail left undisturbed. A masked-off element is simply not
written, and every element is a whole SRAM word, so no write needs a byte
mask. Overlaps that RVV 1.0 reserves, and vd overlapping vs2 in a reverse
(R8), are refused at issue. The exact rules are in the interface document,
sections Instructions and Chaining watermarks.

Each operation is made of passes:

* A slide or reverse sends each source pass once through the crossbar, which
  rotates (slides) or mirrors (reverse) it across the tiles.
* A compress sends each source pass through the crossbar, which packs the
  selected elements.
* A gather loads up to ``NUM_SLOTS`` indices per tile into the slots, then
  streams every source pass around the ring once per round of slots.


Tile (``vperm_tile``)
---------------------

Register file and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``vperm_sram_256x64`` banks (the wrapper of ``fakeram_256x64``) and a
bank arbiter serve seven requesters. Each bank grants one access a cycle by
fixed priority. Equal requesters come in pairs, and each bank keeps one
pointer bit per pair. After one member of a pair is granted a bank, the other
wins the next tie in that bank. After reset the pointer favours the first one
listed. Two exceptions keep the buffers from holding a requester off behind
a stream:

* The lane read with more requests queued wins a tie, and the pointer
  decides only between equal queues. Without it, a lane read that lost two
  ties at an instruction boundary kept a full queue and lost one tie in four
  for the rest of the instruction.
* The oldest permute read entry that still waits for its bank ranks above
  the lane write, the permute write and the store read on that bank, if it
  is the oldest or the second oldest entry and is certain to ask for it: it
  was pending and not granted in the cycle before, past its compare cycle,
  and without a recorded same-word wait, and for the second oldest, the
  oldest had its bank and a data register is free in the cycle.
  Registers hold both entries' banks and whether the oldest still waits,
  loaded from registers, the head pointer's pop and, through each entry's
  own offers only, the cycle's grants; the free-register test is made in
  the cycle from the free flags. The other requesters so see the bank
  early in the cycle, and a bank kept for the entry is never left idle,
  because one data register is always kept for the oldest pending read. The stream takes
  each bank in three cycles of four, and without the rule the oldest
  permute reads lost the fourth to the lane write or the permute write and
  held the command FIFO behind 14 entries. The entry never waits for a
  requester that it keeps off its bank, so no wait can close a loop.

========  ===================================================  ====================================
priority  requesters                                           served
========  ===================================================  ====================================
1         lane reads ``ex_rd0``, ``ex_rd1``                    in order per port
2         lane write ``ex_wr``, load write ``lsu_ld``          ``ex_wr`` any entry whose bank is
                                                               free, ``lsu_ld`` in order
3         permute write (crossbar element, gather write-back)  any entry whose bank is free
4         store read ``lsu_st``, permute read                  any pending entry
========  ===================================================  ====================================

Every port has an input register and a two-entry skid buffer. A refused
request waits there, and the port's ready falls only when the buffer is full.
A lane read port sends a request to the arbiter only while one of its four
response-buffer entries is free, counted when the request is sent. The
response buffer is read at a one-hot pointer, so the port's ready moves the
pointer and never the entries.

No port's valid or ready reaches a clock gate, because the ports arrive late
in the cycle and a gate's enable is needed about 50 ps before the edge at a
gated clock that runs ahead of the port's reference:

* a request buffer loads the port's data into its first free entry in every
  cycle, and the entry only becomes valid on a push. The gates of the other
  entries open on the arbiter's pop.
* the command FIFO, the store read and the permute read load the entry at
  their write pointer in every cycle while they have room.
* the lane write loads its lowest free entry in every cycle, and the
  permute write takes every element into an input register first (below).
* the response and output buffers (lane reads, store response,
  ``xbar_src``) drive the port from a head register, as in release 1.0. The
  entries behind the head are written at a pointer by the buffer's own
  pushes, which come from registers, and a push loads the entry at that
  pointer even when it goes straight to the head. The head register has no
  clock gate, because a gated clock arrives early and the port's ready
  reaches the head late in the cycle. The port's handshake only
  selects the head's next value and moves the read pointer. Every register
  of the buffer has its next value worked out for both outcomes of the pop,
  and the pop selects at the last level.

Accesses to one word keep their handshake order (R16). In the cycle after
its push, every queued request compares its word with the other queues, all
of them registers, and waits while an older request of a conflicting kind to
that word is still queued. Each in-order port and the lane write keep the
word of their last push in a register loaded in every cycle, so the fresh
request's compare needs no pick among the entries. A wait on a requester served in order
(``ex_rd0``, ``ex_rd1``, ``lsu_ld``) counts down the grants it still waits
for. A wait on a requester served in any order (the store read, the lane
write) is kept as one bit for each of its entries (R34). A read waits for writes, and a write waits for reads and for the other
write port. The permute requesters take part in the same way, because the
sequencer can raise a watermark in the cycle after the handshake that it
counts, while that access still waits in its buffer behind a bank conflict
(R20):

* a permute read entry waits for every queued ``ex_wr`` and ``lsu_ld``
  write of its word, as a store read does,
* the permute write queue waits like a third write port, for ``ex_rd0``,
  ``ex_rd1``, ``ex_wr``, ``lsu_ld`` and ``lsu_st`` requests of its word
  queued before it.

No port request waits for a permute access, so the order among the ports is
the one it was, and the waits cannot form a loop. The compares run from
registers in the arbitration cycle, so the latencies without contention are
unchanged.

A lane read in its compare cycle keeps its bank from classes 2 to 4 even when
the compare holds it, so that the compare reaches only the lane reads' own
grants and stays out of the writers' picks. No request is granted the bank
in that one cycle. From the next cycle on the held read's recorded wait, a register,
frees the bank, and the write it waits for, which is on the same bank, can be
granted. The bank address also takes the lane reads' side on that claim, so
the compare stays out of the outer address select. The load write's compare is kept out of the lane write's tie in the
same way (below).

The lane write's own compare is kept out of its pick as well. An entry in
its compare cycle is offered and picked as if it had no wait, and a match
cancels the write. The picked bank stays closed to classes 2 to 4 and idle in
that cycle, and from the next cycle on the recorded waits, registers, hold
the entry. A fresh entry is the youngest, so it is picked only when no older
entry can be written, and a cancelled pick costs the lane write nothing.

The lane write and the permute write retire out of order. In every cycle
each of them offers, for every bank, its oldest entry waiting on that bank,
and is granted at most one of them: the oldest of its offers on a bank that
no higher class takes. The offers come from the requester's own registers
(entry valid, bank, age and same-word waits), never from the grants of other
classes in the same cycle, so the arbitration cycle only adds, after the lane
reads' banks, a 4-bit mask and a pick among at most four offers for each of
the two classes in turn (R27). The pick uses an age order among the offers
that is also taken from registers. Each writer hands the arbiter one data
word, chosen by its own pick, rather than one word for every bank, so the
per-bank write data select only chooses between the classes. The lane write leaves out of its pick the
bank on which ``lsu_ld`` wins the tie this cycle, which is known from the
pair's pointer bit and ``lsu_ld``'s request, both registers, so that it takes
another free bank rather than lose the cycle (R43).
The lane write has four entries. Its ready is a register loaded with the
occupancy after the cycle's grant, so a push in a cycle in which no entry is
written holds the port in the next cycle once three entries wait. With three
entries that happened in one cycle of four in the workload whenever the
write's register shares a bank class with a lane read's (v4 and v16 at LMUL
4): the two waiting entries then sit on exactly the two banks that the lane
reads take. The port was held in 199 and 314 cycles at seeds 1 and 2 (run
record "Bank-stall count"). With four entries it is never held in the
workload. The load write stays in order. It is never held off in the
workload, and its port has the tightest budget of the tile.

Out-of-order retirement keeps the same-word order of the interface document
(R16). A lane-write entry waits for every older entry of its own buffer to
the same word. A request of another port that must wait for lane-write
entries records which entries it waits for, one bit for each entry, rather
than a count of grants, because the lane write no longer pops in order. Each
bit clears in the cycle in which that entry is granted (R28), and a waiter
records only the entries that are not granted in its compare cycle, so a
bit is never set at the edge that frees its entry (R30). A later write that
reuses the entry is therefore never waited for, so a store read that waits
for a lane write and the lane write that reuses the entry behind it cannot
wait for each other. The permute write queue's waits for port requests work
in the same way.

The permute write queue has five entries, so that consecutive rows of one
register cover all four banks (R44) and one more element waits while the
lane ports take the banks of the other four. With four entries the crossbar
was held in 112 and 110 cycles at seeds 1 and 2, and with five in 30 and 22
(run record "Bank-stall count"). Its entries are
written in any order, and an entry is freed in the cycle in which its element
is written or dropped (R33). Every element, from the crossbar or the
write-back, first lands in an input register that is loaded in every cycle.
In the next cycle it is offered from there like a fresh entry, on its bank
when no older entry asks that bank, and its same-word compare runs there.
When it is not written in that cycle it moves into the lowest free entry,
which keeps the waits that the compare found. The queue's ready counts the
element in the input register, so the capacity stays five elements, and the
entries' clock gates are enabled from registers alone. Each crossbar element is still reported on
``sts_xbar_done_o`` in arrival order, once it and every older element have
been written or dropped, because the top counts retirements per pass. The
report order is kept in a 16-deep row of done flags in arrival order, the
top's bound on passes sent to the tiles and not yet retired. The queue depth
is a parameter of the tile, set by the workload run with the write-back and
an interleaved instruction sharing the queue (R32). Two entries never hold the same word. The scoreboard keeps the writers
of one pass apart, and a gather's write-back and the elements of another
instruction never share a register (section Sequencer interface and
scoreboard).

The store read keeps four requests pending and the permute read 14, behind
the eight-entry command FIFO of before. A command goes straight from the
``cmd_`` pins into the permute read entries when the FIFO is empty and the
entries have room, and waits in the FIFO otherwise, so the top's eight
credits and their return through ``sts_cmd_pop_o`` stay as they were. A tile
then holds up to 22 commands, 8 waiting and 14 pending, against about 17 in
flight in a slide's burst (review row R24). A granted read takes one of the
data registers, six in the plan, which it keeps until its result leaves. One
data register is always left for the oldest pending read, so the head never
waits for a younger result to leave, and the oldest pending read, when it is
not granted and has no same-word wait, has always lost its bank to another
requester (R25, R31). A younger read can also wait for a data register, which
is a wait for the crossbar and not a bank conflict. In every cycle the store read and the permute read offer, for every
bank, their oldest entry waiting on that bank, so one requester can be granted
several banks in one cycle. Each entry is filled from its own bank, and the
results leave in request order, so the age of two entries follows from their
places in the ring of entries. A register marks the entries at or after the
head, and two of its bits order any pair, in place of an age matrix.
A GLOAD with its index in the command reads nothing, so its entry keeps the
low index bits in the address field, and the skip flag stands for
``cmd_use_index_i``. The ``xbar_src`` element and the store
response leave through two-entry output buffers that drive the port from a
head register (above).

We sized the permute read from the workload run. In a copy of the RTL of
99c26c7 with 13 permute read entries that each hold data and the FIFO in
front of them, the permute read was never held off (444 and 443 cycles with
five entries, seeds 1 and 2), and the top never waited for a credit (539 and
526 cycles with five entries). The tile then held at most 13 commands in all,
of which at most seven were waiting for a bank. Up to twelve held results that could not leave, because
the in-order permute write kept the crossbar waiting. Six data registers
cover the four cycles of the hold and two early grants once the permute write
retires out of order. That figure is an estimate until the RTL measures it,
and the number of data registers is a parameter of the tile that the workload
run sets.

Counted by the rule of the interface document (section Registers), with
the arbiter's rules of section Register file and arbiter, the 14 entries
held the permute read in 290 of the 740,091 cycles counted over the 123
draws of section Register draw. The queue depths are bounded by scan: the tile's flops must fit seven
chains of 1,000 (section Scan), and a permute write of six entries with a
permute read of 15 came to 7,117 flops.

Each permute read result is held in its entry until the
fourth cycle after its push. A read granted at once is done one cycle before
that, so every read has one spare cycle to win its bank, and every PREAD and
GLOAD reaches ``xbar_src_valid_o`` or its slot at the same time, zero PREADs
and GLOADs with a given index included.

The load/store ports have the lane ports' latencies. The top's path across the
strip to the tile's ``lsu_`` pins is the tightest of the block's port paths
(R15), so the tile's ``lsu_`` input buffers and their first registers are
placed at the south-edge pins.

A requester that is held off at its interface by a bank conflict is reported
on ``sts_bank_stall_o`` in the next cycle. The exact definition, which counts
only waits that the buffers could not absorb, is in the interface document,
section Registers. Requesters fall in three kinds (R26, R31):

* Served in order (the lane reads and the load write). Only the oldest
  request asks for a bank, so the requester is held off when its port waits
  and that request is refused its bank by another requester.
* Entries freed at their grant (the lane write and the permute write). A
  grant to any entry makes room, so the requester is held off when its port
  waits, its buffer is full, some entry asks for a bank and none is granted.
  An entry asks for a bank when it is valid, has a write to make (write
  enable set) and has no same-word wait left.
* Entries performed in any order and freed in request order (the store read
  and the permute read, whose entries are kept until their results leave).
  A refusal of any entry holds the buffer once that entry is the oldest, so
  the requester is held off when its port or FIFO waits, all its entries are
  in use, and either its oldest entry is refused its bank or its oldest entry
  was late in the cycle before. An entry is late from the second cycle after
  its first refusal until the cycle before its result is in, because without
  the refusal the result would have been in by then, and a permute read
  entry only once its four-cycle hold has run out. A same-word wait is not a
  refusal, and the oldest entry always has a data register.

In every kind, "refused" holds when the refusal came in this cycle or in the
cycle before, because a port's ready is a register, and a register per
requester keeps the refusal. Each prefetch entry keeps a flag that its bank
was refused, cleared at its push. A register takes that flag of the entry
that will be the oldest in the next cycle, which gives the two-cycle lag,
and a register per requester keeps the late flag for the cycle after. The
tile applies the rule as follows:

* The lane write counts when ``ex_wr_valid_i`` is high, ``ex_wr_ready_o`` is
  low, and some entry asks for a bank and none is granted.
* The permute write counts when ``xbar_dst_valid_i`` is high, its queue is
  full, and some entry asks for a bank and none is granted. Its ready also
  falls in the write-back's turns (section Gather stage and ring), and such a
  wait is not a bank conflict.
* The permute read counts when a command waits in the FIFO, all 14 entries
  are in use, and the oldest entry is refused its bank by another requester
  or was late in the cycle before. A command that the top holds for lack of a credit has the FIFO
  behind it, so it is counted when the tile's own FIFO waits. With an empty
  FIFO the top waits only for a credit in flight, which is not a bank
  conflict. No new signal crosses the command bus.
* The store read counts when ``lsu_st_req_valid_i`` is high,
  ``lsu_st_req_ready_o`` is low, and its oldest entry is refused its bank by
  another requester or was late in the cycle before.

Operand read pipeline
~~~~~~~~~~~~~~~~~~~~~

The read takes four cycles port to port without contention. Each row names
the register that is loaded at the end of the cycle.

=====  ==============================================================
cycle  stage
=====  ==============================================================
0      request handshake at the ``ex_`` port, input register
1      bank computation, arbitration, SRAM address and enable
2      SRAM read (218 ps typical, 240 ps with the 10% typical-view
       derate), 4:1 bank mux, read register
3      output register near the north edge
4      response valid at the port
=====  ==============================================================

The store read uses the same pipeline with its output register near the south
edge, so its response is also valid from cycle 4. A lane write and a load
write are performed at the end of cycle 1.

Gather stage and ring
~~~~~~~~~~~~~~~~~~~~~

The ring register holds one complete segment (eight 64-bit elements, 512
bits) with a valid bit, a last flag and the 8-bit segment number. It is the
tile's first flop stage on ``ring_in`` and drives ``ring_out`` directly, so
every tile adds exactly one cycle. The ring register loads data and
segment number only when ``ring_in_valid_i`` is high. The ring enters on the
tile's west edge and leaves on its east edge, low on both.

``NUM_SLOTS`` slots (24, set at the first synthesis) each hold one index of
vs1 as a segment (index div 8) and a lane (index mod 8), the destination word, a write enable,
valid, zero and captured flags and 64 bits of captured data. In one cycle,
from the ring register to the capture flops, every slot compares its segment
number and captures its lane through an 8:1 mux whose select is static during
the round. An index of VLMAX or more marks the slot zero, which captures
nothing and writes 0. A GLOAD reads its vs1 element through the permute read
requester, in command order with the PREADs.

A round loads the slots (GLOAD commands), streams all 32 x LMUL source
segments past every tile (PREAD commands, assembled at the top), and writes
the captured elements back through the permute write requester.

The write-back and the crossbar share the permute write queue's input, one
element a cycle. From the cycle after the last segment leaves the ring
register until the scan has passed the highest loaded slot, the two take
turns: ``xbar_dst_ready_o`` is low in every cycle that follows a cycle with an
``xbar_dst`` handshake, and the write-back pushes in every cycle without a
handshake. The ready is also low while the queue is full. It therefore
comes from registers only (R37). A gather alone scans one slot a cycle into the queue, as
before. Crossbar elements are marked for the in-order report and write-back
elements are not, so the permute write queue flags when an unmarked element
is still waiting in its input register or an entry. The round is written
back when the scan has passed the highest slot loaded in the round and that
flag is low, whatever crossbar elements are still queued (R22). The flag
alone is not enough, because slots with their write enable low push nothing,
and it can be low early in the scan. Only then are the slots cleared and
``sts_round_done_o`` pulsed. Before, the crossbar was held off for the whole
write-back, and the next instruction started only after the round, so the
queue had one source at a time. The engine now sends the next instruction's
passes during the write-back (section Pass engine), and holding its
elements for up to s + 20 cycles would leave ``xbar_dst_valid_i`` high
against a busy queue.

A one-register gather at vl 256 takes two rounds at 24 slots, of 24 and
8 passes. The round's timeline is given under Top, Gather round.

Tile floorplan
~~~~~~~~~~~~~~

The four SRAMs form a 2x2 group at mid-height. The left pair is mirrored (MY)
so that the pins of all four, on the macro's left edge in M4, face a central
channel that holds the arbiter and the 4:1 read muxes. The execution-lane
registers sit above the group along the north edge. The ring register, the
slots and the capture flops sit below it across the tile's width, next to the
ring pins low on the west and east edges. The load/store, crossbar, command,
status and scan pins are on the south edge, and the clock pin is at the middle
of the south edge. The ``lsu_`` input buffers and the first registers behind
them are placed at their pins.

=========================  ======================  ==============================================
item                       size (um)               derivation
=========================  ======================  ==============================================
tile                       63.234 x 218.700        1,171 sites of 0.054, 810 rows of 0.27
SRAM                       16.72 x 42.0            702.24 um2 each
SRAM columns               x 0 and x 46.514        against the west and east edges
central channel            29.79 wide              63.234 - 2 x 16.72
SRAM band                  y 99.36 to 187.68       two rows of 42.0 with a 4.32 gap, on the
                                                   2.16 um grid
south region (gather)      63.2 x 99.4             ring register, slots, capture, load/store,
                                                   crossbar and command logic
north region (lane ports)  63.2 x 31.0             read and write port registers
=========================  ======================  ==============================================


Top (``vperm``)
---------------

Sequencer interface and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Issue carries one instruction a cycle with a 2-bit id. Every ``seq_`` input
enters a register and every ``seq_`` output leaves one, because the 613 ps
outside leave only 330 ps inside on each side.

The scoreboard has four entries, one per id. Instructions start in issue
order, an instruction's passes are sent in pass order, and its first pass is
sent after the previous instruction's last. A pass that writes destination
pass p is sent only when (R6):

* its source passes have been written (read after write), against the
  sequencer's counts and the block's own older writers,
* every earlier reader of that register has consumed pass p (write after
  read), against ``seq_vd_consumed_i`` and the block's own older readers,
* every earlier writer of that register has written pass p (write after
  write), against the block's own older writers.

A source pass counts as consumed only after its last read, when it leaves
the crossbar's input registers. The mask rows count as consumed once all of
them have left. A gather reads vs2 once per round and a compress and a
reverse read their sources in an order that does not match their
destination, so for these three the rules apply to the whole register until
completion. Their sources count as consumed only at completion, and their
destination count is reported only then. Before their first command they
check, one step a cycle, that the whole vs2 group is written, then vs1, then
that the whole vd group is free. The rows of v0 are checked against the
block's own older writers.

The destination count reported to the sequencer never exceeds the sampled
``seq_vd_consumed_i`` count, and an instruction completes only when that
count covers its whole group (R17). Passes that a slide leaves untouched, the
tail and those below a ``vslideup`` offset, may still be written by an
earlier outside writer, and the block cannot tell. The comparison of the two
counts is registered, so the bound reaches the port one cycle later than the
block's own count would, and the own count's latency is unchanged.

The same passes may also still be written by an older instruction of the
block, a gather or compress in particular, whose count stays at 0 until it
completes (R21). Each entry therefore keeps a set of the entries that were
in use when it was decoded, and a registered bound: the lowest own count,
taken in its own passes, of those older entries that write an overlapping
group and have passes of it left. The reported count is the smallest of the
own count, the destination count and this bound, in the same registered
comparison. The bound never falls, because older counts only rise and older
entries only leave. An entry also completes only when no such older writer
is left.

Refused instructions complete from decode when the destination count already
covers the group, and otherwise wait in their scoreboard entry until it does.
Instructions that have nothing to write (vl = 0, or ``vslideup`` with an
offset of vl or more) complete from decode only when, in addition, no older
entry is still writing their group, and otherwise wait in their entry like
the others. A refused instruction does not wait for older writers, because
its fields may not name a group. At most one instruction completes from its
entry in a cycle, the lowest id first, and one from decode may complete in
the same cycle.

A gather's round r + 1 loads its slots only after round r is written back in
every tile. While a gather waits for its slot loads or for a round's
write-back, the engine sends the passes of the next instruction (section Pass
engine). The order of passes is therefore restated for two command sources
(R29): an instruction sends its first command only after every older
instruction has sent its first, its own passes go in pass order, and the
commands of two instructions may interleave, a gather's later commands
following the next instruction's. "After the previous instruction's last"
no longer holds. The per-pass rules above are unchanged, and the scoreboard
model checks them under this order, since any ready entry may take the
command bus there once every older instruction has started (run recorded in
"Model checking of chaining and the scoreboard"). A gather's whole-register rules keep the next
instruction off its vd, vs2 and vs1 until the gather completes, so a slide
that reads the gather's result, or writes its source, waits for the last
write-back. Two finishes can arrive in one cycle, one from each of the
engine's command sources, and the scoreboard takes both. The rules hold among
the block's four instructions as well as against the sequencer's producers and
consumers. They are model-checked (section Verification).

Command and status buses
~~~~~~~~~~~~~~~~~~~~~~~~

``cmd_`` carries each pass's operation, registers and row from the scoreboard
to all eight tiles along the south strip, with one register stage at
mid-block, so every tile receives a command in the same cycle. The bus has no
ready. Each tile queues up to eight commands, and the top sends a command only
when every tile has a credit. A credit returns through ``sts_cmd_pop_o`` five
cycles after its command left the scoreboard, so eight credits sustain one
command a cycle. The top also keeps at
most 16 PREAD passes sent but not yet taken by the crossbar, and at most 16
passes sent to the tiles but not yet retired. ``sts_`` returns each tile's
pops, retirements, round status and bank stalls through the same mid-block
stage. No signal crosses more than one tile boundary or the whole strip in a
cycle without a register, and no tile's stall reaches another tile in the same
cycle.

Crossbar
~~~~~~~~

An 8x8 crossbar of 64-bit lanes sits at the centre of the south strip,
registered at its inputs and outputs. Each input lane is a two-entry ping-pong
buffer, and whether all eight lanes hold an element is kept in a register. The
crossbar takes one complete pass (all eight ``xbar_src`` elements) at a time. Each output's select and each element's
destination word and write enable are computed one cycle ahead from the pass
number and the mask buffer. Every element carries its destination row,
because one source row feeds two destination rows in a slide by an amount
that is not a multiple of 8, in a compress, and in a reverse when vl is not a
multiple of 8. Each tile receives exactly one element per pass, with
``we`` = 0 where nothing is written.

=====================  =========================================================
operation              destination of source element 8p + k (tile k)
=====================  =========================================================
slide up / down        index 8p + k + OFFSET or 8p + k - OFFSET, so output tile
                       j takes input tile (j - OFFSET) mod 8 or
                       (j + OFFSET) mod 8
compress               index base(p) + (number of selected elements of pass p
                       in tiles below k), where base(p) is the running count of
                       selected elements in passes before p
reverse                index vl - 1 - 8p - k, so output tile j takes input tile
                       (vl - 1 - j) mod 8 (R5)
=====================  =========================================================

An element is written when its index is below vl (for a compress, when it is
selected and its source index is below vl), its v0 bit is set or the
instruction is unmasked, and, for a slide, its source index lies in the range
the operation reads. The decoder treats an offset of 2,048 or more as 2,048,
and ``vslidedown`` reads source passes from 32 x LMUL on as zero PREADs
(``cmd_zero_i``). ``vslide1up`` and ``vslide1down`` add one zero PREAD pass
that writes only the scalar's lane, first for ``vslide1up`` and last for
``vslide1down``. The index of ``vrgather.vx`` and ``.vi`` becomes
``{index >= VLMAX, index[10:0]}`` at decode, and each round sends only the
segment that holds it (segment 0 when it is out of range). The mask buffer
at the top (2,048 bits) is loaded before the instruction's passes by PREADs
of v0, or of vs1 for a compress: row 0 at LMUL 1 and 2, rows 0 and 1 at
LMUL 4, rows 0 to 3 at LMUL 8. A row is written into the buffer when it leaves
the crossbar's input registers, and a pass is held before the two select
stages only while the load of a row that it reads is in them. The first pass
therefore follows the last mask row by at most two cycles, and later passes
are not held.

For R5, vl = 13: vd[0] takes vs2[12], which is in tile 4, row 1. Output tile 0
takes input tile (13 - 1 - 0) mod 8 = 4 on the pass that carries row 1.

Segment assembly and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Segments travel complete (R3). For a gather, each tile sends its element of a
source pass over ``xbar_src`` and the top assembles the eight elements in the
crossbar's input registers. It injects the segment into ``u_tile0`` only when
all eight are present, one segment a cycle, through one registered cycle of
about 290 um of repeated wire west along the strip. A tile whose read lost a
bank delays injection and never stalls the ring, which has no ready. Every
segment passes every tile exactly once. ``u_tile7``'s ring output returns to
the ring-close register at the east end of the strip, whose valid bit, last
flag and segment number mark the end of a round.

Command and slide pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The latencies of the interface document follow from this table, for one
slide pass without contention. It was traced in a top-level simulation of the
current RTL (a ``vslideup`` by 8 paced by its source count), with cycle 0 at
simulation cycle 2108. Each row names what is seen in that cycle.

=====  ====================================================================
cycle  stage
=====  ====================================================================
0      source count at the ``seq_`` port, ``seq_`` input register
1      scoreboard check, pass command fires
2      top command register
3      mid-block command register, command at the tiles' ``cmd_`` pins,
       pushed into a permute read entry
4      arbitration, SRAM address and enable (``sts_cmd_pop_o`` pulses)
5      SRAM read, 4:1 bank mux (slide cycle 1)
6      read register (slide cycle 2)
7      result held in its entry, the spare cycle of a read that lost its
       bank (slide cycle 3)
8      tile output register, ``xbar_src_valid_o`` (slide cycle 4)
9      crossbar input register, the pass is taken (slide cycle 5)
10     crossbar output register, ``xbar_dst_valid_i`` (slide cycle 6)
11     tile input register, arbitration and SRAM write (slide cycle 7)
12     ``sts_xbar_done_o`` at the tile's pin
13     mid-block status register
14     top status register, the scoreboard retires the pass
15     destination count register
16     ``seq_vd_written_o`` covers the pass
=====  ====================================================================

A read granted at once takes 7 cycles from the SRAM read to the SRAM write,
which is the limit, and one that loses its bank once takes 6. The other 9
cycles of the 16 are command and status path, so the watermark follows the
source count by 9 cycles plus the SRAM-to-SRAM time.

An instruction's first command fires in cycle 4 after its issue handshake and
reaches the tiles' pins in cycle 6. Gathers, compresses and reverses add two
or three cycles of whole-register checks, and a masked instruction adds its
mask rows and at most two cycles behind them. The tile's status reaches the scoreboard, which acts on it at the
end of the second cycle after the tile's pulse, and ``seq_vd_written_o``
shows a pass 4 cycles after the last tile's ``sts_xbar_done_o``.

Pass engine
~~~~~~~~~~~

The engine turns instructions into commands, one a cycle, in issue order. It
has two command sources: the head of its instruction queue, and a gather
context that holds one gather from its first GLOAD to its completion.

* Every instruction starts at the queue head, where it runs its
  whole-register checks and sends its mask rows. A gather then moves into the
  gather context, and the queue head moves on to the next instruction.
* The gather context sends the gather's GLOADs and ring PREADs, waits for the
  tiles' GLOAD and round status as before, and reports the gather's finish to
  the scoreboard once its last round is written back.
* The queue head sends the next instruction's checks and commands in every
  cycle in which the gather context has no command to send. The gather takes
  the bus whenever it has one, so its own sequence never waits for the other
  instruction's checks.
* A second gather waits at the queue head, after its checks, until the
  context is free, because the tiles have one set of slots.
* The queue head sends no command while the gather in the context has not
  yet sent its first GLOAD, so every instruction's first command still
  follows every older instruction's first command, as the scoreboard model
  states it (R36). An instruction that is refused or has nothing to write
  sends no command and holds back no younger instruction's first command.
* The scoreboard sees two command sources. The entry of the gather in the
  context stays older than the instruction at the queue head, so an
  instruction's first command still follows every older instruction's first,
  and both sources may report a finish in the same cycle.
* A refused instruction, or one with nothing to write, that arrives during
  the overlap completes from decode or waits in its scoreboard entry as
  before. It never reaches the queue head's command phases, so it neither
  waits for the context nor holds it.
* Reset clears both sources and every status stage between the tiles and
  the engine, so a status pulse sent before the reset never reaches the
  context after it.
* An instruction with mask rows (every compress, and every masked
  instruction) does not send them while a masked gather in the context has
  GLOADs of any round left, because its rows would replace v0's in the mask buffer that
  those GLOADs read at the command bus stage.

Before its first GLOAD, a masked gather waits until its own mask rows have
left the crossbar's input registers. It no longer waits for every PREAD in
flight, which cost a gather 11 to 14 cycles on average behind the preceding
slide in the workload. An unmasked gather passes the wait in one cycle, as it
did when nothing was in flight.

A gather alone, and every other instruction alone, runs exactly as before,
cycle for cycle. The latencies of the interface document and the ring check
therefore stay as they are.

We do not load round r + 1's slots under round r's ring phase and write-back.
That would shorten a gather alone, and with it the ring check of 94 cycles,
which the testbench asserts exactly, and it would break the scoreboard
model's rule that round r + 1 starts after round r is written back. The
engine keeps up without it (section Workload run).

Gather round
~~~~~~~~~~~~

A round with s slot loads and P = 32 x LMUL segments, counted from the cycle
a in which its first GLOAD fires, with b = a + s + 9. The figures were traced
in a top-level simulation of the RTL at 85db933 and c673419 (a one-register
gather at vl 256, rounds of 24 and 8). The current RTL keeps the tile's PREAD
and GLOAD latencies, and its simulation gives the same issue-to-done time of
198 cycles for that gather.

=============================  ==================================================
cycle                          event
=============================  ==================================================
a to a + s - 1                 GLOAD commands fire, one a cycle
a + s + 6                      ``sts_gload_done_o`` at the tiles' pins
a + s + 8                      the top acts on all tiles' GLOAD status
b                              first PREAD command (segment 0)
b + p + 8 + t                  segment p at tile t's ``ring_in`` pins
b + P + 15                     ``u_tile7``'s ring register holds the last segment
b + P + 16 to b + P + s + 15   ``u_tile7`` writes back slots 0 to s - 1
b + P + s + 18                 ``u_tile7``'s ``sts_round_done_o``
b + P + s + 20                 the top acts on all tiles' round status
b + P + s + 21                 next round's first GLOAD, or completion
=============================  ==================================================

The round therefore takes (s + 9) + (P + s + 21) = P + 2s + 30 cycles. Eight
of the 30 fixed cycles are the ring registers of ``u_tile0`` to ``u_tile7``,
one cycle each. At LMUL 1 that is 110 cycles for a round of 24 slots and 78
for a round of 8. A ``.vx`` or ``.vi`` gather sends one segment a round, so
its rounds are shorter by about P - 1.

The engine gives the command bus to the next instruction in the cycles in
which the gather has nothing to send:

=============================  ==============================  =================
cycles                         gather                          command bus
=============================  ==============================  =================
a to a + s - 1                 GLOADs                          gather
a + s to b - 1                 waits for the GLOAD status      next instruction
b to b + P - 1                 ring PREADs                     gather
b + P to b + P + s + 20        waits for the round status      next instruction
=============================  ==============================  =================

At LMUL 1 a round of 24 slots leaves 9 + 45 = 54 of its 110 cycles to the
next instruction, and a round of 8 leaves 9 + 29 = 38 of its 78. When another
instruction is interleaved, the gather's later commands reach each tile
behind the commands sent during its wait, at most 16 of them (the top's bound
on PREADs not yet taken by the crossbar, R38), and its write-back takes turns
with that instruction's crossbar elements, so such a round can take longer
than P + 2s + 30, by the time the tiles take for up to 16 queued commands
and by up to s cycles for the turns. The bound of the
interface document is for a gather alone.

Hazards of the overlap
~~~~~~~~~~~~~~~~~~~~~~

These cases are new with the gather context and the out-of-order write
buffers, and each needs a bench case before the RTL is taken:

* A gather overlapped with a chained slide on its registers. ``vrgather.vv
  v8, v16, v24`` followed by ``vslidedown v16, v4`` (a writer of the
  gather's source), by ``vslidedown v12, v8`` (a reader of its result) and by
  ``vslideup v8, v4`` (a writer of its result), each with its source count
  rising pass by pass while the gather waits. Each of these slides may run
  its checks during the gather's waits but can send nothing, because the
  whole-register rules hold it off v8, v16 and v24 until the gather's finish
  comes from the context, not from the queue head (R45). A slide that only
  reads v16 may run at once, and its passes then reach the crossbar between
  the gather's ring segments, so the crossbar must keep the slide's state
  across them.
* A reset in mid-overlap. ``rst_ni`` falls while the gather context waits for
  a round's write-back, the queue head streams a slide, and each tile's
  permute write queue holds both kinds of element. The tiles leave reset one
  cycle after the top, so a round status pulse sent at edge a4 must not reach
  the gather context after the release. The context, the write-back count,
  the data registers, the command FIFO and the top's credits (8) must all
  restart empty. A refused instruction whose issue handshake is at least
  four cycles before the reset pulses ``seq_done_o`` and sets its ERROR bit
  before the reset, and one issued in the reset's first five edges does
  neither and ERROR reads its reset value (R42). Both
  destinations are undefined after the reset, as the interface document
  states for every instruction in flight. An access on every port and an
  issue in the first cycle after the release must then behave as after any
  reset.
* The scoreboard's per-pass rules. They stay as they are, and the
  scoreboard model already allows the new order (any ready entry may send
  once every older one has started). What changes is the RTL around them:
  an entry started by the queue head stays older than the next instruction
  while the gather context holds it, two finishes can come in one cycle, and
  the next instruction's checks run while the gather's entry has not
  finished. The model leaves out the mask buffer and the GLOADs, so the mask
  rule of the pass engine (no mask rows while a masked gather has GLOADs
  left) is not model-checked and needs a directed case: a masked
  ``vrgather.vv`` of two rounds followed by a ``vcompress.vm``.
* A gather followed by a gather. The second runs its checks and waits at the
  queue head for the context. The first never waits for the queue head, so
  the wait always ends.
* Same-word order with the lane write out of order. The R16 cases, and two
  ``ex_wr`` writes to one word with a write to another word between them,
  while lane reads hold the first word's bank, so that the younger write's
  bank is free first.
* Retirement reports. A permute write element that is written before an
  older one, and an element with ``xbar_dst_we_i`` low behind an older
  element that waits for its bank, must both be reported after it, because
  the top matches retirements to passes in order.
* The write-back's end. A round is written back when its own elements are
  written. A crossbar element queued before or after them must neither
  delay nor trigger ``sts_round_done_o``, and the slots must not be cleared
  while a write-back element still waits.
* The permute read's data registers. With six data registers for 14 entries,
  the oldest pending read must always find one, or the head waits for
  results that can only leave after it.
* A store read and a lane write to one word, out of order. A store read waits
  for a lane-write entry to its word, that entry is granted, and a younger
  lane write to the same word reuses the entry while the store read is still
  queued. The store read must return the first write's data and must not wait
  for the second (R28).
* Credits exhausted in a slide's burst. With the lane reads holding the
  banks, a slide's PREADs fill the 14 entries and the FIFO, and the top waits
  for credits. The permute read is counted in every cycle in which a command
  waits in the FIFO and its oldest entry was refused in that cycle or the
  one before, and in no other, and the
  independent count of the testbench must agree cycle for cycle.
* The worst cycle of the sustained workload. At both seeds, the testbench
  prints the cycle with the most requesters held off and the occupancy of
  every buffer then, so that the stall figure can be traced to a cause.

AHB-Lite port and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block is in the fabric domain (``hclk_i``, 2.0 ns). ID is held
there. CTRL, STATUS, ERROR and the counters live in the core domain and are
reached by a four-phase request/acknowledge handshake through two-flop
synchronizers, with the address, direction and data held stable until the
acknowledge falls (R7):

* After its reset, the core side acts only on a request that it has first
  seen low, so a request left high across a core reset is never performed.
* The core reset sets a flag in the fabric domain asynchronously, released by
  the fabric's own synchronizer. While it is set, a core-domain access is
  answered ERROR.
* After either reset, or after an ERROR, the fabric starts a new crossing
  only once its synchronized acknowledge is low.

The request and acknowledge synchronizers are never reset, so that a reset of
one side cannot leave a pulse on the other. No access is therefore both
performed and answered ERROR. The crossing's
wait states and every ERROR case are in the interface document, section
Registers.

Resets
~~~~~~

Each reset asserts asynchronously and is released by a two-flop synchronizer
in its own domain (``vperm_reset_sync``). Two further plain flops of the same
domain follow the synchronizer inside the wrapper, so that the asynchronous
assertion reaches no logic before it has settled (R18). Only the forcing of
the AHB outputs during reset takes the asynchronous copy, and no flop takes
state from it. The core-reset flag seen by the fabric passes the same two
stages. The synchronized core reset drives
one flop for each region of the top (control column, strip, crossbar and ring
feed), so that no region's reset crosses the strip or fans out to all its
flops in one cycle. The top's regions and the core side of the register block
leave reset one cycle after the synchronizer's stages. The tiles' reset passes
two pipeline flops, the second placed at mid-block in the strip, so that the
tiles leave reset one cycle after the top's regions and their reset wire is
at most about 290 um long. All other logic uses
synchronous resets, because no ASAP7 scan flop has an asynchronous reset.
``test_mode_i`` holds the synchronized resets released, and every region's
reset and the tiles' reset are the pipelined reset ORed with ``test_mode_i``. While a domain is in
reset none of its ports accepts a transfer. The exact behaviour of each reset
alone is in the interface document, section Resets.


Clocks and modes
----------------

==========  =========  =======  ================================================
port        SDC clock  period   notes
==========  =========  =======  ================================================
``clk_i``   ``clk``    943 ps   enters at the middle of the south edge
``hclk_i``  ``hclk``   2.0 ns   asynchronous to ``clk``, enters on the west edge
==========  =========  =======  ================================================

The modes are ``func`` and ``shift`` (scan shift, every clock at 10 ns). The
two clocks are asynchronous. The paths of the crossing (request, acknowledge,
held address and data, the core-reset flag) are bounded by a maximum delay of
943 ps, because their data is held stable for two synchronizer cycles. Setup
uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV.

The top's clock tree runs along the strip to each tile's clock pin and to the
top's registers, and is balanced against the tiles' insertion delay from
their timing models, so that every register of the block has one arrival
("Clock arrival" under the floorplan). The SRAM clock pins hang on the tile's register tree.
Clock gates are ASAP7 ICG cells behind ``vperm_clock_gate``, whose test
enable is ``scan_en_i`` ORed with ``test_mode_i``, so every gate is open
during shift and in test mode.

Scan
~~~~

Full scan with ASAP7's SDFH flops, whose QN output inverts each stage, so a
chain with an odd number of flops returns its input inverted. Each chain
holds flops of one clock domain, at most 1,000 of them. No chain ends on a
synchronizer's first stage.

=================  ==============  =======  ===========================================
level              flops           chains   pins
=================  ==============  =======  ===========================================
tile               6,990           7        tile south edge, block ``scan_`` pins under
                                            the tile, ``scan_in_i[7t+6:7t]``
top, core domain   about 7,950     9        west edge, ``scan_in_i[64:56]``
top, fabric        about 60        1        west edge, ``scan_in_i[65]``
=================  ==============  =======  ===========================================

The block's scan ports are therefore 66 bits wide and the tile's 7. The
tile's count was first estimated from its registers:

=====================================================================  ======
group                                                                  flops
=====================================================================  ======
ring register (512 data, valid, last, 8 segment)                       522
24 slots x (64 data, 8 segment, 3 lane, 10 destination, 4 flags)       2,136
2 lane read ports (input and skid, read, output, 2-entry response)     586
lane write and load write (input and skid, 75 bits each)               450
store read (4 pending, input and skid, read, output, response)         337
permute read (4 pending, read, output, buffer)                         239
crossbar destination input and skid (76 bits)                          228
command input register and 8-entry FIFO (47 bits)                      423
round-robin pointers, counters, status                                 100
total                                                                  5,021
=====================================================================  ======

The first synthesis at 24 slots counted 5,562 flops, because the queues'
pointers and the output buffers add to the estimate. The synthesis of the
current RTL, which keeps every register, counts 6,990, and the tile's scan
step stitches them into seven chains of 996 to 999. The seven chains of
1,000 therefore bound the tile's queue depths (section Register file and
arbiter). The top's scan step counts
8,005 flops in both domains, mostly in the crossbar's registers, the ring feed
and the mask buffer. The core domain's share is more than eight chains of at
most 1,000 can hold, so it has nine.

Both modes hold ``scan_en_i`` and ``test_mode_i`` by case analysis, so the
port buffering and the repairs never see their slew. The top therefore builds
their trees itself during placement, from the places of their loads, and keeps
them from later repairs. Each level groups the loads below it by place:

=======  =================================================  ==========
level    loads of one buffer                                cell
=======  =================================================  ==========
1        one tile pin, or up to 32 of the top's cells       BUFx8
         within 40 um
2        up to 8 level-1 buffers within 120 um              BUFx12f
3, 4     up to 6 buffers within 240 um, then 600 um         BUFx12f
root     up to 6 buffers, at the port                       BUFx12f
=======  =================================================  ==========

A load farther than 100 um from its buffer gets repeaters along the strip
and the column. Every load must stay 10% below its slew limit with the ports
free. The limits are Liberty's at SS (320 ps at the flops, 292 ps at a tile's
``scan_en_i``), because the constraints set none of their own. In run G8 of
the record Top placement 2, ``scan_en_i`` drives 8,062 loads through 346
buffers and ``test_mode_i`` 20 loads through 42, and the worst load reads 42%
of its limit at placement and 50% at global route.


Floorplan
---------

The block is a 2:1 rectangle. The eight tiles stand in one row from west to
east, all in orientation R0, each spanning from the north edge down to the
south strip, with plain channels of 4 um between them. Each tile's ``ex_``
pins lie straight under the block's ``ex_`` pins and its ``lsu_`` pins straight
above the block's ``lsu_`` pins, so that these ports cross only the margin and
the strip. The control column at the west edge holds the ``seq_`` and ``ahb_``
pins, the sequencer interface with the counters, the AHB port and the
synchronizers. The south strip holds the decode, the scoreboard, the pass
engine and the mask buffer in its west half, the command and status buses
with their mid-block registers, the crossbar at its centre with the segment
assembly, and the ring-close register at its east end. The ring passes
between neighbouring tiles straight across the channels.

The crossbar stands where its eight legs are shortest, at the mean of the
tiles' ``xbar_`` pins (x = 329.7 um, between ``u_tile3`` and ``u_tile4``). It is
not held there by a region. Each lane's legs pull it towards its own tile,
so a region piles the lanes against its walls. One 200 um wide at that
centre overflowed 12,221 gcell edges at global route (run X1 of the record
Top placement 2). The placer, timing-driven at a density of 0.25, puts the
crossbar's registers there by itself, and the flow fails if their median
lies more than 40 um from that centre (342.6 um in run G8 of the same
record). The ring feed's 522 wires run west in
lanes of their own along the lower strip, with a repeater every 90 um, and
climb to ``u_tile0``'s west pins through the corner of the column, the higher
pins' wires furthest west. The crossbar's legs keep the upper rows, where
they enter the tiles.

Tile size
~~~~~~~~~

The requirements estimated 24,000 cells a tile. The first synthesis gives
17,314 cells at 16 slots and 20,906 at 24, the count nearest to that
estimate, so ``NUM_SLOTS`` is 24. At 24 slots the synthesized cells take
3,783 um2, and the four SRAMs 2,809 um2.

The tile is sized at placement, so that the placed utilization (cells, taps
and macros over the core) is 52%. Placement adds about 10.8% of the cells in
timing repair, 0.0715 um2 of buffer for each of the 1,643 signal ports, and
taps covering 0.48% of the core:

* placed area: 3,783 x 1.108 + 1,643 x 0.0715 + 2,809 = 7,118 um2,
* core: 7,118 / (0.52 - 0.0048) = 13,816 um2,
* at the height-to-width ratio of 197 to 57, 63.234 x 218.700 um
  (13,829 um2), which placed at 52.0%.

The plan's first estimate, (2,950 + 2,809) / 0.52 at 16 slots, gave
57.024 x 197.1 um and was replaced by these figures.

Strip height
~~~~~~~~~~~~

The busiest cut of the strip is just west of the crossbar:

==========================================================  =====
wires                                                       count
==========================================================  =====
ring feed (512 data, valid, last, 8 segment)                522
crossbar lanes of tiles 0 to 3 (66 source, 77 destination)  572
command bus, scoreboard to mid-block and mid-block west     94
status, tiles 0 to 3 east and all eight west                60
reset and spare                                             5
total                                                       1,253
==========================================================  =====

The horizontal layers give 20.8 tracks per um (M4, 0.048 um pitch) and 15.6
(M6, 0.064 um), less about 9% of M6 for power straps: 35.1 tracks per um. At
a routable 70% that is 24.5 per um, so the strip needs 1,253 / 24.5 = 51 um.
We make it 60 um, which puts the busiest cut at 60% of its tracks and leaves
room for the pin access of the crossbar's own cells below the wires.

The cut alone does not set the height. The pins that the strip serves are
all at its top edge, so the wires crowd the upper rows unless some run low.
With the ring feed's repeaters in the upper rows, the global router ran
short of tracks there wherever a strap pair of the grid crosses the strip.
In run G8 of the record Top placement 2, with the ring feed in lanes in the
lower strip, the busiest cut (x = 220 um) carries 1,912 wires on M2, M4 and
M6, 44% of their 4,322 tracks in the 67.28 um strip.

Block size
~~~~~~~~~~

The tiles stand on the 2.16 um and 0.432 um track grids, which rounds the
strip and the channels up slightly.

====================  ===========================================================
item                  size (um)
====================  ===========================================================
height                4.0 (south margin) + 60.8 (strip) + 218.7 (tiles) + 4.0
                      (north margin, port buffers) = 287.5, 287.55 in rows
width                 2 x 287.55 = 575.1
tile row              7 x 67.392 (tile pitch) + 63.234 = 535.0, channels of
                      4.16
control column        575.1 - 535.0 - 4.0 (east margin) - 10.0 (channel to
                      ``u_tile0``, which carries the ring feed's 522 wires up
                      from the strip) = 25.8 after rounding
area                  0.1654 mm2
ring feed             crossbar centre at x = 288 to ``u_tile0``'s west edge at
                      x = 36, then about 40 up the channel: about 290
====================  ===========================================================

These figures follow from the tile sized at placement. The top has not yet
been placed with that tile, so they are estimates. The die area follows from the tiles at 52% and the top's measured needs, is
confirmed at global route (R9), and becomes a limit at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e231cf2. Later RTL changes need a reason from a
report, a review or a failing test. The areas below are measured on the
routed layouts of that RTL (runs T12 and P14 in the run table):

=========================  ===================================================
item                       measured
=========================  ===================================================
tile, synthesis            23,278 cells (5,829 registers), NUM_SLOTS 24
tile, routed               4,669.6 um2 of standard cells and 2,809.0 um2 of
                           SRAM (4 x 702.24) on a core of 64.530 x 223.290 um
                           (14,408.9 um2), 52.34% utilization
tile at exactly 52%        (4,669.6 + 2,809.0) / 0.52 = 14,381.9 um2
top, synthesis             31,016 cells (8,060 registers) besides the tiles
top, routed                6,929.2 um2 of the top's own cells and 115,271.2
                           um2 of tiles (8 x 14,408.9)
block                      597.24 x 298.62 um (2:1), 0.1783 mm2
=========================  ===================================================

The review of the third bank-stall plan found two wrong-data faults of the
design as built (R20 and R21), and the RTL was changed for them and frozen
again at commit cb51b1e. Its routed layouts (runs T19 and P22) measure:

=========================  ===================================================
item                       measured
=========================  ===================================================
tile, synthesis            24,440 cells (5,903 registers), NUM_SLOTS 24
tile, routed               7,715.7 um2 of cells, taps and SRAM on a core of
                           64.962 x 224.370 um (14,575.5 um2), 52.9%
                           utilization; at 52% the tile would need 14,684
                           um2, over the die-area goal of 14,600, so the
                           outline is held under the goal
top, synthesis             32,492 cells (8,116 registers) besides the tiles
block                      599.40 x 299.70 um (2:1), 0.1796 mm2, against the
                           die-area goal of 180,500 um2
=========================  ===================================================

Three attempts to bring the tile's cell area down to 52.5% without moving
the outline (run record "Tile utilization") reached 52.28% with delay cells
for hold repair and BUFx2 on the tile's input ports, which signed off at
the tile but slowed the tile's input paths that the top relies on, so that
the top missed setup on its ports into the tiles (-1.3 ps at sign-off on
layout P23). The change was
taken back, and the tile's utilization stays missed at 52.94%.

The changes of the bank-stall work (sections Register file and arbiter, Gather
stage and ring, and Pass engine) are made after freeze, because the sustained
workload misses its stall target. They add about 500 register bits to a tile:
about 380 in the permute read (eight more entries of 50 bits, one more data
register and a 13 by 13 age matrix in place of the five entries' own data),
about 100 in the permute write (a fourth entry, its age matrix, in-order
report bits and the write-back count) and about 20 in the lane write. At the
2.1 to 2.6 cells a bit that the buffer attempts of the run record
Bank-conflict stalls cost, that is 1,050 to 1,300 cells (4.3 to 5.3%). The
routed tile's cells, taps and SRAMs would grow from 7,716 to about 7,980 to
8,040 um2, and a core at 52% to 15,350 to 15,460 um2, under the tile's
die-area goal of 15,600 um2. The block then needs about 191,000 um2 against
its goal of 194,000. The tile's flops grow to about 6,400, within seven
chains of 1,000. Counted item by item, the permute read alone needs 542 bits
or more (eight entries of 50 bits, one data register and a 13 by 13 age
matrix) and about 30 bits of data-register tags and wait bits, so the tile's
new bits come to 660 to 690, and at the upper end the core at 52% reaches
15,500 to 15,700 um2, around the goal (R40). The first synthesis of the new
RTL measures this before any layout.

As built, the tile's synthesis keeps 6,663 registers against 5,903 at
release 1.0 (run T31 of the run table), 760 more. At run T27, with 6,666
registers, the permute read added 412, the permute write 211, the arbiter's
wait bits 83, the lane write 16 and the two lane read ports 36 together, and
the output buffers' pointers 8. The head registers of run T31 replaced one
entry of each output buffer, and the second stall flag is one register more. The
estimate above counted age matrices, which were replaced by the ring-position
register of the permute read, and a write-back count, which was replaced by
the permute write queue's flag of a waiting write-back element. The permute
write's input register and the last-push word registers were not in it.

Two paths grow with the change and are checked at the first synthesis and at
placement (R41). The ``cmd_`` input path into the permute read entries, with
437 ps inside the tile, now chooses among 14 entries and maps the bank before
the entry register. It missed by 27.5 and 3.6 ps in runs T13 and T14 before
it was settled. The arbitration cycle now chains the lane reads' banks, the
class 2 pick with the load write's tie, the class 3 mask and pick and the
class 4 per-bank pick ahead of the SRAM's address and enable, which need 50
ps of setup. We estimate each pick at 40 to 60 ps at SS. The top adds about 150 flops (the gather context and a second finish
input of the scoreboard), which its 11% fill absorbs.

The RTL of the overlap is frozen at commit 9c77ea8. Its layouts (runs
T32 and P28 in the run table) measure:

=========================  ===================================================
item                       measured
=========================  ===================================================
tile, synthesis            28,040 cells (6,663 registers), 7,146.7 um2,
                           NUM_SLOTS 24, six data registers, permute write
                           queue of four
tile, routed               8,474.3 um2 of cells, taps and SRAM on a core of
                           68.634 x 237.330 um (16,288.9 um2), 52.0%
                           utilization, over the die-area goal of 15,600 um2
top, synthesis             32,926 cells (8,204 registers) besides the tiles
block                      625.32 x 312.66 um (2:1), 195,512 um2, over the
                           die-area goal of 194,000 um2
=========================  ===================================================

The tile was sized at 52% with the repair growth measured on run T31
(11.9%), and both die-area goals are listed as missed. Held at the goal,
the same tile came out at 54.3% (T31).

The bank-stall count of the interface document (section Registers) was
restated after that freeze, and the queues that keep the stall goal under
it were deepened (section Register file and arbiter). The layouts of the
current RTL (runs T43 and P34, commit 8ecad17) measure, with the tile sized
for the 13.8% repair growth measured on run T40:

=========================  ===================================================
item                       measured
=========================  ===================================================
tile, synthesis            30,124 cells (6,990 registers), 7,457.1 um2,
                           lane write of four, permute write of five and
                           permute read of 14 entries
tile, routed               8,900.4 um2 of cells, taps and SRAM on a core of
                           70.524 x 244.080 um (17,213.5 um2), 51.71%
                           utilization, over the die-area goal of 15,600 um2
top, synthesis             32,863 cells (8,204 registers) besides the tiles
block                      638.82 x 319.41 um (2:1), 204,046 um2, over the
                           die-area goal of 194,000 um2
=========================  ===================================================

The block's size follows from the tile: its height is the tile's 244.08 um,
the 67 um strip and the 4 um margins on the tile and track grids, and its
width is twice that. The top's own cells fill 11.2% of the core left beside
the tiles, so the control column and the strip are set by the pins and the
wires, not by the cells. Against the estimates of 24,000 and 16,000 cells,
the tile is 26% over (the overlap's queues) and the top 105% over (the mask
buffer and the crossbar's lane buffers), as counted and not padded or cut.

Layers
~~~~~~

Tiles route signals on M1 to M6 and the top on M1 to M7, where M7 runs
vertically over the tiles for the top's north-south wires. M8 and M9 carry
power only.


Power grid and IR drop
----------------------

=======  ==================================================================
level    grid
=======  ==================================================================
tile     M1 and M2 rails, M5 and M6 straps, the SRAMs' M4 power pins
         crossed by M5 straps, supply pins on M6
top      the same in its own areas, M7 to M9 straps over the whole block,
         joined to the tiles' M6 pins, and denser M8 and M9 straps over the
         band of SRAMs (12 mW in 63 x 88 um per tile)
=======  ==================================================================

The static drop limit of 3% per rail is shared because the levels' drops add
(R10): 0.5% inside a tile, from its pins, and 2.5% at the top, from the feed
points to the tiles' pins. Each SRAM is assumed to draw 3 mW. The top is fed
over the footprints of 16 um pads at 50 um pitch per rail, 12 by 6 for each
rail for the 638.82 by 319.41 um outline, placed by the rule of the
integration notes (section Power).


Timing budgets
--------------

Register-to-register paths have 943 - 30 = 913 ps at SS, less 5% OCV. The
named risks and their budgets are below. Delays are estimates until the first
placement, and the SRAM figure rests on a typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - path
     - budget
     - plan and estimate
   * - ring register to capture flops
     - one cycle, 913 ps less OCV
     - slots placed as one cluster next to the ring register, which fans out
       through buffer trees, with a static 8:1 select. About 300 ps of fan-out,
       compare and mux after 60 ps clock-to-output.
   * - ring hop between tiles
     - one cycle
     - ring flops near the west edge, outputs straight across the channel.
       About 60 um of wire, 200 ps in all.
   * - ring feed to ``u_tile0``
     - one cycle over about 290 um
     - repeated M4 and M6 wires in the strip, ring pins low on the tiles'
       edges. About 480 ps at 1.3 ps/um.
   * - SRAM read with 4:1 bank mux
     - one cycle
     - 240 ps clock to data (218 ps typical with the 10% derate), at most
       about 50 um of wire to the central channel, 4:1 mux, read register:
       about 420 ps. The SRAM's setup is 50 ps.
   * - crossbar legs
     - one cycle each way, up to about 250 um
     - registered at the tile edge and at the crossbar, about 430 ps a leg
   * - ``seq_`` interface
     - 330 ps inside
     - registers within about 20 um of the pins, no combinational path.
       The output paths also carry the clock insertion delay to these
       registers (below).
   * - ``ex_`` and ``lsu_`` ports
     - 519 ps and 471 ps inside
     - registers near the tile's north edge, and the ``lsu_`` input buffers
       and first registers at the tile's south-edge pins

The ``seq_`` and ``ex_`` outputs are the tightest of these, because their
budgets include the clock insertion delay of the register that drives them.
``clk_i`` enters at the middle of the south edge, roughly 400 um of tree from
the ``seq_`` registers and 250 um of strip plus 200 um of tile from the
``ex_`` output registers. Estimated at 250 ps and 380 ps, those delays leave
about 50 ps and 110 ps for clock-to-output and wire. The tree is checked
against them at clock-tree synthesis, and the ports' registers get the
shortest branches.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is timed on its own, so each of its ports gets a budget outside it,
derived from the block's:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - tile ports
     - outside
     - inside
     - derivation
   * - ``ex_*``
     - 474 ps
     - 469 ps
     - the block's 424 ps plus 50 ps for the pin-to-pin wire across the
       4 um north margin, with the block's port buffer
   * - ``lsu_*``
     - 552 ps
     - 391 ps
     - the block's 472 ps plus 80 ps across the 60 um strip, with a port
       buffer and a repeater. The layout of both levels is held to this
       split (R15).
   * - ``ring_*``, ``xbar_*``, ``sts_*``, ``rst_ni``
     - 566 ps
     - 377 ps
     - 60% of the period outside, because both ends are registers (at the
       tile edge and at the top) with up to 290 um of repeated wire between
       them
   * - ``cmd_*``
     - 506 ps
     - 437 ps
     - 60 ps less than the group above, because the permute read entries
       map the command's bank before their register, and the same-word
       order added to them (R20) left that path 27.5 ps short at 377 ps
       inside (run T13) and 3.6 ps short at 417 ps (run T14). The top's
       command paths had 73 ps of slack at global route on the tiles'
       earlier views (run P18).
   * - ``tile_id_i``
     - 100 ps
     - 843 ps
     - tied to constants at the top, so the number never changes after
       power-up, and the budget stands for the tie cells and their wires
   * - every port in ``shift``
     - 3.0 ns
     - 7.0 ns
     - against the 10 ns shift clock

Inside means the period less the outside budget, from which the setup
uncertainty and OCV still come off.

The first split left the top 20 ps (``ex_``) and 50 ps (``lsu_``), less than
a port buffer and the wire take at SS, and the routed top missed by 10.6 ps
on ``lsu_`` inputs even with each tile's clock pin delayed by about 60 ps.
The routed tile had 85 ps of slack left on its ``ex_`` inputs and 45 ps on
its ``lsu_`` inputs, so 30 ps of each budget moved to the top. With that
split the top kept a clock lag of about 60 ps at each tile's clock pin for
a while (runs P10 to P17). It has been removed, for the reason given in
"Clock arrival" below.

Clock arrival
~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers. The top's own timing sees the tiles as models, so its mean is
taken over the top's registers only. Flat timing sees all of them, and
the tiles hold about 46,000 of the block's 54,000 registers, so the flat
mean is close to the tiles' own arrival. The two means agree only if
every register of the block is clocked at one arrival.

The top's tree therefore balances each tile's clock pin against the
tile's insertion delay from its timing model (``max_clock_tree_path``,
about 270 ps at SS in release 1.0), and drives the pin that much earlier
than the top's registers. With a lag of about 60 ps at the tiles' pins
(P17), the flat mean lay about 50 ps later than the top's, and flat timing
missed by 34.2 ps at SS on ``seq_`` inputs and by 7.3 ps at FF in hold on
``seq_`` outputs, while the top's own timing met both. Without the lag the
same floorplan met in the top's own timing and in flat timing at both
corners (run P18 in the run table).

The model's ``max_clock_tree_path`` is the tile's latest register at the
late derate, not the mean of its registers. For the tile of the permute
engine's overlap the two are 291.2 and 249.1 ps at SS, so balancing on
the model alone left every tile about 40 ps early, and the top's ports
into the tiles missed by up to 38.6 ps at global route (run record "Top
on the overlap tile: tile clock level"). The tile's abstract now also writes the mean
arrival of its registers at each corner, and the top's clock stage puts
lag buffers in front of each tile's clock pin until that mean lies within
10 ps of the top's own at SS. The last buffer is chosen from seven cells
for the closest fit, and the tiles end between -5.0 and +3.4 ps of the
top's mean at the clock stage (P26). The stage levels them on placement
estimates, which read the top's mean about 30 ps later than extraction
does, so on the extracted layout the tiles lie 4 to 18 ps after the top's
mean at SS. Flat timing therefore keeps only +1.9 ps of setup at SS on
P26, against +11.5 ps in the top's own timing.

Verification
------------

The specification and a reference model come before the RTL. The top-level
testbench (``tb/``) is written from this specification and the interface
document by an author other than the RTL's. It drives every port of ``vperm``
as the sequencer, the execution lanes, the load/store unit and an AHB master
would, and checks every response and every register-file word against the
reference model. The tiles are tested where they stand, through the top's
bench. Beside the block the bench holds one more tile, driven directly at
its own ports as the interface document specifies them, for the few tile
behaviours that the top never exercises (a segment passing twice in one
round, a PREAD naming a slot, slots outside the round); its clock runs only
during its part of ``test=gather``.

Reference model
~~~~~~~~~~~~~~~

The model keeps the 32 registers and executes each instruction in issue order
on them, with the semantics, masking, tail and refusal rules of the interface
document. Outside accesses are applied in the order the bench made them, and
the bench never lets two requests race on one word except where the
interface document gives the outcome. Where that outcome is free, the model
accepts either value. It predicts the watermarks and the latency table, which
the bench asserts.

Bench runs
~~~~~~~~~~

Every run prints ``BENCH PASS`` or ``BENCH FAIL`` last and has a watchdog.
All runs together stay under 40 seconds. The sign-off command allows twelve
runs and no reference inside the design, so the overlap's cases join the
ordering and hazards runs, and the independent stall count, which reads
wires inside the tiles, is an own check that binds it in.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``test=smoke``
     - every port once, including a word overwritten by one with fewer bits
       set (R4)
   * - ``test=slides``
     - all four slides with amounts 0, 1, 7, 8, 11 and VLMAX or more, LMUL 1
       to 8, masked, with tails, and vl = 0
   * - ``test=gather``
     - ``.vv``, ``.vx`` and ``.vi``, indices of VLMAX or more, masked, and an
       index in every lane and segment with one tile's reads delayed by lane
       traffic (R3)
   * - ``test=compress``
     - dense, sparse and empty masks
   * - ``test=reverse``
     - vl 13, 8, 1 and 256 (R5)
   * - ``test=chaining``
     - producer and consumer watermarks advanced pass by pass, the two
       sequences of R6, LMUL 8 and LMUL 4 streams on aligned groups of
       different bank classes with zero stalls expected (R2), and a slide
       whose source and destination share a bank class
   * - ``test=errors``
     - every reserved overlap with the ERROR register read over AHB (R8), an
       illegal op, vl over VLMAX, a misaligned group, and AHB errors and wait
       states
   * - ``test=resets``
     - core reset alone in mid-traffic, fabric reset alone, a core and a
       fabric reset at every phase of a pending AHB read and write (R7), an
       access on every port in the first cycle after each reset ends, and a
       slide whose issue handshake falls at each edge a1 to a4 of a core
       reset, which must end without ``seq_done_o``, written count or
       SLIDE_COUNT after the release, and one presented at a5, held through
       the reset and performed once after it
   * - ``test=workload``
     - the four phases below, printing the four FIGURE lines
   * - ``test=workload,seed=2``
     - the same with another register draw
   * - ``test=ordering``
     - requests that meet on one word (R16) in both write orders, store
       reads, random traffic checked against handshake order, same-word
       holds that must not count as stalls, and permute reads of one bank
       in every window position. At the block, an ``ex_wr`` write performed
       past an older one on a busy bank (R27), and the cases of R28, R30
       and R34. On a tile driven directly at its ports: crossbar elements
       written past one on a busy bank and reported in arrival order, one
       of them with we = 0 (R33), the write-back taking turns with crossbar
       elements (R37) and ending only after its own writes with two
       masked-off slots (R22), a bank-1 PREAD at each of the 14 window
       positions with the crossbar stopped (R25), a burst of 24 PREADs
       behind lane reads (R24), and ``sts_bank_stall_o`` cycle by cycle
       for results waiting for the crossbar, store reads behind their
       oldest and lane writes to a busy bank (R31)
   * - ``test=hazards``
     - a permute read and a permute write against handshaken port accesses
       to their word (R20), slides behind an older gather of their
       destination (R21), and handshakes of one cycle on one word. The
       gather context: a slide on other registers done before the gather
       (R29) and one reading only the gather's source, the three chained
       slides of Hazards of the overlap with source counts rising pass by
       pass (R45), a masked two-round ``vrgather.vv`` before a
       ``vcompress.vm`` (R45), a gather behind a gather, and a core reset
       while a gather waits for its write-back and a slide streams (R42)
   * - ``make stall-count`` (own check)
     - both workload runs with an independent count of held-off requesters,
       by requester and tile, from the tiles' request, offer and grant
       wires. It must equal STALL_CYCLES, and it prints the cycle with the
       most requesters held off with every tile's buffer occupancy then.
       ``make stall-count-selftest`` ties the lane write's flag to 0 in a
       copy of the RTL and must fail (R26)

Workload run
~~~~~~~~~~~~

The run has four phases:

1. a long slide with the banks free (``vslidedown.vi`` by 11, LMUL 8,
   vl 2048) for ``slide_elements_per_cycle``,
2. long and short compresses (LMUL 8, vl 2048 and vl 8, half the mask bits
   set) for ``compress_elements_per_cycle``,
3. uncontended reads on both lane read ports of every tile, one at a time,
   over all four banks, for ``read_latency_cycles``,
4. the sustained workload for ``bank_stall_pct``, over 6,000 cycles, which
   keeps the twelve runs within their 40 s together.

=================================  ===========  ==================================
FIGURE                             target       defined in the interface document
=================================  ===========  ==================================
``read_latency_cycles``            at most 4    Figures printed by the workload run
``slide_elements_per_cycle``       at least 8   same
``compress_elements_per_cycle``    at least 8   same
``bank_stall_pct``                 under 2      same, with the held-off stall of
                                                Registers (STALL_CYCLES)
=================================  ===========  ==================================

With the banks free, a slide and a compress each sustain one pass (8 elements)
a cycle. A top-level simulation of the current RTL, outside the bench,
measured 8.00 for both with the definitions of the interface document. The
figures of record are the FIGURE lines of ``test=workload``.

The sustained workload is set by the banks' budget (R1), in every tile:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - traffic
     - accesses a cycle
   * - two lane reads and one lane write in three of every four cycles, a
       chained multiply and add stream
     - 2.25
   * - one load write and one store read every eight cycles
     - 0.25
   * - a slide, a gather and a compress on other registers, one issued every
       116 cycles
     - 0.70
   * - total, of the four banks' 4.0
     - 3.20 (80%)

The permute share is per tile: an LMUL 1 slide at vl 256 costs about 33 reads
and 33 writes, an LMUL 1 gather at vl 256 costs 32 index reads, 64 segment
reads and 32 write-backs, and an LMUL 1 compress at vl 256 with half the mask
bits set costs 32 reads, half a mask read and 16 writes. That is 242 accesses
every 3 x 116 = 348 cycles, 0.70 a cycle.

The stream reads operands A and B of one element in the same cycle on
``ex_rd0`` and ``ex_rd1`` and writes the result of the element it read 16
cycles earlier on ``ex_wr``. It pauses in every fourth cycle, and because 16
is a multiple of 4 the write also falls in the three busy cycles. Loads
happen in cycles 1 mod 8 and stores in cycles 5 mod 8.

Register draw
~~~~~~~~~~~~~

Register numbers are drawn as a compiler allocates live registers, from the
bench's random generator seeded by the run's seed (1 unless given):

* The stream's LMUL is 4 for an odd seed and 2 for an even one.
* The candidate groups are the groups aligned to that LMUL that do not
  contain v0. Four of them, drawn without replacement, form the live pool.
* Each stream instruction (vl = VLMAX) takes two sources and a destination as
  three different pool groups, drawn uniformly. The fourth pool group is
  written by the loads and the previous instruction's destination is read by
  the stores, in row order.
* Each permute instruction is LMUL 1 and unmasked, with vd, vs2 and (gather
  ``.vv``, compress) vs1 drawn uniformly as different registers outside the
  pool and outside v0. The slide is a ``vslidedown.vx`` with an offset drawn
  from 1 to 255, the gather a ``vrgather.vv`` with indices drawn from 0 to
  255, and the compress mask has each bit set with probability one half.

The bench prints the drawn pool, each instruction's registers and the demand
per tile beside ``bank_stall_pct``.

Expected outcome. Two pool groups of one bank class meet in one bank at every
row, so the two lane reads (or a read and the write) ask for one bank in one
cycle of four. The lane read with the deeper queue wins each such tie, so
the one that falls a row behind at an instruction boundary catches up in its
skid buffer and its port stays ready. Load, store and permute requests find
their bank busy in most busy cycles and wait in their buffers for the next
free cycle of that bank. The oldest permute read that still waits for its
bank, when it is the oldest or the second oldest entry, is given that cycle
ahead of the lane write, the permute write and the store read, and the lane
write port is then held in a few cycles of some draws. A stall is
counted only when such waits fill a buffer and hold off the requester at its
interface (Registers, STALL_CYCLES), so the figure measures how well the
buffers absorb the 80% load. It is reported as measured, and the draw is not
changed to meet it.

Measured over seeds 1 to 120 and 86844, 241144 and 260708 in the
testbench's simulator (``make workload-draws`` on the RTL of e2c5742, run
record "Bank-stall goal over register draws", and again on the RTL of
bd05dd9 with the same figures in every draw, run record "Release 1.4
run"), ``bank_stall_pct`` lies
between 0.20% (seed 43) and 0.78% (seed 60), with a mean of 0.47%, and no
draw reaches 2%. Over the 123 draws the stall cycles are the permute
write's (2,982), the permute read's (290), the lane write's (209, in 80
draws) and the store read's (20). No lane read or load port is held in the
counted window of any draw.

Engine and stalls
~~~~~~~~~~~~~~~~~

The RTL of 99c26c7 reads ``bank_stall_pct`` 14.53 and 13.68 (seeds 1 and 2).
We measured where its cycles go with a monitor bound into a copy of the
testbench, over the 6,000 cycles of the sustained phase, on that RTL and on a
copy of it whose permute read has 13 entries that each hold data. The
monitor's count of stall cycles equals STALL_CYCLES in all four runs. The
monitor and the copies are not in the repository.

=============================================  ==============  ==============  ==============  ==============
figure, cycles of 6,000 unless stated          99c26c7, 1      99c26c7, 2      13 entries, 1   13 entries, 2
=============================================  ==============  ==============  ==============  ==============
STALL_CYCLES                                   874             823             495             429
``bank_stall_pct``                             14.53           13.68           8.23            7.13
lane write held off (held off alone)           359 (313)       303 (258)       351 (342)       303 (296)
permute write held off (alone)                 134 (113)       139 (118)       153 (144)       133 (126)
permute read held off (alone)                  444 (385)       443 (386)       0               0
lane reads, load write, store read held off    0               0               0               0
engine without an instruction                  77              83              622             718
engine waiting for gather status               2,372           2,344           2,102           2,110
engine held for tile credits                   539             526             0               0
engine held by the 16 PREADs in flight         1               4               189             169
permute accesses granted a tile and cycle      0.584           0.591           0.612           0.610
slide, mean cycles                             54.1            50.9            48.2            42.1
gather, mean cycles                            259.8           261.1           223.8           224.4
compress, mean cycles                          44.6            42.6            38.5            38.6
=============================================  ==============  ==============  ==============  ==============

The engine waits for gather status in three places: the wait for PREADs in
flight before the first GLOAD, the wait for the tiles' GLOAD status and the
wait for their round status. The gather rounds split as follows (mean cycles
of 16 rounds each on 99c26c7, seed 1, and without contention from the Gather
round table):

===========  =====  ===========  ==========  ============  =====
round        GLOAD  GLOAD wait   ring        round wait    total
===========  =====  ===========  ==========  ============  =====
24 slots     25.4   15.1 (9)     36.4 (32)   64.0 (45)     140.9 (110)
8 slots      8.0    11.5 (9)     36.6 (32)   41.2 (29)     97.3 (78)
===========  =====  ===========  ==========  ============  =====

A workload trio (a slide, a gather and a compress) is issued every 348
cycles. On 99c26c7 the engine spends 54 + 260 + 45 = 359 cycles on it, so it
is saturated, and two fifths of its time go to waiting for gather status while
the tiles' command FIFOs stay full. The 13 entries alone remove the permute
read's stalls and the credit waits and shorten every instruction, but the
engine still spends 48 + 224 + 39 = 311 cycles on a trio (89%), and the
stream's write and the permute write are untouched.

Expected engine rate. With the gather context, the compress, issued 116
cycles after the gather started, falls in round 1's round wait. It finds
about 18 cycles of that wait, 11 of round 2's GLOAD wait and 38 of its round
wait, 67 cycles against the 39 it needs. The next slide is issued 232 cycles
after the gather started, when the gather has ended. A trio then costs the
engine about 48 + 224 = 272 cycles (seed 1) and 42 + 224 = 266 (seed 2), 76
to 78% of 348. In about 31% (seed 1) and 21% (seed 2) of the trios the
compress shares a register with the gather and waits for its completion, and
such a trio costs about 311 cycles, so the means are about 284 (82%) and 274
(79%) (R39), and the engine can carry about 1.22 times the workload's issue
rate: about 0.85 permute accesses a tile and cycle against the workload's
0.67 (0.70 in the budget above). The interleaved commands delay the gather's
round 2 and its write-back, which lengthens the gather but not the queue
head's work, and no second gather arrives while the first holds the context.

Expected stall figure, by requester, from the 13-entry runs:

* Permute read, 0 cycles there, with a command never waiting behind the
  entries. The six data registers are the new limit. Up to twelve results
  waited there for the crossbar, held up by the in-order permute write, and
  they should leave within the hold once the permute write retires out of
  order. Expected at most 0.2%.
* Lane write, 351 and 303 cycles there. Its three entries lie in three banks
  and the lane reads of a cycle take at most two, so a full buffer is refused
  only when a load write wins the tie on the one free bank, a few cycles in
  the whole phase. Expected under 0.1%.
* Permute write, 153 and 133 cycles there. In a busy cycle of the stream the
  lanes take three banks, and an in-order head finds the fourth in one cycle
  of four. Four entries on four banks are refused only when a load write also
  takes the fourth bank, about one busy cycle in 24, so the refusals of a
  full queue fall more than tenfold. The write-back's turns add elements to
  the queue while the interleaved instruction streams. Expected at most 0.4%.

The sum is at most about 0.7%, and we expect ``bank_stall_pct`` of about 0.5
at both seeds, against under 2. The workload, its 80% load, its issue
interval and its register draw are those of before, and the stall is counted
by the definition of the interface document as restated for requesters served
out of order (section Register file and arbiter). The figure of record will be the FIGURE line
of the RTL that implements this, and the estimate leaves out one effect that
the runs above do not show: the interleaved instruction and the gather's
write-back now ask for the banks at the same time. Such a mixed queue covers
about three banks on average instead of four, so a full queue misses the
free bank in about one busy cycle in four, and the review of this plan
estimates 0.3 to 1.5% more, 1.0 to 2.2% in all (R32). Under 2% is therefore
plausible but not shown until the RTL is measured, with the permute write's
cycles split into write-back windows and the rest. Should it miss, the
write-back gets entries of its own beside the crossbar's, so that each
source stays one stream of consecutive rows.

Other checks
~~~~~~~~~~~~

* Mutants and coverage by the sign-off command: the bench must catch the
  required share of mutants from the first landing whose bench passes, and
  reach 90% of lines and branches from RTL freeze on. A surviving mutant gets
  a better test.
* The bench on both netlists, by the sign-off command, with the corrected
  SRAM model.
* A scan shift simulation through every chain, which accounts for the
  inversion at each SDFH stage, and a short four-state simulation in which no
  control output is unknown after reset.
* Two Murphi models (``make model``, outside CI): one of the watermark
  messages between the sequencer, this block and the other units, at the
  smallest size at which requests collide, and one of the scoreboard's
  pipeline, cycle by cycle, with the stalls and bypasses stated here. They
  check ownership, data, order and deadlock. Their findings, the decisions
  their writer had to make, and what each model leaves out are recorded in
  "Model checking of chaining and the scoreboard" with each run's states
  and result, and each counterexample becomes a bench case.

SRAM model
~~~~~~~~~~

The kit's simulation model of ``fakeram_256x64`` ORs each write into the old
word, so 0x0F written over 0xF0 reads back 0xFF (R4). The project's own
simulations use ``tb/fakeram_256x64.v``, with the same module name and ports,
plain writes, the old word returned on a read during a write to the same
address, and ``rd_out`` unchanged while ``ce_in`` is low. The sign-off command
substitutes its own corrected model. ``test=smoke`` overwrites a nonzero word
with one that has fewer bits set, on RTL and on both netlists.

Index slots
~~~~~~~~~~~

``NUM_SLOTS`` moves the tile's size the most: each slot is about 89 flops and
its compare and 8:1 mux. The plan was 16, with 12 to 24 allowed. The first
synthesis set it to 24 (section Tile size), the top uses the tile's default,
and the ID register reports it. A gather takes
ceil(ceil(vl / 8) / ``NUM_SLOTS``) rounds.
