Hand-off views (H1 to H3)
=========================

Run H1 made the hand-off folder with ``make handoff
HANDOFF_RUN="H1: tile layout T12, block layout P17"`` at commit c29e779 and
read it back with ``make handoff-read`` and ``make handoff-read-selftest``.
No layout stage was run. The views come from the final databases of layouts
T12 and P17, and only the abstract step, the constraints and the copies were
made anew.

Views
-----

The folder holds the GDS, the LEF, both netlists, the Liberty models at SS
and FF, the block's and the tile's SPEF at SS and FF, and the constraints
for both modes at both corners, with their manifest::

  commit  c29e779
  run     H1: tile layout T12, block layout P17
  vperm.gds             272826960  206f5a94...ac944c  build/vperm/final/vperm.gds
  vperm.lef                614015  eea3d14a...f8972d  build/vperm/abstract/vperm.lef
  vperm_func_SS.sdc         11908  2b48efea...48a78f  build/vperm/handoff_sdc/vperm_func_SS.sdc

The LEF's supply pins were compared with the database's M9 straps, which
the grid stage leaves as the supply nets' only pins. The LEF writer had
kept them all (``supply pin VDD: 60 shapes in the LEF, as in the
database``, the same for ``VSS``). To see the other branch work, a copy of
the LEF without ``VDD`` was given to the same script, which put back its 60
straps, equal to the writer's.

The constraints are recorded from the block's own SDC while it is read on
the final database and parasitics, and written with their objects by name
and each clock's mean arrival as a number. The layout tool gave:

::

  func SS: clk arrival 441.7 ps (the block's own constraints take tile_rst_q2$_DFF_P_/CLK)
  func SS: hclk arrival 49.4 ps (the block's own constraints take u_regs.u_ahb.rdata_q[13]$_DFFE_PP_/CLK)
  func FF: clk arrival 262.0 ps
  func FF: hclk arrival 31.1 ps

Reading checks
--------------

The timer read the folder in 12 sessions (11 minutes at four jobs). Against
the block's own constraints on the same netlist, the hand-off constraints
moved every port of one clock, direction and check by one offset, within
0.02 ps:

=======  ======================  ===============  ===============
corner   ports                   setup (ps)       hold (ps)
=======  ======================  ===============  ===============
SS       ``clk`` inputs          +24.4            +32.2
SS       ``clk`` outputs         -24.4            -32.2
SS       ``hclk`` in and out     +3.9 and -3.9    +3.8 and -3.8
FF       ``clk`` inputs          +16.4            +16.6
FF       ``clk`` outputs         -16.4            -16.6
FF       ``hclk`` in and out     +2.2 and -2.2    +2.4 and -2.4
=======  ======================  ===============  ===============

The offsets are the derate on the reference register's latency. The
block's own constraints count from that register, whose clock the timer
takes late for setup and early for hold, while the hand-off counts from the
plain mean. In ``shift`` the offsets are 30.1 and 27.3 ps at SS, because
the timer picks another reference register there. The resets, which have
no clock budget, read the same in both.

The mean arrival that the block's own constraints compute in the timer
agreed with the written number within 0.15 ps in ``func`` (441.64 against
441.7 ps for ``clk`` at SS). In ``shift`` the timer read 441.45 ps at SS and
261.12 ps at FF against 441.7 and 262.0 ps. It leaves the registers behind
the clock gates unclocked while their test enable is held at 1, and the
layout tool counts them, so the check allows 1 ps.

The flat netlist with every parasitic and the block's Liberty in a wrapper
were timed with the same hand-off constraints:

=======  =====  =============  ===================================  ===================================
corner   check  model minus    worst port, flat (ps)                worst port, model (ps)
                flat (ps)
=======  =====  =============  ===================================  ===================================
SS       setup  -5.0 to +5.5   +27.1 ``lsu_ld_ready_o[1]``          +24.8 ``lsu_ld_ready_o[1]``
SS       hold   -15.2 to +5.8  +62.0 ``ex_rd0_req_addr_i[31]``      +63.4 ``ex_rd0_req_addr_i[31]``
FF       setup  -5.5 to +3.5   +167.4 ``seq_issue_scalar_i[17]``    +165.7 ``seq_issue_scalar_i[25]``
FF       hold   -4.5 to +4.8   +22.5 ``ex_rd1_req_addr_i[46]``      +24.1 ``lsu_st_req_valid_i[7]``
=======  =====  =============  ===================================  ===================================

The ranges cover 3,531 ports with a clock budget, and no port reads more
than 10 ps better in the model than flat. The two resets read 45.3 and
47.7 ps better in the model at SS (28.5 and 29.7 at FF), because their
bound ignores clock latency and a Liberty arc cannot. Their flat slack is
676 ps and more, so they are reported and not held to the limit. Every port meets
the hand-off constraints in all three views.

The GDS reader read the LEF and the GDS: the outline (597.240 by 298.620
um), all 3,595 pin names and 3,713 pin shapes, identical in both, the pins
and their directions against the netlist's 3,593 ports and the two
supplies, and the cover of every layer's metal by obstructions or pins. The metal reaches at most 23 nm beyond the
outline (M5), inside the obstructions. It fails on one finding::

  FAIL: 56 pins have no metal under them in the GDS: ahb_haddr_i[12], ...

These are the AHB inputs that the block ignores (``ahb_haddr_i[31:12]``,
``ahb_hburst_i``, ``ahb_hprot_i``, ``ahb_htrans_i[0]``,
``ahb_hwdata_i[31:4]``). Nothing is routed to them, and the GDS merge draws
a pin on its pin layer only, so the GDS has a label and a pin shape with no
M4 under it. ``make handoff-read`` therefore fails, and the miss stays
listed until the merge draws each pin's metal too and the drawn layout is
checked again.

Self-test
---------

``make handoff-read-selftest`` passes only when the checks fail on spoiled
views. On a LEF without ``seq_issue_valid_i``::

  FAIL: pin seq_issue_valid_i on M4 is in the GDS but not in the LEF
  FAIL: port seq_issue_valid_i of the netlist has no LEF pin

and on constraints whose ``clk`` arrival at SS is written 20 ps late::

  FAIL: func SS: clk arrival 461.7 written, 441.64 recomputed

Not checked
-----------

* The Liberty models in ``shift`` mode, which were not written.
* Flat timing of the block's inner paths (the flat sessions here report
  port paths only).
* Design rules, connectivity and drop of the block as placed in a processor
  top, and the constraints in any other timer than this one.

Hand-offs H2 and H3
-------------------

The GDS merge now draws every pin shape on its metal, so the 56 unused AHB
inputs have metal under their pins, and the layout check passes. H2 (tile
layout T17, block layout P20) and H3 (tile layout T19, block layout P22,
commit 5ac533c, ``make handoff HANDOFF_RUN="H3: ..."``) were read back with
``make handoff-read`` and passed::

  outline: 599.400 x 299.700 um in both views
  pins: 3595 names, 3713 shapes in the LEF, 3713 in the GDS
  pin map: north M5 1856 / south M5 1347 / west M4 390
  LEF and GDS agree
  func SS: clk arrival 400.5 ps written, 400.18 ps from the block's own constraints
  func SS: flat worst port setup +47.62 ps (seq_issue_scalar_i[49])
  func FF: flat worst port hold +34.17 ps (ex_rd1_req_addr_i[70])
  func SS: model minus flat, setup, ports with a budget: -5.86 to +0.91 ps over 3531 ports
  hand-off timing views agree

In H2 and H3 every register of the block shares one clock arrival (no tile
clock lag), and the hand-off constraints stand 33.7 ps looser for setup on
the ``clk`` inputs than the block's own at SS, and as much tighter on its
outputs, because they count from the plain mean and sign-off from a
derated reference register. The block meets them with 47.6 ps to spare.

The read-back of P19's hand-off failed once on the shift-mode arrival at
SS (398.1 ps written, 396.25 recomputed by OpenSTA, against 1 ps allowed),
because OpenSTA passes no edge through clock gates held open in test and
so leaves their registers out of the mean; H2 and H3 stayed within the
allowance (399.74 ps against 400.5 in H3).
