==============================
Tetbury-CE interface
==============================

This document gives what is seen at the ports and registers of ``tetbury_ce``, fully enough to
verify the block from. Arithmetic and memory layouts are in the specification (doc/plan.rst).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func
     - Period in shift
   * - clk_core
     - port ``clk_core``
     - 10 ns
     - 40 ns
   * - clk_half
     - clk_core divided by 2 on-block
     - 20 ns
     - bypassed to clk_core
   * - clk_qtr
     - clk_core divided by 4 on-block
     - 40 ns
     - bypassed to clk_core
   * - clk_sys
     - port ``clk_sys``, asynchronous to the others
     - 37.037 ns
     - 40 ns

The divider is a two-bit counter c on clk_core. A ``div_sync`` pulse sampled high at the clk_core edge
E sets c to 0 at E (the pulse is registered on entry, so c takes the value 1 at E + 1, which is
where a clear at E would have brought it). From E + 2 on, clk_half rises at the clk_core edges E + 2m
and clk_qtr at E + 4m, so each divided-clock port launches and captures on the clk_core edge that
follows the last ``div_sync`` by a multiple of two (clk_half) or four (clk_qtr) cycles. The
neighbors' dividers take the same pulse. At E the count still steps on from its old value c', so
clk_half rises at E only if c' is odd, and a divider out of phase with c' at 1 or 2 gives clk_qtr
one more rising edge at E + 1, three clk_core cycles before E + 4. That edge comes with a
realignment, which resets the divided domains from E + 1.

The first ``div_sync`` after a core reset aligns the divider and is not counted. A later
``div_sync`` that finds c already at 0 after E changes nothing. One that finds the divider out of
phase realigns it, resets the clk_half and clk_qtr domains and all frame processing on clk_core
(everything but CONTROL, SCRATCH, the counters and the divider), and adds one to REALIGNMENTS
at E + 2. DECISION_CHANGES and STATUS.CHANGES_VALID read 0 after it. Frames in hand are lost and
are not counted as dropped, and frame writing restarts at slot A. The first transfer that the
sample and response ports take after a realignment is given under Resets.

The demapper port's outputs change only after clk_half edges, across a realignment too. They hold
their values until the clk_half edge E + 2 and are cleared there, so a symbol that the port shows at
E + 2 is taken then when ``dmp_ready`` is high. It is a symbol of the lost frame, which is not
completed.

Ports
=====

Every input is driven by sg13g2_buf_4 and every output drives 20 fF. Budgets count from the mean
clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``clk_sys``
     - in
     - 1
     -
     - host clock, 27 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low; resets clk_core, clk_half and clk_qtr logic and the divider
   * - ``rst_sys_n``
     - in
     - 1
     - async
     - host reset, active low; resets the clk_sys logic
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - divider phase pulse, input budget 5 ns
   * - ``syn_sample_valid``
     - in
     - 1
     - clk_qtr
     - a sample is offered
   * - ``syn_sample_first``
     - in
     - 1
     - clk_qtr
     - the sample is the first of a frame's header
   * - ``syn_sample_re``, ``syn_sample_im``
     - in
     - 10 each
     - clk_qtr
     - sample, two's complement
   * - ``syn_cir_valid``
     - in
     - 1
     - clk_qtr
     - a response tap is offered
   * - ``syn_cir_first``
     - in
     - 1
     - clk_qtr
     - the tap is tap 0
   * - ``syn_cir_phase``
     - in
     - 8
     - clk_qtr
     - PN phase of the header that gave the response, read with tap 0
   * - ``syn_cir_re``, ``syn_cir_im``
     - in
     - 16 each
     - clk_qtr
     - tap, two's complement, 1/64 sample step per chip
   * - ``dmp_valid``
     - out
     - 1
     - clk_half
     - a soft symbol is offered
   * - ``dmp_first``
     - out
     - 1
     - clk_half
     - the symbol is subcarrier 0
   * - ``dmp_re``, ``dmp_im``
     - out
     - 12 each
     - clk_half
     - soft symbol, two's complement
   * - ``dmp_csi``
     - out
     - 6
     - clk_half
     - channel state
   * - ``dmp_ready``
     - in
     - 1
     - clk_half
     - the demapper takes the symbol
   * - ``reg_req``
     - in
     - 1
     - clk_sys
     - register request
   * - ``reg_write``
     - in
     - 1
     - clk_sys
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - clk_sys
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - clk_sys
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_sys
     - acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - clk_sys
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - selects scan operation: bypasses the dividers and the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - test clock
     - shift enable
   * - ``scan_in``
     - in
     - 8
     - test clock
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - test clock
     - chain outputs

