Model checking of chaining and the scoreboard
=============================================

The chaining rules between the sequencer, the execution lanes and this block,
and the scoreboard that enforces them at the top, were checked with two Murphi
models before their RTL was written. Both are explicit-state models checked
with Rumur. They live in ``model/`` and run outside CI::

    make -C model model          # both models, each must report no error
    make -C model model-faults   # broken variants, refuted except one

The checkers are generated with ``rumur --threads 2 --deadlock-detection
stuck`` and compiled with ``cc -O2 -mcx16``. Outputs go to ``build/model/``
(``OUT=`` moves them). A run that takes more than 300 s is stopped and fails.

Both models check the same four properties:

- ownership: two instructions never hold writes to one register pass at once;
- data: every read of a register pass, by the block or by an outside unit,
  returns the value of the last earlier writer in program order, and the
  register file ends with the last writer of every pass;
- order: the writes to each register pass land in program order;
- deadlock: every state other than the finished program has a successor.

A message or input value that the receiving state does not expect (an issue to
an id in flight, a watermark that falls, ``seq_vd_written_o`` for an id that
is not in flight, a done pulse before every pass is reported written, a
written count ahead of the register file or ahead of an older writer of the
block) is an assertion failure.

Chaining model
--------------

``model/chaining.m`` holds the sequencer, a lane unit and the block as
separate actors that move one step at a time in any interleaving.

- The sequencer issues a program of three instructions, each picked freely
  from lane write, lane read, slide and gather on three registers (VA, VB and
  VX, where VX is never written). Block instructions take any free id of two.
- Lane writes go pass by pass, each pass as a request that holds the pass and
  a later write. Lane reads go pass by pass. The sequencer chains them per
  pass on the other lane instructions and on the block's ``seq_vd_written_o``,
  and holds a lane write to a block source until ``seq_done_o``.
- The sequencer drives ``seq_vs2_written_i`` and ``seq_vs1_written_i`` from
  earlier lane writers of the source, and ``seq_vd_consumed_i`` from earlier
  lane readers and lane writers of the destination.
- The ``seq_`` input and output registers are single steps that copy every
  input (or every output) at once, so an issue and its watermarks arrive
  together, and levels may be seen late but never out of order.
- A slide reads source pass p (request, then data return) and writes
  destination pass p (request, then write). A gather reads the index (vs1 is
  the source register) and every source pass once per round, and writes one
  destination pass per round. Reads and writes of different instructions may
  reach the register file in any order.
- The block checks read after write against the input watermark and its own
  older writers, and write after read and write after write against the input
  watermark, its own older readers and its own older writers. Program order
  of its entries is kept as issue order, not by id.

Left out: the pass contents (only the writer's program position is stored),
masks, vl and LMUL, refused instructions, the gather's separate index register
(vs1 equals vs2 here), reset, and more than two ids. Programs of four
instructions ran past 300 s with the third register and were cut to three.
Two-register programs of four instructions without VX had run clean in an
earlier version of the model (2,216,285 states, 34 s), but that run does not
include the current model's changes.

Scoreboard model
----------------

``model/scoreboard.m`` is the top's scoreboard, cycle by cycle. One rule is
one clock cycle, and its parameters are the choices that the environment makes
in that cycle: which ready entry sends a command (or none), which watermark
the sequencer raises by one pass, and whether the read data at the head of
the pipeline is held back by a bank conflict.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
   * - Scoreboard, four entries (one per id)
     - operation, vd, vs2, commands sent, reads returned, source passes whose writes have landed, gather round, gather write-back timer, complete
   * - Input register
     - issue, ``seq_vs2_written_i`` and ``seq_vd_consumed_i`` per id, one cycle late
   * - Output register
     - ``seq_vd_written_o`` and ``seq_done_o`` per id, one cycle late
   * - Read pipeline
     - up to two commands in flight, data returning in command order
   * - Crossbar
     - one stage between read data at the top and the destination write
   * - Register file
     - writer of each half pass, owner and pending writes of each pass

The program has two instructions, each picked from slideup and slidedown by
one, gather (two rounds, one destination pass per round), compress (one or two
destination passes written), reverse, slideup by a whole pass (source pass 0
to destination pass 1, so that destination pass 0 is never written) and an
instruction with nothing to write (vl = 0), on the register pairs VA from VB,
VA from VX, VB from VA and VB from VX. The instruction with nothing to write
reads nothing, so it takes only VX as its source and has no outside unit. Each instruction has or has not an
outside producer of vs2 and an outside reader of vd, whose watermarks start at
0 and rise by one pass in any later cycle. A register has two passes, and each
pass has two halves so that a slide by one can write the element that crosses
a pass boundary separately from the rest.

The scoreboard keeps only the rules that the plan states:

- an instruction sends its first command only after every older instruction
  has sent its first, and any ready entry may take the command bus in a cycle,
  which includes the RTL's order (the queue head sends in the cycles in which
  the gather context has nothing to send);
