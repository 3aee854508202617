Tile routing 1: vertical demand through the SRAM band
=====================================================

With the first clock tree in place (R5, flow of commit 33c5428 in progress,
RTL of 85db933), the tile's global route overflowed by 271,126 track
crossings (M3 at 112%, M5 at 122%) and stopped. Nearly all wiring ran
vertically: 2,732 nets crossed the top edge of the SRAM band and 2,272 its
bottom edge, because the gather's slot and ring registers, which take most of
the area, sat on both sides of the band while their ring pins are on the
west and east edges at the bottom.

What we tried, in order (records R6 to R16 of the tile run table):

* a region for the read registers behind the bank muxes in the channel:
  overflow 502,986, the placer piled logic into the channel; reverted;
* the SRAM group moved up under a 30 um north region: band crossings from
  4,778 to 3,577;
* the gather's slot and ring data registers placed by bit rows and slot
  columns in a 50 um region along the south edge (flow/tile/datapath.tcl):
  vertical wire from 444k to 319k um, overflow 54,249;
* port and repair buffers joined to the region before legalization, and the
  regions released after placement: overflow 0 at no layer adjustment;
* a 30% density cap over the channel beside the SRAMs during global
  placement: the first detailed route had ended at 61,922 markers; with the
  cap it ended at 110.

==========================  ==========  ===========  =========
run                         stage       overflow     markers
==========================  ==========  ===========  =========
R5 first tree               global      271,126      -
R13 datapath by bit rows    global      54,249       -
R14 regions joined          global      0            -
R15 first detailed route    route       24 edges     61,922
R17 channel density 30%     route       24 edges     110
==========================  ==========  ===========  =========

The 24 global-route edges, each one track over at u_bank0's pin edge, were
left in before detailed routing. The 110 markers that remain sit in the
channel beside u_bank0 and u_bank1 and where north and south pins land on M5
supply straps, because the pins are placed before the grid.
