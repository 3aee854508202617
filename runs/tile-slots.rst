Tile size and the index slot count
==================================

The first synthesis of the tile counted 17,314 cells at 16 index slots, 28%
under the planned 24,000. The slot count moves the size the most, and 12 to
24 are allowed, so the count was repeated at the ends of the range:

===========  ========  ========
NUM_SLOTS    cells     flops
===========  ========  ========
12           15,409    4,351
16           17,314    4,747
24           20,906    5,562
===========  ========  ========

24 slots come nearest the plan, so the tile uses 24 (commit 85db933). The
count stays 13% under the estimate; nothing was added to close the gap. A
one-register gather still takes two rounds (24 and 8 passes).

At 24 slots the tile has more flops than five chains of 1,000 hold, so the
scan ports grew to six chains, and to seven after the rate fix of commit
38b1f60 added prefetch entries (about 6,300 flops with registers kept). The
placed tile at 24 slots had WNS -42.2 ps, within the 5% aimed at for a
first placement.
