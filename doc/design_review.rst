Himeji-VCAP design review
=========================

The plan was reviewed before any design work, by reviewers who had no part
in it and who worked from the requirements and the plan alone. They worked
concrete cases through it, recomputed its budgets, and reported only faults
that they could show with a failing case. The plan was changed for every
finding, and no requirement was eased.

The last column names the test or run that checks each fix. Results are kept
with the run records, not here.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - Chroma was filtered from the same per-pixel history and phase as
       luma. At step 1.5, output pixel 2 has luma phase 0 while the chroma
       of its pair belongs at chroma position 1.5 (phase 8). Every chroma
       tap also mixed Cb with Cr, which shows even at 1:1 with the
       alternating coefficients of the virus workload. A model written from
       the same text would have agreed with the faulty RTL.
     - Cb and Cr have their own histories, advanced once per pixel pair,
       and are filtered on the chroma grid at half the position of the
       pair's even output pixel. Luma is delayed to line up with them, and
       a line ends with TAPS flush pixels. The formulas are written out in
       Himeji-VCAP interface, section Scaling.
     - ``test=scaling`` at steps 1.0, 1.5, 2.0 and 8.0 against the
       reference model, whose output on a ramp and a colour bar is checked
       by hand
   * - DR-2
     - serious
     - The end of a frame was only known from the next start-of-frame
       header, about 19 lines (1.2 ms) later. ``irq[n]`` came late, and
       never came if the camera stopped after the frame.
     - The capture writes a marker word when V rises. It becomes a tag
       behind the last burst of the field, and ``irq[n]`` rises once the
       responses outstanding at the tag have returned.
     - ``test=sustained`` checks the time of each interrupt against the
       last response of its frame, and ``test=errors`` stops a stream after
       one frame
   * - DR-3
     - serious
     - W was started by the AW handshake. A legal slave that holds AWREADY
       until it sees WVALID then never receives data, the block hangs, and
       the FIFOs fill about 9,100 cycles later.
     - The W path reads the slot from the grant on, and WVALID never waits
       for AWREADY.
     - ``test=awready`` (bench slave holds AWREADY until WVALID) and the
       message model of the AXI write path with that slave
   * - DR-4
     - serious
     - An overflow inside a line broke the framing. With a line cut at
       word 12 the lane takes the next header as a pixel and a pixel as a
       header, and bursts go to random addresses until reset. A decoder
       that sends an EAV every few pixels does the same without any AXI
       stall.
     - Lines are admitted whole. The header is written only when the whole
       line fits (361 words, 362 since R2-4), otherwise the line is
       dropped, counted and flagged. Short lines are padded and long lines
       cut inside the reservation.
     - ``test=errors``: overflow forced by an AXI stall, after which every
       line lands at its own address, and runt lines
   * - DR-5
     - serious
     - A capture write that took the line FIFO port delayed the lane's read
       by a cycle. The lane pipeline has a fixed latency, so it took stale
       DOUT, and at each collision one word was repeated and one lost,
       about 20 words a line per channel.
     - The read takes the port, and the capture word waits in a one-word
       register for at most one cycle. On the burst buffer the packer's
       write takes the port and the W path reads in free cycles.
     - scoreboard of ``test=sustained`` and ``test=virus``, an assertion
       that no capture word waits more than one cycle, and the cycle model of
       the slot pipeline
   * - DR-6
     - serious
     - A core reset alone with bursts outstanding. After release the slave
       gives the beats of the next burst to the old one, WLAST no longer
       lines up, old responses arrive with the counts at zero, and
       frame-done fires wrongly.
     - ``rst_n`` is also the ARESETn of the DRAM port, which the
       integration notes require, and the bench resets its DRAM model with
       it. A response for a channel with nothing outstanding is dropped and
       flagged.
     - ``test=reset_core``, mid-traffic with the DRAM model reset
       alongside, and ``test=errors`` injects a stray response
   * - DR-7
     - serious
     - Memory BIST on all twelve macros at once draws about 60 mW of macro
       power against about 9 mW in the virus workload, over the FIFO array
       where the virus map and the straps are light.
     - March C- runs in seven groups (FIFOs two at a time, then each burst
       buffer alone) in about 31,000 cycles.
     - ``test=mbist`` on the RTL and on the final netlist, and power of the
       BIST workload reported beside the virus and sustained ones
   * - DR-8
     - serious
     - A 100 um channel between the burst buffers could not hold packers,
       arbiter and AXI master (136 % of its area), and the 142 AXI pins did
       not fit beside it, with the buffers ending 15.5 um from the east
       edge.
     - The buffers moved to x 1250-2035 with a 150 um channel, the packers
       west of the stack, and a 165 um east strip for the arbiter, the
       master and its port registers, with the AXI pins over about 900 um
       of edge.
     - floorplan check in CI (pin sides, keep-outs), and placement density and
       global-route overflow of the first placed run
   * - DR-9
     - minor
     - One coefficient bank per lane serves five channels with their own
       frame starts, so a rewrite lands mid-frame on some channel and tears
       it.
     - A bank write while any channel of the lane is enabled (since R2-1,
       also busy) completes with PSLVERR and changes nothing. The
       specification states that a lane's channels share one filter.
     - ``test=regs``: a refused bank write changes nothing
   * - DR-10
     - minor
     - Port registers could spread over the full 0.6 ns of skew, but
       sign-off holds the registers of port paths near their mean arrival.
     - The core_clk port registers sit on balanced branches within 0.25 ns
       of their mean arrival.
     - the project's insertion and skew script after clock tree synthesis,
       at the slow and fast corners
   * - DR-11
     - minor
     - Hold padding was counted at 76 pins a macro, but the 256x64 has 139,
       which makes 1,038 delay cells in crowded channels.
     - The bit masks are tied high, since every write is a whole word and
       a partial last beat is masked by WSTRB. 590 pins need padding.
     - hold slack at both corners after repair, and the count of hold
       cells in the run record
   * - DR-12
     - minor
     - With the line ends of all channels aligned, ten 4-beat bursts
       against four outstanding and a 100-cycle response latency carry only
       0.14 beat a cycle. The last channel's FIFO backs up by about 20
       words, and both rate claims of the plan failed in this case.
     - The rates are derived with the aligned case. The sustained run
       aligns line ends, cuts horizontal blanking to the timing codes and
       uses a 100-cycle response latency.
     - ``FIGURE fifo_peak_words`` in ``test=sustained``, and the goal of
       ``overflow_words`` in every streaming run

