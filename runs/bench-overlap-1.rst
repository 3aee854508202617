Bench for the overlapped permute engine
=======================================

The overlap of the revised plan (gather context, out-of-order lane and
permute writes, the 13-entry permute read window) needed a bench case for
each new structure and for each case of "Hazards of the overlap", and an
independent count of held-off requesters to check STALL_CYCLES. This record
covers what was added, how the count was shown to fail on a counter that
undercounts, and each case's result on the RTL of release 1.0 and on the
new RTL (tile-overlap at c00a44e merged with engine-overlap at 160fd92 in a
scratch copy).

Two limits of the sign-off command shaped the work. Its bench takes at most
twelve runs, and the bench may not reach inside the design: a reference to
``dut.u_tile0`` and a ``bind`` into the arbiter were each refused by its
design check (``fail bench/inside: 1 places where the bench reaches inside
the design``). The new cases therefore join ``test=ordering`` and
``test=hazards``, and the count, which needs the tiles' request and grant
wires, lives in ``tb/vperm_stall_count.sv``, which only the own check
``make stall-count`` compiles in. The sign-off bench's workload runs print
that the count is not in their build.

Independent stall count
-----------------------

A probe bound into every tile applies the definition of the interface
document (Registers) to the wires that the tile lists for it. A requester
served in order, and the lane and permute writes, are held off when their
port (or queue) is full and a bank they ask for is taken while they get
none. The store and permute reads count only when their oldest entry is
refused, as review row R31 asks. The count then delays the OR over all
tiles by four cycles and counts it while the counters run, cleared with
them, so that it mirrors STALL_CYCLES over the same window.

The probe takes ``store_oldest_request`` and ``permute_read_oldest_request``
from the tile, the bank of the oldest entry when it is offered. A wire that
the bind names and the tile lacks is left floating, so the count fails on
any unknown probed value rather than counting zeros.

It was first checked on a scratch copy of the release 1.0 RTL whose tile
names its arbiter's wires as the new tile does (not committed), with the
oldest-entry wires standing for the release's rule. Over the 6,017 counted
cycles it equals STALL_CYCLES at both seeds:

=========================  =========  =========
held off, any tile         seed 1     seed 2
=========================  =========  =========
``ex_wr``                  374        298
permute write              143        142
permute read               416        462
other requesters           0          0
any requester              877        841
STALL_CYCLES               877        841
=========================  =========  =========

These runs used the simulator of the own checks, whose STALL_CYCLES differs
from the sign-off bench's (874 and 823) by a few cycles. Each run compares
within itself, so the difference does not affect the check.

The same copy with ``held_permute_write`` tied to 0 shows that the
comparison fails on a counter that undercounts::

  workload CYCLES 6017 STALL_CYCLES 763 over 6017 cycles
  independent stall count over 6017 counted cycles: 877 cycles with some requester held off
  independent stall count permute write any tile   143, by tile   76   86   77   67   59   54   47   48
  FAIL test=workload cycle=9215 port=STALL_CYCLES independent count 877, STALL_CYCLES 763
  BENCH FAIL 1 errors

``make stall-count-selftest`` repeats this on any RTL by tying
``held_lane_write`` (``STALL_FLAG``) to 0 in a copy made in the build
folder. On the release 1.0 RTL as committed, ``make stall-count`` fails, as
it must, because that tile has none of the listed wires::

  FAIL test=workload cycle=1063 port=stall count a probed wire is unknown in cycle 1063 ...
  FAIL test=workload cycle=9215 port=STALL_CYCLES independent count 0, STALL_CYCLES 877

On the new RTL the count equals STALL_CYCLES at both seeds (own check,
``make stall-count`` in the scratch copy):

=========================================  =========  =========
held off, any tile                         seed 1     seed 2
=========================================  =========  =========
``ex_wr``                                  16         31
permute write                              12         10
  of which in a tile's write-back window   3          5
permute read                               31         46
other requesters                           0          0
any requester = STALL_CYCLES               59         87
``bank_stall_pct``                         0.98       1.45
=========================================  =========  =========

