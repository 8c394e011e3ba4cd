Runs
====

One row a run of the flow on the full design. Each run is named after its build
folder. Setup figures are at the slow corner (1.08 V, 125 C) with 5 % derates
and 0.25 ns uncertainty, hold at the fast corner, from placement estimates of
the wires unless the stage says otherwise. A dash means the stage was not run.

.. list-table::
   :header-rows: 1

   * - run
     - RTL (commit)
     - stage reached
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cells / utilization
     - record
   * - vcap-1
     - top wired at 08:31, before 1ccb562 was completed (not committed)
     - trial tree, global route estimate
     - placed -0.577 / -14.7; after tree -0.775 / -188
     - -0.388 (after tree, unrepaired)
     - 950 (GR estimate)
     - \-
     - 69,682 / 52.9 %
     - place_trial.rst
   * - run2
     - acd757a
     - trial tree
     - placed -0.908 / -24.3; after tree -1.029 / -251
     - -0.275 (after tree, unrepaired)
     - \-
     - \-
     - 69,337 / 53.2 %
     - place_trial.rst
   * - run3
     - 16b5a07
     - placement
     - placed -0.939 / -28.9
     - \-
     - \-
     - \-
     - 70,351 / 53.2 %
     - place_trial.rst
   * - run4
     - c6edceb
     - trial tree
     - placed -0.004 / -0.004; after tree -1.070 / -80.1 (unrepaired)
     - -0.319 (after tree, unrepaired)
     - \-
     - \-
     - 71,287 / 53.6 %
     - place_trial.rst
   * - run5
     - c6edceb RTL, flow of 21c9d19
     - global route, stopped
     - after tree repair +0.050 / 0.000
     - +0.100
     - did not converge (2,904 in a short route)
     - \-
     - 77,995 / 53.6 %
     - route_first.rst
   * - run6
     - c6edceb RTL, flow of f04d842 and the first ECO
     - routed, ECO, full sign-off run
     - sign-off -2.370 / -13.03 before the ECO, -1.282 / -1.318 after it
     - met at sign-off
     - 0
     - router 0, main deck 0
     - 377,200 with fill / 53.6 %
     - route_first.rst
   * - run7
     - f52c91d
     - routed, two ECO rounds, full sign-off run
     - sign-off -0.441 / -0.989 (7 endpoints)
     - +0.059 at sign-off
     - 0
     - main deck 0, router 0, antenna 0
     - 78,394 without fill / 53.6 % placed, 65.3 % final
     - route_first.rst, signoff_run7.rst
   * - run7x
     - f52c91d
     - run7 with a third ECO round, full sign-off run
     - sign-off -0.204 / -1.14 (8 endpoints)
     - +0.059 at sign-off
     - 0
     - main deck 0, router 0, antenna 0
     - 78,408 without fill / 53.6 % placed, 65.4 % final
     - signoff_run7.rst
   * - run8
     - 1338017, flow of 83159b7
     - make signoff from a clean clone, one ECO round, full sign-off run
     - sign-off -0.650 / -22.08 (64 endpoints, write strobes); routed +0.220 before the ECO
     - +0.047 at sign-off
     - 0
     - main deck 0, router 0, antenna 0
     - 78,333 without fill / 63.96 % final
     - closure.rst
   * - run9
     - 1338017, flow of 07c9542
     - make signoff from a clean clone, one ECO round, full sign-off run; stopped in the own checks
     - sign-off +0.171 (57 of 57 slack items)
     - +0.047 at sign-off
     - 0
     - main deck 0, router 0, antenna 0
     - same placement as run8
     - closure.rst
   * - run10
     - 1338017, flow of 7f9c7fc
     - make signoff from a clean clone, one ECO round, full sign-off run, SIGNOFF PASS; release run on it
     - sign-off +0.071 / 0 (slow), +1.429 typical, +1.620 fast
     - +0.051 at sign-off (fast), +0.110 (slow)
     - 0
     - main deck 0, router 0, antenna 0
     - 78,149 without fill / 63.87 % final
     - closure.rst
   * - run11
     - 1338017, flow of c7dae10
     - make signoff from a clean clone, every own check passing, SIGNOFF PASS; release run on it
     - sign-off +0.071 / 0 (slow), same as run10
     - +0.051 at sign-off (fast), +0.110 (slow)
     - 0
     - main deck 0, router 0, antenna 0
     - 78,149 without fill / 63.87 % final, GDS identical to run10's
     - release.rst
   * - run12
     - 1338017, flow of 748b483 (release 1.0)
     - make signoff from a clean clone, every own check passing, SIGNOFF PASS; release run on it
     - sign-off +0.071 / 0 (slow), +1.429 typical, +1.620 fast
     - +0.051 at sign-off (fast), +0.110 (slow)
     - 0
     - main deck 0, router 0, antenna 0
     - 78,149 without fill / 63.87 % final, GDS identical to run10's
     - release.rst
   * - run13
     - 1338017, flow of 7bd4367 (designed clock tree, first version)
     - make signoff from a clean clone; SIGNOFF FAIL on clocks (clock-pin slew 175.67 ps at typical on 175 pins), own tree check failing (two SRAM pins after the mean at fast), every other check passing
     - sign-off +0.183 / 0 (slow)
     - +0.060 at sign-off (fast), 1,409 hold buffers
     - 0
     - main deck 0, router 0, antenna 0
     - 76,505 without fill / 62.29 % final
     - clock_power.rst
   * - run14
     - 1338017, flow of 38c8cdf (designed clock tree with the balance on global routes, TREE=designed)
     - make signoff from a clean clone; SIGNOFF FAIL on antenna (u_mbist.all_ones[3], Metal2 ratio 467), own tree check failing (u_fifo_9 clock pin 0.001 ns after the mean at fast), every other check passing
     - sign-off +0.148 / 0 (slow)
     - +0.050 at sign-off (fast), 1,311 hold buffers
     - 0
     - main deck 0, router 0, antenna 1 after the ECO's three rounds
     - 76,421 without fill / 62.24 % final
     - clock_power.rst
   * - run15
     - 1338017, flow of 297c3e7 (release 1.1: designed clock tree, SRAM pin trim and antenna chains in the ECO)
     - make signoff from a clean clone, every own check passing, SIGNOFF PASS; release run on it
     - sign-off +0.131 / 0 (slow), +1.711 typical, +1.813 fast
     - +0.037 at sign-off (fast), +0.179 (slow), 1,313 hold buffers
     - 0
     - main deck 0, router 0, antenna 0
     - 76,438 without fill / 62.25 % final
     - clock_power.rst, release.rst
   * - run16
     - 28cfc82 (release 1.2 RTL, clock gating), flow of 28cfc82, then the tree fixes of attempts 2, 3 and 5 and the spare cells (c63f3de)
     - attempts 1 to 3 stopped in the tree's SRAM step; attempt 5 to the final stage (trial, no sign-off); make power failed on the final netlist
     - placed +0.001 / 0 (slow); global routes +0.046 / 0; after the ECO +0.076 / 0 (flow's own)
     - +0.051 after the ECO (flow's own, fast), 1,786 hold buffers
     - 0
     - router 0, antenna 0
     - 64.11 % final with 157 spare groups (limit 63.96 %)
     - clock_gating.rst
   * - run16-t1, run16-t2
     - 28cfc82, flow of c63f3de with the gated branches' drive and middle buffers sized on global routes (t2 also with 20 ps a leaf size step); from run16's placement, seven threads
     - global route (t2 the balance only); dropped
     - global routes +0.036 / 0 (t1)
     - +0.095 (t1, global routes)
     - 0
     - \-
     - 1,035 and 940 leaves of buf_8
     - clock_gating.rst
   * - run16-t3
     - 28cfc82, flow of f90d3d8 (clock wire estimate from the tree's layers); from run16's placement, seven threads
     - final database, tree check failing on the two burst buffer pins (0.311 and 0.316 ns early at slow); no sign-off
     - global routes +0.045 / 0; after the ECO +0.055 / 0 (flow's own)
     - +0.052 after the ECO (flow's own), 1,505 hold buffers
     - 0
     - router 0, antenna 0
     - 63.97 % final, 157 spare groups
     - clock_gating.rst
   * - run16-t5
     - 28cfc82, ECO of 8a314dc (own buffer for an early SRAM pin) on run16-t3's routed database, seven threads
     - final database, tree check passing (skew 0.444 ns at slow); no sign-off
     - +0.055 / 0 after the ECO (flow's own)
     - +0.052 after the ECO (flow's own)
     - 0
     - router 0, antenna 0
     - 63.97 % final, 157 spare groups
     - clock_gating.rst
   * - run17
     - 28cfc82, flow of f90d3d8
     - make signoff from a clean clone; SIGNOFF PASS, own tree check failing (two burst buffer pins early at slow), every other own check passing; virus 103.7 mW and clock tree 35.2 mW at sign-off over their bounds
     - sign-off +0.058 / 0 (slow)
     - +0.054 at sign-off (fast), 1,505 hold buffers
     - 0
     - main deck 0, router 0, antenna 0
     - 79,827 without fill / 63.97 %
     - clock_gating.rst
   * - run17-t6
     - 28cfc82, flow of deb58d0 with leaves of at most buf_4 and no early limit in the SRAM step (trial only); from run17's placement, four threads
     - global route; clock cells 21.65 mW against run17's 24.28 mW (typical, every gate open), skew 0.568 ns at slow, tree check failing
     - global routes +0.002 / 0
     - +0.087 (global routes), 1,182 hold buffers after the tree's repair
     - 0
     - \-
     - 1,272 gated leaves of buf_2 and buf_4
     - clock_gating.rst
   * - run18-t7, run18-t8
     - 28cfc82, flow of deb58d0 with every register as the tree's aim and no early limit in the SRAM step (t8 also leaves of at most buf_4); from run18's placement, seven threads
     - global route; clock cells 23.95 and 21.70 mW against run18's 24.02 mW (typical, every gate open); skew 0.600 and 0.719 ns at slow, tree check failing; dropped
     - global routes -0.012 / -0.032 (t7), +0.037 / 0 (t8)
     - +0.059 and +0.078 (global routes); 1,179 and 1,105 hold buffers after the tree's repair
     - 0
     - \-
     - \-
     - clock_gating.rst
   * - run18
     - 28cfc82, flow of deb58d0 (release 1.2 candidate), seven threads
     - make signoff from a clean clone; SIGNOFF PASS, every own check passing; virus 103.1 mW and clock tree 34.8 mW at sign-off over their bounds, so not released
     - sign-off +0.093 / 0 (slow), +1.441 typical, +1.632 fast
     - +0.055 at sign-off (fast), +0.165 (slow), 1,550 hold buffers
     - 0
     - main deck 0, router 0, antenna 0
     - 79,746 without fill / 63.91 %
     - clock_gating.rst
   * - spares-1
     - 1338017, flow with the spare cells (before the tree changes of run16), three threads
     - final database; no sign-off run
     - flow's own +0.066 after the ECO
     - flow's own +0.052 after the ECO
     - 0
     - router 0, antenna 0
     - 63.19 % final, 157 spare groups (33,898 um2)
     - clock_gating.rst

   * - run19
     - 12c6e8e (three padding runs with counts), eight threads
     - make signoff from a clean clone; stopped in the tree stage (a tap without registers, Tcl domain error)
     - placed +0.002 / 0
     - \-
     - \-
     - \-
     - 81,842 placed; logic cells 61,708 at synthesis
     - runt_line.rst
   * - run20
     - 12c6e8e, flow of c1f9878, eight threads
     - make signoff from a clean clone; stopped in the balance stage (the same tap, without a load); CI's floorplan check on the same RTL failed at 56.8 %
     - placed +0.002 / 0
     - \-
     - \-
     - \-
     - 81,842 placed
     - runt_line.rst
   * - run21
     - f85bd88 (two padding runs), flow of be115a4, eight threads
     - make signoff from a clean clone; SIGNOFF FAIL on slack alone (setup -0.132 ns, 41 endpoints in lane 0, from an ECO fanout buffer on a net with antenna diodes); every other check passed
     - sign-off -0.132 / -2.539 (slow); flow's own +0.166 before the ECO's route
     - +0.034 at sign-off (fast)
     - 0
     - main deck 0, router 0, antenna 0
     - logic cells 58,840 at synthesis; 55.8 % at the floorplan check
     - runt_line.rst
   * - run21b
     - f85bd88, flow of 8cc9d23; run21's clone and build folder, from the ECO stage on, seven threads
     - make signoff again in that folder; SIGNOFF PASS with 29 checks, every own check passing; release 1.2's virus power targets missed as in run18
     - sign-off +0.174 / 0 (slow), +1.691 typical, +1.804 fast
     - +0.034 at sign-off (fast), +0.183 (slow), 1,113 hold buffers
     - 0
     - main deck 0, router 0, antenna 0
     - 65.0 % final; 55.8 % at the floorplan check
     - runt_line.rst
