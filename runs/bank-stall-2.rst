Bank-conflict stalls, third attempt
===================================

The sustained workload reads ``bank_stall_pct`` 14.53 with seed 1 and 13.68
with seed 2 on the RTL of e231cf2, against under 2. The first two attempts
(runs/bank-stall-1.rst) changed only the tile's buffers and priorities. The
third attempt addresses both causes found there together: the permute
engine, which cannot keep up with the workload, and the lane-write stream,
which runs one row behind its reads in an in-order buffer. It was taken as
far as a measured experiment, a changed plan and a review of that plan. No
RTL of it was written, for the reasons at the end.

Measurements
------------

A monitor bound into a copy of the testbench counted the stall cycles by
requester and the engine's cycles by what it waited for. Its stall count
equals STALL_CYCLES exactly in all four runs. The second pair of columns is
an experiment on a copy of the RTL whose permute read window holds 13
entries, each with its own data. Neither the monitor nor the copy is in the
repository.

=================================  =========  =========  ==========  ==========
6,000-cycle window                 seed 1     seed 2     13 entries  13 entries
                                                         seed 1      seed 2
=================================  =========  =========  ==========  ==========
stall cycles (``bank_stall_pct``)  874        823        495         429
                                   (14.53)    (13.68)    (8.23)      (7.13)
lane write held (alone)            359 (313)  303 (258)  351 (342)   303 (296)
permute write held (alone)         134 (113)  139 (118)  153 (144)   133 (126)
permute read held (alone)          444 (385)  443 (386)  0           0
engine idle, no instruction        77         83         622         718
engine waiting on gather status    2,372      2,344      2,102       2,110
engine held for tile credits       539        526        0           0
permute grants per tile-cycle      0.584      0.591      0.612       0.610
=================================  =========  =========  ==========  ==========

A deeper read window removes the permute read's stalls but leaves the
engine waiting on the gathers for a third of the window, and the lane and
permute writes' stalls unchanged, so the figure stays near 8%.

The design
----------

* The engine gets a gather context. A gather moves into it at its first
  index load, and the next instruction's commands go out while the gather
  waits for its index loads and its round status.
* The lane-write buffer retires any entry whose bank is free, one a cycle,
  keeping the same-word order of the interface.
* The permute write queue has four entries, written in any order and
  reported in arrival order.
* The permute read window has 13 request entries with six data registers,
  and the credits go from 8 to 13. A new bit tells the tile when the top
  holds a command for lack of credit, so that those waits stay counted.

From the measurements, the plan estimated the engine at 77% to 78% load,
0.85 permute accesses a tile-cycle available against the workload's 0.67,
and about 0.5% stalls.

Review
------

The changed plan was given, with the requirements and nothing else, to a
reviewer who had no part in it. Of its fourteen findings, these decided the
attempt:

* The plan's own figures put the tile over its die-area goal: about 400
  register bits, 840 to 1,050 cells, give a core of 14,706 to 14,787 um2
  against at most 14,600, and the block 181,040 to 181,870 um2 against at
  most 180,500.
* The stall estimate leaves out the cycles in which the 13 credits bind.
  With the new bit counting them as the definition requires, the permute
  read alone gives about 2.6% and 2.4% on the measured counts, over 2%.
  Absorbing a slide's burst needs about 17 credits, which costs more area.
* The end of a gather round, as the plan wrote it, could be taken before
  the write-back scan was complete (wrong data with a masked gather).
* The rule for counting a held-off requester is ambiguous once requesters
  retire out of order, and the arbitration cycle with out-of-order picks
  had no timing budget.

Two further findings were faults of the current design, not of the
change. They were reproduced by the bench run ``test=hazards`` and fixed
(review rows R20 and R21).

Result
------

The attempt does not meet the stall limit and the die-area goal together:
the window that the stall figure needs is the area that the goal does not
allow. The stall target stays open with its best measured figure, 7.13% to
8.23% with the deeper window on a copy of the RTL, and 14.53% and 13.68%
on the design as built. This is the third attempt. Meeting the limit needs
either more area than the outline allows or a workload that asks the
banks for less, and neither is the block's to change.
