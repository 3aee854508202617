Runs
====

One row a run that decided something. Timing is setup at SS in ps (worst
negative slack and total), hold is the worst hold slack over the corners
timed, overflow is the global router's count, DRC is the detailed router's
marker count, and area is cell area (with the SRAMs, for the tile) or
utilization. Records explain the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 9 9 9 9 14 10

   * - run
     - level
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC / area
     - record
   * - T1
     - tile
     - abdc62b
     - place
     - -112.5
     - -558.1
     - not run
     - not run
     - 55.9% util.
     - tile-place-1
   * - T2
     - tile
     - 85db933
     - place
     - -42.2
     - -144.8
     - not run
     - not run
     - 56.3% util.
     - tile-slots
   * - T3 (R5)
     - tile
     - 85db933
     - clock tree
     - -28.8
     - -30.1
     - +10.0
     - 271,126
     - 53.2% util.
     - tile-route-1
   * - T4 (R14)
     - tile
     - 85db933
     - clock tree
     - +13.9
     - 0
     - +10.0
     - 0
     - 51.8% util.
     - tile-route-1
   * - T5 (R17)
     - tile
     - 85db933
     - final
     - -15.3
     - -56.7
     - +10.8
     - 24 edges
     - 110 / 53.1%
     - tile-route-1
   * - T6 (R18)
     - tile
     - 85db933
     - sign-off
     - -11.9
     - not read
     - +2.5
     - 24 edges
     - 110 / 53.1%
     - tile-signoff-1
   * - P1
     - top
     - c673419
     - place
     - -4.9
     - -71.6
     - not run
     - 0
     - 38,503 cells
     - top-place-1
   * - T7 (R19b)
     - tile
     - 85db933
     - global route
     - +15.2
     - 0
     - +10.4
     - 0
     - 50.4% util.
     - tile-route-2
   * - T8 (R21)
     - tile
     - 38b1f60
     - final
     - +15.1
     - 0
     - +10.3
     - 0
     - 0 / 52.3%
     - tile-route-2
   * - T9 (R23)
     - tile
     - 38b1f60
     - final
     - +29.9
     - 0
     - +9.2
     - 0
     - 0 / 52.1%
     - tile-route-2
   * - T10 (R24)
     - tile
     - 38b1f60
     - sign-off
     - +22.1
     - 0
     - +8.5
     - 0
     - 0 / 52.11%
     - signoff/pending
   * - P2 (T3)
     - top
     - after c673419
     - global route
     - -150.4
     - not read
     - not run
     - 4,588
     - crossbar at centre
     - top-route-1
   * - P3 (T6)
     - top
     - after c673419
     - route
     - not read
     - not read
     - not run
     - 4 edges
     - 118,899 markers
     - top-route-1
   * - P4 (T8)
     - top
     - after c673419
     - final
     - -67.1
     - -1,638.8
     - +39.3
     - not read
     - 13,906 markers
     - top-route-1
   * - P5 (T9)
     - top
     - after c673419
     - final
     - -4.2
     - -5.5
     - +35.6
     - 5,832
     - 0 markers
     - top-route-1
   * - P6 (T10)
     - top
     - 38b1f60
     - global route
     - -237.3
     - -37,379
     - +14.4
     - 4,812
     - 57,576 inst.
     - top-route-1
   * - P7 (T10)
     - top
     - 38b1f60
     - final
     - -10.6
     - -71.6
     - +40.1
     - 0.2% of die hot
     - 0 / 57,671 inst.
     - top-route-1
   * - P8
     - top
     - 38b1f60
     - flat timing
     - -48.3
     - -291.4
     - +9.2
     - -
     - func SS / FF
     - top-route-1
   * - P9
     - top
     - 38b1f60
     - sign-off
     - no verdict
     - 
     - 
     - 
     - gatesim, rtl, lvs failed
     - signoff/pending
   * - S1
     - block RTL
     - 38b1f60
     - simulation
     - rate 8.00
     - 
     - 
     - 
     - 
     - rate-1
   * - T11
     - tile
     - 0bfcd75 + 96b31d7
     - sign-off ir
     - +29.9
     - 0
     - +13.9
     - 0
     - 0.35% IR drop
     - top-route-2
   * - T12
     - tile
     - 531ffab, flow 6351000
     - final
     - +20.5
     - 0
     - +22.8
     - 0
     - 0 / 52.3% util.
     - top-route-2
   * - P10
     - top
     - 0bfcd75, flow 6351000 without the clock lag
     - final
     - -62.8
     - -2,606.9
     - +40.8
     - not kept
     - 56,955 inst.
     - top-route-2
   * - P11
     - top
     - 0bfcd75, flow 6351000
     - final
     - +1.2
     - 0
     - +34.2
     - 5,797
     - 55,099 inst.
     - top-route-2
   * - P12
     - top
     - as P11
     - flat timing
     - -12.8
     - -648.6
     - +4.2
     - -
     - func SS / FF
     - top-route-2
   * - P13
     - top
     - e231cf2, flow 6351000
     - final
     - -72.7
     - -1,889.3
     - +28.0
     - 6,046
     - 1 marker
     - top-route-2
   * - P14
     - top
     - e231cf2, flow 6243c0f
     - final
     - +1.3
     - 0
     - +28.9
     - 4,183
     - 0 / 52,870 inst.
     - top-route-2
   * - P15
     - top
     - as P14
     - flat timing
     - -38.5
     - -4,476.8
     - -7.2
     - -
     - func SS / FF
     - top-route-2
   * - P16
     - top
     - e231cf2, flow af237e4
     - final
     - -4.5
     - -4.5
     - +28.9
     - 4,183
     - 0 / 52,795 inst.
     - top-route-2
   * - P17
     - top
     - e231cf2, flow 21a5ab9
     - final
     - +5.7
     - 0
     - +28.9
     - 4,183
     - 0 / 52,795 inst.
     - top-route-2
   * - S2
     - tile
     - layout T12, bench b037df7
     - sign-off, whole
     - +20.8
     - 0
     - +9.6
     - -
     - ir: stale pending row
     - signoff-excerpts
   * - S3
     - tile
     - layout T12, bench b037df7
     - sign-off, whole, recorded
     - +20.8
     - 0
     - +9.6
     - -
     - mutants 83.3%
     - signoff-excerpts
   * - S4
     - top
     - layout P14, bench b037df7
     - sign-off, whole
     - -2.1
     - -2.6
     - met
     - -
     - 0 DRC; 14 slew misses
     - signoff-excerpts
   * - S5
     - top
     - layout P17
     - sign-off, timing checks
     - +2.7
     - 0
     - +5.1
     - -
     - 12 slew misses
     - signoff-excerpts
   * - T13
     - tile
     - cb51b1e, flow e417c8a
     - final
     - -27.5
     - -443.6
     - +14.1
     - 0
     - 0 / 52.2% util.
     - rtl-fix-1
   * - T14
     - tile
     - cmd\_ inputs 526 ps outside
     - final
     - -3.6
     - -23.3
     - +25.1
     - 0
     - 0 / 52.2% util.
     - rtl-fix-1
   * - T15
     - tile
     - cmd\_ inputs 506 ps outside
     - final
     - -3.7
     - -3.7
     - +12.8
     - 0
     - 0 / 52.2% util.
     - rtl-fix-1
   * - T16
     - tile
     - eb5d987
     - final
     - +0.7
     - 0
     - +24.1
     - 0
     - 0 / 52.3% util.
     - rtl-fix-1
   * - P18
     - top
     - 4b2aa9b on T12
     - final
     - +13.4
     - 0
     - +44.0
     - 4,988
     - 0 / 56,777 inst.
     - top-clock-1
   * - S6
     - top
     - layout P18
     - sign-off, timing checks
     - +16.1
     - 0
     - +13.0
     - -
     - 8 slew misses
     - top-clock-1
   * - G0-G8
     - top
     - 99c26c7 to 4b853e0 on T12
     - global route
     - +10.4 (G8)
     - 0
     - +15.0
     - 5 (G8)
     - 52,936 inst. (G8)
     - top-place-2
   * - P19
     - top
     - e3c9080 on T16
     - final
     - -5.0
     - -10.4
     - +39.6
     - 11
     - 0 / 59,312 inst.
     - rtl-fix-1
   * - T17
     - tile
     - e6f06a9
     - final
     - +14.9
     - 0
     - +26.5
     - 0
     - 0 / 52.4% util.
     - rtl-fix-1
   * - P20
     - top
     - e6f06a9 on T17
     - final
     - +15.6
     - 0
     - +41.5
     - 7
     - 0 / 59,520 inst.
     - rtl-fix-1
   * - H2
     - top
     - hand-off of P20
     - read back
     - -
     - -
     - -
     - -
     - all ports met
     - rtl-fix-1
   * - T18
     - tile
     - 6a551e6
     - final
     - +12.2
     - 0
     - +27.1
     - 0
     - 0 / 52.8% util.
     - rtl-fix-1
   * - P21
     - top
     - 1227e4a on T18
     - final
     - +13.7
     - 0
     - +56.0
     - 13
     - 0 / 62,319 inst.
     - rtl-fix-1
   * - T19
     - tile
     - 171e657
     - final
     - +12.8
     - 0
     - +28.4
     - 0
     - 0 / 52.9% util.
     - rtl-fix-1
   * - P22
     - top
     - 171e657 on T19
     - final
     - +13.0
     - 0
     - +44.2
     - 15
     - 0 / 61,362 inst.
     - rtl-fix-1
   * - H3
     - top
     - hand-off of P22
     - read back
     - -
     - -
     - -
     - -
     - all ports met
     - handoff-1
   * - S11
     - tile
     - layout T19
     - sign-off, whole, recorded
     - +16.4
     - 0
     - +10.5
     - -
     - SIGNOFF PASS
     - signoff-excerpts
   * - S12
     - top
     - layout P22
     - sign-off, whole, recorded (no verdict yet)
     - +8.5
     - 0
     - +15.1
     - -
     - 0 DRC; VDD 1.52%
     - signoff-excerpts
   * - T20
     - tile
     - d5067e4 on T19
     - ECO again, no hold padding
     - +10.7
     - 0
     - +9.8
     - -
     - 52.78% util.
     - tile-utilization-1
   * - T21
     - tile
     - d5067e4 + delay cells
     - final (4 threads)
     - +17.1
     - 0
     - +33.8
     - 0
     - 0 / 52.61% util.
     - tile-utilization-1
   * - T22
     - tile
     - T21 + BUFx2 on all ports
     - final (4 threads)
     - +16.3
     - 0
     - +15.0
     - 0
     - 0 / 52.31% util.
     - tile-utilization-1
   * - T23
     - tile
     - 8ff9507, 6765f2e
     - final (4 threads)
     - +11.6
     - 0
     - +25.1
     - 0
     - 0 / 52.28% util.
     - tile-utilization-1
   * - T24
     - tile
     - 6765f2e
     - final
     - +11.6
     - 0
     - +25.1
     - 0
     - 0 / 52.3% util.
     - tile-utilization-1
   * - T25
     - tile
     - 3e99230
     - global route
     - -34.8
     - -1,490.4
     - +10.6
     - 0
     - 8,357 um2 placed
     - tile-overlap-1
   * - T26
     - tile
     - 3a61e54
     - global route
     - -9.0
     - -31.4
     - +10.6
     - 0
     - 8,194 um2 placed
     - tile-overlap-1
   * - T27
     - tile
     - 65ca7ba
     - global route
     - -15.2
     - -326.7
     - +11.0
     - 0
     - 8,087 um2 placed
     - tile-overlap-1
   * - T28
     - tile
     - 26fa645
     - global route
     - -20.6
     - -690.3
     - +6.2
     - 0
     - 0 / 8,156 um2 placed
     - tile-overlap-1
   * - T29
     - tile
     - 5929d3b
     - final
     - -26.4
     - -735.3
     - +26.8
     - 0
     - 0 / 8,174 um2 placed
     - tile-overlap-1
   * - T30
     - tile
     - 3ffda3e
     - final
     - -5.3
     - -22.9
     - +30.9
     - 0
     - 0 / 8,200 um2 placed
     - tile-overlap-1
   * - T31
     - tile
     - 0178b20
     - final
     - +5.1
     - 0
     - +30.2
     - 0
     - 0 / 8,170 um2 placed
     - tile-overlap-1
   * - T32
     - tile
     - f990551
     - final
     - +10.4
     - 0
     - +22.6
     - 0 (global route, +3.8 ps there)
     - 0 / 8,474 um2, 52.0%
     - bank-stall-3
   * - S15
     - tile
     - layout T24
     - sign-off, whole (its recorded row was not kept: the change was taken back)
     - +14.9
     - 0
     - +9.4
     - -
     - SIGNOFF PASS
     - tile-utilization-1
   * - P23
     - top
     - 6765f2e on T24
     - final
     - -4.3
     - -6.7
     - +54.8
     - 6 (global route)
     - 0
     - tile-utilization-1
   * - S16
     - top
     - layout P23
     - sign-off, parasitics and slack only
     - -1.3
     - -1.3
     - +21.8
     - -
     - slack FAIL (1 endpoint)
     - tile-utilization-1
   * - S13
     - tile
     - d5067e4, clean clone (T19)
     - sign-off, whole, recorded (release)
     - +16.4
     - 0
     - +10.5
     - -
     - SIGNOFF PASS
     - release-1
   * - S14
     - top
     - d5067e4, clean clone (P22)
     - sign-off, whole, recorded (release)
     - +8.5
     - 0
     - +15.1
     - -
     - SIGNOFF OPEN (goals)
     - release-1
   * - H4
     - top
     - hand-off of P22 (release)
     - read back
     - -
     - -
     - -
     - -
     - all ports met
     - release-1
   * - H5
     - top
     - hand-off of P22 (release), b3015c7
     - read back, against S14
     - -
     - -
     - -
     - -
     - all ports met
     - handoff-2
   * - H6
     - top
     - hand-off of P22 (release), 6dbe869
     - read back, against S14
     - -
     - -
     - -
     - -
     - all ports met, input medians conservative
     - handoff-2
   * - P24
     - top
     - 282211a on T26
     - global route
     - -15.1
     - -15.1
     - +15.0
     - 12
     - 56,081 inst.
     - top-overlap-1
   * - P25
     - top
     - 486e4f5 on T26
     - final
     - +10.6
     - 0
     - +2.3
     - 13 (global route)
     - 0 / 60,247 inst.
     - top-overlap-1
   * - P26
     - top
     - 51e113a on T26
     - final
     - +11.5
     - 0
     - +1.5
     - 14 (global route)
     - 0 / 61,157 inst.
     - top-overlap-1
   * - P27
     - top
     - f990551 on T32
     - final
     - +10.2
     - 0
     - +12.6
     - 141 (global route, -20.5 ps there)
     - 0 / 137,842 um2
     - bank-stall-3
   * - P28
     - top
     - a9cf8d3 on T32
     - final
     - +4.1
     - 0
     - +17.0
     - 106 (global route, -17.6 ps there)
     - 0 / 137,891 um2; flat func SS +3.1 ps (P27 -2.8), FF hold +7.1 ps
     - bank-stall-3
   * - S17
     - top
     - layout P28, fcd162e
     - sign-off, parasitics, corners, slack and electrical only (stopped in clocks)
     - +6.4
     - 0
     - +5.8
     - -
     - slack PASS (39 of 39 items)
     - handoff-2
   * - H7
     - top
     - hand-off of P28, fcd162e
     - read back, against S17
     - -
     - -
     - -
     - -
     - FF ``clk`` input setup medians +1.1 ps better than sign-off (FAIL)
     - handoff-2
   * - H8
     - top
     - hand-off of P28, 9a6a3fa
     - read back, against S17
     - -
     - -
     - -
     - -
     - all ports met, every median conservative
     - handoff-2
   * - S18
     - tile
     - 276176a, clean clone (T32)
     - sign-off, whole, recorded (first release run)
     - +11.3
     - 0
     - +6.1
     - -
     - SIGNOFF OPEN (goals: die area)
     - release-2
   * - S19
     - top
     - 276176a, clean clone (P28)
     - sign-off, whole (first release run), cut by a machine shutdown
     - +6.4
     - 0
     - +5.8
     - -
     - 21 checks passed, no verdict
     - release-2
   * - S20
     - tile
     - 2c718c5, clean clone (T32)
     - sign-off, whole, recorded (release)
     - +11.3
     - 0
     - +6.1
     - -
     - SIGNOFF OPEN (goals: die area)
     - release-2
   * - S21
     - top
     - 2c718c5, clean clone (P28)
     - sign-off, whole, recorded (release)
     - +6.4
     - 0
     - +5.8
     - -
     - SIGNOFF OPEN (goals: die area; levels: the tile OPEN)
     - release-2
   * - H9
     - top
     - hand-off of P28 in the release run, 2c718c5
     - read back, against S21
     - -
     - -
     - -
     - -
     - all ports met, every median conservative
     - release-2
   * - T33
     - tile
     - 6d1dc82
     - global place, stopped at the scan stitch (7,117 flops need chains of 1,017)
     - -
     - -
     - -
     - -
     - -
     - bank-stall-4
   * - T34
     - tile
     - f90992b
     - final
     - +10.1
     - 0
     - +33.2
     - 0 (global route, -0.6 ps there)
     - 0 / 8,762 um2, 51.9%
     - bank-stall-4
   * - P29
     - top
     - f90992b on T34
     - final
     - +4.4
     - 0
     - +22.3
     - 23 (global route, -31.5 ps there)
     - 0 / 142,964 um2
     - bank-stall-4
   * - S22
     - tile
     - 40e5091 (T34)
     - sign-off, whole, recorded (release 1.2)
     - +10.9
     - 0
     - +10.0
     - -
     - SIGNOFF OPEN (goals: die area)
     - release-3
   * - S23
     - top
     - 40e5091 (P29)
     - sign-off, whole, recorded (release 1.2)
     - +13.6
     - 0
     - +8.5
     - -
     - SIGNOFF OPEN (goals: die area; levels: the tile OPEN)
     - release-3
   * - S24
     - tile
     - bfb1b59 (T34)
     - sign-off, lock, design, bench, coverage, mutants, gatesim
     - -
     - -
     - -
     - -
     - 6 passed; mutants 29 of 30, control 19 of 20
     - release-3
   * - H10
     - top
     - hand-off of P29 in the release 1.2 run, 40e5091
     - read back, against S23
     - -
     - -
     - -
     - -
     - layout and views agree; nine medians better than sign-off (FAIL)
     - release-3
   * - T35
     - tile
     - eec5271
     - final
     - -8.0
     - -
     - -
     - -
     - -
     - bank-stall-5
   * - T36
     - tile
     - f29dd73
     - final
     - -16.4
     - -
     - -
     - -
     - -
     - bank-stall-5
   * - T37
     - tile
     - af9d903
     - final
     - +11.6
     - 0
     - +28.1
     - -
     - 52.2%
     - bank-stall-5
   * - P30
     - top
     - af9d903 on T37
     - final
     - +13.7
     - 0
     - -
     - 116
     - -
     - bank-stall-5
   * - T38
     - tile
     - da66ebe
     - final
     - -2.8
     - -
     - -
     - -
     - -
     - bank-stall-5
   * - T39
     - tile
     - 1f6b807
     - final
     - +11.5
     - 0
     - +30.9
     - -
     - 52.1%, 30,089 cells at synthesis
     - bank-stall-5
   * - P31
     - top
     - 1f6b807 on T39
     - final
     - +12.1
     - 0
     - +37.9
     - 6
     - 0 / -
     - bank-stall-5
   * - T40
     - tile
     - f2bf2f6 (RTL of e2c5742)
     - final
     - -1.0 (sign-off slack +2.1)
     - -1.0
     - +32.6
     - 0
     - 0 / 8,944.7 um2, 52.53% (over the 0.5-point tolerance)
     - release-4
   * - P32
     - top
     - 70e32c0 on T40
     - final
     - +13.8
     - 0
     - +48.7
     - 130 (global route, +0.5 ps there)
     - 0 / 143,690 um2
     - release-4
   * - S25
     - tile
     - 70e32c0 (T40)
     - sign-off, whole, recorded in its build only
     - +2.1
     - 0
     - +9.9
     - -
     - SIGNOFF OPEN (goals: die area)
     - release-4
   * - T41
     - tile
     - a4c1aa6
     - final
     - -7.9 (sign-off slack +1.1)
     - -54.1
     - +33.0
     - 0
     - 0 / 8,884.9 um2, 51.63%
     - release-4
   * - P33
     - top
     - 9eb2a84 on T41
     - final
     - +14.6
     - 0
     - +55.5
     - 36 (global route, +6.0 ps there)
     - 0 / 145,193 um2
     - release-4
   * - S26
     - tile
     - 9eb2a84 (T41)
     - sign-off, whole, recorded (release 1.3)
     - +1.1
     - 0
     - +6.2
     - -
     - SIGNOFF OPEN (goals: die area)
     - release-4
   * - S27
     - top
     - 9eb2a84 (P33)
     - sign-off, whole, recorded (release 1.3)
     - +16.1
     - 0
     - +19.6
     - -
     - SIGNOFF FAIL (slack: the tile view's min period -1.31 ps; levels: the tile OPEN; goals: die area)
     - release-4
   * - H12
     - top
     - hand-off of P33 with the margins of P28, 9eb2a84
     - read back, against S27
     - -
     - -
     - -
     - -
     - layout and views agree; seven hold medians better than sign-off, up to +0.87 ps (FAIL)
     - release-4
   * - H13
     - top
     - hand-off of P33, 0c125ab
     - read back, against S27
     - -
     - -
     - -
     - -
     - every median at or below sign-off; shift FF reference offsets 2.00 ps (FAIL)
     - release-4
   * - T42
     - tile
     - trial, not committed: the second entry's bank register from registers alone
     - final
     - -11.1
     - -154.4
     - +21.9
     - -
     - 51.7%
     - release-4
   * - T43
     - tile
     - bd05dd9
     - final
     - +14.2
     - 0
     - +26.2
     - 0
     - 0 / 8,900.4 um2, 51.71%
     - release-5
   * - P34
     - top
     - 8ecad17 on T43
     - final
     - +14.9
     - 0
     - +39.3
     - 13 (global route, -11.1 ps there)
     - 0 / 145,124 um2
     - release-5
   * - S28
     - tile
     - 8ecad17 (T43)
     - sign-off, whole, recorded (release 1.4)
     - +14.1
     - 0
     - +11.0
     - -
     - SIGNOFF OPEN (goals: die area)
     - release-5
   * - S29
     - top
     - 59a153e (P34)
     - sign-off, whole, stopped at 23:42 UTC after its slack check
     - -
     - -
     - -
     - -
     - slack FAIL on a stale pending row (the tile view's minimum period now passes)
     - release-5
   * - S30
     - top
     - aa7818d (P34)
     - sign-off, whole, recorded (release 1.4)
     - +12.7
     - 0
     - +18.2
     - -
     - SIGNOFF OPEN (levels: the tile OPEN; goals: die area)
     - release-5
   * - H14
     - top
     - hand-off of P34 with the margins of P33, aa7818d
     - read back, against S30
     - -
     - -
     - -
     - -
     - layout and views agree; five medians better than sign-off, up to +0.37 ps (FAIL)
     - release-5
   * - H15
     - top
     - hand-off of P34 with margins measured on H14, 9e3e98c
     - read back, against S30
     - -
     - -
     - -
     - -
     - layout and views agree; every median at or below sign-off (PASS)
     - release-5
   * - S31
     - top
     - eff6fba (RTL of bd05dd9)
     - sign-off, --only lock,design,bench,coverage,mutants
     - -
     - -
     - -
     - -
     - passed; survivor 107 still alive (the case tried bank 1 only)
     - release-5
   * - S32
     - tile
     - eff6fba
     - sign-off, --only lock,design,bench,coverage
     - -
     - -
     - -
     - -
     - passed (15 of 15 runs)
     - release-5
   * - S33
     - top
     - 9c58344
     - sign-off, --only lock,design,bench,coverage,mutants
     - -
     - -
     - -
     - -
     - passed; control mutants 20 of 20 (107 caught by test=ordering)
     - release-5
   * - S34
     - tile
     - 9c58344
     - sign-off, --only lock,design,bench,coverage
     - -
     - -
     - -
     - -
     - passed (15 of 15 runs, lines 99.58%, branches 99.60%)
     - release-5
   * - S35
     - top
     - b112461
     - sign-off, --only lock,design,bench,coverage,mutants
     - -
     - -
     - -
     - -
     - passed (16 of 16 items; mutants 26 of 30, control 20 of 20; bench runs 41 s beside S36, noted)
     - reset-issue-1
   * - S36
     - tile
     - b112461
     - sign-off, --only lock,design,bench,coverage
     - -
     - -
     - -
     - -
     - passed (15 of 15 items, lines 99.58%, branches 99.60%)
     - reset-issue-1

runs/signoff.csv holds the figures of the release runs: the tile's of run
S28 and the top's of run S30 (release 1.4), written by the sign-off command's
``--record``, which ``make signoff`` passes to every whole run. Every
layout run from T13 and P18 on ran its stages at 8 threads, which each
stage summary prints, except the probe runs T21 to T23 (4 threads). S12
was stopped before its verdict at the end of a session; S14 is the same
layout's complete run. S19 was cut when the machine was shut down, and its
build folder was lost; S21 is the same layouts' complete run.

Runs named "after c673419" used snapshots of the top RTL taken while the
changes of commit 38b1f60 were being made; their databases are not
reproducible from a commit, and they are kept for the decisions they led to.
