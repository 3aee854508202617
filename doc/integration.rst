lonato-vperm integration notes
==============================

``vperm`` is delivered as a hard block of 638.28 by 319.14 um (0.2037 mm2)
for the processor top, one instance per vector core. It holds eight hardened
lane tiles ``vperm_tile`` in one row, with the top's own logic in a control
column at the west edge and a strip along the south edge. Its ports and
behaviour are specified in the interface document (lonato-vperm interface),
and its design, floorplan and budgets in the specification (lonato-vperm
specification).

The figures in these notes are those of hand-off H13, made by ``make
handoff`` at commit 0c125ab from tile layout T41 and block layout P33 of
the release 1.3 run, and read back by ``make handoff-read`` against the
block's sign-off timing S27 on the same layout (run record "Release 1.3
run"), unless another run is named. Its constraints count the
port budgets from the block's reference register, with measured margins on
the inputs and on the outputs' hold.

Views
-----

``make handoff`` copies every view into ``build/vperm/handoff`` and lists
each file with its size, SHA-256 digest, the commit and the run in
``MANIFEST``.

=============================  ================================================
file                           contents
=============================  ================================================
``vperm.gds``                  the block with its eight tiles merged in
``vperm.v``, ``vperm_tile.v``  the block's netlist, scan stitched, with the
                               tiles as instances of ``vperm_tile``, and the
                               tile's netlist, both as routed. Fill and tap
                               cells are left out, and no supply pins are
                               written.
``vperm.lef``                  outline, signal pins, obstructions and the
                               supply pins on M9
``vperm_SS.lib``,              timing models at SS (0.63 V, 100 C) and FF,
``vperm_FF.lib``               from the routed block with extracted
                               parasitics, one corner a session
``vperm_SS.spef``,             parasitics of the block's own nets and of the
``vperm_FF.spef``,             tile's nets (the latter for each instance
``vperm_tile_SS.spef``,        under its instance name)
``vperm_tile_FF.spef``
``vperm_func_SS.sdc`` and      constraints for the ``func`` and ``shift``
three more                     modes at SS and FF, which read without any
                               other file
=============================  ================================================

Outline and pins
----------------

The outline is 638.28 by 319.14 um with its origin at the south-west
corner. Every signal pin is a 0.084 by 0.024 um shape at the outline, on M4
on the west edge and on M5 on the north and south edges. The table is the
pin map that ``make handoff-read`` writes from the LEF
(``build/vperm/handoff_check/pin_map.txt``), grouped by port family. The
span is the range of pin centres along the edge, in um from the south-west
corner.

=====  =====  =====  ====================  ===============================
edge   layer  pins   span (um)             ports
=====  =====  =====  ====================  ===============================
west   M4     10     8.0 to 8.9            ``scan_in_i[65:56]``
west   M4     10     34.2 to 35.1          ``scan_out_o[65:56]``
west   M4     1      36.0                  ``rst_ni``
west   M4     254    40.1 to 103.3         ``seq_*``
west   M4     115    190.0 to 249.9        ``ahb_*``, ``hclk_i`` (195.5),
                                           ``hresetn_i`` (195.6)
north  M5     1,856  62.7 to 610.9         ``ex_*``, over each tile in turn
south  M5     1,232  57.4 to 597.6         ``lsu_*``, under each tile in turn
south  M5     112    76.5 to 633.1         ``scan_in_i[55:0]``,
                                           ``scan_out_o[55:0]``, under their
                                           tiles
south  M5     3      318.2 to 320.2        ``test_mode_i``, ``clk_i``
                                           (319.16), ``scan_en_i``
=====  =====  =====  ====================  ===============================

The supply pins are the block's M9 straps, 1.6 um wide and the full height
of the block, at 10 um pitch: 64 for ``VDD`` with their left edges at
x = 5.2 + 10k um and 64 for ``VSS`` at x = 0.2 + 10k um. The straps reach
9 nm beyond the north and south edges.

The LEF obstructs M1 to M9 over the whole block. The layout's own metal
reaches up to 23 nm beyond the outline (M5, pin wires), and the obstructions
reach as far. Our own top could not route to the tile's north and south M5
pins behind the same 23 nm, and it reads a copy of the tile's LEF whose
obstructions stop at the outline. A router at the processor top can meet
the same on the block's north and south pins.

Clocks and resets
-----------------

=================  ==================================================================
pin                hookup
=================  ==================================================================
``clk_i``          core clock, 943 ps, middle of the south edge. The block's tree
                   starts at the pin, and the Liberty models carry its insertion
                   delay.
