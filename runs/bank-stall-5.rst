Bank-stall count, store and permute reads
=========================================

Release 1.2 counted a store or permute read hold only when the oldest entry
itself was refused its bank in that cycle or the one before. Both buffers
free their entries in request order, so a refusal of a younger entry holds
the buffer once that entry is the oldest, up to about four cycles later,
while the oldest entry of the refusal's cycle has long been performed. A
store stream of eight reads over banks 0 to 3 with one ``ex_rd0`` read of
bank 1 in cycle 1 held ``lsu_st_req_ready_o`` low in cycle 5 and reported no
stall.

Count
-----

Each prefetch entry now keeps a refused flag, and a register holds the flag
of the next head, so that the head counts as late from the cycle after the
two cycles that a granted read takes (commit eec5271). The store and permute
read flags take that late term besides the refusals of this cycle and the
one before. The hold counts from the third cycle after the refusal of any
entry that is now the oldest, up to the cycle its result is in (interface
document, section Registers). The testbench's independent count models the
store and permute read entries from the port events and their grants, and
judges every held ``lsu_st`` cycle (commit 1960f15). Seeds 1 and 2 of the
workload count 62 and 54 cycles in both, and the count's selftest still
fails its tile whose permute read never reports.

New cases of ``test=ordering``: a store held behind a late younger entry on
the direct tile, store streams against lane reads in every tile checked
against STALL_CYCLES, a permute read held the same way, and same-word reads
with no stall in every slot of the store entries. Each failed on the RTL
of release 1.2 and passes on 1f6b807. Two older direct-tile expectations
were changed by the late cycles that the rule now counts.

Register draws
--------------

With the count mended, the workload of release 1.2 went over 2% in most
draws. Over seeds 1 to 36 (testbench's simulator, ``make workload-draws``,
6,017 counted cycles each):

=====================================  ==========  =======  ===========
RTL                                    worst       mean     draws at or
                                                            over 2%
=====================================  ==========  =======  ===========
release 1.2, its own count             2.86%       1.21%    2 of 36
release 1.2 queues, mended count       4.79%       2.67%    25 of 36
(eec5271)                              (seed 36)
arbiter rules of da66ebe (1f6b807)     1.73%       0.98%    0 of 36
                                       (seed 30)
=====================================  ==========  =======  ===========

At eec5271 the stall cycles over the 36 draws were the permute read's
4,559, the permute write's 799, and ``ex_rd0`` 237 and ``ex_rd1`` 191. Two
causes stood out in the traces. The oldest permute read lost its one free
cycle of the bank in four, behind the stream's two lane reads and lane
write, to the lane write, the permute write or the store read, and the
command FIFO then held behind 14 entries. A lane read that lost two ties at
an instruction boundary kept a full queue and lost one tie in four for the
rest of the instruction. Commit da66ebe gives a tie to the lane read with
the deeper queue, and keeps the oldest permute read's bank from the lane
write, the permute write and the store read once it is certain to ask for
it (a register, so that the others see it early in the cycle).

Layout
------

==========  ========  ====================================================
run         RTL       result
==========  ========  ====================================================
T35         eec5271   tile final setup -8.0 ps
T36         f29dd73   -16.4 ps (``xbar_src_ready_i`` to ``head_q``); the
                      crossbar source and store response buffers now pop
                      on the port's ready alone
T37         af9d903   +11.6 ps, hold +28.1 ps, 52.2%: an output register's
                      next-value gate is placed with the register
P30         af9d903   top +13.7 ps, global route overflow on 116 edges
T38         da66ebe   -2.8 ps, ``rst_ni`` to the head-bank register; that
                      register now has no reset of its own (1f6b807)
T39         1f6b807   +11.5 ps, hold +30.9 ps, 52.1%, 30,089 cells at
                      synthesis, 6,985 registers
P31         1f6b807   top +12.1 ps, hold +37.9 ps, overflow on 6 edges,
                      0 router markers
==========  ========  ====================================================

The whole sign-off runs on T39 and P31 were made at 1960f15 with both
levels side by side, so the top's levels check ran before the tile's report
existed and failed. They were not copied into runs/signoff.csv, and the
draws that follow changed the RTL again (run record "Bank-stall goal over
register draws").

Weaknesses
----------

* The late term counts a hold that a held-back response alone causes, once
  an entry of the buffer was refused, so it can over-count when the port's
  responses are not taken. The workload takes every response.
* The simulator of the own checks and the sign-off bench read different
  figures from one seed: 62 and 36 stall cycles at seed 1, 54 and 45 at
  seed 2, and 108 and 92 in the store streams. The cause was not
  investigated.
