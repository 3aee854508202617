Tile utilization (T20 to T23)
=============================

The specification places the tiles at 52% utilization (cells, taps and
macros over the core, the figure that the sign-off command also reports as
``utilisation_pct``); the project's check allows 51.5% to 52.5% on the final
database (make check-utilization). Layout T19 read 52.94%: the same-word fix
of review rows R20 and R21 added about 5% of cells after the outline had
been frozen, and the outline is held under the die-area goal of 14,600 um2
(64.962 x 224.370 um = 14,575.5 um2), where 52% would need 14,684 um2. With
the outline fixed, the final cell area had to come down from 4,906.7 um2 to
at most 4,843.1 um2 (taps included), by 63.6 um2 or 1.3%.

Where the area is (T19, final database, by the instance names that each
step gives):

=======================  ========  ========
cells                    count     um2
=======================  ========  ========
from synthesis           24,196    4,270.3
repair buffers            3,931      317.9
hold buffers              2,107      166.0
clock tree                  391       84.8
taps                      2,326       67.8
=======================  ========  ========

Of the repair buffers, 1,603 are the port buffers that sign-off asks for
(803 inputs, 800 outputs, all BUFx3, 0.0875 um2 each). Of the hold
buffers, 1,261 were added in the clock-tree stage's shift-mode session for
the scan hops, which run QN to SI.

The probe runs were made at 4 layout threads in a scratch folder, beside
the sign-off runs; the layout that counts is the one that ``make signoff``
rebuilds at 8 threads from the commit (see the run table).

T20: the routed repair without its hold padding
-----------------------------------------------

The ECO stage of T19 was run again on T19's routed database, with the
routed repair's hold margin set just under zero (which leaves out its
padding of endpoints that meet hold narrowly) and its area recovery on
(which gives setup slack for area when slack is over 1% of the period
above the margin); the changed hook was a scratch copy, not committed. The padding had added 22.6 um2
for 450 endpoints; without it the movable area was 4,816.2 um2, a
utilization of 52.78%. The recovery did not start: the routed setup slack
was 9.2 ps, under the 10 ps margin. Not taken: it misses the window and
gives up the hold padding.

T21: delay cells for hold repair
--------------------------------

The platform's list of cells not to use bars every ``*xp*`` cell, the HB
delay cells among them, so hold repair built its delays from buffers: in
T19, 1,683 BUFx2 (0.0729 um2) and 424 BUFx4 (0.1021 um2). HB1xp67 is
0.0583 um2 and has more delay. The flow's hold
repair (clock-tree and global-route stages, through a ``repair_hold``
procedure) and the routed repair now free HB1 to HB3 for their calls only,
and bar them again afterwards. Flow setup +17.1 ps, hold +33.8 ps, hold
cells 1,924 (122.7 um2), utilization 52.61%.

T22: the smallest buffer on every port
--------------------------------------

``buffer_ports`` took BUFx3; on top of T21, every port got BUFx2
(0.0729 um2, 1,603 x 0.0146 um2 less). Flow setup +16.3 ps, hold +15.0 ps,
utilization 52.31%. The output buffers drive the top's wires to the next
tile, the crossbar and the ports, so their drive is part of what the top
was closed against; the change was taken back for outputs.

T23: delay cells and BUFx2 on the inputs only (taken)
-----------------------------------------------------

Inputs drive only the tile's own logic, and repair may still size them.
Outputs keep the default buffer. Flow setup +11.6 ps, hold +25.1 ps, no
global-route overflow, 0 router markers, 32,365 instances, utilization
52.28% (4,811.5 um2 of cells and taps, 2,809.0 um2 of SRAM). Hold cells
1,727 (109.0 um2): 1,303 HB1, 247 HB2, 80 HB3, 64 BUFx2 and 33 BUFx4. The sign-off command's timing checks alone on this
database (``--only slack,electrical,corners,parasitics``) passed with setup
+14.9 ps and hold +9.4 ps (T19: +16.4 ps and +10.5 ps).

