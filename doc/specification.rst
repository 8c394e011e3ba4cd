Himeji-VCAP specification
=========================

Himeji-VCAP (``vcap``) takes ten BT.656 streams from camera decoders,
scales each line with a polyphase filter and writes the frames to DRAM for
the encoder beside it. It is one flat block in IHP SG13G2 at 120 MHz, with
about 55,600 logic cells and twelve single-port SRAM macros (the
requirements estimated 31,000 cells). We harden it flat. At
this size OpenROAD places and routes it in a few hours, and partitions would
only split the IR budget and add abstract, antenna and flat-timing steps.

What is seen at the ports and registers is given in Himeji-VCAP interface,
and this note does not repeat it. Figures that no run has produced yet are
plan estimates and are marked as such.

Units and data flow
-------------------

::

   vid_clk, vid_data (west)
     -> capture x10 -> line FIFO x10 (512x32)
     -> lane 0 (channels 0-4), lane 1 (channels 5-9)
     -> packer x2 -> burst buffer x2 (256x64)
     -> arbiter (10-way) -> AXI4 write master (east)

   APB4 (north, pclk) <-> bridge <-> register file (core_clk)
   irq[9:0] (north)

.. list-table::
   :header-rows: 1

   * - module
     - copies
     - function
     - cells at TAPS = 4 (plan estimate)
   * - ``vcap_capture``
     - 10
     - pin synchronizers, per-bit sample select, SAV/EAV lock with XY
       correction, pixel-pair assembly, FIFO write
     - 650 each
   * - ``vcap_line_fifo``
     - 10
     - pointers, whole-line admission, read-over-write priority, DOUT
       register, BIST test mux
     - 250 each
   * - ``vcap_lane``
     - 2
     - five-channel scheduler, per-channel context, 16-phase filter for Y,
       Cb and Cr, coefficient bank
     - 6,200 each
   * - ``vcap_packer``
     - 2
     - four pixels to a 64-bit beat, two 16-beat slots per channel, burst
       buffer
     - 1,050 each
   * - ``vcap_arbiter``, ``vcap_axi_wr``
     - 1
     - one-cycle ten-way round-robin grant, AW, W and B channels with four
       bursts outstanding, frame done
     - 1,800
   * - ``vcap_regs``, ``vcap_apb``
     - 1
     - register file on core_clk, APB4 slave on pclk, four-phase crossing
     - 2,800
   * - ``vcap_mbist``
     - 1
     - March C- on the twelve macros in seven groups
     - 800

Synchronizers, reset synchronizers, clock gates and SRAMs are used only
through their wrappers (``vcap_sync``, ``vcap_rstsync``, ``vcap_clkgate``,
``vcap_sram_512x32``, ``vcap_sram_256x64``), so that kit cells appear in
no other module. The unit estimates add up to 28,900 cells at TAPS = 4,
and the synthesized counts are given under Sizes and margins and Taps per
phase.

Rates
-----

The block is sized from these rates. Every cycle count is of the 120 MHz
core clock (8.333 ns).

- A stream carries 27 Mbyte/s during active video. A FIFO word holds a
  pixel pair (4 bytes), so a word arrives every 148 ns, or 17.8 cycles. A
  line of 720 pixels is 360 words.
- A lane serves five channels at 13.5 Mpixel/s each, 67.5 Mpixel/s in all,
  against its capacity of one input pixel a cycle (120 Mpixel/s).
- At 1:1 scaling without blanking, the ten streams write 270 Mbyte/s, which
  is 0.28 beat of eight bytes a cycle. DRAM that accepts one beat in three
  cycles takes 320 Mbyte/s, so the W channel is 84 % busy.
- A 16-beat burst holds 64 output pixels and fills in 569 cycles. The nine
  other channels ahead of it take 9 x 48 = 432 cycles at one beat in three,
  so the burst leaves before the channel's second slot is full, and two
  slots per channel are enough.
- A full burst holds one of the four credits for its 48 cycles of data and
  up to 100 cycles of response latency. Four bursts of 16 beats in 148
  cycles carry 0.43 beat a cycle, above the 0.33 that DRAM accepts.
  Credits alone would carry the average 0.28 up to a latency of about 180
  cycles.

The worst case is ten channels whose line ends coincide, with no horizontal
blanking beyond the EAV and SAV codes (8 bytes, 36 cycles). A line is 180
beats, eleven bursts of 16 and one of 4.

- The eleventh full bursts of all channels become ready in the same cycle,
  and the channel served last leaves about 480 cycles later (ten bursts of
  48 cycles).
- Its 4-beat burst closes the second slot 16 pixels (142 cycles) after the
  full burst was ready. The next line's header follows 36 cycles later, and
  the lane cannot take it until the full burst has left its slot.
- The FIFO of that channel therefore collects (480 - 178) / 17.8 = 17
  words, or 19 if every burst also waits three cycles for its first beat.
  We plan with about 20 words against 151 words of slack.
- The ten 4-beat bursts then go out. Four of them outstanding against a
  100-cycle response latency carry only 4 x 4 beats in 112 cycles, or 0.14
  beat a cycle, so the short round takes about 280 cycles instead of 120.
  By then the backlog has drained, and the short round adds only a few
  words later in the line.

With the horizontal blanking of 525-line timing (276 bytes, 1,227 cycles)
the full burst leaves before the next line starts and no backlog builds, so
the sustained run uses the short blanking.

Sizes and margins
-----------------

The netlist of run7 and run7x (the RTL of commit f52c91d at TAPS = 2) has
55,138 logic cells, and this count is now the planned size of the block. No
function was padded or cut to approach the plan's 31,000. The table splits
the count by unit against the plan's estimates. The unit counts come from
``scripts/unit_cells.tcl``, which runs the settings of the flow's synthesis
(map script, slow corner) on the same RTL but keeps the boundary of each
unit. Logic cells are counted as in the flow, all cells less buffers and tie
cells, with macros and clock gates included.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - plan estimate each at TAPS = 4
     - logic cells each
     - logic cells in all
     - flops in all
   * - ``vcap_capture`` with its pin synchronizer
     - 10
     - 650
     - 1,068 to 1,087
     - 10,841
     - 2,000
   * - ``vcap_line_fifo`` with its SRAM wrapper and macro
     - 10
     - 250
     - 404 to 406
     - 4,050
     - 950
   * - ``vcap_lane`` with its scheduler, contexts, coefficient bank and
       filters
     - 2
     - 6,200
     - 9,184 to 9,207
     - 18,391
     - 2,896
   * - ``vcap_packer`` with its burst-buffer wrapper and macro
     - 2
     - 1,050
     - 6,882 to 6,920
     - 13,802
     - 2,626
   * - ``vcap_arbiter`` and ``vcap_axi_wr``
     - 1
     - 1,800
     - 177 and 2,672
     - 2,849
     - 546
   * - ``vcap_regs`` and ``vcap_apb``
     - 1
     - 2,800
     - 4,568 and 223
     - 4,791
     - 1,061
   * - ``vcap_mbist``
     - 1
     - 800
     - 619
     - 619
     - 72
   * - reset and BIST synchronizers, top-level logic
     - 1
     -
     - 48
     - 48
     - 6
   * - sum of the units
     -
     - 28,900
     -
     - 55,391
     - 10,157
   * - flat netlist of the flow
     -
     -
     -
     - 55,138
     - 10,156

The plan was low for every unit except the BIST controller. The packers
take 6.6 times their estimate, with 1,313 flops each. The lanes take 1.5
times theirs at TAPS = 2, and 2.5 times at the planned TAPS = 4, where a
unit run gives 15,460 to 15,514 cells a lane.

The units add up to 253 cells (0.5 %) and one flop more than the flat
netlist. The flow flattens the design before fine synthesis, so constants
reach into a unit, logic behind an unused output is removed and ABC
restructures logic across unit boundaries. The unit run keeps every port
and does none of this. A difference of this size is also within the
scatter of ABC itself. The ten identical capture units range from 1,068 to
1,087 cells, and the unit run at TAPS = 4 moves them by 53 cells in all,
although they do not depend on TAPS. Buffers are left out of both counts.
We did not trace which flop the flat netlist drops.

