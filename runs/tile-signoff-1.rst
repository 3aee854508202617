Tile sign-off 1
===============

The first whole sign-off run of ``vperm_tile`` (R18: layout of the RTL of
commit 85db933, flow as committed in 33c5428) ended SIGNOFF FAIL, with 15
checks passing and 13 failing. Every failing item is listed in
signoff/pending. The key lines:

* slack: setup/func/SS -11.9 ps, xbar_src_ready_i to the enable of an output
  buffer's clock gate, which is clocked about 100 ps before its registers;
  hold passes at every corner;
* electrical: 21 scan input pins over the 320 ps slew limit, worst 411 ps,
  from long scan hops, with no repair after routing;
* routing: 110 router markers; drc: 7 spacing hits (M4.S.2, M5.S.2,
  V4.S.1-2-3), router leftovers; lvs: 17 shorts;
* bench, coverage, mutants: the top-level bench failed on the RTL (a read of
  0x56500818 where 0 was expected after an AHB write, and the errors run);
* gatesim: every run failed with a ready high three edges into the core
  reset;
* power and ir: not measured, because the workload failed on the final
  netlist;
* rtl: the working tree's RTL had moved on during the run.

======================  =========  =======================
figure                  value      limit
======================  =========  =======================
setup WNS, SS           -11.9 ps   0
hold WNS                +2.5 ps    0
final utilization       53.1%      52% (placed 51.1%)
router markers          110        0
run time                32 min
======================  =========  =======================
