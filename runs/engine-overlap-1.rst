Gather context of the permute engine
====================================

The pass engine of 3da37f5 keeps a gather in a context of its own from its
first GLOAD to its completion. The queue head runs the next instruction's
checks and sends its commands in the cycles in which the gather waits for its
GLOAD and round status (plan, Pass engine). This record covers the top's side
of the third bank-stall attempt: the model run, the bench runs, the engine's
figures with and without the tile's out-of-order writes, and the first
synthesis of the new top.

Model
-----

The scoreboard model was extended so that a gather's rounds start with a GLOAD
that counts as its first command. It ran clean in 122 s (1,280,147 states),
and a copy with one added assertion showed that a younger instruction does
send in an older gather's GLOAD wait (Model checking of chaining and the
scoreboard, section Gather context).

Bench runs
----------

The sign-off bench (``--only design,bench``) passed on both sides of the
change, on 160fd92 and again on 3da37f5, which only moved the fix for the
compress base from the crossbar into the engine and gave the same figures.
The cycle figures that the bench asserts did not move:

==================================  ===========  ===========  ================
figure                              ad70a6e      3da37f5      160fd92 with the
                                                              tile's overlap
==================================  ===========  ===========  ================
bench items passed                  16 of 16     16 of 16     14 of 16
``gather_round_cycles``             94           94           94
``slide_pass_latency_cycles``       16           16           16
``read_latency_cycles``             4            4            4
slide, compress elements a cycle    8.00, 8.00   8.00, 8.00   8.00, 8.00
``bank_stall_pct``, seed 1          14.53        17.68        0.66
``bank_stall_pct``, seed 2          13.68        17.73        0.57
==================================  ===========  ===========  ================

Every instruction that runs alone keeps its cycle count. In a copy of the
testbench with a monitor bound into the top, the issue-to-done time of every
instruction of ``test=gather`` matched ad70a6e except where gathers were
issued back to back (twelve, in three groups of four). The first of them ran
alone and kept its 207 cycles, and the others finished 2 to 20 cycles
sooner, because their checks ran while an older gather held the context. In
``test=resets`` an unmasked gather issued behind a slide no longer waits for
the slide's PREADs and finished 8 cycles sooner. Eight of the other runs give
the same total cycles as before, and the two workload runs differ, as they
should.

The last column comes from a merged copy of this branch, the tile's
out-of-order writes and 13-entry permute read (c00a44e) and the testbench's
overlap cases (7334268), run by the sign-off bench outside the repository,
and its seed 2 figure from the same compile of the bench run by hand. In
that copy ``test=hazards`` passed, including every case of
the plan's section Hazards of the overlap, but ``test=ordering`` failed in
its directly driven tile (1 round pulse and 48 element pulses, expected 1
and 8) and ``test=resets`` failed with a tile ready high 5 edges into the
core reset. The same testbench on this branch with the tile of release 1.0, run by hand,
passed ``test=resets`` and ``test=hazards``. Its ``test=ordering`` failed 23
checks, all of them on the tile's new queues, which that tile does not have.
These two misses belong to the tile and are not fixed here.

A ring segment must not carry the first flag, which clears the crossbar's
running compress base, because a compress can now stream between a gather's
segments. A variant of the engine whose segments set the flag passed
``test=compress``, ``test=gather``, ``test=chaining`` and ``test=hazards``,
and failed both workload runs on wrong data (12 and 1,452 errors), so the
workload covers this hazard.

Engine figures
--------------

The monitor counted over the 6,000 cycles of the sustained phase (CYCLES
6,017). It is not in the repository. On ad70a6e its counts reproduce the
plan's table of section Engine and stalls to within a few cycles (gather
status 2,372, credits 540, slide, gather and compress 54.1, 259.8 and 44.6
cycles from start to finish at seed 1).

==============================================  ======  ======  ======  ======  =======  =======
cycles of 6,017 unless stated                   ad70a6e         3da37f5         with the tile's
                                                                                overlap