Second reading
--------------

A later reading of the plan found five more cases. The design handles them
as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R2-1
     - serious
     - Clearing ``ENABLE`` had no defined effect on a line or a frame in
       progress, and the coefficient lock opened at once while the
       channel's data was still in the lane.
     - Disable pads the open line with black and closes the frame. A
       ``BUSY`` bit per channel stays set until its FIFO, lane context,
       slots and responses are empty. Coefficient writes and a new
       ``ENABLE`` are refused while the channel is busy.
     - ``test=errors`` disables channels mid-line, and ``test=regs`` checks the
       refusals
   * - R2-2
     - serious
     - Choosing each bit's sample farthest from that bit's own transitions
       can take a bit from the neighbouring byte. One data bit 3 ns early
       is enough to combine bits of two adjacent bytes.
     - The data is specified as centred on the rising edge of ``vid_clk``.
       Each bit's sample is chosen only within the eye around that edge,
       samples before the edge included.
     - ``test=tolerance`` with per-bit skew up to 9 ns either way, each bit
       skewed on its own
   * - R2-3
     - serious
     - When the first line of a frame was dropped, its start-of-frame flag
       was lost with it, the frame took no new shadowed configuration, and
       it overwrote the previous buffer.
     - Start-of-frame stays pending until a header is admitted.
     - ``test=errors``: channel 5 loses the first line of its second frame,
       which still starts at the next line taken, at its new base
   * - R2-4
     - serious
     - The end-of-field marker had no reserved FIFO space. A line admitted
       with exactly 361 words free left no room for the marker, and the
       frame-done event was lost.
     - A line is admitted only with 362 words free, and a marker that finds
       no room stays pending until there is.
     - ``test=errors``: at the SAV of a field's last line channel 6 holds
       151 words (line refused) and channel 7 holds 150 (line taken whole,
       marker fits), and both frames end with their interrupts
   * - R2-5
     - serious
     - An access that the APB master repeated after an APB reset could
       clear a newly set interrupt, because a W1C write is not idempotent.
     - An access whose setup phase the bridge did not see completes with
       PSLVERR and is never passed to the core. Software rereads a status
       register before clearing it after such an error.
     - ``test=reset_apb``

