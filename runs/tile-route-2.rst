Tile routing 2: scan stitch order and a clean route
===================================================

After the first routed tile (R17) the tile still had 110 router markers,
21 scan input pins over the slew limit and a setup miss at a clock gate.
Reading the upright wire over the SRAM band found the main cause in the scan
stitch: the serpentine was sorted by x before the band, and Tcl's lsort is
stable, so the last sort key ranked first. Every hop ran to the next flop by
x in any band, often the tile's height. The stitch now sorts by band, then x,
and cuts the flops by x into one strip a chain; each chain runs up the west
half of its strip and down the east half, so it starts and ends at the south
edge beside its scan ports (R19b). Global-route wire fell from 637k to 333k
um.

Other changes in the same rounds: pins placed clear of the M5 straps, a 3 um
halo at the SRAM pin edges, the channel density cap at 25%, a routed-repair
stage on extracted parasitics, port nets held once their buffers are in, and
repair_design run with the two mode ports free of case analysis, because the
clock gates' test-enable net had been left unrepaired.

==============  ====================  ====================
figure          R17 (85db933)         R23 (38b1f60)
==============  ====================  ====================
core            63.234 x 218.700 um   63.342 x 218.970 um
router markers  110                   0
final WNS, SS   -15.3 ps              +29.9 ps
hold, FF        +10.8 ps              +9.2 ps
utilization     53.1%                 52.1%
==============  ====================  ====================
