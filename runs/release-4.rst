Release 1.3 run (S26, S27)
==========================

What was run
------------

A clean clone of commit e2c5742's successors into a new folder, with
``build`` linked to a new, empty folder, first at f2bf2f6. Its tile layout
T40 closed at -1.0 ps in the flow and +2.1 ps in the sign-off command's
slack check, and a whole tile run on it (S25, 70e32c0) gave SIGNOFF OPEN
on the die-area goal alone, but ``make check-utilization`` read 52.53%,
over the 52% target's 0.5-point tolerance: the routed repair had grown the
cells by 13.8% after the floorplan, where the floorplan allowed 11.9%. The
floorplan now takes the measured growth (a4c1aa6). A second clean clone at
a4c1aa6 then built::

  make tile-gds tile-abstract && make top-tile-views && make handoff HANDOFF_RUN=H12

which gave tile layout T41 and top layout P33 on 2026-12-22. The top's power-grid stage rewrote the feed points for the
new outline, committed as 9eb2a84, and then::

  make -k signoff-tile THREADS=12
  make -k signoff-top THREADS=14 HANDOFF_RUN=H12

ran the whole sign-off command with ``--record`` on the tile (S26, ended
18:38 UTC) and then on the top (S27, 18:42 to 20:20 UTC). The project's own checks
(``make -k own-checks THREADS=2``) ran beside S27 at a lower priority. The
hand-off views were read back against S27 (H12), the margins of the
constraints measured again (0c125ab), and the views rebuilt and read back
(H13).

Verdicts
--------

Tile, S26::

  SIGNOFF OPEN vperm_tile (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed
  figures: setup_slack_ns=0.001134 hold_slack_ns=0.006222 synth_cells=30153
  PASS  mutants      all: 100 % (at least 85), 30 of 30 caught
                     control: 95 % (at least 70), 19 of 20 caught
  PASS  ir           VDD 0.38614 %, VSS 0.38114 % (at most 0.5)
  OPEN  goals        fail die_area_um2: 17208 (at most 15600)

Top, S27::

  SIGNOFF FAIL vperm (not signed off): 26 passed; failed: slack; open:
  levels, goals
  FAIL  slack        38 of 39 items passed, 2455 s
        fail min_period/func/SS: -0.00131 ns (at least 0), u_tile0/clk_i;
        8 of 8 endpoints miss, by 0.01048 ns in all
        note: timed by the project's Liberty views as given, not flat
  PASS  ir           VDD 1.0876 %, VSS 2.0956 % (at most 2.5)
  PASS  mutants      all: 26 of 30 caught; control: 19 of 20 caught
  OPEN  levels       build/signoff/vperm_tile/report.json says OPEN
  PASS  goals        bench_bank_stall_pct 0.53 (at most 1.99)
  OPEN  goals        die_area_um2 2.037e+05 (at most 1.94e+05)
  figures: setup_slack_ns=0.016147 hold_slack_ns=0.019603 power_mw=270.84

The slack miss is inside the tile: the tile's Liberty view, written by the
flow from its own extraction, gives ``clk_i`` a minimum period of 944.3 ps.
The same path fails flat timing (``make flat-timing``, func SS, -1.3 ps at
each tile)::

  Startpoint: u_tile4/u_arbiter.g_head[2].g_count[0].g_on.count_q[1]
  Endpoint:   u_tile4/u_permute_read.second_bank_q[1]
                474.9  clock network delay, launch
                409.0  clock network delay, capture, with 41.4 of pessimism removed
               1332.1  data arrival time
                 -1.3  slack (VIOLATED)

It is the register that e2c5742 added: its next value waits for this
cycle's grants (the head's and the second entry's own, and the data
registers taken), 30 gates behind the arbiter's wait counts. The tile's own
sign-off reads every path at +1.1 ps or better, the reset input's paths
worst; the flow's extraction reads this one 2.4 ps worse. There was no time
in the session for another tile layout and both whole runs (about two and
a half hours). The next step is to take the grants out of that register's
next value (the bank of an entry granted in the same cycle kept for one
cycle more costs at most one write cycle) and lay the tile out again.

A trial of that step, outside the repository, computed the second entry's
register from registers alone (the head not pending, a data register free
now, the entry pending, not fresh and without a recorded wait). Over the
123 draws it read 0.68% in the mean and 1.43% at worst (seed 260708), none
at 2%, with 942 lane-write stall cycles. Its tile layout (T42, 8 threads)
ended at -11.1 ps in the flow, now on the head's own bank register from the
load write's entries through the grants, so both registers need their
next value taken off the grants.

Own checks
----------

=====================  ==========================================================
check                  result
=====================  ==========================================================
check-floorplan        failed at a4c1aa6: placed at 49.5% against 49.8% to 50.8%;
                       passes with the placed growth measured on T41 (6a7a7e7),
                       run on the same database
check-top-floorplan    passed
flat-timing            **failed**: func SS setup -1.3 ps (TNS -10.9 ps), hold
                       +33.4 ps; shift SS +173.6 / +33.4; func FF +142.5 / +9.3;
                       shift FF +563.9 / +9.3 ps
scan-shift             7 tile chains and 66 block chains passed
four-state             no control output unknown after reset
check-utilization      tile 51.63%, passed
check-clock-tree       passed
check-reset-structure  passed
stall-count            independent count equals STALL_CYCLES at both seeds (44 at
                       seed 1)
=====================  ==========================================================

Each selftest failed its bad input as it must.

Hand-off
--------

H12 (the views of P33 with the margins of P28) failed seven medians by up
to +0.87 ps, all hold. With the margins measured on H12 (0c125ab), H13 has
every median of both modes at or below sign-off, and fails only the
comparison of its two forms of constraints in ``shift`` at FF, where they
count from registers whose early arrivals are 2.03 ps apart (offsets 2.00
ps against 2.0). The manifest says "with local changes": the tile's
sign-off had rewritten runs/signoff.csv.

CI
--

``.ci/run`` from a clean clone of e0a8696 with an empty HOME: see the
README.