Line FIFO
   Each admitted line is one header word and exactly 360 pixel words, 361
   words in all. The 512-word FIFO (the kit's next size above 361) holds a
   line and 151 words of slack. A line is admitted at SAV only when 362
   words are free, the line and one end-of-field marker, so a marker that
   follows the line always has room. A line is thus taken while at most 150
   words are held. The aligned case uses about 20 of them, and the other
   130 ride out a further 2,300 cycles (19 us) of AXI stall before a line
   is dropped.

Burst buffer
   Five channels with two slots of 16 beats use 160 of the 256 words of a
   lane's 256x64 buffer. The 64x64 macro of the kit is too small, and the
   256x64 is the next size.

Hold padding
   The SRAM inputs need 0.3 to 0.9 ns of hold at the slow corner (kit
   Liberty). The bit masks are tied high, since every write is a whole word
   and a partial last beat is masked by WSTRB, and A_DLY is tied high. That
   leaves 44 padded pins on each 512x32 (enable, write, read, 9 address, 32
   data) and 75 on each 256x64, 590 in all.

Memory BIST
   March C- makes ten accesses a word. Five FIFO pairs of 512 words take
   5 x 5,120 cycles and the two buffers 2 x 2,560, 30,720 cycles in all.

Pipelines
---------

Capture
~~~~~~~

- Clock and data pins pass through identical two-flop synchronizers, both
  flops within 30 um of the pin. The first synchronized sample with
  ``vid_clk`` high marks a symbol. At 27 MHz a symbol spans 4.4 core
  cycles.
- Each data bit keeps a level, in sixteenths of a core sample, for where
  its transitions fall after the clock rise, and is sampled half a symbol
  and half a sample (2.72 samples) ahead of it. The candidate samples run
  from two samples before the detected rise to one after it, so every bit
  of a byte comes from the symbol of that rise, and each bit is placed on
  its own (see Himeji-VCAP interface, section Video, for the tolerances).
- Timing codes are checked by syndrome over the BT.656 protection bits. One
  wrong bit in XY is corrected and counted, two are rejected.
- An admitted line is written as a header word (field, line, start of
  frame) and exactly 360 pixel words. A short line is padded with black and
  a long one cut, so the lane never loses word alignment. Padding words
  are flagged to the line FIFO, which does not store them (Line FIFO). Dropped lines are reported in ``CH_STATUS.DROP`` and
  ``CH_DROPPED``.
- When V rises at the end of a field the capture writes one marker word
  (end of field, end of frame). A marker that finds no room stays pending
  and is written before the next header.
- Start of frame stays pending until a header is admitted, so a frame whose
  first line was dropped still starts, with its new shadowed configuration.
- Clearing ``ENABLE`` pads the open line with black and, when a frame is
  open, writes a marker with end of frame.

Line FIFO
~~~~~~~~~

The FIFO makes one access a cycle on its single-port macro. The lane's read
takes the port, because the lane pipeline has a fixed latency and cannot
stall. A capture word that meets a read waits in a one-word holding
register for one cycle. It never waits longer, since a channel is read at
most once in eight cycles and its words arrive 17.8 cycles apart. An
assertion checks this in every run.

The holding register is correct only if some cycle without a write falls
between two reads. The capture therefore never writes in consecutive
cycles, padding included, and the lane never reads one FIFO in consecutive
cycles. The free count and the
not-empty flag are registered, and the free count counts a held word as
used.

Padding words are not stored. The capture flags each padding word. The
first one of a line opens a run at the address where it would have been
stored, and so does the first one after a run has freed, if a line's
padding was being stored for want of a run. The FIFO keeps two runs, oldest first, each as that address
alone. A read at the address of the oldest run leaves the macro and the
read pointer alone, and a flag taken at the read and delayed with the
read's latency selects black (``0x10801080``) in place of the DOUT register
in cycle t + 2, when the lane takes the word. The select sits after the
register, which stays the BIST read-back. The run needs no count, because
it ends with its line: the lane marks the read of a line's last word
(``fifo_rd_last``, from its count of the words left in the line), and that
read closes the oldest run when it is a read at the run's address. A
flagged read anywhere else, the last word of a line without a run, leaves
the runs alone, since the oldest run may then belong to a later line. The header of a line is stored ahead of its
run, so the read pointer reaches a run only inside its line. With two runs
held, the padding of a further line is stored as ordinary words until one
is free. The free count counts stored words only, so padding takes none of
the room that admission asks for, and the not-empty flag also covers a run
that the read pointer has reached.

Clock-to-DOUT of the 512x32 is 6.45 ns at the slow corner, so DOUT goes
straight into a register beside the macro's pins. A read issued in cycle t
is valid from the end of cycle t + 1 and is used in t + 2. The same
register is the BIST read-back.

Lane
~~~~

Every issue takes a slot of two cycles, one for each pixel of a word.
Pixel words, headers, markers and flush slots all use the same slot, and
decisions are made only in its first cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - d
     - L0
     - schedule by round robin over the eligible channels, then register
       the FIFO read (none for a flush slot), flagged as the line's last
       word when one word of the line is left (``fifo_rd_last``)
   * - d + 1, d + 2
     - L1
     - SRAM access, then DOUT into the wrapper's register
   * - d + 3
     - L2
     - lane input register, held for both halves
   * - d + 4, d + 5
     - L3
     - context read, operands and coefficients by phase (even pixel and Cb,
       then odd pixel and Cr), front context write-back at d + 5
   * - d + 5 to d + 8
     - L4 to L6
     - Booth rows and carry-save tree, carry-propagate add, clamp, the
       second half one cycle behind
   * - d + 8, d + 9
     - L7
     - results held, back context write-back, item formed
   * - d + 10, d + 11
     - output
     - pair, line start or frame end, then a line end when the slot closed
       the line

Issue to L7 is nine cycles, one more than the stage names suggest,
because the SRAM access and the DOUT register take a cycle each.

The context is written back in two parts. The front part (histories,
positions, counts and the STEP and OUT_WIDTH shadows) is written at the end
of L3, and the back part (results held for a later pair) only at L7. No
field is read at L3 and written at L7, so there is no hazard and no timing
exception. A channel can therefore be issued again four slots (eight
cycles) after its last issue, so one channel gives at most two pixels in
eight cycles, and four backlogged channels keep the lane busy. Written back
whole at L7, a channel would wait five slots and four channels would give
only 0.8 pixel a cycle. The forward path from the first half of a slot to
the second is the only bypass: the odd pixel takes the even pixel's history
from the word register and its position from three forward registers.

A line takes a header slot, 360 word slots and R = T - 1 - L flush slots
when the last output position lies inside the line, so a backlogged lane at
1:1 gives 360 / (361 + R) input pixel a cycle, from 0.994 at TAPS = 2 to
0.989 at TAPS = 6, against the drain run's goal of 0.95.

The filter scales down only. Its formulas, rounding and clamping are given
in Himeji-VCAP interface, section Scaling, and are computed exactly, in
18 + clog2(T) bits. Luma is filtered at each output pixel's position. Cb
and Cr keep their own histories, which advance once a pixel pair, and are
filtered on the chroma grid at half the position of the pair's even output
pixel, so one chroma multiply set serves Cb in one half of a slot and Cr in
the other. Luma is delayed in the context to line up with the chroma, and a
line ends with flush slots that repeat the last samples. The 10 x 8 bit
products and the sum of TAPS terms are split over L4 to L6 to fit the
7.7 ns of logic.

One coefficient bank per lane is shared by its five channels for luma and
chroma. A bank write while any channel of the lane is enabled or busy is
refused, so no frame is filtered with a half-written bank. Step and output
width are shadowed per channel when a header with start of frame reaches
L3.

Packer and slots
~~~~~~~~~~~~~~~~

The packer keeps a partial beat per channel and writes each full beat to
slot (channel, slot, beat) of its lane's burst buffer. A slot closes at 16
beats or at the end of a line, and steps through FREE, FILLING, READY and
SENDING. It is freed when its last beat has been read out, not at the write
response. It is FREE from the cycle after its last read is accepted at the
port, and the first write of the next burst reaches the macro a cycle after
that read, so the read is never overtaken. The end-of-frame marker becomes a
tag on the channel's slot queue, behind the frame's last burst.

Lane items enter the packer through a register that holds the channel one-hot,
so that no per-channel decision is indexed by a binary channel number.
``pk_space[c]`` is registered from the packer's current state, so the lane
sees an item counted three cycles after it sends it, inside its allowance of
five. It is high when
the channel's write slot is FREE or FILLING, its hold register is empty,
and either the other slot is FREE or the write slot has room for two more
words. The four items that the lane may still send can be a line end, a
line start and two words, which close the write slot and make the first
beat of a slot that may still be busy. One beat per channel is therefore
held (the partial word and a 32-bit hold word) and written when its slot
frees. Without it the rule would have to stop a channel whenever its other
slot is busy, which would end the double buffering.

The lane of this design never uses that allowance in full. A channel is
granted at most once in eight cycles, its items reach the packer ten cycles
after the grant and count in ``pk_space`` three cycles later, so at a grant
only the previous grant's items (at most a pair and a line end) are not yet
counted, and the grant after a line end always carries a header. No run
therefore holds a beat, and the hold register is the one part of the packer
that no test reaches. We keep it, since it is what makes the packer safe
for any lane that sends within the allowance.

The burst-buffer port serves, in order: the lane's beat write, the release
of a held beat (lowest channel first), then the W read, because W can wait
and the lane cannot. The lane produces at most one pixel pair in two
cycles, so the packer writes at most one beat in four cycles.

Arbiter and AXI master
~~~~~~~~~~~~~~~~~~~~~~

- The arbiter grants in one cycle, round robin over the ten channels with a
  ready slot, starting after the last channel granted.
- Bursts are INCR with AWSIZE 3, AWLEN up to 15 and AWID equal to the
  channel. Frame base and line stride are 128-byte aligned, so no burst
  crosses 4 KB.
- W data leaves in AW order. The W path starts reading the slot at the
  grant and raises WVALID without waiting for AWREADY, since a slave may
  hold AWREADY until it sees WVALID. With the W channel idle at the AW
  handshake, nothing contending for the burst buffer and WREADY high, the
  first beat leaves at most four cycles after the AW handshake.
- The frame-end tag goes on the channel's last closed slot when that slot
  is READY and not being granted in that cycle. Otherwise it goes to the
  master directly, registered.
- At a tag the master marks the channel's count of granted bursts in a
  per-channel mask that shifts with each response of that ID, and
  ``IRQ_STATUS[n]`` is set when the marked response has returned, at once
  if none is outstanding. Responses return in order within an ID, so every
  burst of the frame then has its response. Several pending frame ends of
  one channel are each signalled at their own last response, and two frame
  ends with no burst between them give one interrupt.
- The set comes no earlier than the cycle after the last response is taken,
  and at most one cycle after the master has both the tag and that
  response. With the frame end already at the master, ``IRQ_STATUS[n]`` is
  set at the second core_clk edge after the edge that takes the last
  response (BVALID and BREADY high), and ``irq[n]`` rises at the third.
- Per channel the master counts bursts from grant to response, for the tag
  and the limit of four, and from the AW handshake to response, for stray
  responses. A response whose ID has no address outstanding is dropped and
  flags ``ERR_STATUS.STRAY``, and it is not counted. A stray that arrives
  while its ID has an address outstanding cannot be told from a real one.
- An error response sets a sticky status bit and still counts.

Register file and APB crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB4 slave runs on pclk and hands each access to the register file on
core_clk over a four-phase request and acknowledge. The address and write
data wait in holding registers on the pclk side, which have no reset, so an
APB reset never changes data that the core side may be sampling. The read
data and error flag wait in holding registers on the core side in the same
way. Each handshake bit enters the other domain through a two-flop
synchronizer, and the bridge also sees the core reset through one.

The register file takes a request in four states (read, check, write,
acknowledge), so the acknowledge rises at most seven core_clk periods
(58 ns) after the request. With two synchronizer passes each way an access
takes about twelve pclk cycles from its setup edge to completion, one at a
time. The bridge fails an access that has waited 15 pclk cycles (300 ns)
for its acknowledge. The acknowledge reaches the bridge within seven
core_clk periods and three pclk cycles of the request, 118 ns at 120 MHz
and 293 ns with core_clk at 0.6 times the pclk frequency, inside those
300 ns. core_clk must therefore run at that rate or faster from the setup
phase of an access to its completion (Himeji-VCAP integration notes,
Clocks). The timeout acts only while the acknowledge has not risen. Once
it has, the bridge waits for it to fall, so a core_clk that stops then
holds the access until it runs again. An access that timed out may still
be performed by the core, and its late acknowledge then completes the next
access with the timed-out access's read data.

Reads have no side effects, but W1C writes are not idempotent. The bridge
therefore passes an access to the core only when it sampled the access's
setup phase, and completes any other access with PSLVERR one cycle after it
leaves reset. The flop that samples the setup phase has no reset, so a
setup phase in the release cycles of the bridge's reset still counts. The
register file serves a request only after it has seen the request low since
its own reset. Configuration that shapes a frame is shadowed at frame start.

Memory BIST
~~~~~~~~~~~

The controller runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down
r1 w0, up r0) with a solid data background, one group at a time: FIFOs 0
and 1, 2 and 3, 4 and 5, 6 and 7, 8 and 9, then burst buffer 0, then burst
buffer 1. It drives the macros' functional pins through the mux in each
wrapper, and the macros' own BIST ports are tied off (A_BIST_EN low). The
wrapper registers the read word, the next cycle reduces each group's word
to an all-ones and an any-one bit in a register of its own, and the
controller compares three cycles after the read is issued, against the
group that issued it. Functional traffic is held off while ``mbist_en`` is
high.

``mbist_en`` enters core_clk through a two-flop synchronizer, and the
capture gate, the lane and arbiter hold and the controller all use the
synchronized value, so ``mbist_done`` follows the edges of ``mbist_en`` by
two or three cycles. The test ends a few cycles after its 30,720 accesses,
once the last compare is done, inside the 32,000 cycles that Himeji-VCAP
interface allows. ``mbist_fail`` rises at the first mismatch and stays high
until the next test starts or ``rst_n``. Lowering ``mbist_en`` during the
test stops it, and raising it again starts from the beginning.

All twelve macros at once would draw about 60 mW of macro power against
about 9 mW in the virus workload, over the FIFO array where the virus is
light. The power comparison reports the BIST workload beside the virus and
sustained ones.

No port or register names the failing group, since ``mbist_fail`` is one
bit for all twelve macros. The group can still be told from the cycle in
which ``mbist_fail`` rises, counted in core_clk rising edges from the first
edge after ``mbist_en`` rises. The groups run in a fixed order and each
opens with a write pass of at least 256 cycles, so a rise belongs to the
last group that has begun reading.

.. list-table::
   :header-rows: 1

   * - group
     - memories
     - ``mbist_fail`` rises in cycle
   * - 0
     - line FIFOs 0 and 1
     - 256 to 5,375
   * - 1
     - line FIFOs 2 and 3
     - 5,376 to 10,495
   * - 2
     - line FIFOs 4 and 5
     - 10,496 to 15,615
   * - 3
     - line FIFOs 6 and 7
     - 15,616 to 20,735
   * - 4
     - line FIFOs 8 and 9
     - 20,736 to 25,855
   * - 5
     - burst buffer 0
     - 25,856 to 28,415
   * - 6
     - burst buffer 1
     - from 28,416

We plant faults with ``make mbist-fault``. Its bench changes no design
file. It reaches into the kit's behavioural model of one line FIFO macro
(``u_fifo_5.u_sram.u_macro``, group 2) and one burst buffer macro
(``u_packer_0.u_buffer.u_macro``, group 5) and rewrites the model's array
at the falling edge of core_clk. The model reads and writes its array only
at the rising edge, so a fault placed there is seen by every access. The
same bench runs the RTL and the final netlist with the kit's cell and SRAM
models under Verilator, one fault a run:

- A stuck-at fault puts one bit of one word back to its stuck value
  whenever it differs.
- An idempotent coupling fault sets a bit of the victim word to a fixed
  value whenever a write raises the same bit of the aggressor word.
- An address decoder fault lets every write to the aggressor word land in
  the victim word as well.

A fault run passes when ``mbist_done`` rises within 32,000 cycles and holds
for 16 cycles, and ``mbist_fail`` rises in the planted macro's group and is
high with ``mbist_done``. A run whose fault never changed the array fails.
The clean run passes when ``mbist_fail`` stays low. The check fails, as it
must, on its three bad cases: a clean run expected to fail, a decoder fault
that writes a word onto itself, and a true fault expected in the wrong
group.

The frozen RTL and the final netlist of run7x gave the same cycles.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - ``mbist_fail`` rises in cycle (group)
     - ``mbist_done`` in cycle
   * - clean
     - none
     - stays low
     - 30,729
   * - fifo_stuck
     - FIFO 5, bit 17 of word 300 stuck at 0
     - 12,385 (2)
     - 30,729
   * - fifo_coupling
     - FIFO 5, a rise of bit 9 in word 37 clears bit 9 of word 402
     - 14,051 (2)
     - 30,729
   * - buffer_stuck
     - burst buffer 0, bit 63 of word 0 stuck at 1
     - 25,865 (5)
     - 30,729
   * - buffer_decoder
     - burst buffer 0, writes to word 200 also land in word 13
     - 27,373 (5)
     - 30,729

Counting the test's accesses from 0, each rise came 9 cycles after the
number of the first read that the fault corrupts. For fifo_stuck that read
is the r1 of word 300 in the third element, access 12,376, and
``mbist_fail`` rose in cycle 12,385.

The faults sit in the array only. Faults in the wrapper's mux or output
register and in the controller's reduction were not planted, and the other
ten macros were not faulted.

Scan
~~~~

Every flop is scan-replaced. Eight chains take the core_clk flops and one
takes the pclk flops, so no chain changes clock and no lockup latch is
needed. Flops are shared out among the core chains by placement and ordered
by nearest neighbour. The first flop of each synchronizer is stitched
straight into its own second flop, so no chain ends on it. Each
``scan_out`` is the AND of its chain's last flop with ``test_mode``. In
scan mode the clock gates open through their test enable and the reset
synchronizers are bypassed, so both resets are held high while the chains
shift.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - core register to register
     - 7.7 ns of logic
     - (8.333 - 0.25 ns uncertainty) / 1.05 derate
   * - 512x32 read into its DOUT register
     - about 1 ns of wire
     - 8.333 - 0.25 - 6.45 x 1.05 = 1.31 ns, less the register's setup
   * - 256x64 read into its DOUT register
     - about 2.5 ns
     - 8.333 - 0.25 - 5.2 x 1.05 = 2.62 ns, with clock-to-DOUT from the
       kit's slow Liberty
   * - AXI4 port to register and register to port
     - 4.33 ns
     - 8.333 - 3.75 - 0.25
   * - APB4 port to register and register to port
     - 10.4 ns
     - 20 - 9 - 0.6
   * - interrupt and BIST result register to port
     - 3.88 ns
     - 8.333 - 4.2 - 0.25
   * - scan ports in shift mode
     - 19.75 ns (core_clk), 19.4 ns (pclk)
     - half of the 40 ns shift cycle is left to the chip and the tester

