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
it (banks, pipelines, floorplan) is in the lonato-vperm specification. Every
latency below is that of the RTL as specified there. The RTL is written from
the same specification, and each derived latency is listed once in the section
Port-visible latencies so that it can be corrected in one place.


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
``scan_in_i``     in    45     chain inputs: ``[5t+4:5t]`` tile t, ``[43:40]`` top core domain, ``[44]`` top fabric domain
``scan_out_o``    out   45     chain outputs, same order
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
equals with a round-robin pointer per bank.

========  =====================================================  ===========
priority  requesters                                             ties
========  =====================================================  ===========
1         ``ex_rd0``, ``ex_rd1``                                 round robin
2         ``ex_wr``, ``lsu_ld``                                  round robin
3         permute write (crossbar element or gather write-back)  one only
4         ``lsu_st`` read, permute read                          round robin
========  =====================================================  ===========

Store reads and permute reads keep up to four requests pending and are served
in any order as their banks come free. Their results still leave in request
order. A higher priority can hold a lower one off for as long as it keeps the
bank busy.

Without contention the timing is fixed:

* A read on ``ex_rd0``, ``ex_rd1`` or ``lsu_st`` whose request handshake is in
  cycle 0 is performed at the end of cycle 1, and its response valid is high
  from cycle 4.
* A write on ``ex_wr`` or ``lsu_ld`` whose handshake is in cycle 0 is performed
  at the end of cycle 1.

Requests that meet on one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every word is read and written whole, so a read returns the complete old word
or the complete new word, never a mixture.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - one port, several requests on one word
     - performed in the port's order
   * - ``ex_rd0`` or ``ex_rd1`` and ``ex_wr`` or ``lsu_ld`` on one word, both
       channels idle before
     - read handshake in the same cycle as the write's or earlier: the read
       returns the old word. Read handshake one cycle or more after the
       write's: the new word.
   * - the same, with either channel held up by contention
     - order free: the old or the new word
   * - ``lsu_st`` read and a lane or load write on one word
     - order free: the old or the new word
   * - ``ex_wr`` and ``lsu_ld`` on one word
     - order free (round robin): the word ends holding one of the two values
   * - a lane or load access and a permute access on one word
     - ordered by the chaining watermarks. Without them the order is free: a
       read returns the old or the new word, and two writes leave one of the
       two values.
   * - two reads of one word
     - both return the same word unless a write to it falls between them

The block reports no write completion. The execution lanes and the load/store
unit order their own accesses by the rule in the second row.


Instructions
------------

An instruction is issued on ``seq_issue_*`` with a free id. The id is in flight
from the issue handshake until the cycle of its ``seq_done_o`` pulse, and it may
be issued again from the cycle after that pulse. ``seq_issue_ready_o`` is high
from its rise after reset until the next reset, because the sequencer never
has more than four ids in flight. Issuing an id that is in flight is not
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
   * - operation code 8 to 15 (no other bit is set)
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

Every bit that applies is set. ``vslidedown`` and ``vslide1down`` may overlap
vd with vs2, as RVV 1.0 allows, and the result is the one defined above.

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
  that cycle or later returns that value. It reads 32 x LMUL in the cycle of
  ``seq_done_o`` and 0 from the next cycle until the id is issued again.

  Slides advance the count pass by pass. A destination pass is counted once
  every element of it that the slide writes has been written and every pass
  below it is counted, so a pass with nothing to write (masked, tail, below a
  ``vslideup`` offset) counts together with the pass below it. Gathers,
  compresses, reverses, refused instructions and instructions with vl = 0
  leave the count at 0 until the cycle of ``seq_done_o``.

``seq_done_o[id]``
  A one-cycle pulse when the instruction has finished every write and every
  read of its sources. The id is free from the next cycle.

``seq_error_o[id]``
  High in the cycle of ``seq_done_o[id]`` when the instruction was refused.

Each output may lag its definition when the block is busy with other
instructions or its banks are contended, never run ahead of it. The uncontended
timing is in the next section.


Port-visible latencies
----------------------

The figures apply without bank contention, with no other instruction in
flight, and with every outside watermark already at its final value unless
the row says otherwise. They are those of the pipelines in the specification
(sections Command and slide pipeline, and Gather round) and are collected in this one
table so that a change in the RTL is corrected here. The testbench checks
them through the ports.

Symbols: P = 32 x LMUL (source passes of a group), N = crossbar passes of the
instruction (below), m = mask rows (1 at LMUL 1 and 2, 2 at LMUL 4, 4 at
LMUL 8), S = ``NUM_SLOTS`` (16), s_k = destination passes handled in gather
round k.

====================================================  ==================  ===================================================
latency                                               value (cycles)      measured from, to
====================================================  ==================  ===================================================
operand read (``ex_rd*``, ``lsu_st``)                 4                   request handshake (cycle 0) to response valid
lane or load write performed                          1                   handshake (cycle 0) to the end of cycle 1
refused instruction                                   3                   issue handshake to ``seq_done_o`` with ``seq_error_o``
vl = 0, or N = 0 (masked too)                         4                   issue handshake to ``seq_done_o``
slide pass                                            15                  a source count that covers the last source pass of
                                                                          destination pass q (cycle 0) to the cycle in which
                                                                          ``seq_vd_written_o`` first covers q
