Top on the overlap tile: tile clock level (P24 to P26)
======================================================

The top of commit 34c8802 on tile layout T26 (RTL 3a61e54) reached global
route with setup -38.6 ps (TNS -1,545.5), hold +15.0 ps and 10 gcell edges
over. Its worst paths ran from the block's input ports into the tiles
(``lsu_ld_valid_i``, ``lsu_st_req_valid_i``, ``lsu_st_rsp_ready_i``,
``ex_rd0_req_addr_i``). That database was built before this work, in the
build folder that it started from. Its reports and database were read
here, and the stages from the clock tree on were run again as P24 to P26.

Cause
-----

The port budgets count from the mean clock arrival of the top's registers,
midway between early and late, at SS. The tree balances each tile's clock
pin against ``max_clock_tree_path`` of the tile's model, which is the
latest register of the tile at the late derate (291.2 ps at SS). The mean
of the tile's own registers is 249.1 ps at SS (156.4 ps at FF), measured on
the routed tile with the same procedure that the constraints use. The tree
therefore left every tile's registers about 40 ps before the top's mean.
The release tile had the same gap (mean 219.2 ps against 266.8 ps), and
its flat mean lay about 75 ps before the top's own at global route.

The global routes then read the top's deep branches slower than the
placement estimates did (top mean 485.5 ps at the clock tree, 528.3 ps at
global route) and the short branches to the tile pins hardly slower, so
the tiles looked 37 to 81 ps early at global route. From the probe on that
database, with the tile's 249.1 ps added to each pin::

  top registers  SS mean 528.3 ps (509.3 to 543.5), reference pin late 562.8 ps
  u_tile4/clk_i  SS 186.2 : 210.8 ps -> registers 447.6 ps, 80.7 ps early
  u_tile7/clk_i  SS 227.5 : 258.0 ps -> registers 491.8 ps, 36.5 ps early

Fix
---

* The tile's abstract writes the mean arrival of the tile's registers at
  each corner beside its timing model, and the top's tile views carry it.
* After the tree, lag buffers in front of each tile's clock pin bring the
  tile's mean within 10 ps of the top's at SS. The buffer next to the pin
  then takes whichever of seven buffer cells leaves the tile nearest the
  top's mean, because one buffer moves the pin by 20 to 40 ps.
* The global-route stage only reports the balance. P24 and P25 levelled
  the tiles there again, on the global routes' estimates, and the extracted
  wires then showed the tiles 29 to 45 ps late, with flat timing missing by
  26.0 ps. Extraction reads the top's mean at SS as 452.8 ps where the
  global routes read 532.4 ps.

Runs
----

=====================================  ==========  ========  ========  ========
figure                                 before      P24       P25       P26
=====================================  ==========  ========  ========  ========
commit                                 34c8802     282211a   486e4f5   51e113a
tiles against top mean, clock stage    not         -7.6 to   -5.0 to   -5.0 to
(ps, SS)                               printed     +12.0     +3.4      +3.4
clock stage setup (ps)                 -12.5       -7.2      -3.3      -3.3
global route setup, WNS / TNS (ps)     -38.6 /     -15.1 /   -8.8 /    -6.1 /
                                       -1,545.5    -15.1     -9.5      -11.8
global route hold (ps)                 +15.0       +15.0     +8.0      +15.0
gcell edges over                       10          12        13        14
routed, before ECO, setup / hold (ps)  not run     not run   +19.7 /   +14.8 /
                                                             -6.5      -4.6
final setup SS / hold FF (ps)          not run     not run   +10.6 /   +11.5 /
                                                             +2.3      +1.5
DRC markers                            not run     not run   0         0
instances, final                       not run     not run   60,247    61,157
tiles against top mean, extracted      not run     not run   +28.7 to  +4.1 to
(ps, SS)                                                     +44.6     +18.0
flat func SS setup (ps)                not run     not run   -26.0     +1.9
=====================================  ==========  ========  ========  ========

``make flat-timing`` on P26, with the tile's routed netlist and parasitics
of T26::

  flat func SS setup 1.9 ps (TNS 0.0) hold 28.5 ps (TNS 0.0), clk mean arrival 470.1 ps
  flat shift SS setup 192.0 ps (TNS 0.0) hold 28.5 ps (TNS 0.0), clk mean arrival 470.1 ps
  flat func FF setup 146.7 ps (TNS 0.0) hold 7.4 ps (TNS 0.0), clk mean arrival 279.4 ps
  flat shift FF setup 579.6 ps (TNS 0.0) hold 7.4 ps (TNS 0.0), clk mean arrival 279.4 ps

On P25 the same target gave func SS setup -26.0 ps (TNS -4,935.4) at a
flat mean of 489.4 ps against the top's own 452.8 ps. Its FF sessions ran
while P26 was being built in the same folder and are not counted.

The hold at FF of the final database was timed in a session of its own on
the FF parasitics, since the final stage times SS alone. The routed figures
are those that the ECO stage printed before its repair.

In P26 the gcell edges over are 12 of one track, mostly in the strap column
at x = 242.8 um in the strip, and 2 under the clock pins of ``u_tile0`` and
``u_tile5``, where the clock's double-spaced wire counts three in a gcell one
track wide. The detailed route ended with no marker.

Open
----

* On the extracted wires of P26 the tiles still lie 4 to 18 ps after the
  top's mean at SS and 9 to 19 ps at FF, because the clock stage levels
  them on placement estimates, which read the top's mean 30 ps later than
  extraction does.
* The top's hold at FF ends at +1.5 ps on ``u_tile6/ex_rd1_req_addr_i[8]``,
  under the 15 ps margin that the flow keeps.
* The flat mean at SS (470.1 ps) lies 14.8 ps after the top's own
  (455.3 ps), and flat setup keeps only 1.9 ps.
* The sign-off command was not run on these layouts, and the tile was not
  refreshed: branch tile-overlap has newer RTL but no newer run record.
