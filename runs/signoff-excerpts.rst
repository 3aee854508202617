Sign-off report excerpts
========================

Lines as the sign-off command printed them. The layout runs are those of
runs.rst; the bench runs name their commit.

Tile, whole run T10 (layout of run T9, RTL of commit 38b1f60)::

  PASS  lock, size, structure, design, grid, placement, crossings, macros,
        parasitics, corners, equiv, exceptions, clocks, constrained, sdc
  FAIL  electrical, slack, lvs, routing, rtl, drc, mutants: each only on a
        pending row that no longer failed (rows removed afterwards)
  FAIL  bench        9 of 16 items passed (the bench before commit 38d6f81)
  SIGNOFF FAIL vperm_tile (not signed off): 15 passed; failed: bench,
        mutants, rtl, routing, drc, lvs, slack, electrical; open: coverage,
        gatesim, power, ir, record

Tile, the same layout, checks run again with the stale rows removed::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed

  figures: setup +22.1 ps at SS (func), hold +8.5 ps at FF, router
  violations 0, drc violations 0, utilisation 52.11%, clock skew 25.8 ps,
  latency 238 ps, clock slew 32.7 ps, port skew 15.4 ps

Tile, lock, design, bench and coverage on the RTL and bench of commit 517217c (the tile tested
where it stands, as vperm_tb.dut.u_tile0 to u_tile7)::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  bench and coverage: every run item passed; the only failures were the
  pending rows of the older bench, since removed

Block, lock, design and bench on commit 517217c::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 84 s
  PASS  bench        14 of 14 items passed, 257 s
  figures: bench_gather_round_cycles=94 bench_slide_pass_latency_cycles=16
  bench_lmul8_stream_stall_cycles=0 bench_lmul4_stream_stall_cycles=0
  bench_slide_elements_per_cycle=8 bench_compress_elements_per_cycle=8
  bench_read_latency_cycles=4 bench_bank_stall_pct=14.33

Block, mutants on commit 517217c::

  PASS  mutants      2 of 2 items passed, 703 s
  note: survivor 1: rtl/vperm_pass_engine.v:392 ... u_engine.ring_seen_q
  note: survivor 2: rtl/vperm_scoreboard.v:288 ... u_scoreboard.war_hazard
  note: survivor 3: rtl/vperm_gather.v:200 ... u_gather.last_slot_q
  note: survivor 7: rtl/vperm_ahb_slave.v:98 ... u_regs.u_ahb.hold_q

Block, whole run P9 on the routed top of run P7: stopped without a verdict.
Before it stopped it had passed lock, size, structure, design, equiv, bench,
coverage, crossings, placement, mutants and grid, and failed gatesim, rtl
and lvs on views older than the RTL and the tile (signoff/pending).

Tile, whole run S3 with --record (layout of run T12, RTL frozen at e231cf2,
testbench of commit b037df7)::

  PASS  lock, size, structure, design, grid, lvs, parasitics, electrical,
        slack, corners, crossings, macros, placement, equiv, routing,
        bench, rtl, power, drc, coverage, gatesim, ir, exceptions, clocks,
        constrained, sdc
  FAIL  mutants      1 of 2 items passed, 3583 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF FAIL vperm_tile (not signed off): 26 passed; failed: mutants

  figures: setup +20.8 ps at SS (func), hold +9.6 ps at FF, router
  violations 0, drc violations 0, utilisation 52.34%, clock skew 25.5 ps,
  latency 276 ps, clock slew 31.6 ps, port skew 13.3 ps, IR drop 0.38%,
  power 29.2 mW, lines 99.2%, branches 99.4%

The same layout's first whole run, S2, failed only ir, on a pending row
for the drop of run T10 that no longer failed (0.38% against 0.5%).

