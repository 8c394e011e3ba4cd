Clock gating
============

Release 1.1 (run15) clocks 2,653 flops in every cycle of the sustained run
although their outputs toggle less than once in 100 cycles. This record
covers release 1.2's job of putting them behind clock gates: the candidate
table, the groups gated and left, the review, the proofs and the runs. The
work is not finished. The RTL is frozen with its gates at 28cfc82. On the
first gated placement the designed clock tree could not balance so many
gated branches; the fifth attempt passes the tree check at placement and
global route (Attempts 1 to 5). The power bench's own models then raced on
the gated clocks, and the clock tree needed a wire estimate of its own
layers and an ECO buffer for early SRAM pins (Attempts 6 and 7). run18, a
``make signoff`` of deb58d0, passes sign-off and every own check and meets
the sustained target, but its virus run and its clock tree exceed their
bounds. Release 1.1 stays the signed-off release.

Candidates
----------

``scripts/gating_candidates.py`` reads the four runs of ``make
clock-power`` on run15's final database (virus, sustained, and BIST on a
FIFO pair and on a burst buffer, typical SPEF) and lists every register
group that the sustained run clocks in at least 99 % of its cycles while its
outputs toggle less than once in 100 cycles. A group is a register with its
bit and channel indices folded, as in ``runs/clock_power.rst``. The cost is
the flops' clock-pin power plus their share of the leaf buffers in the
sustained run. One clock gate of release 1.1 costs 0.0059 mW, clocked in
every cycle (virus run, 66 gates), plus its local buffer.

By owning module, over every core_clk group of any size::

   module          groups  flops  never toggle  clock pins and leaf share mW
   vcap_regs           37   1028          1028                         6.596
   vcap_capture        22    500           364                         3.064
   vcap_packer         20    376           314                         2.381
   vcap_axi_wr         23    297           247                         1.846
   vcap_lane           10    256           256                         1.708
   vcap_mbist          26     73            73                         0.462
   vcap_arbiter         2     13             0                         0.076
   vcap_line_fifo       1     10            10                         0.064
   vcap_rstsync         2      2             2                         0.013
   vcap_sync            1      1             1                         0.006
   all                144   2556          2295                        16.215

The 97 pclk flops of the bridge are not counted. The groups of eight flops
or more, with their toggles per cycle in each workload, their cost in the
sustained run and the clock that each gets in release 1.2 (read from the
placed database of attempt 1):

