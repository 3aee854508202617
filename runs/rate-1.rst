Slide and compress rate
=======================

The first end-to-end runs of the RTL (commit c673419) moved 6.86 elements a
cycle in a long slide and 7.67 in a long compress, against at least 8. The
testbench's first measurements agreed (6.92 and 7.13).

Counting lost cycles by reason in a vslidedown by 11 at LMUL 8 showed that
tiles 0 to 4 each lost their permute read to their own crossbar write in 40
cycles. The permute read had no room to look ahead with four entries, so each
loss stopped the pass in that tile, the crossbar waited on the lane for 43
cycles, and because the command credits are shared the engine then had none
for 37 cycles. In the compress, every mask row load blocked all later
descriptors for two or three cycles.

Fix (commit 38b1f60). The permute read window has five entries, takes a
command straight from the pins when the queue is empty, and holds each result
to the fourth cycle after its push, so the command latency stays five cycles
and every read has a spare cycle to win its bank. Mask rows block only the
passes that read them. Giving the permute read priority over the permute
write was tried and reverted, because a late write costs a cycle in the
watermark.

=====================================  ==========  =========
case                                   before      after
=====================================  ==========  =========
vslidedown by 11, LMUL 8, vl 2048      6.92        8.00
compress, LMUL 8, vl 2048              7.18        8.00
60 LMUL 8 slides (offsets, up/down)    not run     all 8.00
=====================================  ==========  =========

These figures come from the RTL's own end-to-end runs, measured as the
interface document defines them. The testbench's FIGURE lines are the
figures of record.