The worst cycle holds off eight requesters at both seeds, the lane write in
every tile, with three lane writes and a load write waiting for a bank in
each (seed 1)::

  independent stall count: most requesters held off in one cycle 8, in cycle 3347; occupancy then:
    tile 0 held 0000100, waiting for a bank ex_rd0 1 ex_rd1 1 ex_wr 3 lsu_ld 1 lsu_st 0, command FIFO 1,
    PREADs in the window 6, crossbar elements not retired 0

``make stall-count-selftest`` there ties ``held_lane_write`` to 0 and fails
as it must::

  workload CYCLES 6017 STALL_CYCLES 43 over 6017 cycles
  independent stall count over 6017 counted cycles: 59 cycles with some requester held off
  FAIL test=workload cycle=9215 port=STALL_CYCLES independent count 59, STALL_CYCLES 43
  stall count failed the tile without held_lane_write, as it must

New cases
---------

The RTL of release 1.0 is that of d5067e4, unchanged up to this branch. The
cases marked new observe an overlap that release 1.0 does not do, and each
of them fails there as it should. The others are hazard checks that the
release already meets.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 20 20

   * - case
     - run
     - kind
     - release 1.0
     - new RTL
   * - crossbar elements written past a waiting one
     - ordering
     - new, R33
     - fails
     - passes
   * - write-back turns with crossbar elements
     - ordering
     - new, R37
     - fails, none taken
     - passes, 6 taken
   * - write-back end with masked-off slots
     - ordering
     - R22
     - passes
     - passes
   * - bank-1 PREAD at each window position
     - ordering
     - new, R25
     - fails, 5 to 7 of 13 enter
     - passes
   * - credit burst, flag cycle by cycle
     - ordering
     - new, R24
     - fails, 34 cycles differ
     - passes, 25 cycles
   * - results waiting for the crossbar
     - ordering
     - R31
     - passes
     - passes
   * - store reads behind their oldest
     - ordering
     - R31
     - fails, 1 cycle
     - passes
   * - lane writes to a busy bank
     - ordering
     - R31
     - passes
     - passes
   * - ``ex_wr`` write past a waiting one
     - ordering
     - new, R27
     - fails, 10 cycles late
     - passes
   * - cases of R30, R34 and R28
     - ordering
     - hazard
     - pass
     - pass
   * - slide in a gather's waits
     - hazards
     - new, R29
     - fails, done 50 cycles after the gather
     - passes, done 94 cycles before it
   * - chained slides behind a gather
     - hazards
     - R45
     - pass
     - pass
   * - masked gather before a compress
     - hazards
     - R45
     - passes
     - passes
   * - gather behind a gather
     - hazards
     - hazard
     - passes
     - passes
   * - reset in mid-overlap
     - hazards
     - R42
     - passes
     - passes

The store-read case fails on release 1.0 because that tile counts the store
read only when none of its entries is granted, which R31 changed.

Sign-off bench on the new RTL
-----------------------------

``signoff run signoff/vperm.toml --only design,bench -j 4`` on the scratch
copy of the new RTL passes 15 of its 16 items. The ordering and hazards
runs pass there too, and so do both workload runs:

===========================  =========  =========
sign-off bench               seed 1     seed 2
===========================  =========  =========
STALL_CYCLES                 40         34
``bank_stall_pct``           0.66       0.57
===========================  =========  =========

The same bench built by the sign-off command's simulator with
``tb/vperm_stall_count.sv`` added (a scratch build outside the repository)
gives the count of record by requester, equal to STALL_CYCLES at both
seeds:

=========================================  =========  =========
held off, any tile                         seed 1     seed 2
=========================================  =========  =========
``ex_wr``                                  14         19
permute write                              8          7
  of which in a tile's write-back window   0          3
permute read                               18         8
other requesters                           0          0
any requester = STALL_CYCLES               40         34
=========================================  =========  =========

The runs took 49 s in all against the 40 s that the sign-off command asks
for, and the command notes it. On release 1.0 with the new cases the same
runs took 37 s; the new cases add about a second, and the rest comes from
the new RTL, whose gather run alone grew from 6.8 to 9.4 s.

The tile's configuration (``signoff/vperm_tile.toml``, the same bench with
the tile under test at ``dut.u_tile0``) gives the same verdicts, 14 of 15
items, with 43 s of runs; it notes that the tile is now also tested as
``vperm_tb.direct_tile``.