============================  =====  =========  ======  ======  ============  =====  ===============================================
group                         flops  sustained   virus   mbist  mbist_buffer     mW  clock in release 1.2
============================  =====  =========  ======  ======  ============  =====  ===============================================
u_arbiter.last_grant              9     0.0037  0.0039  0.0000        0.0000  0.054  u_arbiter.u_grant_gate
u_axi_wr.aw_addr                 75     0.0000  0.0000  0.0000        0.0000  0.474  u_axi_wr.u_aw_queue_gate
u_axi_wr.irq_after               40     0.0000  0.0000  0.0000        0.0000  0.253  u_axi_wr.u_count_gate
u_axi_wr.granted                 30     0.0012  0.0013  0.0000        0.0000  0.180  u_axi_wr.u_count_gate
u_axi_wr.sent                    30     0.0012  0.0012  0.0000        0.0000  0.179  u_axi_wr.u_count_gate
axi_awaddr                       25     0.0069  0.0071  0.0000        0.0000  0.157  free clock
u_axi_wr.wq_len                  16     0.0000  0.0000  0.0000        0.0000  0.103  u_axi_wr.u_w_queue_gate
u_axi_wr.aw_len                  12     0.0000  0.0000  0.0000        0.0000  0.077  u_axi_wr.u_aw_queue_gate
u_axi_wr.aw_id                   12     0.0000  0.0000  0.0000        0.0000  0.076  u_axi_wr.u_aw_queue_gate
irq_set                          10     0.0000  0.0000  0.0000        0.0000  0.065  u_axi_wr.u_count_gate
bresp_err_set                    10     0.0000  0.0000  0.0000        0.0000  0.064  u_axi_wr.u_count_gate
u_axi_wr.wq_chan                  9     0.0048  0.0087  0.0000        0.0000  0.056  u_axi_wr.u_w_queue_gate
u_capture_*.g_bit[*].tap        160     0.0091  0.0100  0.0000        0.0022  0.924  u_capture_*.u_level_gate
u_capture_*.line_number         110     0.0000  0.0000  0.0000        0.0000  0.691  u_capture_*.u_state_gate
u_capture_*.history_pixel        30     0.0000  0.0000  0.0007        0.0007  0.190  u_capture_*.u_symbol_gate
u_capture_*.run_state            20     0.0000  0.0000  0.0000        0.0000  0.126  u_capture_*.u_state_gate
u_capture_*.taking               10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.frame_open           10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.field_open           10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.line_open            10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.header_pending       10     0.0000  0.0000  0.0000        0.0000  0.064  u_capture_*.u_state_gate
u_capture_*.marker_pending       10     0.0000  0.0000  0.0000        0.0000  0.064  u_capture_*.u_state_gate
u_capture_*.armed                10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.long_seen            10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.marker_f             10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.st_code_fixed        10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_symbol_gate
u_capture_*.field_f              10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.sof_pending          10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.marker_eof           10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.st_long              10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.st_short             10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.code_valid           10     0.0000  0.0000  0.0007        0.0007  0.063  u_capture_*.u_symbol_gate
u_capture_*.st_drop              10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_state_gate
u_capture_*.st_code_bad          10     0.0000  0.0000  0.0000        0.0000  0.063  u_capture_*.u_symbol_gate
u_lane_*.luma_coef_q             40     0.0000  0.0000  0.0000        0.0000  0.266  u_lane_*.u_coef_q_gate
u_lane_*.chroma_coef_q           40     0.0000  0.0000  0.0000        0.0000  0.264  u_lane_*.u_coef_q_gate
u_lane_*.early_chroma_pos        30     0.0000  0.0000  0.0000        0.0000  0.207  u_lane_*.u_position_gate
u_lane_*.forward_chroma_next     30     0.0000  0.0000  0.0000        0.0000  0.202  u_lane_*.u_position_gate
u_lane_*.forward_luma_next       30     0.0000  0.0000  0.0000        0.0000  0.201  u_lane_*.u_position_gate
u_lane_*.early_luma_pos          30     0.0000  0.0000  0.0000        0.0000  0.199  u_lane_*.u_position_gate
u_lane_*.early_step_excess       30     0.0000  0.0000  0.0000        0.0000  0.198  u_lane_*.u_position_gate
u_lane_*.forward_luma_odd        14     0.0000  0.0000  0.0000        0.0000  0.092  u_lane_*.u_position_gate
u_lane_*.pk_space                10     0.0000  0.0000  0.0000        0.0000  0.063  free clock
u_fifo_*.held_valid              10     0.0000  0.0000  0.0000        0.0000  0.064  u_fifo_*.u_pointer_gate
u_mbist.address                   9     0.0000  0.0000  0.1113        0.1091  0.057  u_mbist.u_bist_gate
bist_addr                         9     0.0000  0.0000  0.1113        0.1091  0.057  u_mbist.u_bist_gate
u_packer_*.slot_len              80     0.0000  0.0000  0.0000        0.0000  0.514  u_packer_*.g_chan[*].u_slot_gate
u_packer_*.load_addr             50     0.0000  0.0000  0.0000        0.0000  0.321  u_packer_*.u_address_gate
u_packer_*.addr_base             50     0.0000  0.0000  0.0000        0.0000  0.320  u_packer_*.u_address_gate
u_packer_*.addr_offset           42     0.0000  0.0000  0.0000        0.0000  0.273  u_packer_*.u_address_gate
u_packer_*.slot_state            40     0.0028  0.0027  0.0000        0.0000  0.234  u_packer_*.g_chan[*].u_slot_gate
u_packer_*.slot_tag              20     0.0000  0.0000  0.0000        0.0000  0.128  u_packer_*.g_chan[*].u_slot_gate
u_packer_*.slot_half             20     0.0000  0.0000  0.0000        0.0000  0.127  u_packer_*.g_chan[*].u_slot_gate
u_packer_*.hold_last             10     0.0000  0.0000  0.0000        0.0000  0.065  u_packer_*.g_chan[*].u_slot_gate
u_packer_*.hold_valid            10     0.0000  0.0000  0.0000        0.0000  0.064  u_packer_*.g_chan[*].u_slot_gate
u_packer_*.tag_now               10     0.0000  0.0000  0.0000        0.0000  0.064  u_packer_*.g_chan[*].u_slot_gate (as tag_now_q)
u_packer_*.wr_slot               10     0.0018  0.0017  0.0000        0.0000  0.062  u_packer_*.g_chan[*].u_slot_gate
u_packer_*.rd_slot               10     0.0018  0.0020  0.0000        0.0000  0.057  u_packer_*.g_chan[*].u_slot_gate
frame_base                      250     0.0000  0.0000  0.0000        0.0000  1.639  u_regs.g_lane[*].u_address_gate
step                            160     0.0000  0.0000  0.0000        0.0000  1.017  u_regs.g_lane[*].u_scale_gate
u_regs.ch_dropped               160     0.0000  0.0000  0.0000        0.0000  1.014  u_regs.g_lane[*].u_status_gate
out_width                       100     0.0000  0.0000  0.0000        0.0000  0.634  u_regs.g_lane[*].u_scale_gate
line_stride                      90     0.0000  0.0000  0.0000        0.0000  0.580  u_regs.g_lane[*].u_address_gate
u_regs.ch_status                 50     0.0000  0.0000  0.0000        0.0000  0.319  u_regs.g_lane[*].u_status_gate
resp_rdata                       32     0.0000  0.0000  0.0000        0.0000  0.206  u_regs.u_check_gate
u_regs.wdata                     32     0.0000  0.0000  0.0000        0.0000  0.205  u_regs.u_access_gate
u_regs.busy_q                    10     0.0000  0.0000  0.0000        0.0000  0.067  free clock
u_regs.irq_enable                10     0.0000  0.0000  0.0000        0.0000  0.064  u_regs.u_interrupt_gate
u_regs.addr                      10     0.0000  0.0000  0.0000        0.0000  0.065  u_regs.u_access_gate
u_regs.line_stride_we            10     0.0000  0.0000  0.0000        0.0000  0.065  u_regs.u_check_gate
ch_enable                        10     0.0000  0.0000  0.0000        0.0000  0.064  u_regs.g_lane[*].u_scale_gate
u_regs.ch_status_we              10     0.0000  0.0000  0.0000        0.0000  0.064  u_regs.u_check_gate
irq                              10     0.0000  0.0000  0.0000        0.0000  0.064  free clock
u_regs.step_we                   10     0.0000  0.0000  0.0000        0.0000  0.064  u_regs.u_check_gate
u_regs.irq_status                10     0.0000  0.0000  0.0000        0.0000  0.064  u_regs.u_interrupt_gate
u_regs.out_width_we              10     0.0000  0.0000  0.0000        0.0000  0.064  u_regs.u_check_gate
u_regs.bresp_error               10     0.0000  0.0000  0.0000        0.0000  0.064  u_regs.u_interrupt_gate
u_regs.frame_base_we             10     0.0000  0.0000  0.0000        0.0000  0.063  u_regs.u_check_gate
u_regs.enable_we                 10     0.0000  0.0000  0.0000        0.0000  0.063  u_regs.u_check_gate
============================  =====  =========  ======  ======  ============  =====  ===============================================

