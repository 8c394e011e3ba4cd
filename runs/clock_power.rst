Clock-tree power
================

Release 1.0 (run12) spends 50.2 mW of the 118.7 mW that sign-off gives the
virus run in the core_clk and pclk trees. This record measures where that
power goes, describes the trees that we designed to cut it, and compares
release 1.0 with release 1.1.

Where release 1.0's clock power goes
------------------------------------

``make clock-power`` (``flow/clock_power.tcl`` and
``scripts/clock_power.py``) walks each tree from its port and books every
clock cell's internal, switching and leakage power at the typical corner,
with the wire and pin capacitance of the net it drives, the registers'
clock-pin power and each clock gate's duty. It uses the setup of the
project's own power check, so its totals are those of that check (virus
120.33 mW), a little above sign-off's 118.66 mW. We ran it on run12's final
database with its typical SPEF and the four activity files of
``make power``. The tree cells add up to OpenSTA's Clock group within
0.0001 % in every workload.

Virus run, by role (roles of the walk: a leaf drives sinks, a dummy load
drives nothing, "gated" is below a clock gate):

========================  =====  ===========  ============  ========  =======  =======
role                      cells  internal mW  switching mW  total mW  wire pF  pin pF
========================  =====  ===========  ============  ========  =======  =======
root                          1        0.018         0.029     0.047     0.14     0.03
trunk, levels 2 to 8         39         0.53          0.34      0.87     1.25     0.73
branches, levels 9 to 14    415         6.04          4.68     10.72    12.12    14.96
leaves                     1054         9.76          7.38     17.14    16.69    26.02
dummy loads                 812         1.87          0.00      1.87     0.00     0.00
clock gates                  66         0.24          0.38      0.62     1.01     1.19
gated branches              248         3.78          2.98      6.77     8.00     9.26
gated leaves                696         6.22          6.48     12.71    24.29    13.22
pclk tree                    35         0.11          0.10      0.21     0.92     0.61
total                      3366        28.57         22.38     50.95    64.43    66.06
========================  =====  ===========  ============  ========  =======  =======

By master, in the same run:

==============  =====  ===========  ============  ========
master          cells  internal mW  switching mW  total mW
==============  =====  ===========  ============  ========
sg13g2_buf_16     556         9.72          6.47     16.19
sg13g2_buf_8     2069        18.26         15.53     33.79
inverters         674         0.35          0.00      0.35
sg13g2_slgcp_1     66         0.24          0.38      0.62
==============  =====  ===========  ============  ========

- The leaves are 58 % of the tree (29.9 mW with the gated leaves), almost
  all ``sg13g2_buf_8``. Their internal power alone is 16.0 mW.
- The ``sg13g2_buf_16`` branches cost 14.3 mW, of which the 51
  ``delaybuf_*`` that balance the tree builder's macro tree take 1.2 mW.
- The 819 dummy loads (812 on core_clk and 7 on pclk, 674 inverters and
  145 ``clkload*`` buffers) cost 1.9 mW. They balance the tree builder's
  branches and nothing else.
- Switching is 22.4 mW for 64.4 pF of wire and 66.1 pF of pins. The
  10,219 register clock pins are 28.1 pF of it, and no tree can remove them.

The registers' own clock-pin power is booked in the Sequential group
(51.9 mW in this run). Holding every other pin of each flop at its duty,
47.2 mW of it is clock-pin internal power and 3.6 mW comes from data. The
flops' clock pins therefore cost about as much as the whole tree, and only
clock gating reduces them.

============  =============  =======  ===================  ===================  =================
workload      behind a gate  gated %  mean clock activity  gated mean activity  all clock pins mW
============  =============  =======  ===================  ===================  =================
virus                  3836     37.9                1.000                1.000             46.975
sustained              3836     37.9                0.639                0.048             29.259
mbist                  3836     37.9                0.621                0.000             31.859
============  =============  =======  ===================  ===================  =================

In the sustained run the tree draws 31.8 mW of the 83.6 mW total, the
ungated tree 30.7 mW of it, and the clock pins another 29.3 mW. The
context and data gates are open about 5.6 % of the cycles.

