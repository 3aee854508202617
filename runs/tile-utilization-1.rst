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

The ECO stage of T19 was run again on T19's routed database with
``-hold_margin -1`` (which leaves out the padding of endpoints that meet hold
narrowly) and ``-recover`` (which gives setup slack for area when slack is
over 1% of the period above the margin). The padding had added 22.6 um2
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
hold the change; the whole runs of that commit are in the run table.