The load conditions that open each gate are given in the specification
(Clock gating). Every enable is the OR of every way its registers change
and of ``CTRL.CLOCK_ON``, so each gate saves its registers' clock-pin and
leaf power in every cycle in which they hold, for the cost of one gate and
its local tree.

Gated and left
--------------

74 of the 79 groups of eight flops or more are gated. The five left:

- ``axi_awaddr`` (25) and ``irq`` (10) drive ports from their flops. Port
  registers stay on the free clock, so that the tree keeps them near the
  port registers' mean (review GR-2).
- ``u_regs.busy_q`` (10) gathers a busy flag from every unit, and its exact
  enable would reach a gate at about 7.6 ns, late for the gate's clock.
- ``u_lane_*.pk_space`` (10) are the packers' ``space_q``, five a packer.
  They change the cycle after the slot registers, so a gate would need a
  delayed enable that costs about what it saves.
- ``u_packer_*.tag_now`` (10) is gated, as ``tag_now_q`` on the slot gates.

The gates also take 1,280 busier flops of the capture units and line FIFOs
that share the same enable terms (the eye tracker's levels, the code
history, the output word and the FIFO pointers), because they load in
under a quarter of the cycles. In all 72 new gates hold 3,850 flops, and
the block has 138 gates.

Review
------

Before the RTL was written, the gating plan of every unit was read by a
reviewer with no part in it, against the requirements, the specification
and the frozen RTL, with the enables timed on run15's database. Two faults
were found (design review, Clock gating): a lane enable through a 45-bit
compare that would have missed the gating check at the slow corner (GR-1,
now registered a cycle early), and port registers behind gates (GR-2, now
on the free clock). The reviewer also measured that gate clock pins lead
their registers by 0.55 to 0.94 ns, not the 0.2 to 0.3 ns that three plans
had assumed, which leaves the shallow enables of the other units about
1.4 ns or more.

Proofs and tests
----------------

``make prove-gating`` (in CI) runs ``tests/cases/clock_gating``: each of
the eight changed units against its version of 1338017, every output in
every cycle, with each gate modelled by its enable, by ABC's ``dprove``.
All eight prove, in 1 to 30 s each. Each unit's bad patch takes one load
case out of one enable, and each fails (counterexamples at 2 to 21
cycles). The register file's older proof against f52c91d
(``tests/cases/regs_strobes``) still proves with the gates held open.

On 28cfc82 the locked bench passes 16 of 16 on the RTL, coverage passes,
and ``make bench-assert`` runs all twelve runs from random starts under
two seeds with no assertion firing (it failed on 1338017 with the packers'
and line FIFOs' assertions). Sign-off's mutant draw of 28cfc82 catches 28
of 30 and 19 of 20 in control logic. Two survivors (19 and 102) lie in the
packer's held-beat logic, which the assembled block never reaches (README,
Weaknesses). The third, 21, is in a new enable: it takes ``data_d1[1]``
as 1 in ``level_enable`` of the capture unit, so the level gate stays shut
on a rising edge of data bit 1 and that bit's eye tracker misses a step.
The locked bench's streams still lock, so it survives there;
``tests/cases/clock_gating/mutant_21_capture.patch`` plants it as a bad case
of the capture proof, which finds the difference at ``st_code_bad`` after
11 cycles (``make -C tests/cases/clock_gating mutants``).

Synthesis of 28cfc82 gives 56,085 logic cells (release 1.1: 55,577), 138
``sg13g2_slgcp_1`` and 10,228 flops (nine new: three per lane and three in
the BIST controller).

Attempt 1: run16, placement and clock tree
------------------------------------------

run16 is ``make groute`` from a clean clone of 28cfc82 on eight threads,
with the flow of release 1.1. Placement met setup (+0.001 ns at the slow
corner on placement estimates, as in run15) with 73,572 cells and
2,198,286 um2 (61 %), 10,763 um2 more than run15. The clock tree stage
stopped::

   138 branches share 75 local feeders
   register mean 2.281 ns slow, 1.100 ns fast; branches land within 0.185 ns of their targets
   register mean 2.376 ns slow, 1.135 ns fast over 10131 clock pins
   Error: cts.tcl, 224 no tree net within 300 um with a free slot for u_fifo_0.u_sram.u_macro

Each SRAM clock pin joins an ungated net whose arrival lies at most 0.3 ns
before the register mean. The nearest such nets of ``u_fifo_0`` arrive at
2.045 ns, 0.33 ns before the mean of 2.376 ns. With the pins hung by hand
for diagnosis, ``make check-tree-placed`` gave a register spread of 2.028
to 2.625 ns at slow: the 2,440 ungated registers at a mean of about 2.25 ns and
the 7,691 gated ones later, with branch means from 0.097 ns before to
0.217 ns after the overall mean. In run15, 3,836 of 10,219 registers were
gated; now 7,691 of 10,131 are, so the gated branches set the mean.

The two means above differ because the tree script's own timing is stale.
Timing the mean again with fresh placement parasitics after each step of
``flow/clock_tree.tcl``::

   before hooking the feeders   2.523 ns, fresh 2.578 ns
   after the first hook         2.403 ns, fresh 2.487 ns
   after the second hook        2.335 ns, fresh 2.410 ns
   after sizing the taps        2.424 ns, fresh 2.431 ns
   after sizing the leaves      2.354 ns, fresh 2.430 ns

Reconnecting the local feeders and trying masters on the leaves leave the
changed nets without their wire parasitics until the next estimate, so the
script saw each step 0.05 to 0.09 ns early and chose slower leaves and
later feeder nets than it needed. In run15 the error was 0.008 ns, since 18
local feeders served 66 gates; here 75 serve 138.

Attempt 2: fresh parasitics
---------------------------

