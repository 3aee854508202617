Release 1.1 run (S20, S21)
==========================

What was run
------------

A clean clone of commit 2c718c5 into a new folder, with ``build`` linked to
a new, empty folder, and then, in one piece::

  make -k signoff THREADS=14

``make signoff`` rebuilt both levels from the RTL to GDS (synthesis and every
layout stage at the pinned 8 threads, ECO stages included), ran the whole
sign-off command with ``--record`` on the tile (S20) and then on the top
(S21), which built the hand-off views on its way, and then the project's
own checks (``make own-checks``). It started at 13:07 UTC and ended at
16:02 UTC on 2026-12-21: synthesis and layout about 2 minutes for the
tile and 3 for the top, the tile's sign-off 28 minutes, the top's 2 hours
15 minutes (its drc check, on 404 of 2,016 windows, ended 57 minutes in;
the timing audits of clocks, exceptions, constrained and sdc ended 2 hours
9 minutes in), and the own checks 3 minutes. For its first 34 minutes the
machine also ran ``.ci/run`` from another clean clone of the same commit,
with an empty HOME and 6 threads, at a lower priority (nice 5); that
changes run times only.

The layouts came out the same as the runs they were first built in: the
tile is layout T32 (setup +10.4 ps, hold +22.6 ps in the flow, 38,262
instances) and the top layout P28 (setup +4.1 ps, hold +17.0 ps, 59,532
instances).

