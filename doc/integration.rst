lonato-vperm integration notes
==============================

``vperm`` is delivered as a hard block of 638.82 by 319.41 um (0.2040 mm2)
for the processor top, one instance per vector core. It holds eight hardened
lane tiles ``vperm_tile`` in one row, with the top's own logic in a control
column at the west edge and a strip along the south edge. Its ports and
behaviour are specified in the interface document (lonato-vperm interface),
and its design, floorplan and budgets in the specification (lonato-vperm
specification).

The figures in these notes are those of hand-off H15, made by ``make
handoff`` at commit 9e3e98c from tile layout T43 and block layout P34 of
the release 1.4 run, and read back by ``make handoff-read`` against the
block's sign-off timing S30 on the same layout (run record "Release 1.4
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

The outline is 638.82 by 319.41 um with its origin at the south-west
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
west   M4     10     34.9 to 35.8          ``scan_out_o[65:56]``
west   M4     1      36.0                  ``rst_ni``
west   M4     254    40.1 to 64.7          ``seq_*``
west   M4     115    190.0 to 249.9        ``ahb_*``, ``hclk_i`` (195.5),
                                           ``hresetn_i`` (195.6)
north  M5     1,856  61.9 to 613.8         ``ex_*``, over each tile in turn
south  M5     1,232  58.4 to 598.4         ``lsu_*``, under each tile in turn
south  M5     112    82.6 to 633.9         ``scan_in_i[55:0]``,
                                           ``scan_out_o[55:0]``, under their
                                           tiles
south  M5     3      318.4 to 320.4        ``test_mode_i``, ``clk_i``
                                           (319.40), ``scan_en_i``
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
the hand-off in use. In H15 they are (the same in both modes):

=========  ======  ==========  ==========  =========================================================
clock      corner  late (ps)   early (ps)  reference register
=========  ======  ==========  ==========  =========================================================
``clk``    SS      442.1       387.5       ``u_crossbar.u_desc.g_entry[8].data_q[19]``
``hclk``   SS      57.2        48.9        ``u_regs.u_ahb.index_q[2]``
``clk``    FF      270.9       236.3       ``u_cmd_bus.ctx_scalar_q[62]``
``hclk``   FF      36.2        31.2        ``u_regs.u_ahb.rdata_q[5]``
=========  ======  ==========  ==========  =========================================================

Every register of the block, the tiles' included, is clocked near one mean
arrival (459.6 ps for ``clk`` at SS in ``make flat-timing``): the block's tree drives each tile's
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
the rest of the inputs' median difference from sign-off, measured in H14.
The outputs' hold medians also read better than sign-off there, so each
clock's outputs lose a measured hold margin from their ``-min`` delay
(``clk_output_hold_margin``, ``hclk_output_hold_margin``). Both were
measured on the layout of the views (H14, the views of P34 with the margins
of P33, against S30), and must be measured again for another layout. In
H15:

=======  =====  ===================  =========  ====================  ======================
corner   check  buffer spread (ps)   rest (ps)  input margin (ps)     output margin (ps)
=======  =====  ===================  =========  ====================  ======================
SS       setup  5.5 (``hclk`` 5.4)   1.0        6.5 (``hclk`` 6.4)    none
SS       hold   5.5 (``hclk`` 5.4)   1.5        7.0 (``hclk`` 6.9)    1.0 (``hclk`` 4.0)
FF       setup  2.1 (``hclk`` 2.1)   0.5        2.6 (``hclk`` 2.6)    none
FF       hold   2.1 (``hclk`` 2.1)   1.0        3.1 (``hclk`` 3.1)    2.0 (``hclk`` 1.5)
=======  =====  ===================  =========  ====================  ======================

At the processor top the budgets hold for the registers that drive or take
the block's ports when those registers are clocked together with the
block's reference register. The top's clock tree should therefore reach
``clk_i`` about 460 ps (the mean at SS) ahead of the sequencer's, the
execution lanes' and the load/store unit's registers, and likewise
``hclk_i`` ahead of the AHB master's. Any skew left between them moves from
one side's budget to the other's. A neighbour clocked d late takes d from
the block's inputs and gives d to its outputs. The Liberty models time the
block's side of every port arc from the clock pin, so the top's own timing
with them needs none of this.