Burst buffers in the corners
----------------------------

The global route of run5 moved both burst buffers from the stack at the
vertical centre to the east corners of the core (specification, Floorplan).
The changed plan was read once more, from the requirements and the
specification alone, by a reviewer who had no part in it. W read path,
grant, BIST reach, power taps and the clock tree were worked through and
held. Three findings were reported.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - R3-1
     - serious
     - The specification still gave the pre-synthesis core of 2,199.8 x
       1,568.7 um, 45 um narrower than the buffers' new x range, and its
       row pitch, channel width and tap spacing came from that outline.
     - The text was stale, not the layout. The specification now gives the
       outline that the flow builds (2,244.96 x 1,602.72 um, 4,677 sites
       by 424 rows) and the figures derived from it.
     - floorplan check in CI (macros inside the core, buffers at the north
       and south edges, taps)
   * - R3-2
     - serious
     - With the plan's 0.70 mm2 of cells the outline gives 46.8 %, not the
       53 % of the requirements, and a 2,110 x 1,510 um core would fit.
     - No change. The outline was sized from the first synthesis, whose
       0.925 mm2 of cells and 0.984 mm2 of macros fill 53.0 % of it. The
       plan's estimate was the figure at fault, and the specification now
       says so.
     - ``outline`` group of the floorplan check on the placed database
   * - R3-3
     - minor
     - The specification put the AXI write data beside the burst buffers,
       which now stand 233 um beyond either end of the 900 um pin span.
     - The pins were already placed with the write data group centred on
       the vertical centre, the address above and the response below. The
       text was corrected.
     - ``pins`` group of the floorplan check

Registered write strobes
------------------------

Commit 1338017 changed the register file after the freeze. Each writable
register now has its own write strobe, decided in the check cycle together
with the refusals and registered (64 flops). The frozen file decoded the
enables from the captured address in the write cycle (specification, RTL
freeze). A reviewer who had no part in the change read its diff and the
resulting register file against Himeji-VCAP interface (Register map, Where
requests meet) and the specification (Register file and APB crossing,
Resets, A reset and an APB access). No fault was found.

The following was run on the RTL of 1338017:

- ``make -C tests/cases/regs_strobes prove`` passed (``abc pdr``, 62 s),
  and the ``bad`` task failed on ``outputs_equal`` at step 8 as intended.
- The same miter passed with TAPS = 3, 4, 5 and 6.
- Without ``setundef -init -zero`` the miter fails in step 0, because the
  flops without reset start apart in the two copies. With those six flops
  (``addr``, ``wdata``, ``strb``, ``write``, ``read_data``, ``error``) only
  assumed equal in the first cycle, it passed, and the wrong strobe still
  failed at step 8. The zero start hides no difference.
- Both register files were simulated side by side in Verilator through the
  cases below, with every output compared in every cycle. They never
  differed.