``test=resets``, which this work did not change, fails in both::

  FAIL test=resets cycle=6242 port=ready a ready is high 5 edges into the core reset

The same run passes in the simulator of the own checks, which also reads
59 and 87 stall cycles for the workload where the sign-off bench reads 40
and 34 (on release 1.0 they differed by 3 and 18 cycles). The two
simulators draw different registers for the sustained phase from its second
permute instruction on, so they run different workloads. The cause of that,
and of the resets failure, was not found; the sign-off bench's figures are
those of record.

The sign-off bench's simulator takes a loop pragma comment placed directly
under an ``if`` or ``else`` without ``begin`` as that branch's whole body,
so the loop below runs whatever the condition. The write-back case first
sent 48 crossbar elements instead of 8 there, and its two loops are now
braced. The same form stands in the bench's pass-availability loop of
``check_written``, where it makes the loop run for whole-register and
refused instructions too; the times it records are read only for other
instructions, so no check changes, and the line was left as it is.


Block mutants
-------------

The sign-off command's block mutants caught 24 of 30 on the frozen RTL
(80%, against 85%). Two of the six survivors sat in ``u_tile4``'s permute
read and could be seen at the ports, so we wrote cases for them, and a
third case for the tile survivor of the same age order:

* ``older[83]`` of the permute read stuck at 0 (entry 6 older than entry 5
  once the head has passed entry 5). With the window full, its head at
  entry 6 and its youngest entry at entry 5, both waiting on one bank and
  no entry between them on it, the mutant offers both entries, the bank
  reads the OR of their addresses, and the head returns the other word.
  ``permute_window_wrap`` gives each tile 14 PREADs from four slides (v16
  row 0 on bank 1, eleven reads of v26 and v27 on banks 2, 3 and 0, then v16
  rows 4 and 5) while lane reads hold bank 1, over 13 rounds that move the
  head one place each, and checks every destination word.
* ``held_permute_read`` with its refusal term stuck at 1. It counts a
  stall whenever a command waits and the window is full.
  ``order_window_full_without_stall`` holds ex_rd1's responses, so that a
  lane write to v4 row 1 waits behind ex_rd1's read of it, and issues a
  slide whose first PREAD reads that word. The younger PREADs fill the
  window and the command queue with no bank refused, and STALL_CYCLES must
  read 0 before the responses are let go.
* Bank 2's pick of entry 4 with ``older[69]`` inverted (a tile survivor):
  ``permute_pair_in_one_bank`` puts two PREADs of bank 2 in neighbouring
  entries while lane reads hold that bank, over 13 rounds.

Each case was first run in the own checks' simulator on the RTL and on a
scratch copy of it with the mutation in every tile (not committed):

=============================  ======================  ==========================================================
case                           RTL (seeds 1 and 2)     mutated copy
=============================  ======================  ==========================================================
``permute_window_wrap``        pass                    ``ex_rd0 tile 0 v8 row 0 ... expected 32d94b34..., seen
                                                       2c3b92c7...`` in all eight tiles
``order_window_full_without``  pass                    ``STALL_CYCLES 62 while the permute read window was full
``_stall``                                             behind a PREAD that waits for a write to its word``
``permute_pair_in_one_bank``   pass                    ``vslidedown v8, v16 ... not completed after 20000 cycles``
=============================  ======================  ==========================================================

The slide of ``order_window_full_without_stall`` takes 133 cycles from
issue to done, over the specified 45, which apply to an instruction alone.
Its source word waits for a lane write, so the case marks it as not alone.

The sign-off command then ran on commit 276176a (``--only
lock,design,bench,mutants -j 7``, not recorded)::

  PASS  bench        16 of 16 items passed, 571 s
  PASS  mutants      2 of 2 items passed, 1131 s
        note: survivor 1 (all): rtl/vperm_read_port.v:91: ... u_tile3.u_read0.credit_delivered
        note: survivor 2 (all): rtl/vperm_pass_engine.v:512: ... u_engine.ring_seen_q
        note: survivor 3 (all): rtl/vperm_scoreboard.v:431: ... u_scoreboard.war_hazard
        note: survivor 4 (all): rtl/vperm_gather.v:201: ... u_tile4.u_gather.last_slot_q

