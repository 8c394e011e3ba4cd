Closure: run8 to run10
======================

run8, run9 and run10 are each one ``make signoff`` from a clean clone of
main with an empty build folder, on eight OpenROAD threads pinned to eight
cores::

   make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS=--record     # run8, commit 83159b7
   make signoff CPUS=8-14 THREADS=8 SIGNOFF_FLAGS=--record    # run9, commit 07c9542
   make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS=--record     # run10, commit 7f9c7fc

All three take the RTL of 1338017, which registers the register file's
write strobes (the specification, RTL freeze), and synthesize it to 55,577
logic cells. run8 was the first run of the flow described below. It failed
setup after its ECO round, three SRAM clock pins arrived after the register
mean, and the timing correlation read one input's hold 0.029 ns apart.
run9 carries the ECO fix and an earlier aim for the SRAM clock pins, which
picked the same nets as run8. run10 carries the fixes of all three. The
placement is the same in all three (72,892 cells at the same slack), since
the thread count is pinned. The sections follow the classes of miss.

The flow against sign-off
-------------------------

Sign-off extracts with the kit's rules once and times the slow corner with
the wire capacitance times 1.12, the fast corner times 0.88 (``corners``:
"IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
times 1.12 and 0.88"). It reads the flow platform's standard-cell Liberty.
Up to run7x the flow read the kit's later Liberty release, estimated wires
with the platform's nominal per-layer values, and its ECO read a nominal
SPEF. Three ECO rounds with growing setup margins chased that gap.

Every stage now reads the platform's Liberty and scales the estimates per
corner (``flow/corner_rc.tcl``), and extraction writes a SPEF for each
corner with the same factors. ``flow/endpoints.tcl`` lists the flow's worst
20 setup endpoints at slow and hold endpoints at fast, and
``scripts/correlate_endpoints.py`` compares them with a sign-off run's
slacks. On run7x's final database, against its complete sign-off run:

.. list-table::
   :header-rows: 1

   * - flow settings
     - worst setup, flow / sign-off (ns)
     - largest difference, 20 setup and 20 hold endpoints (ns)
   * - run7x's (kit Liberty, nominal SPEF)
     - +0.099 / -0.204
     - 0.313
   * - now
     - -0.204 / -0.204
     - 0.000

``make signoff`` runs the comparison on the final database as an own check
(``check-correlation``, bound 25 ps). Its bad case in
``tests/cases/correlate_bad`` fails on a 0.1 ns difference.

Setup
-----

run7x missed by 0.204 ns at 8 endpoints from ``u_regs.addr`` to the channel
registers, whose write enables were decoded from the captured address in the
write cycle. The RTL now decides them in the check cycle (1338017, proven
cycle-identical to the frozen register file at every output).

run8 then missed by 0.650 ns at 64 endpoints::

   fail setup/func/slow_1p08V_125C: -0.64995 ns (at least 0), u_regs.addr[3]$_DFFE_PP_/Q to
   u_regs.line_stride_we[5]$_DFF_PN0_/D; 64 of 21090 endpoints miss, by 22.08 ns in all

The path met by 0.220 ns on the routed database (``7_route``, the flow's
view, equal to sign-off's). The ECO's repair_design held slews to the
flow's 1.0 ns bound, buffered two of the path's nets and, with buf_1 and
buf_2 barred, took a ``sg13g2_dlygate4sd3_1`` as the buffer (1.21 ns on
the path). Its timing then ran on wire-load estimates for the new nets
(EST-0027) and reported +0.083 ns, and the rerouted path missed by 0.650 ns.
run7x's failing path had the same kind of delay cell as a fanout buffer. The
ECO now holds slews to the Liberty's 2.5 ns, which sign-off judges, and bars
delay cells until the hold repair. On run8's routed database that round left
setup at +0.220 ns and brought hold from +0.016 to +0.051 ns before
rerouting. run9 (the same placement and tree as run8) then passed every
sign-off check with +0.171 ns of setup slack, and so did run10: its ECO
round added 12 cells and rerouted 24 nets, and sign-off gives +0.071 ns at
57 of 57 slack items.

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - run7x
     - run8
     - run10
   * - placement (estimates)
     - -0.009
     - +0.003
     - +0.003
   * - after the tree and its repair
     - +0.050
     - +0.054
     - +0.054
   * - global route
     - -0.015
     - +0.008
     - +0.031
   * - routed, extracted
     - -2.370 (run6)
     - +0.220
     - +0.240
   * - sign-off
     - -0.204 after three ECO rounds
     - -0.650 after one
     - +0.071 after one (+1.429 typical, +1.620 fast)

Hold
----

Hold repair before routing aims at 0.1 ns at the fast corner and the ECO at
0.05 ns. Sign-off's hold slack was +0.059 ns in run7x, +0.047 ns in run8 and
+0.051 ns in run10 (fast corner; +0.110 ns at slow). The tree of small
leaves needs fewer hold buffers: 1,674 after the tree's repair in run10
against 3,036 in run7, and 1,801 in the final database against 3,132.

Recovery and removal
--------------------

run6 missed recovery by 0.205 ns through trees of ``buf_1`` that
repair_design built on the two released resets (up to 250 fF a stage,
1.4 ns a stage), and the ECO then upsized them by hand. The placement stage
now builds each reset's tree (``flow/reset_tree.tcl``): the loads are split
at the median of their wider side into groups of at most eight, each group
gets a buffer at its centre, buf_4 at the leaves, buf_8 above them and buf_16
on the levels that drive millimetre wires. ``core_reset`` has 4,727 loads and
678 buffers in five levels, ``apb_reset`` 47 loads and 7 buffers. Recovery
met by 4.40 ns at placement (ideal clocks) on the trial database, and both
recovery and removal passed at sign-off in run8, run9 and run10.

Slew, capacitance and fanout
----------------------------

run7 had one ``buf_1`` at 363.9 fF (limit 300). The slew bound of 1.0 ns now
holds in every repair before routing, SRAM read data pins whose registers
stand more than 150 um away get a buffer at placement (119 in run8), and the
ECO adds no buf_1 or buf_2. ``electrical`` passed 28 of 28 items in run8,
run9 and run10.

Clock tree
----------

The tree of run7x was ``sg13g2_buf_16`` on every level and drew 73.0 mW of
the 133.5 mW that sign-off gave the virus run. We compared variants on run7's
placement, with placement estimates and the own tree check:

.. list-table::
   :header-rows: 1

   * - variant
     - clock power, slow corner, default activity (mW)
     - insertion, slow (ns)
     - skew slow / fast (ns)
   * - run7x's: 150 um, buf_8 and buf_16, buf_16 leaves
     - 49.3
     - 2.642 to 2.973
     - 0.331 / 0.256
   * - 150 um, buf_4 leaves
     - 37.3
     - 2.656 to 3.150
     - 0.494 / 0.198
   * - 200 um, buf_4 leaves
     - 35.2
     - 2.322 to 2.824
     - 0.502 / 0.270
   * - 200 um, buf_4 and buf_8 only
     - 31.6
     - 2.466 to 2.989
     - 0.523 / 0.281
   * - 150 um, buf_8 leaves
     - 41.4
     - 2.632 to 3.148
     - 0.516 / 0.197
   * - 200 um, buf_8 leaves
     - 39.3
     - 2.327 to 2.699
     - 0.371 / 0.207
   * - 200 um, buf_8 leaves, buf_16 kept only on the trunk and wide branches
     - 34.1
     - 2.455 to 2.822
     - 0.367 / 0.182
   * - the same, every buffer sized by a load-to-input-capacitance gain of 14
     - 23.6
     - 2.973 to 4.215
     - 1.242 / 0.406

buf_4 leaves follow each cluster's load with their delay, and skew rose by
half. Sizing every buffer by its load broke the balance that the tree
builder had set. The flow takes the last row but one: 200 um rebuffering,
buf_8 leaves, and a pass after the tree that gives buf_8 to every buf_16
driving at most two loads or no buffer.

.. list-table::
   :header-rows: 1

   * - tree (final database)
     - run7x
     - run8
     - run10
   * - clock cells by master
     - 2,625 buf_16, 80 buf_8, 686 dummy-load inverters
     - 505 buf_16, 2,069 buf_8, 674 dummy-load inverters
     - the same as run8
   * - clock cell area (um2)
     - 125,605
     - 76,161
     - 76,161
   * - hold buffers
     - 3,132
     - 1,994
     - 1,801
   * - insertion, slow (ns)
     - 2.074 to 2.534
     - 2.001 to 2.559
     - 1.992 to 2.560
   * - insertion, fast (ns)
     - 0.982 to 1.227
     - 0.852 to 1.084
     - 0.850 to 1.094
   * - skew, slow / fast (ns)
     - 0.460 / 0.245
     - 0.558 / 0.232
     - 0.567 / 0.245
   * - SRAM clock pins against the register mean, slow / fast (ns)
     - -0.093 to -0.012 / -0.039 to +0.013
     - -0.091 to +0.094 / up to +0.035
     - -0.240 to -0.065 / -0.109 to -0.019
   * - clock slew at the pins, typical, sign-off (ps)
     - 86.7
     - 77.6
     - 78.7
   * - clock power, virus run, sign-off (mW)
     - 73.0 of 133.5
     - 50.2 of 118.7
     - 50.2 of 118.7

The SRAM clock pins join, after the tree, a tree net whose arrival lies
nearest a target before the register mean at both corners. Aimed at 0.15 ns
early among the leaf input nets, routing moved them 0.07 to 0.20 ns later
against the registers, and in run8 three FIFO pins ended after the mean
(``u_fifo_9`` by 0.094 ns at slow). run9 aimed 0.25 ns early but found no
leaf net that early near the FIFOs and took the same nets. run10 takes the
input nets of every level of the ungated tree (a leaf of a clock gate's
branch had been a candidate, which would have stopped a macro's clock with
the gate), aims 0.25 ns early at slow and 0.12 ns at fast, and never more
than 0.3 ns early. The pins landed 0.20 to 0.29 ns early on placement
estimates and 0.07 to 0.24 ns early after routing.

Skew rose from 0.432 ns on placement estimates to 0.558 ns after routing in
run8 and 0.567 ns in run10, inside the 0.6 ns target by 33 ps. The earliest
sinks are the packer 1 registers in the south-east, the latest the capture
unit 9 at the south-west corner, both far from the root at the centre of
the south edge. The tree builder does not balance that distance further,
and the margin is the weakest figure of the tree. (An earlier version of
this record placed the root in the south-east. The root buffer has stood
beside the core_clk pin at the centre of the south edge in every run.)

Antennas, DRC and LVS
---------------------

No change was needed. In run8 and run10 alike: ``antenna`` 1 of 1, ``drc``
(main deck) 3 of 3 with 0 markers, ``lvs`` 11 of 11, router violations 0.
The route stage's antenna round left 3 nets in run10, which the ECO's two
antenna rounds cleared.

IR drop, power and current
--------------------------

The sign-off configuration adds the Liberty access power that the timer
leaves out of the SRAMs (0.464 mW a line FIFO, 1.380 mW a burst buffer; the
specification, Macro power in sign-off). run8's sign-off virus power is
118.7 mW, 15 mW under run7x's 133.5 mW although the macros now carry 7.4 mW
more, because the tree draws less. run10 gives the same figures.

.. list-table::
   :header-rows: 1

   * - figure (run10, typical corner)
     - value
   * - sign-off power, virus run
     - 118.7 mW: clock tree 49.6, SRAMs 9.4 (of which 7.4 added from their Liberty), other cells 59.7
   * - sign-off static drop
     - 5.28 mV, 0.44 % (limit 1.6 %)
   * - own map, VDD / VSS (``make ir``)
     - 5.29 mV (0.44 %) / 4.29 mV at 120.3 mW; 0.55 % / 0.45 % at 1.25 times the power, against 2 %
   * - hot spots (``make ir-hotspots``)
     - none; smallest margin 0.97 mV on VDD at (10, 661) um in the capture strip, 1.57 mV on VSS at (760, 411) um beside the FIFO array, led by clock buffers
   * - current density (``make current-density``)
     - nothing over the kit's limits; highest use 28.9 % in a cell's Metal1 pin, 23.7 % in a Metal1 rail, 6.9 % in a tap stub (21.9 mA)

The criterion finds no hot spot, so no strap was added. The map is
``runs/ir_virus.png`` (VDD, VSS and the power density of the virus run).

Growth by class
---------------

Cells and macros over the core area (``flow/cell_classes.tcl``), run8:

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - added
   * - global placement
     - 57.85 %
     - 62,506 cells of synthesis and scan
   * - placement repair
     - 60.80 %
     - 9,241 repair buffers (2.44 %), 320 port buffers, 694 reset tree buffers (0.31 %), 119 SRAM read data buffers
   * - clock tree
     - 62.98 %
     - 3,248 clock cells (2.12 %)
   * - repair after the tree
     - 63.83 %
     - 1,845 hold buffers (0.84 %), 24 repair buffers
   * - global route
     - 63.93 %
     - 119 hold buffers, 64 antenna diodes
   * - routed and ECO (final)
     - 63.96 %
     - 30 hold buffers, 50 antenna diodes, 3 repair buffers

run7x ended at 65.35 %, with 3.49 % in clock cells and 1.42 % in hold
buffers.

Own checks
----------

Every own check of run10's ``make signoff`` passed except the workload
power check:

::

   CLOCK TREE PASS: 0 misses
   SCAN SHIFT PASS: 9 chains, 10219 flops, 1330 cycles at 40 ns
   FLOORPLAN PASS: 0 of 7 checks failed
   PASS tm2_spacing: ... closest neighbour of a wide line over 50 um: 12.00 um
   POWER FAIL .../power/mbist_buffer.sim.log: BENCH ERROR: tests/cases/mbist_buffer.cfg is missing or incomplete
   IR HOT SPOTS PASS: 0 windows
   CURRENT DENSITY PASS: 0 over the limit, 0 other failures
   largest difference 0.0000 ns over the worst 20 endpoints of each check (bound 0.025 ns)
   MBIST FAULT PASS 10 of 10 cases as expected
   XCHECK PASS
   LEF PASS: 0 misses
   HANDOFF SDC PASS: 0 misses (func, shift and mbist)
   LIBERTY PASS: 0 misses, bound 0.050 ns

The power check had gained a second BIST window, in burst buffer 0's group,
and ran it as a bench test of the workload's own name, which has no case
file. The window now runs on the mbist bench run (0919931). The fixed
script on run10's database, by hand with the same arguments:

.. list-table::
   :header-rows: 1

   * - workload (5 us window, typical corner)
     - total (mW)
     - SRAMs (mW)
   * - virus
     - 120.33
     - 9.12
   * - sustained
     - 83.59
     - 8.98
   * - BIST, line FIFOs 0 and 1
     - 75.68
     - 8.19
   * - BIST, burst buffer 0
     - 73.84
     - 6.85

The virus run outdraws every other workload. The FIFO pair is the heavier
BIST group, as its two macro accesses a cycle suggest.

The check of the Liberty views failed on run7x's views by up to 0.114 ns on
the early clock-to-output. The models' constraints then still set the 10 fF
port load, which the model counted into its clock-to-output tables on top
of the load that the comparison applies. Without it (4be8687) every arc of
run10's views lies within 14 ps of flat timing at slow, 5 ps at fast and
8 ps at typical, early and late alike. The views carry no derate: with the
constraints' derates flat timing moves by up to 0.27 ns of setup and
0.17 ns of hold at slow, which the integration notes state.

Release run
-----------

On run10's database, from the checkout (so that the lock is compared, the
planted BIST fault runs and the record is held to ``runs/signoff.csv``)::

   signoff run signoff/vcap.toml -D build=RUN10 --release --out build/signoff/run10_release
   PASS  lock         2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS vcap: 31 passed; not applicable: frozen, rebuilt, levels

Run times of run10 (eight threads): synthesis 67 s, placement 16 min, tree
and its repair 3 min, global route 3 min, detailed route 32 min, ECO 18 min,
sign-off about 20 min, own checks and hand-off about 30 min.

What was not checked
--------------------

- The kit's extra DRC rules and density (``decks.extra_rules = false``).
- No whole ``make signoff`` had run with the fixed power script. run11 and
  run12 did (Release 1.0: run11 and run12).
- The clock tree's skew margin is 33 ps (0.567 ns against 0.6 ns at slow).