``flow/clock_timing.tcl`` and ``flow/clock_tree.tcl`` now estimate the
parasitics again after every hook of the feeders and every sizing pass. A
sizing pass first swaps each of its cells out and back and takes the
register mean in that state, the one in which its trials are timed, since a
full estimate for each trial would take hours. On run16's placement the
script's last mean (2.401 ns slow) now lies within 0.035 ns of the stage's
own (2.366 ns), but the SRAM step still stopped at ``u_fifo_0``: the
gated registers, three quarters of the tree, set the mean, and the branches
that land late pull it away from the ungated tree that carries the SRAM
pins.

Attempt 3: aim at the ungated registers
---------------------------------------

The branches, the leaves and the balance on global routes now aim at the
mean of the ungated registers, which the SRAM pins and the port registers
share, rather than at the mean of all (``target_pins`` in
``flow/clock_tree.tcl`` and ``flow/clock_balance.tcl``)::

   ungated register mean 2.223 ns slow, 1.081 ns fast; branches land within 0.397 ns of it; all registers 2.323 ns slow, 1.121 ns fast
   Error: cts.tcl, 224 no tree net within 300 um with a free slot for u_fifo_1.u_sram.u_macro

``u_fifo_0`` now found its net. To see the whole tree we let the SRAM step
take the nearest ungated net outside its window, for this trial only, and
ran ``make check-tree-placed``::

   slow   core_clk   10143  1.941 to 2.664    0.723    -0.385 to -0.241       119, mean 2.189 ns, worst -0.120 ns
   fast   core_clk   10143  0.953 to 1.350    0.396    -0.169 to -0.055       119, mean 1.056 ns, worst +0.085 ns

The 2,440 ungated registers lie from 2.042 to 2.359 ns (mean 2.221 ns). Of
the 138 gated branches, 33 with 2,912 flops land more than 0.15 ns after
that mean, the latest ones the widest:

=====================================================  =====  ==============  ================
branch (gate)                                          flops  span um         mean - ungated
=====================================================  =====  ==============  ================
``u_lane_1.g_channel[3].u_context.u_front_gate``         100  757 x 480       +0.399 ns
``u_lane_1.g_channel[4].u_context.u_front_gate``         100  634 x 457       +0.388 ns
``u_regs.g_lane[0].u_status_gate``                       105  403 x 166       +0.377 ns
``u_packer_0.g_chan[3].u_data_gate``                     173  756 x 620       +0.358 ns
``u_packer_0.g_chan[0].u_data_gate``                     173  695 x 646       +0.352 ns
``u_regs.u_check_gate``                                   99  966 x 197       +0.319 ns
``u_regs.g_lane[1].u_address_gate``                      170  547 x 231       +0.301 ns
``u_axi_wr.u_count_gate``                                124  555 x 658       +0.281 ns
=====================================================  =====  ==============  ================

Their feeders already join the H-tree's first and second levels, 600 to
800 um away, and still land up to 0.4 ns late: the delay is inside the
branches, a gate, a drive buffer and two levels of local tree spread over
up to 760 um. The packers' and lanes' branches are those of release 1.1,
which then landed late by up to 0.15 ns at the tree's old mean.

Attempt 4, a trial on the same placement, put each gate's drive buffer at
the centre of its registers instead of beside the gate, so that the long
wire would be the gate's single load. It made the tree worse: the branches
landed up to 0.988 ns after the ungated mean and the skew at slow rose to
1.322 ns (3.260 ns at ``u_lane_1.g_channel[3].u_context.front[48]``), since
``sg13g2_slgcp_1`` is too weak for that wire. It was dropped and is not in
the flow.

The clock path of one late register on attempt 3's placement (slow
corner, placement estimates) shows where the time goes::

   8.485  clkroot_core_clk/X (buf_16)
   9.152  clkbuf_h1_0/X (buf_16)                   H-tree level 1
   9.386  clkbuf_feed2_0/X (buf_8)                 feeder beside level 2, 0.284 pF
   9.827  clkbuf_branchfeed_1/X (buf_4)            local feeder 792 um away, +0.441
  10.031  u_lane_1.g_channel[3].u_context.u_front_gate.u_gate/GCLK    +0.204
  10.179  clkbuf_g79_drive/X (buf_16)
  10.456  clkbuf_g79_mid_0/X (buf_8)              +0.277
  10.681  u_lane_1.g_channel[3].u_context.front[48]/CLK               2.348 ns

The branch needs a net as early as the H-tree's second level, which lies
792 um away, and the buf_4 local feeder at the gates spends 0.44 ns on that
wire, at the end of the node's loaded net.

Attempt 5: far feeders beside their node
----------------------------------------

A local feeder that joins a node more than 300 um away now moves beside
that node and drives the long wire to its gates itself. On the same
placement, with the SRAM window step relaxed for the trial, the branches
landed within 0.163 ns of the ungated mean and the tree check passed. Then
run16 went on with the flow scripts of c63f3de, which place the spare
cells too, so the placement was made again::

   placed: setup +0.001 ns, 75,933 cells, 2,232,261 um2 (62 %)
   ungated register mean 2.224 ns slow, 1.081 ns fast; branches land within 0.164 ns of it; all registers 2.245 ns slow, 1.088 ns fast
   slow   core_clk   10143  1.992 to 2.418    0.426    -0.261 to -0.159       119, mean 2.193 ns, worst -0.119 ns
   fast   core_clk   10143  0.962 to 1.263    0.301    -0.112 to -0.032       119, mean 1.057 ns, worst +0.077 ns
   CLOCK TREE PASS: 0 misses

Every SRAM pin found a net in its window. After the tree, before its
repair, setup is -0.402 ns and hold -0.143 ns (run15 at the same point:
-0.551 and -0.164 ns). The placed area is 44,738 um2 above run15's (the
spares 33,898 um2, the gates and their logic the rest), so the final
utilization should come near 63.5 % against the limit of 63.96 %.

