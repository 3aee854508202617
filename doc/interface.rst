lonato-vperm interface
======================

``vperm`` holds the vector register file of one core (32 registers of 16 Kibit)
and executes the core's slides, compresses, reverses and register gathers. Its
ports serve three neighbours in the core clock ``clk_i``: the execution lanes
(``ex_``, north edge), the load/store unit (``lsu_``, south edge) and the
sequencer (``seq_``, west edge). An AHB-Lite register port (``ahb_``, west edge)
runs on the fabric clock ``hclk_i``, which is asynchronous to ``clk_i``. The
block contains eight lane tiles ``vperm_tile`` (``u_tile0`` to ``u_tile7``),
which are hardened and delivered with their own views, so their ports are
specified here too.

This document states what is seen at the ports and registers. The design behind
it (banks, pipelines, floorplan) is in the lonato-vperm specification. The
latencies are those of the RTL as built, traced through its pipelines in the
specification, and each is listed once in the section Port-visible latencies.


Conventions
-----------

* Elements are 64 bits (SEW = 64). VLEN is 16,384 bits, so a register holds
  256 elements and a group of LMUL registers holds VLMAX = 256 x LMUL.
  LMUL is 1, 2, 4 or 8 (``lmul`` code 0 to 3). Fractional LMUL is not
  supported.
* Element i of a register sits in tile i mod 8, row (i mod 256) div 8. Element
  i of a group based at register b is in register b + i div 256.
* Pass p of a group is the eight elements 8p to 8p+7: register b + p div 32,
  row p mod 32, one element in each tile. A group has 32 x LMUL passes.
* A word address inside a tile is ``{reg[4:0], row[4:0]}``.
* Per-tile buses of ``vperm`` are packed by tile: tile t uses bits
  ``[t*W +: W]`` of a bus whose per-tile width is W. A per-id bus of the
  sequencer uses ``[9*id +: 9]`` or bit ``[id]``.
* Cycle 0 is a reference cycle of ``clk_i``. Cycle n is the clock period that
  follows n rising edges after it. A signal "in cycle n" is stable in that
  period and is sampled at the edge that ends it. A handshake "in cycle n"
  completes at the edge that ends cycle n.


Block ports
-----------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  =========================================================
port              dir   width  meaning
================  ====  =====  =========================================================
``clk_i``         in    1      core clock, 943 ps
``rst_ni``        in    1      core reset, active low, asserted asynchronously
``hclk_i``        in    1      fabric clock, 2.0 ns, asynchronous to ``clk_i``
``hresetn_i``     in    1      fabric reset, active low, asserted asynchronously
``scan_en_i``     in    1      scan shift enable
``test_mode_i``   in    1      test mode: synchronized resets held released, clock gates open
``scan_in_i``     in    66     chain inputs: ``[7t+6:7t]`` tile t, ``[64:56]`` top core domain, ``[65]`` top fabric domain
``scan_out_o``    out   66     chain outputs, same order
================  ====  =====  =========================================================

In functional mode ``scan_en_i`` and ``test_mode_i`` must be low.

