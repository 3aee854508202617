Top placement 1
===============

The first placed top (RTL of commit c673419, flow of commit 6346090, tile
abstract of the first placed tile) reached WNS -4.9 ps and TNS -71.6 ps at SS
with estimated parasitics, and global routing found no overflow.

* All 16 misses are on the ``lsu_`` inputs: of the 50 ps that the budgets leave
  the top, the port driver takes 24.6 ps and the port buffer with 65 um of
  strip wire 40.9 ps.
* Pinning the crossbar at the strip's centre cost -294 ps, because the
  synchronized core reset fanned out to every top register in one cycle and
  the crossbar's input pop, an AND of all eight lanes' valids, drove about
  1,024 enables. The placer's own choice (x 90 to 250 um) kept timing.
* The top's core domain has about 7,800 flops, so four chains of at most
  1,000 cannot hold them.
* The busiest strip cut carried 1,907 wires against 3,906 horizontal tracks
  (49%).

=====================================  ==========
path                                   slack (ps)
=====================================  ==========
ring feed to u_tile0                   136.8
crossbar leg, tile to crossbar         144.0
crossbar leg, crossbar to tile         176.2
command bus to mid-block / to tiles    38.1 / 91.3
``seq_`` inputs / outputs                  62.9 / 113.5
``lsu_`` inputs                            -4.9
=====================================  ==========

Fixes that followed (commit 38b1f60): a reset flop per region, ping-pong
crossbar input lanes with a registered all-present flag, nine core-domain
chains. The lsu split is held in the layout, not by a new register, because
the load/store latencies stay those the neighbours had.
