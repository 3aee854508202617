lonato-vperm integration notes
==============================

``vperm`` is delivered as a hard block of about 575 by 288 um for the processor
top, one instance per vector core. The size follows from the tile sized at
placement and is final once the top is placed with it. Its ports and behaviour are specified in
the interface document (lonato-vperm interface), and its design, floorplan and
budgets in the specification (lonato-vperm specification).

Views
-----

========================  ========================================================
view                      contents
========================  ========================================================
GDS                       the block with its eight tiles merged in
netlist                   Verilog, scan stitched, tiles as instances of
                          ``vperm_tile``
LEF                       outline, pins and obstructions of ``vperm``
Liberty                   timing models at SS (0.63 V, 100 C) and FF
SPEF                      parasitics at the SS and FF corners
SDC                       the block's constraints for the ``func`` and ``shift``
                          modes
========================  ========================================================

The SRAM timing inside the models rests on the kit's typical-only SRAM view
with a 10% derate, so those arcs are estimates.

Clocks and resets
-----------------

=================  ==================================================================
pin                hookup
=================  ==================================================================
``clk_i``          core clock, 943 ps, middle of the south edge. The block's
                   insertion delay is in its Liberty model. Balance the sequencer's,
                   the execution lanes' and the load/store unit's registers against
                   it, because the port budgets below are taken at this pin.
``hclk_i``         fabric clock, 2.0 ns, west edge, asynchronous to ``clk_i``
``rst_ni``         core reset, active low. It may assert asynchronously. The block
                   synchronizes its release, so it needs no synchronizer outside.
                   Hold it low for at least 8 ``clk_i`` cycles with the clock running.
``hresetn_i``      fabric reset, active low, the same rules on ``hclk_i`` (at least
                   8 cycles). The AHB master must start no transfer before the fifth
                   rising edge of ``hclk_i`` after ``hresetn_i`` rises.
=================  ==================================================================

Each reset may be applied alone. What each does at the ports is in the
interface document, section Resets.

Power
-----

The block has one supply pair. Feed it from bump pads over the block: 16 um
pads at 50 um pitch per rail, which gives 11 by 5 pads per rail over the
outline. The block's power grid uses M7 to M9 over its whole area, and M8 and
M9 carry power only, so the chip's bump connections land on the block's M9
straps. Inside, each tile's supply pins are on M6 and are joined by the
block's own grid.

The static drop limit of 3% per rail is shared as 0.5% inside each tile and
2.5% from the feed points to the tiles, with 3 mW assumed for each of the 32
SRAMs. The drop is met only with the feed points stated here. A chip grid
that feeds the block from its edge instead must be analysed again.

Scan
----

The block has 66 chains, each of one clock domain and at most 1,000 flops:

====================  ==========================  ==========================
chains                ``scan_in_i`` and           pins
                      ``scan_out_o`` bits
====================  ==========================  ==========================
tile t, 7 chains      ``[7t+6:7t]``               south edge, under tile t
top, core, 9 chains   ``[64:56]``                 west edge
top, fabric, 1 chain  ``[65]``                    west edge
====================  ==========================  ==========================

Shift runs at 10 ns on every clock with ``scan_en_i`` high, which also opens
every clock gate. ``test_mode_i`` holds the synchronized resets released,
the tiles' included, opens every clock gate, and must be high throughout
test. The flops are SDFH cells whose QN output inverts
each stage, so a chain with an odd number of flops returns its input
inverted. In functional mode tie ``scan_en_i`` and ``test_mode_i`` low.

Port budgets
------------

The block assumes these delays outside it, measured from ``clk_i`` or
``hclk_i`` at its pins:

==================  ======  ================================  ===============
ports               edge    outside (input and output)        mode
==================  ======  ================================  ===============
``seq_*``           west    613 ps (65%)                      ``func``
``ex_*``            north   424 ps (45%)                      ``func``
``lsu_*``           south   472 ps (50%)                      ``func``
``ahb_*``           west    800 ps of the 2.0 ns ``hclk_i``   ``func``
every port          any     3.0 ns of the 10 ns shift clock   ``shift``
==================  ======  ================================  ===============

Every ``seq_`` input enters a register and every ``seq_`` output leaves one,
and the ``ex_`` and ``lsu_`` ports are registered near the tiles' edges, so no
path crosses the block combinationally. The ports are timed with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. Each tile's ``ex_`` pins lie
straight under the block's ``ex_`` pins for that tile and its ``lsu_`` pins
straight above the block's ``lsu_`` pins, in tile order from west to east.
