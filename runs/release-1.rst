Release 1.0 run (S13, S14, H4)
==============================

What was run
------------

A clean clone of commit d5067e4 into a new folder, with ``build`` linked to
a new, empty folder, and then, in one piece::

  make -k signoff THREADS=14

``make signoff`` rebuilt both levels from the RTL to GDS (synthesis and every
layout stage at the pinned 8 threads, ECO stages included), ran the whole
sign-off command with ``--record`` on the tile (S13) and then on the top
(S14), which built the hand-off views on its way, and then the project's
own checks (``make own-checks``). ``THREADS=14`` sets only the sign-off
command's ``-j``; ``-k`` lets the own checks run after a failure. It started
at 18:18 UTC and ended at 22:22 UTC on 2026-12-20: synthesis and layout
about 2 minutes for the tile and 4 for the top, the tile's sign-off 28
minutes, the top's 3 hours 18 minutes
(its drc check, on 360 of 1,800 windows, ended 99 minutes in; the two timing
audits at SS took about 40 minutes each, on one thread, one after the
other, near the end). For its first
hour the machine also ran the probe runs of the run record "Tile
utilization", and for about an hour its processes were given a lower
priority (nice) while the whole run of commit 6765f2e ran beside it; that
changes run times only.

The layouts came out the same as the runs they were first built in: the tile
is layout T19 (setup +12.8 ps, hold +28.4 ps in the flow, 32,955 instances)
and the top layout P22 (setup +13.0 ps, hold +44.2 ps, 61,362 instances).

Verdicts
--------

Tile, S13::

  SIGNOFF PASS vperm_tile: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Top, S14::

  PASS  levels       1 of 1 items passed
        vperm_tile: build/signoff/vperm_tile/report.json says PASS
  OPEN  goals        4 of 5 items passed
        fail bench_bank_stall_pct: 14.53 (at most 1.99) [open: ...]
  SIGNOFF OPEN vperm (not signed off): 28 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, faults, record

Own checks (``make own-checks``): every check and every selftest passed
except check-utilization, which failed on the tile as listed in
signoff/pending::

  vperm_tile utilization: 52.94% (32951 cells 4906.7 um2, 4 macros 2809.0 um2,
  core 64.962 x 224.370 um = 14575.5 um2)
  FAIL: utilization 52.94% is outside 51.5% to 52.5% (target 52.0%)
  make: Target 'signoff' not remade because of errors.

So ``make signoff`` exits with an error, on that listed miss alone.

Figures
-------

=============================  ========================  ========================
figure                         tile (S13)                top (S14)
=============================  ========================  ========================
setup, worst, SS               +16.4 ps                  +8.5 ps
hold, worst, FF                +10.5 ps                  +15.1 ps
static IR drop                 0.384% (2.69 mV)          VDD 1.52% (10.6 mV),
                                                         VSS 1.89% (13.3 mV)
power                          29.4 mW                   251.3 mW
DRC / router violations        0 / 0                     0 / 0 (360 windows)
utilization (cells, taps,      52.94%                    69.26%
macros over the core)
die area                       14,575.5 um2              179,640.2 um2
cells at synthesis             24,436 (5,903 registers)  32,484 (8,116 registers)
coverage, lines / branches     99.2% / 99.4%             98.4% / 99.2%
mutants, all / control         90.0% / 100%              86.7% / 90.0%
bench_bank_stall_pct           14.53 (13.68 at seed 2)   14.53
=============================  ========================  ========================

Own checks on the same databases: flat timing func SS setup +23.6 ps, hold
+18.0 ps; func FF hold +10.7 ps; shift met at both corners (setup +205.7 ps
SS, hold +10.7 ps FF); scan shift through all 7 tile chains and all 66
block chains; four-state run with no control output unknown after reset;
clock tree and reset structure pass; both floorplan checks pass.

Compared with the README
------------------------

Every figure that the README gave from runs S11, S12 and make flat-timing
on T19 and P22 came out the same. What the README did not yet have: the
top's verdict (OPEN on goals alone), its ``VSS`` drop (1.89%), the timing
audits, routing and levels checks (passed), its power (251.3 mW) and
coverage (98.4% / 99.2%), and the recorded top row in runs/signoff.csv.
The README and the integration notes were brought up to these.

Hand-off, H4
------------

In the same build folder, after the run: ``make handoff HANDOFF_RUN="H4:
release 1.0, commit d5067e4, tile layout T19, block layout P22 (sign-off
runs S13 and S14)"``, which copies the views again with that name in the
manifest, then ``make -j 4 handoff-read`` and ``make handoff-read-selftest``.
The read-back agrees with H3: the outline 599.400 x 299.700 um in both the
GDS and the LEF, LEF and GDS agree on every pin; every one of the 3,593
ports meets in the flat, model and hierarchical sessions at SS and FF, in
both modes; the model is within -5.86 to +0.91 ps (setup) and -7.44 to
+4.86 ps (hold) of flat timing at SS; the hand-off constraints' clock
arrival is 400.18 ps SS and 244.68 ps FF for ``clk``; both selftests failed
their spoiled views, as they must.