- the passes of an instruction are sent in order, and a gather's round r + 1
  starts after round r has been written back;
- a gather starts every round with a GLOAD, sent after its whole-register
  checks, and reads no source pass of the round until the GLOAD status has
  come back one cycle later. Its first GLOAD is its first command, so a
  younger instruction may send both in that wait and during the write-back;
- a command for source pass p is sent when pass p is available (input
  watermark and every older writer of that register);
- a slide command is sent when the highest destination pass it writes is free
  (input watermark, every older reader has consumed it and every older writer
  has written it);
- gather, compress and reverse check the whole destination register before
  their first command, count their source as consumed only when their last
  read is back, and report no destination pass written until completion;
- the written count reported at the output register is the smaller of the
  instruction's own count and the own count of every older block writer of
  the same register, and an instruction completes only when every older block
  writer of that register has written all its passes;
- an instruction with nothing to write completes when it is loaded if no
  older block writer of its register has passes left, waits in its entry
  otherwise, and never holds back the first command of a younger one.

The output register asserts that every pass below the reported count holds
the value of the last writer of the program up to and including that
instruction.

Left out: programs of three instructions (not run, because a two-instruction
program with the full menu already takes 122 s), id reuse (covered by the chaining model), refused
instructions, slides by other amounts than one, vl that is not a multiple of
eight, masks, the index register of a gather (its GLOAD reads nothing that
can change, and it sends one GLOAD a round instead of one per slot), GLOAD
status later than one cycle, the context's priority on the command bus (any
ready entry may send, which includes it), the mask buffer, credits beyond two
reads in flight, and bank conflicts on writes. The outside producer and reader
only move the watermarks; their own register accesses are in the chaining
model. With two passes, no instruction that writes finishes its own writes
while an older writer still has passes of its register left, so the held
completion is exercised only by the instruction with nothing to write, and
the bound on the reported count by the slideup by a whole pass.

Results
-------

The figures below are from one run of ``make -C model model model-faults``
with two threads on an Intel Xeon at 2.0 GHz, after the bound by older
writers and the held completion were added to the scoreboard model. For a refuted variant the state
count is the number explored before the first error. It changes from run to
run, because the two threads search in a different order each time.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - chaining
     - 3 instructions, 2 ids, 3 registers, 2 passes
     - 800,295
     - 14 s
     - no error
   * - scoreboard
     - 2 instructions, 4 entries, 3 registers, 2 passes, 2 rounds
     - 1,250,059
     - 102 s
     - no error

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule removed
     - States explored
     - Error reported
   * - chaining, FAULT 1
     - ``seq_vd_written_o`` cleared at the next issue instead of after done
     - 8,538
     - vd_written for an id not in flight
   * - chaining, FAULT 2
     - earlier lane writers left out of ``seq_vd_consumed_i``
     - 1,882
     - two writers hold one pass
   * - chaining, FAULT 3
     - source pass consumed when its read is requested
     - 51,447
     - reader saw a value other than the last earlier writer's
   * - chaining, FAULT 4
     - gather source pass consumed after its first read
     - 24,627
     - reader saw a value other than the last earlier writer's
   * - scoreboard, FAULT 1
     - write after write against older block writers
     - 8,396
     - two writers hold one pass
   * - scoreboard, FAULT 1, PROGRAM 1
     - the same, on the first sequence of design review finding R6
     - 17
     - two writers hold one pass
   * - scoreboard, FAULT 2
     - gather source pass consumed after its first read
     - 99,520
     - reader saw a value other than the last earlier writer's
   * - scoreboard, FAULT 2, PROGRAM 2
     - the same, on the second sequence of R6
     - 57
     - reader saw a value other than the last earlier writer's
   * - scoreboard, FAULT 4
     - whole-register writers report passes written as they land
     - 43,568
     - written count ahead of the register file
   * - scoreboard, FAULT 5
     - slideup checks destination pass p instead of p + 1
     - 24,855
     - two writers hold one pass
   * - scoreboard, FAULT 6
     - written count not bounded by older block writers
     - 9,221
     - written count ahead of an older writer
   * - scoreboard, FAULT 6, PROGRAM 3
     - the same, on the first sequence of design review finding R21
     - 15
     - written count ahead of an older writer
   * - scoreboard, FAULT 7
     - an instruction with nothing to write completes without waiting for
       older block writers
     - 11,560
     - written count ahead of an older writer
   * - scoreboard, FAULT 7, PROGRAM 4
     - the same, on the second sequence of R21
     - 15
     - written count ahead of an older writer
   * - scoreboard, FAULT 3
     - source pass consumed when its read command is sent
     - 1,254,891 (96 s)
     - no error (expected, see below)

