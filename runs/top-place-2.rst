Top placement 2: the crossbar's place, the strip's congestion and the held test ports
======================================================================================

Layout P17's flow (commit 99c26c7) went into detailed routing with 4,183
gcell edges over capacity and -186.9 ps at global route, and left the repair
after routing to close timing. Its crossbar stood west of the strip's centre
and the strip's east half was almost empty. Sign-off had also read 12 to 14
slew misses on the net of ``scan_en_i`` (runs S4 and S5). Every run below
starts from the same synthesis netlist and tile views as P17 and is judged at
global route by the stage's summary: setup in ps and the gcell edges over
capacity in the congestion report written after the stage's repair.

Where the instances come from
-----------------------------

The top synthesizes to 31,008 cells and 8 tiles. Counted by query on the
stage databases, by instance name and master (fill excluded):

=======================================  ========  ======  =========  ========  ======  =========
kind                                     G0 place  G0 cts  G0 groute  G8 place  G8 cts  G8 groute
=======================================  ========  ======  =========  ========  ======  =========
synthesized logic                        22,695    22,593  22,593     22,775    22,660  22,660
scan flops (swapped for plain flops)     8,054     8,054   8,054      8,054     8,054   8,054
taps (3,625) and row end caps (3,874)    7,499     7,499   7,499      7,499     7,499   7,499
port buffers                             3,531     3,531   3,496      3,507     3,507   3,507
design-rule repair buffers               4,083     3,943   3,870      399       375     375
tie cells split by repair                30        30      30         32        32      32
timing buffers (placer and repair)       1,397     1,415   3,117      4,301     4,410   4,410
logic rebuilt by repair                  490       667     667        229       389     389
hold buffers                             0         1,776   2,991      0         1,307   3,350
``scan_en_i`` and ``test_mode_i`` trees  0         0       0          388       388     388
ring feed lane repeaters                 0         0       0          1,879     1,879   1,879
clock tree buffers                       0         360     360        0         369     369
tile clock lag buffers                   0         16      16         0         16      16
tiles                                    8         8       8          8         8       8
total                                    47,787    49,892  52,701     49,071    50,893  52,936
=======================================  ========  ======  =========  ========  ======  =========

So the 31,000 cells become about 48,000 at placement through the taps and
end caps (7,499), a buffer on every switching port (3,531) and repair, and
about 53,000 by global route through hold and timing repair. In G8 the
timing-driven placer buffers what repair_design did before, and the global
route's hold repair adds 2,043 buffers (see below).

Why the crossbar sat west
-------------------------

The tiles' ``xbar_`` pins centre at x = 329.7 um. In G0's global placement the
crossbar's input registers had their median at x = 242, its output
registers at 250, its control at 140 and the mask buffer at 150. The legs to
``u_tile7`` averaged 324 um (source) and 316 um (destination) against 6 um for
``u_tile0``, and the 512 ring feed nets to ``u_tile0``'s west pins 254 um each.

To find the pull we placed G0's database again with some pins cut in memory:

================================  =====  ======  =======  ===========
pins cut before global placement  input  output  control  mask buffer
================================  =====  ======  =======  ===========
none (as G0)                      242.0  250.0   139.5    149.5
``u_tile0``'s 522 ring pins       311.4  266.2   225.1    276.7
the mask buffer's 2,048 D pins    260.8  274.8   205.4    216.0
both                              362.3  327.0   248.7    235.5
================================  =====  ======  =======  ===========

Medians of x in um. The ring feed pulls hardest: each of its nets also
reaches the crossbar's eight output multiplexers and four mask rows, so it
draws all of them towards x = 47.6. The mask buffer, read by the engine in
the column, adds the rest. The control column and the command bus move the
crossbar little. At a density of 0.45, with the placer's timing aims off
(``-skip_io`` turns them off), the mask buffer, the engine and the crossbar then
packed into x = 100 to 300. A global route of that placement found its
overflow on the mask buffer (x = 125 to 175) and on the corner of the column
and the strip.

