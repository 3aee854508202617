Hand-off H5
===========

The hand-off constraints of H1 to H4 counted every port budget from the
plain mean clock arrival at the block's registers. The block's own
constraints, as sign-off reads them, count from one reference register
near that mean and take its clock late for setup and early for hold. The
two were 23 to 34 ps apart for ``clk`` at SS (H4, run record "Release 1.0
run"), tighter than sign-off on every output and looser on every input.

What changed
------------

* ``scripts/write_handoff_sdc.tcl`` picks the reference register again
  with the sign-off's own rule once the block's parasitics are read (sign-off
  reads them before the constraints), and writes its late and early arrival
  for each clock. Inputs and outputs take the late arrival for ``-max`` and
  the early one for ``-min``.
* The read-back reads the block's parasitics before the block's own
  constraints, so that they pick their register on them too, reads the
  written arrivals again at the hand-off's register, and fails where the
  two forms of the constraints are more than 2 ps apart.
* ``scripts/compare_signoff_ports.py`` compares the port slacks of the
  model (``func``) and of the block's netlist with the tiles' models
  (``shift``) with the sign-off reports' own, per mode at SS and FF. It
  fails on a missing report section or port, on a port more than 35 ps
  from sign-off and on a median of one clock, direction and check more
  than 10 ps from it. The tolerances are derived in the script.

What was run
------------

On a copy of the release build folder (layouts T19 and P22, commit
d5067e4, sign-off reports of S14)::

  make handoff HANDOFF_RUN="H5: reference register, commit b3015c7, ..."
  make -j 4 handoff-read
  make handoff-read-selftest

The layout sessions ran at 4 threads. No layout stage and no sign-off run
was made: the views other than the constraints are those of H4.

Arrival
-------

The constraints' log::

  func SS: clk late arrival 426.9 ps, early 374.1 ps at
    u_crossbar.g_out[3].u_lane.g_entry[1].data_q[21]$_DFFE_PP_/CLK
    (mean 400.5 ps, late +26.4, early -26.4)
  func SS: clk reference u_crossbar.g_out[3]...data_q[21]$_DFFE_PP_/CLK on
    the parasitics, u_mask_buffer.g_row[2].row_q[105]$_DFF_P_/CLK before them

=========  ======  ==============  ==============  ==============
clock      corner  H4 mean (ps)    H5 late (ps)    H5 early (ps)
=========  ======  ==============  ==============  ==============
``clk``    SS      400.5           426.9           374.1
``hclk``   SS      49.4            53.7            45.2
``clk``    FF      244.8           261.0           228.7
``hclk``   FF      31.7            34.2            29.2
=========  ======  ==============  ==============  ==============

Both modes give the same numbers. The timer of the read-back reads the
same registers within 0.06 ps.

Against the block's own constraints
-----------------------------------

Both forms timed on the block's netlist with the tiles' models, hand-off
minus own, for the ``clk`` inputs (the outputs read the same with the
opposite sign, and ``hclk`` is within 0.06 ps):

=====  ======  ==============  ==============
mode   corner  H4 setup, hold  H5 setup, hold
=====  ======  ==============  ==============
func   SS      +33.7, +23.0    +0.6, +1.2
shift  SS      +26.2, +27.7    +0.1, +1.6
func   FF      +20.9, +12.2    -0.6, -0.2
shift  FF      +18.3, +14.3    -0.8, +0.4
=====  ======  ==============  ==============

What is left is the timer of the read-back picking another register next
to the mean (``u_regs.u_csr.rdata_q[7]`` in ``func`` at SS, 1.2 ps earlier
in early arrival).

Against sign-off
----------------

Model minus sign-off (S14), median over the ``clk`` ports, with the range
over single ports:

======  =====  ================================  ================================
corner  check  inputs, H4 and H5 (ps)            outputs, H4 and H5 (ps)
======  =====  ================================  ================================
SS      setup  +34.5; +8.1 (+2.0 to +15.0)       -30.4; -4.0 (-15.6 to +8.3)
SS      hold   +34.8; +8.4 (+2.3 to +15.0)       -29.2; -2.8 (-13.0 to +7.3)
FF      setup  +19.3; +3.1 (-1.8 to +6.8)        -17.3; -1.1 (-6.6 to +5.4)
FF      hold   +18.3; +2.2 (-1.4 to +6.9)        -16.3; -0.2 (-6.3 to +4.8)
======  =====  ================================  ================================

The ``shift`` comparison on the block's netlist reads within 1 ps of these
medians. The new comparison fails H4's constraints on 18 medians, as it
must. For H5 the outputs sit on the conservative side and the inputs do
not. Sign-off times the clock port's driver, late at the reference register
and early at the capturing one, which the hand-off cannot carry because
its models start at the pin. Its own report shows the two ends of one
input path::

  0.0394    0.0394 ^ clk_i (in)        (launch, at the reference register)
  0.0346    0.9776 ^ clk_i (in)        (capture)

That is 4.8 ps of the inputs' 8 ps at SS. The rest comes from the two
extractions and the registers picked on them (sign-off took
``u_mask_buffer.g_row[3].row_q[379]``).

Read-back
---------

The flat, model and hierarchical views meet every port. The worst port for
setup is ``seq_issue_scalar_i[49]`` at SS, +21.2 ps flat (+47.6 ps in H4),
and for hold ``ex_rd1_req_addr_i[70]`` at FF, +18.1 ps flat (+34.2 ps). The
model is within -5.86 to +0.91 ps (setup) and -7.44 to +4.86 ps (hold) of
flat timing at SS, as in H4.

Self-test
---------

``make handoff-read-selftest`` failed each check on its spoiled input, as
it must. On constraints whose late ``clk`` arrival at SS is written 20 ps
late, and on sign-off reports without the port ``seq_issue_valid_i`` at
``func`` SS and without the ``shift`` FF section::

  FAIL: func SS: clk late arrival 446.9 written, 426.86 recomputed
  FAIL: func SS: port seq_issue_valid_i is in the model view but not in sign-off's report
  FAIL: shift FF: sign-off section missing ([Errno 2] No such file or directory: ...)

The layout check failed on the LEF without that pin, as before.

Not done
--------

* The inputs are not made conservative for the clock port's driver. Adding
  its late-to-early spread to the input budgets would cover the 4.8 ps.
  H6 below does this.
* Sign-off's TT corner is not compared, and 17 AHB inputs for setup and 14
  for hold have no path of their own in sign-off's report.
* No sign-off run was made on H5's constraints. They are not read by the
  sign-off command, which reads the block's own.

H6: margins on the inputs
-------------------------

H5 left the inputs on the optimistic side of sign-off. We now give every
input budget a margin for its clock, corner and check, added to the
``-max`` delay and taken from the ``-min`` delay, so that both checks get
harder. The margin has two parts:

* The clock port's driver. The script puts the cell that drives every other
  input (``BUFx4_ASAP7_75t_R``) on the clock ports once the arrivals are
  taken, and measures how much more the late arrival at the reference
  register grows than the early one. This is 5.64 ps for ``clk`` and
  5.52 ps for ``hclk`` at SS, more than the 4.8 ps between the two ends of
  the driver in sign-off's report, because the driver's slew also slows the
  first stages of the tree, more when late. It is rounded up to 0.1 ps.
* The rest of H5's input medians against S14 once that spread is taken
  off: the largest over both clocks and modes, rounded up to 0.5 ps. This
  part comes from the two extractions and the registers picked on them. It
  is a fixed number in the script, with its source in a comment, and must
  be measured again when the layout changes.

The constraints state the margins as numbers with their sources, as in
``vperm_func_SS.sdc``::

  set clk_input_setup_margin 8.2 ;# driver spread 5.7 (measured at SS), rest 2.5 (H5)
  set clk_input_hold_margin 9.2 ;# driver spread 5.7 (measured at SS), rest 3.5 (H5)
  set_input_delay -clock clk -max [expr {613 + $clk_late_arrival + $clk_input_setup_margin}] ...

=======  =====  =====================  ===================================  ===========  ==============
corner   check  driver spread (ps)     largest H5 median (ps)               rest (ps)    margin (ps)
                ``clk``, ``hclk``                                                        ``clk``, ``hclk``
=======  =====  =====================  ===================================  ===========  ==============
SS       setup  5.64, 5.52             +8.05 (``clk``, ``func``)            2.5          8.2, 8.1
SS       hold   5.64, 5.52             +8.73 (``clk``, ``shift``)           3.5          9.2, 9.1
FF       setup  2.20, 2.16             +3.08 (``clk``, ``func``)            1.0          3.2, 3.2
FF       hold   2.20, 2.16             +2.82 (``hclk``, ``shift``)          1.0          3.2, 3.2
=======  =====  =====================  ===================================  ===========  ==============

The read-back takes the margins out before it compares the hand-off with
the block's own constraints, and it now fails where the median of any
clock's inputs reads better than sign-off. Run on H5's views, that check
fails all 16 input medians.

What was run
~~~~~~~~~~~~

On the same copy of the release build folder as H5, at commit 6dbe869::

  make handoff LAYOUT_THREADS=4 THREADS=4 HANDOFF_RUN="H6: input margins, commit 6dbe869"
  make -j 4 handoff-read LAYOUT_THREADS=4 THREADS=4
  make handoff-read-selftest LAYOUT_THREADS=4 THREADS=4

Only the constraints were written again. No layout stage and no sign-off
run was made, and the sign-off reports are still those of S14.

Against sign-off
~~~~~~~~~~~~~~~~

Model minus sign-off for the inputs, median over the ports, ``func`` (model)
and ``shift`` (block's netlist with the tiles' models):

=====  ======  =====  ====================  ====================
clock  corner  check  H5 (ps)               H6 (ps)
=====  ======  =====  ====================  ====================
clk    SS      setup  +8.05, +7.77          -0.15, -0.43
clk    SS      hold   +8.43, +8.73          -0.77, -0.47
clk    FF      setup  +3.08, +3.01          -0.12, -0.19
clk    FF      hold   +2.19, +2.27          -1.01, -0.93
hclk   SS      setup  +3.16, +2.87          -4.94, -5.23
hclk   SS      hold   +5.91, +6.95          -3.19, -2.15
hclk   FF      setup  +1.15, +1.10          -2.05, -2.10
hclk   FF      hold   +2.43, +2.82          -0.77, -0.38
=====  ======  =====  ====================  ====================

Every input median is now on the conservative side. Single ports still
scatter about it, by the two extractions, and the best reads +6.82 ps
against sign-off (``seq_vs2_written_i[6]``, setup at SS). The outputs did
not change.

Against the block's own constraints, with the margin taken out, the inputs
read as in H5 (+1.21 ps at most, ``clk`` hold in ``func`` at SS).

Read-back
~~~~~~~~~

Every port still meets in all three views:

==========================================  ===================  ===================
worst port, flat view                       H5 (ps)              H6 (ps)
==========================================  ===================  ===================
setup at SS, ``seq_issue_scalar_i[49]``     +21.22               +13.02
hold at SS, ``ex_rd1_req_addr_i[65]``       +47.00               +37.80
hold at FF, ``ex_rd1_req_addr_i[70]``       +18.07               +14.87
==========================================  ===================  ===================

The model reads these ports within 0.5 ps (setup) and 2.3 ps (hold) of the
flat view, and its error against the flat view is the same as in H5.
``make handoff-read-selftest`` passed. Besides H5's spoiled inputs it now
lowers every register's setup slack in sign-off's ``func`` FF report by
10 ps, and the check failed on it::

  FAIL: func FF: clk input setup median +9.88 ps reads better than sign-off
  FAIL: func FF: hclk input setup median +7.95 ps reads better than sign-off

Not done
~~~~~~~~

* The ``hclk`` outputs read better than sign-off for hold, by a median of
  +3.88 ps at SS and +1.57 ps at FF (35 ports, up to +7.25 ps). They get no
  margin yet, and the read-back checks only the inputs for this.
* The rest of each margin was measured on this layout (P22 against S14). A
  new layout keeps the measured driver spread but needs the rest measured
  again, and the read-back fails until it is.
* Single inputs still read up to +6.82 ps better than sign-off at SS. Only
  the medians are made conservative.
* No sign-off run was made on H6's constraints, and sign-off's TT corner is
  not compared.

H7 and H8: the overlap layouts
------------------------------

The overlap RTL moved both layouts (tile T32, block P28), so the rest of
the input margins had to be measured again, and the ``hclk`` outputs' hold
medians were still on the optimistic side.

What was run
~~~~~~~~~~~~

On the build folder of T32 and P28 (commit fcd162e, the same layouts that
the release 1.1 run rebuilt), with layout sessions at 2 threads:

* S17: the sign-off command on P28 with ``--only
  parasitics,corners,slack,clocks,electrical`` (not recorded), for its port
  slacks. Its slack check passed, 39 of 39 items (worst setup +6.4 ps at
  SS, worst hold +5.8 ps at FF). It was stopped during the clocks check,
  which the comparison does not need, to free the machine for the release
  run.
* H7: ``make handoff`` and ``make -j 3 handoff-read`` at fcd162e, with
  ``SIGNOFF_TIMING`` pointed at S17. The views are those of H6's scripts
  on the new layouts.
* H8: the same at 9a6a3fa, which carries the new margins below, then
  ``make handoff-read-selftest``.

Margins
~~~~~~~

H7 failed the read-back on two medians (``clk`` inputs for setup at FF
read +1.11 ps better than sign-off in ``func`` and +1.05 ps in ``shift``).
Its other input medians lay 0.1 to 6.4 ps below sign-off. The rest is now
the largest H7 median added to the rest that H7 carried, rounded up to
0.5 ps. The driver spread is measured again on each layout by the script
(4.9 ps for ``clk`` at SS on P28, 5.6 ps on P22).

=======  =====  =================  ==========================  ===========
corner   check  rest in H7 (ps)    largest H7 median (ps)      rest (ps)
=======  =====  =================  ==========================  ===========
SS       setup  2.5                -0.91 (``clk``, ``func``)   2.0
SS       hold   3.5                -1.53 (``hclk``, ``shift``) 2.0
FF       setup  1.0                +1.11 (``clk``, ``func``)   2.5
FF       hold   1.0                -0.13 (``hclk``, ``shift``) 1.0
=======  =====  =================  ==========================  ===========

The outputs' setup medians were all below sign-off in H7 (-1.0 to
-3.8 ps), but their hold medians were not: ``hclk`` +3.23 ps at SS and
+1.33 ps at FF, ``clk`` +0.21 and +0.25 ps at FF. Each clock's outputs now
lose a hold margin from their ``-min`` delay (``clk_output_hold_margin``,
``hclk_output_hold_margin``), its largest hold median over both modes
rounded up to 0.5 ps: at SS 0 for ``clk`` and 3.5 ps for ``hclk``, at FF
0.5 and 1.5 ps. The read-back takes the output margins out against the
block's own constraints as it does the input margins, and it now fails
where an output's hold median reads better than sign-off. Run on H7's
views that new check failed six medians, as it must::

  FAIL: func SS: hclk output hold median +3.23 ps reads better than sign-off
  FAIL: func FF: clk output hold median +0.21 ps reads better than sign-off
  FAIL: func FF: hclk output hold median +1.33 ps reads better than sign-off