No error and no deadlock was found in either model as specified.

The two R6 traces, with the program picked in the first cycles:

- PROGRAM 1 (gather VA from VB, then slidedown VA from VX). The gather sends
  its round 0 command for source pass 0, and in the next cycle the slide sends
  its command for source pass 0, which writes destination pass 0 while the
  gather's round 0 write-back of that pass is still pending. Without the
  check the slide's writes land first and the gather's write-back overwrites
  them later, against program order.
- PROGRAM 2 (gather VA from VB, then slidedown VB from VX). The gather reads
  VB passes 0 and 1 for round 0, the slide counts them as consumed and sends
  both of its passes, and its writes land in VB one cycle later. The gather's
  round 1 command then reads VB pass 0 and sees the slide's value.

The two R21 traces:

- PROGRAM 3 (gather VA from VB, then slideup by a pass VA from VX). The
  slideup never writes VA pass 0, so its own count is 1 from the start. The
  gather has sent only its first command when the output register shows 1
  for the slideup, while VA pass 0 still holds the value from before the
  gather.
- PROGRAM 4 (gather VA from VB, then an instruction with nothing to write to
  VA). It completes as soon as it is loaded and the output register shows
  the whole register written, with the gather's write-backs still to come.

With FAULT 6 and the free menu, the first error was a compress of one
destination pass (VB from VA, with an outside producer of VA) followed by a
slideup by a pass of VB, and with FAULT 7 a slideup by one of VA followed by
an instruction with nothing to write to VA.

The first run with the two new operations stopped on a read of an undefined
value. The sequencer raised the vs2 count of an entry in the cycle in which
that entry completed and was cleared. No earlier operation could complete
before its producer's count covered every source pass, but the slideup by a
pass reads only pass 0. The sequencer now raises only the counts of entries
that are not complete, which the RTL's inputs allow anyway, because they are
ignored for an id that is not in flight. No rule of the scoreboard changed.

With FAULT 1 and the free menu, the first error was between two crossbar
writers (slidedown VA from VX, then slideup VA from VB). The crossbar retires
its writes in order, so that register would still end right, but two writers
hold one pass, which the ownership property forbids.

Scoreboard FAULT 3 runs clean. Read data returns to the top in command order,
and a younger instruction's write is made from its own read data, so it lands
after every older read that was sent before it. The own write-after-read check
is therefore implied while read data returns in order, and neither the model
nor the testbench can tell a scoreboard that counts consumption at the
command. The chaining model, where reads of different instructions may reach
the register file in any order, refutes the same change. The RTL keeps the
rule so that it does not depend on the order of read return, and the
testbench has no test that can kill a mutant of it. This is a known weakness.

Gather context
--------------

The engine now keeps a gather in a context of its own from its first GLOAD to
its completion, and the queue head sends the next instruction's commands in
the gather's waits. The model already let any ready entry send once every
older one had started, but a gather's first command was its first source
read, so no younger instruction could send in its first GLOAD wait. We added
the GLOAD of each round as described above and ran ``make -C model model``
with two threads on the same kind of machine, before and after the change.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - chaining, unchanged
     - 800,295
     - 16 s
     - no error
   * - scoreboard, before
     - 1,250,059
     - 116 s
     - no error
   * - scoreboard, with the GLOAD
     - 1,280,147
     - 122 s
     - no error

