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

Stall flag, lane-write pick and output registers (T28 to T31)
-------------------------------------------------------------

T27 missed at global route on ``xbar_dst_valid_i`` into ``sts_bank_stall_q``,
on ``rst_ni`` into synchronous resets, and on the lane write's pick into the
SRAM write data. Its data outputs also left through a select on a read
pointer, which lengthened their clock-to-output arcs. We made three changes
first, laid out as T28:

* The permute write's stall term has a flag register of its own, with the
  crossbar valid at its last gate, and ``sts_bank_stall_o`` is the OR of the
  two flags. Its meaning and its lag to STALL_CYCLES are unchanged.
* A lane-write entry in its compare cycle is picked as if it had no wait, and
  a match cancels its write. The picked bank stays closed to the lower
  classes and idle for that cycle. The compare now reaches only the bank's
  request and write enable, and the entry's valid and wait registers.
* The response and output buffers drive the port from a head register again.
  A push loads the entry at the write pointer even when it goes straight to
  the head, so the entry gates stay enabled by the push alone, and the head's
  gate opens while it holds an element or a push arrives.

The stall flag and the lane write left the worst paths, but the crossbar's
ready now reached the 64 head registers of the ``xbar_src`` buffer through
the refill pick. T29 moved the pop to the last select of the head. Its
layout missed by more (-40.3 ps at global route), because the occupancy
count of the buffer and the entry count of the permute write queue carried
the crossbar's ready and valid through adders, a same-word compare on the
lane write's entries reached the SRAM address through the outer address
select, and the clock tree came out worse. T30 works out every register of the output buffer for both outcomes
of the pop and lets the push select the permute write queue's space at the
last level. The bank address also takes the lane reads' side on their
compare-free claim, since a held lane read leaves the bank to nobody else.

T30 still missed after the ECO on the head registers of ``xbar_src`` and
the store response, which were clocked at about 249 ps against the 297 ps of
the port reference, because they sat behind their own clock gate. T31 drops
that gate, so the head registers load in every cycle and are clocked from
the main tree.

Lines from the reports:

.. code-block:: text

   T28 global route  xbar_src_ready_i -> u_xbar_src.head_q[48]/D              -20.6
   T29 global route  xbar_src_ready_i -> u_xbar_src.ready_q/D                 -40.3
   T29 global route  u_lane_write.g_entry[1].addr_q[1] -> u_bank0.u_macro     -33.7
   T29 global route  xbar_dst_valid_i -> xbar_dst_ready_q/D                   -29.4
   T30 global route  rst_ni -> u_arbiter.g_read_entry[3].count_q[0]/D         -2.0
   T30 final         xbar_src_ready_i -> u_xbar_src.head_q[25]/D              -5.3
   T31 global route  xbar_src_ready_i -> u_xbar_src.head_q[63]/D              -4.4
   T31 final         xbar_src_ready_i -> u_xbar_src.head_q[21]/D              +5.1

=====================  =========  =========  =========  =========  =========
item                   T27        T28        T29        T30        T31
                       65ca7ba    26fa645    5929d3b    3ffda3e    0178b20
=====================  =========  =========  =========  =========  =========
synthesis cells        27,002     27,982     28,208     28,217     28,040
synthesis registers    6,666      6,663      6,663      6,663      6,663
synthesis area, um2    7,114.5    7,158.5    7,167.4    7,173.9    7,146.7
place WNS              -19.5      -1.2       +12.0      +2.0       -3.6
place TNS              -145.1     -1.2       0          0          -8.4
clock tree WNS         -40.8      -22.5      -74.3      -48.9      -12.4
clock tree TNS         -1,459.8   -833.0     -1,558.3   -479.4     -154.1
global route WNS       -15.2      -20.6      -40.3      -2.0       -4.4
global route TNS       -326.7     -690.3     -2,965.9   -6.7       -11.7
global route hold      +11.0      +6.2       +10.7      +10.4      +10.5
global route overflow  0          0          0          0          0
detailed route DRC     0          0          0          0          0
final WNS (after ECO)  -11.8      not run    -26.4      -5.3       +5.1
final TNS              -43.7      not run    -735.3     -22.9      0
final hold             +34.2      not run    +26.8      +30.9      +30.2
placed cell area, um2  8,087      8,156      8,174      8,200      8,170
=====================  =========  =========  =========  =========  =========