----------------------------------------------  --------------  --------------  ----------------
seed                                            1       2       1       2       1        2
==============================================  ======  ======  ======  ======  =======  =======
STALL_CYCLES                                    874     823     1,064   1,067   40       34
no instruction at the head or in the context    85      91      640     758     1,041    1,263
gather waiting for status                       2,372   2,353   2,391   2,410   2,217    2,227
of which the queue head was idle too            0       0       869     894     1,138    1,233
queue head's commands sent beside a gather      none    none    498     661     471      621
held for tile credits                           540     526     687     794     0        3
held by the 16 PREADs in flight                 1       4       147     168     340      309
slide, mean cycles from issue to done           285.8   205.1   114.1   103.8   86.8     76.6
gather, mean cycles from issue to done          401.8   320.9   265.5   269.6   245.2    245.6
compress, mean cycles from issue to done        352.5   272.5   168.3   164.0   142.3    130.4
==============================================  ======  ======  ======  ======  =======  =======

Before the change the engine was saturated, so every instruction waited in
the queue behind the gathers, and its issue-to-done time grew over the run.
With the context the engine has no instruction in 11 to 21% of the cycles,
and the mean times fall by 16 to 70%. The time from start to finish is no
longer a measure of the engine's load, because a compress now starts at the
queue head while the gather ahead of it still runs (131.8 and 124.9 cycles at
seeds 1 and 2, 44.6 and 42.6 before).

With the tile of release 1.0 the stall figure rises to 17.7%, because the
overlap sends more permute commands at once into its five-entry read window
and in-order permute write, and the top waits for credits more often. With
the tile's overlap the credits no longer bind and the figure is 0.66% and
0.57%, against under 2% and the plan's estimate of about 0.5% (R32 expected
1.0 to 2.2%). The top's bound of 16 PREADs not yet taken by the crossbar now
holds the engine in about 5% of the cycles. That wait is not a bank stall and
the workload's issue rate does not need it lifted.

Synthesis
---------

The top was synthesized before and after the change, with six threads and the
tile views of the release 1.0 layout (the top's synthesis reads the tile only
through them).

=================================  ============  ============
figure                             ad70a6e       3da37f5
=================================  ============  ============
cells besides the tiles            32,467        32,617
registers                          8,116         8,204
worst slack, estimate (ps)         -175.3        -147.0
=================================  ============  ============

The plan gives 32,492 cells for the release's synthesis, and the difference
of 25 cells from this run was not traced. The change adds 150 cells and 88
registers (the context's record, its iterators and the count of mask rows in
flight), fewer than the 150 flops the plan allowed. 160fd92 read 32,761
cells, 144 more than 3da37f5, whose only other change is a two-bit guard in
the crossbar, so the count moves by about that much from one netlist to the
next. The worst estimated paths are of kinds that were there before and are
estimated before repair: the crossbar's select registers (-165.8 ps before,
-147.0 after), the queue head's phase register to the instruction queue's
488 data flops through the pop (-175.3 before, out of the twenty worst
after), and the check request through the queue's head mux (-123.5 after,
not among the twenty worst before, which all lay under -164).

To check that the new logic adds no long path, we timed the endpoints of the
engine and the scoreboard in both netlists with the open
static timer, at SS without wires and with the clock's setup uncertainty and
derate. Every path fits in one cycle, and the new ones are no longer than
the old ones beside them:

=================================  ==============  ==============  =========================================
endpoint                           ad70a6e (ps)    3da37f5 (ps)    start of the worst path in 3da37f5
=================================  ==============  ==============  =========================================
context phase                      (none)          +118.7          scoreboard written count (the check)
queue head phase                   +169.2          +178.0          scoreboard written count (the check)
command valid                      +220.2          +297.7          scoreboard written count (the check)
check request                      +106.1          +115.1          context phase
tile credits                       +90.5           +102.7          scoreboard written count (the check)
mask rows in flight                (none)          +113.5          scoreboard written count (the check)
scoreboard finish flags            +269.7          +200.1          decode stage register
=================================  ==============  ==============  =========================================

Not run: placement and routing of the new top, its sign-off, the
equivalence check, mutants and coverage on the new RTL. The slack above has
no wires and is only a comparison between the two netlists.