To see that the new order is reached, we ran a copy of the model with one more
assertion, that no younger instruction sends while an older gather waits for
its GLOAD status. It failed after 104,549 states, so the model does reach
that case. The copy is not kept. FAULT 2 (gather source pass consumed after
its first read) was run again on the new model and was refuted after 245,621
states. The other variants of ``make -C model model-faults`` were not run
again.

Rules for the RTL
-----------------

These are the decisions the models rest on. The specification must state each
of them, and the RTL must keep them.

1. A source pass counts as consumed when its read data has returned to the top
   (all eight elements at the crossbar's input registers), never when the
   command is sent.
2. A gather, compress or reverse counts every pass of its sources (vs2 and
   vs1) as consumed only when its last read has returned. For a gather that is
   the last source read of the last round.
3. A slide's destination pass counts as written when every source pass that
   feeds it has had its elements written into the register file
   (``sts_xbar_done_o`` from every tile). With a slide by one, a slidedown
   reports p passes after its source passes 0 to p have landed and a slideup
   reports p + 1. The count is reported in pass order.
4. The written count of a gather, compress or reverse is 0 until completion
   and jumps to the group's pass count in the cycle of ``seq_done_o``. A
   reverse writes its last destination pass first, and a compress writes as
   far as its mask reaches, so neither has a watermark before completion.
5. The write-side checks are made when the command is sent, because nothing
   holds the write once the read is under way. A slide command is checked
   against the highest destination pass it can write (for a slideup by one,
   pass p + 1 for source pass p). A gather, compress or reverse is checked
   against every pass of its destination before its first command.
6. Write after write is checked against every older block writer of the
   register, including a gather whose round write-back has not yet landed.
7. ``seq_vd_consumed_i`` counts a destination pass only when every earlier
   outside reader has read it and every earlier outside writer has written it.
   The block has no other input for outside writers of its destination.
8. The block reports no consumption of its sources, so the sequencer must hold
   every outside writer of a block source until that instruction's
   ``seq_done_o``.
9. ``seq_vd_written_o[id]`` shows the final count in the cycle of
   ``seq_done_o[id]`` and 0 from the next cycle on. It is never left at the
   old count until the next issue on that id.
10. Ids carry no order. The scoreboard keeps the issue order of its entries
    and applies the rules by age.
11. A gather starts round r + 1 only after round r has been written back.
12. The reported written count is the smallest of the instruction's own
    count, the destination count and the own count of every older block
    writer of an overlapping group. A gather, compress or reverse counts 0
    until it completes. Passes that the instruction leaves alone are thus
    reported only once older block writers have finished them.
13. An instruction completes only when no older block writer has passes of
    its group left. An instruction with nothing to write completes from
    decode only in that case and waits in its entry otherwise, and it holds
    back no younger instruction's start.

One more rule was reasoned out but not checked: the sequencer must drive the
watermarks of a new instruction in the cycle of its issue, because the input
register samples both in the same edge. Both models take this as given.

Tests for the testbench
-----------------------

Each counterexample above is written as a test, and one more test covers the
``seq_vd_consumed_i`` watermark of a slidedown directly. Registers are LMUL 1 with
vl = 256 (32 passes), and every register named is preloaded with a pattern
that gives each element a distinct value. Where no watermark is given, the
testbench holds ``seq_vs2_written_i``, ``seq_vs1_written_i`` and
``seq_vd_consumed_i`` at 256 for the id.

.. list-table::
   :header-rows: 1

   * - Test
     - Found by
     - Instruction sequence
     - Inputs
     - Expected outcome
   * - gather then slide on one destination (R6, first sequence)
     - scoreboard FAULT 1
     - id 0 ``vrgather.vv v8, v16, v24`` with v24[i] = 255 - i, then in the next cycle id 1 ``vslidedown.vi v8, v12, 1``
     - all at 256
     - v8[i] = v12[i + 1] for i < 255 and v8[255] = 0. ``seq_vd_written_o[1]`` stays 0 until the cycle after ``seq_done_o[0]``. ``seq_done_o[0]`` comes before ``seq_done_o[1]``.
   * - gather then a writer of its source (R6, second sequence)
     - scoreboard FAULT 2, chaining FAULT 4
     - id 0 ``vrgather.vv v8, v16, v24`` with v24[i] = 255 - i, then id 1 ``vslidedown.vi v16, v4, 1``
     - all at 256
     - v8[i] = old v16[255 - i] for every i, in both rounds. v16[i] = v4[i + 1] for i < 255 and v16[255] = 0. No element of v16 changes before ``seq_done_o[0]``.
   * - id reuse
     - chaining FAULT 1
     - id 0 ``vslidedown.vi v2, v3, 1``. In the first cycle after ``seq_done_o[0]`` is seen, issue id 0 ``vslideup.vi v5, v6, 1`` with ``seq_vd_consumed_i[0]`` at 0 from that cycle for 40 cycles, then 256
     - as stated
     - ``seq_vd_written_o[0]`` is 32 in the cycle of ``seq_done_o[0]`` and 0 in every following cycle until the slideup writes. It stays 0 for the 40 cycles and v5 is unchanged over them. Then v5[i] = v6[i - 1] for i > 0, v5[0] unchanged.
   * - outside reader of a slide destination
     - no variant (input watermark)
     - id 0 ``vslidedown.vi v8, v12, 1``. The testbench acts as an outside reader of v8
     - ``seq_vd_consumed_i[0]`` at 0 for 20 cycles, then rising by one every 4 cycles. Before each rise from c to c + 1 the testbench reads row c of v8 in every tile through ``ex_rd0``
     - Every row read returns the preloaded v8. While the input is c < 32, ``seq_vd_written_o[0]`` is at most c - 1 (0 while c is 0). The final v8 is the slide result.
   * - outside reader of a slideup destination
     - scoreboard FAULT 5
     - id 0 ``vslideup.vi v8, v12, 1``
     - ``seq_vd_consumed_i[0]`` held at 1 for 40 cycles, then 256
     - For the 40 cycles, element 8 of v8 (tile 0, row 1) keeps its preloaded value when read through ``ex_rd0``, and ``seq_vd_written_o[0]`` stays 0. Then v8[i] = v12[i - 1] for i > 0 and v8[0] unchanged.
   * - reverse reports at completion
     - scoreboard FAULT 4
     - id 0 ``reverse v4, v12``, then id 1 ``vslidedown.vi v5, v4, 1`` in the next cycle
     - all at 256
     - ``seq_vd_written_o[0]`` is 0 in every cycle before ``seq_done_o[0]`` and 32 in that cycle. v5[i] = v12[254 - i] for i < 255 and v5[255] = 0.
   * - permute read under bank conflicts
     - chaining FAULT 3
     - id 0 ``vslidedown.vi v9, v8, 1``, then id 1 ``vslideup.vi v8, v10, 1``
     - all at 256. ``ex_rd0`` and ``ex_rd1`` of every tile read v0 row (w + 2) mod 32, which shares a bank with v8 row w, for every w in turn over 64 cycles from the first issue
     - v9[i] = old v8[i + 1] for i < 255 and v9[255] = 0. v8[i] = v10[i - 1] for i > 0. This test cannot tell when consumption is counted (see Results).
   * - gather then a slideup that leaves passes alone (R21)
     - scoreboard FAULT 6
     - id 0 ``vrgather.vv v8, v16, v24``, then in the next cycle id 1
       ``vslideup.vx v8, v4`` with OFFSET 64, and again with OFFSET 256
     - all at 256, and again with ``seq_vs1_written_i[0]`` held at 0 for the
       first 60 cycles
     - Every pass that ``seq_vd_written_o[1]`` covers reads its final value
       when it is first covered. While the gather's vs1 count is 0, the
       slideup reports 0 and does not complete. The final v8 is the slideup
       over the gather's result.
   * - gather then an instruction with nothing to write (R21)
     - scoreboard FAULT 7
     - id 0 ``vrgather.vv v8, v16, v24``, then in the next cycle id 1
       ``vslideup.vx v8, v4`` with vl 0
     - as above
     - ``seq_done_o[1]`` comes after ``seq_done_o[0]``, and v8 holds the
       gather's result when it does.
   * - outside writer before a block writer
     - chaining FAULT 2
     - a lane write of v8 is in flight at the sequencer, then id 0 ``vslidedown.vi v8, v12, 1``
     - ``seq_vd_consumed_i[0]`` follows the lane writer: 0 at issue, then c + 1 one cycle after the testbench has written row c of v8 in every tile through ``ex_wr``
     - No row of v8 is written by the block before the testbench's write of that row. The final v8 is the slide result.