Port budgets count from the mean clock arrival at the port registers. The
core_clk tree has an insertion delay of at most 3.0 ns and a skew of at
most 0.6 ns over every sink, macro clock pins included, at the slow and the
fast corner. The core_clk port registers (AXI, interrupts, BIST results)
sit on balanced branches within 0.25 ns of their mean arrival. The macros'
clock pins may arrive up to 0.3 ns early, inside the skew, which gives the
512x32 read path that much more and eases the hold of the macro inputs.
Hold uncertainty is 50 ps in every mode.

The asynchronous inputs and the crossing keep a bound instead of a clock
relation, each with its hold check removed:

- Video pins reach their first synchronizer flop within 2.0 ns, a quarter
  of a core_clk cycle rounded down, which bounds the on-chip skew between a
  channel's clock and data pins. The 30 um placement of those flops is held
  by the floorplan check, since a delay bound cannot place a flop.
- ``rst_n`` and ``presetn`` reach the two flops of their reset synchronizer
  within the same 2.0 ns.
- The APB crossing, both ways, is bounded by one core_clk cycle (8.333 ns,
  clock latency ignored). The holding registers are captured at least two
  core_clk edges after the request reaches its synchronizer, and the
  response is sampled several pclk cycles after the acknowledge, so a
  bound of one cycle leaves a full cycle of margin for skew.
- ``mbist_en``, ``test_mode`` and ``scan_en`` are set by case analysis in
  every mode. Case analysis on ``mbist_en`` stops at its synchronizer, so
  the mbist mode times the same paths as func.
- In func and mbist the scan ports are timed at half the period, because
  the kit's Liberty checks the scan data pin of the first flop
  unconditionally.

Liberty models
~~~~~~~~~~~~~~

The Liberty model of each corner is written by OpenSTA from flat timing of
the final layout, with only that corner's libraries and SPEF loaded and from
the functional constraints without their input drivers. OpenSTA sets the
derates of the constraints aside while it writes a model, so no arc of the
model carries a derate. A chip applies its derates to the model's delay
arcs but not to its setup and hold arcs, which therefore hold less margin
than the block's own timing with derates.

We hold every setup, hold and clock-to-output arc of a model to within
50 ps of flat timing at its corner. 50 ps is the hold uncertainty of both
clocks, the smallest margin that the constraints keep. An arc that is off by
less can use up at most that margin at the chip, so a port path that meets
timing with the model also meets it in flat timing, as long as the chip keeps
the same uncertainty. The flat figures come from the same database,
libraries, SPEF and constraints as the model, with propagated clocks and no
derate, and are taken as the model defines its arcs:

- setup, the data delay from the input port less the capture clock latency
  plus the register's setup time,
- hold, the capture clock latency less the data delay plus the hold time,
- clock to output, the arrival at the output from the launching clock edge,
  at the 10 fF port load of the constraints.