T31 meets setup after the ECO at +5.1 ps, the goal of +5, with hold at
+30.2 ps. At global route it still misses by 4.4 ps (TNS -11.7), on
``xbar_src_ready_i`` into the ``xbar_src`` head, whose registers are clocked
at 262 ps there against the 302 ps of the port reference. The clock tree
stage moved between -12.4 and -74.3 ps over these four layouts while
placement stayed within -3.6 to +12.0 ps, so a single layout says little
about a change of a few picoseconds. ``rst_ni`` was not changed, and its
paths into the synchronous resets were at -2.0 ps in T30 and at +6.1 ps
after the ECO in T31.

Seed 2 of the merged workload
-----------------------------

T27 compared 56 stall cycles at seed 2 on b0f00a9 with 95 on T26 and T27.
We ran the workload at seed 2 in the simulator of the own checks, with the
independent stall count compiled in, on the integration branch's own merge
of b0f00a9 (b70d3ba) and on copies of the integration branch (34c8802) whose
tile files (arbiter, read port, tile, write queue, prefetch) were taken from
each of the T26 commits:

===========================  ============  =====  =============  ============
tile files of                STALL_CYCLES  ex_wr  permute write  permute read
===========================  ============  =====  =============  ============
b0f00a9 (b70d3ba as merged)  95            31     10             54
b0f00a9                      95            31     10             54
0631b2d                      95            31     10             54
567767c                      95            31     10             54
3a61e54                      95            31     10             54
===========================  ============  =====  =============  ============

Every run gives the same count by requester and by tile, so no T26 commit
raises seed 2. The 56 cycles come from the sign-off bench, whose simulator
draws a different workload from the same seed. Its seed 2 runs on the
branch with the reset fix of the testbench (b70d3ba, the tile of b0f00a9)
read 56 cycles, and their logs differ from the own check's from the first
stream on (``stores v6`` against ``stores v30``). The bench's own record
(section Sign-off bench on the new RTL) already notes that the two
simulators draw different registers. The 56 and the 95 were therefore taken
from two different workloads, and there is nothing in the tile to fix. The
31 cycles on ``ex_wr`` in every tile belong to the own check's draw. In the
sign-off bench, seed 2 reads 56 cycles on b0f00a9 and 53 on T30 and T31
(below). The sign-off bench was not run on a merge of T26 itself.

Benches and stall count (T31)
-----------------------------

In a scratch copy of the integration branch (34c8802) with this branch at
0178b20 and the testbench fix of the reset-fix branch (ae4b200) merged in:

=====  ==================  ==================  ======================
seed   own check, T27      own check, T31      sign-off bench, T31
=====  ==================  ==================  ======================
1      51 (0.85%)          53 (0.88%)          53 (0.88%)
2      95 (1.58%)          95 (1.58%)          53 (0.88%)
=====  ==================  ==================  ======================

``make stall-count`` passed at both seeds, with the independent count equal
to STALL_CYCLES (seed 1: ``ex_wr`` 16, permute write 17, permute read 20;
seed 2: 31, 10 and 54). ``make stall-count-selftest`` failed the tile
without ``held_lane_write``, as it must::

  FAIL test=workload cycle=9215 port=STALL_CYCLES independent count 53, STALL_CYCLES 37