slide, reverse, unmasked                              N + 15              issue handshake to ``seq_done_o``
slide, reverse, masked                                N + m + 22          issue handshake to ``seq_done_o``
compress                                              N + m + 22          issue handshake to ``seq_done_o``
gather round k                                        P + 8 + 2 s_k + 16  start of round k to start of round k + 1
gather                                                A + sum of rounds   issue handshake to ``seq_done_o``, A = 4 unmasked,
                                                                          m + 11 masked
slide steady rate                                     1 pass a cycle      ``seq_vd_written_o`` steps of one pass in
                                                                          consecutive cycles, 8 elements a cycle
compress steady rate                                  1 pass a cycle      8 source elements a cycle
====================================================  ==================  ===================================================

Crossbar passes N (one source pass through the crossbar, one element in each
tile), with V = ceil(vl / 8):

* ``vslideup``: floor((vl - 1 - OFFSET) / 8) + 1 when OFFSET < vl, else 0.
* ``vslidedown``: floor((E + vl - 1) / 8) - floor(E / 8) + 1 with
  E = min(OFFSET, VLMAX). Source passes at or above P read as zero.
* ``vslide1up``, ``vslide1down``: V + 1 at most (the source passes plus one
  pass that writes only the scalar).
* reverse and ``vcompress.vm``: V.

A gather handles the destination passes 0 to V - 1 in rounds of at most S
passes, so it takes ceil(V / S) rounds. Each round loads the slots, streams
all P source segments around the ring and writes the captured elements back.
At LMUL 1, vl 256 and S = 16 that is two rounds of 32 + 8 + 32 + 16 = 88
cycles, and ``seq_done_o`` pulses in cycle 4 + 176 = 180 after the issue
handshake.

The ring's one cycle per hop and the slide's seven cycles from SRAM read to
SRAM write are inside these figures and are shown through the ports as
follows.

* Slide, 7 cycles. The slide-pass latency of 15 is 4 cycles of command path
  (``seq_`` input register, scoreboard, mid-block register, tile command
  register), the 7-cycle slide pipeline from SRAM read to SRAM write, and 4
  cycles of status path (mid-block register, top status register, scoreboard,
  ``seq_`` output register). A slide pipeline of 8 cycles would show 16.
* Ring, one cycle per hop. The 8 in a gather round is the ring feed into
  ``u_tile0`` and the seven hops to ``u_tile7``. The testbench measures the
  round length as the difference of ``seq_done_o`` times between a two-round
  and a one-round gather (LMUL 1, vl 256 and vl 128, unmasked), which must be
  P + 8 + 2 S + 16 = 88. Two cycles a hop would show 96.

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
accesses never hold off a core-domain port. Offsets are ``ahb_haddr_i[11:0]``.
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
     - 0x56500810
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
     - 0 busy (an instruction in flight), 6:4 instructions in flight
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
     - cycles with an instruction in flight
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
  is refused a bank in that cycle because another requester takes that bank.
  A request that waits inside a buffer while its port stays ready is not a
  stall, because the skid buffers and prefetch windows exist to absorb such
  waits. A requester waiting for anything else (a full response buffer, the
  crossbar) is not stalled. The tile reports it on ``sts_bank_stall_o`` and
  STALL_CYCLES counts it three cycles later, which does not change a count
  over a long phase.
* A core-domain read returns the value in the core cycle in which the access
  is performed. A counter increment in that cycle is not yet included.
* A write to CYCLES in the same cycle as a counter event clears the counter,
  and the event is lost. A write of 1 to an ERROR bit in the same cycle as a
  refusal that sets it leaves the bit set.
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
     - 1
     - ERROR
   * - core-domain register
     - 4 to 7
     - OKAY
   * - core-domain register directly after another core-domain access
     - 5 to 11
     - OKAY

An ERROR takes two cycles: ``ahb_hreadyout_o`` low with ``ahb_hresp_o`` high,
then both high.

A core-domain access crosses by a four-phase handshake. The fabric side
captures the address, direction and write data in the first data-phase cycle
and raises its request. The core side synchronizes the request through two
flops, performs the access in the next cycle and raises its acknowledge, which
the fabric side synchronizes through two flops. The fabric side then completes
the transfer and lowers its request, and the core side lowers its acknowledge
when it sees the request low. The address and data stay stable until the
acknowledge falls. A new crossing starts only when the synchronized acknowledge
is low, which makes a directly following core-domain access wait 1 to 4 more
cycles.

The range of wait states comes from the phase between the clocks and from
one possible extra cycle in each synchronizer. In simulation without
metastability a single access takes 4 or 5 wait states and a directly
following one 5 to 7.


Resets
------

