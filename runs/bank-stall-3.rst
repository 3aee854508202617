Bank-conflict stalls, third attempt built
=========================================

The third attempt (run record "Bank-conflict stalls, third attempt") was
stopped at its plan, because the plan needed more area than the die-area
goal of 14,600 um2 allowed. With the goals raised to 15,600 um2 for the tile
and 194,000 um2 for the block, the plan was revised for its review rows R22
and R24 to R29, reviewed again by another reviewer who had no part in it
(rows R30 to R45), and built: a gather context in the pass engine
(run record "Gather context of the permute engine"), lane and permute
writes retired out of order and a 13-entry permute read window behind the
command FIFO in the tile (run record "Tile overlap: timing and area"), and
the bench's new cases and independent stall count (run record "Bench for
the overlapped permute engine"). This record gives the figures of the
integrated RTL, which is the RTL of the layouts T32 and P27 to P28.

Method
------

The "before" columns are the monitor runs on the RTL of release 1.0 from
the record of the third attempt. The "after" columns come from the
workload runs of the testbench, built with the simulator that the sign-off
bench uses, with two scratch monitors bound in beside the bench's own
independent count (``tb/vperm_stall_count.sv``): one for the engine's
phases and one for the permute grants of each tile. The monitors are not in
the repository. The independent count equals STALL_CYCLES at both seeds,
and ``bank_stall_pct`` is the FIGURE line of the same runs, equal to the
sign-off bench's.

Results
-------

=========================================  =========  =========  =========  =========
6,000-cycle window (6,017 counted)         before, 1  before, 2  after, 1   after, 2
=========================================  =========  =========  =========  =========
stall cycles (``bank_stall_pct``)          874        823        53         53
                                           (14.53)    (13.68)    (0.88)     (0.88)
lane write (``ex_wr``) held off            359        303        14         19
permute write held off                     134        139        10         9
... of it in a write-back window           not kept   not kept   3          3
permute read held off                      444        443        29         25
lane reads, load write, store read         0          0          0          0
engine without an instruction              77         83         980        1,180
engine waiting on gather status            2,372      2,344      2,305      2,316
engine held for tile credits               539        526        9          20
engine held by the 16 PREADs in flight     1          4          390        375
permute grants per tile and cycle          0.584      0.591      0.610      0.615
slide, issue to done (mean cycles)         not kept   not kept   90.2       80.5
gather, issue to done                      not kept   not kept   251.7      252.5
compress, issue to done                    not kept   not kept   143.5      122.8
=========================================  =========  =========  =========  =========

The bench's worst cycle holds off eight requesters over all tiles at once
(cycle 3,899 at seed 1, 4,243 at seed 2), but its list of the buffers'
occupancy in that cycle came out empty in both runs, a fault of that print
that is not yet traced. The engine now waits on gather status with the
queue head idle in 1,107 and 1,228 of its waiting cycles: the workload's
next instruction has not been issued yet, so the engine keeps up with the
issue rate.

The other figures that the bench asserts did not move: read latency 4,
slide and compress 8.00 elements a cycle, the gather round 94 cycles and
the slide pass latency 16.

=====================================  ======================  ======================
synthesis                              release 1.0             this RTL
=====================================  ======================  ======================
tile cells (registers)                 24,440 (5,903)          28,040 (6,663)
tile cell area                         6,558 um2               7,146.7 um2
top's own cells (registers)            32,492 (8,116)          32,926 (8,204)
=====================================  ======================  ======================

What it cost
------------

The tile grew by 3,600 cells, against the plan's estimate of 1,050 to
1,300: the out-of-order queues' per-bank offers and picks, the
register-only clock-gate enables and the output buffers' head registers,
which the timing of the first layouts asked for (runs T25 to T31), cost
more logic than their register bits suggest. At 52% the tile needs
68.634 x 237.330 um (16,289 um2, run T32), over the die-area goal of
15,600 um2, and the block 625.32 x 312.66 um (195,512 um2, run P27), over
its goal of 194,000 um2 (P28 has the same outline). Both goals are listed as missed. Held at the goal,
the same tile came out at 54.3% (run T31).

Layouts
-------

Run T32 laid out the tile at 52% (68.634 x 237.330 um): global route
+3.8 ps with no overflow, after the ECO +10.4 ps setup and +22.6 ps hold in
the flow, 52.03% by ``make check-utilization``. Run P27 laid out the block
around it (625.32 x 312.66 um): +10.2 ps setup and +12.6 ps hold after the
ECO, but flat timing missed by 2.8 ps at SS on ports into ``u_tile0`` and on
``seq_`` inputs, because the tiles, levelled on placement estimates, lay
after the top's mean once extracted. P28 aims them 11 ps ahead (flow/top
settings, ``tile_clock_aim``): flat func SS setup +3.1 ps, hold +15.1 ps,
func FF hold +7.1 ps, shift met at both corners, and the top's own setup
+4.1 ps, hold +17.0 ps after the ECO. Global routing of P28 still overflows
106 gcell edges (14 on P26 with the smaller tile), and detailed routing
ends with no marker. The whole sign-off runs of T32 and P28 had not finished
when this was written.

Sign-off checks on the RTL
--------------------------

The sign-off command, run on the RTL alone (``--only
lock,design,bench,coverage,mutants``, not recorded), passed lock, design,
bench and coverage at both levels (tile 99.5% of lines and 99.6% of
branches, block 98.6% and 99.3%). The tile's mutants pass, 28 of 30 (93.3%)
and 16 of 20 in control logic (80%). The block's fail::

  FAIL  mutants      1 of 2 items passed, 3068 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

Three of its six survivors are those of release 1.0 (``ring_seen_q``,
``last_slot_q``, bit 9 of ``mask_lo_q``), one is a response-credit compare
that we read as equivalent but the command did not prove, and two are in
``u_tile4``'s permute read (its held-off term stuck at 1, and one bit of its
age order). They need tests, listed in the README.

Not measured here: the stall figure on the netlists (the sign-off command's
gatesim check runs the same bench on them) and the figures at other seeds.
The own check's simulator draws a different workload from the same seed
(bench record), and reads 53 and 95 stall cycles there (0.88% and 1.58%),
with its independent count equal to its STALL_CYCLES.