That is 26 of 30 (86.7%), control 100%. The four left are those argued in
the README (three since release 1.0, and a response-credit compare whose
count never exceeds 3), with no proof run.


Tile mutants
------------

The tile's mutants of commit 276176a (whole sign-off run S18) caught 29 of
30 and 16 of 20 in control logic (80%). Three of the five survivors could
be seen at the ports of a tile driven directly, so two cases were added to
``test=ordering`` on ``vperm_tb.direct_tile`` (bench additions only):

* ``direct_store_stream``: sixteen store reads with no other traffic must
  be taken one a cycle and each answered 4 cycles after its handshake, in
  order. It is aimed at the store response buffer whose request ready
  drops after every pop (``vperm_output_buffer.v`` line 64, ``u_store_out``):
  on a scratch copy of the RTL with that mutation (not committed) the
  request ready fell within 10 cycles and the responses came late (20
  failures). The ordering run grows by 32 cycles.
* ``direct_load_before_pread``: 39 rounds each hold bank 1 with lane
  reads, take a store read of a ``v16`` word, then a load of that word
  with none to two loads of bank 2 ahead of it, then a PREAD of the word,
  behind a store read that leaves the store/PREAD tie on bank 1 to the
  PREAD. The store read must return the old word and the PREAD the loaded
  one; the rounds put the load at every place of its queue against each of
  the 13 permute read entries. It is aimed at the permute read entries'
  wait for loads (``vperm_bank_arbiter.v`` line 116, entry 12 taking a
  wait count of 0 for a match at the queue head, seen in round 9; line
  394, entry 16 never matching a load, seen in rounds 0, 13 and 26): on
  scratch copies with those mutations the PREAD returned the old word. The
  ordering run passes at seeds 1 and 2 and grows by 1,404 cycles.

The sign-off command then caught 29 of 30 (96.7%) and 19 of 20 in control
logic (95%), in a check run (``--only lock,design,bench,mutants``, not
recorded) and again in the whole run S20 of the release, where it also
proved one other mutant equivalent::

  PASS  mutants      2 of 2 items passed, 1671 s
        note: survivor 28 (all): rtl/vperm_bank_arbiter.v:178: bit 0 of a
        constant inverted in 'pop ? fresh[k+1] : fresh[k]', in the logic of
        u_arbiter.g_head[2].g_count[1].g_on.g_entry[2].source_fresh
        note: survivor 94 (control): rtl/vperm_gather.v:192: bit 3 of a
        constant inverted in 'if (~rst_ni) begin', in the logic of
        u_gather.select_q

We read both as equivalent to the RTL. That is an argument from the RTL
below; no proof was run on them:

* Survivor 28. In the load-write queue's wait count for lane read 1, the
  place above the last (``fresh[3]``) is a constant 0, because the queue
  has three places. The mutation makes it 1, so that on a pop the last
  place takes a newly compared count (``first``) instead of counting down
  the count of a place that does not exist. After a pop the last place is
  either empty or holds a request pushed in that cycle. A place's count is
  read only at the head and only once its entry is past its compare cycle
  (``head_hold`` reads the address matches in the compare cycle), and every
  entry has a compare cycle right after its push, in which its count is
  written from ``first`` whichever place it is in. So the count that the
  mutation changes is overwritten before it can be read.
* Survivor 94. The reset value of the gather's one-hot slot select
  ``select_q`` gets a second bit. Reset also puts the write-back scan in
  ``IDLE``, where the select is loaded with its one-hot start value on
  every clock edge, and the scan leaves ``IDLE`` only on an edge that also
  loads it. The select is read through ``slot_needed``, which acts only
  in ``SCAN`` (``write_valid_o`` and the slot advance are both qualified
  by it), and through the selected address and data. Those go to the
  permute write queue, whose input register loads the address in every
  cycle; there it meets only the same-word compare of the arbiter, against
  queue entries that are valid. The mutated value stands in the select only
  while the reset is applied and up to the first clock edge after it (one
  cycle longer in the input register's address), while every queue is
  still empty from the reset, so that compare finds nothing and no
  element is pushed. So the reset value has no effect at the ports.