Finding for a later RTL job. In the sustained run 2,653 ungated flops in
162 register groups toggle less than once in 100 cycles, and 2,392 never
toggle in the 5 us window. They are configuration and per-line state
(``frame_base``, ``step``, ``out_width``, ``line_stride``,
``u_regs.ch_dropped``, the packers' ``slot_len``, ``load_addr`` and
``addr_base``, the lanes' coefficient registers, ``u_axi_wr.aw_addr``).
Their clock pins cost 13.3 mW and their share of the leaves about 6.8 mW,
about a quarter of the sustained power. A clock gate on such groups is an
RTL change, and the RTL stays frozen in this job.

Tree designs
------------

Every design below keeps the root buffer beside the core_clk pin at the
centre of the south edge, the fanout limit of eight and the SRAM step of
``flow/cts.tcl``. Each was judged with ``make check-tree-placed`` at both
corners and ``make clock-power`` on placement estimates, then at global
route. Trials ran on eight (runs) or seven (trials) threads from the same
placement.

**Design A: H-tree and region trees (run13, 7bd4367).** The leaves are 58 %
of release 1.0's tree and the buf_16 branches another 28 %, so we cut the
leaf master and the number of levels, and balanced by construction rather
than with dummy loads. A repeated trunk runs from the root to the centre,
an H-tree of buf_16 in six levels reaches the centres of an 8 x 8 grid of
regions, and each region has a tap, a middle level and leaves of at most
eight registers. Each clock gate drives its own leaves through a buffer.
Gates near each other share a local buf_8, which hangs, by timing, on one of
the feeders that stand beside the H-tree's nodes. Leaves were sized buf_2 or
buf_4 by arrival.

**Design B: SRAM pins as branches (trial).** Each SRAM pin got a buffer at
the pin and was hung through the gates' local feeders, to take the pins'
wire off the region nets (the review's CT-2). The feeders' long wires gave
the SRAM paths a different share of wire delay from the registers', so the
pins led the mean by 0.08 to 0.24 ns at the slow corner but at most
0.08 ns at the fast one. Hung on their region's tap instead, they led by
0.27 to 0.41 ns. Both were dropped, and the SRAM step of ``flow/cts.tcl``
stays.

**Design C: design A with a balance on global routes (run14, 38c8cdf).**
Run13 and the trials showed three faults of design A:

- the leaves' slew bound never acted (the review's CT-1), and run13 failed
  sign-off's clock slew at 175.67 ps,
- the feeders were hooked before leaf sizing moved the mean (CT-3),
- the global routes put the FIFO array's registers and SRAM pins up to
  0.2 ns later against the rest, since clock wires detour around the
  macros, which block both vertical layers. Placement estimates do not see
  it.

Design C bounds the leaves' slew at 0.20 ns (slow), sizes the taps, leaves
and local feeders by arrival and hooks the feeders again, and adds the
stage ``5_2_balance``: a global route in a session of the slow corner alone
and the same sizing on its parasitics. Two loaded corners mix latencies at
the registers (0.10 ns early at slow on a trial's routes), which is why the
balance has a session of its own. The SRAM pins aim 0.18 ns (slow) and
0.16 ns (fast) before the mean.

Figures of each design (own tree check; clock power from
``make clock-power`` on placement estimates, sign-off's on the final
database):

==========================  ===========  ===========  ==============  ==============  ==============  ==============
figure                      release 1.0  A (run13)    B (trial, GR)   C (trial)       C (run14)       target
==========================  ===========  ===========  ==============  ==============  ==============  ==============
skew slow, placement (ns)   0.578        0.469        0.470           0.505           RUN14_SKP       0.6
skew fast, placement (ns)   0.306        0.233        0.205           0.243           RUN14_SKPF      0.6
skew slow, global route     0.556        0.546        0.667           0.466           RUN14_SKG       0.6
skew fast, global route     0.260        0.234        0.232           0.190           RUN14_SKGF      0.6
SRAM pins slow, GR (ns)     -0.27/-0.08  -0.31/-0.03  -0.35/+0.14     -0.31/-0.18     RUN14_MG        -0.3/0
SRAM pins fast, GR (ns)     -0.13/-0.01  -0.11/+0.05  -0.12/+0.07     -0.11/-0.03     RUN14_MGF       -0.3/0
clock power, placed (mW)    50.9         26.4         26.3            -               RUN14_CPP       30
==========================  ===========  ===========  ==============  ==============  ==============  ==============
