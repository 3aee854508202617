Bank-stall count
================

The tile's bank-stall flags required a requester's refusal in the same cycle
as its hold. Every port's ready is a register loaded with the occupancy after
the previous cycle's grants, so the refusal that fills a buffer always falls
one cycle ahead of the first cycle in which the port is held, and a requester
that is granted in each cycle in which it is held was never counted. The
testbench's independent count followed the same rule, so it agreed with
STALL_CYCLES and both missed those cycles. Two streams of ``ex_rd0`` and
``ex_rd1`` to one bank, each port held in every other cycle, reported no
stall at all, and the 0.88% of release 1.1 left out every hold of the lane
write in the workload.

The rule now counts a hold whose oldest request was refused in that cycle or
in the cycle before (interface document, section Registers). Each requester
keeps its refusal for one cycle in a register of its own (commit 5e5c3cc),
and the independent count does the same from its own wires.

Counted that way
----------------

We ran the workload with the mended flags and the mended independent count,
first on the queues of release 1.1, then on copies of the RTL with deeper
queues (outside the repository, the depth parameters changed and nothing
else). Each column is ``bank_stall_pct`` of the bench run ``test=workload``
at that seed, and the held cycles are counted over all tiles by the
independent count, which equalled STALL_CYCLES in every run.

===========================  ========  ========  ==============  =========================  =======================
queues (lane write,          seed 1    seed 2    seeds 1 to 10,  held at seeds 1 and 2      synthesis registers,
permute write, permute                           worst           (ex_wr / permute write /   cell area (um2)
read)                                                            permute read)
===========================  ========  ========  ==============  =========================  =======================
3, 4, 13 (release 1.1)       5.77      8.54      8.71            199/114/36, 314/112/93     6,663 (release 1.1),
                                                                                            7,146.7
4, 4, 13                     2.39      3.19      not run         0/112/32, 0/110/83         not synthesized
4, 5, 13                     1.13      1.33      2.46 (seed 8)   0/23/45, 0/22/58           6,907, 7,333.7
4, 6, 13                     0.88      1.03      2.11 (seed 8)   0/7/46, 0/4/58             7,013, 7,392.9
**4, 5, 14 (built)**         **0.91**  **1.01**  **1.86**        0/30/25, 0/22/39           6,959, 7,393.7
                                                 (seed 4)
4, 6, 15                     0.35      0.35      1.20 (seed 4)   0/11/10, 0/4/17            7,117, 7,494.4
4, 6, 16                     0.25      0.22      0.85 (seed 4)   0/11/4, 0/4/9              7,169, 7,554.1
===========================  ========  ========  ==============  =========================  =======================

With three entries the lane write was held in one cycle of four whenever
its register shares a bank class with a lane read's (v4 and v16 at LMUL 4 in
the seed 1 draw): both waiting entries then sit on the two banks that the
lane reads take, the push of that cycle fills the buffer, and the port is
held in the next. A fourth entry ends that at every seed. The crossbar's
holds (permute write) and the PREADs held behind the window (permute read)
come in the slide and compress bursts, when the banks are asked for more
than four accesses a cycle, and fall with each entry.

The depths are bounded by scan. The tile's flops must fit seven chains of
1,000, and the first layout of the deeper queues (run T33, 4, 6 and 15
entries, commit 6d1dc82) stopped in global placement at the scan stitch::

  Error: global_place.tcl, 112 7117 flops need chains of 1017, over 1000

Of the depths that fit, 4, 5 and 14 keep every one of the ten draws under
2% (commit f90992b). The workload, its register draw and its issue interval
are unchanged.

Tests
-----

Each new case of the bench was run on the RTL of release 1.1 (f8334ae) and
failed, and on f90992b and passed:

=========================================================  ====================================  ========================
case                                                       release 1.1                           f90992b
=========================================================  ====================================  ========================
``test=ordering``, direct tile, ``ex_wr`` and ``lsu_ld``   391 expected, 0 reported              389 expected, 389
streams on one bank                                                                              reported
``test=ordering``, direct tile, ``ex_rd0`` and ``ex_rd1``  391 expected, 0 reported              391 and 391
streams on one bank
``test=ordering``, the same streams in every tile,         STALL_CYCLES 0, a port held in 391    389 = 389, 391 = 391
against STALL_CYCLES                                       cycles (each pair)
``test=workload``, STALL_CYCLES at least the held lane     53 against 199 (seed 1), 95 against   0 held, STALL_CYCLES 55
and load port cycles                                       314 (seed 2)                          and 61
``make stall-count``, each held lane or load port cycle    tile 0 ``ex_wr`` held in cycle 3341,  passes at both seeds
has its tile's flag                                        no bank stall reported
=========================================================  ====================================  ========================

The three direct-tile stall cases of the ordering run (results waiting for
the crossbar, store reads behind their oldest, lane writes to a busy bank)
expect the restated rule, worked out from the port events, and fail on the
release 1.1 RTL. The stall count's selftest now ties the permute read's flag
to 0, because the lane write is no longer held in the workload, and it fails
that tile as it must (independent count 55, STALL_CYCLES 30). The window
cases of the ordering run were resized for 14 entries, so that the rounds
put the oldest and youngest entry at every place of the ring; in a copy of
the RTL whose age order across the ring's end is broken, the reworked wrap
case fails in its first round, where the 13-entry case had passed all its
rounds.

Weaknesses
----------

* The workload's floor check is vacuous on the built RTL, which holds no
  lane or load port in the counted window. It bites only where such holds
  happen, as on release 1.1.
* A store-read hold whose refusal fell on a younger entry two or more
  cycles earlier, while the oldest entry is not refused, is not counted by
  the rule. The workload has 240 such tile-cycles at both seeds, all after
  the counted window while the bench reads the register file back, and
  none inside it.
* The ten-draw figures come from copies of the bench with the workload's
  seed changed. The sign-off bench runs seeds 1 and 2.
