Release 1.2 run (S22, S23)
==========================

What was run
------------

A clean clone of commit 6d1dc82 into a new folder, with ``build`` linked to
a new, empty folder. Its first layout stopped in the tile's global
placement at the scan stitch (run T33, run record "Bank-stall count").
The clone was then moved on to commit f90992b, the build folder emptied,
and both levels built from the RTL to GDS with the hand-off views::

  make tile-gds tile-abstract && make top-tile-views && make handoff

which gave tile layout T34 and top layout P29 (23:46 to 23:58 UTC on
2026-12-21). The clone was then moved on to commit 40e5091, which changes
against f90992b only documents, the testbench, the stall count's selftest
recipe and the feed points that the top's power-grid stage had written
into ``flow/top/power_sources.toml`` in this run. ``make -n signoff``
listed no layout stage to rebuild, and then, in one piece::

  make -k signoff THREADS=8 HANDOFF_RUN=H10

ran the whole sign-off command with ``--record`` on the tile (S22) and then
on the top (S23), which rebuilt the hand-off folder on its way, and then
the project's own checks. It started at 00:14 UTC on 2026-12-22 and ended
04:55 UTC: the tile's sign-off 75 minutes, the top's 3 hours 18 minutes (its drc check ended 2 hours 39 minutes in, and its single-threaded timing audits last). For
parts of it the machine also ran a partial sign-off of the top on the same
layout (stopped after its slack check passed), ``.ci/run`` from a clean
clone of 40e5091 with an empty HOME and 6 threads (39 minutes, passed) and
a check run of the tile's bench and mutants with the cases of bfb1b59
(S24), all at a lower priority; that changes run times only. The hand-off
manifest and constraints say "with local changes": the constraints were
written at f90992b with the regenerated feed points not yet committed, and
the manifest at 40e5091 with the tile's new row of runs/signoff.csv.

Verdicts
--------