We compared the hand-off's port slacks with the block's own sign-off on
the same layout (hand-off H15 against the sign-off timing of S30 on P34,
run record "Release 1.4 run"). Model minus sign-off, the median over the
ports in ``func``:

=========  =======  ===============  ===============  ===============  ===============
corner     check    ``clk`` inputs   ``clk`` outputs  ``hclk`` inputs  ``hclk`` outputs
=========  =======  ===============  ===============  ===============  ===============
SS         setup    -0.13            -1.61            -3.05            -4.39
SS         hold     -1.29            -0.43            -0.97            -0.59
FF         setup    -0.21            -0.48            -1.26            -1.68
FF         hold     -2.27            -0.39            -0.66            -0.11
=========  =======  ===============  ===============  ===============  ===============

The read-back fails where an input's median or an output's hold median is
not at or below sign-off. In H15 every median of both modes is at or below
sign-off (the closest, the ``hclk`` outputs' hold in ``shift`` at FF, -0.04
ps). Single ports scatter about the median by the two extractions, from
10.4 ps worse to 7.6 ps better at SS.

The read-back also holds the hand-off constraints to the block's own. Each
clock's port offsets between the two forms must equal the difference
between the arrival written in the hand-off and the arrival at the
register that the block's own constraints pick in the same timer, and the
two registers' arrivals midway between early and late may lie at most 2.0
ps apart. Both forms pick the register nearest the mean by its midway
arrival, so their early or late arrivals alone can differ more. In H15 the
largest offset is 2.03 ps (``clk`` hold at SS in ``func``), exactly that
difference, with midway arrivals 0.18 ps apart. The block's worst port for
setup in flat timing with the hand-off constraints is
``seq_vs1_written_i[17]`` at SS (+13.1 ps) and for hold ``ex_wr_addr_i[10]``
at FF (+16.1 ps).

Power
-----

The block has one supply pair. Feed it from bump pads over the block, 16 um
pads at 50 um pitch for each rail, placed by the rule that the block's drop
sign-off used:

* Each rail has as many pads across and up as the outline holds whole
  50 um pitches, 12 by 6 for the 638.82 by 319.41 um outline.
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
SRAMs. With these feed points the tile read 0.375% on ``VDD`` and 0.381%
on ``VSS`` (sign-off run S28, layout T43) and the block 1.26% on ``VDD``
and 0.78% on ``VSS`` (sign-off run S30, layout P34). The drop is met only with the feed
points stated here. A chip grid that feeds the block from its edge instead
must be analysed again.

Scan
----

The block has 66 chains, each of one clock domain:

====================  ==========================  ===============  ==================
chains                ``scan_in_i`` and           flops a chain    pins
                      ``scan_out_o`` bits
====================  ==========================  ===============  ==================
tile t, 7 chains      ``[7t+6:7t]``               996 to 999       south edge, under
                                                                   tile t
top, core, 9 chains   ``[64:56]``                 897 to 905       west edge
top, fabric, 1 chain  ``[65]``                    61               west edge
====================  ==========================  ===============  ==================

The lengths are those of the scan stitch on layouts T43 and P34. Shift runs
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
  each port's setup from 15.1 ps worse to 0.7 ps better than the flat
  netlist with every parasitic, and its hold from 7.8 ps worse to 6.7 ps
  better (H15). The two resets are the exception: their bound ignores clock
  latency, which a Liberty arc cannot carry, and the models read them 49 ps
  better than the netlist at SS (31 ps at FF).
* The tile's Liberty view, from the flow's extraction, gives ``clk_i`` a
  minimum period of 928.2 ps (S30).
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
* The block is not signed off. In the release 1.4 run the tile's whole
  sign-off (S28, layout T43) gave SIGNOFF OPEN: every check passed but
  goals, where the tile's die area at 52% utilization is over its goal
  (17,213 against 15,600 um2). The block's (S30, layout P34) gave SIGNOFF
  OPEN: every check passed but levels, which reads the tile's OPEN, and
  goals, where its die area is over its goal (204,046 against 194,000
  um2); see the README.
* The constraints were read by one stand-alone timer only, not by the
  processor top's tools. No check of design rules, connectivity or drop was
  made on the block as placed in a processor top.