Top, whole run S4 (layout P14, RTL frozen at e231cf2, testbench of commit
b037df7)::

  PASS  lock, size, structure, design, equiv, bench (15 of 15), crossings,
        coverage, mutants, placement, grid, power, parasitics, corners,
        macros, drc (3 of 3, 12023 s)
  FAIL  rtl, gatesim, lvs: only on pending rows of layout P7 that no
        longer failed (rows removed afterwards)
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 14 pins over; worst u_tile4/scan_en_i 0.3347 ns
        (at most 0.2923), load_slew16292/A 0.359 ns (at most 0.32)
  fail  setup/func/SS: -0.00212 ns (at least 0), seq_issue_scalar_i[34] to
        u_seq_if.scalar_q[34]; 3 of 22835 endpoints miss, by 0.002589 ns
  PASS  constrained  19 of 19 items passed
  FAIL  sdc          21 of 23 items passed
        fail input_delay/func: scan_in_i[0], ... and 62 more: no
        [[timing.port]] gives input_ns (the budget was added to the
        configuration at commit 53d64b2, after this run started)
  PASS  ir           2 of 2 items passed (VDD 1.46%, VSS 1.42%)
  PASS  routing, clocks, exceptions
  ERROR record       runs/signoff.csv has no row for vperm
  open  levels: the tile's run is FAIL; goals: bench_bank_stall_pct 14.53
  SIGNOFF FAIL vperm (not signed off): 21 passed; failed: gatesim, rtl,
        lvs, electrical, sdc, record; open: slack, levels, goals
  note  mutants: survivors in vperm_pass_engine.v (ring_seen_q),
        vperm_scoreboard.v (war_hazard) and vperm_gather.v (last_slot_q)

Top, timing checks S5 on layout P17 (the committed flow)::

  PASS  parasitics, corners
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 12 pins over; worst u_tile4/scan_en_i 0.3347 ns
        (at most 0.2923), u_status_bus.xbar_done_q[6]$_DFF_P_/SE 0.3359 ns
        (at most 0.32)
  FAIL  slack        39 of 40 items passed: only the pending row of S4's
        setup miss, which no longer failed
  reports: setup +2.7 ps at SS, hold +23.5 ps at SS, setup +148.8 ps and
  hold +5.1 ps at FF (func)

Top, timing checks S6 on layout P18 (no tile clock lag)::

  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 8 pins over; worst load_slew24786/A 0.5223 ns (at most 0.32)
        fail slew/func/TT: 3 pins over; worst load_slew24786/A 0.351 ns (at most 0.32)
  PASS  corners      11 of 11 items passed
  FAIL  slack        39 of 40 items passed
        fail pending/setup/func/SS: nothing fails under the pending row
        vperm:slack:setup/func/SS: remove the row

  figures: setup +16.1 ps at SS (func), hold +13.0 ps at FF, clock skew
  15.7 ps, latency 476 ps

Tile, whole run S11 with --record (layout T19, RTL of commit cb51b1e,
flow and constraints of commit 171e657)::

  PASS  lock, placement, size, structure, design, grid, crossings, macros,
        equiv, lvs, parasitics, electrical, slack, corners, routing, bench,
        rtl, coverage, power, gatesim, drc, ir, mutants, exceptions,
        clocks, constrained, sdc, goals
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vperm_tile: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

  figures: setup +16.4 ps at SS, hold +10.5 ps at FF, IR drop 0.384%
  (2.69 mV), power 29.4 mW, clock skew 24.8 ps, latency 262 ps, lines
  99.2%, branches 99.4%, mutants 90% (control 100%), die 14,575.5 um2,
  synthesized cells 24,436

Top, whole run S12 with --record (layout P22, same commit as S11), the
lines printed before this record was written; the run had not ended::

  PASS  lock, size, structure, design, rtl, equiv, bench, coverage,
        placement, gatesim, mutants, crossings, lvs, power, grid,
        parasitics, electrical, slack (39 of 39), corners, macros,
        drc (3 of 3, 360 windows, 8,058 s)
  not yet printed: ir, routing, exceptions, clocks, constrained, sdc,
        levels, goals, record

  figures read from its own files: setup +8.5 ps at SS (func, on
  u_seq_if.vs2_written_q[6]), hold +15.1 ps at FF, VDD drop 1.52%
  (10.6 mV worst of 700 mV)

Release run, ``make -k signoff THREADS=14`` from a clean clone of commit
d5067e4 (run record "Release 1.0 run"). Tile, S13 (layout T19)::

  PASS  lock, size, placement, structure, grid, design, crossings, parasitics,
        electrical, slack (36 of 36), corners, lvs, macros, bench, equiv,
        coverage, rtl, routing, gatesim, drc, mutants, power, ir,
        exceptions, clocks, constrained, sdc, goals
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vperm_tile: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Top, S14 (layout P22)::

  PASS  lock, size, structure, design, equiv, rtl, bench, placement,
        coverage, gatesim, mutants, lvs, power, electrical, parasitics,
        corners, slack (39 of 39), crossings, grid, drc (3 of 3, 360
        windows), macros, exceptions, clocks, constrained, sdc,
        routing
  PASS  ir           2 of 2 items passed, 8856 s
        drop/VDD: 1.5206 % (at most 2.5), 10.6 mV
        drop/VSS: 1.8933 % (at most 2.5), 13.3 mV
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        4 of 5 items passed, 0 s
        fail bench_bank_stall_pct: 14.53 (at most 1.99) [open: ...]
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vperm (not signed off): 28 passed; open: goals; not
        applicable: frozen, antenna, rebuilt, faults, record

  figures: setup +8.5 ps at SS, hold +15.1 ps at FF, power 251.3 mW,
  lines 98.4%, branches 99.2%, mutants 86.7% (control 90.0%), die
  179,640.2 um2, synthesized cells 32,484, timed endpoints 49,376