run16 then went on through the tree's repair, the balance on global
routes and the global route::

   clock balance: ungated register mean 2.082 ns, all registers 2.100 ns slow on global routes
   hold buffers 1603, cells 79781                                   (cts_repair; run15: 1265)
   setup wns 0.046 ns, hold wns 0.099 ns (global routes)            (run15: 0.035 and 0.099)
   Total overflow 0 on Metal2 to Metal5
   slow   core_clk   10143  1.796 to 2.296    0.500    -0.301 to -0.096       119, mean 2.034 ns, worst -0.168 ns
   fast   core_clk   10143  0.747 to 1.002    0.255    -0.120 to +0.011       119, mean 0.861 ns, worst -0.074 ns
   FAIL macros: slow: u_fifo_1.u_sram.u_macro/A_CLK arrives 0.301 ns before the register mean (2.097 ns), limit 0.3 ns
   FAIL macros: fast: u_fifo_9.u_sram.u_macro/A_CLK arrives 0.011 ns after the register mean (0.890 ns)
   FAIL macros: fast: u_fifo_7.u_sram.u_macro/A_CLK arrives 0.011 ns after the register mean (0.890 ns)

On global routes the skew is 0.500 ns at slow (0.494 ns in run15's final
layout) and the port registers stay within 0.168 ns of their mean. Three
SRAM pins lie 1 to 11 ps outside their window, the kind of miss that the
ECO's SRAM pin trim is there to correct on the routed layout
(``runs/clock_power.rst``),
and the balance steers the slow corner only, so these two at fast are the
ones to watch.