- The ``design`` and ``bench`` groups of sign-off passed, 14 of 14 and 16 of
  16 items, with all twelve bench runs.

The miter variants and the simulation were run from copies outside the
repository and are not kept.

The miter compares all fourteen output ports (674 bits) under an assertion
with a constant enable, so every output is checked in every cycle. ``abc
pdr`` converged, so the proof has no bound. The proof model samples
``rst_n`` at clock edges only, and a reset that falls inside a cycle was
checked in the simulation alone. The proof shows equality with f52c91d and
nothing more, so the cases were also checked against the interface.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``STEP`` of channel 3 written with 0x0800
     - The write is refused in the check cycle and no strobe rises. It
       completes with PSLVERR and ``STEP`` stays 0x1000.
   * - W1C of 0x007 to ``IRQ_STATUS`` with bits 0 to 2 set, ``irq_set[0]``
       in the write cycle and ``irq_set[2]`` in the check cycle
     - ``irq_status_we`` is high in the write cycle only. Bit 0 stays set.
       Bit 2 was already pending and clears with the write.
   * - W1C of ``SHORT`` to ``CH_STATUS`` of channel 2, ``st_drop[2]`` in the
       write cycle
     - ``SHORT`` clears and ``DROP`` is set.
   * - ``ENABLE`` of channel 4 set while ``BUSY[4]`` is set
     - The write is refused, and taken once ``BUSY[4]`` is clear.
   * - ``COEF`` write to lane 0 with channel 4 enabled, then to lane 1
     - The first is refused and raises no ``coef_we``. The second raises
       ``coef_we[1]`` for the write cycle with its data on ``coef_wdata``.
   * - ``rst_n`` falls in the check cycle of a write, and in the write cycle
       with the strobe already high
     - Every strobe clears with the reset and no register changes. The
       request, still high after release, is not served.
   * - two ``LINE_STRIDE`` writes back to back, then a read
     - Each write raises its strobe for one cycle, and the read returns the
       second value (0x0B80).

Designed clock tree
-------------------

The scripted clock tree (``TREE=designed``, ``flow/clock_tree.tcl`` and the
SRAM step of ``flow/cts.tcl``) was read against the specification (Timing
budgets, Clocks, resets and modes, Clock tree) and the constraints of the
three modes by a reviewer who had no part in it. Cases were timed by hand on
the placed database of the tree and on release 1.0's placed and final
databases, which share its placement. Those timings are not kept.

We found no fault in the following areas:

- fanout, where no clock net drives more than eight pins,
- the port registers,
- the shift and mbist modes, which see the same tree because the gates'
  clock arc is unconditional and ``test_mode`` reaches only their test
  enable,
- the setup of the gate enables, which improved on release 1.0 at every gate,
- the order of the script.