What we changed
---------------

===  =======  ================================================  ======  =========  ========  =========
run  commit   change                                            WNS     TNS        overflow  instances
===  =======  ================================================  ======  =========  ========  =========
G0   99c26c7  P17's flow                                        -186.9  -5,988.6   4,183     52,701
G1   3fb7ff7  ``scan_en_i`` and ``test_mode_i`` trees           -132.4  -10,358.4  4,440     53,153
G2   (none)   density 0.45 to 0.25                              -114.8  -5,895.2   1,088     56,310
G3   (none)   timing-driven global placement (no ``-skip_io``)  -10.7   -30.4      552       58,412
G4   (none)   decode out of the control column                  +2.8    0          171       54,097
G5   533161d  scoreboard out of the control column              +3.0    0          19        51,895
G6   e575c43  ring feed in lanes in the lower strip             +9.8    0          11        54,843
G7   a52fd23  global-route repair without its last gasp         +7.9    0          2         54,699
G8   4b853e0  port buffers and climb repeaters stay in regions  +10.4   0          5         52,936
===  =======  ================================================  ======  =========  ========  =========

Setup in ps at global route, each run adding its change to the one above.
G2 to G4 were steps towards commit 533161d. The trees of G1 touch no timing
path, and its figures move within what small placement changes do here: an
earlier tree read -315.8 ps and 4,958 edges. Commit 28563ec, between G6 and
G7, only adds the check of the crossbar's place.