A first release run, of commit 276176a, did not end: its tile run S18
gave the same verdict and figures as S20 (its mutants: 29 of 30, control
16 of 20, before the two tile cases of the run record "Bench for the
overlapped permute engine", Tile mutants, were merged), and its top run
S19 had passed 21 checks, slack among them (+6.4 ps setup at SS, +5.8 ps
hold at FF), when the machine was shut down in its top sign-off. Its build
folder went with it. Besides records and documents, commit 2c718c5 adds
to 276176a only those two bench cases and the hand-off constraints'
measured margins and read-back scripts of commit 9a6a3fa.

Verdicts
--------

Tile, S20::

  SIGNOFF OPEN vperm_tile (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  goals        0 of 1 items passed
        fail die_area_um2: 16289 (at most 15600) [open: ...]

Top, S21::

  PASS  lock, size, structure, design, equiv, bench (16 of 16), rtl,
        placement, gatesim, coverage, lvs, crossings, grid, mutants,
        macros, drc (3 of 3, 404 windows), power, parasitics, electrical,
        slack (39 of 39), corners, ir, clocks, exceptions, constrained,
        sdc, routing
  OPEN  levels       0 of 1 items passed, 0 s
        fail vperm_tile: build/signoff/vperm_tile/report.json says OPEN
        [open: listed at the block's level]
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 1.9551e+05 (at most 1.94e+05) [open: ...]
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vperm (not signed off): 27 passed; open: levels, goals; not
        applicable: frozen, antenna, rebuilt, faults, record

Own checks: every target of ``make own-checks`` passed, each selftest
failed its bad input as it must, and ``make -k signoff`` exited 0. Lines
from the log (the tile's scan chain list, the clock insertion figures and
the selftests' lines left out)::

  check_floorplan: pass
  top floorplan: outline, tiles, keep-outs, pins, layers and chains pass
  flat func SS setup 3.1 ps (TNS 0.0) hold 15.1 ps (TNS 0.0), clk mean arrival 515.2 ps
  flat shift SS setup 143.1 ps (TNS 0.0) hold 15.1 ps (TNS 0.0), clk mean arrival 515.2 ps
  flat func FF setup 143.3 ps (TNS 0.0) hold 7.1 ps (TNS 0.0), clk mean arrival 307.5 ps
  flat shift FF setup 544.0 ps (TNS 0.0) hold 7.1 ps (TNS 0.0), clk mean arrival 307.5 ps
  scan shift: 7 chains, 7 passed, 0 failed
  scan shift: 66 chains, 66 passed, 0 failed
  four-state: no control output unknown after reset
  vperm_tile utilization: 52.03% (38258 cells 5665.4 um2, 4 macros 2809.0 um2,
  core 68.634 x 237.330 um = 16288.9 um2)
  reset structure of vperm: 8 asynchronous reset nets, 6 synchronizer flops,
  3 flops sample them, 3 of those are first stages
  independent stall count equals STALL_CYCLES (53)
  independent stall count equals STALL_CYCLES (95)

Figures
-------

=============================  ========================  ========================
figure                         tile (S20)                top (S21)
=============================  ========================  ========================
setup, worst, SS               +11.3 ps                  +6.4 ps
hold, worst, FF                +6.1 ps                   +5.8 ps
static IR drop                 VDD 0.407% (2.85 mV),     VDD 1.52% (10.6 mV),
                               VSS 0.353% (2.47 mV)      VSS 2.4956% (17.5 mV)
power                          31.4 mW                   267.4 mW
DRC / router violations        0 / 0 (36 windows)        0 / 0 (404 windows)
die area                       16,289 um2                195,512 um2
cells at synthesis             28,036 (6,663 registers)  32,918 (8,204 registers)
coverage, lines / branches     99.5% / 99.6%             98.6% / 99.3%
mutants, all / control         96.7% / 95.0%             86.7% / 100%
bench_bank_stall_pct           0.88                      0.88
=============================  ========================  ========================

The sign-off bench runs seed 1; at seed 2 it read 0.88% on the same RTL
(run record "Bank-conflict stalls, third attempt built"). The own checks'
simulator, which draws another workload from the same seeds, counted 53
and 95 stall cycles in 6,017 here (0.88% and 1.58%), each equal to
``STALL_CYCLES``.

The tile's mutants have two survivors left, which we argue to be
equivalent to the RTL (run record "Bench for the overlapped permute
engine", Tile mutants).

Against release 1.0
-------------------

=============================  ========================  ========================
figure                         release 1.0 (S13, S14)    release 1.1 (S20, S21)
=============================  ========================  ========================
bench_bank_stall_pct           14.53                     0.88
tile verdict                   PASS                      OPEN (die area)
top verdict                    OPEN (stalls)             OPEN (die area, levels)
tile setup / hold              +16.4 / +10.5 ps          +11.3 / +6.1 ps
top setup / hold               +8.5 / +15.1 ps           +6.4 / +5.8 ps
tile, block die area           14,575.5, 179,640 um2     16,289, 195,512 um2
tile utilization               52.94%                    52.03%
=============================  ========================  ========================

Hand-off
--------

The run built the hand-off views of commit 2c718c5 on its way, with the
constraints and margins of H8 (commit 9a6a3fa) on the same layouts.
Its constraints carry the same arrivals and margins as H8's (clk at SS
late 502.6 and early 440.1 ps; at FF 303.4 and 267.0 ps). After the run,
``make -j6 handoff-read`` read them back in the release run's folder
against S21's timing reports (run H9; its selftest was not run again,
since the scripts are those of H8, where it passed)::

  LEF and GDS agree
  hand-off timing views agree
  func SS: model minus sign-off, clk inputs, setup: median -0.41, -8.92
    (lsu_ld_data_i[473]) to +6.27 (lsu_ld_data_i[470]) over 1762 ports
  func SS: model minus sign-off, clk inputs, hold: median -0.92, -6.69
    (lsu_ld_data_i[470]) to +5.18 (lsu_ld_data_i[473]) over 1762 ports
  func SS: model minus sign-off, clk outputs, setup: median -3.00, -8.90
    (lsu_st_rsp_data_o[469]) to +10.86 (lsu_st_rsp_data_o[433]) over 1710 ports
  func SS: model minus sign-off, clk outputs, hold: median -0.20, -11.32
    (lsu_st_rsp_data_o[433]) to +4.98 (scan_out_o[57]) over 1710 ports
  func SS: flat worst port setup +3.31 ps (seq_issue_vs1_i[0])
  func FF: flat worst port hold +4.04 ps (ex_rd0_req_addr_i[76])
  hand-off port slacks agree with sign-off

Every median of both clocks, modes and corners is at or below sign-off's
own port slack, as in H8. The two resets, which have no clock budget, read
44 ps (SS) and 30 ps (FF) better in the models, against 680 ps of slack or
more (integration notes, What the views rest on).