run16 was then routed and taken through the ECO and the final stage with
the same flow (``make final``), as a trial with no sign-off run::

   router violations 0, antenna nets 1; after the ECO 0, after 1 antenna round and 0 buffer chains
   routed: setup wns -0.056 ns (slow), hold wns 0.036 ns (fast); repaired: setup +0.076, hold +0.051 ns   (flow's own timing)
   sram clock: clkbuf_r3_3_mid_0 (u_fifo_5.u_sram.u_macro) sg13g2_buf_4 -> sg13g2_buf_4, window margin -0.018 -> -0.018 ns
   Design area 2306693 um^2 64% utilization                    (run15: 2239645 um^2)
   slow   core_clk   10143  1.689 to 2.277    0.588    -0.285 to -0.021       119, mean 1.977 ns, worst -0.135 ns
   fast   core_clk   10143  0.734 to 1.019    0.285    -0.106 to +0.026       119, mean 0.853 ns, worst +0.054 ns
   FAIL macros: fast: u_fifo_5.u_sram.u_macro/A_CLK arrives 0.021 ns after the register mean (0.885 ns)
   FAIL macros: fast: u_fifo_7.u_sram.u_macro/A_CLK arrives 0.025 ns after the register mean (0.885 ns)
   FAIL macros: fast: u_fifo_9.u_sram.u_macro/A_CLK arrives 0.026 ns after the register mean (0.885 ns)
   POWER FAIL .../power/virus.sim.log: BENCH ERROR 18011.8 ns: irq[4] rose before frame 0 ended (end seen 0, responses 0 of 72)

Four misses came out of this trial, and each is the next work:

- ``make power`` stopped: on the final netlist the virus run's
  ``irq[4]`` rose before frame 0 ended, and the sustained run also wrote an
  address outside the frame buffers (``AW 0x104ecc00 ID 3``). The RTL bench
  passes and every gated unit is proven equal to its frozen version, so the
  fault lies in the netlist or in its zero-delay simulation with 138 gates
  (a gated flop that samples data changed on the same edge). It was not
  found in this session, and no power figure of release 1.2 exists.
- The final utilization is 64.11 % (2,306,693 um2), over the limit of
  63.96 %: 67,048 um2 more than run15, of which the spares are 33,898 um2.
  The hold buffers are 1,786 (limit 1,801; run15 1,313).
- The skew at slow is 0.588 ns, inside 0.6 ns but not with the 50 ps margin
  asked for.
- Three FIFO clock pins end 21 to 26 ps after the register mean at the fast
  corner. The ECO's trim found no smaller driver that passes its guards, and
  the balance on global routes steers the slow corner only.

The power bench on the final netlist
------------------------------------

Sign-off's simulation of run16's netlists (``signoff run --only
gatesim,equiv,rtl`` on its build) passed every run, the virus and sustained
ones from three random starts and from all ones, and the final netlist
proved equal to the synthesized one and to the RTL. So the netlist was
sound and the fault lay in ``make power``'s own simulation. That simulation
takes the kit's Verilog cell models, whose flops are primitives that change
Q in the active region. In a netlist without delays, a flop behind more
buffers or behind a clock gate then samples data that another flop has
already changed on the same edge. Release 1.1's netlist, with 66 gates,
passed with the same models. With 138, the synthesized netlist failed an
APB read (``read 0x004: PSLVERR`` at 748 ns) and the final one raised
``irq[4]`` early. A copy of the gate models that latches
on CLK alone, as Liberty reads, changed nothing: the virus run failed at
the same 18,011.8 ns.

``scripts/power_workloads.py`` (and the BIST fault bench, which uses the
same copy) now models the flops and clock gates with nonblocking
assignments and stops on any sequential cell that it has no such model
for. Its bad case (``tests/cases/power_bad/sequential.v``, a latch) is in
``make check-bad-cases``. On run16's final netlist the virus, sustained and
BIST runs then passed::

   virus      window 90644.3 to 95644.1 ns
   sustained  window 110426.8 to 115426.6 ns
   mbist      window 22097.0 to 27096.8 ns

Attempt 6: clock wires estimated on their own layers
----------------------------------------------------

The skew of 0.588 ns in run16's routed trial came from two branches of the
register file: ``g_lane[0].u_status_gate`` landed 0.34 ns before the
register mean and ``g_lane[1].u_status_gate`` 0.20 ns after it. The early
one joins a feeder beside the H-tree's first level and reaches its
registers over 360 um and 450 um wires. It landed 0.19 ns early at
placement, 0.27 ns on global routes and 0.36 ns after routing, so its long
wires became faster at each step against the rest of the tree.

The platform estimates a clock wire at 2.49 ohm/um and 0.145 fF/um. On
run16's global routes the tree's nets above the leaves ran horizontally on
Metal3 (87 %) and Metal5 (13 %) and vertically on Metal4, which gives
1.43 ohm/um and 0.170 fF/um across and 0.63 ohm/um and 0.166 fF/um up and
down. The tree was built on wires up to four times too resistive, so it
hooked the branches with long wires too high. ``flow/corner_rc.tcl`` now
sets the clock wire estimate from those layers (scaled per corner like
every other estimate).

Two trials that only resized the branch on global routes were tried first
on run16's placement and dropped. Sizing each gated branch's drive and
middle buffers in the balance stage (t1) slowed the early branches but
left the register file's lane 0 status branch 0.23 ns early, put three
SRAM pins out of their window and gave 1,035 ``sg13g2_buf_8`` leaves. A
larger cost of 20 ps for each larger leaf size (t2) still left 940.

Trial t3 took run16's placement through the tree, its repair, the balance
and the global route with the new estimate, on seven threads::

   hold buffers 1201, cells 79376                                 (cts_repair; run16: 1,603)
   setup wns 0.045 ns, hold wns 0.074 ns (global routes)          (run16: 0.046 and 0.099)
   slow   core_clk   10143  1.771 to 2.310    0.539    -0.326 to -0.084       119, mean 2.055 ns, worst -0.183 ns
   fast   core_clk   10143  0.762 to 1.014    0.252    -0.126 to +0.024       119, mean 0.871 ns, worst -0.080 ns

The register file's branches now land within 0.12 ns before the mean, and
the registers span 1.844 to 2.310 ns at slow. The two burst buffers' clock
pins set the early end, 0.30 and 0.33 ns before the mean, and four FIFO
pins lie up to 24 ps after the mean at fast, both the kind that the ECO's
SRAM pin trim corrects on the routed layout. On global routes the tree
holds 1,502 hold buffers against run16's 1,777, and 5,154 um2 less cell
area.

t3 then went on through detailed route, the ECO and the final stage::

   routed: setup wns 0.013 ns (slow), hold wns 0.012 ns (fast); repaired: setup +0.055, hold +0.052 ns   (flow's own)
   router violations 0, antenna nets 0 after 1 antenna round
   slow   core_clk   10143  1.676 to 2.199    0.522    -0.316 to -0.172       119, mean 1.950 ns, worst -0.136 ns
   fast   core_clk   10143  0.725 to 0.968    0.243    -0.126 to -0.018       119, mean 0.831 ns, worst +0.068 ns
   FAIL macros: slow: u_packer_1.u_buffer.u_macro/A_CLK arrives 0.316 ns before the register mean (1.992 ns), limit 0.3 ns
   FAIL macros: slow: u_packer_0.u_buffer.u_macro/A_CLK arrives 0.311 ns before the register mean (1.992 ns), limit 0.3 ns
   Design area 2301500 um^2 64% utilization

The skew at slow is now 0.522 ns, 78 ps inside its limit, the FIFO pins are
all in their window after the ECO's trim, and the hold buffers are 1,505.
Two misses remained. The burst buffers' pins were 11 and 16 ps too early,
and the ECO's trim found no size of their drivers that would take them
later within its guards. And the final area was 2,301,500 um2, 63.97 % of
the core, 194 um2 over the limit.

Attempt 7: a buffer of its own for an early SRAM pin, and fewer spares
-----------------------------------------------------------------------

The ECO now gives an SRAM clock pin that no size of its driver brings into
its window, and that lies too early at slow, a buffer of its own beside the
macro, of the master that leaves the widest margin (``flow/eco.tcl``, pin
buffers). On t3's routed database (t5)::

   sram clock: u_packer_0.u_buffer.u_macro: own buffer clkbuf_macro_019065 (sg13g2_buf_8), window margin -0.013 -> 0.081 ns
   sram clock: u_packer_1.u_buffer.u_macro: own buffer clkbuf_macro_119066 (sg13g2_buf_8), window margin -0.019 -> 0.081 ns

After the ECO's route and the final stage, the tree check passed::

   repaired: setup wns 0.055 ns, tns 0.000 ns (slow), hold wns 0.052 ns, tns 0.000 ns (fast)
   slow   core_clk   10143  1.754 to 2.199    0.444    -0.238 to -0.153       119, mean 1.950 ns, worst -0.136 ns
   fast   core_clk   10143  0.757 to 0.968    0.211    -0.077 to -0.018       119, mean 0.831 ns, worst +0.068 ns
   CLOCK TREE PASS: 0 misses
   Design area 2301548 um^2 64% utilization

The burst buffers' pins no longer set the early end of the tree, so the
skew at slow fell to 0.444 ns, 156 ps inside its limit.

To bring the area under its limit the register file and the BIST
controller now get four spare groups of their own instead of eight, so a
point beside their flops sees 12 groups, half as many again as the grid
gives (specification, Spare cells). That takes 8 groups and 1,727 um2 out,
149 groups in all.


run17: make signoff of f90d3d8
------------------------------

run17 is one ``make signoff`` from a clean clone of f90d3d8 (the clock wire
estimate, before attempt 7) on eight threads. Its layout came out equal to
t3's, figure for figure. Sign-off passed and so did every own check but the
clock tree's, on the two burst buffer pins of t3::

   SIGNOFF PASS vcap: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   CLOCK TREE FAIL: 2 misses                              (u_packer_0 and u_packer_1, 0.311 and 0.316 ns early at slow)
   SCAN SHIFT PASS: 9 chains, 10228 flops, 1331 cycles at 40 ns
   POWER PASS virus 105.08 mW over sustained 47.47 mW
   IR MAP PASS: VDD 4.08 mV, VSS 3.63 mV, limit 19.2 mV
   MBIST FAULT PASS 10 of 10 cases as expected, tests/cases/mbist_fault/cases.txt
   LIBERTY PASS: 0 misses, bound 0.050 ns

=======================================  ===================  ===================
figure                                   release 1.1 (run15)  run17
=======================================  ===================  ===================
sustained run (make power)               65.21 mW             47.47 mW
BIST, first FIFO pair / burst buffer 0   57.72 / 55.82 mW     38.38 / 36.55 mW
virus run (make power)                   95.04 mW             105.08 mW
virus run at sign-off                    93.72 mW             103.66 mW
clock tree in the virus run (sign-off)   26.13 mW             35.24 mW
sequential group (sign-off)              50.23 mW             50.73 mW
setup / hold slack (sign-off)            +0.131 / +0.037 ns   +0.058 / +0.054 ns
IR drop at the virus power (sign-off)    3.63 mV, 0.30 %      4.05 mV, 0.34 %
utilization                              62.25 %              63.97 %
hold buffers                             1,313                1,505
=======================================  ===================  ===================

The sustained run meets its target of 53 mW with 5.5 mW to spare, and both
BIST windows fall by a third. The virus run, with every gate held open,
misses its bound of 96.5 mW: its clock tree grew by 9.1 mW to 35.2 mW,
over its bound of 30 mW, and accounts for all of the rise. Timed with the
clocks' own activity and test_mode holding every gate open (typical corner,
final SPEF), the clock cells of run17 draw 24.0 mW against 19.6 mW in
run15. The largest items are the 543 gated leaves of ``sg13g2_buf_8``
(6.27 mW, against 28 such leaves and 0.30 mW in run15), the 104 local
feeders (1.95 mW against 0.43 mW), the gates' drive buffers (1.92 mW
against 0.83 mW) and the gates themselves (0.88 mW for 138, 0.42 mW for
66). The leaves became ``sg13g2_buf_8`` where the sizing by arrival pulls
the gated registers towards the ungated mean, which it has aimed at since
attempt 3. So the power of the tree is the next work.