A model gives one clock-to-output value, which the chip uses for its late
and its early analysis, so the arc is held to both flat arrivals. An arc
found on one side only fails too. The video pins and the resets have a
max_delay bound instead of a clock, and their arcs are left out.
``flow/liberty_arcs.tcl`` times the flat block one corner a session, and
``scripts/compare_liberty.py`` compares the arcs (``make check-liberty``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - mbist
     - shift
     - setup / hold uncertainty
   * - ``core_clk``
     - 8.333 ns
     - 8.333 ns
     - 40 ns
     - 0.25 / 0.05 ns
   * - ``pclk``
     - 20 ns, asynchronous to core_clk
     - 20 ns
     - 40 ns
     - 0.6 / 0.05 ns

The ``vid_clk`` pins are data, sampled on core_clk, and have no clock of
their own in the constraints.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - clocks
   * - func
     - 0
     - 0
     - 0
     - 120 MHz and 50 MHz
   * - shift
     - 1
     - 1
     - 0
     - both 25 MHz from their ports
   * - mbist
     - 0
     - 0
     - 1
     - core_clk 120 MHz

Clock gating
~~~~~~~~~~~~

Registers that hold configuration or per-line state sit behind clock gates,
so that they get a clock edge only in a cycle in which they can change.
Every gate is a ``vcap_clkgate`` (``sg13g2_slgcp_1``) placed by the RTL. Its
enable is the OR of every condition under which a register behind it can
change, and of ``clock_on`` (``CTRL.CLOCK_ON``), which holds every
functional gate open for the virus workload. Its test enable is
``test_mode``, so every gate is open in scan shift and capture. Every gated
register keeps its own load enable, so the block behaves exactly the same
with every gate open. Port registers (the AXI outputs, ``irq``,
``mbist_done`` and ``mbist_fail``) stay on the free clock, so that the tree
keeps their arrival near the port registers' mean. The enables come from
flops or from a few gates after them, since a gate's clock pin is reached
0.55 to 0.94 ns before its registers' pins.

Release 1.1 had 66 gates (the coefficient rows, the contexts and the
packers' data, write-data and line gates). Release 1.2 adds 72.

.. list-table::
   :header-rows: 1

   * - unit
     - new gates
     - flops behind them
   * - capture units and line FIFOs
     - 40
     - 2,000
   * - register file
     - 9
     - 997
   * - packers
     - 14
     - 490
   * - AXI master and arbiter
     - 4
     - 277
   * - lanes and BIST controller
     - 5
     - 296
   * - all
     - 72
     - 4,060

The counts include the line FIFOs' padding runs, 21 flops a FIFO behind
the pointer gate, which came after the gates (RTL freeze). Each changed
unit is proven cycle-identical at its outputs to its frozen version of
1338017, with each gate modelled by its enable
(``tests/cases/clock_gating``). The padding runs are applied to the frozen
capture unit, line FIFO and lane as well (``frozen_capture.patch``,
``frozen_line_fifo.patch``, ``frozen_lane.patch``), so that their proofs
still compare the gates alone.

Capture and line FIFO
^^^^^^^^^^^^^^^^^^^^^

Each capture unit has three clock gates and each line FIFO has one, 40 gates
in all. A gate serves the registers of one channel only, because every
channel has its own events. The capture gates split the unit by how often its
registers load: the eye tracker at a data transition, the code and word path
once a symbol, and the line and field state a few times a line.

.. list-table::
   :header-rows: 1

   * - gate
     - opens when
     - enable, ORed with ``clock_on``
     - registers
     - flops a unit
   * - ``u_level_gate`` (capture)
     - a data pin differs from its previous sample
     - ``|(data_now ^ data_d1)``
     - ``level`` of all eight bits
     - 48
   * - ``u_symbol_gate`` (capture)
     - a symbol is sampled, a code or code status pulse is high, a header
       or marker waits, or a line is padded
     - ``symbol_strobe``, ``code_valid``, ``st_code_fixed``,
       ``st_code_bad``, ``header_pending``, ``marker_pending``,
       ``line_open & !taking``
     - ``history1`` to ``history3``, ``history_pixel``, ``code_valid``,
       ``st_code_fixed``, ``st_code_bad``, ``fifo_wr_data``, ``word_count``,
       ``byte_position``
     - 73
   * - ``u_state_gate`` (capture)
     - a code is accepted, a line status pulse is high, a header or marker
       waits, bytes arrive after the line's last word, the last word is
       due, or ``enable`` disagrees with the run state
     - ``code_valid``, ``st_drop``, ``st_short``, ``st_long``,
       ``header_pending``, ``marker_pending``, ``taking & !line_open``,
       ``word_count == LAST_WORD``, ``enable ^ (run_state != STATE_OFF)``
     - ``taking``, ``line_open``, ``long_seen``, ``header_pending``,
       ``run_state``, ``armed``, ``field_open``, ``field_f``,
       ``frame_open``, ``sof_pending``, ``line_number``,
       ``marker_pending``, ``marker_f``, ``marker_eof``, ``st_drop``,
       ``st_short``, ``st_long``
     - 28
   * - ``u_pointer_gate`` (line FIFO)
     - a write, a read, or a word waiting in the holding register
     - ``wr_en``, ``rd_en``, ``held_valid``
     - ``held_valid``, ``write_pointer``, ``read_pointer``, ``free``,
       ``not_empty``, ``run_valid``, ``run_address``, ``run_open``
     - 51

Every gate is opened by ``test_mode`` through its test enable in scan shift
and capture, and by ``CTRL.CLOCK_ON`` in the virus workload. This puts 149
flops of each capture unit and 51 of each FIFO behind gates, 2,000 in all.

We take every enable from flops, or from ``enable`` one gate after its
flops, and make it wider than the exact load conditions. The code decode, the
field logic and the admission compare therefore stay out of the gate timing.
Each pulse flop is a term of its own gate, because it needs a clock edge to
fall. ``st_code_fixed`` and ``st_long`` are also covered through
``code_valid`` and ``marker_pending``, but only by way of invariants, so we
keep them as terms. ``held_valid`` shares the pointer gate, since one flop
does not pay for a gate of its own.

The pin synchronizers, the sample history (``clock_d1``, ``clock_d2`` and
``data_d1`` to ``data_d3``) and ``phase`` stay on the free clock, because
they change in nearly every cycle. ``code_f``, ``code_v``, ``code_h`` and the
FIFO's ``held_data`` load in every cycle without a load enable, and a gate
would change their values. ``fifo_wr_en`` stays ungated as well. That leaves
51 flops of each capture unit and 32 of each FIFO on the free clock.

Each unit is proven equal to its frozen version at every output
(``make -C tests/cases/clock_gating prove UNIT=capture`` and
``UNIT=line_fifo``).

Register file
^^^^^^^^^^^^^

Nine gates hold 997 of the register file's 1,028 flops. Each enable is the
OR of every condition under which a register behind the gate can change,
taken from flops, and every gated register keeps its own load enable, so the
file behaves the same with every gate open. In scan mode ``test_mode`` opens
every gate through its test enable, and ``clock_on`` (``CTRL.CLOCK_ON``),
which is ORed into every enable, holds them open in the virus run.

.. list-table::
   :header-rows: 1

   * - gate
     - opens on
     - enable, without ``clock_on``
     - registers
     - flops
     - open in scan, virus run
   * - ``u_access_gate``
     - a request taken in IDLE
     - ``(state == IDLE) & req_sync & armed``
     - ``addr``, ``wdata``, ``strb``, ``write``
     - 47
     - ``test_mode``, ``clock_on``
   * - ``u_check_gate``
     - READ, CHECK and WRITE of every access
     - ``(state == READ) | (state == CHECK) | (state == WRITE)``
     - ``read_data``, ``error``, the ten write strobes, ``coef_we_q``
     - 99
     - ``test_mode``, ``clock_on``
   * - ``u_interrupt_gate``
     - a write to ``IRQ_ENABLE``, ``IRQ_STATUS`` or ``ERR_STATUS``, an
       interrupt or error set by the AXI master
     - ``irq_enable_we | irq_status_we | err_status_we | (|irq_set) |
       (|bresp_err_set) | stray_set``
     - ``irq_enable``, ``irq_status``, ``bresp_error``, ``stray``
     - 31
     - ``test_mode``, ``clock_on``
   * - ``g_lane[l].u_address_gate``
     - a write to ``FRAME_BASE`` or ``LINE_STRIDE`` of a channel of lane l
     - ``(|frame_base_we[5*l +: 5]) | (|line_stride_we[5*l +: 5])``
     - ``frame_base_q``, ``line_stride_q`` of channels 5l to 5l + 4
     - 170 a lane
     - ``test_mode``, ``clock_on``
   * - ``g_lane[l].u_scale_gate``
     - a write to ``CH_CTRL``, ``STEP`` or ``OUT_WIDTH`` of a channel of
       lane l
     - ``(|step_we[5*l +: 5]) | (|out_width_we[5*l +: 5]) |
       (|enable_we[5*l +: 5])``
     - ``enable_q``, ``step_q``, ``out_width_q`` of the lane's channels
     - 135 a lane
     - ``test_mode``, ``clock_on``
   * - ``g_lane[l].u_status_gate``
     - a write to ``CH_STATUS`` or a status event of a capture unit of
       lane l
     - OR of ``ch_status_we``, ``st_drop``, ``st_short``, ``st_long``,
       ``st_code_fixed`` and ``st_code_bad`` over bits ``5*l +: 5``
     - ``ch_status``, ``ch_dropped`` of the lane's channels
     - 105 a lane
     - ``test_mode``, ``clock_on``

The check gate stays open in WRITE so that the strobes can fall, and
``read_data`` holds there only through its own load enable.

We gate the channel registers by lane and by reader, because each
channel's address registers are placed beside the packer and its scale
registers beside the lane. A gate per lane and group keeps every branch
within the size of the existing gates' branches, and each status enable
gathers the flags of five capture units rather than ten.

The 31 flops that stay on the free-running clock are these:

- ``irq`` drives its port directly and stays on the balanced branch of the
  port registers.
- ``busy_q`` loads in every cycle, and its exact enable would come from a
  late OR of the busy flags of every unit.
- ``state``, ``ack``, ``armed``, ``warm`` and the request synchronizer
  drive the enables or must move without a request.
- ``clock_on`` opens every functional gate of the block.

Packer
^^^^^^

Each packer has 14 gates of six kinds. Every gate takes
``test_mode`` on its test enable, so it is open in scan shift and capture,
and every enable is ORed with ``CTRL.CLOCK_ON`` (``clock_on``), which opens
the gate in every cycle of the virus run. Every gated register keeps its own
load condition.

.. list-table::
   :header-rows: 1

   * - gate
     - opens on
     - enable
     - registers
     - flops per packer (both)
     - scan / virus run
   * - ``g_chan[c].u_slot_gate``, one per channel
     - an item of the channel, a held beat, a frame tag to clear, a grant
       of the channel, or the read of the last beat of one of its slots
     - ``item_here[c] || hold_valid[c] || tag_now_q[c] ||
       (grant_here && grant_local == c) ||
       (rd_req && rd_last && rd_addr[7:5] == c) || clock_on``
     - ``part_valid[c]``, ``hold_valid[c]``, ``hold_last[c]``,
       ``wr_slot[c]``, ``rd_slot[c]``, ``beats[c]``, ``slot_state``,
       ``slot_len``, ``slot_half`` and ``slot_tag`` of both slots,
       ``tag_now_q[c]``
     - 26 a channel, 130 (260)
     - ``test_mode`` / ``clock_on``
   * - ``g_chan[c].u_data_gate``, one per channel
     - an item of the channel, the release of its held beat, or its line
       start or address load
     - ``item_here[c] || release_here[c] || (line_valid && line_chan == c) ||
       (load_valid && load_chan == c) || clock_on``
     - ``part_q``, ``hold_q``, ``slot_addr_q``, ``next_addr_q``,
       ``base_q``, ``stride_q``
     - 173 a channel, 865 (1,730)
     - ``test_mode`` / ``clock_on``
   * - ``u_item_gate``
     - a lane item
     - ``lane_valid || clock_on``
     - ``lane_chan_q``, ``lane_data_q``
     - 35 (70)
     - ``test_mode`` / ``clock_on``
   * - ``u_line_gate``
     - a line start item
     - ``item_start || clock_on``
     - ``line_chan``, ``line_number``, ``line_base``, ``line_step``
     - 49 (98)
     - ``test_mode`` / ``clock_on``
   * - ``u_address_gate``
     - a line start item or a valid stage of the line address pipeline
     - ``item_start || line_valid || addr_valid || load_valid || clock_on``
     - ``line_valid``, ``addr_valid``, ``load_valid``, ``addr_chan``,
       ``addr_base``, ``addr_offset``, ``load_chan``, ``load_addr``
     - 80 (160)
     - ``test_mode`` / ``clock_on``
   * - ``u_din_gate``
     - a beat write to the burst buffer
     - ``port_write || clock_on``
     - ``port_din``
     - 64 (128)
     - ``test_mode`` / ``clock_on``

The slot control is gated per channel, because a lane-wide enable would be
open in about 0.30 of the cycles of the sustained run against 0.06. The slot
enable uses wider terms than the load conditions (``item_here[c]`` for the
item decode, ``hold_valid[c]`` for the release and ``rd_req`` for
``rd_ack``) to keep the item decode of all five channels out of the gate's
path, and it holds ``tag_now_q[c]`` and the grant and free events, which
change the slots while the channel has no item. The item kind flags
(``item_here``, ``item_word``, ``item_start``, ``item_end``,
``item_frame``), ``space_q`` and the buffer port request stay on the free
clock, 25 flops a packer, because each either falls in the cycle after its
event or toggles in a large share of the cycles, and a gate would cost about
what it saves.

Arbiter and AXI master
^^^^^^^^^^^^^^^^^^^^^^

The AXI master has three clock gates and the arbiter one. Their registers
change only at a grant, an address handshake, the last read of a burst, a
response or a frame-end tag, which in the sustained run is a few cycles in a
hundred. Each enable is ORed with ``clock_on``, and ``test_mode`` opens every
gate through its test enable.

.. list-table::
   :header-rows: 1

   * - gate
     - opens on
     - enable
     - registers
     - flops
     - open in scan and virus run
   * - ``u_axi_wr.u_aw_queue_gate``
     - a grant, or an address waiting at the port
     - ``grant_valid | axi_awvalid``
     - ``aw_count``, entries 1 to 3 of ``aw_id``, ``aw_addr`` and ``aw_len``
     - 102
     - ``test_mode``, ``CTRL.CLOCK_ON``
   * - ``u_axi_wr.u_w_queue_gate``
     - a grant, or the last beat of the head burst while a burst is queued
     - ``grant_valid | (rd_last & wq_count != 0)``
     - ``wq_count``, ``wq_lane``, ``wq_chan``, ``wq_slot``, ``wq_len``,
       ``wq_half``
     - 43
     - ``test_mode``, ``CTRL.CLOCK_ON``
   * - ``u_axi_wr.u_count_gate``
     - a grant, an address handshake, a response, a frame-end tag, or a
       status pulse still set
     - ``grant_valid | aw_fire | b_valid | (|tag_now) | (|irq_set) |
       (|bresp_err_set) | stray_set``
     - ``granted``, ``sent``, ``irq_after``, ``outstanding``, ``irq_set``,
       ``bresp_err_set``, ``stray_set``
     - 124
     - ``test_mode``, ``CTRL.CLOCK_ON``
   * - ``u_arbiter.u_grant_gate``
     - a request from any channel
     - ``pick_valid``
     - ``grant_chan``, ``last_grant``
     - 8 (13 after synthesis, which recodes ``last_grant`` into 9 flops)
     - ``test_mode``, ``CTRL.CLOCK_ON``

Two exact load conditions are too deep for an enable, so we use wider terms
that imply them. ``read_done`` waits for ``rd_ack`` from the packers, and
the last beat of a queued burst covers it. ``answered`` and ``stray`` need a
ten-way select of ``sent``, and ``b_valid`` covers both. The one-cycle status
pulses ``irq_set``, ``bresp_err_set`` and ``stray_set`` keep the count gate
open in the cycle after they are set, because they must fall back to zero.
``pick_valid`` comes through the packers' ``slot_ready`` and is the deepest
enable of the two units, since no registered copy of it exists.

Every register that drives an AXI pin stays on the free clock, so that the
port registers keep a single clock arrival. These are the head of the AW queue
(``axi_awid``, ``axi_awaddr``, ``axi_awlen``), ``axi_awvalid``, the W output
register with ``w_upper`` and ``axi_bready``. The W output FIFO, the read
pipeline, the B input registers, ``read_beat``, ``aw_fire``, ``aw_fire_id``
and ``grant_valid`` also stay ungated. They load in most cycles of a burst or
in every cycle, and no cheap enable covers them.

Lanes and memory BIST
^^^^^^^^^^^^^^^^^^^^^

Each lane has two gates for the registers of the slot in flight, in
addition to the 26 of its contexts and coefficient rows, which makes 28 a
lane. The BIST controller has one gate. Each gate opens only when its
registers are about to change, and every gated register keeps its own load
enable.

.. list-table::
   :header-rows: 1

   * - gate
     - opens
     - enable
     - registers (flops)
     - opened in scan shift and the virus run by
   * - ``u_lane_0.u_position_gate``, ``u_lane_1.u_position_gate``
     - in a second half whose channel holds other positions than the
       early registers, and in the cycle after the early registers changed
     - ``(second & positions_differ) | positions_moved | clock_on``
     - ``early_step_excess``, ``early_luma_pos``, ``early_chroma_pos``,
       ``forward_luma_odd``, ``forward_luma_next``,
       ``forward_chroma_next`` (82 a lane)
     - ``test_mode``, ``CTRL.CLOCK_ON``
   * - ``u_lane_0.u_coef_q_gate``, ``u_lane_1.u_coef_q_gate``
     - when the luma or chroma phase changes, and in the cycle after a
       coefficient write
     - ``positions_moved | coef_written | luma_phase_change | clock_on``
     - ``luma_coef_q``, ``chroma_coef_q`` (40 a lane)
     - ``test_mode``, ``CTRL.CLOCK_ON``
   * - ``u_mbist.u_bist_gate``
     - while ``mbist_en`` is high and for five edges after it falls
     - ``mbist_en | (settle != 3'd0) | clock_on``
     - ``state``, ``group``, ``element``, ``address``, ``second_op``,
       ``bist_ren``, ``bist_wen``, ``bist_addr``, ``data_q``,
       ``issue_group``, ``check_1`` to ``check_3``, ``expect_1`` to
       ``expect_3``, ``group_1`` to ``group_3`` and ``settle`` (52)
     - ``test_mode``, ``CTRL.CLOCK_ON``

We gate on a change of value rather than on a load strobe, because these
registers load in every slot or every cycle. The position compare is
registered a cycle early from ``access_chan`` (``positions_differ``), which
gives the same result because a first half writes no front context. Every
enable term therefore starts at a flop, and the 45-bit compare ends at a D
pin instead of at the gate. ``positions_moved`` and ``coef_written`` are set
by reset and ``settle`` is loaded with 5, so all three gates are open
during reset and just after it, and the registers without reset reload as
in an ungated design. The gates add nine flops, three a lane and three in
the controller.

These groups stay on the free clock:

- ``word`` and the sample registers of each lane, which load with the
  video in every slot, and ``line_end``.
- ``positions_differ``, ``positions_moved`` and ``coef_written``, whose
  inputs change without warning.
- ``mbist_done`` and ``mbist_fail``, which drive ports and must land with
  the other port registers, and the memory selects ``fifo_bist_sel`` and
  ``buf_bist_sel``, which sit beside macros spread over the die and would
  give the BIST gate a very wide branch.
- ``all_ones`` and ``any_one``, which follow functional FIFO and burst
  buffer reads in every cycle, and the synchronizer that gives
  ``mbist_en``.

Resets
~~~~~~

``rst_n`` resets the core domain and the AXI port, and ``presetn`` the APB
domain. Both are active low, asserted asynchronously and released through
``vcap_rstsync``, two flops of the domain's own clock. No port accepts a
transfer while the logic behind it is in reset.

``rst_n`` alone
   Every core flop with a reset clears as ``rst_n`` falls. Capture stops,
   the FIFOs, lanes and slots are empty, the registers take their reset
   values and ``irq`` is low. ``axi_awvalid``, ``axi_wvalid`` and
   ``axi_bready`` are low, and every burst in flight is forgotten, so the
   DRAM port must be reset with the same ``rst_n``. The bridge sees the
   core reset through its synchronizer and fails the access in progress and
   every new one with PSLVERR, without effect. An access while the core is
   held in reset fails about six pclk cycles after its setup edge. After
   release the register file ignores a request that is already high, which
   the bridge then fails by its timeout, and serves the next one.

``presetn`` alone
   The bridge clears and forgets the access in progress, and ``apb_pready``
   and ``apb_pslverr`` stay low during the reset and the two pclk cycles of
   its release. The request falls at once. If the register file had already
   taken the request, it performs it exactly once, and only its completion
   is lost. The core sees the request low, drops its acknowledge and goes
   on capturing and writing as before. After release, an access whose setup
   phase the bridge did not sample completes with PSLVERR and never reaches
   the core.

Both together
   The domains clear independently, in either order and with any overlap.
   The register file serves only a request that it has seen low since its
   own reset, and the acknowledge of an old access is low before the bridge
   samples it again (see the minimum lengths below), so no stale request or
   acknowledge is taken as a new one. The bridge ignores its view of the
   core reset in the first cycle of a request, which covers the two cycles
   that this synchronizer needs to refill after ``presetn``.

A reset and an APB access
~~~~~~~~~~~~~~~~~~~~~~~~~

With an asynchronous reset and a synchronizer at each end, the outcome of
an access that meets a core reset near its first or last edge cannot be
fixed exactly. Let E0 be the rising pclk edge that starts the setup phase
and C the edge at which the access completes.

.. list-table::
   :header-rows: 1

   * - ``rst_n``
     - outcome
   * - high from E0 to C
     - completes normally
   * - low at any time from E0 + 25 ns to C - 100 ns
     - PSLVERR, no effect
   * - low only within E0 to E0 + 25 ns
     - either outcome, and without PSLVERR the access took effect after
       the reset
   * - low only within C - 100 ns to C
     - either outcome, and without PSLVERR the access took effect before
       the reset, which then cleared it

The end band is three pclk cycles without metastability, and 100 ns leaves
one more cycle for each of the two synchronizers to resolve late.

For ``presetn``, "no effect" holds only when the reset falls before the
bridge has passed the access on, by the end of the first access-phase cycle
(E0 + 2 pclk cycles). A later reset may find the request already taken, and
the register file then performs it once. The access that the master repeats
after the reset has no sampled setup phase, so it fails and is not
performed again.

Minimum length
~~~~~~~~~~~~~~

Every flop with a reset clears asynchronously, and the data-only flops of
the pipelines are qualified by flops that do, so no pipeline needs a clock
edge while it is in reset. The length is set by the handshakes between the
domains. Below, Tp = 20 ns and Tc is the core_clk period: 8.333 ns at
120 MHz, and up to 33.3 ns at 0.6 times the pclk frequency, the slowest
core_clk allowed while software uses the registers (Register file and APB
crossing).

- ``rst_n``, 13 ns. The core side of the crossing needs no length, because
  after release it serves no request that was already high. The bridge must
  see the core reset, which stays low for the pulse L and one to three core
  edges of release. A pclk flop samples it for certain when L + Tc >= Tp
  and its aperture, so L >= 12 ns at Tc = 8.333 ns, and we take 13 ns. A
  slower core_clk needs less. This matters only for an access that the
  core had already answered, since the timeout fails any other.
- ``presetn``, six core_clk periods. The register file may be in the
  middle of a request when the bridge clears. It finishes it and drops its
  acknowledge at most 6 Tc after ``presetn`` falls. The bridge's
  acknowledge synchronizer first samples at least 2 Tp after ``presetn``
  rises, so L + 2 Tp > 6 Tc and setup. With the slowest core_clk,
  Tc = 33.3 ns, that gives L > 160 ns, and at 120 MHz L > 11 ns. L = 6 Tc
  meets it at every core_clk, with 2 Tp to cover setup.
- Both together need nothing more, since each of these depends on its own
  reset alone.
- The DRAM controller's port may need a longer ARESETn, and ``rst_n`` is
  its ARESETn.

We set 100 ns for ``rst_n``, five pclk periods and twelve core_clk periods
at 120 MHz, which leaves 87 ns of margin. ``presetn`` stays low for at
least 100 ns and at least six core_clk periods: 100 ns at 120 MHz, with
88 ns of margin, and 200 ns with the slowest core_clk, with 40 ns. Both
leave room for the reset nets' insertion delay. The reset runs apply each
reset at exactly 100 ns with core_clk at 120 MHz, which meets both rules.
Shorter lengths and slower core_clk are derived only, and metastability is
not simulated.

Floorplan
---------

The core is 2,244.96 x 1,602.72 um (4,677 sites by 424 rows, 1.401:1) in a
die of 2,264.16 x 1,625.40 um (3.680 mm2). It was sized once from the first
synthesis of the complete RTL at TAPS = 2, whose 924,515 um2 of cells
(without the synthesis buffers) and the 983,560 um2 of macros fill 53.0 %
of it. The outline stays fixed from then on. Coordinates below count from
the core's lower-left corner.

The plan's cell estimates (0.85 mm2 at TAPS = 4, then about 0.7 mm2 at
TAPS = 2) were well under the synthesized area, since the lane contexts and
the packers hold far more state than the plan counted. The width still
leaves the west strip and the FIFO array (1,075 um) and one burst buffer
(785 um) with room between them for the north pins.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - contents
   * - west strip
     - 0 to 200
     - the ten capture units, channel 0 at the north, each beside its nine
       pins
   * - FIFO array
     - 200 to 1075
     - ten 512x32 macros (416.6 x 191.3 um, R0, pins on the south edge) in
       two columns of five. Row r from the north holds FIFO 2r west and
       2r + 1 east, with a channel below each row
   * - lanes
     - 1075 to 2080
     - lane 0 (channels 0 to 4, rows 0 to 2 west) in the north half, lane 1
       (rows 2 east to 4) in the south half
   * - burst buffers
     - 1460 to 2245
     - two 256x64 macros (784.5 x 118.8 um) in the east corners of the
       core, buffer 0 R0 at the north edge with its pins facing south into
       lane 0, buffer 1 MX at the south edge with its pins facing north into
       lane 1
   * - packers
     - 1460 to 2245
     - each in front of its buffer's pin edge
   * - east strip
     - 2080 to 2245, between the buffers
     - arbiter, AXI master and its port registers
   * - APB
     - 1100 to 1400, north edge
     - bridge and register file
   * - MBIST
     - about 1075, vertical centre
     - controller, at the east side of the FIFO array

The FIFO rows are placed at a pitch of a fifth of the core height (320.5
um), which leaves 129.2 um below each macro row. Rows of cells stop two
rows (7.6 um) from a macro, and a 20 um band at each pin edge is held at
30 % density for pin access, so the channel proper is about 117 um. The
41 um gap between the two FIFO columns carries no cells and serves as a
north-south routing corridor.

The burst buffers were first planned as a stack at the vertical centre,
x 1250 to 2035, with their pins facing a 150 um channel between them. A
macro blocks Metal2 and Metal4, the only vertical signal layers, so the
stack formed a 785 um wall across the middle of the lanes. In the global
route of run5 about fifty nets between the two halves (clock trunks, the
frame base registers and packer 0's gated data clocks) could not detour
round it and crossed it over zero capacity, 784 of 794 overflows. With each
buffer in a corner at the core edge nothing needs to cross it, and a global
route of the same netlist after global placement, before the tree, left 2
overflows (runs/route_first.rst).

Macros block Metal1 to Metal4 and have their pins on one edge, so the FIFO
read buses and the burst-buffer buses can only run in the channels, on
Metal2 to Metal5, where hot-spot straps also want Metal5. We size the
channels from the signals that cross their worst cut. Metal3 and Metal5
run east-west at 0.42 um, 2.38 tracks per um each. We keep half of Metal5
for straps and let the buses take half of the remaining tracks, the rest
going to pin access and local wiring, which leaves 1.79 tracks per um.

.. list-table::
   :header-rows: 1

   * - channel
     - worst cut
     - signals
     - tracks allowed
     - use
   * - FIFO row, 117 um
     - between the two FIFOs
     - 123
     - 209
     - 59 %

- The FIFO row cut carries the east FIFO's write side from its capture unit
  (enable, padding flag, 32 data, 10 free), the west FIFO's read side to its lane
  (enable, last word, 32 data, not empty) and the BIST drive of the west FIFO (select,
  write, read, 9 address, 32 data).

The burst buffers need no channel of their own. Their pin edges open onto
the lane halves, where the packers' writes and the W path's reads spread
over the full 785 um of each edge.

Pins are placed by the floorplan script on the layer tracks:

- Video on the west edge, Metal3. Each channel's nine pins sit at the centre
  of its tenth of the edge, channel 0 at the north, about 4.2 um apart.
- AXI4 on the east edge, Metal3, 142 pins over 900 um around the vertical
  centre, between the two burst buffers, with the write data group centred,
  the address above and the response below.
- APB4 with ``pclk`` and ``presetn`` on the north edge at x 1100 to 1400,
  and ``irq[9:0]`` just east of them at x 1410 to 1450, west of burst
  buffer 0, on Metal2.
- ``core_clk`` at the centre of the south edge, with reset, scan and BIST
  pins beside it on Metal2.

At the planned mean of 27 um2 a cell, the lanes fill about a third of their
halves, so the packers and the register file may spread into them.

Spare cells
~~~~~~~~~~~

The base layers carry groups of spare gates and flops, so that a later
functional change can be made in metal only. We size them for a change of
about 16 flops and 60 gates anywhere in the block, with more of them beside
the register file and the BIST controller.

A group holds the cells below, 215.9 um2 in two rows, each row at most
29.76 um long. The flops and the tie cells take the lower row and the gates
the row above. The flop is the reset flop of the synthesized netlist before
scan replacement.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - inputs tied
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_dfrbpq_1``
     - D and CLK low, RESET_B high
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     - low
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_1``
     - low
   * - ``and2_0``, ``and2_1``
     - ``sg13g2_and2_1``
     - low
   * - ``or2_0``, ``or2_1``
     - ``sg13g2_or2_1``
     - low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - low
   * - ``inv``
     - ``sg13g2_inv_1``
     - low
   * - ``buf4``
     - ``sg13g2_buf_4``
     - low
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - none (they drive the others)

Since a metal change can add no buffer, a spare is of use only within reach
of the logic that it joins. The weakest spare output, the rising edge of
``sg13g2_nor2_1``, reaches a slew of 0.8 ns at the slow corner at 62 fF.
This is the flow's 1.0 ns bound less the 20 % margin of repair. Less one
input pin of about 3 fF, it drives 300 um of wire at 0.194 fF/um (the
platform's estimate with the slow corner's 12 % added). We take a reach R of
300 um in Manhattan distance.

A change of 16 flops needs eight groups, and their 88 gates cover the 60. A
square grid of pitch p holds on average 2R²/p² groups within R of a point,
so p = R/2 = 150 um gives eight. The core is cut into 15 x 11 tiles of
149.66 x 145.70 um, and each tile holds one group at the free place nearest
its centre, wholly inside the tile. A tile where no group fits, on a macro or
in the FIFO corridor, holds none, which leaves 141 grid groups.

On the placed database, 96 % of the points in the lanes that lie at least
300 um from the core edge and from the FIFO array see eight groups within
reach, and the rest see seven. Near the core edge and in the FIFO array part
of the reach falls outside the core or on macros. A point there sees three
to seven groups, and one or two in the burst buffers' pin bands at the east
edge. Over the whole core 97 % of the points see at least four. A change
there takes groups from further away and drives the longer wire with a
group's ``buf_4``. We accept this to keep the area down.

The register file and the BIST controller are where a late fix is most
likely, so each gets four groups of its own. They stand at the free places
nearest the median of the unit's flops, at least 40 um apart and each within
R of the median. A point beside the unit's flops then sees 12 groups, half
as many again as the grid's eight. The first population had eight a unit,
and with them a trial on run16's placement ended at 63.97 % against the
final utilization limit of 63.96 %. The units have
no place until global placement, so the flow places every group right after
it, and legalization moves the cells that the groups cover. In the placement
of release 1.1 the register file's median is at (1445, 798) um, amid the
lanes rather than at the APB pins, and the BIST controller's at (499, 992)
um, in the FIFO channel below row 1.

Names, ties and what the spares are kept out of:

- A grid group is ``spare_<column>_<row>``, counting tiles from the core's
  south-west corner. The units' groups are ``spare_regs_<n>`` and
  ``spare_mbist_<n>``, n from 0 to 3. A cell takes its group's name and its
  name in the table (``spare_7_3_nand2_1``), and the tie nets are
  ``<group>_high`` and ``<group>_low``.
- Every input is tied within its group as the table gives, and every output
  is left open. A gate's output therefore stays at a fixed level, and a flop
  keeps the state it powers up in, since its clock never rises. A
  ``tielo`` drives 25 pins, more than the Liberty's fanout limit of 8, but
  the timer does not hold a constant net to that limit.
- Every spare cell is FIXED, and the cells and the tie nets are dont_touch in
  the database, so repair, the clock tree, the ECO and the router leave them
  alone. The ECO, which locks and then frees the cells around the ones it
  legalizes, leaves dont_touch cells as they are.
- A group is placed only on row spans that remain once the rows are cut
  round the macros and their halos and every blockage is taken out, the pin
  bands and the FIFO corridor included.
- The spare flops have no clock from the tree and are on no scan chain. The
  scan stitch, the clock arrival and clock power reports and the scan shift
  check leave them out by name. check_setup lists their clock pins as
  unclocked in every mode, and the placement check of CI lets those pass.

The floorplan check's group ``spares`` holds a placed or final database to
this plan. It counts the groups tile by tile against the tiles where a group
fits in the free row spans, and each unit's groups within R of the median of
its flops. It fails when any of these is found:

- A tile or a unit is short of groups, or a group lacks a cell or has one of
  another master.
- A spare is not FIXED, or a spare or a tie net is not dont_touch. A DEF does
  not carry dont_touch, so that part is checked on a database only.
- An input is not driven by a tie cell or is tied to the wrong level, or an
  output has a load.
- A spare flop's clock pin is on a clock net, or the flop is in a scan chain.
- A cell is off the rows, in a keep-out or in a halo, taken as 4.8 um beside
  a macro and two rows above and below it.

The figures with the spares come from a run of the flow to the final
database on release 1.1's netlist with the first population (eight groups a
unit), and those without from release 1.1's own run. Release 1.2 has 149
groups (141 on the grid and four a unit), 2,235 cells and 32,169 um2.

.. list-table::
   :header-rows: 1

   * - figure, release 1.1's netlist
     - with the spares
     - without
   * - groups
     - 157: 141 on the grid, 8 at the register file, 8 at the BIST controller
     -
   * - cells and area
     - 2,355 cells, 33,898 um2, 0.94 % of the core
     -
   * - utilization after global placement
     - 58.8 %
     - 57.9 %
   * - utilization after placement repair
     - 61.7 %
     - 60.8 %
   * - utilization after the final stage (limit 63.96 %)
     - 63.2 %
     - 62.25 %

Power grid
----------

The supply enters on TopMetal2 only, at six pins a net. A VDD and a VSS pin
are placed at each of three sites on the north edge and three on the south,
at x = W/6, W/2 and 5W/6 of the die (377.28, 1132.32 and 1886.88 um from its
west edge). At each site the pin of the outer edge strap's net stands 20 um
west of the site and the other pin 20 um east of it, on a stub that reaches
the inner strap through a 30 um gap in the outer one. The edge straps carry
the current along both edges, TopMetal1 carries it to the middle of the
core, and the TopMetal2 core straps tie the TopMetal1 straps together. No
supply runs on Metal2 to Metal4 outside the via stacks and the macros' pins.

``flow/pdn.tcl`` draws the grid below. Counts are those of the final
database of run7x, and positions are given from the core's lower-left
corner.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch a net
     - placement
   * - TopMetal2 pins
     - 20 x 20 um
     -
     - six a net at the die edge, 20 um either side of each site
   * - TopMetal2 edge straps
     - 20 um
     -
     - two along each edge over the die width, 12 um apart. The outer one
       lies along the core's edge and is VDD in the north and VSS in the
       south
   * - TopMetal2 core straps
     - 26 um
     - 200 um
     - seven a net, east-west over the die width. The first VSS strap is
       centred at y = 134.4 um and each VDD strap 100 um above a VSS strap,
       74 um clear of it
   * - TopMetal1 straps
     - 14 um
     - 100 um
     - 23 VSS and 22 VDD, north-south over the die height. The first VSS
       strap is centred at x = 20 um and each VDD strap 50 um east of a VSS
       strap, 36 um clear of it
   * - TopMetal1 pieces
     - 7 um
     -
     - five a net, added by pdngen in the 41 um corridor between the two
       FIFO columns
   * - Metal5 macro grids
     - 2 um
     - 40 um
     - over each macro, offset 10 um, 18 um between nets, with a halo of
       4.8 um east and west and 6.0 um north and south. They cross the
       macros' Metal4 pins (VDD!, VDDARRAY!, VSS!)
   * - Metal1 rails
     - 0.44 um
     - 7.56 um
     - follow-pins on every row
   * - Metal1 to TopMetal1 stacks
     - 1 x 4 cuts a level
     -
     - on Via1 to Via4 and TopVia1 at every crossing of a rail with a
       TopMetal1 strap of its net, 3,313 for VDD and 3,548 for VSS
   * - TopVia2
     - 13 x 7 and 10 x 7 cuts
     -
     - at every crossing of TopMetal1 with a core strap and an edge strap
   * - macro vias
     - 4 x 6 and 1 x 16 cuts
     -
     - Metal4 pin to Metal5, and Metal5 to TopMetal1

The limit is 2 % of the supply (24 mV) at 1.25 times the virus power. The
drop is linear in the current, so this is 1.6 % (19.2 mV) at the virus
power, the figure that sign-off measures. We split it as 10 mV in the top
metals, 6 mV in the via stacks and Metal1 rails, and 3 mV kept for hot
spots.

The widths come from the first IR analysis (First static IR drop and grid
sizing), which estimated 259 mW on the clock-tree database and found 9.0 mV
in the top metals with 10 um straps. TopMetal1 was widened to 14 um and
TopMetal2 to 26 um, which brought that share to 6.5 mV. We check the grid
here at our own virus figure of 142.8 mW (``make power`` on run7x, typical
corner), which is 119 mA a net at 1.20 V and 19.8 mA a pin. Sign-off gives
133.5 mW for the same run, or 140.9 mW with the macro access power (see
Macro power in sign-off). Resistances are read from the kit's technology LEF:

- TopMetal2 0.0145 ohm a square, TopMetal1 0.021, Metal1 0.135,
- Via1 to Via4 20 ohm a cut, TopVia1 4 ohm, TopVia2 2.2 ohm.

With the current drawn evenly over the core outside the macros, the parts
drop as follows.

.. list-table::
   :header-rows: 1

   * - part
     - model
     - per 100 mA
     - at 119 mA
   * - TopMetal2 edge strap
     - A pin feeds 377 um (W/6) of its strap on either side, which the
       TopMetal1 straps draw off evenly. Half of 19.8 mA flows each way
       through 0.0145 x 377 / 20 = 0.273 ohm, and the even load halves the
       drop: 9.9 mA x 0.273 / 2.
     - 1.13 mV
     - 1.35 mV
   * - TopMetal1
     - A strap serves a 100 um column, 119 x 100 / 2,245 = 5.3 mA drawn
       evenly over 1,603 um and fed at both ends. The strap is
       0.021 x 1,603 / 14 = 2.40 ohm, and the drop is 5.3 mA x 2.40 / 8.
     - 1.34 mV
     - 1.59 mV
   * - via stacks
     - 119 mA over 3,313 stacks is 36 uA a stack. A stack has four 5 ohm
       levels and one 1 ohm level, 21 ohm.
     - 0.63 mV
     - 0.75 mV
   * - Metal1 rail
     - 100 um between two stacks of its net, fed at both ends, carries
       36 uA through 0.135 x 100 / 0.44 = 30.7 ohm, and the drop is
       36 uA x 30.7 / 8.
     - 0.12 mV
     - 0.14 mV

At the mean load the top metals drop 2.9 mV against their 10 mV and the
stacks and rails 0.9 mV against 6 mV. The measured drops of run7x are:

.. list-table::
   :header-rows: 1

   * - analysis
     - power
     - VDD
     - VSS
   * - sign-off ir
     - 133.5 mW
     - 5.74 mV (0.48 %)
     - 4.76 mV (0.40 %)
   * - sign-off ir with the macro access power
     - 140.9 mW
     - 5.84 mV (0.49 %)
     - 4.87 mV (0.41 %)
   * - own map (``make ir``)
     - 142.8 mW
     - 5.87 mV (0.49 %)
     - 4.82 mV (0.40 %)
   * - own map, stacks, rails and Metal5 alone
     - 142.8 mW
     - 3.09 mV
     - 2.89 mV

On VDD the own map puts 2.8 mV in the top metals, close to the hand
figure. The stacks and rails drop 3.5 times their mean figure, because
clusters of clock buffers draw several times the mean current density, and
still stay inside their 6 mV. The reserve is unused, and at 1.25 times the
virus power the worst drop would be about 7.3 mV against 24 mV. No
hot-spot straps or extra vias were added, and narrower top metals were not
tried.

TopMetal2 lines wider than 5 um that run side by side over more than 50 um
must stand 5 um apart (TM2.bR), and every TopMetal2 line keeps 2 um
(TM2.b). The rules apply to straps and pins alike. The edge straps stand
12 um apart rather than 5 um, because pdngen drops the second of two
parallel TopMetal2 straps closer than about 11 um. Each stub keeps 5 um
from the cut ends of the outer strap. ``flow/pdn.tcl`` checks both rules
on the grid, and ``scripts/check_tm2_spacing.py`` finds the two edge
straps, 12.00 um apart, to be the closest wide pair in the final GDS of
run7x.

Macro power in sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty puts a macro's access energy on its clock pin, under
conditions on MEN, WEN and REN. The timer weighs each condition by the
product of the three duties, as if the enables were independent. In our
wrappers MEN is high exactly when WEN or REN is, and a read and a write
never share a cycle, so the true weight of a read is the REN duty alone.
For a FIFO the timer weighs a read by 0.112 x (1 - 0.056) x 0.056 = 0.0059
instead of 0.056. It finds only 12 % of the 512x32's access power and 27 %
of the 256x64's, and gives the twelve macros 2.0 mW in the virus run.

The rates are those given under Rates. A FIFO is written once in 17.8 cycles
and read as often, and a burst buffer takes half of the 0.28 beat a cycle of
the ten streams and gives the same to W. Sign-off's activity of run7x over
the virus window (70,635 to 339,082 ns) agrees. Its duties are 0.0561 for
REN and for WEN on every FIFO and 0.1397 on each buffer, and the duty of MEN
is their sum. The table gives each macro at 120 MHz and the typical corner
(1.20 V, 25 C), which is the corner of sign-off's power check. For the
512x32 the Liberty figure is 120 MHz x 0.0561 x (36.01 + 42.32) pJ =
0.527 mW.

.. list-table::
   :header-rows: 1

   * - macro
     - reads, writes a cycle
     - energy of a read, a write
     - Liberty access power
     - sign-off access power
     - difference
   * - 512x32, ten
     - 0.0561, 0.0561
     - 36.01, 42.32 pJ
     - 0.527 mW
     - 0.063 mW
     - 0.464 mW
   * - 256x64, two
     - 0.1397, 0.1397
     - 49.63, 63.44 pJ
     - 1.895 mW
     - 0.515 mW
     - 1.380 mW

Sign-off's access power is the power of the clock pin. We reproduced it
with OpenSTA on a netlist of one macro of each size, annotated with
sign-off's activity of ``u_fifo_0`` and ``u_packer_0``. Its internal power
matched sign-off's instance report (0.0736 and 0.6095 mW), and with only
the clock pin toggling it gave 0.063 and 0.515 mW. The address and data
pins (0.011 mW a FIFO, 0.095 mW a buffer) and the leakage (0.2 uW a macro)
are left as the timer gives them.

Each difference is added to sign-off as the ``macro_mw`` of its macro. Ten
FIFOs and two buffers add 7.40 mW, which takes the macros from 1.98 to
9.38 mW and the virus run from 133.5 to 140.9 mW in sign-off's power check
of run7x with these settings. Our own power run holds MEN at a duty of 1 and
gives the macros 9.1 mW. The differences hold for the virus window's rates
only, and another workload needs its own.

Hot spots
~~~~~~~~~

A hot spot is judged on the drop in the via stacks, the Metal1 rails and
the Metal5 straps alone. This is the drop in the second solution of
``flow/ir.tcl`` (``make ir``), which holds the top metals ideal, so a cell's
drop there is its drop below the TopMetal1 node above it. The core is cut
into windows of 50 x 50 um from its lower-left corner, and a window reads
the drop of its worst cell. At the virus power a window is a hot spot when

- its drop is over 6 mV, the share of the stacks and rails, so that it
  already draws on the reserve, or
- its drop stands more than 3 mV above the median of its eight neighbours.

The window is half the 100 um at which one net's stacks follow each other
along a rail. A rail drops most midway between two stacks, and every 50 um
window holds a point within 25 um of such a midpoint, so under an even load
the windows read alike to within a quarter of the rail's own drop (0.1 mV
per 100 mA). A larger window would take in cells fed by more stacks than
one local Metal5 strap or a few added stacks can relieve.

The 3 mV step is the reserve. The neighbours may rise to the 6 mV share
when the pitches open, and a window standing higher than the reserve above
them would then take the stacks and rails past 9 mV, which together with
the 10 mV of the top metals uses up the 19.2 mV limit. The figures hold at
1.20 V and scale with the supply at another corner.

``scripts/ir_hotspots.py`` (``make ir-hotspots``) lists the windows of each
net nearest the criterion and fails on any hot spot. A window's margin is
the smaller of 6 mV less its drop and 3 mV less its step above the
neighbours. Each window is given the class of cells that draws most of its
power in the instance powers of ``flow/ir.tcl``:

- clock buffers, the cells of the tree (``clkbuf_*``, ``clkroot_*``,
  ``clkload*`` and ``delaybuf_*``),
- lane multipliers, the cells under ``u_lane_N``, where an unnamed gate of
  synthesis counts with the unit of most of its named neighbours,
- SRAM pin edges, each macro's power spread over the band along its
  signal-pin edge as deep as its VDD! pins reach (38.8 um),
- reset tree, the reset synchronizers and the buffers, inverters and test
  reset muxes behind them,
- other cells.

Clock tree
----------

The core_clk root is a ``sg13g2_buf_16`` beside the pin at the centre of
the south edge, so the pin drives almost no wire. ``flow/clock_tree.tcl``
builds the tree from there (``TREE=designed``, the default):

- a trunk of one ``sg13g2_buf_16`` repeater north to the centre of the core,
- an H-tree of ``sg13g2_buf_16`` in six levels, split across x first, to
  the centres of an 8 x 8 grid of regions (281 x 200 um), so that every
  tap lies the same wire length from the centre,
- in each region a tap that drives middle buffers, each taking at most
  seven leaves, and leaves of at most eight registers within 200 um
  (width plus height of their box), cut evenly by bisection,
- each clock gate driving its own leaves through one buffer beside it, with
  a middle level where it has more than eight leaves,
- no dummy loads.

Each gate's branch is timed once the tree stands. Gates within 150 um of
each other that need the same arrival share a local ``sg13g2_buf_8``,
which hangs on the output of one of the feeder buffers beside the H-tree's
nodes on levels one to five, or of a tap or middle buffer, whichever lands
the gated registers nearest the register mean at both corners. The taps,
leaves and local feeders then take the master, ``sg13g2_buf_2`` to
``sg13g2_buf_16``, that brings their registers nearest the mean, and the
feeders are hooked again. A leaf keeps the slew at its registers under
0.20 ns at the slow corner. Since release 1.2 puts three quarters of the
registers behind gates, the branches and sizes aim at the mean of the
ungated registers, which the SRAM pins and the port registers share, and
the parasitics are estimated again after each hook and each sizing pass. A
local feeder that joins a node more than 300 um away moves beside that node
and drives the long wire to its gates itself. Clock wires are estimated from
the layers that the tree is routed on: 1.43 ohm/um and 0.170 fF/um across
(Metal3, some Metal5) and 0.63 ohm/um and 0.166 fF/um up and down (Metal4).
The platform's single figure of 2.49 ohm/um timed the long wires of the
gated branches slow, so they were hooked too high and landed early once
routed.
The SRAM clock pins are hung as in release 1.0,
on the input net of a tree buffer within 300 um, with targets of 0.18 ns
(slow) and 0.16 ns (fast) before the register mean.

Routing moves the SRAM pins up to 0.2 ns against that aim, and one stage of
the tree (0.22 to 0.35 ns at the slow corner) is too coarse to correct it by
moving a pin to another net. The ECO therefore reads each pin's lead on the
routed layout, one corner a session, and where a pin lies within 0.05 ns of
either edge of its window at either corner it resizes the buffer that drives
it (``sg13g2_buf_2`` to ``sg13g2_buf_16``). A size is taken only if it widens
the pin's margin and keeps the skew under 0.57 ns, the insertion delay under
2.95 ns and the slew at the buffer's sinks under 0.20 ns at the slow corner,
since the leaves behind that buffer move with the pin. A pin that no size
of its driver brings into its window, and that lies too early at the slow
corner, gets a buffer of its own beside the macro (``sg13g2_buf_2`` to
``sg13g2_buf_8``, whichever leaves the widest margin with the slew at the
pin under 0.20 ns).

Placement estimates miss the detours of clock wires around the FIFO macros,
which block both vertical layers, and those detours put the FIFO array's
registers up to 0.2 ns later. The stage ``5_2_balance``
(``flow/clock_balance.tcl``) therefore routes the design globally in a
session of the slow corner alone and sizes the taps, leaves and local
feeders again on the routes' parasitics, before any hold repair. With two
corners loaded, OpenSTA mixes their latencies at the registers.

The tree builder's tree of release 1.0 stays available as ``TREE=builder``:
leaves of ``sg13g2_buf_8``, branches rebuffered every 200 um,
``sg13g2_buf_16`` kept only on the trunk and the wide branches, and the
SRAM pins hung on the input nets of tree buffers. It drew 50 mW of the
118.7 mW that sign-off gave the virus run in run10.

The farthest sinks are the synchronizers of channel 0 at the north end of
the west strip, about 2.6 mm of path from the root. Every tap of the H-tree
lies the same wire length from the root, so the insertion delay is set by
the eleven stages from the root to a register rather than by that distance.
Every buffer moved out of a hot spot lengthens a path under the 3.0 ns cap,
and the tree is rebuilt and checked after each such move. ``flow/tree_arrivals.tcl`` and ``scripts/check_tree.py``
read every core_clk and pclk sink at each corner, in sessions of one corner,
and fail above 3.0 ns of insertion, 0.6 ns of skew, a macro clock pin later
than the register mean or more than 0.3 ns before it, or a port register more
than 0.25 ns from the port registers' mean.

The pclk tree serves only the bridge's flops, which sit near the pin on
the north edge. A ``sg13g2_buf_8`` beside the pin drives a middle level and
the leaves.

Sign-off holds clock-pin slew to 150 ps at the typical corner. The clock
gates (``sg13g2_slgcp_1`` through ``vcap_clkgate``) stay where the RTL
places them, and their enable is the unit's own condition or ``CTRL.CLOCK_ON``,
which holds every functional gate open for the virus workload.

Taps per phase
--------------

``TAPS`` (2 to 6, planned 4) sets the multipliers, the coefficient bank
(16 x TAPS x 10 bits per lane) and the tap history in each context.
Throughput does not depend on it. We set it to the value whose
``logic_cells`` comes nearest 31,000, and we pad or cut no function to reach
that figure. ``logic_cells`` is the count that the flow's synthesis reports,
all cells less buffers and tie cells, with the macros and clock gates
counted.

We chose ``TAPS`` = 2. A trial synthesis with the flow's own script, with
stand-ins for the packers, the arbiter and the AXI master, gave these counts
at the slow corner:

.. list-table::
   :header-rows: 1

   * - TAPS
     - logic_cells, map script
     - logic_cells, default ABC script
   * - 2
     - 38,572
     - 32,253
   * - 4
     - 50,585
     - 41,173
   * - 6
     - 62,429
     - 50,382

The map script buffers and sizes for delay and is the flow's default. With
the real packers, arbiter and AXI master, the flow's synthesis of the RTL
of commit f52c91d gives 55,138 logic cells at TAPS = 2, 67,106 at
TAPS = 4 and 78,427 at TAPS = 6, so TAPS = 2 is still the nearest value.
Its count is the planned size of the block from now on, and Sizes and
margins splits it by unit.

With TAPS = 2, L = 0 and R = 1, so a line needs one flush slot and a
backlogged lane at 1:1 gives 360 / 362 = 0.994 input pixel a cycle.

Verification plan
-----------------

The Python reference model covers capture, filter, packing and addressing.
For each run it writes the stimulus settings and the expected DRAM
contents, and the testbench's scoreboard compares every burst against them.
The model's scaling is checked against a table of output pixels worked out
by hand on a ramp and a colour bar. The testbench is written from this
specification and Himeji-VCAP interface by someone other than the RTL's
author.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks and figures
   * - ``test=sustained``
     - ten channels, line ends aligned, horizontal blanking of the EAV and
       SAV codes only, DRAM one beat in three, 100-cycle response latency
     - scoreboard, interrupt time against the last response,
       ``overflow_words``, ``fifo_peak_words``
   * - ``test=virus``
     - no blanking, random pixels, 1:1 with alternating-sign coefficients,
       AXI never stalled, ``CTRL.CLOCK_ON`` set
     - scoreboard, ``overflow_words``, activity for power
   * - ``test=drain``
     - FIFOs backlogged, AXI never stalled
     - ``lane_pixels_per_cycle``, ``overflow_words``
   * - ``test=scaling``
     - steps 1.0, 1.5, 2.0 and 8.0, several output widths, a ramp and a
       colour bar
     - scoreboard against the model, whose output on the ramp and the
       colour bar is checked by hand
   * - ``test=regs``
     - every register, partial strobes, refused values, coefficient writes
       and ``ENABLE`` while busy
     - read-back, refusals change nothing
   * - ``test=errors``
     - codes with one and two bad bits, AXI stall forcing overflow, runt
       and long lines, error and stray responses, a stream that stops
       after one frame, overflow across a frame start, a FIFO at exactly
       151 words before the last line, disable mid-line
     - every later line at its own address, status bits, counters,
       interrupts
   * - ``test=tolerance``
     - per-bit skew up to 9 ns either way, each bit its own, duty cycle
       40 to 60 %, clock within 100 ppm
     - scoreboard
   * - ``test=reset_core``
     - ``rst_n`` alone at 100 ns, mid-traffic with the DRAM model reset
       alongside, in each cycle of a crossing
     - outputs idle in reset, APB accesses fail, access in the first
       cycle after
   * - ``test=reset_apb``
     - ``presetn`` alone at 100 ns, in each cycle of a crossing, an access
       held open across the reset, a W1C clear that the reset meets
     - PSLVERR without effect, no W1C repeated, access in the first cycle
       after
   * - ``test=reset_len``
     - random inputs before the first reset, then each reset alone, both
       together and overlapping in either order, every one at 100 ns
     - register and port state after each reset, access in the first
       cycle after
   * - ``test=awready``
     - a slave that holds AWREADY until it sees WVALID, several output
       widths
     - no hang, first beat within four cycles of the AW handshake,
       scoreboard
   * - ``test=mbist``
     - ``mbist_en`` after reset
     - ``mbist_done`` within 32,000 cycles, ``mbist_fail`` low, functional
       traffic held off
   * - ``test=runt_next`` (``make bench-runt``, outside the sign-off list)
     - one channel, each field a line with no payload, then the horizontal
       blanking of 525-line timing and a full line
     - scoreboard, the full line at its own address, no line dropped
   * - ``test=runt_two`` (``make bench-runt``, outside the sign-off list)
     - one channel, each field two runt lines in a row (100 and 6 pixels),
       each followed by the horizontal blanking of 525-line timing, then
       three full lines
     - scoreboard, every line at its own address, no line dropped
   * - ``test=runt_three`` (``make bench-runt``, outside the sign-off list)
     - one channel, each field three runt lines in a row, then three full
       lines, with 0, 4 or 8 pixels in each runt line by field
     - scoreboard, the first full line dropped after runt lines of 0 and
       4 pixels and taken after 8 pixels, the others at their own addresses
   * - ``test=runt_stall`` (``make bench-runt``, outside the sign-off list)
     - one channel, each field a full line held by an AW hold, then a line
       with no payload whose run opens while the full line is still owed
     - scoreboard, every line at its own address
   * - ``test=runt_all`` (``make bench-runt``, outside the sign-off list)
     - all ten channels at once, each field two lines with no payload in a
       row, then three full lines, AXI never stalled
     - scoreboard, every line at its own address, no line dropped

The runs print these figures:

- ``FIGURE overflow_words`` in every streaming run, goal 0.
- ``FIGURE lane_pixels_per_cycle`` in the drain run, goal at least 0.95.
- ``FIGURE fifo_peak_words`` in the sustained run, planned near 20 and
  bounded by the 150 words at which a line is still admitted.

The mbist run is also simulated on the final netlist, and the power
comparison runs the virus, sustained and BIST workloads on it.

Each run raises both resets for a few cycles before it first asserts them,
because a simulator sees no falling edge in a reset that is low from time
zero, and registers behind closed clock gates would then keep their start
value.

The RTL's assertions are checked in every run of ``make bench-assert``,
which CI runs. It builds the bench with Verilator's ``--assert`` and runs
all twelve runs from random flop and memory contents under two fixed seeds,
and fails when an assertion fires. Each unit's assertions wait for a first
reset, since a random start state breaks their invariants before it. Both
seeds start the core reset synchronizer released, so that the cycles before
the first reset, in which the hold must work, are simulated.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit f85bd88, the padding runs of the line FIFO
(Line FIFO). Its reason is a failing test: under the horizontal blanking of
525-line timing a runt line's padding, stored and counted against
admission, left too little room for the next line, which was dropped
(bench runs ``runt_next`` and ``runt_two``, 720 beats missing in each).
The capture now flags its padding words (``fifo_wr_pad``), the lane flags
the read of a line's last word (``fifo_rd_last``), and the FIFO keeps the
padding as runs instead of storing it. The runt runs pass, and the twelve
runs are unchanged except the errors run, whose case now gives channels 6
and 7 a full line before the AXI hold, so that the FIFO is still 151 and
150 stored words full at the last line's SAV. The clock-gating proofs take
the same change on the frozen units. A first version with three runs of a
count each (12c6e8e) pushed the placed utilization to 56.8 %, over the
floorplan's bound of 56 %, and this one places at 55.8 %.

With this RTL the twelve runs cover 98.5 % of lines (1,198 of 1,216) and
98.6 % of branches (560 of 568). On the draw of f85bd88 the bench catches
27 of 30 mutants and 19 of 20 in control logic. One survivor, mutant 8,
lies in the padding runs: ``u_fifo_1`` never opens a run, which stores its
padding as before, and no locked run pads twice in a row on channel 1.
``runt_all`` catches it (``make bench-runt-mutants``).

The freeze before it was commit 28cfc82, the clock gating of release 1.2
(Clock gating). Its reason is the clock power record of release 1.1: in
the sustained run, 2,653 flops in 162 register groups were clocked in every
cycle while their outputs toggled less than once in 100 cycles, and their
clock pins and leaf buffers drew about 16 mW of the 65.2 mW. The gates change
no output of any unit in any cycle, which the proofs of
``tests/cases/clock_gating`` show against 1338017. The same commit holds the
packer's and the line FIFO's assertions until a first reset, since they
fired on a random start state before it.

The freeze before it was commit 1338017, which adds the registered write
strobes and is the last change to ``rtl/`` after the first freeze at
f52c91d. That change has two reasons, a timing report and a failing
assertion.

In the sign-off timing of run7x (``slack``, func mode, slow corner at
1.08 V and 125 C), 8 of 20,964 endpoints missed setup, all of them from
``u_regs.addr`` to the channel registers. The worst one reads::

    Startpoint: u_regs.addr[6]$_DFFE_PP_
    Endpoint: frame_base[216]$_DFFE_PN0P_
    -0.2040   slack (VIOLATED)

Every write enable was decoded from the captured address in the write cycle
and fanned out to about 400 flops over the die, which took 7.7 ns of logic,
the whole budget of a core path. The register file now decides the enables
in the check cycle, together with the refusals, and registers one for each
writable register (64 flops), as it already did for the coefficient writes.
The write itself stays in the write cycle with the same data, so every
register changes in the same cycle as before and the acknowledge and the
APB latency do not move. In run8, the first routed run with it, the check
cycle's path to the new strobes met by 0.220 ns on the routed database, and
the ECO round then broke it (see the run record, Closure: run8 to run10).

The assertion ``w_in_aw_order`` in the AXI master fired on the random start
state of a simulation before the first reset, and with it held off,
``outstanding_limit`` in the same unit did too. The three assertions of the
AXI master now wait until a reset has been seen, through a flag that
synthesis does not read. The packer's assertions ``no_item_while_held`` and
``line_address_ready`` fired in the same way until 28cfc82.

The new register file was proven equal to the one of f52c91d at every
output in every cycle, with TAPS = 2. A miter drives both from the same
inputs and a common reset, with the flops that have no reset starting at
zero in both, and ``abc pdr`` proves it without a bound in SBY (``make -C
tests/cases/regs_strobes prove``). A strobe that takes a refused ``STEP``
write fails the proof after eight cycles (``make -C tests/cases/regs_strobes
bad``).

With this change, all runs together cover 98.8 % of lines (1,092 of 1,105)
and 98.6 % of branches (506 of 513) with no exclusion, against a bar of
90 %. On the draw of 1338017 the bench catches 28 of 30 mutants and 19 of
20 in control logic. From the freeze on, CI also runs coverage,
and a change to the RTL needs a reason from a report, a review or a failing
test.

Model checking
~~~~~~~~~~~~~~

The AXI write path (slots, grant, W order, outstanding count, frame done)
was model-checked in Murphi before its RTL. ``make model`` runs both models
with Rumur outside CI, with a limit of five minutes each. They check
ownership of slots and bursts, the data and order of every beat against a
reference, and deadlock, and they keep burst numbers relative to the oldest
burst owed a response, so that states differing only in how many bursts
have passed are stored once.

- The message model holds the packer's slots, the arbiter, the master and a
  DRAM slave, with two channels of two slots each, bursts of two beats and
  two bursts outstanding. The slave's rules are fixed at reset: it may hold
  AWREADY until it sees WVALID, take data only for an address it has
  accepted, and answer an ID with nothing outstanding. A message that a
  state does not expect is an error. It also proves that from every state
  the traffic can drain.
- The cycle model follows one lane's slot pipeline cycle by cycle (packer,
  buffer port, arbiter and master with its W output register and two-entry
  FIFO), with the tables and only the stalls and bypasses stated above. One
  channel meets a slave that may stall any handshake or response, with two
  bursts outstanding and frame ends. Two channels, without frame ends and
  with one burst outstanding, meet a slave that never stalls and answers at
  once. Both run with a plain and a strict slave, which holds AWREADY for
  WVALID and WREADY for its address. Its liveness proof ran past five
  minutes and was removed, so a stuck pipeline shows as a state whose only
  successor is itself.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - message model
     - 7,454,352
     - 139 to 177 s
     - no error
   * - cycle model
     - 6,214,996
     - 101 to 111 s
     - no error