``hclk_i``         fabric clock, 2.0 ns, west edge, asynchronous to ``clk_i``. It may
                   stop between AHB transfers. The core domain does not need it.
``rst_ni``         core reset, active low. It may assert asynchronously. The block
                   synchronizes its release, so it needs no synchronizer outside.
                   Hold it low for at least 8 ``clk_i`` cycles with the clock running.
``hresetn_i``      fabric reset, active low, the same rules on ``hclk_i`` (at least
                   8 cycles). The AHB master must start no transfer before the fifth
                   rising edge of ``hclk_i`` after ``hresetn_i`` rises.
=================  ==================================================================

After a core reset the two sides of the register crossing start on counts
of their own clocks, with no handshake between them. The core side is armed
within 17 ``clk_i`` cycles and the first request comes more than 10
``hclk_i`` cycles after the release. 17 ``clk_i`` periods must be shorter
than 10 ``hclk_i`` periods (``clk_i`` at most 1.17 ns with ``hclk_i`` at
2.0 ns, ``hclk_i`` at least 1.61 ns with ``clk_i`` at 943 ps), or the first
core-domain access after a core reset can hold ``ahb_hreadyout_o`` low until
the next reset.

Each reset may be applied alone. What each does at the ports is in the
interface document, section Resets.

Port budgets
------------

The block assumes these delays outside it:

==================  ======  ================================  ===============
ports               edge    outside (input and output)        mode
==================  ======  ================================  ===============
``seq_*``           west    613 ps (65%)                      ``func``
``ex_*``            north   424 ps (45%)                      ``func``
``lsu_*``           south   472 ps (50%)                      ``func``
``ahb_*``           west    800 ps of the 2.0 ns ``hclk_i``   ``func``
``scan_*``          south,  472 ps of ``clk_i``, 1.0 ns of    ``func``
                    west    ``hclk_i`` for chain 65
every port          any     3.0 ns of the 10 ns shift clock   ``shift``
==================  ======  ================================  ===============

Every ``seq_`` input enters a register and every ``seq_`` output leaves one,
and the ``ex_`` and ``lsu_`` ports are registered near the tiles' edges, so no
path crosses the block combinationally. The ports are timed with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. Each tile's ``ex_`` pins lie
straight under the block's ``ex_`` pins for that tile and its ``lsu_`` pins
straight above the block's ``lsu_`` pins, in tile order from west to east.

Where the budgets count from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from one reference register of the block, the block's
own register (the tiles' not counted) whose clock arrival is nearest the
mean of all of them. This is the register that the block's sign-off counts
its port budgets from, and the sign-off timer takes its clock late for
setup and early for hold, with the 5% derates of the constraints. The
hand-off constraints state both arrivals of each clock as numbers
(``clk_late_arrival``, ``clk_early_arrival``, ``hclk_late_arrival``,
``hclk_early_arrival``) and name the register in a comment.
``scripts/write_handoff_sdc.tcl`` picks it on the final layout once its
parasitics are read, as sign-off does, one mode and corner a session. The
numbers move with the layout, so they must be read from the constraints of
the hand-off in use. In H13 they are (the same in both modes):

=========  ======  ==========  ==========  =========================================================
clock      corner  late (ps)   early (ps)  reference register
=========  ======  ==========  ==========  =========================================================
``clk``    SS      429.9       375.6       ``u_decode.s2_gather_index_q[11]``
``hclk``   SS      53.6        46.1        ``u_regs.u_ahb.rdata_q[12]``
``clk``    FF      265.4       233.3       ``u_scoreboard.dst_lo_q[1][6]``
``hclk``   FF      33.3        28.7        ``u_regs.u_ahb.index_q[3]``
=========  ======  ==========  ==========  =========================================================

Every register of the block, the tiles' included, is clocked near one mean
arrival (452.7 ps for ``clk`` at SS in ``make flat-timing``): the block's tree drives each tile's
clock pin early by the tile's own insertion delay, so flat timing and the
block's own timing take the budgets from the same point (specification,
Clock arrival).

The constraints keep the clock ideal at the block's pins. Each input's
``-max`` delay is the budget plus the late arrival and its ``-min`` delay
the budget plus the early one. Each output's ``-max`` delay is the budget
less the late arrival and its ``-min`` delay the budget less the early one
and less the clock's output hold margin (below). The clock pins have no
driving cell, as in the Liberty models.

