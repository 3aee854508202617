Release 1.4 run (S28, S30)
==========================

What was run
------------

Release 1.3 (S27) failed the top's slack check, and flat timing missed
func SS setup by 1.3 ps at each tile, both on the path from the arbiter's
wait counts through the cycle's grants into the register of the second
oldest permute read's bank (run record "Release 1.3 run"). The trial T42
there showed that the head's bank register, which also waited for the
grants, came next (-11.1 ps in the flow).

A clean clone of d283e0d into a new folder, with ``build`` linked to a new,
empty folder, on 2026-12-22. Three forms of the two registers were written
on copies of the RTL and run over the 123 register draws of ``make
workload-draws`` (seeds 1 to 120, 86844, 241144 and 260708; DRAW_JOBS=3
DRAW_THREADS=2 each, two forms side by side):

.. list-table::
   :header-rows: 1
   :widths: 52 12 8 12 22

   * - form
     - worst
     - mean
     - draws at or over 2%
     - stall cycles: pwrite, pread, ex_wr, lsu_st
   * - RTL of e2c5742 (release 1.3, run record "Bank-stall goal over
       register draws")
     - 0.78% (60)
     - 0.47%
     - 0 of 123
     - 2,982, 290, 209, 20
   * - A: both next values from registers alone (the head pending, and for
       the second, the head not pending and a data register free now)
     - 2.04% (76)
     - 0.98%
     - 2 of 123
     - 4,593, 1,176, 1,465, 9
   * - D: both registers loaded without the grants, the head's masked in the
       cycle of use by its pending bit and the second's by the free flags
     - 1.71% (260708)
     - 0.96%
     - 0 of 123
     - 5,126, 443, 1,586, 23
   * - **F: as D, with a flop for "the head pending and not granted" and the
       second's own grant, each taken as the AND of that entry's per-bank
       offers with the grants (bd05dd9)**
     - 0.78% (60)
     - 0.47%
     - 0 of 123
     - 2,982, 290, 209, 20

A and D keep a bank for an entry that was granted in the cycle before
(a wasted cycle on a busy bank for the lane write and the permute write),
and A also starts the second entry's keep a cycle late; both doubled the
mean. F gives the output ``arb_head_o`` the same function as e2c5742: the
head's bank while the head is pending and was not granted, else the
second's when that entry was pending, not granted, not fresh and without a
recorded wait, and some data register is free in the cycle (``|free_q``,
which equals the old next-cycle test ``|((free_q & ~taken) | released)``).
The grants reach the new flop and the second's register through two gates
only, and no longer through the 14-way entry selection. F reads the same
figures as e2c5742 in every summary line of the 123 draws, and
``test=ordering`` (the arbiter's directed cases, 9668a2e) passes at seeds 1
and 2. One register more: 6,990 in the tile, in chains of 996 to 999.

The tile layout of F (T43, ``make tile-final THREADS=8``) was built from the
working tree with the change before it was committed as bd05dd9, with the
same content. Then, in the same clone::

  make tile-gds tile-abstract THREADS=8
  make top-tile-views && make top-final THREADS=8       (P34)
  make -k signoff-tile THREADS=6                       (S28, beside P34)
  nice -n 15 make -k own-checks THREADS=4              (beside S28)

The top's power-grid stage rewrote the feed points for the new outline,
committed as 8ecad17 before S28 started, and S28's record of
runs/signoff.csv was committed as 59a153e before the top's run::

  make -k signoff-top THREADS=14 HANDOFF_RUN="H14: ..."  (S29)

S29 (59a153e, from 22:52 UTC) failed its slack check on a stale row of
signoff/pending: every item passed, and the pending row of the tile view's
minimum period, which S27 had failed, now had nothing under it::

  FAIL  slack        39 of 40 items passed, 2607 s
        fail pending/min_period/func/SS: nothing fails under the pending row
        vperm:slack:min_period/func/SS: remove the row

It was stopped at 23:42 UTC, before its drop analysis had ended, since its
verdict could only be FAIL. The row and the flat-timing row were removed
(0b1e1f9), and a testbench case for the block's surviving arbiter mutant
was added (aa7818d, section Mutant below). The same target then ran the
whole command again on the same layouts (S30, from 23:42 UTC), with the
hand-off views rebuilt at aa7818d (H14). The tile's run S28 used the
testbench of 8ecad17, without that case.

Layouts
-------

T43: final +14.2 ps setup and +26.2 ps hold in the flow, global routing
without overflow, no router marker, 51.71% utilization on a core of 70.524
x 244.080 um (17,213.5 um2; the floorplan sizes the core from the
synthesized cell area, 7,457.1 um2 for 30,124 cells). The flow's worst
path is now the stall flag's output port (+14.2 ps), then the load write's
entries to the permute read's data-register pointers (+14.8 ps). The SS
Liberty view reports +14.22 ps of worst setup slack in its own session.

P34: final +14.9 ps setup and +39.3 ps hold in the flow, 13 gcell edges
of global-route overflow (36 on P33), no router marker, block 638.82 x
319.41 um (204,046 um2) with channels of 4.212 um.

Verdicts
--------

Tile, S28 (ended 22:49 UTC)::

  SIGNOFF OPEN vperm_tile (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed
        setup/func/SS: 0.014106 ns, rst_ni to u_arbiter.g_head[1].g_lane.mask_q[6]
  PASS  mutants      all: 100 % (at least 85), 30 of 30 caught
                     control: 95 % (at least 70), 19 of 20 caught
  PASS  ir           VDD 0.37486 %, VSS 0.38071 % (at most 0.5)
  OPEN  goals        fail die_area_um2: 17213 (at most 15600)

Top, S30 (aa7818d, 23:42 to 01:10 UTC)::

  SIGNOFF OPEN vperm (not signed off): 27 passed; open: levels, goals; not
  applicable: frozen, antenna, rebuilt, faults, record
  PASS  slack        39 of 39 items passed, 1692 s
        setup/func/SS: 0.012696 ns, seq_vs2_written_i[1] to
        u_seq_if.vs2_written_q[1]
        min_period/func/SS: 0.014783 ns, u_tile0/clk_i
        note: timed by the project's Liberty views as given, not flat
  PASS  ir           VDD 1.2639 % (8.85 mV), VSS 0.77714 % (5.44 mV)
  PASS  mutants      all: 86.667 %, 26 of 30 caught; control: 95 %, 19 of 20
        note: survivor 107 (control): rtl/vperm_bank_arbiter.v:480:
        '~prefetch_turn_q[b]' stuck at 1, in the logic of
        u_tile0.u_arbiter.grant_permute_read
  OPEN  levels       build/signoff/vperm_tile/report.json says OPEN
  OPEN  goals        die_area_um2 2.0405e+05 (at most 1.94e+05)
  figures: bench_bank_stall_pct=0.53 synth_cells=32855 power_mw=270.195
  setup_slack_ns=0.012696 hold_slack_ns=0.018151

The tile's Liberty view now gives ``clk_i`` a minimum period of 928.2 ps.
The sign-off bench read ``bank_stall_pct`` 0.53% at seed 1 and 0.48% at
seed 2, as in S27. S30 took 88 minutes at ``-j 14``, the drop analysis
64 of them.


Own checks
----------

``make -k own-checks THREADS=4`` on T43 and P34, exit 0:

=====================  ==========================================================
check                  result
=====================  ==========================================================
check-floorplan        passed (placed at 49.5%)
check-top-floorplan    passed
flat-timing            func SS setup +9.6 ps, hold +30.1 ps; shift SS +166.0 /
                       +30.1; func FF +137.2 / +11.3; shift FF +536.0 / +11.3 ps
scan-shift             7 tile chains and 66 block chains passed
four-state             no control output unknown after reset
check-utilization      tile 51.71%, passed
check-clock-tree       passed
check-reset-structure  passed
stall-count            independent count equals STALL_CYCLES at both seeds (44 at
                       seed 1, 25 at seed 2)
=====================  ==========================================================

Each selftest failed its bad input as it must.

Hand-off
--------

The views that S29 built (59a153e) were first read by the timing
comparison of the read-back alone, which needs no sign-off run. It failed
one comparison of the two forms of constraints: at func SS the ``clk``
input and output hold offsets reached 2.02 to 2.03 ps against the 2.0 ps
that the read-back allowed, as in shift FF on H13. Both forms pick the register nearest the
mean by its arrival midway between early and late, and the two registers'
midway arrivals lie 0.18 ps apart, while their early arrivals lie 2.03 ps
apart. The read-back now holds the midway arrivals to 2.0 ps and each offset
to the difference of the two arrivals it counts from, within 0.15 ps
(c4352b2), and its selftest also fails constraints whose hold margin is
written 0.5 ps over what the port slacks carry (f048871)::

  func SS: clk hand-off written minus own reference register: late -1.62,
  early +2.03, midway +0.18 ps
  func SS: clk inputs, hold: hand-off minus own, margin taken out +2.02 to
  +2.03 ps over 1762 ports

H14 (the views of P34 with the margins of P33, aa7818d) read back against
S30 then failed five medians:

.. list-table::
   :header-rows: 1
   :widths: 44 14 22 14

   * - median, model minus sign-off
     - H14 (ps)
     - margin, H14 to H15
     - H15 (ps)
   * - func SS, ``clk`` inputs, setup
     - +0.37
     - rest 0.5 to 1.0
     - -0.13
   * - shift SS, ``clk`` inputs, setup
     - +0.22
     - rest 0.5 to 1.0
     - -0.28
   * - shift SS, ``hclk`` outputs, hold
     - +0.05
     - 3.5 to 4.0
     - -0.45
   * - func FF, ``clk`` outputs, hold
     - +0.11
     - 1.5 to 2.0
     - -0.39
   * - shift FF, ``clk`` outputs, hold
     - +0.19
     - 1.5 to 2.0
     - -0.31

The rests and output hold margins were measured again from H14 (9e3e98c):
each is the one H14 carried plus the largest median over both clocks and
modes, rounded up to 0.5 ps, which also lowered the SS hold rest from 2.5
to 1.5 ps, the FF setup rest from 2.0 to 0.5 ps and the FF ``hclk`` output
hold margin from 2.0 to 1.5 ps. H15 (9e3e98c) read back against S30 with
every check passed: LEF and GDS agree, the views agree, and every median
of both modes is at or below sign-off (closest -0.04 ps, the ``hclk``
outputs' hold in shift FF). ``make handoff-read-selftest`` failed each
spoiled input as it must.


Mutant
------

S27 left a block control mutant alive: ``~prefetch_turn_q[b]`` stuck at 1
in the permute read grant of ``u_tile0``'s arbiter (rtl/vperm_bank_arbiter.v
line 480). With it, a tie on one bank between a store read and a permute
read that is not kept, with the pointer on the permute read, grants
neither, and the bank idles until the permute read is kept or the store
read leaves. The case "store reads and younger PREADs taking turns on bank
1" of ``test=ordering`` (aa7818d) checks the turns on the directly driven
tile: on a copy of the RTL with the mutant in every instance it fails
(store response for v16 row 12 in cycle x + 13, expected x + 5) and
before the case ``test=ordering`` passed on that copy. The sign-off's
mutation check, however, puts the mutant into ``dut.u_tile0`` alone, which
the case does not drive, and S30 still reports survivor 107.

A case through the block's own ports (eff6fba) keeps tile 0's oldest
PREAD waiting for one bank while a younger PREAD and a store read tie on
another, and expects the store response in x + 4. It failed on a copy of
the RTL with the mutant in ``u_tile0`` alone (response in x + 21) and
passed on the real RTL at seeds 1 and 2, but the sign-off's check at that
commit (S31: ``--only lock,design,bench,coverage,mutants`` on the top,
with S32 the tile's bench and coverage) still reported 107 surviving,
since its run log showed every test passing: in the mutated netlist the
changed term belongs to one of the four banks' copies of the grant, and the
case used bank 1 alone. With the case run once for each bank (9c58344),
S33 (the same checks on the top) caught it in ``test=ordering``::

  107,control,caught,test=ordering,"rtl/vperm_bank_arbiter.v:480:
  '~prefetch_turn_q[b]' stuck at 1, in the logic of
  u_tile0.u_arbiter.grant_permute_read"
  PASS  mutants      all: 86.667 %, 26 of 30 caught; control: 100 %, 20 of 20
  PASS  coverage     lines 98.644 %, branches 99.272 %

S34 (the tile's bench and coverage at 9c58344) passed 15 of 15 runs with
lines 99.581% and branches 99.598%. The whole runs S28 and S30 are the
release's records; their bench ran without these block cases.

CI
--

``.ci/run`` from clean clones with an empty HOME, beside the sign-off
runs: fce08db passed in 32 minutes and aa7818d in 29 minutes. The
testbench cases of eff6fba and 9c58344 came later and were run by the
sign-off command's bench, coverage and mutation checks (S31 to S34). A
last rehearsal on fa2f9a1, with no other run on the machine, passed in 26
minutes.