Density and timing. At 0.25 the strip's logic spreads to x = 450, and the
crossbar's lanes move towards their tiles until the crossbar centres on its
legs (registers' median 342.6 um in G8). The flow now stops if that median
lies more than 40 um from the legs' centre; G0's placement settings put it
at 254.9 um and fail the check. Without ``-skip_io`` the placer weights the
ring feed and the crossbar's paths by their slack.

Column. The decode and scoreboard registers were held in the column. They
piled against its east edge, and the column's own nets spilled across it:
821 scoreboard nets whose pins all lie in the column crossed x = 36 um.

Ring feed. With the crossbar centred, the ring feed's repeaters followed its
registers into the strip's top rows, where the legs enter the tiles. On G5's
placement the ring feed carried about half of the horizontal wire in the
upper 20 um of the strip, which held twice the wire of the lower 30 um.
Each of the 522 wires now has a lane of its own between y = 8 and 50 um, a
repeater every 90 um and a climb point between x = 12 and 44 um, the higher
pins' wires in the lower lanes and furthest west. The ring feed path has
+65.5 ps at placement.

Global-route repair. In G6 the repair sized 7,224 cells for slack and area
and then closed near misses at higher prices and in the clock tree, and the
incremental route after it left 11 edges over where the first route had
only one. Without that last gasp it leaves 2, with setup +7.9 ps and hold
+15.0 ps.

Regions. Legalization keeps cells that join no group out of a region. The
``seq_`` port buffers therefore stood at x = 38 um, just east of the column,
38 um from their ports, and the ring feed's climb repeaters piled up at the
same edge (440 of 522 between x = 35 and 40 um). In G8 those that stand in
a region join its group first, so the port buffers stay at their ports and
the climbs spread over x = 10 to 45 um. Setup gains 2.5 ps, and the
overflow moves to 5 edges one track over, which is within what the
experiments below show from run to run.

From G8's logs::

  crossbar: 3233 registers centred at x 342.6, legs' centre at x 329.7
  ring feed: 522 lanes, 868 earlier repeaters removed, 1879 placed
  busiest cut at x 220.0 um: 1912 wires, 44% of the tracks

Tried and not kept, each on the run named:

==========================================================  ==  ======  ========
change                                                      on  WNS     overflow
==========================================================  ==  ======  ========
X1: region for the crossbar, 200 um at x = 329.7            G1  -406.4  12,221
X2: density 0.22                                            G5  -30.9   45
X3: 100 rounds for the global router                        G5  -1.4    13
X4: the router's own option to size failing paths only      G6  +4.8    4
X5: no double spacing on ``u_tile5``'s clock pin wire       X4  +5.5    110
X6: clock tree with ``-apply_ndr half``                     X4  +8.7    117
X7: lanes between y = 6 and 66 um                           X4  +10.8   6
X8: a whole new global route after repair                   X4  +2.7    3
X9: new cells in a region join it at every legalization     G7  +3.3    13
X10: mask buffer in a region beyond the crossbar            X9  none    none
==========================================================  ==  ======  ========

X1 piled the crossbar's lanes against both walls of its region, 8,071 cells
within 50 um at the west wall. X4 is kept out of the flow because the
flow's scripts keep to OpenROAD's commands. X5 and X6 change only the
clock's wiring rules, and each put about a hundred edges over in the lower
strip around x = 220 um, which shows how little room is left there at the
strap columns. X9 also joined repair's later buffers to the regions, and
its route left 13 edges over in the lower strip. In X10 the crossbar's
registers went to x = 269.1 um, and the flow stopped at the check before
global route.

The held test ports
-------------------

``flow/top/held_nets.tcl`` removes the buffers that repair had put on the two
nets (401 and 11 in G8), builds each tree from its loads' places, and fails
the stage if any load comes within 10% of its slew limit with the ports
free. The stage also repairs, with the ports free, the logic that they feed,
whose nets are constant in both modes too. The table of every branch is
``held_nets.rpt`` in the placement stage's folder. In G8:

============  =======  ====  =====  ==========================================
port          level    nets  loads  worst slew (share of its limit)
============  =======  ====  =====  ==========================================
scan_en_i     1        274   8,062  99.5 ps at a crossbar flop (31%), 62.3 ps
                                    at ``u_tile7/scan_en_i`` (21%)
scan_en_i     2        51    274    54.6 ps (17%)
scan_en_i     3, 4     13    62     135.1 ps (42%)
scan_en_i     root     1     2      95.9 ps (30%)
scan_en_i     repeat   7     7      66.7 ps (21%)
test_mode_i   1        19    20     19.9 ps at ``u_tile7/test_mode_i`` (6%)
test_mode_i   2        6     19     68.6 ps (21%)
test_mode_i   root     1     6      126.9 ps (40%)
test_mode_i   repeat   16    16     87.8 ps (27%)
============  =======  ====  =====  ==========================================

At global route the worst loads read 50% (``scan_en_i``) and 45%
(``test_mode_i``) of their limits, and no pin of the block is over its slew
limit with the ports free. The check failed as it must on the first tree,
whose root drove five buffers across the die (880.6 ps at 320). The limits
are Liberty's at SS, since the constraints set no maximum slew.

Checks
------

``make check-top-floorplan`` passes on G8 (outline, tiles, keep-outs, pins,
layers, and the ten chains of 881 to 889 and 61 flops). The sign-off's early
check on G8's placement (``place.def``) reads PARTIAL with lock, placement,
exceptions, constrained and sdc passing.

Not run or left open
--------------------

* Detailed routing was not started: G8 still has 5 gcell edges over. Three
  are one track over in the lower strip at x = 194 to 221 um, where the
  ring feed's lanes pass the mask buffer and a strap pair crosses the strip.
  One is one track over beside ``u_tile5``'s clock pin. The last is the
  gcell under that pin, one track wide, where the clock's double-spaced
  wire counts three. It was in G0 too, whose detailed route ended clean.
* So the routed timing, the held trees on extracted parasitics and the
  sign-off's slew, slack and electrical checks were not run on this layout,
  and the pending slew rows stay until they are.
* The global route's hold repair pads endpoints that the clock tree stage
  had met on placement estimates, mostly scan-in pins whose shift paths the
  functional session times too: 1,897 buffers at 883 endpoints in G8, and
  3,759 at 198 in G7.
* The make rule of the placement stage does not name ``held_nets.tcl`` or
  ``ring_feed.tcl``, so a change to them alone does not rerun the stage.
* Flat timing across the hierarchy was not run.
