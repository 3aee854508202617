An issue handshake at each edge of a core reset's assertion (S35, S36)
======================================================================

The fault
---------

The sequencer interface's issue register (``u_seq_if.issue_valid_q``)
loads ``seq_issue_valid_i`` and the ready at every edge and is cleared by
the reset of the top's regions. The interface (section Core reset) lets
an issue handshake complete at edges a1 to a4 of a core reset and ends
such an instruction without ``seq_done_o``. A handshake at a3 is the last
that the register takes before the reset reaches it at a4.

On a copy of the RTL with the clear of that register removed
(``vperm_seq_if.v`` line 56, ``issue_valid_q <= 1'b0;`` replaced by an
empty statement), the register holds the a3 handshake through the reset.
Decode leaves reset at e5 together with it and takes the held valid with
the fields that the port shows at e4, so the instruction is performed
after the release although it was ended by the reset. At the block's
ports this shows as a written count, a ``seq_done_o`` pulse of an id that
is not in flight, and a completed slide in SLIDE_COUNT.

Before commit b112461 every bench run passed on that copy: the reset case
of ``test=hazards`` hands its instruction over at a2, after which the
register is loaded low at a3; the other reset cases issue well before
the reset or while the ready is low.

The case
--------

b112461 adds to ``test=resets`` one slide (``vslidedown``, v9 from v17,
vl 256, LMUL 1) presented so that its handshake falls at a1, a2, a3 or
a4, and one presented for a5, where the ready is already low. For each,
the bench checks that the handshake fell at the edge meant, and then, for
twice the ready's rise plus the slide's issue-to-done bound after
``rst_ni`` rises, that no ``seq_done_o``, ``seq_error_o`` or written count
appears for a1 to a4 and that the a5 slide completes; SLIDE_COUNT must
then read 0 (a1 to a4) or 1 (a5). Nothing else is issued in the window,
and the driver leaves the slide's fields on the port.

Results
-------

``test=resets`` at seed 1, run directly (not through the sign-off
command) on the RTL and on the copy with the clear removed:

.. list-table::
   :header-rows: 1

   * - RTL
     - testbench's simulator
     - simulator of the sign-off command's bench, built by hand
   * - rtl/ at b112461
     - BENCH PASS, 19,621 cycles, 47 instructions completed
     - not run on its own; the sign-off command's bench runs passed (S35,
       S36)
   * - clear removed
     - BENCH FAIL, 35 errors: the first at a3, ``seq_vd_written_o`` 1 in
       cycle 24 after ``rst_ni`` rose, then id 0 completed while not in
       flight, and SLIDE_COUNT 1
     - BENCH FAIL, 35 errors, the same first failure

Before the case, both the RTL and the copy passed ``test=resets`` in the
testbench's simulator (18,626 cycles, 46 instructions completed). Only
the a3 edge fails on the copy, as the register's timing predicts.

The sign-off command at b112461, S35 beside S36 on the 15 cores:

* S35, the top, ``--only lock,design,bench,coverage,mutants -j 10``:
  SIGNOFF PARTIAL with all five checks passed; bench 16 of 16 items, lines
  98.644%, branches 99.272%, mutants 26 of 30 (86.667%) with the four
  survivors that the README lists, control 20 of 20. The bench check noted
  that its runs took 41 s in all, over the 40 s that the command asks for
  so that its netlist and mutant runs stay short. The same twelve runs took
  38.5 s in a ``make bench`` with the same case (beside one compile)
  and 35.5 s in S36; ``test=resets`` took 4.2 to 5.3 s of them, of which
  the new case is about a twentieth by its cycles (995 of 19,621).
* S36, the tile, ``--only lock,design,bench,coverage -j 4``: SIGNOFF
  PARTIAL with all four checks passed; bench 15 of 15 items, lines
  99.581%, branches 99.598%.

``.ci/run`` from a clean clone of b112461 with an empty HOME passed in
31 minutes (1,885 s), beside a simulator build of 8 threads for most of
that time; its bench checks noted 45 s (top) and 43 s (tile) for the
twelve runs.

The sign-off command's mutation check draws its own mutants. Of S35's 30,
none is the fault above (its one mutant in ``vperm_seq_if.v`` inverts
``error_q[3]`` and is caught by ``test=smoke``), so the check's scores do
not show this case. No RTL, constraint or flow input changed, so the
layouts T43 and P34 and the figures of release 1.4 stand. The case has
run on the RTL only: the netlists' bench runs (gate-level simulation in
S28 and S30) predate it.
