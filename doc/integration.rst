Himeji-VCAP integration notes
=============================

The block ``vcap`` is delivered as one hard macro with a die of 2,264.16 x
1,625.40 um in IHP SG13G2. It contains twelve SRAM macros and one
supply domain (VDD, VSS). Video enters on the west edge, the AXI4 write
master is on the east edge, APB4 and the interrupts are on the north edge,
and clock, reset and test pins are at the centre of the south edge. Ports,
registers and behaviour are given in Himeji-VCAP interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional and BIST
     - scan shift
     - pin
   * - ``core_clk``
     - 120 MHz (8.333 ns)
     - 25 MHz
     - south edge, centre
   * - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``core_clk``
     - 25 MHz
     - north edge, with APB

The core_clk tree inside the block has an insertion delay of at most
3.0 ns and a skew of at most 0.6 ns over every sink, macro clock pins
included, at the slow and the fast corner. The clock reaches the registers
of the AXI, interrupt and BIST result ports within 0.25 ns of their mean
arrival. The chip balances the clock of the DRAM controller's port against
that mean arrival. The figures of the release layout (run15, extracted,
``make check-tree``) are:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, every core_clk sink (ns)
     - skew (ns)
     - mean arrival at the port registers (ns)
     - pclk insertion delay (ns)
   * - slow (1.08 V, 125 C)
     - 1.789 to 2.283
     - 0.494
     - 2.040
     - 0.790 to 0.878
   * - fast (1.32 V, -40 C)
     - 0.770 to 0.983
     - 0.213
     - 0.860
     - 0.334 to 0.381

The Liberty views carry the same latencies in their clock-to-output and
setup arcs.

APB accesses cross into core_clk and back, and an access takes about
twelve pclk cycles. core_clk must run at 0.6 times the pclk frequency or
faster from the setup phase of an access to its completion. Otherwise the
access can fail by the bridge's timeout, wait until core_clk runs again or
be performed later, and the next access can complete with the
acknowledge and read data of the one before it.

Resets
------

``rst_n`` resets the core and the AXI port, and ``presetn`` resets the APB
side. Both are active low and may be asserted asynchronously. Each is
released inside the block through its own two-flop synchronizer, so the
chip need not synchronize the release. ``rst_n`` stays low for at least
100 ns, and ``presetn`` stays low for at least 100 ns and at least six
core_clk periods. The specification derives these lengths (Resets,
Minimum length). The two need no order between them and may overlap in any
way.

- ``rst_n`` alone clears the capture units, FIFOs, lanes, packers, the AXI
  master and every register. The AXI outputs are idle and ``axi_bready`` is
  low while it is low, and APB accesses complete with ``apb_pslverr`` high.
  The APB side keeps running.
- ``presetn`` alone clears the APB bridge. ``apb_pready`` is low while it is
  low, and the core and its traffic carry on. An access that it cuts short
  has no effect or has been performed once (see Software rules).

``rst_n`` must also be the ARESETn of the DRAM controller's write port.
AXI4 resets both ends of an interface together, and the block forgets every
burst in flight when ``rst_n`` is asserted. If the two ends are reset apart,
the following goes wrong:

- Block reset alone. The DRAM port still expects beats for addresses it has
  accepted, or still owes responses. After release it takes the block's next
  beats as the rest of an old burst, WLAST no longer marks a burst boundary,
  and old responses retire new bursts, so a frame-done interrupt can rise
  before its frame is in DRAM. Responses for a channel with nothing
  outstanding are dropped and set ``ERR_STATUS.STRAY``, which catches only
  part of this.
- DRAM port reset alone. The responses owed to the block never come. Its
  count of outstanding bursts stays up, ``BUSY`` stays set and ``irq[n]``
  never rises. Once four responses are lost the master issues nothing more
  and every channel overflows. Only ``rst_n`` recovers from this.

When the DRAM controller needs a longer reset than 100 ns, ``rst_n`` must
meet the longer of the two.

``presetn`` should reset the APB master and interconnect with the block, as
usual for APB. An access that the master holds open across ``presetn``
completes with ``apb_pslverr`` high and has no effect.