What the models leave out:

- Message model: error responses (the same path as OKAY, with a flag),
  addresses, buffer-port timing, WSTRB, line and field structure (a line
  end is an early close, a frame end may come between any two bursts), the
  BIST hold and reset. Bursts are two beats, not 16.
- Cycle model: the second lane (the W reader switching between the two
  buffers), slots of 16 beats, and the lane's own pipeline beyond its
  four-item allowance. Two channels run only as stated
  above, so response reordering between IDs, stalls and frame done are
  checked with one channel. Stray and error responses are left to the
  message model, addresses are reduced to the rule that a burst does not
  close before its line address is ready, and livelock is not looked for.

Each check was seen to fail on a planted fault: W waiting for the AW
handshake (the first version of the design) deadlocks with the strict slave, and
ten other faults of the tag, stray count, space rule, arbiter mask, slot
release and W credit were each caught. The counterexamples met on the way
decided three points, and each becomes a bench test:

.. list-table::
   :header-rows: 1

   * - counterexample
     - decision
     - bench test
   * - A slave that holds AWREADY for WVALID, after it has already taken the
       data of two bursts, never takes their addresses.
     - Such a slave takes an address once it has seen WVALID for it, since
       AXI lets it wait for WVALID and not for more data. The model slave
       was corrected.
     - ``test=awready``: AWREADY low until WVALID with WREADY high, so W
       runs up to four bursts ahead, and every address is still taken
   * - A frame end meets the channel's last response in the same cycle.
     - The interrupt may come one cycle after the response, as stated
       above.
     - ``test=errors``: frame end of a channel in the cycle of its last
       response, and a frame end with nothing outstanding
   * - A slot is written again right after its last read.
     - The slot is FREE from the cycle after its last read, and the next
       write reaches the macro a cycle later, so the read is never
       overtaken. The model's ordering was corrected.
     - ``test=virus``: the W path reads a slot's last beat and the lane
       delivers the next pair for that slot within two cycles, with the
       scoreboard checking both bursts

