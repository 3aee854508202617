Tile overlap: timing and area (T25, T26)
========================================

The overlap RTL of b0f00a9 was laid out with the outline held under the
tile's die-area goal of 15,600 um2 (67.176 x 231.930 um, 15,580.1 um2), run
T25. It missed setup at every stage, and its cells would need about 16,060
um2 at 52%. The worst paths came from ``xbar_dst_valid_i``, which has 566 ps
of external delay and reached the enables of the permute write queue's
entry clock gates, the entry data selects and the write-back counter. The
arbitration cycle was the other limit: at the clock tree, the pick of a
fresh lane-write or permute-write entry ran through its same-word compare,
both writers' picks and the per-bank write data select to ``wd_in``.

Lines from the reports of T25:

.. code-block:: text

   place         xbar_dst_valid_i -> write_back_pending_q[2]/D                 -20.0
   clock tree    u_permute_write.fresh_q[2] -> u_bank3.u_macro/wd_in[26]        -42.2
   global route  xbar_dst_valid_i -> u_permute_write.g_entry[0].u_gate.u_icg   -34.8

Fix, in three commits:

* The permute write queue lands every element in an input register that is
  loaded in every cycle. It is offered from there in the next cycle like a
  fresh entry and moves into the lowest free entry when it is not written.
  The entry clock gates are enabled from registers. The write-back count is
  replaced by the queue's flag of an unmarked element. The lane write, both
  lane read ports and the load write keep the word of their last push in a
  register for the same-word compare. Both writers hand the arbiter one data
  word chosen by their grant.
* The permute read and store read take the age of their entries from the
  ring position (a register of the entries at or after the head) instead of
  an age matrix.
* A GLOAD with its index in the command keeps the low index bits in the
  permute read entry's address field.

Both benches passed on 3a61e54 (block and tile configurations, design and
bench only), with the sustained workload at 0.9% bank-conflict stall
cycles.

Results
-------

=====================  ==========================  ==========================
item                   T25 (b0f00a9)               T26 (3a61e54)
=====================  ==========================  ==========================
synthesis              29,966 cells, 6,844         28,342 cells, 6,642
                       registers, 7,368.0 um2      registers, 7,185.8 um2
place WNS / TNS        -20.0 / -482.5 ps           -14.0 / -151.4 ps
clock tree WNS / TNS   -42.2 / -1,844.8 ps         -13.0 / -124.1 ps
global route WNS/TNS   -34.8 / -1,490.4 ps         -9.0 / -31.4 ps
global route overflow  0                           0
detailed route DRC     0                           0
placed cell area       8,357 um2                   8,194 um2
core at 52%            16,071 um2                  15,758 um2
=====================  ==========================  ==========================

Synthesis after each commit: 28,978 cells, 6,953 registers, 7,273.7 um2
(0631b2d); 28,473 cells, 6,785 registers, 7,202.3 um2 (567767c); 28,342
cells, 6,642 registers, 7,185.8 um2 (3a61e54).

Open
----

* T26 still misses setup at global route by 9.0 ps. The worst path runs from
  ``xbar_src_ready_i`` to the enable of a clock gate in the crossbar source
  output buffer, whose clock pin is about 120 ps ahead of the port's
  reference. The rest, down to -3.4 ps, are same-word compares from a read
  port's fresh word to the wait registers of the load write and the
  permute write. The other skid buffers that pop or push from a port have
  the same kind of gate enable and were not changed.
* The placed cell area is 164 um2 over the 8,030 um2 that 52% of the goal
  allows, so the tile misses the die-area goal by about 160 um2 (1%).
* Not run: the scratch merge with the engine and bench branches, its stall
  figures by seed and its independent stall count. Layouts stopped at
  detailed route, so no sign-off check was run on them.