Port budgets
------------

External delays count from the mean clock arrival at the block's port
registers, not from the clock pin. The block's share is what remains of the
period after the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside the block
     - inside the block
   * - AXI4 inputs and outputs
     - ``core_clk``
     - 3.75 ns
     - 4.33 ns
   * - ``irq[9:0]`` outputs
     - ``core_clk``
     - 4.2 ns
     - 3.88 ns
   * - APB4 inputs and outputs
     - ``pclk``
     - 9 ns
     - 10.4 ns
   * - ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - 4.2 ns
     - 3.88 ns
   * - ``scan_in``, ``scan_out`` in shift mode
     - ``core_clk`` (bits 7:0), ``pclk`` (bit 8), 25 MHz
     - 20 ns
     - 19.75 ns and 19.4 ns

Every AXI and APB output and every interrupt comes from a register, and no
input reaches an output through logic alone. ``irq[n]`` is a level in the
core_clk domain, so an interrupt controller on another clock must
synchronize it. ``mbist_en`` is synchronized inside the block and may come
from any clock. ``test_mode`` and ``scan_en`` are static in functional use
and held low.

The abstract LEF gives each signal pin its antenna areas on the pin's
layer. OpenROAD's abstract writer leaves them out, so the hand-off adds them
from the final database, with each cell pin's figures from the kit's cell
views (``scripts/lef_antenna.py``). An input carries the gate area of the
cell pins on its net, and an output the diffusion area of its driver. An
antenna diode on the net adds its diffusion area, and cell inputs on an
output's net add their gate area. In the final netlist every used input
drives one cell next to its pin: a port buffer, or a hold delay cell on
``axi_bid`` and ``scan_in``. ``mbist_en`` and ``pclk`` also carry an
antenna diode, and ``apb_paddr[1:0]``, ``apb_pprot[2:0]`` and
``axi_bresp[0]`` drive nothing, so their gate area is given as 0.
``make check-lef`` compares every figure with the final DEF and the kit's
cell LEF. The LEF gives no metal area for the block's own wires from a pin
to its cells, so a chip tool that adds up wire area along a net counts only
the chip's wires. The merged GDS is therefore still checked with the kit's
antenna deck.

Video inputs
------------

The 90 video pins (``vid_clk[9:0]``, ``vid_data[79:0]``) are asynchronous
to every clock of the block. Each goes straight into the first flop of a
two-flop synchronizer placed within 30 um of its pin, and ``vid_clk`` is
sampled as data. The chip must route them from the pads without retiming
and without a clock tree on ``vid_clk``.

The capture tolerates a skew of up to 9 ns either way between each data bit
and its channel's clock, measured at the block's pins. The decoder's output
skew, the board and the chip's routing from the pads all count against that
figure. Inside the block each video pin reaches its first flop within
2 ns. Channel n uses ``vid_clk[n]`` and ``vid_data[8n+7:8n]``, with
channel 0 at the north end of the west edge.

Power
-----

Supply enters only through TopMetal2 pins: a VDD and a VSS pin at each of
three sites on the north edge and three on the south edge, at x = W/6, W/2
and 5W/6 of the block width W. These twelve pins are the only feed points,
and the chip must connect every one of them to its TopMetal2 rails. Where a
chip rail wider than 5 um runs beside one of our TopMetal2 pins or straps for
more than 50 um, it keeps 5 um of spacing (TM2.bR of the kit).

The block uses Metal1 to Metal5 for signals and Metal5, TopMetal1 and
TopMetal2 for its grid over the whole core, so the chip routes nothing over
it.

The static IR drop of this level is at most 2 % (24 mV) per rail at 1.25
times the virus power, which is 1.6 % (19.2 mV) at the virus power since the
grid is linear. The figure counts from our pins, which our analysis holds at
the supply. Drops of the levels of a hierarchy add, so the chip's drop from
its pads to these pins comes on top, and the chip's IR limit must leave this
level its 24 mV share.

