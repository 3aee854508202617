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

Port-facing gates and the lane reads' compare (T27)
---------------------------------------------------

T26 missed at global route on ``xbar_src_ready_i`` into the enable of a clock
gate of the crossbar source buffer, and on the same-word compare of a lane
read's last-push word, which ran through the read's hold, the lower classes'
grants and the load write's pop into the wait registers of the load write
and the permute write. The other buffers that pushed or popped from a port
had the same kind of gate enable. Fix, in two commits:

* No port valid or ready reaches a clock gate. The lane read request queues,
  the load write, the command FIFO, the store read, the permute read and the
  lane write load their first free entry in every cycle, and it becomes valid
  only on a push. The lane read response buffers, the store response and the
  ``xbar_src`` buffer are written at a pointer by their own pushes, which
  come from registers, and read at a second pointer that only the port's
  handshake moves.
* A lane read in its compare cycle keeps its bank from classes 2 to 4 even
  when the compare holds it, so the compare reaches only the lane reads'
  grants. No request is granted that bank in that one cycle.

The T26 database was also taken through ECO, final and the timing views in
a scratch folder (final -> +4.3 ps), to compare its input arcs.

Lines from the reports of T27:

.. code-block:: text

   synthesis     cells 27002, registers 6666, area 7114.497
   place         Design area 8087 um^2 52% utilization.
   clock tree    u_lane_write.push_addr_q[4] -> u_bank3.u_macro/wd_in[37]     -40.8
   global route  xbar_dst_valid_i -> sts_bank_stall_q/D                         -15.2
   global route  rst_ni -> u_read0.u_response.valid_q[1]/D                      -11.9
   global route  u_lane_write.g_entry[2].addr_q[1] -> u_bank1.u_macro           -10.8
   final         xbar_dst_valid_i -> sts_bank_stall_q/D                         -11.8

=====================  ==========================  ==========================
item                   T26 (3a61e54)               T27 (65ca7ba)
=====================  ==========================  ==========================
synthesis              28,342 cells, 6,642         27,002 cells, 6,666
                       registers, 7,185.8 um2      registers, 7,114.5 um2
place WNS / TNS        -14.0 / -151.4 ps           -19.5 / -145.1 ps
clock tree WNS / TNS   -13.0 / -124.1 ps           -40.8 / -1,459.8 ps
global route WNS/TNS   -9.0 / -31.4 ps             -15.2 / -326.7 ps
global route overflow  0                           0
detailed route DRC     0                           0
final (after ECO) WNS  +4.3 ps                     -11.8 ps
placed cell area       8,194 um2                   8,087 um2
=====================  ==========================  ==========================

Neither the port-driven gate enables nor the lane reads' compares are among
the failing paths of T27. What is left is a port path into the stall flag
(``xbar_dst_valid_i`` into ``sts_bank_stall_q``), ``rst_ni`` into the
synchronous resets of the arbiter's wait registers and the response buffers,
and the lane write's pick into the SRAM's write data, which reached -40.8 ps
at the clock tree after a hold buffer of 65 ps was put on ``wd_in``. Input
paths lose about 45 to 55 ps in T27 because the port budgets are referenced
to the mean clock arrival (332 ps) and the capturing flops are clocked at 275
to 288 ps. The rst_ni paths were also failing at place and clock tree in T26
and were repaired by global route there, so part of the difference between
T26 and T27 is the spread between layouts.

Input arcs
----------

Setup arcs of the SS timing view against release 1.0's, the largest value
in each table, ps. The group columns give the largest arc of the group, and
the last column the largest growth of one pin against the same pin:

======================  =======  =======  =======  ======================
port group              release  T26      T27      largest growth of a pin
======================  =======  =======  =======  ======================
``ex_rd0_req_addr_i``   136.9    127.1    134.1    +42.3 (bit 4)
``ex_rd0_req_valid_i``  77.6     97.0     102.0    +24.4
``ex_rd0_rsp_ready_i``  104.5    131.5    87.8     -16.8
``ex_rd1_req_addr_i``   132.6    124.5    153.4    +54.1 (bit 1)
``ex_rd1_req_valid_i``  96.8     99.3     85.6     -11.2
``ex_rd1_rsp_ready_i``  107.3    115.5    148.6    +41.3
``ex_wr_addr_i``        156.9    121.4    160.7    +47.3 (bit 9)
``ex_wr_data_i``        32.1     36.4     22.9     +9.9 (bit 35)
``ex_wr_valid_i``       154.5    102.8    70.3     -84.2
``lsu_ld_addr_i``       57.2     46.6     25.3     +6.8 (bit 5)
``lsu_ld_data_i``       63.3     52.0     29.2     -0.7
``lsu_ld_valid_i``      98.5     84.7     75.2     -23.3
``lsu_st_req_addr_i``   11.3     35.0     -3.6     -15.0
``lsu_st_req_valid_i``  98.4     65.1     75.8     -22.6
``lsu_st_rsp_ready_i``  94.6     74.2     48.3     -46.3
======================  =======  =======  =======  ======================

Every ``lsu_`` group is back under release 1.0. Four ``ex_`` groups are
not: ``ex_rd0_req_valid_i`` (+24.4), ``ex_rd1_req_addr_i`` (+20.8),
``ex_rd1_rsp_ready_i`` (+41.3) and ``ex_wr_addr_i`` (+3.8). The ready now
reaches only the read pointer, the valid bits and the credit count, so its
growth comes from where those flops were placed. The clock-to-output arcs of
the data outputs grew with the pointer select: ``xbar_src_data_o`` from
389.7 to 488.5 ps, ``lsu_st_rsp_data_o`` from 397.5 to 454.4 ps and
``ex_rd0_rsp_data_o`` from 356.4 to 405.5 ps, which the top has not been
timed against.

Benches and stall count
-----------------------

Both benches passed on 65ca7ba (block and tile configurations, design and
bench only), with the workload at 0.9% bank-conflict stall cycles. In a
scratch copy of the integration branch (34c8802, which has the engine and
bench branches and this branch up to T26) with the T27 RTL on top,
``make stall-count`` passed at both seeds and ``make stall-count-selftest``
failed the tile without ``held_lane_write``, as it must:

=====  ==================  ==================  ==================
seed   STALL_CYCLES T26    STALL_CYCLES T27    T27, arbiter of T26
=====  ==================  ==================  ==================
1      51 (0.85%)          51 (0.85%)          51 (0.85%)
2      95 (1.58%)          95 (1.58%)          95 (1.58%)
=====  ==================  ==================  ==================

The independent count equalled STALL_CYCLES in every run. The T27 changes
leave the figures as they were. Seed 2 rose from 56 cycles on b0f00a9 to 95
with the T26 RTL (31 of them on ``ex_wr`` in every tile), which was not
measured when T26 was made. The block bench of the scratch copy failed once,
on ``test=resets`` ("a ready is high 5 edges into the core reset", cycle
6242), the same check and cycle as on the merges before. It was not rerun on
the integration branch alone in this session.

Open
----

* Seed 2 of the merged workload is at 1.58%, under the 2% target but over
  the 1.5% at which DATA_REGS 5 could be tried, so DATA_REGS stays 6. The
  cause of the rise from b0f00a9 to T26 on ``ex_wr`` is not found.
* Setup at global route is -15.2 ps against the goal of +5 ps, and -11.8 ps
  after the ECO. Not tried: taking the port valids out of the stall flag's
  cycle, and moving the lane write's compare out of its pick as was done for
  the lane reads.
* The placed cell area is 8,087 um2, 57 um2 over the 8,030 um2 that 52% of
  the goal allows. DATA_REGS 5 was not tried (above).
* The four ``ex_`` input groups above and the data output arcs are longer
  than in release 1.0. No top layout was run with the T27 timing views.
* Layouts stopped at the timing views, so no sign-off check was run on them.
  The four-state check, the equivalence check and the mutants were not run
  on the new RTL.
