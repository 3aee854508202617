Bank-conflict stalls
====================

The sustained workload of the testbench reads ``bank_stall_pct`` 14.33 with
seed 1 and 13.84 with seed 2 (commit 517217c), against under 2. We counted
the stall cycles by requester and by the permute instructions in flight, with
a monitor bound into a copy of the testbench whose count equals
STALL_CYCLES exactly (862 and 833 cycles of 6,000). The monitor and the two
attempts below were run on copies of the RTL of 0bfcd75 and are not in the
repository.

========================  ===============  =====================
requester held off        seed 1 cycles    of which alone
========================  ===============  =====================
lane write (``ex_wr``)    360 (41.8%)      315
permute write             143 (16.6%)      117
permute read              426 (49.4%)      363
lane reads, load, store   0                0
========================  ===============  =====================

Cause
-----

* The lane write loses a tie to the load write now and then. The stream's
  write then runs a row behind its reads and meets one of them in one cycle
  of four, and from then on it is served at its own rate of 0.75 a cycle and
  never catches up, so its buffer stays full. This is a rate problem, not a
  burst.
* The permute engine is saturated. Instruction times grow from 75 cycles for
  the first to about 380 by the end, the engine is idle in 127 of 6,000
  cycles, and it delivers 0.57 permute accesses a cycle against the 0.70 the
  plan assumes. The gather's round, load and mask waits serialize the work,
  so permute commands are always queued in the tiles and every refused cycle
  counts as a stall.
* At full rate a slide asks a tile for 2.0 accesses a cycle on top of the
  lanes' and the load/store unit's 2.5, which is 4.5 against four banks. A
  compress asks for 4.0 and a gather's ring phase 3.5 with a burst of 24
  write-backs.

Attempts
--------

=====================================================  ==============  ============
attempt                                                stall (1 / 2)   tile cells
=====================================================  ==============  ============
none (0bfcd75)                                         14.33 / 13.84   21,526
lane-write and permute-write buffers 3 to 6 entries    13.30 / 12.95   22,740
permute write 6 entries, lane write wins the write     9.47 / 9.47     22,016
class while its buffer is full
=====================================================  ==============  ============

Every run kept the other figures (read latency 4, slide and compress 8.00)
and passed the bench. Neither attempt was taken. The second removes real
hold-offs at ``ex_wr`` and at the crossbar's destination port, but it can
starve the load write while the lanes keep their buffer full on one bank,
it changes the round-robin rule of the interface document, and it would
have to be merged with the same-word ordering of the arbiter (R16), which
was made at the same time. A permute engine paced by credits from the tiles
was not tried, because it would move the waits out of the counter's sight
without finishing an instruction sooner. Even without every cycle in which
only the permute read is held, the figure would be 8.3%.

Getting under 2% needs the engine to keep up with the issue rate, by
overlapping the next instruction's passes with a gather's waits, and a
deeper permute read window to absorb a slide's excess of about eight reads.
That is a change of the top's engine, and it stays open (signoff/pending).