.. list-table::
   :header-rows: 1

   * - figure (run15, typical corner, 1.20 V)
     - value
   * - virus power, sign-off
     - 93.7 mW, 78 mA a rail
   * - current in a tap stub, largest segment, from sign-off's drop analysis
     - 17.4 mA on VDD, 13.2 mA on VSS (six taps a rail share the rail
       current, 13 mA each on average)
   * - static drop at the virus power, sign-off
     - 3.63 mV (0.30 %)
   * - the same at 1.25 times the virus power
     - 4.54 mV (0.38 %) of the 24 mV of this level

The block's drop uses less than its share. The chip may not take the
difference for itself unless its own analysis includes this level's grid.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - inputs
     - clocks
     - result
   * - scan shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both 25 MHz from their ports
     - ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``core_clk``, ``scan_in[8]``
       to ``scan_out[8]`` on ``pclk``
   * - memory BIST
     - ``mbist_en`` = 1 after reset, ``test_mode`` = 0
     - ``core_clk`` at 120 MHz
     - ``mbist_done``, then ``mbist_fail``

In scan mode every flop is on one of nine chains, the eight core chains
balanced by placement: chains 0 to 7 on ``core_clk`` hold 1,265 or 1,266 flops,
and chain 8 on ``pclk`` holds 97. A pattern needs 1,266 shift cycles at
25 MHz to fill the longest chain. ``make check-scan`` flushes a pattern
through every chain of the final netlist. The clock gates are held open through their test
enable, and both reset synchronizers are bypassed, so ``rst_n`` and
``presetn`` act straight from the pins and must be held high while the
chains shift. Each ``scan_out`` is gated with ``test_mode`` and is low in
functional use. Of the scan modes only shift is timed.

Memory BIST runs March C- on the twelve macros in seven groups and ends in
fewer than 32,000 cycles of ``core_clk`` (30,729 in simulation of the final
netlist). ``mbist_done`` then stays high until ``mbist_en`` falls, and
``mbist_fail`` is valid while ``mbist_done`` is high. ``mbist_fail`` is one
bit for all twelve macros. A tester that records the cycle in which it rises
can tell the failing group from the table in the specification (Memory
BIST). Functional traffic is held off during the test, and because it
overwrites the memories the block must be reset after it.

Software rules
--------------

- An access that ends with ``apb_pslverr`` high because a reset met it had
  no effect, but an earlier attempt that a ``presetn`` cut short may have
  been performed once. Software therefore rereads a status register before
  clearing it, because a W1C write is not idempotent, and writes a
  configuration register again.
- The five channels of a lane share one coefficient bank (channels 0 to 4
  and 5 to 9). Coefficients are written while every channel of the lane is
  disabled and not busy. Otherwise the write is refused.
- Before a frame buffer is reused, the channel is disabled and ``BUSY[n]``
  is polled until it clears. A frame that is open is closed on disable and
  its interrupt still rises. A channel that was still waiting for its first
  frame raises none. Setting ``ENABLE`` again while ``BUSY[n]`` is set is
  refused.
- ``CH_STATUS.CODE_FIXED`` and ``CODE_BAD`` are set by timing codes even
  while a channel is disabled, so a camera link can be checked before the
  channel is enabled.
- ``FRAME_BASE``, ``LINE_STRIDE``, ``STEP`` and ``OUT_WIDTH`` take effect
  at the next frame start, which the block takes when the frame's first
  header leaves the line FIFO, once the words ahead of it have drained.
  Software writes them in the vertical blanking, after the previous frame's
  interrupt.
- ``OUT_WIDTH`` and ``STEP`` are chosen with (W - 1) x s below 720. A wider
  W is not refused and still follows the formula, but its flush cycles
  exceed the channel's share of the lane, and the channel drops lines.
- After memory BIST the block is reset before functional use.
- Writes to read-only registers complete without error and change nothing.
  ``CH_DROPPED`` is cleared only by ``rst_n``.

Estimates
---------

These figures rest on typical views or on assumptions and are estimates:

- Power and IR drop are at the typical corner with activity from a zero-delay
  gate-level simulation of the virus run, so glitch power is left out.
