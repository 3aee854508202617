Top routing 1: the strip, the tile edges and the tile's obstructions
====================================================================

The first clock tree and global route of the top (T2 to T6 of the top's run
table) showed three causes, each fixed before the next run:

* Tile balance. The top's registers were clocked at 480 to 490 ps (SS), the
  tiles' clock pins at about 200 ps, so with the models' insertion delay the
  tiles' registers came about 30 ps before the top's, and the ``ex_`` and ``lsu_``
  paths into the tiles missed by 30 to 37 ps. One BUFx2 beside each tile's
  clock pin (62 ps) balances them.
* Strip capacity. With a 60.8 um strip and a 25.8 um control column the
  corner of the two stood at 123% of routable demand, and the first
  detailed route ended at 118,899 markers along the upper strip, where the
  global router had filled every track. The strip grew to 67.28 um and the
  column to 39.2 um (block 588.6 x 294.3 um, still 2:1), the global router
  keeps room on M2 to M7, and the top's cells spread at a density of 0.45.
* Tile obstructions. The tile's abstract extends its M1 to M6 obstructions
  23 nm beyond its outline, so the router reached the tile's M5 edge pins
  through vias over the pins: 13,906 markers at the tiles' north and south
  edges (T8). The top reads a copy of the LEF with the obstructions stopped
  at the outline (scripts/clip_block_obstructions.py); pins, timing views
  and layout are the tile's own. Markers fell to 0 (T9).

==========================  ===========  ===========
figure                      T8           T9
==========================  ===========  ===========
router markers              13,906       0
WNS at SS (ps)              -67.1        -4.2
TNS (ps)                    -1,638.8     -5.5
hold (ps)                   +39.3        +35.6
==========================  ===========  ===========

Pinning the crossbar at the strip's centre, as the plan draws it, was tried
with regions of 120 and 200 um (T3): placed WNS -164.6 and -368.4 ps, and the
strip overflowed at both ends of the crossbar. The crossbar is left to the
placer, west of centre beside the mask buffer and the engine; the ring feed
to u_tile0 is then the tightest path of the top.

The routed top of run P7 (T10: RTL of commit 38b1f60, the tile's routed
views, 588.6 x 294.3 um) ended with no router marker, WNS -10.6 ps and TNS
-71.6 ps at SS with extracted parasitics, and hold +40.1 ps. Its worst paths
are ``lsu_ld_valid_i`` into u_tile4 (-10.6 ps), the engine's request register
into its credit counter (-9.3 ps) and the compress select (-7.0 ps). Flat
timing across the hierarchy (run P8) read -48.3 ps at SS in functional mode,
on a tile's store output register to ``lsu_st_rsp_data_o``, which the 62 ps lag
buffers at the tiles' clock pins make later; hold was +9.2 ps at FF and the
shift mode met at both corners. The whole sign-off run on this database
(P9) had no verdict when this record was written: gatesim and rtl failed on
a netlist older than the RTL of commit 517217c, and lvs on a tile cell
merged from an older tile GDS.