Four findings were reported.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - CT-1
     - serious
     - The slew bound of the leaf sizing never acts. ``worst_slew``
       (``flow/clock_tree.tcl``, line 599) passes the slew through
       ``sta::time_sta_ui``, although the timer already gives it in ns. A
       slew of 0.282 ns therefore reads as 2.8e8, and both masters take the
       same penalty at line 620. Of 1,601 leaves, 1,235 became buf_2, full
       leaves of eight sinks among them. On the placed tree 64 buf_2 leaves
       drive 500 register clock pins above the intended 0.22 ns at slow.
       The worst is 0.282 ns under ``clkbuf_g64_leaf_4``, which would give
       0.157 ns as a buf_4. At the typical corner 148 register clock pins
       under 19 buf_2 leaves of gate branches exceed the 150 ps of
       sign-off, by up to 21 ps. On release 1.0's leaf nets, routing changed
       such slews by a median factor of 0.95, so they stay above the limit.
     - Fixed in 38c8cdf. ``worst_slew`` reads the slew in ns, the bound is
       0.20 ns at slow, and the stage stops when a leaf keeps a larger slew.
       Run13, built before the fix, failed sign-off's clock slew at
       175.67 ps on 175 register pins. We added no own slew check, since
       sign-off measures the clock-pin slew at typical on the final layout.
     - sign-off's clocks check on run14
   * - CT-2
     - serious
     - An SRAM clock pin is judged by the arrival on its net before it is
       connected (``flow/cts.tcl``, lines 205 to 233). All twelve pins
       joined outputs of buf_4 region middle buffers. ``u_fifo_5`` joined
       ``clkbuf_r3_5_mid_0_net``, 257 um away, at 1.950 ns slow and
       0.971 ns fast, and ``u_fifo_3`` joined the same net. The two pins
       and their wire made the net 0.09 ns later. ``u_fifo_5`` now leads
       the register mean by 0.164 ns at slow but only 0.042 ns at fast, and
       ``u_fifo_3`` leads by 0.054 ns at fast. Routing moved release 1.0's
       macro pins 0.01 to 0.07 ns later against the mean at fast. With the
       shift that it saw there, ``u_fifo_3`` would end 0.017 ns after the
       mean, which the tree check fails.
     - Partly fixed in 38c8cdf. Run13 ended with two pins 0.002 and
       0.012 ns after the mean at fast. The targets are now 0.18 ns (slow)
       and 0.16 ns (fast). Two other fixes were tried and dropped (runs
       record, Clock-tree power): a buffer at each pin hung through the
       gates' feeders led by only 0.08 ns at fast, and one hung on the
       region's tap led by up to 0.41 ns at slow. A pin still loads the net
       it joins. Run14 ended with ``u_fifo_9`` 0.001 ns after the mean at
       fast. The ECO now reads each pin's lead on the routed layout, one
       corner a session, and resizes the buffer that drives a pin within
       0.05 ns of either edge of its window (specification, Clock tree).
       In run15 (297c3e7) it took four buf_4 middle buffers to buf_8, and
       ``u_fifo_9`` ended 0.022 ns before the mean at fast.
     - ``make check-tree`` on run15 at both corners
   * - CT-3
     - minor
     - Gated branches do not land where the script expects. Lane 1's five
       context front gates share ``clkbuf_gatefeed_4``, which the log
       expects to land 0.046 ns from its need. Their registers sit 0.119 to
       0.150 ns after the register mean at slow and 0.077 to 0.089 ns at
       fast, and they are the latest sinks of the tree (2.429 ns). The needs
       are taken against the ungated mean of 2.255 ns, and leaf sizing then
       brings the mean to 2.221 ns. No feeder is timed again after the
       second pass, although three of them ended on one buf_8
       (``clkbuf_feed2_2``, with 171, 565 and 750 um of wire). Without these
       branches the skew at slow would be 0.451 ns rather than 0.469 ns.
     - Fixed in 38c8cdf. The feeders are hooked again after the taps and
       leaves are sized, against the mean that sizing leaves, and the log
       gives where the branches land. The stage ``5_2_balance`` sizes the
       taps, leaves and local feeders again on a global route.
     - The tree stage's log of landed branch means, and the skew of
       ``make check-tree-placed``
   * - CT-4
     - minor
     - The specification (Clock tree) still describes the tree builder's
       tree, with buf_8 leaves, a branch rebuffered every 200 um and 50 mW
       of clock power. The flow now builds the designed tree by default,
       and the SRAM targets of 0.25 and 0.12 ns rest on routing shifts that
       were measured on the old tree. The comment at line 396 of
       ``flow/clock_tree.tcl`` counts 0.05 ns for each 100 um of wire,
       but the code at line 546 counts 0.025 ns.
     - Fixed. The specification (Clock tree) describes the designed tree,
       and the comment now counts 0.025 ns for each 100 um.
     - reading of the specification change

Clock gating
------------

