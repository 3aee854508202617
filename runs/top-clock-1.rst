Top clock arrival, flat timing and the ECO stage (P18)
======================================================

Run P18 is the top of commit 4b2aa9b on the tile of layout T12 (RTL of
e231cf2): the flow of P17 without the tile clock lag, with the routed repair
moved into an ECO stage of its own and every layout stage at 8 threads.

Cause
-----

Flat timing of P17 missed by 34.2 ps of setup at SS on the ``seq_`` inputs
and by 7.3 ps of hold at FF on the ``seq_`` outputs, where the top's own
timing met both. The port budgets count from the mean clock arrival at the
registers. The top's own timing takes that mean over the top's 8,060
registers, and flat timing over all of the block's, of which the tiles hold
about 46,000. The top's tree already drives each tile's clock pin early by
the tile's own insertion delay (about 270 ps at SS, from its timing model),
so that the tiles' registers come out level with the top's. The flow then
delayed each tile's clock pin by two buffers, about 60 ps, as useful skew
for the ``ex_`` and ``lsu_`` inputs. That lag moved the flat mean about 50 ps
later than the top's own.

A probe on the routed P17, with the lag buffers' delay set to zero, showed
what the lag was still buying: the ``ex_`` and ``lsu_`` inputs went from
+28.4 and +11.3 ps to -25.4 and -42.7 ps. Their paths held a port buffer
and a hold buffer, and the hold buffers were there because of the lag,
which made every tile capture 60 ps later at FF (2,993 hold buffers in
P17's netlist).

Fix
---

The lag was removed, so that every register of the block has one arrival.
The clock tree then repairs hold without it, and the ports keep only
their port buffers.

=======================================  ============  ============
figure                                   P17 (lag)     P18 (no lag)
=======================================  ============  ============
tree, setup / hold (ps)                  +5.1 / +15.0  +9.4 / +15.0
instances after the tree                 49,892        48,701
global route, setup (ps)                 -186.9        -202.7
global route, overflow (gcell edges)     4,183         4,988
final, setup / hold (ps)                 +5.7 / +28.9  +13.4 / +44.0
final instances                          52,795        56,777
flat func SS, setup (ps)                 -34.2         +16.8
flat func FF, hold (ps)                  -7.3          +9.8
flat shift SS / FF, setup (ps)           +217.0/+564.2 +222.6/+566.7
mean clock arrival, flat, SS / FF (ps)   not printed   450.9 / 273.0
=======================================  ============  ============

The global route of both runs is crowded (see runs/top-place-2.rst); the
floorplan work that followed brought its overflow down.

Sign-off timing of P18 (run S6)
-------------------------------

The sign-off command's timing checks on P18 (``--only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
passed slack at every mode and corner (setup +16.1 ps at SS, hold +13.0 ps
at FF, clock skew 15.7 ps), and failed only on the pending row for the
earlier setup miss, which no longer failed. Electrical failed on
eight pins at SS::

  load_slew24786/A   0.5223 ns (at most 0.32)
  _58366_/A          0.5214 ns (at most 0.32)
  u_tile4/scan_en_i  0.2991 ns (at most 0.2923)

The first seven sit on one net behind an inverter of ``test_mode_i``,
which the functional constraints hold constant. The layout tool's timer
shows no slew on a constant net, so its repair had left the net alone
(tools/README.rst). The ECO stage now lifts the case analysis on
``scan_en_i`` and ``test_mode_i`` before its repair. Rerun from P18's
routed database, the ECO gave setup +13.4 ps, and an OpenSTA session on
the result with the functional constraints found no pin over its slew
limit, where the same session on P18 listed the eight pins above.

Extraction gap
--------------

``make extraction-gap`` timed P18 at SS on the flow's parasitics and on
those of run S6::

  flow     worst setup slack 12.7 ps
  signoff  worst setup slack 17.1 ps
  endpoints 2259, flow minus sign-off slack: mean -7.0 ps,
  99th percentile 4.2 ps, largest 12.9 ps, smallest -36.4 ps

Sign-off's extraction reads most paths better than the flow's, but one
endpoint read 12.9 ps worse, so the top's ECO repair now keeps 13 ps of
setup margin (it kept 5).

Not checked in this run: drc, lvs, ir and the other non-timing checks of
the sign-off command, and flat timing after the ECO change.