Release run, ``make -k signoff THREADS=14`` from a clean clone of commit
2c718c5 (run record "Release 1.1 run"). Tile, S20 (layout T32)::

  PASS  lock, size, placement, structure, grid, design, crossings, parasitics,
        electrical, corners, slack (36 of 36), lvs, routing, equiv, bench
        (15 of 15), macros, rtl, coverage, drc (3 of 3, 36 windows),
        exceptions, clocks, constrained, sdc, gatesim, power, mutants, ir
  PASS  mutants      2 of 2 items passed, 1671 s
        all: 96.667 % (at least 85), 29 of 30 caught (1 others proved
        equivalent, 1 set aside)
        control: 95 % (at least 70), 19 of 20 caught
  PASS  ir           2 of 2 items passed, 1674 s
        drop/VDD: 0.407 % (at most 0.5), 2.85 mV
        drop/VSS: 0.35329 % (at most 0.5), 2.47 mV
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        0 of 1 items passed, 0 s
        fail die_area_um2: 16289 (at most 15600) [open: ...]
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vperm_tile (not signed off): 27 passed; open: goals; not
        applicable: frozen, antenna, rebuilt, levels, faults, record

  figures: setup +11.3 ps at SS, hold +6.1 ps at FF, power 31.43 mW,
  lines 99.5%, branches 99.6%, die 16,288.9 um2, synthesized cells 28,036,
  timed endpoints 29,066

Top, S21 (layout P28)::

  PASS  lock, size, structure, design, equiv, bench (16 of 16), rtl,
        placement, gatesim, coverage, lvs, crossings, grid, macros, drc
        (3 of 3, 404 of 2,016 windows), power, parasitics, electrical,
        slack (39 of 39), corners, clocks, exceptions, constrained, sdc,
        routing
  PASS  mutants      2 of 2 items passed, 2292 s
        all: 86.667 % (at least 85), 26 of 30 caught (0 others proved
        equivalent, 1 set aside)
        control: 100 % (at least 70), 20 of 20 caught
  PASS  ir           2 of 2 items passed, 4476 s
        drop/VDD: 1.521 % (at most 2.5), 10.6 mV
        drop/VSS: 2.4956 % (at most 2.5), 17.5 mV at output9777 (150.255, 312.66)
  OPEN  levels       0 of 1 items passed, 0 s
        fail vperm_tile: build/signoff/vperm_tile/report.json says OPEN
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 1.9551e+05 (at most 1.94e+05) [open: ...]
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vperm (not signed off): 27 passed; open: levels, goals; not
        applicable: frozen, antenna, rebuilt, faults, record

  slack: setup/func/SS 0.006433 ns, seq_issue_scalar_i[40] to
  u_seq_if.scalar_q[40]; hold/func/FF 0.005764 ns, ex_rd1_req_addr_i[15]
  to u_tile1/ex_rd1_req_addr_i[5]
  figures: power 267.4 mW, lines 98.6%, branches 99.3%, die 195,512.6
  um2, synthesized cells 32,918 (8,204 registers), timed endpoints 49,728