Trial t6: leaves of at most ``sg13g2_buf_4``
--------------------------------------------

To see how much of the tree's power the large leaves cost, run17's
placement was taken through the tree, its repair, the balance and the
global route with the leaves limited to ``sg13g2_buf_2`` and
``sg13g2_buf_4`` in both the tree script and the balance (t6, four
threads, not in the flow). The SRAM step then found no net in the window
for ``u_packer_0``, so for this trial it took the best net without the
early limit. On global routes, against run17's global route with the same
timing of the clock cells (typical corner, placement estimates, every gate
open)::

   run17   clock cells 24.28 mW   leaves: 543 buf_8 gated, 113 buf_8 ungated
   t6      clock cells 21.65 mW   leaves: 892 buf_4 and 380 buf_2 gated, none of buf_8
   t6      slow   core_clk   10143  1.712 to 2.280    0.568    -0.390 to -0.147       119, mean 2.029 ns, worst -0.166 ns
   t6      setup wns 0.002 ns, hold wns 0.087 ns (global routes); 1,182 hold buffers after the tree's repair

Timed this way, run17's clock cells draw 4.5 mW more than run15's on the
final layouts (sign-off counts 9.1 mW more for the whole tree). Smaller
leaves save 2.6 mW, and cost 46 ps of skew and the burst buffers' window,
so they are not enough alone. The rest lies in the gated structure (a
drive buffer, and often a middle level, for each of 138 gates, and 104
local feeders against 29). That is the next work, with the virus run's
bound of 96.5 mW and the tree's 30 mW as its aim.

run18: make signoff of deb58d0
------------------------------