Input budgets are 18 ns on the synchronizer ports, 10 ns on ``dmp_ready``, 15 ns on the register
port and 5 ns on ``div_sync``. Output budgets are 10 ns on the demapper port and 15 ns on the register
port. The resets are asynchronous and bounded at 10 ns.

Sample port
-----------

A sample is transferred at each clk_qtr rising edge at which ``syn_sample_valid`` is high. There is
no back-pressure. At most one sample arrives each clk_qtr cycle, and the nominal rate is one sample
every 3.3 cycles. ``syn_sample_first`` marks sample 0 of a header. The header mode (CONTROL.HEADER)
and CONTROL.VARIABLE are taken into the frame's slot as CONTROL holds them after the clk_core edge
of that transfer, and a frame starts only while CONTROL.ENABLE is 1. A ``syn_sample_first`` with
ENABLE at 0 starts no frame, but samples 0 to 254 of its header are still written for the frame
before it. Samples are otherwise discarded while no frame is being written.

A frame is complete when the next ``syn_sample_first`` arrives exactly L samples after its own, where
L is the frame length of its header mode. It can be processed once samples 0 to 254 of the next
header have been written and its own response is complete.

A new frame goes to the slot other than the one being written, or to slot A when nothing is being
written. That slot, and with nothing being written both slots, must hold no frame that waits or is
in process before its last copy, because such a frame still reads samples 0 to 254 of the next
header from the other slot. Otherwise the new frame is dropped at its ``syn_sample_first``.

A frame is dropped, and FRAMES_DROPPED counts it, in each of these cases:

* its successor's ``syn_sample_first`` arrives before or after sample L;
* the sample port is silent for more than 64 clk_qtr cycles while the frame is being written or
  waits for its successor's header (so consecutive samples of a stream may be at most 65 clk_qtr
  cycles apart, with 64 silent cycles between them);
* it has no complete response when it could otherwise start;
* its successor finds no free slot (the successor is dropped too);
* it is complete but its successor stops before sample 254.

FRAMES_DROPPED counts the frames that a ``syn_sample_first`` drops one each clk_core edge, from the
eighth clk_core edge after the clk_qtr edge that transfers that ``syn_sample_first``. The unfinished
frame is counted at the eighth edge, and a new frame without a slot at the next.

Response port
-------------

A response is 256 taps in order, tap 0 marked by ``syn_cir_first``, transferred at clk_qtr rising
edges with ``syn_cir_valid`` high. ``syn_cir_phase`` is read with tap 0. A response belongs to the
frame of the latest accepted ``syn_sample_first`` and goes to that frame's response slot. A response
that arrives while no frame is being written is discarded. A second response within one frame
replaces the first, and a new tap 0 restarts the response. A frame's response slot is free again
after step 6 of the frame's processing, before the frame's slot is reused, so a new response never
meets the response of the frame in process.

Demapper port
-------------

A soft symbol is transferred at each clk_half rising edge at which ``dmp_valid`` and ``dmp_ready`` are
both high. While ``dmp_valid`` is high, the symbol and ``dmp_first`` stay unchanged until the
transfer. The 3,780 symbols of a frame come in subcarrier order, 0 first, one each clk_half cycle
while ``dmp_ready`` stays high. ``dmp_ready`` may be low for up to 3,000 clk_half cycles in each
PN420 frame without loss. A longer stall delays the next frame, which is kept, and frames that
arrive while it waits are dropped when they find no free slot. FRAMES_DONE counts a frame at the
fourth clk_core edge after the clk_half edge that transfers its last symbol.

Register port
-------------

A four-phase handshake on clk_sys. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and,
for a write, ``reg_wdata``, and holds them until it sees ``reg_ack``. The block performs the access
in the clk_core domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host then drops
``reg_req``, and the block drops ``reg_ack``. A request takes about seven clk_sys cycles. The address,
write flag and data are held in unreset registers that load only when a request starts, and the read
data likewise when an acknowledge starts.

A write is done at a clk_core edge, from which the register holds the new value. If R is the clk_sys
edge that first samples ``reg_req`` high with the port open, the core takes the request at the first
clk_core edge after the next clk_sys edge, R + 1, and the write is done at the third clk_core edge
after that one. In silicon a clk_core edge that comes within a flop's setup or hold time of R + 1 can
fall on either side of it.

Resets
======

