Closing the layouts after the same-word fix (T13 to T19, P19 to P22)
====================================================================

The RTL changes for review rows R20 and R21 (commit cb51b1e) add the
permute read entries and the permute write queue to the tile's same-word
order, and an older-writer bound to the top's scoreboard. Synthesis grew
the tile from 23,278 to 24,464 cells and the top's own logic from 31,016 to
32,486.

Tile
----

The first layout of the new tile (T13) missed by 27.5 ps, TNS -443.6 ps,
all on one kind of path: from the ``cmd_src_reg_i`` and ``cmd_row_i`` pins
through the bank map into the permute read entries' bank registers, which
map a command's bank before their register. With the ordering logic the
entries grew, and synthesis built the map two gates deeper::

  cmd_src_reg_i[1] -> input2429 (BUFx12f) -> INVx5 -> OA332x1 -> AND2x4
    -> XNOR2 -> XNOR2 -> XOR2 -> INVx1 -> AO32x2 -> g_entry[0].bank_q[2]/D
  -27.5 ps at 377 ps inside

The bank registers only feed their entry's request a cycle later, with
157 ps to spare, but they share their clock gate with the entry's address
registers, whose path to the SRAM has 27 ps, so a later clock for them was
not taken. The command inputs got more of the period instead: the top's
command paths had 73 ps of slack on the earlier views (P18), so 60 ps of
the budget moved to the tile, 40 ps first (T14, -3.6 ps) and then 20 ps
more (T15). The tied ``tile_id_i`` got no outside delay, since it never
changes.

T15 then missed by 3.7 ps on one ``ring_out_data_o`` bit, and the ECO's
log showed why its repair did nothing::

  [INFO RCX-0910] Routed: setup slack -856.066, total -1565443.503, ...
  [INFO RCX-0912] Round 1 undone: ...

With the case analysis of the mode ports lifted for slew repair, the scan
enable reached the clock gates' SE pins 388 ps late in functional mode, and
every round was spent there. The ECO now also keeps the mode ports' paths
untimed in its session (as every mode's case analysis leaves them in
sign-off), and keeps each round that gains, with 10 ps of margin. T16 ends
at +0.7 ps, hold +24.1 ps.

==================  ========  ========  ========  ========
figure              T13       T14       T15       T16
==================  ========  ========  ========  ========
setup WNS (ps)      -27.5     -3.6      -3.7      +0.7
setup TNS (ps)      -443.6    -23.3     -3.7      0
hold (ps)           +14.1     +25.1     +12.8     +24.1
instances           32,691    32,593    32,506    32,639
utilization         52.2%     52.2%     52.2%     52.3%
==================  ========  ========  ========  ========

T16's worst path is ``lsu_st_rsp_ready_i`` into the enable of a store-out
clock gate. The gate's clock arrives 95 ps before the registers' mean,
because its gated branch is deep, and its enable setup is 68.6 ps.

Top
---

P19 is the top of commit e3c9080 (the floorplan of runs/top-place-2.rst
with the ECO changes above) on T16. Global route had 11 overflowing gcell
edges and -41.9 ps; the final layout has no router marker and ends at
-5.0 ps, TNS -10.4 ps, hold +39.6 ps::

  lsu_st_rsp_ready_i[4] (in)   472.0 outside, 22.1 driver
  input8745/Y (BUFx12f)        31.2
  u_tile4/lsu_st_rsp_ready_i   7.1 wire
  u_tile4 setup from its model -78.9, tile clock pin 174.9 ps
  -5.0 ps

The top's part of this path is the port buffer and 7 ps of wire, within
its 80 ps share (R15). The miss is the tile's 0.7 ps of margin on the same
input, less the OCV between the top's reference register and the tile's
clock pin, which the tile alone does not see. It needs the tile's
store-out clock gates to get their enable earlier or their clock later,
and stays listed.

Store-response entries in the south region (T17, P20)
------------------------------------------------------

Placed freely, the second store-response entry's 64 registers spread over
130 um of the tile's height, and its clock gate stood at mid-height with
its clock 95 ps ahead of the registers' mean, 130 um from
``lsu_st_rsp_ready_i``. The entries now join the gather's region along the
south edge. In T17 that gate's enable has 33.7 ps where it had 2.8, and the
tile ends at +14.9 ps. The top on it (P20) ends at +15.6 ps, hold +41.5 ps.

Two things found on this pair sent it back:

* The tile's floorplan sizes the core for 52% from the synthesized cells,
  and with the larger RTL it made the tile 65.178 x 225.450 um
  (14,694 um2), over the die-area goal of 14,600, and the block
  601.56 x 300.78 um (180,937 um2), over its goal of 180,500. The
  outline is now held under the goal (T18: 64.962 x 224.370 um,
  14,575.5 um2), and the tile is placed at 52.8% to 52.9%, over its 52%
  target (listed in signoff/pending).
* Flat timing of P20 met setup (+6.5 ps at SS) but missed hold at FF by
  2.8 ps on the ``seq_`` inputs, which the top's own timing read at
  +13.8 ps. The tree is balanced at SS, and at FF the tiles' registers
  come a little earlier and pull the flat mean earlier. The top's ECO
  repair now keeps 20 ps of hold margin.

The whole sign-off runs started on T17 and P20 (S9 and S10) were stopped
once the outlines were found over the goals. Before that, S9 had passed
every check that finished but sdc, which wants a positive input delay on
``tile_id_i`` (it was 0, and is now 100 ps); S10 had passed every check
that finished. The hand-off of P20 (H2) read back clean (``make
handoff-read``): every port met in all three timing views, and the GDS and
LEF agreed on the outline and all 3,713 pin shapes.

==================  ========  ========  ========  ========  ========  ========
figure              T17       P20       T18       P21       T19       P22
==================  ========  ========  ========  ========  ========  ========
setup WNS (ps)      +14.9     +15.6     +12.2     +13.7     +12.8     +13.0
hold (ps)           +26.5     +41.5     +27.1     +56.0     +28.4     +44.2
global route (ps)   +14.1     -17.9     +2.1      -22.3     n/a       -6.7
overflow edges      0         7         0         13        0         15
instances           32,465    59,520    32,891    62,319    32,955    61,362
utilization         52.4%     69.2%     52.8%     69.3%     52.9%     69.3%
==================  ========  ========  ========  ========  ========  ========

Extraction gap on P22
---------------------

``make extraction-gap GAP_RUN=build/signoff/vperm`` timed P22 at SS on the
flow's parasitics and on those of the sign-off run S12::

  flow     worst setup slack 15.0 ps
  signoff  worst setup slack 8.7 ps
  endpoints 2238, flow minus sign-off slack: mean -1.8 ps,
  99th percentile 14.4 ps, largest 20.4 ps, smallest -25.2 ps

The ECO's 13 ps of setup margin, set from P18's largest gap (12.9 ps),
covers this layout's worst path, but not every endpoint's gap; the
largest is 20.4 ps here.