Each input also carries a margin for its clock, added to its ``-max`` delay
and taken from its ``-min`` delay (``clk_input_setup_margin``,
``clk_input_hold_margin`` and the same for ``hclk``). The block's sign-off
drives the clock port through a buffer and times it late at the reference
register and early at the capturing one, which a model that starts at the
clock pin cannot carry. The margin is that buffer's late-to-early spread,
measured at the reference register when the constraints are written, plus
the rest of the inputs' median difference from sign-off, measured in H12.
The outputs' hold medians also read better than sign-off there, so each
clock's outputs lose a measured hold margin from their ``-min`` delay
(``clk_output_hold_margin``, ``hclk_output_hold_margin``). Both were
measured on the layout of the views (H12, the views of P33 with the margins
of P28, against S27), and must be measured again for another layout. In
H13:

=======  =====  ===================  =========  ====================  ======================
corner   check  buffer spread (ps)   rest (ps)  input margin (ps)     output margin (ps)
=======  =====  ===================  =========  ====================  ======================
SS       setup  5.6 (``hclk`` 5.2)   0.5        6.1 (``hclk`` 5.7)    none
SS       hold   5.6 (``hclk`` 5.2)   2.5        8.1 (``hclk`` 7.7)    1.0 (``hclk`` 3.5)
FF       setup  2.2 (``hclk`` 2.1)   2.0        4.2 (``hclk`` 4.1)    none
FF       hold   2.2 (``hclk`` 2.1)   1.0        3.2 (``hclk`` 3.1)    1.5 (``hclk`` 2.0)
=======  =====  ===================  =========  ====================  ======================

At the processor top the budgets hold for the registers that drive or take
the block's ports when those registers are clocked together with the
block's reference register. The top's clock tree should therefore reach
``clk_i`` about 450 ps (the mean at SS) ahead of the sequencer's, the
execution lanes' and the load/store unit's registers, and likewise
``hclk_i`` ahead of the AHB master's. Any skew left between them moves from
one side's budget to the other's. A neighbour clocked d late takes d from
the block's inputs and gives d to its outputs. The Liberty models time the
block's side of every port arc from the clock pin, so the top's own timing
with them needs none of this.

We compared the hand-off's port slacks with the block's own sign-off on
the same layout (hand-off H13 against the sign-off timing of S27 on P33,
run record "Release 1.3 run"). Model minus sign-off, the median over the
ports in ``func``:

=========  =======  ===============  ===============  ===============  ===============
corner     check    ``clk`` inputs   ``clk`` outputs  ``hclk`` inputs  ``hclk`` outputs
=========  =======  ===============  ===============  ===============  ===============
SS         setup    -0.05            -2.27            -2.45            -1.75
SS         hold     -1.84            -0.19            -1.44            -0.05
FF         setup    -0.65            -1.96            -2.95            -0.45
FF         hold     -1.53            -0.46            -0.54            -0.49
=========  =======  ===============  ===============  ===============  ===============