Results
~~~~~~~

H8 passed the read-back and its selftest. Model minus sign-off (S17),
median over the ports, ``func``:

=========  =======  ===============  ===============  ===============  ===============
corner     check    ``clk`` inputs   ``clk`` outputs  ``hclk`` inputs  ``hclk`` outputs
=========  =======  ===============  ===============  ===============  ===============
SS         setup    -0.41            -3.00            -5.63            -2.25
SS         hold     -0.92            -0.20            -1.05            -0.27
FF         setup    -0.39            -2.62            -4.07            -1.02
FF         hold     -0.95            -0.29            -0.50            -0.17
=========  =======  ===============  ===============  ===============  ===============

Every ``shift`` median lies below sign-off too (-0.03 to -5.92 ps). The
clock arrivals at the reference registers written in H8:

=========  ======  ==========  ==========  ==============================
clock      corner  late (ps)   early (ps)  reference register
=========  ======  ==========  ==========  ==============================
``clk``    SS      502.6       440.1       ``u_crossbar.s2_addr_q[58]``
``hclk``   SS      55.4        46.3        ``u_regs.u_ahb.index_q[2]``
``clk``    FF      303.4       267.0       ``u_decode.s2_dest_max_q[2]``
``hclk``   FF      35.7        30.4        ``u_regs.u_ahb.phase_index_q[0]``
=========  ======  ==========  ==========  ==============================

The worst port for setup is ``seq_issue_vs1_i[0]`` at SS, +3.31 ps flat
(the model +3.61 ps), and for hold ``ex_rd0_req_addr_i[76]`` at FF,
+4.04 ps flat. The block's own setup at SS is +4.1 ps in the flow on P28,
so its tightest paths now run from the ports.

Not done
~~~~~~~~

* Single ports still read up to +6.4 ps (inputs) and +5.1 ps (outputs)
  better than sign-off at SS. Only the medians are made conservative.
* The margins were measured against S17, a partial sign-off run on P28.
  The comparison was run again by hand against the release run's top
  report (S19, the same layout, rebuilt from a clean clone), and its output
  was the same, line for line.
* Sign-off's TT corner is not compared, and 17 AHB inputs for setup and 14
  for hold have no path of their own in sign-off's report.