In T21 to T23 the clock-tree stage ended with a setup miss (-49.1 ps in
T23), because the delay cells' hold repair took setup slack where T19's
buffers had not; the global-route stage's setup repair closed it
(+10.1 ps). The flow's margins were not changed.

Commits 8ff9507 (flow and settings) and 6765f2e (the routed repair's hook)
held the change.

T24 and P23: the whole run of that commit, and why it was taken back
--------------------------------------------------------------------

``make -k signoff THREADS=14`` from a clean clone of 6765f2e rebuilt the
tile at 8 threads (T24, the same figures as T23: setup +11.6 ps, hold
+25.1 ps, 32,365 instances, 52.3%) and ran the whole sign-off command on it
with ``--record`` (S15)::

  SIGNOFF PASS vperm_tile: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  figures: setup_slack_ns=0.01485 hold_slack_ns=0.009395 power_mw=29.116
  cell_area_um2=4743.7 die_area_um2=14576

The top was then laid out on the new tile's views (P23). Its global route
read -33.5 ps (P22: -6.7 ps), and its final database -4.3 ps of setup (TNS
-6.7 ps) after the ECO stage, hold +54.8 ps, 0 router markers. Every
failing path runs from a block input port through one input buffer of the
top straight into a tile (``lsu_st_req_valid_i``, ``lsu_st_rsp_ready_i``,
``lsu_ld_valid_i``, ``ex_wr_addr_i``), where the top has no logic to repair.
The tile's timing model gives the cause:

==========================  ==============  ==============
setup arc at SS (ps)        T19             T24
==========================  ==============  ==============
``lsu_st_req_valid_i``      51.5            67.0
``lsu_st_rsp_ready_i``      43.6            50.3
``lsu_ld_valid_i``          33.7            58.1
clock insertion, max        266.8           277.8
==========================  ==============  ==============

(first entry of each table, smallest input slew). A BUFx2 drives each
input's fanout more slowly than a BUFx3, and the tile's own budgets (552 ps
outside for ``lsu_``) still left those paths slack inside the tile, so the
tile's repair had no reason to win it back; the top had used that slack.
The top's tree also drove the tiles' clock pins about 25 ps earlier (SS
arrival 188 to 203 ps, against 214 to 228 ps in P22), 14 ps more than the
11 ps of longer insertion delay, so the tiles' registers were clocked
earlier against the top's.

The sign-off command's parasitics and slack checks alone on P23
(``--only parasitics,slack``) read::

  FAIL  slack        38 of 39 items passed
        fail setup/func/SS: -0.001312 ns (at least 0), lsu_st_req_valid_i[4]
        to u_tile4/lsu_st_req_valid_i; 1 of 22947 endpoints miss
  figures: period_ns=0.943 setup_slack_ns=-0.001312 hold_slack_ns=0.021781

A scripted ECO on those port paths, or tile budgets that keep them fast,
might close the 1.3 ps, but either needs a new whole run of both levels
(about three hours at this machine's load), which did not fit before the
release run.

The whole run was stopped before the top's sign-off, and the change was reverted (commits b9cb3ab
and f37d38f), so the flow is that of d5067e4 again.

Outcome
-------

Three different attempts on the tile's area (T20: the routed repair's hold
padding; T21: delay cells for hold repair; T22 and T23: smaller port
buffers) reached 52.28% at best, but that layout makes the top miss setup
into the tiles by 1.3 ps at sign-off, and the combination that keeps the top's timing (T21 alone)
gives 52.61%. Utilization stays listed as missed at 52.94% (layout T19),
with this cause: the outline is held under the die-area goal, and the cell
area of the same-word fix is 1.3% over what 52.5% would allow. Closing it
without the top's loss would need the tile's input budgets tightened to
what the top uses (so that the tile keeps those paths fast) or an ECO on the
top's port paths, and new whole runs; that was not attempted.