``rst_ni`` resets the core domain (the top's core logic and every tile).
``hresetn_i`` resets the fabric domain (the AHB port and its side of the
crossing). Each asserts asynchronously and is released through a two-flop
synchronizer in its own domain. The core reset then passes two pipeline flops
to the tiles. All other flops use synchronous resets. Each reset must stay
low for at least 8 cycles of its clock, with the clock running.

Core reset
~~~~~~~~~~

Let a1 be the first rising edge of ``clk_i`` after ``rst_ni`` falls.

* Handshakes on core-domain ports may still complete at edges a1 to a3 and
  are treated as in flight at the reset. From edge a3 until release every
  core-domain ready and every core-domain valid output is low,
  ``seq_done_o`` and ``seq_error_o`` are low and ``seq_vd_written_o`` is 0.
* Every instruction in flight is ended without ``seq_done_o``. Every id is
  free after the reset.
* The register-file words are kept, except those being written: the words of
  the destination group of every instruction in flight, and the word of every
  ``ex_wr`` or ``lsu_ld`` write accepted at or before edge a3 that had not
  been performed. These words are undefined. Writes still waiting in a skid buffer
  are dropped, and read responses not yet returned are lost.
* Every core-domain register (CTRL, STATUS, ERROR and the counters) returns to
  its reset value.
* The fabric domain sees the core reset as a flag, set when ``rst_ni`` falls
  and cleared by the fabric's own synchronizer at the second rising edge of
  ``hclk_i`` after ``rst_ni`` rises (the third with an extra synchronizer
  cycle). While the flag is set, a core-domain access, including one waiting
  for its acknowledge, is answered ERROR. ID stays readable.

Release. Let e1 be the first rising edge of ``clk_i`` after ``rst_ni`` rises,
and cycle k the cycle that follows edge ek. The synchronizer releases the top
at e2 and the pipeline releases the tiles at e4.

* Every core-domain ready (``ex_*``, ``lsu_*`` and ``seq_issue_ready_o``) is
  low in cycles 0 to 4 and rises in cycle 5, so the first transfer completes at
  edge e6. When ``rst_ni`` rises inside the setup window of e1 everything moves
  one cycle later: the ready is low for at least 5 cycles after ``rst_ni``
  rises and is high by cycle 6.
* A request presented in the first cycle after ``rst_ni`` rises is held by
  the handshake and accepted at the first edge with ready high. A read then
  returns the word kept through the reset, and an issued instruction finds all
  four ids free.
* The core side of the AHB crossing acts only on a request that it has sampled
  low after its reset. A request left high by the fabric is therefore never
  performed after the reset. An AHB access that was answered ERROR is not
  performed, and one answered OKAY was performed before the reset.

Fabric reset
~~~~~~~~~~~~

* While the fabric domain is in reset, ``ahb_hreadyout_o`` is high,
  ``ahb_hresp_o`` is OKAY and ``ahb_hrdata_o`` is 0, as AHB-Lite requires. No
  transfer is performed.
* Let h1, h2 and h3 be the first three rising edges of ``hclk_i`` after
  ``hresetn_i`` rises. The fabric domain leaves reset at h2, and the first
  transfer performed is the one whose address phase is sampled at h3. A transfer sampled at h1 or h2 is not
  performed and completes with OKAY and read data 0. The master must therefore
  start no transfer before h3, which holds for a master whose own reset is
  released through a synchronizer of the same depth.
* A crossing pending at the reset is abandoned. The core side may already have
  performed it, so a pending write either took effect or did not, and the
  master, being in reset, receives no response. After the reset the fabric
  side starts a new crossing only once its synchronized acknowledge is low.
* The core domain keeps running. Instructions, the register file, the
  ``seq_``, ``ex_`` and ``lsu_`` ports and every core-domain register are
  unaffected.


Tile ports
----------

``vperm_tile`` has the parameter ``NUM_SLOTS`` (default 16, allowed 12 to 24).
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
``scan_in_i``     in    5      chain inputs
``scan_out_o``    out   5      chain outputs
================  ====  =====  ===============================================================

The tile's readies are low while its ``rst_ni`` is low and rise in the cycle
after the first rising edge that samples ``rst_ni`` high. Its valid outputs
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
  before it are complete, the tile pulses ``sts_gload_done_o``.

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

The ring has no ready and never stalls. In the cycle after the ring register
is loaded, every valid slot that is not zero, not yet captured, and whose
segment equals the ring register's captures its lane of the data. After the
ring register has held the segment marked last, the tile writes back every
slot whose write enable is set (its data, or 0 for a zero slot) through the
permute write requester, clears the slots, then pulses ``sts_round_done_o``.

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
exactly one element per pass, in order, and pulses ``sts_xbar_done_o`` when
it has been written or dropped.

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
   * - PREAD on ``cmd_`` to ``xbar_src_valid_o``
     - 4
     - valid in cycle 4
   * - ``xbar_dst`` element to ``sts_xbar_done_o``
     - 2
     - written at the end of cycle 1, pulse in cycle 2
   * - GLOAD reading vs1 to slot loaded
     - 3
     - loaded at the end of cycle 3
   * - any command to ``sts_cmd_pop_o``
     - 2
     - pulse in cycle 2