Execution-lane ports (north edge, ``clk_i``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Widths are per tile and the buses are eight times wider.

=========================  ====  =====  ===========================================
port                       dir   width  meaning
=========================  ====  =====  ===========================================
``ex_rd0_req_valid_i``     in    1      read port 0 request
``ex_rd0_req_ready_o``     out   1
``ex_rd0_req_addr_i``      in    10     word address ``{reg, row}``
``ex_rd0_rsp_valid_o``     out   1      read port 0 response
``ex_rd0_rsp_ready_i``     in    1
``ex_rd0_rsp_data_o``      out   64     the word read
``ex_rd1_*``                            read port 1, the same six ports
``ex_wr_valid_i``          in    1      lane write
``ex_wr_ready_o``          out   1
``ex_wr_addr_i``           in    10     word address
``ex_wr_data_i``           in    64     the word written
=========================  ====  =====  ===========================================

Load/store ports (south edge, ``clk_i``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ====  =====  ===========================================
port                       dir   width  meaning
=========================  ====  =====  ===========================================
``lsu_ld_valid_i``         in    1      load write
``lsu_ld_ready_o``         out   1
``lsu_ld_addr_i``          in    10     word address
``lsu_ld_data_i``          in    64     the word written
``lsu_st_req_valid_i``     in    1      store read request
``lsu_st_req_ready_o``     out   1
``lsu_st_req_addr_i``      in    10     word address
``lsu_st_rsp_valid_o``     out   1      store read response
``lsu_st_rsp_ready_i``     in    1
``lsu_st_rsp_data_o``      out   64     the word read
=========================  ====  =====  ===========================================

Sequencer ports (west edge, ``clk_i``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ====  =====  ===========================================================
port                       dir   width  meaning
=========================  ====  =====  ===========================================================
``seq_issue_valid_i``      in    1      instruction issue
``seq_issue_ready_o``      out   1
``seq_issue_id_i``         in    2      instruction id, chosen by the sequencer among the free ids
``seq_issue_op_i``         in    4      operation code
``seq_issue_vd_i``         in    5      destination group base
``seq_issue_vs2_i``        in    5      source group base
``seq_issue_vs1_i``        in    5      index group base (``vrgather.vv``) or mask register (``vcompress.vm``)
``seq_issue_vm_i``         in    1      1 = unmasked, 0 = masked by v0
``seq_issue_lmul_i``       in    2      log2 LMUL
``seq_issue_vl_i``         in    12     vector length, 0 to VLMAX
``seq_issue_scalar_i``     in    64     slide offset, inserted value or gather index, unsigned
``seq_vs2_written_i``      in    36     per id: passes of vs2 written by its producer, 0 to 256
``seq_vs1_written_i``      in    36     per id: passes of vs1 written by its producer, 0 to 256
``seq_vd_consumed_i``      in    36     per id: passes of vd released by earlier outside readers and writers, 0 to 256
``seq_vd_written_o``       out   36     per id: passes of vd that hold this instruction's result
``seq_done_o``             out   4      per id: one-cycle pulse, instruction complete and id free
``seq_error_o``            out   4      per id: with ``seq_done_o``, the instruction was refused
=========================  ====  =====  ===========================================================

Every ``seq_`` input enters a register and every ``seq_`` output leaves one,
so no path runs combinationally from a ``seq_`` input to any output.

AHB-Lite port (west edge, ``hclk_i``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  =====================================================
port                   dir   width  meaning
=====================  ====  =====  =====================================================
``ahb_hsel_i``         in    1      slave select
``ahb_haddr_i``        in    32     byte address, bits 11:0 decoded
``ahb_htrans_i``       in    2      IDLE and BUSY are answered OKAY with no wait state
``ahb_hwrite_i``       in    1
``ahb_hsize_i``        in    3      only 3'b010 (32 bits) is legal
``ahb_hburst_i``       in    3      ignored
``ahb_hprot_i``        in    4      ignored
``ahb_hwdata_i``       in    32
``ahb_hready_i``       in    1      a transfer is sampled only with ``ahb_hready_i`` high
``ahb_hreadyout_o``    out   1
``ahb_hresp_o``        out   1      0 = OKAY, 1 = ERROR
``ahb_hrdata_o``       out   32     0 for writes and errors
=====================  ====  =====  =====================================================


Handshakes
----------

Every datapath channel (``*_valid`` with ``*_ready``) follows the same rules.

* A transfer happens at a rising edge at which valid and ready are both high.
* Once valid is high it stays high, with its payload unchanged, until the
  transfer. Valid never waits for ready.
* Ready may rise and fall in any cycle. Every ready output of the block and of
  a tile comes straight from a register.
* Every valid output of the block comes straight from a register, and its
  payload stays unchanged until the transfer.

Each input channel has an input register and a two-entry skid buffer. Its
ready falls only when the buffer is full, so an input channel whose
requests are served accepts one transfer every cycle. A read port whose
``rsp_ready`` is held high keeps its request ready high and returns one
response a cycle. When ``rsp_ready`` is held low, responses are buffered and
the request ready falls once the buffer and the pipeline are full. Responses
of one read port are returned in the order of its requests.


Register-file access
--------------------

The register file in each tile is four banks of 256 words. The word of register
r, row w is in bank (w + r + r div 4 + r div 16) mod 4 at bank address
r x 8 + w div 4. Each bank performs one access a cycle. When several requesters
want one bank, the arbiter grants the highest priority and breaks a tie between
equals with one round-robin pointer bit per pair and bank. After one member of
a pair is granted a bank, the other wins the next tie in that bank. Between
the two lane reads, the one with more requests queued in its port wins, and
the pointer decides only when both have as many. The oldest permute read
entry that still waits for its bank goes ahead of the lane write, the
permute write and the store read on that bank, if it is the oldest or the
second oldest entry, in a cycle when, in the cycle before, it was waiting for
a grant and was not granted, its push was two or more cycles back (so its
same-word compare was done), and it had no same-word wait left; the second
oldest entry also needs the oldest to have had its bank and a result
register to be left for it.

========  =====================================================  ===========
priority  requesters                                             ties
========  =====================================================  ===========
1         ``ex_rd0``, ``ex_rd1``                                 deeper queue,
                                                                 then round
                                                                 robin
2         ``ex_wr``, ``lsu_ld``                                  round robin
3         permute write (crossbar element or gather write-back)  one only
4         ``lsu_st`` read, permute read                          round robin
========  =====================================================  ===========

The permute read entry chosen as above ranks between ``lsu_ld`` and
``ex_wr`` on its bank.

Store reads keep up to four requests pending and permute reads up to 14.
They are served in any order as their banks come free, several banks in one
cycle if they are free, and their results still leave in request order.
Lane writes and permute writes are also performed in any order as their
banks come free, one a cycle for each, so a younger write to one word can be
performed before an older write to another. Accesses to one word keep the
order of the next section, and the permute write reports its elements in
arrival order (section Crossbar ``xbar_``). A
higher priority can hold a lower one off for as long as it keeps the bank
busy. A lane read that is held in its arbitration cycle by the order of the
next section still keeps its bank from the lower priorities in that cycle,
so no request is granted that bank then. From the next cycle on a held lane
read gives way.

A request's arbitration cycle is the cycle after its handshake, on every
port. A granted request is performed at the end of its arbitration cycle.
Without contention the timing is fixed:

* A read on ``ex_rd0``, ``ex_rd1`` or ``lsu_st`` whose request handshake is in
  cycle 0 is performed at the end of cycle 1, and its response valid is high
  from cycle 4.
* A write on ``ex_wr`` or ``lsu_ld`` whose handshake is in cycle 0 is
  performed at the end of cycle 1.

Requests that meet on one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every word is read and written whole, so a read returns the complete old word
or the complete new word, never a mixture.

Accesses to one word through ``ex_rd0``, ``ex_rd1``, ``ex_wr``, ``lsu_ld`` and
``lsu_st`` take effect in the order of their handshakes, whatever the bank
contention. A read returns the data of every write to the word whose handshake
is in an earlier cycle and of no write whose handshake is in a later cycle. Of
two writes in different cycles, the later one's data ends in the word.
Handshakes in the same cycle are ordered as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - handshakes in the same cycle
     - outcome
   * - ``ex_rd0`` or ``ex_rd1`` and ``ex_wr`` or ``lsu_ld``
     - the read goes first and returns the old word
   * - ``lsu_st`` and ``ex_wr`` or ``lsu_ld``
     - the write goes first and the read returns the new word
   * - ``ex_wr`` and ``lsu_ld``
     - order free: the word ends holding either value
   * - two reads
     - both return the same word

So a lane read whose handshake is in the same cycle as an ``ex_wr`` or
``lsu_ld`` handshake or earlier returns the old word, and one a cycle or more
later the new word. The block reports no write completion, and the execution
lanes and the load/store unit need none to rely on this order.

To keep the order, a tile holds a request while an older request of a
conflicting kind to its word still waits in a port's buffer or among the
pending store reads. A read waits for older writes, and a write waits for
older reads and for older writes of the other write port. Without contention
the latencies above are unchanged.

Permute reads and writes (the tiles' PREAD and GLOAD reads, crossbar writes
and gather write-backs) also come after the port accesses that the
watermarks count. The sequencer can raise ``seq_vs2_written_i``,
``seq_vs1_written_i`` and ``seq_vd_consumed_i`` in the cycle after the
handshake of the last access that a count covers, while that access may
still wait in a port buffer behind a bank conflict. In a tile:

* A permute read waits until every ``ex_wr`` and ``lsu_ld`` write of its
  word whose handshake is in or before the cycle in which the read enters
  the permute read entries has been performed, and returns the new word.
* A permute write waits until every ``ex_rd0`` and ``ex_rd1`` read of its
  word whose handshake is in or before the cycle in which the write enters
  the permute write queue, and every ``ex_wr``, ``lsu_ld`` and ``lsu_st``
  access of the word whose handshake is in an earlier cycle, has been
  performed. The write lands after those writes, and those reads return the
  old word. An ``ex_wr``, ``lsu_ld`` or ``lsu_st`` access whose handshake is
  in the cycle in which the write enters its queue may be performed before or
  after it.
* A permute read and a permute write of one word keep no order in a tile
  until the write is retired, so a PREAD or GLOAD may return the word from
  before or after a crossbar element or gather write-back of it that is not
  yet retired. The block never sends both: its
  scoreboard sends a pass's reads only once that pass is retired in every
  tile, and its writes only once the earlier readers have consumed it.
* No port request waits for a permute access. Port accesses that come later
  are kept apart by the watermarks: an outside reader of a destination waits
  for ``seq_vd_written_o``, and an outside writer of a source waits for
  ``seq_done_o``.

A command enters the permute read entries in the cycle before its
``sts_cmd_pop_o`` pulse, and a crossbar element enters the permute write
queue in the cycle of its ``xbar_dst`` handshake. At the block, a command
enters the tiles at least three cycles after the count that allows it is
presented, so every port access that a count covers is older than the
permute accesses that the count allows. A permute access that waits for the
order is held like one that lost its bank, and the latencies without
contention are unchanged.


Instructions
------------

An instruction is issued on ``seq_issue_*`` with a free id. The id is in flight
from the issue handshake until the cycle of its ``seq_done_o`` pulse, and it may
be issued again from the cycle after that pulse. ``seq_issue_ready_o`` is high
from its rise after reset (cycle 7 after the release, with the tiles) until
the next reset, because the sequencer never has more than four ids in flight. Issuing an id that is in flight is not
allowed, and the result is undefined.

Operation codes
~~~~~~~~~~~~~~~

====  ====================================  =============================================
code  operation                             ``seq_issue_scalar_i``
====  ====================================  =============================================
0     ``vslideup.vx``, ``.vi``              offset
1     ``vslidedown.vx``, ``.vi``            offset
2     ``vslide1up.vx``                      value inserted at element 0
3     ``vslide1down.vx``                    value inserted at element vl-1
4     ``vrgather.vv``                       not used, indices come from vs1
5     ``vrgather.vx``, ``.vi``              index
6     ``vcompress.vm``                      not used, the mask comes from vs1
7     reverse                               not used
8-15  illegal, refused
====  ====================================  =============================================

For the ``.vi`` forms the sequencer zero-extends the 5-bit immediate. Offsets
and indices are unsigned 64-bit values and are compared in full, so an offset
or index of VLMAX or more needs no special encoding.

Semantics
~~~~~~~~~

The operations follow the RISC-V Vector Extension, version 1.0, sections
Vector Slide Instructions, Vector Register Gather Instructions and Vector
Compress Instruction, at SEW 64. For 0 <= i < vl, with OFFSET the scalar:

=====================  ======================================================================
operation              result
=====================  ======================================================================
``vslideup``           vd[i] = vs2[i - OFFSET] for OFFSET <= i. Elements i < OFFSET are not written.
``vslidedown``         vd[i] = vs2[i + OFFSET] if i + OFFSET < VLMAX, else 0
``vslide1up``          vd[0] = scalar, vd[i] = vs2[i - 1] for i >= 1
``vslide1down``        vd[i] = vs2[i + 1] for i < vl - 1, vd[vl - 1] = scalar
``vrgather.vv``        vd[i] = vs2[vs1[i]] if vs1[i] < VLMAX, else 0
``vrgather.vx``/.vi    vd[i] = vs2[scalar] if scalar < VLMAX, else 0
``vcompress.vm``       the elements vs2[i] whose bit i of vs1 is set are packed in order into
                       vd[0], vd[1], ... Elements from the packed count up are tail.
reverse                vd[i] = vs2[vl - 1 - i]
=====================  ======================================================================

Masking and tail:

* With ``seq_issue_vm_i`` = 0, bit i of v0 enables element i of vd. Bit i is
  bit i mod 64 of element i div 64 of v0. ``vcompress.vm`` is always unmasked
  and ignores ``seq_issue_vm_i``.
* A masked-off element and every tail element (i >= vl, and for a compress
  every element from the packed count up) is left undisturbed. It is not
  written.
* With vl = 0 nothing is written and the instruction completes normally.
* v0 must be fully written before a masked instruction is issued, because no
  watermark covers it.
* The sources are read over the whole group regardless of vl, so a gather
  index between vl and VLMAX reads that element of vs2.

Refusals
~~~~~~~~

An instruction is refused at issue when any of these holds. A refused
instruction writes nothing, sets its bits in the ERROR register, and
completes with ``seq_done_o`` and ``seq_error_o`` pulsing together for its id.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - condition
     - ERROR bit
   * - operation code 8 to 15
     - 0, illegal op
   * - vl > VLMAX
     - 1, vl over VLMAX
   * - vd, vs2 or (for ``vrgather.vv``) vs1 not a multiple of LMUL
     - 2, misaligned group
   * - vd group overlaps the vs2 group, for ``vslideup``, ``vslide1up``, both
       gathers, ``vcompress.vm`` and reverse
     - 3, reserved overlap
   * - vd group overlaps the vs1 group (``vrgather.vv``) or the vs1 register
       (``vcompress.vm``)
     - 3, reserved overlap
   * - vd group contains v0 and ``seq_issue_vm_i`` = 0 (not for
       ``vcompress.vm``)
     - 3, reserved overlap

Every bit that applies is set, except that an illegal op sets bit 0 only.
Overlaps are evaluated only when vd, vs2 and (for ``vrgather.vv``) vs1 are
all aligned. ``vslidedown`` and ``vslide1down`` may overlap vd with vs2, as
RVV 1.0 allows, and the result is the one defined above.

Two instructions in flight on one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's own instructions start in issue order and their results are
exactly those of executing them one after another in issue order. This holds
whatever registers they share (read after write, write after read and write
after write, pass by pass for slides and for the whole register for gathers,
compresses and reverses).


Chaining watermarks
-------------------

The watermarks let the sequencer overlap this block's instructions with its
producers and consumers pass by pass. All counts are in passes of the
instruction's own group, in pass order: a count of k covers passes 0 to k-1.
A count of 32 x LMUL or more covers the whole group. For ``vcompress.vm`` the
vs1 count is in passes of the one mask register (32 covers it).

Inputs
~~~~~~

``seq_vs2_written_i[9*id +: 9]``, ``seq_vs1_written_i[9*id +: 9]``
  The passes of the instruction's vs2 and vs1 groups that their producers have
  written. The sequencer drives 256 when no producer is in flight. A source
  pass p is read only after a count above p has been sampled. Gathers,
  compresses and reverses read their sources only once the count covers the
  whole group. The vs1 count is ignored by operations that have no vs1.

``seq_vd_consumed_i[9*id +: 9]``
  The passes of the instruction's vd group that are free for this block to
  write: every earlier outside reader has read them and every earlier outside
  writer has written them (the chaining model showed that a count of readers
  alone lets a block write land under an earlier lane write). The sequencer
  drives 256 when no such reader or writer is in flight. Destination
  pass q is written only after a count above q has been sampled. Gathers,
  compresses and reverses write only once the count covers the whole group.
  The count also bounds ``seq_vd_written_o`` and holds back ``seq_done_o``
  (below).

The inputs of an id must be valid from its issue handshake cycle until its
``seq_done_o`` pulse, and a count never falls in that time. They are ignored
for an id that is not in flight.

The block reports no consumption of its sources. An outside writer of a
register that an in-flight instruction reads must wait for that instruction's
``seq_done_o``.

Outputs
~~~~~~~

``seq_vd_written_o[9*id +: 9]``
  Rises monotonically while the id is in flight. When it reads k, passes 0 to
  k-1 of the destination group hold their final value after this instruction
  and every older instruction of this block, and a read whose handshake is in
  that cycle or later returns that value. It never exceeds the last
  ``seq_vd_consumed_i`` count sampled for the id, so passes that the
  instruction does not write (below a ``vslideup`` offset, and the tail) are
  reported only once earlier outside writers have finished them. It reads
  32 x LMUL in the cycle of ``seq_done_o`` and 0 from the next cycle until
  the id is issued again.

  Slides advance the count pass by pass. With k crossbar passes of the slide
  retired in every tile, the block's own count is max(0, min(32 x LMUL,
  k + adj)), where adj is OFFSET div 8 for ``vslideup``, -1 for
  ``vslidedown`` when OFFSET mod 8 is not 0 and 0 when it is, and -1 for
  ``vslide1up`` and ``vslide1down``. The tail passes (from V up) are counted
  only at completion. An instruction with nothing to write keeps the count it
  starts with, min(32 x LMUL, OFFSET div 8) for ``vslideup`` and 0 for the
  others. Gathers, compresses, reverses and refused instructions have an own
  count of 0 until the cycle of ``seq_done_o``.

  The port shows the smallest of three counts:

  * the own count,
  * the destination count (``seq_vd_consumed_i``),
  * the older writers' bound: for every older instruction of this block that
    is still in flight and whose destination group shares passes with this
    group, the passes of this group below its own count, whether or not it
    writes them (an older LMUL 8 gather into v24 with vl = 1 also bounds an
    instruction that writes v28). A gather, compress or reverse bounds it at
    the first pass of this group that is also in its destination group,
    until it completes. An older instruction with nothing to write does not
    bound it.

  Where the destination count is the smallest, the port follows it three
  cycles after it is presented: its input register, a register of the
  comparison and the output register. The comparison is registered to keep
  it out of the cycle behind the input register, which adds that one cycle.
  Where the older writers' bound is the smallest, the port follows an older
  writer four cycles after its own count rises, or three cycles after its
  ``seq_done_o`` pulse. The own count reaches the port as before, so the
  slide-pass latency is unchanged. In the first two cycles after the
  instruction is decoded the count reads 0.

  A refused instruction writes nothing and may name no real group, so its
  final count does not wait for the block's older writers.

``seq_done_o[id]``
  A one-cycle pulse when the instruction has finished every write and every
  read of its sources and the sampled ``seq_vd_consumed_i`` count of the id
  covers the whole group (32 x LMUL), in the same cycle as its final count.
  This holds for every instruction, refused ones and those with vl = 0 or
  nothing to write included, so that an id is never freed while an earlier
  outside writer still works on its destination. Except for a refused
  instruction, the pulse also waits until no older instruction of this block
  has passes of the group left to write, so the final count keeps to the
  definition above. The id is free from the next cycle. The pulse follows a
  covering count by two cycles (input and output register) when nothing else
  holds it, and the completion of the last older writer of the group by at
  least two cycles.

  An instruction completes through its scoreboard entry, at most one in a
  cycle, the lowest id first. A refused instruction whose count already
  covers the group at decode completes straight from decode instead, and may
  complete in the same cycle as another. So does an instruction with nothing
  to write whose count covers the group and whose group no older instruction
  of this block is still writing. Either one otherwise waits in its entry and
  stays in flight (it counts in STATUS) until it may complete.

``seq_error_o[id]``
  High in the cycle of ``seq_done_o[id]`` when the instruction was refused.

Each output may lag its definition when the block is busy with other
instructions or its banks are contended, never run ahead of it. The uncontended
timing is in the next section.


Port-visible latencies
----------------------

The figures apply without bank contention, with no other instruction in
flight, and with every outside watermark already at its final value unless
the row says otherwise. They follow from the pipelines traced in the
specification (sections Command and slide pipeline, and Gather round). Only
the operand read, the slide's SRAM-to-SRAM time, the ring's cycle per hop and
the rates are requirements, and these are given exactly. The other rows are
bounds that the testbench checks, and the RTL may be faster.

Symbols: P = 32 x LMUL (source passes of a group), N = crossbar passes of the
instruction (below), m = mask rows (1 at LMUL 1 and 2, 2 at LMUL 4, 4 at
LMUL 8) for a masked instruction and for every compress, else 0,
S = ``NUM_SLOTS`` (24), s_k = destination passes handled in gather round k,
and P' = P for ``vrgather.vv`` and 1 for ``vrgather.vx`` and ``.vi``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - latency
     - cycles
     - measured from, to
   * - operand read (``ex_rd0``, ``ex_rd1``) and store read (``lsu_st``)
     - exactly 4
     - request handshake (cycle 0) to response valid
   * - lane write, load write performed
     - 1
     - handshake (cycle 0) to the end of that cycle
   * - slide pass
     - 9 plus the SRAM-to-SRAM time, at most 16 (16 as built)
     - a source count that covers the last source pass of destination pass q
       (cycle 0) to the cycle in which ``seq_vd_written_o`` first covers q
   * - refused instruction
     - at most 3
     - issue handshake to ``seq_done_o`` with ``seq_error_o``
   * - nothing to write (vl = 0, or ``vslideup`` with OFFSET >= vl)
     - at most 4
     - issue handshake to ``seq_done_o``
   * - slide, reverse, compress
     - at most N + 21, and N + 23 + m when m > 0
     - issue handshake to ``seq_done_o``
   * - gather round k
     - at most P' + 2 s_k + 30
     - start of round k to start of round k + 1
   * - gather
     - at most 10 + sum of rounds, plus 3m + 7 when masked
     - issue handshake to ``seq_done_o``
   * - ring check
     - exactly 94
     - ``seq_done_o`` time of a ``vrgather.vv`` at LMUL 1 and vl 256 less
       that of one at vl 128, both unmasked
   * - slide steady rate
     - 1 pass a cycle
     - ``seq_vd_written_o`` steps of one pass in consecutive cycles, 8
       elements a cycle
   * - compress steady rate
     - 1 pass a cycle
     - 8 source elements a cycle

Crossbar passes N (one source pass through the crossbar, one element in each
tile), with V = ceil(vl / 8):

* ``vslideup``: floor((vl - 1 - OFFSET) / 8) + 1 when OFFSET < vl, else 0.
* ``vslidedown``: floor((E + vl - 1) / 8) - floor(E / 8) + 1 with
  E = min(OFFSET, VLMAX). Source passes at or above P read as zero.
* ``vslide1up``, ``vslide1down``: V + 1 at most (the source passes plus one
  pass that writes only the scalar).
* reverse and ``vcompress.vm``: V.

The term m + 2 covers the mask rows and the at most two cycles by which the
first crossbar pass follows the last of them, when that pass reads the last
row.

A gather handles the destination passes 0 to V - 1 in rounds of at most S
passes, so it takes ceil(V / S) rounds. Each round loads the slots, streams
P' source segments around the ring and writes the captured elements back. For
``vrgather.vv`` the round bound is exact. At LMUL 1 and vl 256 the rounds
hold 24 and 8 passes, take 110 and 78 cycles, and ``seq_done_o`` pulses in
cycle 10 + 188 = 198 after the issue handshake.

The requirements that lie inside these figures are shown through the ports
as follows.

* Slide, at most 7 cycles from SRAM read to SRAM write. The slide-pass
  latency is 5 cycles of command path (``seq_`` input register, scoreboard,
  top and mid-block command registers, arbitration), the SRAM-to-SRAM time,
  and 4 cycles of status path (mid-block and top status registers,
  scoreboard, destination count and ``seq_`` output registers). As built the
  SRAM-to-SRAM time is 7 cycles for a read granted at once, one of them the
  cycle its result is held in the tile, and the latency is 16. The testbench
  asserts a latency of at most 16, which is 7 cycles from SRAM to SRAM. A
  pipeline of 8 would show 17.
* Ring, one cycle per hop. Of the 30 fixed cycles of a round, 8 are the ring
  registers of ``u_tile0`` to ``u_tile7``. The testbench measures the ring
  check above. The vl 256 gather has rounds of 24 and 8 passes and the vl 128
  gather one round of 16, so the difference is
  (P + 30) + 2 x (24 + 8 - 16) = 94. Two cycles a hop would show 102.

Figures printed by the workload run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==============================================================
FIGURE                             definition through the ports
=================================  ==============================================================
``read_latency_cycles``            the largest number of cycles from a request handshake (cycle
                                   0) to its response valid, over uncontended reads on both lane
                                   read ports of every tile
``slide_elements_per_cycle``       8 x (q2 - q1) / (t2 - t1), where t1 and t2 are the cycles in
                                   which ``seq_vd_written_o`` first covers the first and the last
                                   written pass q1 and q2 of a long slide with the banks free
``compress_elements_per_cycle``    (vl_a - vl_b) / (D_a - D_b), where D is the issue-to-done time
                                   of a compress at LMUL 8 with vl_a = 2048 and vl_b = 8
``bank_stall_pct``                 STALL_CYCLES / CYCLES x 100, with the counters cleared by a
                                   write to CYCLES at the start of the sustained phase and frozen
                                   by writing 0 to CTRL at its end
=================================  ==============================================================


Registers
---------

The AHB port reaches only these registers, never the register file, and its
accesses never hold off a core-domain port. Offsets are ``ahb_haddr_i[11:0]``,
and the upper address bits are not decoded, so the registers repeat every
4 KiB. NONSEQ and SEQ transfers are treated alike.
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 12 48

   * - offset
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - fabric
     - 0x56500818
     - 31:16 0x5650 ("VP"), 15:8 tiles (8), 7:0 ``NUM_SLOTS``
   * - 0x04
     - CTRL
     - RW
     - core
     - 0x00000001
     - 0 counters enabled
   * - 0x08
     - STATUS
     - RO
     - core
     - 0x00000000
     - 0 busy (a scoreboard entry is in use), 6:4 scoreboard entries in use
   * - 0x0C
     - ERROR
     - RW1C
     - core
     - 0x00000000
     - 0 illegal op, 1 vl over VLMAX, 2 misaligned group, 3 reserved overlap (each cleared by writing 1), 9:8 id of the last refused instruction (read-only)
   * - 0x10
     - CYCLES
     - RW
     - core
     - 0x00000000
     - cycles while enabled. A write of any data clears all eight counters.
   * - 0x14
     - BUSY_CYCLES
     - RO
     - core
     - 0x00000000
     - cycles with a scoreboard entry in use
   * - 0x18
     - STALL_CYCLES
     - RO
     - core
     - 0x00000000
     - cycles in which some tile reports a bank stall
   * - 0x1C
     - SLIDE_COUNT
     - RO
     - core
     - 0x00000000
     - completed slides (codes 0 to 3)
   * - 0x20
     - GATHER_COUNT
     - RO
     - core
     - 0x00000000
     - completed gathers (codes 4 and 5)
   * - 0x24
     - COMPRESS_COUNT
     - RO
     - core
     - 0x00000000
     - completed compresses
   * - 0x28
     - REVERSE_COUNT
     - RO
     - core
     - 0x00000000
     - completed reverses
   * - 0x2C
     - REFUSED_COUNT
     - RO
     - core
     - 0x00000000
     - refused instructions (not counted in the classes above)

* The eight counters (0x10 to 0x2C) are 32 bits wide, wrap, and count only
  while CTRL bit 0 is set.
* A bank stall is a cycle in which some requester is held off by a bank
  conflict: its buffer is full, more work waits behind it (its port's valid
  is high with ready low, a command waits behind the prefetch window, or
  ``xbar_dst_valid_i`` is high for the permute write), and its oldest request
  was refused a bank, because another requester took that bank, in that
  cycle or in the cycle before. The cycle before counts because a port's
  ready is a register: the refusal that fills a buffer falls one cycle ahead
  of the first cycle in which the port is held. Two ports of one pair that
  stream to one bank are therefore reported in every cycle in which one of
  them is held, although each is granted the bank in every other cycle.
  For the lane write and the permute write, whose entries are performed in
  any order and freed at once, the oldest request is refused when some entry
  asks for a bank (valid, with a write to make and no same-word wait left)
  and no entry is granted in that cycle. The store read and the permute read
  perform their entries in any order and free them in request order, so a
  refusal of any entry holds them once that entry is the oldest. For them
  the oldest request is refused when the oldest entry is refused its bank.
  A hold also counts from the third cycle after any refusal of the entry
  that is now the oldest, up to the cycle in which its result is in,
  because without the refusal the result would have been in two cycles
  after it and the entry could have left. For the permute read this starts
  no earlier than the fifth cycle after the entry's push, since its result
  may not leave before then. A same-word wait is not a refusal. For the
  permute write, "its buffer is full"
  means its five-entry queue is full, not the cycles in which its ready is
  low for a gather's write-back.
  A request that waits inside a buffer while its port stays ready is not a
  stall, because the skid buffers and prefetch windows exist to absorb such
  waits. A requester waiting for anything else (a response-buffer credit, the
  crossbar) is not stalled. The tile reports it on ``sts_bank_stall_o`` in the
  next cycle, and STALL_CYCLES counts it four cycles after the stall, which
  does not change a count over a long phase.
* Refused instructions and instructions with nothing to write that complete
  at decode (``seq_done_o``) take no scoreboard entry, so STATUS and
  BUSY_CYCLES do not count them. Those that wait in an entry are counted.
* A core-domain read returns the value in the core cycle in which the access
  is performed. A counter increment in that cycle is not yet included.
* A write to CYCLES clears all eight counters (0x10 to 0x2C). In the same
  cycle as a counter event it wins, and the event is lost. A write of 1 to an
  ERROR bit in the same cycle as a refusal that sets it leaves the bit set.
  Bits 9:8 cannot be cleared.
* Writes to RO registers are ignored and answered OKAY.

AHB transfers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - transfer
     - wait states
     - response
   * - IDLE or BUSY, or ``ahb_hsel_i`` low
     - 0
     - OKAY
   * - ID, read or write
     - 0
     - OKAY
   * - offset 0x30 to 0xFFC, ``ahb_hsize_i`` other than 32 bits, or
       ``ahb_haddr_i[1:0]`` not 0
     - 1
     - ERROR
   * - core-domain register while the core-reset flag is set
     - 2
     - ERROR
   * - core-domain register, address phase sampled at the edge that ends
       the previous core-domain transfer
     - 6 to 9
     - OKAY
   * - core-domain register, address phase one ``hclk_i`` cycle later
     - 5 to 8
     - OKAY
   * - core-domain register, address phase two or more cycles later
     - 4 to 7
     - OKAY
   * - first core-domain register after a core reset, address phase sampled
       at the 4th rising edge of ``hclk_i`` after ``rst_ni`` rises
     - 10 to 13
     - OKAY
   * - first core-domain register after a core or fabric reset, address phase
       sampled at the 5th rising edge of ``hclk_i`` after ``rst_ni`` or
       ``hresetn_i`` rises
     - 9 to 12
     - OKAY
   * - as above, at the 6th edge
     - 8 to 11
     - OKAY
   * - as above, at the 7th edge
     - 7 to 10
     - OKAY
   * - as above, at the 8th edge
     - 6 to 9
     - OKAY
   * - as above, at the 9th edge
     - 5 to 8
     - OKAY
   * - as above, at the 10th edge or later
     - 4 to 7
     - OKAY

An ERROR response takes two cycles: ``ahb_hreadyout_o`` low with
``ahb_hresp_o`` high, then both high. For an illegal transfer these are the
first two cycles of the data phase. For a core-domain register while the
core-reset flag is set, one OKAY wait state comes first, in which the flag is
seen. ``ahb_hrdata_o`` is 0 in every cycle except the last cycle of a read.

A core-domain access crosses by a four-phase handshake. The fabric side
captures the address, direction and write data in the first data-phase cycle
and raises its request. The core side synchronizes the request through two
flops, performs the access in the next cycle and raises its acknowledge, which
the fabric side synchronizes through two flops. At the edge at which the
fabric side sees the acknowledge high, it lowers its request and raises
``ahb_hreadyout_o``, and the data phase ends at the next edge. The core side lowers its acknowledge when it
sees the request low. The address and data stay stable until the acknowledge
falls, and a new crossing starts only when the synchronized acknowledge is
low.

An access that follows another closely therefore waits for the previous
crossing's request and acknowledge to fall before its own crossing starts.
Without metastability, at 943 ps and 2.0 ns, an access whose address phase
is sampled at the edge that ends the previous core-domain transfer takes 6 or
7 wait states, one a cycle later 5 or 6, and one from two cycles on 4 or 5.
The upper bounds in the table add one cycle in each synchronizer that the
access waits for: the falling request and acknowledge of the previous
crossing and its own rising request and acknowledge. Four ``clk_i`` cycles
(3.8 ns) fit in two ``hclk_i`` cycles, so an extra cycle on the core side adds
no wait state, and each of the two on the fabric side adds one.

The first access after a reset waits instead for the fabric side's start
hold. After a core reset the fabric side sees the flag clear at the 4th edge,
and after a fabric reset its logic leaves reset at the 4th edge. In both
cases its first request rises at the 11th edge at the earliest (sections
Core reset and Fabric reset), so an access sampled at edge n, from 4 to 9,
takes 10 - n wait states more than one with no crossing before it. In
simulation at 943 ps and 2.0 ns it took 10 or 11 at the 4th edge after a core
reset, 9 or 10 at the 5th after either reset, and 4 or 5 from the 10th on.
The upper bounds add one cycle for the flag's or the reset's synchronizer and
one for the access's own acknowledge. If the flag's synchronizer takes the
extra cycle, an access sampled at the 4th edge after a core reset sees the
flag and is answered ERROR, as the flag row gives.


Resets
------

``rst_ni`` resets the core domain (the top's core logic and every tile).
``hresetn_i`` resets the fabric domain (the AHB port and its side of the
crossing). Each asserts asynchronously and is released through a two-flop
synchronizer in its own domain. Two further flops of the same domain follow
each synchronizer, for assertion as well as release, so that no logic samples
a reset that has just fallen asynchronously. The core reset then passes one
pipeline flop to the top's regions and two to the tiles. All other flops use
synchronous resets. Each reset must stay low for at least 8 cycles of its
clock, with the clock running.

Core reset
~~~~~~~~~~

Let a1 be the first rising edge of ``clk_i`` after ``rst_ni`` falls. The
synchronizer's two stages pass the assertion on at a2, the region flops at
a3, so the top's logic is reset at a4 and the tiles at a5.

* Handshakes on core-domain ports may still complete at edges a1 to a5 and
  are treated as in flight at the reset. From edge a5 until release every
  core-domain ready and every core-domain valid output is low,
  ``seq_done_o`` and ``seq_error_o`` are low and ``seq_vd_written_o`` is 0.
* An instruction that completes before the reset reaches the top may still
  pulse ``seq_done_o`` up to edge a4. Every other instruction in flight is
  ended without ``seq_done_o``. Every id is free after the reset.
* The register-file words are kept, except those being written: the words of
  the destination group of every instruction in flight, and the word of every
  ``ex_wr`` or ``lsu_ld`` write accepted at or before edge a5 that had not
  been performed. These words are undefined. Writes still waiting in a skid buffer
  are dropped, and read responses not yet returned are lost.
* Every core-domain register (CTRL, STATUS, ERROR and the counters) returns to
  its reset value.
* The fabric domain sees the core reset as a flag, set asynchronously when
  ``rst_ni`` falls and released by the fabric's own synchronizer. The fabric
  logic takes the flag behind that synchronizer's two stages, so it is seen
  from the second or third rising edge of ``hclk_i`` after ``rst_ni`` falls. A
  core-domain transfer is answered ERROR if the flag is seen at any edge of
  its data phase before the last, and every core-domain transfer whose
  address phase ends at or before the third rising edge of ``hclk_i`` after
  ``rst_ni`` rises is answered ERROR. ID stays readable.

Release. Let e1 be the first rising edge of ``clk_i`` after ``rst_ni`` rises,
and cycle k the cycle that follows edge ek. The synchronizer output rises at
e2 and leaves its two stages at e4. Its flop in each region of the top
releases the top's regions and the core side of the register block at e5,
and the pipeline releases the tiles at e6.

* Every core-domain ready (``ex_*``, ``lsu_*`` and ``seq_issue_ready_o``) is
  low in cycles 0 to 6 and rises in cycle 7, so the first transfer completes at
  edge e8. When ``rst_ni`` rises inside the setup window of e1 everything moves
  one cycle later: the ready is low for at least 7 cycles after ``rst_ni``
  rises and is high by cycle 8.
* A request presented in the first cycle after ``rst_ni`` rises is held by
  the handshake and accepted at the first edge with ready high. A read then
  returns the word kept through the reset, and an issued instruction finds all
  four ids free.
* The core side of the AHB crossing ignores the request for 10 cycles after
  its reset and then acts only on a request that it has first sampled low. A
  request left high by the fabric is therefore never performed after the
  reset. The fabric side sees the flag clear at the fourth rising edge of
  ``hclk_i`` after ``rst_ni`` rises and starts a new crossing 6 cycles later
  at the earliest, once its synchronized acknowledge is low. The first new
  request thus rises at the eleventh edge or later, more than 10 ``hclk_i``
  cycles after ``rst_ni`` rises, and the core side arms within 17 ``clk_i``
  cycles. The two sides count their own clocks with no handshake between
  them, so 17 ``clk_i`` periods must be shorter than 10 ``hclk_i`` periods
  (16.0 ns against 20 ns at 943 ps and 2.0 ns). If the request is already high
  when the core side's count runs out, the core side never arms, and
  ``ahb_hreadyout_o`` stays low until the next reset.

Fabric reset
~~~~~~~~~~~~

* From the moment ``hresetn_i`` falls until the first transfer after the
  reset is performed, ``ahb_hreadyout_o`` is high, ``ahb_hresp_o`` is OKAY and
  ``ahb_hrdata_o`` is 0, as AHB-Lite requires. Only these outputs see the
  asynchronous assertion.
* Let f1 to f3 be the first three rising edges of ``hclk_i`` after
  ``hresetn_i`` falls. The fabric logic is reset at f3. At f1 and f2 it still
  runs, so a transfer sampled there (which an AHB-Lite master in reset does
  not start) may still be accepted, and a pending crossing may still start or
  complete. Its response is not given, because the outputs are already
  forced.
* Let h1 to h5 be the first five rising edges of ``hclk_i`` after
  ``hresetn_i`` rises. The synchronizer output rises at h2, the fabric domain
  leaves reset at h4, and the first transfer performed is the one whose
  address phase is sampled at h5. A transfer sampled at h1 to h4 is not
  performed and completes with OKAY and read data 0. The master must therefore
  start no transfer before h5, which holds for a master whose own reset is
  released through a synchronizer with two further stages.
* A crossing pending at f3 is abandoned. The core side may already have
  performed it, so a pending write either took effect or did not, and the
  master, being in reset, receives no response. After the reset the fabric
  side starts a new crossing only 6 ``hclk_i`` cycles after its reset and
  once its synchronized acknowledge is low.
* The core domain keeps running. Instructions, the register file, the
  ``seq_``, ``ex_`` and ``lsu_`` ports and every core-domain register are
  unaffected.


Resets against a pending AHB access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core-domain access passes four phases. A reset pulse of either domain in
any phase ends as below, and no access is both performed and answered ERROR.
A write performed before a core reset is undone by that reset, because every
core-domain register returns to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - phase at the reset
     - core reset pulse
     - fabric reset pulse
   * - 1, request high, not yet performed
     - not performed, ERROR
     - performed once or not at all, no response
   * - 2, performed, acknowledge not yet seen by the fabric
     - ERROR, and the register holds its reset value
     - performed once, no response
   * - 3, OKAY given, request low, acknowledge high
     - performed, OKAY, then reset with the other registers
     - performed, OKAY
   * - 4, acknowledge falling
     - performed, OKAY, then reset with the other registers
     - performed, OKAY. The next crossing waits for the acknowledge low.


Tile ports
----------

``vperm_tile`` has the parameter ``NUM_SLOTS`` (default 24, allowed 12 to 24),
and the top uses the default.
Its ``ex_`` and ``lsu_`` ports are those of the block for one tile, with the
same names and the per-tile widths, and connect straight to the block's
pins above and below it. The other ports connect to the top.

================  ====  =====  ===============================================================
port              dir   width  meaning
================  ====  =====  ===============================================================
``clk_i``         in    1      core clock
``rst_ni``        in    1      tile reset, active low, synchronous, already synchronized and
                               pipelined by the top
``tile_id_i``     in    3      tile number, tied at the top
``scan_en_i``     in    1      scan shift enable
``test_mode_i``   in    1      test mode
``scan_in_i``     in    7      chain inputs
``scan_out_o``    out   7      chain outputs
================  ====  =====  ===============================================================

The top drives the tile's ``rst_ni`` from its reset pipeline ORed with
``test_mode_i``. The tile's readies are low while its ``rst_ni`` is low and
rise at the first rising edge that samples ``rst_ni`` high. A reset drops
every queued request and keeps the SRAM contents. The tile's clock gates
take ``scan_en_i`` ORed with ``test_mode_i`` as their test enable. Its valid outputs
and ``sts_`` pulses are low in reset.

Command bus ``cmd_`` (top to every tile)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================================
port                   width  meaning
=====================  =====  =================================================================
``cmd_valid_i``        1      a command in this cycle
``cmd_op_i``           1      0 = PREAD (permute source read), 1 = GLOAD (load a gather slot)
``cmd_src_reg_i``      5      PREAD: register read. GLOAD: vs1 register holding the index
``cmd_dst_reg_i``      5      GLOAD: register of the slot's destination element
``cmd_row_i``          5      row, for both
``cmd_zero_i``         1      PREAD: send 0 without reading
``cmd_slot_i``         5      GLOAD: slot number
``cmd_lane_en_i``      8      GLOAD: bit t enables tile t's destination write (tail and v0 applied)
``cmd_use_index_i``    1      GLOAD: take ``cmd_index_i`` instead of reading vs1
``cmd_index_i``        12     GLOAD: ``{out_of_range, index[10:0]}`` for ``.vx`` and ``.vi``
``cmd_lmul_i``         2      GLOAD: LMUL for the range check of a vs1 index
``cmd_last_i``         1      GLOAD: last slot load of the round
=====================  =====  =================================================================

The bus has no ready. Each tile queues commands in an eight-entry FIFO and
retires them in order. The top keeps one credit counter per tile, starting at
8, sends a command only when every tile has a credit, and gets one back for
each ``sts_cmd_pop_o`` pulse. A command reaches every tile in the same cycle.

* PREAD: the tile reads its element of ``(cmd_src_reg_i, cmd_row_i)`` through
  the permute read requester, or takes 0 when ``cmd_zero_i`` is set, and sends
  it on ``xbar_src_`` in command order.
* GLOAD: the tile loads slot ``cmd_slot_i`` with its index (its own element of
  vs1 at ``(cmd_src_reg_i, cmd_row_i)``, or ``cmd_index_i``), the destination
  word ``(cmd_dst_reg_i, cmd_row_i)`` and the write enable
  ``cmd_lane_en_i[tile_id_i]``. An index of VLMAX or more (64-bit compare)
  marks the slot zero. When the GLOAD with ``cmd_last_i`` and every command
  before it are complete, the tile pulses ``sts_gload_done_o`` in the cycle
  after the last slot is written.

A GLOAD reads its vs1 element through the permute read requester, in command
order with the PREADs. A GLOAD with ``cmd_use_index_i`` and a PREAD with
``cmd_zero_i`` take no bank. A vs1 index is out of range when any of its bits
63 down to 8 + ``cmd_lmul_i`` is set, and a ``cmd_index_i`` when its bit 11
is set. A slot number of ``NUM_SLOTS`` or more loads nothing. Loading a valid
slot overwrites it and clears its captured flag. The write enable is taken
from ``cmd_lane_en_i[tile_id_i]`` in the cycle of ``cmd_valid_i``.

A command goes straight into the permute read entries when the queue is empty
and the entries have room, and waits in the queue otherwise.
``sts_cmd_pop_o`` pulses in the cycle after a command enters the entries, at
the earliest one cycle after its ``cmd_valid_i``. A command that arrives at a
full queue is dropped, which the top's credits prevent.

Status ``sts_`` (tile to top, registered in the tile)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ==========================================================
port                     width  meaning (one-cycle pulse, or a level sampled each cycle)
=======================  =====  ==========================================================
``sts_cmd_pop_o``        1      one command left the FIFO (a credit)
``sts_xbar_done_o``      1      one ``xbar_dst`` element retired
``sts_gload_done_o``     1      the slots of this round are loaded
``sts_round_done_o``     1      the gather round is written back and the slots are clear
``sts_bank_stall_o``     1      in this cycle some requester is held off by a bank conflict
=======================  =====  ==========================================================

``sts_bank_stall_o`` is the OR of two flag registers, one for the permute
write and one for the other requesters. The others each come from one
register.

Ring ``ring_`` (``u_tile0`` from the top's injection, tile t to tile t + 1, ``u_tile7`` to the top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ==========================================================
port                     width  meaning
=======================  =====  ==========================================================
``ring_in_valid_i``      1      a segment
``ring_in_last_i``       1      the last segment of the round
``ring_in_seg_i``        8      segment number, the source pass of the vs2 group (0 to 255)
``ring_in_data_i``       512    elements 8s to 8s+7, element 8s+j at bits ``[64j +: 64]``
``ring_out_*``           same   the ring register, so ``ring_in`` delayed by exactly one cycle
=======================  =====  ==========================================================

The ring has no ready and never stalls. The ring register loads its data and
segment number only when ``ring_in_valid_i`` is high, and
``ring_out_last_o`` is the registered last flag ANDed with the registered
valid. In the cycle after the ring register is loaded, every valid slot that
is not zero, not yet captured, and whose segment equals the ring register's
captures its lane of the data.

After the ring register has held the segment marked last, the tile writes
back its slots. It scans slots 0 up to the highest slot loaded in the round
and sends every valid slot whose write enable is set (its data, or 0 for a
zero slot) to the permute write requester, one a cycle when no
``xbar_dst`` element is waiting. The write-back and ``xbar_dst`` elements
share the permute write queue's input: when both have an element they take
turns, starting with the write-back, and ``xbar_dst_ready_o`` is low in the
cycles given to the write-back: from the cycle after the last segment leaves
the ring register until the scan has passed the highest loaded slot,
``xbar_dst_ready_o`` is low in every cycle that follows a cycle with an
``xbar_dst`` handshake, and the write-back pushes in every cycle without one.
Write-back writes and ``xbar_dst`` writes
therefore interleave, in any order, on different words. When every
write-back element has been written, whatever ``xbar_dst`` elements are still
queued, the tile clears all slots and pulses ``sts_round_done_o``.

Crossbar ``xbar_``
~~~~~~~~~~~~~~~~~~

=======================  ====  =====  ==========================================================
port                     dir   width  meaning
=======================  ====  =====  ==========================================================
``xbar_src_valid_o``     out   1      one element per PREAD, in command order
``xbar_src_ready_i``     in    1      from a top register
``xbar_src_data_o``      out   64
``xbar_dst_valid_i``     in    1      one element of every crossbar pass for this tile
``xbar_dst_ready_o``     out   1      from a tile register
``xbar_dst_we_i``        in    1      1 = write the data, 0 = nothing to write (still retired)
``xbar_dst_addr_i``      in    10     ``{reg, row}`` of the destination word
``xbar_dst_data_i``      in    64
=======================  ====  =====  ==========================================================

Every crossbar pass sends one element to every tile, so each tile retires
exactly one element per pass. Without contention an element is written in
the cycle after its handshake. The permute write queue holds five elements
and writes them in any order as their banks come free, and an element with
``xbar_dst_we_i`` low still enters the queue and is dropped without a bank.
``sts_xbar_done_o`` pulses once for every element, in handshake order, at
the earliest one cycle after the element and every older one have been
written or dropped, one pulse a cycle. A queue entry is freed when its
element is written or dropped. ``xbar_dst_ready_o`` is low while the queue is full and in
the cycles given to a gather's write-back (section Ring). ``xbar_src_`` elements leave through a two-entry output
buffer. Its valid and data come straight from registers, so both stay
unchanged until the transfer.

Tile timing
~~~~~~~~~~~

Without contention, counted from the cycle in which a signal is at the tile's
input pin (cycle 0):

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - path
     - cycles
     - observed as
   * - ``ring_in`` to ``ring_out``
     - 1
     - ``ring_out_*`` in cycle 1
   * - PREAD on ``cmd_`` to ``xbar_src_valid_o``, with or without
       ``cmd_zero_i``
     - 5
     - valid in cycle 5
   * - ``xbar_dst`` element to ``sts_xbar_done_o``
     - 2
     - written at the end of cycle 1, pulse in cycle 2
   * - GLOAD with ``cmd_last_i`` to ``sts_gload_done_o``, reading vs1 or
       taking ``cmd_index_i``
     - 5
     - slot written at the end of cycle 4, pulse in cycle 5
   * - command at an empty queue to ``sts_cmd_pop_o``
     - 1
     - pulse in cycle 1

The permute read entries hold each result until the fourth cycle after its
push, so the PREAD and GLOAD latencies are the same whether the read wins its
bank at once or one cycle later, and whether it takes a bank at all.