Two more tests follow from the planted faults: a stray response for a
channel whose burst is granted but whose address is still held must be
flagged and not counted (``test=errors``), and after ``pk_space`` falls the
lane may deliver up to four items (line end, line start, two words) while
the channel's other slot is busy. The sustained run exercises the fall of
``pk_space`` with the other slot busy, but the lane of this design sends at
most a pair and a line end after it (see Packer and slots), so the four-item
case is not reached by any run.

Decisions of the units
----------------------

The unit authors settled these points, which Himeji-VCAP interface leaves
open or states only in outline.

Lane
~~~~

- Positions. A position holds the number of input samples to wait before
  the next output (3 bits) and that output's fraction (12 bits). The
  shadowed step is stored as step minus 1.0, so one 15-bit add gives the
  next wait in its top bits. At a header both positions wait R samples with
  fraction 0.
- Held results. Pair q leaves in the later of the words that complete luma
  2q + 1 and chroma q. Both word numbers grow strictly with q because s is
  at least 1.0, so at most one pair leaves per word, and a slot gives at
  most two items (a pair and the line end). At s = 1.0 luma runs ahead and
  R luma results wait for their chroma, and a second held chroma result
  would need s/2 + R/2 < 1, which never holds. The back context is
  therefore 8R + 16 bits a channel, and the RTL asserts both bounds and that
  every held result belongs to a pair still owed. The lane's author also
  checked the bounds by a script outside the repository, over every step
  from 0x1000 to 0x8000 for TAPS 2 to 6 at W = 720.