Both resets are asserted asynchronously and released through a two-flop synchronizer in each domain
that they reset. The clk_core logic leaves reset at the second clk_core edge after ``rst_core_n``
rises, so a ``div_sync`` sampled at that edge is ignored and the first one taken is sampled at the
third. With E the clk_core edge that samples a ``div_sync``, the sample and response ports take
their first transfer at the clk_qtr edge E + 12 after the ``div_sync`` that ends a core reset, and
at E + 16 after a realignment. While a domain is in reset, the port that it serves accepts no
transfer: ``dmp_valid`` and ``reg_ack`` are low and samples and taps are discarded. After a
realignment ``dmp_valid`` is low from the clk_half edge E + 2 (Clocks).

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_core_n`` low
     - all clk_core, clk_half and clk_qtr logic and the divider reset; registers return to their reset
       values; frames in hand are lost; the register port starts no acknowledge (one already in the
       clk_sys synchronizer can still rise within three clk_sys edges, with correct read data)
   * - ``rst_core_n`` released
     - the divider runs; clk_half and clk_qtr stay in reset, with their ports closed, until the first
       ``div_sync``; STATUS.ALIGNED is 0 until then
   * - ``rst_sys_n`` low
     - the clk_sys side of the handshake resets; a request in flight is abandoned, and the core side
       completes or abandons it without writing any other register
   * - One reset while the other domain runs
     - the other domain's handshake synchronizer is cleared synchronously, through a synchronizer of
       that reset in its own domain, so no register loads half a transfer; the port stays closed
       until that clear has finished

The chip must send ``div_sync`` after every release of ``rst_core_n`` and after leaving shift.

In ``test_mode`` each domain's reset comes straight from its reset port through a multiplexer after
the synchronizer, so that shift data passing through a synchronizer cannot clear the chain.

Registers
=========

Addresses not listed read 0 and ignore writes. Counters saturate at 0xFFFF, except FRAMES_DONE,
which wraps, and a write of any value to a counter clears it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x7CE1
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - bit 0 ENABLE, bit 1 REFINE, bits 3:2 HEADER (0 PN420, 1 PN595, 2 PN945, 3 reserved, taken as
       PN420), bit 4 VARIABLE (variable PN phase), bits 6:5 QAM (0 4-QAM, 1 16-QAM, 2 32-QAM,
       3 64-QAM); other bits read 0
   * - 0x02
     - STATUS
     - RO
     - 0x0000
     - bit 0 ALIGNED (divider aligned since the last core reset), bit 1 BUSY (a frame in process),
       bit 2 CHANGES_VALID (DECISION_CHANGES belongs to a frame processed with refinement)
   * - 0x03
     - FRAMES_DONE
     - RO, clear
     - 0
     - frames fully drained
   * - 0x04
     - FRAMES_DROPPED
     - RO, clear
     - 0
     - frames dropped
   * - 0x05
     - PHASE_MISMATCHES
     - RO, clear
     - 0
     - delivered PN phases that differed from the prediction
   * - 0x06
     - REALIGNMENTS
     - RO, clear
     - 0
     - ``div_sync`` pulses that found the divider out of phase
   * - 0x07
     - DECISION_CHANGES
     - RO
     - 0
     - subcarriers of the last drained frame whose EQ2 decision differed from EQ1's
   * - 0x08
     - SCRATCH
     - RW
     - 0x0000
     - no function

Settings take effect per frame. HEADER and VARIABLE are taken at the frame's ``syn_sample_first``,
as given under Sample port. QAM and REFINE are copied when the frame's processing starts, so a write
never changes a frame in process. Processing starts at the seventh clk_core edge after the clk_qtr
edge that transfers sample 254 of the next header, or, if the frame before is still in process then,
at the edge at which FRAMES_DONE counts that frame. A write done at the start edge applies to the
next frame. ENABLE is read at each ``syn_sample_first``, and clearing it lets the frames in hand
finish (Sample port).

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Frame writer and a reader on one u_fb or u_cir macro in one cycle
     - the write is done; the read waits one cycle
   * - Transform engine and convolver on u_cir or u_ch in one cycle
     - the transform engine goes first; the convolver waits
   * - Register write during a frame
     - takes effect from the next frame, as above
   * - Register write and a counter increment at one clk_core edge, release 1.1
     - the write clears the counter and the increment is counted, so the counter reads 1
   * - Register write and a counter increment at one clk_core edge, release 1.0
     - the write clears the counter and the increment is lost
   * - Two responses in one frame
     - the later one is used
   * - ``div_sync`` out of phase
     - realignment as under Clocks
   * - ``div_sync`` in phase
     - nothing happens
   * - A new ``syn_sample_first`` before the frame is complete
     - the unfinished frame is dropped, and the new one starts if it finds a free slot (Sample port)
