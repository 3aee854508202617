Bank-stall goal over register draws
===================================

The arbiter of 7426720 kept every one of seeds 1 to 36 under 2%, but other
draws of the sustained workload still read over it. We widened the
measurement to seeds 1 to 120 and added three seeds whose draws read over
2% there. Those three were found by drawing, outside the bench, the pool and
the first stream and slide instructions of every 32-bit seed as the bench
draws them (its own generator, 8,448 draws before the pool), and running the
seeds whose pools matched two draws reported over 2% with that arbiter
(pools v20 v8 v26 v2 and v24 v18 v12 v14 at LMUL 2). No seed gives exactly
the first instructions reported with those pools, so the reported draws
themselves are not among the 123; seeds 86844 and 260708 draw the first
pool, 241144 the second.

``make workload-draws`` now fails on a draw at or over 2%, and its selftest
sees that fail (the first draw's log under a goal of 0.001%).

Cause
-----

A probe bound into every tile (kept outside the repository) classified the
cycles in which the permute read was held. At seed 86844 the oldest entry
was almost never waiting for its bank in those cycles; it had been granted
one or two cycles earlier and its result was still on its way. A trace of
tile 4 showed why::

  cycle 3935  head 11 bank 3 waiting, kept       b3 ex_rd1
  cycle 3936                                     b3 ex_rd0
  cycle 3937  granted                            b3 permute read
  cycle 3940  head 12 bank 3 waiting, kept       b3 ex_rd1
  cycle 3941                                     b3 ex_rd0
  cycle 3942  granted                            b3 permute read

The entry after the head sat on the same busy bank, and while the head was
waiting, that bank's one free cycle in four had gone to the load write or
the lane write. Each head then took its own four cycles, and the 14 entries
held the command FIFO for the rest of the gather.

Fix
---

The head's bank register got a twin for the entry after the head (commit
e2c5742). When the head no longer waits for its bank, that entry is pending,
past its compare cycle, without a recorded wait, and some data register is
still free in the next cycle, its bank is kept from the lane write, the
permute write and the store read, as the head's is. The register condition
matters: the head can take the last free register, and a kept bank whose
entry cannot ask would then only stop the writers. 4 flops more a tile
(6,989).

Two other forms were tried on copies of the RTL over the same 123 draws:

=====================================================  =======  =====  ===========
form                                                   worst    mean   draws at or
                                                                       over 2%
=====================================================  =======  =====  ===========
RTL of 7426720                                         2.66%    1.03%  4 of 123
the head's bank also kept from the load write          2.41%    0.97%  3 of 123
the entry after the head kept as well, without the     0.73%    0.47%  0 of 123
head or register conditions
**the entry after the head, once the head has its      0.78%    0.47%  0 of 123
bank and a register is free (e2c5742)**                (60)
=====================================================  =======  =====  ===========

The third form was dropped because it could keep a bank for an entry that
had no data register and could not ask for it. On e2c5742 the stall cycles
over the 123 draws are the permute write's 2,982, the permute read's 290,
the lane write's 209 (in 80 draws) and the store read's 20, and the lowest
draw is 0.20% (seed 43). The block bench under the sign-off command reads
0.53% at seed 1 with 16 of 16 runs passed.

Tests
-----

Direct-tile cases of ``test=ordering`` (commit 9668a2e) check the lane
read depth tie, the oldest permute read against a lane write, a store read
and a crossbar element, the second oldest against the same three, a PREAD
in its compare cycle, and a second oldest with no register free. Each was
run on a copy of the RTL with its rule taken out and failed there, and
passes on e2c5742 at seeds 1 and 2.

Weaknesses
----------

* The directed cases all use bank 1 of the directly driven tile, and none
  reaches the edge of the same-word wait condition, which only the hangs of
  other tests catch. The depth tie is tried as two queued reads against
  one only.
* The figure over draws comes from the testbench's simulator. The sign-off
  bench runs seeds 1 and 2.
* The lane write port is now held in a few cycles of 80 of the 123 draws,
  counted in the figure above.

Layout
------

The register of the second entry's bank waits for this cycle's grants, and
on layouts T41 and P33 its path from the arbiter's wait counts is the
tile's longest between registers: +1.1 ps or better in the tile's own
sign-off, but 1.3 ps short in flat timing and in the tile's Liberty view
(run record "Release 1.3 run").