- Line start. A header resets the channel's front context and sends a
  line-start item. A header with start of frame first loads the shadows
  from the live register values. The first pixel word fills the histories
  with its own samples (left edge).
- Line end. After the 360th word the scheduler issues flush slots, which
  read no FIFO word and repeat the last Y, Cb and Cr, until every pair is
  sent. The pair and the line end leave from the same slot. When the line
  is finished early (small W), the remaining words are read and dropped.
- Wide output. A W too wide for its step is allowed by the register map and
  still follows the formula, but every output position past the line costs
  flush slots. W = 720 at step 8.0 needs 2,518 a line, far beyond the
  channel's share of the lane, so that channel drops lines. Software keeps
  (W - 1) x s below 720.
- Markers of field 0 give no item, and a marker with end of frame gives a
  frame-end item. Markers do not touch the context.
- Items. Pairs, line starts and frame ends leave in one cycle of a slot and
  line ends in the other, so there is at most one item a cycle. ``out_data``
  is defined for pairs and line starts only.
- Packer space. The lane decides at cycle d from ``pk_space[c]`` as seen in
  that cycle, while up to two items of the previous issue are still on
  their way. ``pk_space[c]`` high therefore means that the packer can take
  four more items of channel c beyond every item presented up to five
  cycles earlier.
