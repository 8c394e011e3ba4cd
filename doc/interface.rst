Himeji-VCAP interface
=====================

The block ``vcap`` takes ten BT.656 streams on its west edge, scales each
line with a polyphase filter and writes the result to a frame buffer in DRAM
over a 64-bit AXI4 write-only master on its east edge. Software programs it
over APB4 and learns of finished frames from ``irq[9:0]``. This note gives
what is seen at the ports and registers, fully enough to build a testbench
from it. Sizes and timing budgets are derived in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``core_clk``
     - in
     - core clock, 120 MHz (8.333 ns); clocks capture, lanes, AXI and registers
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a
       synchronizer; it is also the ARESETn of the DRAM port
   * - ``pclk``
     - in
     - APB clock, 50 MHz (20 ns), asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a
       synchronizer

``rst_n`` stays low for at least 100 ns (five ``pclk`` cycles and twelve
``core_clk`` cycles). ``presetn`` stays low for at least 100 ns and at
least six ``core_clk`` periods.
The specification derives these lengths from the pipelines and handshakes
that each reset must clear. Either reset may be asserted alone at any time,
and the two may overlap in any way.

Video
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``vid_clk[9:0]``
     - in
     - forwarded 27 MHz clock of channel n on bit n, sampled as data
   * - ``vid_data[79:0]``
     - in
     - BT.656 byte of channel n on bits 8n+7:8n

Both are asynchronous to ``core_clk`` and go straight into synchronizers.

Each channel carries 8-bit 4:2:2 YCbCr as in ITU-R BT.656, with 720 active
pixels per line. A byte is valid around the rising edge of ``vid_clk``, so
the data changes half a period after that edge. The capture unit accepts:

- per-bit skew of up to 9 ns either way between each data bit and the clock
  pin, the bits of one byte skewed independently,
- a ``vid_clk`` duty cycle from 40 % to 60 %,
- a ``vid_clk`` frequency within 100 ppm of 27 MHz.