run18 is one ``make signoff`` from a clean clone of deb58d0 (attempt 7 on
top of run17's flow) on seven threads::

   make signoff CPUS=8-14 THREADS=7 SIGNOFF_FLAGS=--record     # run18, commit deb58d0

   SIGNOFF PASS vcap: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   sram clock: u_packer_1.u_buffer.u_macro: own buffer clkbuf_macro_019114 (sg13g2_buf_8), window margin -0.016 -> 0.081 ns
   slow   core_clk   10143  1.764 to 2.211    0.446    -0.236 to -0.147       119, mean 1.968 ns, worst -0.147 ns
   fast   core_clk   10143  0.755 to 0.959    0.204    -0.098 to -0.020       119, mean 0.838 ns, worst -0.056 ns
   CLOCK TREE PASS: 0 misses
   POWER PASS virus 104.57 mW over sustained 47.32 mW
   Design area 2299662 um^2 64% utilization

Only ``u_packer_1`` needed its own buffer this time; ``u_packer_0`` landed
in its window. Every own check passed (list in the table of the targets
below). ``make clock-power`` on its final database, with
``scripts/gating_candidates.py`` against run15's runs, leaves 55 flops in 4
groups of eight or more that are clocked in every cycle and hold still
(``axi_awaddr``, ``irq``, ``u_regs.busy_q``, ``u_lane_*.pk_space``, each
with its reason in Gated and left), against 2,416 in 79 groups in
release 1.1::

   virus        Clock group 35.294 mW   Sequential 51.487 mW
   sustained    Clock group 12.179 mW   Sequential 17.413 mW
   mbist        Clock group 11.442 mW   Sequential 15.024 mW
   mbist_buffer Clock group 11.442 mW   Sequential 14.967 mW
   virus, by role: gated leaf 1,272 cells 16.60 mW, gated branch 278 cells 7.67 mW,
                   leaf 435 cells 5.86 mW, branch 224 cells 4.19 mW, clock gate 138 cells 0.81 mW

In the virus run the gated leaves and branches draw 24.3 mW of the tree's
35.3 mW (the clock-power flow's own figure; sign-off gives 34.8 mW).

.. image:: clock_tree_run18.png
   :alt: run18's clock tree over the floorplan, the 138 clock gates marked

The picture is run18's final database (``scripts/clock_tree_png.py``):
clock gates as magenta squares with a white rim, and the tree's buffers
blue (buf_2), green (buf_4), yellow (buf_8) and red (buf_16).

Trials t7 and t8: the whole register mean as the aim
----------------------------------------------------

With the ECO's pin buffer in place, the SRAM step need no longer hold the
tree's aim at the ungated registers. t7 and t8 took run18's placement
through the global route with every register as the aim of the branches,
leaves and balance, and with no early limit in the SRAM step; t8 also kept
the leaves at ``sg13g2_buf_4`` at most (seven threads each, not in the
flow). Against run18's global route, timed as above::

   run18   clock cells 24.02 mW
   t7      clock cells 23.95 mW   633 leaves of buf_8   slow   core_clk   10143  1.876 to 2.476    0.600 ...
   t8      clock cells 21.70 mW   no leaf of buf_8      slow   core_clk   10143  1.833 to 2.553    0.719 ...

The aim moves with the gated branches, 0.14 ns later than run18's, so the
leaves of t7 grew as before and the SRAM pins ended up to 0.39 ns early;
t8 saves the same 2.3 mW as t6 and breaks the skew limit. Neither is a
fix. The gated branches need a lighter structure that still lands near the
ungated registers, which is the next attempt.

Spare cells
-----------

``flow/spares.tcl`` places 157 spare groups after global placement
(specification, Spare cells). To judge them apart from the gates, the
netlist of release 1.1 was taken through the whole flow with the spares
(spares-1: 1338017's RTL, the flow with the spare cells and before the
tree changes of attempts 2 and 3, three threads). Every
spare kept its master, place, fixed status, ``dont_touch`` and connections
from global placement to the final database, and the floorplan check's new
``spares`` group passed on the placed, repaired and final databases::

   tile rows 0 to 10: 10, 10, 15, 11, 15, 15, 15, 15, 15, 15, 5 groups, each as planned
   register file 8 of 8 own groups, BIST controller 8 of 8 own groups, 16 each within 300 um
   157 groups, 2,355 cells, 33,898 um2 (0.94 % of the core)

============================  ==========  ===================
utilization                   spares-1    run15 (no spares)
============================  ==========  ===================
after global placement        58.8 %      57.9 %
after placement repair        61.7 %      60.8 %
after the final stage         63.19 %     62.25 %
============================  ==========  ===================

The router ended with no violation and no antenna net, the flow's own
timing after the ECO at +0.066 ns setup and +0.052 ns hold, the scan shift
check passed (9 chains, 10,219 flops) and the clock tree check passed with
0.533 ns of skew at slow. Sign-off, DRC, LVS and the IR check were not run
on it. With the gates, placement repair of run16 plus the spares would be
about 0.3 points higher, near 63.5 % at the final stage against the limit
of 63.96 %, an estimate that no run has measured.

Targets of release 1.2 and state
--------------------------------

===========================================  ===========================  ============================================
target                                       release 1.1 (run15)          run18 (deb58d0)
===========================================  ===========================  ============================================
sustained run (make power, at most 53 mW)    65.21 mW                     47.32 mW, met
BIST windows, FIFO pair / burst buffer       57.72 / 55.82 mW             38.27 / 36.45 mW, met
virus run at sign-off (at most 96.5 mW)      93.72 mW                     103.15 mW, missed
clock tree in the virus run (at most 30 mW)  26.13 mW                     34.77 mW, missed
sequential group, virus run (sign-off)       50.23 mW                     50.69 mW
virus run over the sustained and BIST runs   yes                          yes (make power 104.57 mW)
flops behind a gate                          3,836 behind 66 gates        7,691 behind 138 gates
candidate flops, groups of 8 or more         2,416 in 79 groups           55 in 4 groups, each with its reason
clock buffers                                2,079                        2,229, of which one SRAM pin buffer
spare cells                                  none                         149 groups, 2,235 cells, 32,171 um2
hold buffers (at most 1,801)                 1,313                        1,550
utilization, spares included (63.96 %)       62.25 %                      63.91 %
insertion at slow / fast (at most 3.0 ns)    1.789 to 2.283 / 0.770 to    1.764 to 2.211 / 0.755 to 0.959 ns
                                             0.983 ns
skew at slow (0.6 ns, 50 ps margin)          0.494 ns                     0.446 ns
skew at fast                                 0.213 ns                     0.204 ns
SRAM pins before the mean, slow              0.280 to 0.098 ns            0.236 to 0.147 ns
SRAM pins before the mean, fast              0.110 to 0.022 ns            0.098 to 0.020 ns
port registers from their mean, slow / fast  0.096 / 0.052 ns             0.147 / 0.056 ns
setup / hold slack (sign-off)                +0.131 / +0.037 ns           +0.093 / +0.055 ns
IR drop at the virus power (sign-off)        3.63 mV, 0.30 %              4.01 mV, 0.33 %
hot spots                                    none                         none
router violations, antenna nets, DRC, LVS    0, 0, 0, clean               0, 0, 0, clean
===========================================  ===========================  ============================================

Sign-off times the clock gates' enables within its setup and hold checks,
which passed in every mode and corner; it reports no separate gating slack.
The two power misses are release 1.2's open work. Release 1.1 stays the
signed-off release, and no release run of run18 stands as a release.