Release 1.2 gates the clocks of the configuration and per-line registers
(specification, Clock gating). Before any of it was written in RTL, the
gating plan of every unit was read against the requirements, the
specification and the frozen RTL by a reviewer who had no part in it. The
reviewer checked each plan's table of assignments against the code for
every reset alone, a channel disabled mid-line, refused writes, BIST start
and stop, scan shift and ``CTRL.CLOCK_ON`` set and cleared in traffic, and
timed the enables on release 1.1's database at the slow corner. No register
was found that changes while its gate is closed. Two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - GR-1
     - serious
     - Each lane's position gate opened on ``second & arrive_differs``, a
       45-bit compare of the selected context with the early registers.
       On release 1.1's database the context select reaches those
       registers at 7.78 ns (lane 0) and 7.92 ns (lane 1) at the slow
       corner, and the compare adds 1.07 ns with ideal wires, while the
       gates' clock pins lead their registers by 0.84 to 0.88 ns, so the
       enable is required at 9.06 ns. It would arrive with 0.1 to 0.2 ns
       left before any wire. A late enable keeps the early registers at the
       previous channel's step and positions, and that slot is filtered at
       the wrong phase.
     - The compare is made a cycle early from ``access_chan``, which in a
       first half equals the next cycle's ``arrive_chan``, and registered.
       The enable starts at flops.
     - ``make -C tests/cases/clock_gating prove UNIT=lane``; the
       gating setup slack of ``u_lane_*.u_position_gate`` at the slow
       corner in sign-off's slack on the first gated run
   * - GR-2
     - minor
     - ``irq[9:0]``, ``mbist_done`` and ``mbist_fail`` drive their ports
       from their flops, and the plans put them behind gates. The tree
       lands a gated branch on the register mean, 0.040 ns above the port
       registers' mean, and release 1.1's gated registers land from
       -0.209 to +0.152 ns of it, so these flops could sit 0.19 ns from the
       port mean (0.25 ns allowed) instead of 0.06 ns. The BIST branch
       would also span 1,187 x 1,194 um.
     - Every port register stays on the free clock: ``irq``, ``mbist_done``,
       ``mbist_fail`` and the AXI address channel's port registers. The BIST
       select flops stay off the BIST gate.
     - ``make check-tree-placed`` on the first gated placement and
       global route, and ``make check-tree`` on its final layout, both
       corners

Padding runs
------------