- Scheduling. Channel c is eligible when ``hold`` is low, it was not issued
  in the last three slots, ``pk_space[c]`` is high, and it needs a flush
  slot or its FIFO is not empty. ``busy[c]`` is high inside a line and for
  six slots after the last issue, which covers every item in the pipeline.
- Arithmetic. L4 recodes each 8-bit sample in radix 4, so each tap gives
  five rows of the coefficient times 0, 1 or 2, and all 5T + 1 rows
  (including one constant row for the signs and the rounding 128) go
  through a carry-save tree to two registered rows. L5 is one
  carry-propagate add that drops the eight fraction bits, and L6 clamps to
  0 to 255.
- Clock gates. Each coefficient phase has a gate (enable on a write of that
  phase), and each context has two, front and back. The position and
  coefficient-select registers of the slot in flight have one each (Clock
  gating), 28 a lane. Every enable is ORed with ``CTRL.CLOCK_ON``, and every
  gated register keeps its own load enable, so the function is the same with
  every gate open.
- Shadow point. The shadows are taken when the header with start of frame
  reaches L3, not at its SAV at the pins, and the header may wait in the
  FIFO behind earlier words. A register write between the SAV and that
  moment already applies to the frame that has just started. Software
  writes the next frame's configuration in the vertical blanking, after
  the previous frame's interrupt.

Capture and line FIFO
~~~~~~~~~~~~~~~~~~~~~

- Sampling. Transitions seen in the same cycle as the clock rise are
  ignored, since their symbol cannot be told. After reset every bit
  samples at the detected rise, and the tracker settles within a few lines
  of codes and video, before the first line that capture takes. With ideal
  tracking the worst sampling margin is about 10 ns from either transition,
  because one tap serves every symbol of a bit and the clock edge is known
  only to one core sample.
- Timing codes. A code is FF 00 00 XY anywhere in the byte stream, and its
  four bytes never count as pixels, whether XY is accepted or rejected. A
  rejected code has no other effect: a line whose EAV is rejected runs on
  into blanking and is cut as a long line, and a rejected SAV is not
  counted, so the later lines of that field move up one number. The code
  has a minimum distance of 4, so three wrong bits read as one wrong bit of
  a neighbouring code and are corrected to it. Rejection is promised for
  exactly two wrong bits.
- ``CH_STATUS.CODE_FIXED`` and ``CODE_BAD`` are set whether or not
  ``ENABLE`` is set, so software can check a camera link before it enables
  the channel.
- Start. After ``ENABLE`` rises the unit arms on any accepted code with
  V = 1 or F = 1 and starts at the next SAV with F = 0 and V = 0, as
  Himeji-VCAP interface states. Arming on F = 1 serves streams without
  vertical blanking.
- Field end. A field also ends at an SAV with V = 0 whose F differs from
  the open field, and that SAV starts the new field as its line 0. This
  covers streams with no vertical blanking, where no code with V = 1 comes.
- Line numbers count every active SAV of the field, admitted or dropped.
- Start of frame is pending from the start of capture and after every end
  of field 1, and clears when a header is written. If all of field 0 is
  dropped, the first header of field 1 carries it.
- Markers are written at every field end, with end of frame set at the end
  of field 1. A field end that comes while an earlier marker still waits
  for room is merged into it, keeping the later field and any end of frame.
- Admission. At an active SAV a line is admitted when 362 words are free
  and no admitted line still owes words. The word in the capture's output
  register is counted against the free words.
- Padding runs at one word every two cycles. A whole line of padding takes
  720 cycles, about 162 byte times, which is less than the horizontal
  blanking of 525 and 625-line timing, so the padding has ended by the next
  SAV. A line whose SAV comes while the previous line is still being padded
  is dropped.
- Padding takes no room from admission, but the lane still reads every
  padding word, at one word of a channel in eight cycles, or in ten while
  all five channels of the lane have words. At TAPS = 2 and 1:1 a line
  takes the lane 362 slots (a header, 360 words and one flush slot), 2,896
  cycles at eight cycles a slot, while a line with no payload lasts 1,227
  cycles from SAV to SAV under 525-line timing. Each such line therefore
  leaves the lane up to 1,669 cycles further behind. The full line after
  the runt lines is admitted, since only headers and pixel words are
  stored, but its words wait in the FIFO while the lane reads the padding.
  The line after it finds 362 words free only if the lane has read 211 of
  those 361 words by its SAV, 7,627 cycles after the full line's SAV, which
  holds while the lane is less than 5,939 cycles behind at the full line's
  SAV (5,517 at ten cycles a slot). Two runt lines in a row leave it 3,338
  cycles behind (4,786 at ten), so they cost no line. The figures under
  625-line timing are within a few percent of these.
- Three runt lines in a row take more runs than the FIFO holds. The third
  line pads while the first two runs are held, and its padding is stored
  until the first run ends. With p pixel words in each runt line, the
  first run ends about 2,890 + 9.8p cycles after the first SAV and the
  third line's padding starts at about 2,474 + 53.4p, so about
  209 - 20.8p words are stored at the next SAV, and the full line there is
  dropped while that is over 150. Under 525-line timing three runt lines
  of up to 4 pixels each (p = 2) drop it, and lines of 8 pixels or more do
  not (``runt_three`` runs 0, 4 and 8 pixels). Under 625-line timing the
  figure for lines with no payload is about 160 words, and only they drop
  it. The full lines after the dropped one are taken.
- The DRAM port bounds the lane's rate too. With the other lane streaming
  and DRAM taking one beat in three cycles, five channels of a lane share
  about 0.215 beat a cycle, one word of a channel in about 11.6 cycles, and
  two runt lines in a row on all five channels then cost the second full
  line after them on each. A bench probe of this case dropped one line a
  field on each of the five channels. It is not kept as a test, since it
  shows a rate limit and not a fault.
- The marker at a field end waits until the last line's padding has ended,
  because padding words take priority over it.
- A trailing part of a pixel pair is discarded, and padding starts from the
  next whole word. A long line is cut at 360 words, and ``CH_STATUS.LONG``
  is set once, at its first extra byte. ``SHORT`` and ``LONG`` are set only
  for admitted lines.
- Disable. A line being taken is closed, padded and reported as short. Up
  to about two pixel pairs before ``ENABLE`` fell can come out black,
  because bytes are still in the three-symbol code pipeline. A marker with
  end of frame follows only if a frame is open. Clearing ``ENABLE`` while
  the unit waits for a frame, or in the blanking after field 1 has ended,
  writes nothing and raises no interrupt.
- The capture is busy during a line, its padding, a pending header or
  marker, and while its output register holds a word.
- The FIFO checks three immediate assertions while ``rst_n`` is high, once
  a reset has been seen: no read while a word is held (one cycle at most),
  no overflow and no underflow.
- The SRAM wrappers load their DOUT register in the cycle after any access
  with MEN and REN high at the macro's pins, functional or BIST, and hold it
  otherwise. It has no reset.

Register file and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

- A write to a read-only register (``ID``, ``ID_CONFIG``, ``BUSY``,
  ``CH_DROPPED``) completes without PSLVERR and changes nothing.
- Unmapped addresses, which complete with PSLVERR and read zero: 0x00C,
  0x020 to 0x0FF, offset 0x1C of every channel block, 0x240 to 0x3FF and
  0x800 to 0xFFF. Address bits 1:0 are ignored.
- A refusal looks only at the field bits, after the strobes are applied.
  Bits outside a field are ignored, so 0x0000_0400 written to ``OUT_WIDTH``
  leaves a field of 0 and is refused, while 0xFFFF_1000 written to ``STEP``
  is taken as 0x1000.
- While any channel of a lane has ``ENABLE`` or ``BUSY`` set, every write to
  the lane's ``COEF`` window is refused, tap slots t >= T included. With the
  lane idle, a write to t >= T completes and is ignored. A coefficient reads
  back zero-extended.
- ``BUSY`` and every refusal use the busy flags registered once in the
  register file, one cycle late. ``BUSY[n]`` also reads 0 between the
  lines of an enabled channel, once the line's data has left. With
  ``ENABLE[n]`` clear it stays 0 once it has fallen, so a write made after
  reading ``BUSY[n]`` = 0 is never refused for busy.
- A W1C byte whose strobe is clear clears nothing (``ERR_STATUS.STRAY`` is
  in byte 2).
- ``CH_DROPPED`` is cleared only by ``rst_n``.
- ``busy[n]`` is the OR of the capture, FIFO (not empty), lane, packer and
  AXI busy flags of the channel.
- ``apb_pprot``, ``apb_paddr[1:0]``, ``scan_en`` and ``scan_in`` are not
  read in the RTL, and ``scan_out`` is tied low until the chains are
  stitched.

