Tile placement 1: input ports into counters
===========================================

The first placed tile (RTL of commit abdc62b, 16 index slots, flow of commit
c943b7e) missed 943 ps by 112.5 ps at SS, with estimated parasitics, scan
flops, clock gates, 5% OCV and 30 ps of uncertainty in.

Every failing path started at an input port whose outside budget is 522 or
566 ps, so only about 300 to 370 ps remained inside the tile::

  xbar_src_ready_i -> u_permute_read.count_q      -112.5 ps   9 levels
  cmd_valid_i      -> u_command.count_q[3]         -88.3 ps   9 levels
  xbar_dst_addr_i  -> u_permute_write entry data   -26.4 ps   8 levels
  lsu_st_req_addr_i -> u_store entry field         -12.3 ps

The counters computed count + push - pop with adders behind the port, and
the bank map's adder ran on the unregistered address. Register-to-register
paths met.

Fix. The crossbar source and store response leave through two-entry output
buffers, so the ready inputs reach only those buffers. The command queue
keeps a thermometer occupancy with precomputed next values, the prefetch
counters select precomputed values, and the load and crossbar destination
buffers store the raw address and map the bank at the head.

=========================  ===========  ===========
run                        WNS (ps)     TNS (ps)
=========================  ===========  ===========
before (abdc62b)           -112.5       -558.1
after, 16 slots            -36.1        -323.5
after, 24 slots (85db933)  -42.2        -144.8
=========================  ===========  ===========

The 16-slot figure comes from a copy of the final RTL at 16 slots. Not run at
the time: hold, the clock tree, routing.