Commit 12c6e8e stopped storing padding words in the line FIFO, with three
runs of an address and a count each. The changed plan was read by a
reviewer who had no part in it,
from the requirements, the specification and the interface alone, with
cycle counts for runt lines in a row under 525 and 625-line timing, on one
channel and on several channels of a lane, field ends and ``ENABLE``
cleared during padding, an SAV during padding, long lines, AXI stalls,
admission at exactly 362 free words, resets in mid-run, BIST and the
holding-register rule. No fault was found in the holding register, the
admission count, the run addressing, the disable and field-end cases, the
resets or BIST. Seven findings were reported. The runs were then cut to
two, each an address alone, ended by the lane's last-word flag, because
the counts pushed the placed utilization over its bound (specification,
RTL freeze; ``runs/runt_line.rst``). The table gives the findings with
the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - PR-1
     - serious
     - The plan promised that two runt lines in a row cost no line at one
       word of a channel in ten cycles. With channels 0 to 4 each taking two
       lines with no payload, channels 5 to 9 streaming and DRAM at one beat
       in three cycles, lane 0 gets about 0.215 beat a cycle, one word of a
       channel in about 11.6 cycles, and the second full line after the
       runt lines is dropped on all five channels.
     - None in the design, since every runt line still writes a whole line
       to DRAM. The specification and the interface state the rates at
       which runt lines in a row cost no line, and this case.
     - bench probe of this case (one line a field dropped on each of
       channels 0 to 4, as derived); ``runt_all`` for ten channels with
       AXI never stalled
   * - PR-2
     - minor
     - One word in eight cycles holds only while at most three other
       channels of the lane have words. With four channels streaming beside
       it, a channel gets about one word in nine cycles, and three runt
       lines in a row cost the second full line after them.
     - With two runs, three runt lines in a row cost the first full line
       after them at any rate, and the specification says so.
     - bench probe of this case on three runs (one line a field dropped);
       ``runt_three``
   * - PR-3
     - minor
     - The throughput figures left out the flush slot of each line: a line
       takes 362 slots at TAPS = 2 and 1:1, 2,896 cycles, and a runt line
       adds 1,669 cycles of lag, not 1,660.
     - Figures corrected. The conclusions for a channel alone on its lane
       stand.
     - reading of the specification change
   * - PR-4
     - minor
     - ``runt_three`` (lines of 100, 6 and 0 pixels) held at most two runs at
       once, and no test reached a full set of runs or the padding stored
       when all runs are taken.
     - ``runt_two`` fills both runs, and ``runt_three`` has three lines with
       no payload, which store padding and expect the first full line after
       them dropped and the others taken. Both stay outside the sign-off
       list, whose twelve runs are locked.
     - ``make bench-runt``
   * - PR-5
     - minor
     - The interface bounded a frame's first header at 511 words after the
       pins saw it. With runt lines ahead of it, up to 150 stored words and
       the padding of the runs can wait before it.
     - The interface gives 870 words (150 stored words and two runs).
     - none; the bound follows from the admission rule and the two runs
   * - PR-6
     - minor
     - The plan said black replaces the macro's data "in the same cycle"
       without saying where. Taken from the live run state at the DOUT
       register, the select would blank the last pixel word of a line whose
       padding starts two cycles after that word's read.
     - The specification puts the select after the DOUT register, driven
       by a flag taken at the read and delayed with the read's latency, as
       the RTL has it.
     - ``test=errors`` (a line cut by ``ENABLE`` cleared mid-line) and the
       runt runs pass through the select; no run aims at the edge case
   * - PR-7
     - minor
     - Stale figures: 30 gated flops a FIFO (now 51), 121 signals in the
       FIFO row cut (now 123, with the padding and last-word flags), padding kept inside
       the reservation, and no statement that a field's marker waits for
       the last line's padding.
     - Corrected in the specification.
     - reading of the specification change

The second version (two runs of an address each, closed by the lane's
last-word flag) was read again by a reviewer with no part in it, from the
requirements, the specification, the interface and the table above. No
fault was found in where a run can be reached, a line stored in part and
then given a run, a disable or field end during padding, dropped lines,
core reset, the holding register, the not-empty flag or the rate figures.
Four findings were reported.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - PR-8
     - serious
     - The plan let any read flagged as a line's last word close the
       oldest run. With the lane held in a full line by an AW hold, a line
       with no payload opens its run, and the full line's last read would
       then close it. The next header would be read as a pixel, and every
       later line would lose its framing.
     - The plan now closes a run only with a flagged read at its address,
       as the RTL already did (``run_done`` is a pad read with
       ``rd_last``). A planted change that closes on any flagged read
       fails ``runt_stall``.
     - ``runt_stall`` (``make bench-runt``)
   * - PR-9
     - minor
     - The interface said the lane writes a runt line to DRAM in less than
       a fifth of a line time. It takes at least 2,896 cycles, 0.38 of a
       line.
     - Corrected.
     - reading of the change
   * - PR-10
     - minor
     - The interface gave the drop after three runt lines only for lines
       with no payload. Three lines of 4 pixels also drop the next full
       line under 525-line timing, and lines of 8 pixels do not.
     - The interface and the specification give the rule with its
       derivation.
     - ``runt_three`` with lines of 0, 4 and 8 pixels
   * - PR-11
     - minor
     - Text of the first version: padding "counted" in the FIFO, a run
       opened only by a line's first padding word, the review's reference
       to three runs.
     - Corrected.
     - reading of the change