- The SRAM power in sign-off adds the Liberty access energy at the virus
  run's access rates, which the timer leaves out. Other workloads would need
  their own figure.
- The Liberty views carry no derate, so setup and hold at the chip through
  them hold less margin than the block's own derated timing (up to 0.25 ns
  of setup and 0.15 ns of hold at the slow corner in run15). Each holds one
  clock-to-output value, which matched the early and the late flat arrival
  to within 8 ps in run15.

Changes since release 1.0
-------------------------

Release 1.1 has the same RTL, floorplan, pins and grid as release 1.0. Its
clock tree is new, so the clock latencies, the timing models and the power
have changed. The chip must balance the DRAM controller's port again and
read the new Liberty views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run12)
     - release 1.1 (run15)
   * - core_clk insertion delay, slow (ns)
     - 1.992 to 2.560
     - 1.789 to 2.283
   * - core_clk insertion delay, fast (ns)
     - 0.850 to 1.094
     - 0.770 to 0.983
   * - mean arrival at the port registers, slow / fast (ns)
     - 2.306 / 0.974
     - 2.040 / 0.860
   * - pclk insertion delay, slow / fast (ns)
     - 0.869 to 0.943 / 0.353 to 0.379
     - 0.790 to 0.878 / 0.334 to 0.381
   * - virus power, sign-off
     - 118.7 mW, 99 mA a rail
     - 93.7 mW, 78 mA a rail
   * - largest tap stub current
     - 21.9 mA
     - 17.4 mA
   * - static drop at the virus power
     - 5.28 mV (0.44 %)
     - 3.63 mV (0.30 %)

The timing models change arc by arc as follows at the slow corner
(``scripts/liberty_changes.py`` on the two releases' views, outputs at
0.01 pF). A negative change is earlier or smaller.

.. list-table::
   :header-rows: 1

   * - arcs
     - count
     - release 1.1 (ns)
     - change (ns)
   * - core_clk clock to output
     - 234
     - 2.422 to 3.232
     - -0.404 to -0.057
   * - core_clk setup
     - 213
     - -1.587 to 1.760
     - -0.417 to +0.333
   * - core_clk hold
     - 32
     - 0.510 to 1.247
     - -0.291 to +0.414
   * - pclk clock to output
     - 68
     - 1.562 to 2.008
     - +0.096 to +0.341
   * - pclk setup
     - 101
     - -0.069 to 3.069
     - -0.235 to +0.071
   * - pclk hold
     - 100
     - -0.379 to 0.050
     - -0.049 to +0.233

The core_clk outputs leave 0.06 to 0.40 ns earlier, since the tree is
shorter. The largest changes of setup and hold are on ``scan_in[2]``, which
is timed only in shift mode at 25 MHz. The APB outputs leave up to 0.34 ns
later on the new pclk tree, well inside their share of the period. The
changes at the fast corner are smaller, mostly about 0.4 times those at
slow. The abstract LEF now
carries antenna areas on its signal pins (Port budgets).

Deliverables
------------

The Makefile builds every view from a clean checkout and the final
database.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - final layout
   * - abstract LEF
     - outline, signal and supply pins, antenna gate and diffusion areas
       of the signal pins, obstructions on every layer (Port budgets)
   * - Liberty
     - timing model of the final layout, one per corner: slow (1.08 V,
       125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), each written
       with only its corner loaded and from constraints without input
       drivers, so that no arc carries a driving cell's delay
   * - netlist
     - final Verilog netlist with the scan chains, without fill, tap and
       antenna cells (``vcap.v``), and with every cell and the supply
       connections (``vcap_pg.v``)
   * - SPEF
     - parasitics of the final layout for the slow, typical and fast
       corners, the slow and fast ones with the wire capacitance times 1.12
       and 0.88 as sign-off takes them
   * - SDC
     - the constraints of each mode as read on the final layout, with every
       value resolved (``vcap.sdc`` functional, ``vcap_shift.sdc``,
       ``vcap_mbist.sdc``)
   * - IR map
     - static IR drop per rail in the virus run, with the activity it was
       computed from