Tile, S22::

  SIGNOFF OPEN vperm_tile (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  goals        0 of 1 items passed
        fail die_area_um2: 16867 (at most 15600) [open: ...]

Top, S23::

  PASS  lock, size, structure, design, equiv, rtl, crossings, bench (16 of
        16), coverage, gatesim (24 of 24), mutants, placement, lvs, grid,
        power, ir, electrical, parasitics, slack (39 of 39), corners,
        macros, drc (3 of 3, 410 of 2,048 windows)
  PASS  ir           2 of 2 items passed, 6682 s
        VDD 1.30 % (9.07 mV), VSS 0.84 % (5.91 mV)
  PASS  mutants      2 of 2 items passed, 2526 s
        all: 26 of 30 caught, the four survivors of release 1.1
        control: 20 of 20 caught
  PASS  drc          3 of 3 items passed, 9532 s

  PASS  exceptions, clocks (16 of 16), constrained, sdc (23 of 23), routing
  OPEN  levels       0 of 1 items passed, 0 s
        fail vperm_tile: build/signoff/vperm_tile/report.json says OPEN
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 2.0061e+05 (at most 1.94e+05) [open: ...]
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vperm (not signed off): 27 passed; open: levels, goals; not
        applicable: frozen, antenna, rebuilt, faults, record

Own checks::

  check_floorplan: pass
  top floorplan: outline, tiles, keep-outs, pins, layers and chains pass
  flat func SS setup 3.7 ps (TNS 0.0) hold 23.1 ps (TNS 0.0), clk mean arrival 478.9 ps
  flat shift SS setup 229.4 ps (TNS 0.0) hold 23.1 ps (TNS 0.0), clk mean arrival 478.9 ps
  flat func FF setup 142.8 ps (TNS 0.0) hold 10.1 ps (TNS 0.0), clk mean arrival 284.7 ps
  flat shift FF setup 562.7 ps (TNS 0.0) hold 10.1 ps (TNS 0.0), clk mean arrival 284.7 ps
  scan shift: 7 chains, 7 passed, 0 failed
  scan shift: 66 chains, 66 passed, 0 failed
  four-state: no control output unknown after reset
  vperm_tile utilization: 51.95% (40125 cells 5952.5 um2, 4 macros 2809.0 um2,
  core 69.876 x 241.380 um = 16866.7 um2)
  reset structure of vperm: 8 asynchronous reset nets, 6 synchronizer flops,
  3 flops sample them, 3 of those are first stages
  independent stall count equals STALL_CYCLES (55)
  independent stall count equals STALL_CYCLES (61)
  stall count failed the tile without held_permute_read, as it must

These lines come from ``make -k own-checks`` run on the same build beside
S23, after its layout checks had passed (exit 0); every selftest failed
its bad input as it must. The own checks of the ``make -k signoff`` run itself, after the top's sign-off, gave the same lines.

Figures
-------

=============================  ========================  ========================
figure                         tile (S22)                top (S23)
=============================  ========================  ========================
setup, worst, SS               +10.9 ps                  +13.6 ps
hold, worst, FF                +10.0 ps                  +8.5 ps
static IR drop                 0.351% (2.45 mV), both    VDD 1.30% (9.07 mV),
                                                         VSS 0.84% (5.91 mV)
                               rails
power                          31.8 mW                   271.8 mW
DRC / router violations        0 / 0                     0 (410 windows)
die area                       16,867 um2                200,610 um2
utilization                    51.95%                    -
cells at synthesis             29,519 (6,959 registers)  33,015 (8,204 registers)
coverage, lines / branches     99.6% / 99.6%             98.6% / 99.3%
mutants, all / control         96.7% / 85.0%             86.7% / 100%
bench_bank_stall_pct           0.63 (1.48 at seed 2)     0.63 (1.48 at seed 2)
=============================  ========================  ========================

The sign-off bench's simulator draws another workload from the same seed
than the testbench's own, which reads 0.91% and 1.01% at seeds 1 and 2 on
the same RTL (run record "Bank-stall count").

The tile's mutants left two new survivors in the stall flags, besides the
two of release 1.1 (``source_fresh`` and the reset value of ``select_q``):
``load_write_refused_q`` stuck at 1, and ``~read1_grant`` stuck at 1 in
``read1_refused``. No case held a port for a reason other than a bank
conflict while its request was granted or its word order held it. Commit
bfb1b59 adds three direct-tile cases that do (``lsu_ld`` held by the word
order behind a lane read that waits for a response credit, and ``ex_rd0``
and ``ex_rd1`` held while granted after their response ready returns).
Each fails on its mutant in the testbench's simulator::

  FAIL test=ordering cycle=11896 port=sts_bank_stall_o direct tile, lsu_ld
  held by the word order: cycle 3 of 19 expected 0, seen 1
  FAIL test=ordering cycle=12044 port=sts_bank_stall_o direct tile, ex_rd1
  held while granted: cycle 16 of 22 expected 0, seen 1

A check run of the tile's lock, design, bench, coverage, mutants and
gatesim on commit bfb1b59 and the same layout (S24, ``--only``, so
SIGNOFF PARTIAL) passed all six: bench 15 of 15, gatesim 24 of 24,
mutants 29 of 30 (96.7%) and control 19 of 20 (95%), the survivors being
the two of release 1.1.

Hand-off H10
------------

``make handoff-read`` on the views of this run against S23's timing: LEF
and GDS agree, the views agree with each other, and the comparison with
sign-off fails in nine medians::

  FAIL: func SS: clk input setup median +0.05 ps reads better than sign-off
  FAIL: func SS: clk output hold median +2.62 ps reads better than sign-off
  FAIL: shift SS: clk output hold median +2.67 ps reads better than sign-off
  FAIL: func FF: clk input setup median +0.33 ps reads better than sign-off
  FAIL: func FF: clk output hold median +1.00 ps reads better than sign-off
  FAIL: func FF: hclk output hold median +0.01 ps reads better than sign-off
  FAIL: shift FF: clk input setup median +0.54 ps reads better than sign-off
  FAIL: shift FF: clk output hold median +1.07 ps reads better than sign-off
  FAIL: shift FF: hclk output hold median +0.02 ps reads better than sign-off

The constraints' rests and output hold margins were measured on P28 (H7)
and kept. The block's clock spread changed with the new outline, so they
must be measured again on P29; that was not done in this run.

Against release 1.1
-------------------

=============================  ========================  ========================
figure                         release 1.1 (S20, S21)    release 1.2 (S22, S23)
=============================  ========================  ========================
tile setup / hold              +11.3 / +6.1 ps           +10.9 / +10.0 ps
top setup / hold               +6.4 / +5.8 ps            +13.6 ps / +8.5 ps
tile die area                  16,289 um2                16,867 um2
block die area                 195,512 um2               200,610 um2
top IR drop, VSS               2.4956%                   0.84%
bank stalls, sign-off bench    0.88% (same-cycle rule)   0.63 (1.48 at seed 2) (restated rule)
tile cells (registers)         28,036 (6,663)            29,519 (6,959)
=============================  ========================  ========================
