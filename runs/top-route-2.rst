Second routing round: IR drop, port budgets and the top's repair
==================================================================

Tile IR drop (T11)
------------------

The tile's static drop was 0.553% on VDD at the SRAM supply pins, over its
0.5% share. The drop was all at the four SRAMs, whose 3 mW each enters
through horizontal M4 bars that reached the M5 straps only every 10.8 um.
The SRAM grid now keeps the core grid's 5.4 um pitch over the macros
(commit 96b31d7). The sign-off ir check on that layout (RTL 0bfcd75):

::

  Worstcase IR drop: 2.43e-03 V   Percentage drop: 0.35 %   (VDD)
  Worstcase IR drop: 2.45e-03 V   Percentage drop: 0.35 %   (VSS)

Port budgets and the tile clock lag (P10 to P12)
------------------------------------------------

Run P7 missed by 10.6 ps on ``lsu_`` inputs into the tiles and flat timing
by 48.3 ps on a tile's store data out to ``lsu_st_rsp_data_o``, with five
hold buffers (about 170 ps at SS) between the tile pin and the port. The
tile had 85 ps left on its ``ex_`` inputs and 45 ps on its ``lsu_`` inputs, so
30 ps of each budget moved to the top (commit 6351000, the plan's tile port
budgets). We tried the split with and without the 62 ps lag at the tiles'
clock pins, on the RTL of 0bfcd75:

=====  =========  ==========  ============  ============================================
run    lag        final WNS   flat func SS  worst path
=====  =========  ==========  ============  ============================================
P7     yes        -10.6       -48.3         ``lsu_ld_valid_i`` into ``u_tile4``
P10    no         -62.8       not run       crossbar select (61 ps of skew), ring feed
P11    yes        +1.2        -12.8         ``seq_`` inputs into ``u_seq_if``
=====  =========  ==========  ============  ============================================

Without the lag every path into the tiles (ring feed, crossbar legs,
command bus) lost the same 60 ps, so the lag stays.

New RTL on the top (P13, P14)
-----------------------------

With the same-word ordering in the tile (7% more cells, so a 3.7% larger
tile and block) and the scoreboard and reset changes, the routed top read
-72.7 ps on crossbar paths (``u_retire.valid_q`` to ``all_present_q``,
descriptor to ``s1_mask``) and left one M6 spacing marker between a
strip strap and ``u_tile6``'s corner. The route log showed why the repair
stopped::

  [INFO RCX-0911] Round 1 kept: setup slack -72.728, total -1901.609
  [INFO RSZ-9933] Room was not short (47195 um^2 free, 679.4 % of the cells):
      further steps gained less than they cost
  [INFO RCX-0912] Round 2 undone: too little gain.

Area is cheap at the top, whose cells fill about a tenth of its rows, so the
routed repair now accepts more area per picosecond, and the strip's M5 and
M6 straps stop 0.3 um short of every tile (commits 53d9896 and 6243c0f).

=====  ==========  =========  ========  ==========  =======
run    global WNS  overflow   final     hold (FF)   markers
=====  ==========  =========  ========  ==========  =======
P13    -265.4      6,046      -72.7     +28.0       1
P14    -186.9      4,183      +1.3      +28.9       0
=====  ==========  =========  ========  ==========  =======

Flat timing (P15)
-----------------

Across the hierarchy the same layout misses by 38.5 ps at SS on the
``seq_`` inputs into ``u_seq_if`` and by 7.2 ps of hold at FF on the
``seq_`` outputs. Both ports are timed from the mean clock arrival at the
registers. Flat, that mean takes in the tiles' 46,000 registers, which
arrive about 60 ps after the top's because of the clock lag, so it sits
later than in the top's own timing, where each tile counts through its
model. The ``seq_`` registers therefore look early against the reference in
flat timing: setup on the inputs gets shorter and hold on the outputs
harder. The hierarchical top meets both. This stays open
(signoff/pending, flat_timing).

Slew on the held ports and the last picoseconds (P16, P17)
----------------------------------------------------------

The whole sign-off run S4 on layout P14 read 14 slew misses on the net of
``scan_en_i`` (0.335 ns at ``u_tile4/scan_en_i`` against 0.292) and setup
2.1 ps short on three ``seq_`` input paths, where the flow had read +1.3 ps.
The functional constraints hold ``scan_en_i`` and ``test_mode_i`` constant,
so the routed repair had left their nets alone. It now buffers them
(``-case_ports``, as the tile's repair already did) and keeps 5 ps of setup
margin (commit af237e4, run P16). P16 read -4.5 ps on one crossbar path
(``u_retire.valid_q`` to ``all_present_q``) after the repair undid its
second round for too little gain. Keeping every gaining round (commit
21a5ab9, run P17) kept the same cell count and area, since rounds 2 and 3
again found no gain, yet P17 read +5.7 ps. The two runs were made with 6 and
8 threads, so their detailed routes may differ, and the flow's extraction
prices only the nets near the limits exactly. The cause of the 10 ps
difference was not isolated, and the committed flow is judged by sign-off
run S5, not by this figure.