Release 1.2 run, ``make -k signoff THREADS=8`` on commit 40e5091 with the
layouts T34 and P29 (run record "Release 1.2 run"). Tile, S22 (layout
T34)::

  PASS  lock, placement, size, structure, grid, design, equiv, crossings,
        lvs, macros, routing, rtl, coverage, power, bench (15 of 15), ir,
        electrical, parasitics, slack (36 of 36), corners, drc (3 of 3),
        gatesim (24 of 24), mutants, exceptions, constrained, clocks, sdc
  PASS  mutants      2 of 2 items passed, 3981 s
        all: 96.667 % (at least 85), 29 of 30 caught (1 others proved
        equivalent, 1 set aside)
        control: 85 % (at least 70), 17 of 20 caught
        survivor 96 (control): rtl/vperm_tile.v:722: load_write_refused_q stuck at 1
        survivor 102 (control): rtl/vperm_tile.v:707: u_arbiter.g_head[1].pop
        stuck at 0 in '~read1_grant', in the logic of read1_refused
  PASS  ir           2 of 2 items passed, 3122 s
        drop/VDD: 0.34843 % (at most 0.5), 2.44 mV at u_bank0.u_macro (8.36, 142.128)
        drop/VSS: 0.35057 % (at most 0.5), 2.45 mV at u_bank0.u_macro (8.36, 141.744)
  PASS  slack        36 of 36 items passed, 3208 s
        setup/func/SS: 0.010941 ns (at least 0), rst_ni to u_gather.slot_q[1]$_SDFFE_PP0P_/D
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        0 of 1 items passed, 0 s
        fail die_area_um2: 16867 (at most 15600) [open: ...]
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vperm_tile (not signed off): 27 passed; open: goals; not
        applicable: frozen, antenna, rebuilt, levels, faults, record

  figures: setup +10.9 ps at SS, hold +10.0 ps at FF, power 31.81 mW,
  lines 99.6%, branches 99.6%, die 16,866.7 um2, synthesized cells 29,519,
  bench_bank_stall_pct 0.63 at seed 1 and 1.48 at seed 2, timed endpoints 30,256

Top, S23 (layout P29)::

  PASS  lock, size, structure, design, equiv, rtl, crossings, bench (16 of
        16), coverage, gatesim (24 of 24), mutants, placement, lvs, grid,
        power, ir, electrical, parasitics, slack (39 of 39), corners,
        macros, drc (3 of 3, 410 of 2,048 windows), exceptions, clocks,
        constrained, sdc, routing
  PASS  mutants      2 of 2 items passed, 2526 s
        all: 26 of 30 caught; control: 20 of 20 caught
  PASS  ir           2 of 2 items passed, 6682 s
        drop/VDD 1.30 % (9.07 mV), drop/VSS 0.84 % (5.91 mV)
  OPEN  levels       0 of 1 items passed, 0 s
        fail vperm_tile: build/signoff/vperm_tile/report.json says OPEN
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 2.0061e+05 (at most 1.94e+05) [open: ...]
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vperm (not signed off): 27 passed; open: levels, goals; not
        applicable: frozen, antenna, rebuilt, faults, record

  figures: setup +13.6 ps at SS, hold +8.5 ps at FF, power 271.8 mW,
  lines 98.6%, branches 99.3%, die 200,610.4 um2, synthesized cells 33,015,
  bench_bank_stall_pct 0.63 at seed 1

Tile, whole run S26 (layout T41, commit 9eb2a84, release 1.3)::

  PASS  slack        36 of 36 items passed, 135 s
  PASS  bench        15 of 15 items passed, 1408 s
  PASS  coverage     lines 99.58 %, branches 99.598 % (at least 90)
  PASS  mutants      all: 100 % (at least 85), 30 of 30 caught
                     control: 95 % (at least 70), 19 of 20 caught
        note: survivor 96 (control): rtl/vperm_gather.v:192: bit 3 of a
        constant inverted in 'if (~rst_ni) begin', in the logic of
        u_gather.select_q
  PASS  ir           drop/VDD 0.38614 %, drop/VSS 0.38114 % (at most 0.5)
  OPEN  goals        fail die_area_um2: 17208 (at most 15600)
  figures: bench_bank_stall_pct=0.53 synth_cells=30153 die_area_um2=17208
  power_mw=31.871 setup_slack_ns=0.001134 hold_slack_ns=0.006222
  SIGNOFF OPEN vperm_tile (not signed off): 27 passed; open: goals