The read-back fails where an input's median or an output's hold median is
not at or below sign-off. In H13 every median of both modes is at or below
sign-off (the closest, the ``clk`` inputs' setup at SS, -0.05 ps). Single
ports scatter about the median by the two extractions, from 9.9 ps worse
to 5.9 ps better at SS. The read-back fails in one other place: in
``shift`` at FF the hand-off constraints and the block's own count from two
different registers near the mean, whose early arrivals are 2.03 ps apart,
so the ``clk`` hold offsets between the two forms reach 2.00 ps against
the 2.0 ps that the read-back allows. The block's worst port for setup in
flat timing with the hand-off constraints is ``ex_wr_addr_i[20]`` at SS
(+13.7 ps) and for hold ``ex_wr_addr_i[16]`` at FF (+15.6 ps).

Power
-----

The block has one supply pair. Feed it from bump pads over the block, 16 um
pads at 50 um pitch for each rail, placed by the rule that the block's drop
sign-off used:

* Each rail has as many pads across and up as the outline holds whole
  50 um pitches, 12 by 6 for the 638.28 by 319.14 um outline.
* The pads are centred on the outline, with the VSS pads 25 um east of the
  VDD pads. For an outline of W by H um with n by m pads a rail, the VDD
  pads are centred at x = (W - 50n + 25) / 2 + 50i and the VSS pads at
  x = (W - 50n + 75) / 2 + 50i, both at y = (H - 50m + 50) / 2 + 50j, in um
  from the south-west corner, for i = 0 to n - 1 and j = 0 to m - 1.
* Each pad feeds every M9 strap of its rail that lies wholly under it, at
  the pad's centre height and 16/3 um above and below it.

The block's power grid uses M7 to M9 over its whole area, and M8 and M9
carry power only, so the chip's bump connections land on the block's M9
straps. Inside, each tile's supply pins are on M6 and are joined by the
block's own grid.

The static drop limit of 3% per rail is shared as 0.5% inside each tile and
2.5% from the feed points to the tiles, with 3 mW assumed for each of the 32
SRAMs. With these feed points the tile read 0.386% on ``VDD`` and 0.381%
on ``VSS`` (sign-off run S26, layout T41) and the block 1.09% on ``VDD``
and 2.10% on ``VSS`` (sign-off run S27, layout P33). The drop is met only with the feed
points stated here. A chip grid that feeds the block from its edge instead
must be analysed again.

Scan
----

The block has 66 chains, each of one clock domain:

====================  ==========================  ===============  ==================
chains                ``scan_in_i`` and           flops a chain    pins
                      ``scan_out_o`` bits
====================  ==========================  ===============  ==================
tile t, 7 chains      ``[7t+6:7t]``               995 to 999       south edge, under
                                                                   tile t
top, core, 9 chains   ``[64:56]``                 897 to 905       west edge
top, fabric, 1 chain  ``[65]``                    61               west edge
====================  ==========================  ===============  ==================

The lengths are those of the scan stitch on layouts T41 and P33. Shift runs
at 10 ns on every clock with ``scan_en_i`` high, which also opens every clock
gate. ``test_mode_i`` holds the synchronized resets released, the tiles'
included, opens every clock gate, and must be high throughout test. The
flops are SDFH cells whose QN output inverts each stage, so a chain with an
odd number of flops returns its input inverted. In functional mode tie
``scan_en_i`` and ``test_mode_i`` low.

What the views rest on
----------------------

* The SRAMs are timed from the kit's typical-only view with a 10% derate,
  inside the tiles' models, so every arc through an SRAM is an estimate.
* The kit ships no layout of the SRAM. The 32 ``fakeram_256x64`` instances
  in the GDS are empty cells of that name, to be replaced by the memory's
  own layout.
* The kit has one set of extraction rules, so the SS and the FF parasitics
  are the same file under two names.
* The Liberty models are written in ``func`` mode only. At SS they read
  each port's setup from 14.2 ps worse to 5.1 ps better than the flat
  netlist with every parasitic, and its hold from 6.7 ps worse to 7.5 ps
  better (H13). The two resets are the exception: their bound ignores clock
  latency, which a Liberty arc cannot carry, and the models read them 46 ps
  better than the netlist at SS (29 ps at FF).
* The tile's Liberty view, from the flow's extraction, gives ``clk_i`` a
  minimum period of 944.3 ps, 1.3 ps over the clock, on a path inside the
  tile that the tile's own sign-off reads at +1.1 ps or better.
* The LEF carries no antenna figures for the pins.

What was not checked
--------------------

* The comparison with sign-off's own port slacks covers SS and FF. The TT
  corner of sign-off has no hand-off views to compare with, and ``shift``
  is compared on the block's netlist with the tiles' models, because the
  block's models are written in ``func`` only. Sign-off reports one path
  for each endpoint, so 17 AHB inputs for setup and 14 for hold
  (most of ``ahb_haddr_i[11:0]``, ``ahb_hready_i``, ``ahb_hsel_i`` and
  ``ahb_hsize_i``) have no slack of their own there and are listed, not
  compared.
* The 56 AHB inputs that the block ignores (``ahb_haddr_i[31:12]``,
  ``ahb_hburst_i``, ``ahb_hprot_i``, ``ahb_htrans_i[0]`` and
  ``ahb_hwdata_i[31:4]``) have a pin shape with metal under it and no wire
  behind it. A wire of the processor top that ends on one joins nothing in
  the block, which a check of the whole chip's connectivity can report.
* The block is not signed off. In the release 1.3 run the tile's whole
  sign-off (S26, layout T41) gave SIGNOFF OPEN: every check passed but
  goals, where the tile's die area at 52% utilization is over its goal
  (17,208 against 15,600 um2). The block's (S27, layout P33) gave SIGNOFF
  FAIL on the tile view's minimum period (above), with its die area over
  its goal (203,701 against 194,000 um2); see the README.
* The constraints were read by one stand-alone timer only, not by the
  processor top's tools. No check of design rules, connectivity or drop was
  made on the block as placed in a processor top.