Timing reference codes are ``FF 00 00 XY`` with ``XY = 1 F V H P3 P2 P1 P0``
and the protection bits of BT.656 (``P3 = V^H``, ``P2 = F^H``, ``P1 = F^V``,
``P0 = F^V^H``). A code with one wrong bit in ``XY`` is corrected and
accepted. A code with exactly two wrong bits in ``XY`` is rejected, and the
unit behaves as if it were not there. Three wrong bits can turn one valid
code into a neighbour of another (the code's distance is four), so such a
code may be taken as that neighbour. ``H = 0`` marks SAV, ``H = 1`` marks
EAV. Active video is the bytes between an SAV with ``V = 0`` and the next
EAV, sent as ``Cb Y Cr Y`` pairs. Blanking between EAV and SAV may be of any
length from zero bytes upwards, and vertical blanking may be of any number of
lines, zero included.

Lines and fields
~~~~~~~~~~~~~~~~

A channel is captured while its ``CH_CTRL.ENABLE`` bit is set. After
``ENABLE`` rises the unit waits for the first active line of field 0, that
is the first SAV with ``F = 0`` and ``V = 0`` after an accepted code with
``V = 1`` or ``F = 1``.
Capture then goes on field after field.

- Active lines of a field are numbered k = 0, 1, 2 from the first SAV with
  ``V = 0`` after the field's vertical blanking. Line k of field F is written
  to frame line 2k + F.
- A field ends at the first code with ``V = 1`` after its active lines. The
  end of field 1 ends the frame.
- A line that ends before 720 pixels is padded to 720 pixels with black
  (Y = 0x10, Cb = Cr = 0x80), and ``CH_STATUS.SHORT`` is set. A line with
  more than 720 pixels is cut at 720 and ``CH_STATUS.LONG`` is set. Either
  way every later line keeps its place. Padding runs at one word every
  two core cycles, and an SAV that comes before the padding of the previous
  line has ended drops its line (``CH_STATUS.DROP``). Padding takes no room
  in the line FIFO, so under standard horizontal blanking a runt line does
  not cost the next line, also when two come in a row. The line FIFO holds
  the padding of two lines at a time, and stores the padding of a third
  while both are held. Under 525-line timing, three runt lines in a row
  with up to 4 pixels each therefore drop the next full line, and lines of
  8 pixels or more do not. Under 625-line timing only three lines with no
  payload do. The lane still reads every padding word and writes the line
  to DRAM, taking at least 2,896 core cycles a line, while a line with no
  payload lasts about 1,227. With the DRAM port busy, two runt lines in a
  row on all five channels of a lane can therefore cost a later full line
  (the specification gives the rates).
- With no vertical blanking lines, a field also ends at an SAV whose F
  differs from the open field's.
- A line is only taken whole. When its line FIFO lacks room for a whole line
  at SAV, the line is dropped, ``CH_STATUS.DROP`` is set and ``CH_DROPPED``
  counts it. Lines before and after it are not affected. If the dropped line
  was the first of a frame, the frame still starts at the next line that is
  taken, with the shadowed configuration of the new frame (see below).

Clearing ``ENABLE`` stops the channel at once. A line that is being taken is
completed with black pixels (``CH_STATUS.SHORT`` is set), and the frame is
closed as if field 1 had ended, so ``irq[n]`` rises once the line's bursts
have their responses. With no frame open, clearing ``ENABLE`` writes nothing
and raises no interrupt. The channel
stays busy (``BUSY[n]``) until every word of it has left the FIFO, the lane,
the burst buffer and the AXI port, with every response back. Setting
``ENABLE`` again while ``BUSY[n]`` is set is refused (see the register map).

Throughput
~~~~~~~~~~

All ten channels run at full rate without a lost line while DRAM accepts one
write beat in three cycles with a write response latency of up to 100
cycles, including the case where the line ends of all channels coincide.

Scaling
-------

Each lane serves five channels: lane 0 channels 0 to 4, lane 1 channels 5 to
9. A lane's channels share one coefficient bank. Each channel has its own step
and output width. The filter only scales down.

- ``STEP`` is s in 4.12 fixed point, from 0x1000 (1.0) to 0x8000 (8.0).
- ``OUT_WIDTH`` is W, the number of output pixels per line, even, from 2 to
  720.
  A W too wide for its step, (W - 1) * s of 720 or more, takes extra flush
  cycles in the lane and can make the channel drop lines.
- ``TAPS`` is T, the number of taps per phase, a build parameter read in
  ``ID_CONFIG``. L = floor(T / 2) - 1 taps lie left of the position (L = 0
  for T = 2 or 3, 1 for T = 4 or 5, 2 for T = 6).
- Coefficient c(p, t), for phase p = 0 to 15 and tap t = 0 to T-1, is signed
  10-bit with 8 fraction bits.

Let Y(x) be the luma of input pixel x = 0 to 719, and Cb(m) and Cr(m) the
chroma of input pair m = 0 to 359. Every index is clamped to its range, so
the edge pixels are repeated. Let ``R(v) = min(255, max(0, (v + 128) >> 8))``
with an arithmetic shift.

Luma of output pixel j = 0 to W-1, with ``P = j * s`` (an integer with 12
fraction bits), ``i = P >> 12`` and ``p = (P >> 8) & 15``::

   Yout(j) = R( sum over t of c(p, t) * Y(i - L + t) )

Chroma of output pair q = 0 to W/2-1, with ``P = q * s``, i and p as above::

   Cbout(q) = R( sum over t of c(p, t) * Cb(i - L + t) )
   Crout(q) = R( sum over t of c(p, t) * Cr(i - L + t) )

Output pair q goes to memory as the bytes ``Cbout(q) Yout(2q) Crout(q)
Yout(2q+1)``. Positions past the last input pixel take its value, so a W too
wide for s gives repeated edge pixels rather than an error.

After reset every bank holds c(p, L) = 256 and zero elsewhere, which passes
input pixel i to output position P.

Frame buffer
------------

Output line k of field F of channel n is written at byte address
``FRAME_BASE(n) + (2k + F) * LINE_STRIDE(n)`` modulo 2^32, and a line that
runs past the top of the address space goes on at address 0. A line of W
pixels is 2W bytes in ceil(W / 4) beats of eight bytes, little endian, the
first pixel pair in bytes 0 to 3. It goes out in bursts of 16 beats, the
last burst of a line holding the rest. For W = 720 that is eleven bursts of
16 beats and one of 4. A last beat with only one pixel pair has
``WSTRB = 0x0F``. Every other beat has ``WSTRB = 0xFF``.

``FRAME_BASE``, ``LINE_STRIDE``, ``STEP`` and ``OUT_WIDTH`` are shadowed at
the start of each frame. A frame starts for the lane and the packer when its
first line's header leaves the line FIFO, which can be up to 870 words
after the pins saw it (150 stored words and the padding of two lines).
A write takes effect from the first frame that starts after
it in that sense, so software changes them only while the channel is
disabled and not busy, or well clear of a frame start.

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - value
   * - ``axi_awid[3:0]``
     - out
     - channel number
   * - ``axi_awaddr[31:0]``
     - out
     - burst start, a multiple of 128
   * - ``axi_awlen[7:0]``
     - out
     - beats minus one, 0 to 15
   * - ``axi_awsize[2:0]``
     - out
     - 3 (eight bytes)
   * - ``axi_awburst[1:0]``
     - out
     - 1 (INCR)
   * - ``axi_awlock``
     - out
     - 0
   * - ``axi_awcache[3:0]``
     - out
     - 0 (device non-bufferable)
   * - ``axi_awprot[2:0]``
     - out
     - 0
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - address handshake
   * - ``axi_wdata[63:0]``, ``axi_wstrb[7:0]``, ``axi_wlast``
     - out
     - write data
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - write handshake
   * - ``axi_bid[3:0]``, ``axi_bresp[1:0]``
     - in
     - write response
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - response handshake

The master follows AXI4. Every output comes from a register.

- At most four bursts are outstanding (address sent, response not yet
  received).
- Write data leaves in the order of the addresses. ``axi_wvalid`` does not
  wait for ``axi_awready``, so a slave that holds ``axi_awready`` low until
  it sees ``axi_wvalid`` is served. With nothing else contending, the first
  beat of a burst is offered at most four cycles after its address handshake.
- Bursts of one channel go out in address order within a line, and lines in
  the order they were captured. Between channels the order is free: a
  round-robin arbiter picks among channels with a burst ready.
- Responses may return in any order between IDs, and must return in order
  within one ID. ``axi_bready`` is high whenever the master is out of reset.
- A response with ``BRESP`` of SLVERR or DECERR sets ``ERR_STATUS.BRESP[n]``
  for channel n = ``axi_bid``. A response whose ID has no burst outstanding
  is dropped and sets only ``ERR_STATUS.STRAY``, whatever its ``BRESP``.
- ``irq``: when a frame ends, the master waits for the responses to every
  burst of that frame (all outstanding bursts of the channel at the moment
  the frame's last burst is sent), then sets ``IRQ_STATUS[n]``. An error
  response counts as a response, so the interrupt still rises. The frame
  end reaches the master after the lane has read all 360 line FIFO words
  (input pixel pairs) of the frame's last line, one word in at most ten
  cycles while one of the channel's two burst-buffer slots is free, so
  ``IRQ_STATUS[n]`` is set after the later of that and the last response.

While ``rst_n`` is low, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``
are low, and every burst in flight is forgotten. The DRAM port must be reset
with the same ``rst_n``.

APB4 slave
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB4 control
   * - ``apb_paddr[11:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - write data and byte strobes
   * - ``apb_pprot[2:0]``
     - in
     - ignored
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - read data and completion

Accesses take several ``pclk`` cycles, because each one crosses into
``core_clk`` and back. ``apb_prdata`` is zero in every completion of a write
or of an access with ``apb_pslverr`` high. An access completes with
``apb_pslverr`` high and has no effect when:

- its address is not in the register map,
- it writes a value that a register refuses (see the map),
- ``rst_n`` is low during it, from 25 ns after its setup edge to 100 ns
  before it would complete (inside these edges either outcome can occur),
  or
- ``presetn`` was released during its access phase, so that the bridge never
  saw its setup phase. Such an access is never passed to the core side, so a
  write to ``IRQ_STATUS`` that a reset interrupted is not repeated. Software
  rereads a status register before clearing it after such an error.

While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low.
Reads have no side effects. A write with ``apb_pstrb`` clear for a byte
leaves that byte as it was.

Interrupts
----------

``irq[n]`` is high while ``IRQ_STATUS[n]`` and ``IRQ_ENABLE[n]`` are both
set, one cycle after either changes. It is a level, driven from a register.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``test_mode``
     - in
     - 1 in scan modes: clock gates open, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1 to shift the scan chains
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - eight chains on ``core_clk`` (bits 7:0) and one on ``pclk`` (bit 8)
   * - ``mbist_en``
     - in
     - 1 runs the memory self test; functional traffic is held off
   * - ``mbist_done``
     - out
     - high once the test has ended, until ``mbist_en`` falls
   * - ``mbist_fail``
     - out
     - with ``mbist_done``: high if any memory failed

In functional use ``test_mode``, ``scan_en`` and ``mbist_en`` are low.
``scan_out`` is low while ``scan_en`` is low and ``test_mode`` is low.

Memory self test
~~~~~~~~~~~~~~~~

Raising ``mbist_en`` after reset starts March C- on the twelve memories in
seven groups: line FIFOs 0 and 1, 2 and 3, 4 and 5, 6 and 7, 8 and 9, then
burst buffer 0, then burst buffer 1. The test takes fewer than 32,000 cycles
of ``core_clk``. It overwrites the memories, so the block must be reset
after it. ``mbist_done`` stays low and capture stays stopped while
``mbist_en`` is high and the test runs.

Register map
------------

Registers are 32 bits wide, on ``core_clk``, reset by ``rst_n``. Fields not
listed read as zero and ignore writes. RW fields read back what was written.
W1C bits are cleared by writing 1, and a hardware set in the same cycle as a
clear wins, so no event is lost.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x56434150
     - block identity
   * - 0x004
     - ``ID_CONFIG``
     - 3:0
     - RO
     - TAPS
     - taps per phase of this build
   * - 0x008
     - ``CTRL``
     - 0 ``CLOCK_ON``
     - RW
     - 0
     - 1 holds every functional clock gate open
   * - 0x010
     - ``IRQ_STATUS``
     - 9:0
     - W1C
     - 0
     - frame done, one bit per channel
   * - 0x014
     - ``IRQ_ENABLE``
     - 9:0
     - RW
     - 0
     - interrupt enables
   * - 0x018
     - ``ERR_STATUS``
     - 9:0 ``BRESP``, 16 ``STRAY``
     - W1C
     - 0
     - error response per channel; response with nothing outstanding
   * - 0x01C
     - ``BUSY``
     - 9:0
     - RO
     - 0
     - channel has data anywhere between its pins and the AXI port
   * - 0x100 + 0x20n
     - ``CH_CTRL``
     - 0 ``ENABLE``
     - RW
     - 0
     - capture on; a write that sets ``ENABLE`` while ``BUSY[n]`` is set
       and ``ENABLE`` is clear is refused
   * - 0x104 + 0x20n
     - ``FRAME_BASE``
     - 31:7
     - RW
     - 0
     - frame buffer start, 128-byte aligned
   * - 0x108 + 0x20n
     - ``LINE_STRIDE``
     - 15:7
     - RW
     - 0x600
     - bytes from one frame line to the next, 128-byte aligned
   * - 0x10C + 0x20n
     - ``STEP``
     - 15:0
     - RW
     - 0x1000
     - phase step s, 4.12 fixed point; a write below 0x1000 or above
       0x8000 is refused
   * - 0x110 + 0x20n
     - ``OUT_WIDTH``
     - 9:0
     - RW
     - 720
     - output pixels per line; a write of an odd value, of 0 or above 720
       is refused
   * - 0x114 + 0x20n
     - ``CH_STATUS``
     - 0 ``DROP``, 1 ``SHORT``, 2 ``LONG``, 3 ``CODE_FIXED``, 4 ``CODE_BAD``
     - W1C
     - 0
     - line dropped for lack of room; short line; long line; timing code
       corrected; timing code rejected
   * - 0x118 + 0x20n
     - ``CH_DROPPED``
     - 15:0
     - RO
     - 0
     - lines dropped, saturating at 0xFFFF
   * - 0x400 + 0x200l + 0x20p + 4t
     - ``COEF``
     - 9:0
     - RW
     - 256 at t = L, else 0
     - coefficient c(p, t) of lane l; a write while any channel of the lane
       has ``ENABLE`` or ``BUSY`` set is refused; taps t of T and above read
       zero and ignore writes

A refused write completes with ``apb_pslverr`` high and changes nothing, in
any byte. A write with partial strobes is judged on the value that would
result.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - line FIFO port
     - lane read and capture write in one cycle
     - the read takes the port; the write waits one cycle in a holding
       register, which is never needed twice in a row
   * - burst buffer port
     - packer write and W-path read in one cycle
     - the write takes the port; the W path reads in the next free cycle
   * - AXI arbiter
     - several channels with a burst ready
     - round-robin, starting after the last channel granted
   * - ``IRQ_STATUS``, ``ERR_STATUS``, ``CH_STATUS``
     - W1C write and hardware set of one bit in one cycle
     - the bit stays set
   * - ``COEF``
     - APB write and a running lane
     - the write is refused while any channel of the lane is enabled or busy
   * - ``CH_CTRL``
     - setting ``ENABLE`` while the channel is still busy
     - refused
   * - any register
     - APB access while ``rst_n`` is low
     - ``apb_pslverr`` high, no effect
   * - any register
     - access whose setup phase fell inside ``presetn``
     - ``apb_pslverr`` high, no effect