Top, whole run S27 (layout P33, commit 9eb2a84, release 1.3)::

  FAIL  slack        38 of 39 items passed, 2455 s
        fail min_period/func/SS: -0.00131 ns (at least 0), u_tile0/clk_i;
        8 of 8 endpoints miss, by 0.01048 ns in all
  PASS  bench        16 of 16; note: the runs took 41 s in all
  PASS  coverage     lines 98.643 %, branches 99.272 % (at least 90)
  PASS  mutants      all: 86.667 %, 26 of 30 caught; control: 95 %, 19 of 20
        note: survivor 107 (control): rtl/vperm_bank_arbiter.v:480:
        '~prefetch_turn_q[b]' stuck at 1, in the logic of
        u_tile0.u_arbiter.grant_permute_read
  PASS  ir           drop/VDD 1.0876 % (7.61 mV), drop/VSS 2.0956 % (14.7 mV)
  PASS  drc          3 of 3 items passed (410 of 2,048 windows)
  OPEN  levels       build/signoff/vperm_tile/report.json says OPEN
  OPEN  goals        die_area_um2 2.037e+05 (at most 1.94e+05)
  figures: bench_bank_stall_pct=0.53 synth_cells=32905 power_mw=270.84
  setup_slack_ns=0.016147 hold_slack_ns=0.019603
  SIGNOFF FAIL vperm (not signed off): 26 passed; failed: slack; open:
  levels, goals

Tile, whole run S28 (layout T43, commit 8ecad17, release 1.4)::

  PASS  slack        36 of 36 items passed, 804 s
        setup/func/SS: 0.014106 ns (at least 0), rst_ni to
        u_arbiter.g_head[1].g_lane.mask_q[6]$_SDFF_PP0_/D
        min_period/func/SS: 0.786 ns (at least 0), u_bank0.u_macro/clk
  PASS  bench        15 of 15 items passed, 1986 s
  PASS  coverage     lines 99.581 %, 475 of 477; branches 99.598 %, 248 of
        249 (at least 90)
  PASS  mutants      all: 100 % (at least 85), 30 of 30 caught
                     control: 95 % (at least 70), 19 of 20 caught
        note: survivor 96 (control): rtl/vperm_gather.v:192: bit 3 of a
        constant inverted in 'if (~rst_ni) begin', in the logic of
        u_gather.select_q
  PASS  ir           drop/VDD 0.37486 % (2.62 mV), drop/VSS 0.38071 %
        (2.67 mV) (at most 0.5)
  PASS  drc          3 of 3 items passed, 2167 s
  OPEN  goals        fail die_area_um2: 17213 (at most 15600)
  figures: bench_bank_stall_pct=0.53 synth_cells=30120 die_area_um2=17213.5
  power_mw=31.8125 setup_slack_ns=0.014106 hold_slack_ns=0.011022
  SIGNOFF OPEN vperm_tile (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

Top, whole run S29 (layout P34, commit 59a153e), stopped after its slack
check, which failed only on a stale pending row::

  FAIL  slack        39 of 40 items passed, 2607 s
        fail pending/min_period/func/SS: nothing fails under the pending row
        vperm:slack:min_period/func/SS: remove the row

Top, whole run S30 (layout P34, commit aa7818d, release 1.4)::

  PASS  slack        39 of 39 items passed, 1692 s
        setup/func/SS: 0.012696 ns (at least 0), seq_vs2_written_i[1] to
        u_seq_if.vs2_written_q[1]$_DFF_P_/D
        min_period/func/SS: 0.014783 ns (at least 0), u_tile0/clk_i
  PASS  bench        16 of 16 items passed, 614 s
  PASS  coverage     lines 98.644 %, 1455 of 1475; branches 99.272 %, 682 of
        687 (at least 90)
  PASS  mutants      all: 86.667 %, 26 of 30 caught; control: 95 %, 19 of 20
        note: survivor 107 (control): rtl/vperm_bank_arbiter.v:480:
        '~prefetch_turn_q[b]' stuck at 1, in the logic of
        u_tile0.u_arbiter.grant_permute_read
  PASS  ir           drop/VDD 1.2639 % (8.85 mV), drop/VSS 0.77714 % (5.44 mV)
  PASS  drc          3 of 3 items passed (410 of 2,048 windows)
  OPEN  levels       build/signoff/vperm_tile/report.json says OPEN
  OPEN  goals        die_area_um2 2.0405e+05 (at most 1.94e+05)
  figures: bench_bank_stall_pct=0.53 synth_cells=32855 power_mw=270.195
  setup_slack_ns=0.012696 hold_slack_ns=0.018151
  SIGNOFF OPEN vperm (not signed off): 27 passed; open: levels, goals; not
  applicable: frozen, antenna, rebuilt, faults, record

Top, lock, design, bench, coverage and mutants S33 (layout-free checks,
commit 9c58344)::

  PASS  bench        16 of 16 items passed, 616 s
  PASS  coverage     3 of 3 items passed, 647 s
  PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught
                     control: 100 % (at least 70), 20 of 20 caught
  SIGNOFF PARTIAL vperm (not signed off): 5 passed