The sign-off bench of the block passed all 16 items on that copy,
``test=resets`` included. With the first version of the testbench fix
(f0e37bc) instead, the same copy at 3ffda3e failed ``test=resets`` at cycle
6242 ("a ready is high 5 edges into the core reset") and at cycle 10097 on
the fix's own check ("rst_ni changed in the time step of a clk_i rising
edge"). On this branch alone, the tile's sign-off bench
(``signoff/vperm_tile.toml``, design and bench) passed all 15 items at
0178b20, and so did the block's sign-off bench (``signoff/vperm.toml``,
design and bench, all 16 items), each with the workload at 54 and 31 stall
cycles (0.90% at seed 1).

Port arcs (T31)
---------------

Arcs of the SS timing view, ps. For the outputs we took each clock-to-output
table's first entry (no clock slew, least load) and the largest over the
group's bits and arcs. This is not the figure of the T27 section above, so
all three columns are read again here. For the inputs the figure is the
largest setup value of the group's tables, as above.

======================  ===========  =====  =====  ==================
port group              release 1.0  T27    T31    T31 against 1.0
======================  ===========  =====  =====  ==================
``ex_rd0_rsp_data_o``   382.8        518.3  399.6  +16.8
``ex_rd1_rsp_data_o``   393.0        538.5  396.3  +3.3
``lsu_st_rsp_data_o``   434.9        527.6  451.3  +16.4
``xbar_src_data_o``     420.4        540.4  418.8  -1.6
``ex_rd0_rsp_ready_i``  104.5        87.8   139.5  +35.0
``ex_rd1_rsp_ready_i``  107.3        148.6  166.1  +58.8
``lsu_st_rsp_ready_i``  94.6         48.3   106.3  +11.7
``xbar_src_ready_i``    69.8         36.5   102.2  +32.4
======================  ===========  =====  =====  ==================

The data outputs leave from the head registers again, and two of the four
are within 10 ps of release 1.0. ``ex_rd0_rsp_data_o`` and
``lsu_st_rsp_data_o`` are 16.8 and 16.4 ps longer, which the register
alone does not explain, and the placement of those head registers was not
examined. Other outputs also grew by more than 10 ps against release 1.0:
``xbar_dst_ready_o`` (+40.1), ``ring_out_seg_o`` (+44.9),
``ring_out_data_o`` (+26.4), ``sts_cmd_pop_o`` (+24.1),
``sts_xbar_done_o`` (+23.2), ``ex_rd0_rsp_valid_o`` (+15.4) and
``xbar_src_valid_o`` (+10.7). ``sts_bank_stall_o`` is 484.0 against 495.2.
The response readies grew because each now selects the next value of 64
head registers, which is the price of the registered data outputs. Of the 15
``ex_`` and ``lsu_`` input groups of the T27 table, 12 are longer than in
T27, among them ``ex_wr_valid_i`` (139.7 against 70.3) and
``lsu_st_req_valid_i`` (115.8 against 75.8), and 31 of all 37 input groups
are, so the input goal against T27 is not met either.

Open
----

* Setup at global route is -4.4 ps in T31 against the goal of 0, on
  ``xbar_src_ready_i`` into the ``xbar_src`` head. The ECO takes it to
  +5.1 ps. ``rst_ni`` was not changed. Its paths were at -2.0 ps at global
  route in T30 and are at +6.1 ps after the ECO in T31.
* The arc goals are missed as listed above: two data outputs by about 6 ps
  over the 10 ps allowed, seven other outputs, and most input groups against
  T27. No top layout was run with the T31 timing views.
* A lane-write pick that its compare cancels leaves its bank idle for a
  cycle. Seed 1 of the own check went from 51 to 53 stall cycles between
  T27 and T31, and this was not traced to one change.
* The placed cell area is 8,170 um2, 140 um2 over the 8,030 um2 that 52%
  of the goal allows.
* Layouts stopped at the timing views, so no sign-off check was run on
  them. The four-state check, the equivalence check and the mutants were not
  run on the new RTL.
