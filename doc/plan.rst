==========================
Tetbury-CE specification
==========================

Tetbury-CE is the decision-directed channel refinement and equalizer block of a DTMB vehicular
demodulator, built flat in IHP SG13G2 at 100 MHz. It takes time-domain frames and a 256-tap channel
impulse response from the synchronizer, equalizes each frame twice, first with the synchronizer's
response and then with a response refined from its own decisions, and drains 3,780 soft symbols with
channel state to the demapper. The block has one level, ``tetbury_ce``, ten SRAM macros and about
117,500 standard cells, buffers and tie cells aside (run signoff-3). The size setting is 235,000
cells, twice the measured size, because synthesis settings alone move the count by half. Ports, transfer rules and registers are given in the interface specification
(doc/interface.rst). The bit-exact reference model in model/ follows this document.

Frame processing
================

A frame is a PN header of L_pn samples (420, 595 or 945) followed by a body of 3,780 samples, so the
frame length L is 4,200, 4,375 or 4,725 samples. At 7.56 Msample/s the shortest frame lasts 555.6 us,
which is 55,556 core cycles. Frame n is processed once samples 0 to 254 of header n+1 have been
written, because the channel spreads the body's tail over them.

Each frame goes through the steps below. Steps 4 to 7 run only when refinement is enabled.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - 1
     - T_H0, the transform of the synchronizer's response h0, in parallel with CONV1, the 255 head
       corrections computed with h0
   * - 2
     - COPY1, the body from the frame buffer to the workspace with the first 255 samples corrected
   * - 3
     - T_Y1, the transform of the corrected body
   * - 4
     - EQ1, equalization and slicing with H0, decisions to u_dec, and the correlation written back
       to the workspace
   * - 5
     - T_h1, the inverse transform of the correlation, taps 0 to 255 kept as the refined response h1
   * - 6
     - T_H1 in parallel with CONV2, as step 1 with h1
   * - 7
     - COPY2
   * - 8
     - T_Y2
   * - 9
     - EQ2, equalization with H1 (H0 when refinement is off), soft symbols and channel state to the
       workspace, then the drain through the demapper port in subcarrier order

With refinement off the sequence is 1, 2, 3, 9. The frame's slot is freed after its last copy
(COPY2, or COPY1 with refinement off).

Cyclic reconstruction
---------------------

Let r be the received samples of frame n (header first), r_next those of frame n+1, h the
response in use and q the chip sequence around the body, with q[j] the chip j of header n+1 for
j >= 0 and the chip L_pn(n) + j of header n for j < 0. A chip bit b has the value +1 for b = 0 and
-1 for b = 1. The head correction is

   corr[i] = sat16(rnd(sum over k = 0..255 of h[k] * q[i - k], 2)),   i = 0..254

which removes the spill of header n from the body and the part of header n+1 that the channel adds
to the body's tail. The corrected body point j, in workspace units, is

   x[j] = sat16(16 * r[L_pn + j] + 16 * r_next[j] - corr[j])   for j < 255
   x[j] = sat16(16 * r[L_pn + j])                               for 255 <= j < 3780

rnd(v, s) is floor((v + 2^(s-1)) / 2^s) for s >= 1 and v for s = 0. sat16 and sat12 clamp to the
signed 16-bit and 12-bit ranges. Complex values are rounded and clamped in each part alone.

PN chips
--------

Each header's chips come from one of three maximal-length sequences. A sequence a of degree W
starts with a[0] = 1 and a[1] to a[W-1] = 0, and continues with the recurrence of its polynomial.

.. list-table::
   :header-rows: 1

   * - Header
     - Polynomial
     - Recurrence
     - Chip j of a header with phase p
   * - PN420
     - x^8 + x^6 + x^5 + x^4 + 1
     - a[t+8] = a[t+6] xor a[t+5] xor a[t+4] xor a[t]
     - a[(j + p) mod 255]
   * - PN595
     - x^10 + x^3 + 1
     - a[t+10] = a[t+3] xor a[t]
     - a[j]
   * - PN945
     - x^9 + x^4 + 1
     - a[t+9] = a[t+4] xor a[t]
     - a[(j + p) mod 511]

In fixed-phase operation p is 0. In variable-phase operation the phase p of header n is the one that
arrives with response n, and runs from 0 to 224 (PN420) or 0 to 199 (PN945). PN595 has one phase.
CONV1 needs header n+1's phase before response n+1 arrives, so it uses the prediction p(n) + 1,
modulo the phase count of header n+1's mode, 225 for PN420 or 200 for PN945. CONV2 uses the
delivered phase when response n+1 is complete at the start of step 6, and the prediction otherwise.
A delivered phase that differs from the prediction is counted in PHASE_MISMATCHES. The comparison
is made at the start of step 6 when response n+1 is complete then, and otherwise at the clk_core
edge at which frame n+1's processing starts, with or without refinement. The count follows at the
next clk_core edge. A frame whose predecessor was not processed has no prediction, and its phase is
not compared. Neither are the phases of fixed-phase and PN595 headers, nor that of a frame that is
dropped before its processing starts.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - Received sample r
     - 2 x 10 bits, signed
     - one ADC step
   * - Response tap h
     - 2 x 16 bits, signed
     - 1/64 of a sample step, as the received response to one chip of value +1
   * - Workspace point (body, spectrum, correlation)
     - 2 x 16 bits, signed
     - body: 1/16 of a sample step
   * - Equalized value Z
     - 2 x 16 bits, signed
     - 1024 is Y/H = 1
   * - Soft symbol
     - 2 x 12 bits, signed
     - sat12(rnd(Z, 2)), so 256 is Y/H = 1
   * - Channel state
     - 6 bits, unsigned
     - about 4 steps per octave of abs(H)^2
   * - Decision d
     - 2 x 4 bits, signed, odd values
     - constellation grid

Transform
=========

The 3,780-point transform is a Good-Thomas prime-factor transform over the factors 27, 20 and 7,
with no twiddle factors between its three passes. A point's place in the workspace is given by its
three indices (i1, i2, i3), with i1 in 0..26, i2 in 0..19 and i3 in 0..6. In time order the place
holds the sample n = (140 i1 + 189 i2 + 540 i3) mod 3780 (the input map), and in frequency order
the subcarrier k = (1540 i1 + 1701 i2 + 540 i3) mod 3780 (the output map). Inverted, sample n sits
at i1 = 11n mod 27, i2 = 9n mod 20 and i3 = n mod 7, and subcarrier k at i1 = k mod 27,
i2 = k mod 20 and i3 = k mod 7.

Pass 1 applies the 27-point kernel along i1, pass 2 the 20-point kernel along i2 and pass 3 the
7-point kernel along i3, each in place. A forward transform reads time order and leaves frequency
order. The inverse transform reads frequency order and leaves time order. It negates the imaginary
part of every point before pass 1, exactly (so the first pass can see +32,768), and after pass 3,
followed by sat16. Each pass ends with out = sat16(rnd(v, s)), where s is the pass's shift below.
Inside a kernel the arithmetic is exact.

.. list-table::
   :header-rows: 1

   * - Transform
     - Direction
     - Input
     - Output
     - Shifts of passes 1, 2, 3
   * - T_H
     - forward
     - taps 0..255 of the response in u_cir, zero elsewhere
     - H to u_ch
     - 0, 0, 0
   * - T_Y
     - forward
     - corrected body in u_ws
     - Y in u_ws
     - 2, 1, 1
   * - T_h
     - inverse
     - correlation in u_ws
     - taps 0..255 to the response slot in u_cir
     - 4, 4, 4

With these shifts Y is the plain DFT of the body in sample steps, H the plain DFT of h, and the
inverse transform divides by 4,096. The correlation carries the factor 4,096/3,780, so T_h returns
the response in its own units.

Kernels
-------

Coefficients are rounded to 14 fractional bits: Cq_N[m] = round(2^14 cos(2 pi m / N)) and
Sq_N[m] = round(2^14 sin(2 pi m / N)).

The odd kernel SK_N (N = 3, 5 or 7) of x[0..N-1] forms s_n = x[n] + x[N-n] and d_n = x[n] - x[N-n]
for n = 1..(N-1)/2, and y[0] = x[0] + the sum of all s_n. For k = 1..(N-1)/2, with every index of
Cq and Sq taken modulo N,

   A = sum of s_n * Cq_N[n k],   B = sum of d_n * Sq_N[n k]   (exact, complex A and B)

   y[k].re   = x[0].re + rnd(A.re + B.im, 14)      y[k].im   = x[0].im + rnd(A.im - B.re, 14)
   y[N-k].re = x[0].re + rnd(A.re - B.im, 14)      y[N-k].im = x[0].im + rnd(A.im + B.re, 14)

A twiddle multiplication tw_N(v, e) returns v for e = 0, and otherwise
re = rnd(v.re Cq_N[e] + v.im Sq_N[e], 14) and im = rnd(v.im Cq_N[e] - v.re Sq_N[e], 14), which is v
times exp(-j 2 pi e / N).

The 9-point kernel K9 of z[0..8] computes e[m][j1] = SK_3(z[m], z[m+3], z[m+6])[j1] for m = 0..2,
then f[m][j1] = tw_9(e[m][j1], m j1), then out[j1 + 3 j2] = SK_3(f[0][j1], f[1][j1], f[2][j1])[j2].

The 27-point kernel K27 of x[0..26] computes a[n2][k1] = SK_3(x[n2], x[n2+9], x[n2+18])[k1] for
n2 = 0..8, then b[n2][k1] = tw_27(a[n2][k1], n2 k1), then y[k1 + 3 k2] = K9(b[0..8][k1])[k2].

The 20-point kernel K20 of x[0..19] is a prime-factor kernel over 4 and 5. It computes
a[n1][k2] = SK_5 over n2 of x[(5 n1 + 4 n2) mod 20] for n1 = 0..3, then for each k2 the exact
4-point transform of a[0..3][k2], whose output k1 is y[(5 k1 + 16 k2) mod 20]. The 4-point
transform is b0 = a0 + a1 + a2 + a3, b1 = (a0 - a2) - j (a1 - a3), b2 = a0 - a1 + a2 - a3 and
b3 = (a0 - a2) + j (a1 - a3).

The 7-point kernel is SK_7.

The internal ranges follow from the kernels. Each part of an output is a sum of both parts of every
input times coefficients of up to 1 in magnitude, so a 16-bit input can reach 22 signed bits in K27
and 20 in SK_7. The RTL sizes every adder and product for the worst case of each kernel, including
the +32,768 that the inverse transform's first pass can see, and never wraps.

Equalizer and estimator
=======================

The equalizer handles one subcarrier a cycle. For a spectrum value Y and a channel value H, with
P = H.re^2 + H.im^2 and Q = Y conj(H):

* When P = 0, Z = 0.
* Otherwise e = floor(log2 P), and i is the eight bits below P's leading one (P shifted left or
  right so that the leading one lands on bit 8, less 256). RT[i] = round(2^24 / (256 + i + 0.5)).
* Z.re = sat16(rnd(Q.re RT[i], e + 6)) and Z.im = sat16(rnd(Q.im RT[i], e + 6)).

The slicer works on each part alone with the grid unit u = 2^U and the largest level M below. A part
t = floor(Z / 2^(U+1)) gives the level clamp(2t + 1, -M, M). For 32-QAM, a result with both parts at
level 5 or -5 is a missing corner, and the part with the smaller magnitude of Z (the imaginary part
when the magnitudes are equal) goes to level 3 or -3, keeping its sign.

.. list-table::
   :header-rows: 1

   * - Constellation
     - QAM code
     - U
     - M
   * - 4-QAM
     - 0
     - 9
     - 1
   * - 16-QAM
     - 1
     - 8
     - 3
   * - 32-QAM (cross)
     - 2
     - 8
     - 5
   * - 64-QAM
     - 3
     - 7
     - 7

In EQ1 the correlation C replaces Y in the workspace. With m = d.re^2 + d.im^2 and
TI[m] = round(2^16 * 4096 / (3780 m)) for m in 2, 10, 18, 26, 34, 50, 58, 74 and 98,

   G = Y conj(d)   (shifts and adds),   C.re = sat16(rnd(G.re TI[m], 6 + U)),   C.im likewise.

C estimates H times 4,096/3,780. Every decision goes to u_dec.

In EQ2 the soft symbol is sat12(rnd(Z, 2)) in each part, and the channel state is
clamp(4 e + f - 64, 0, 63), where f is the two bits below P's leading one (0 when P = 0, which gives
a channel state of 0). When refinement ran for the frame, EQ2 also slices Z and counts the
subcarriers whose decision differs from EQ1's. The count is read in DECISION_CHANGES.

Memories
========

All ten macros are single-port and clocked by clk_core. A read issued in cycle t is captured at the
macro's pin edge at the end of cycle t+1 and is available to every unit in cycle t+2. The frame
writer cannot be stalled, so its write to a u_fb or u_cir macro wins the cycle and the other request
waits one cycle.

Frame buffer
------------

Slot A is u_fb0 and u_fb2, slot B is u_fb1 and u_fb3. Frame n goes to slot n mod 2 after a restart
at slot A. Sample s of a frame (header first) is lane s mod 3 of slot word w = floor(s / 3); lane 0
holds bits 19:0 (imaginary part in 19:10), lane 1 bits 39:20 and lane 2 bits 59:40. Word w is in
the slot's first macro when floor(w / 63) is even and in its second otherwise, at address
63 floor(w / 126) + (w mod 63). Samples j and j + 189 of the body, and samples j and j + 189 of a
header, therefore always lie in different macros, which lets COPY read both in one cycle.

Workspace and channel memory
----------------------------

The workspace u_ws0/u_ws1 and the channel memory u_ch0/u_ch1 share one layout. The point (i1, i2, i3)
is in lane i2 mod 2 of word w = 270 i3 + 10 i1 + floor(i2 / 2), which lies in macro
b = (i1 + i3 + floor(i2 / 2)) mod 2 at address floor(w / 2). Lane 0 holds bits 31:0 and lane 1 bits
63:32, each with the imaginary part in the upper half. Addresses 0 to 944 of each macro are used.
Along a kernel's index, neighbouring points of a group lie in alternate macros, so a pass reads one
macro while it writes the other. In passes 1 and 3 a word holds points of two kernels (i2 even and
odd), which run side by side. In pass 2 a word holds two points of one 20-point kernel.

Head correction i (0..254) is kept in u_ch at macro floor(i / 63) mod 2, address
945 + 32 floor(i / 126) + floor((i mod 63) / 2), lane (i mod 63) mod 2.

After EQ2 each workspace lane holds a soft symbol: bits 11:0 the real part, 23:12 the imaginary part,
29:24 the channel state, and 31:30 zero.

Decisions and responses
-----------------------

u_dec holds the decision of the subcarrier processed p-th (EQ1 and EQ2 process the workspace in word
order, lane 0 first) in byte p mod 8 of word floor(p / 8), with d.re in bits 3:0 and d.im in
bits 7:4. u_cir holds response slot s at words 256 s to 256 s + 255, tap k at word 256 s + k, with
the imaginary part in bits 31:16. Response n goes to the slot of its frame.

Schedule
========

The transform streams two points a cycle: each pass takes 1,890 cycles plus its kernel's latency, and
a whole transform about 5,800 cycles. COPY writes one workspace word a cycle, and EQ handles one
subcarrier a cycle. The drain moves one soft symbol each clk_half cycle in subcarrier order, which is
not the workspace order, so it starts after EQ2 has finished. CONV computes 255 outputs of 256 taps
with LANES accumulators, one tap a cycle for each group of LANES outputs, so it takes
256 ceil(255 / LANES) + 2 LANES + 9 cycles plus stalls. LANES is 16, which gives 4,137 cycles. The
frame writer has priority at u_cir, and the response port may deliver a tap every clk_qtr cycle, so
a response arriving during CONV stalls one read in four. CONV then takes up to 5,516 cycles, which
T_H's 5,805 still hide with 289 to spare. At 12 lanes the same traffic stretched CONV to about
7,550 cycles and each of steps 1 and 6 by about 1,750.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, from the units' own benches
   * - T_H0 with CONV1
     - 5,805 (CONV 4,137 without stalls)
   * - COPY1
     - 1,896
   * - T_Y1
     - 5,793
   * - EQ1
     - 3,798
   * - T_h1
     - 5,792
   * - T_H1 with CONV2
     - 5,805
   * - COPY2
     - 1,896
   * - T_Y2
     - 5,793
   * - EQ2
     - 3,794
   * - Drain
     - 7,558
   * - Sum
     - 47,930

The limit is 52,000 cycles, measured from the sample-port transfer that delivers sample 254 of header
n+1 to the demapper-port transfer of frame n's last soft symbol. The testbench's workload run
measures 47,980 cycles, and the worst of its runs is 48,184, with the next frame's responses back to
back at the full tap rate through both CONV steps (figure frame_cycles, run fn-1). The margin
is 3,816 cycles (7%). The cycles over the sum are the start latency, step changes and the last
symbol's crossing into clk_half.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clocks
     - Job
   * - Frame writer
     - ``frame_writer``
     - clk_qtr, clk_core
     - captures samples and responses, packs three samples a word, writes u_fb and u_cir, keeps the
       slot state on the clk_qtr side
   * - PN-spill convolver
     - ``spill_convolver``
     - clk_core
     - generates the chips, computes the 255 head corrections with LANES accumulators, and runs COPY
   * - Transform engine
     - ``transform_engine``
     - clk_core
     - the three passes, forward and inverse, with their address generators
   * - Equalizer-estimator
     - ``equalizer_estimator``
     - clk_core
     - equalization, slicing, correlation, channel state and the decision-change count
   * - Frame sequencer and drain
     - ``frame_sequencer``
     - clk_core, clk_half
     - step control, frame and response bookkeeping, counters, clock-gate enables, the drain
   * - Memory steering
     - ``memory_steering``
     - clk_core
     - the macros' request multiplexers, priorities and read capture registers
   * - Register port
     - ``register_port``
     - clk_sys, clk_core
     - request/acknowledge handshake and the register file
   * - Clocks and resets
     - ``clock_reset``
     - all
     - divider, scan bypass, root clock gates and reset synchronizers

SRAMs, clock gates and synchronizers stand behind the wrappers ``sram_1024x64``, ``sram_512x64``,
``sram_512x32``, ``clock_gate`` and ``bit_synchronizer``.

Each unit that uses the macros drives one request for each of the ten macros (tetbury_pkg::mem_req_t:
request, write, address, write data and bit mask), and receives a grant and the captured read data of
each. A request is taken in the cycle in which it is granted, and is held until then. Memory steering
grants by fixed priority: frame writer, transform engine, equalizer-estimator, spill convolver,
frame sequencer.

Every register of the frame-processing units, datapath registers and delay lines included, is
cleared by the core reset. The same stream, started at the same cycle after ``div_sync``, therefore
drives every macro pin in the same way after any core reset. A unit's done (transform, equalizer,
convolver, COPY) is high for exactly one clk_core cycle at the end of its job.

Floorplan
=========

The core was sized so that the standard cells of the synthesized netlist (ABC buffers removed, tie
cells added, before scan) and the ten macros fill 52% of it, in a 1.4:1 rectangle with the long side
east-west. The die adds 20 um on each side for the supply ring, rounded up to the site and row grid.
The outline was frozen at RTL freeze with the sizes that the netlist of run final-6 gave, and the
floorplan stage now takes them as inputs, so a later netlist moves the utilization, not the
outline. The floorplan check reports the utilization against 52% beside the freeze's figure.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells at the freeze
     - 1.873 mm2
   * - macros (eight 1024x64, one 512x64, one 512x32)
     - 2.341 mm2
   * - core, (1.873 + 2.341) / 0.52 at 1.4:1
     - 3,368.64 x 2,407.86 um
   * - die
     - 3,408.96 x 2,453.22 um (8,362,930 um2)

The macros form a ring with every pin edge facing the middle, and a 40 um halo round each. u_fb0 and
u_fb1 stand in the west corners turned 90 degrees (pins east), and u_ch0 and u_ch1 in the east
corners turned 270 degrees (pins west). u_fb2 and u_ws0 make the north row (pins south), and u_fb3
and u_ws1 the south row, mirrored (pins north). The free width of each row is split 170:280:170
between the channel beside each column, which the column macros' pin ends face, and the south gap.
u_cir and u_dec stand back to back at the centre, u_cir's pins facing the convolver to the west and
u_dec's the equalizer to the east.

.. list-table::
   :header-rows: 1

   * - Opening
     - Size
     - Holds
   * - west gap, between u_fb0 and u_fb1
     - 835 um
     - synchronizer pins, frame writer
   * - east gap, between u_ch0 and u_ch1
     - 835 um
     - demapper pins, drain
   * - south gap, between u_fb3 and u_ws1
     - 509 um
     - register port, clocks, resets, div_sync, test pins, clock hub
   * - channel beside each column
     - 309 um
     - the column macros' pin ends
   * - middle band inside the halos
     - 2,615 x 1,651 um
     - convolver and frame buffer logic to the west, transform and equalizer to the east

Signals route on Metal2 to Metal5 (Metal1 carries the rails). The pins of the synchronizer ports are
on the west edge, the demapper's on the east edge, and all others on the south edge inside the gap.

Clocking
========

clk_core comes from the chip's clock generator. The clock hub at the south gap holds the divider,
the scan bypass multiplexers and the root clock gates. clk_half and clk_qtr are defined on the
bypass multiplexers' outputs, after the divider flops, so they leave the hub one flop later than the
core tree. The divider therefore takes an early tap of the core trunk, and the divided trees are
built to land on the core tree's arrival. The three synchronous clocks are timed together with no
clock groups or false paths among them, and every crossing among them is a register-to-register
transfer captured on the next active edge, with at most one multiplexer on the way. A clk_core
register that a divided register or a divided macro pin samples changes only at the core edge after
a divided edge (its enable is the divider's half or quarter window), never at the divided edge
itself. Its value is then a whole core cycle old at the divided edge, so the crossing does not depend
on which of the two trees arrives first, in silicon or in zero-delay simulation.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
   * - clk_qtr writer registers
     - u_fb and u_cir pins (clk_core)
     - sample words, taps, addresses and write enables, through the memory steering's multiplexer
       in the second core cycle of each clk_qtr cycle, selected by a clk_core copy of the request
   * - clk_qtr
     - clk_core
     - frame start, slot state, response-complete flags, drop events
   * - clk_core
     - clk_qtr
     - slot-free flags, the frame settings taken at ``syn_sample_first``
   * - u_ws capture registers (clk_core)
     - clk_half drain registers
     - soft-symbol words, with an enable
   * - clk_core
     - clk_half
     - drain valid and first
   * - clk_half
     - clk_core
     - transfer accepted
   * - clk_sys
     - clk_core
     - register request through a two-flop synchronizer; address and data held by the handshake
   * - clk_core
     - clk_sys
     - acknowledge through a two-flop synchronizer; read data held by the handshake

The clock-tree targets are an insertion delay of at most 3.0 ns on clk_core and 3.6 ns on clk_half
and clk_qtr (measured from the clk_core pin), a skew of at most 0.5 ns within a domain, and at most
0.6 ns between core and divided arrivals at crossing registers and macro pins. The SRAMs' input hold
is up to 1.05 ns at the slow corner and 0.41 ns at the fast one, so their clock pins may lead the
registers that drive them, within the domain skew limit. In shift the bypass skips the divider's
clock-to-output delay, so hold across the former crossings is repaired in that mode too, while the
skew limits are judged in func.

The tree is built by the flow's own clock stage, which finds every object by query. Its sizes follow
from the floorplan and the library's slow corner (estimated wires on Metal4):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - clk_core pin to the farthest tap (the u_ch group's gate), along the trunk's path
     - 2,448 um
   * - clk_core pin to the farthest sink (the transform engine's registers in the band's corners)
     - about 3,000 um
   * - trunk layers and repeater pitch
     - Metal4 and Metal5, sg13g2_buf_16 at most 600 um apart
   * - repeater stage at that pitch
     - 0.14 to 0.24 ns
   * - root clock gate (sg13g2_slgcp_1) driving one sg13g2_buf_16 beside it
     - 0.21 to 0.25 ns
   * - tree level by place, eight loads, short wires / quadrant-wide wires
     - 0.13 to 0.20 ns / up to 0.5 ns
   * - transform engine: trunk (three repeaters), gate, head buffer, four levels
     - about 1.0 + 0.25 + 0.2 + 1.0 = 2.45 ns mean
   * - margin to 3.0 ns at the latest sink (2.77 ns estimated)
     - 0.23 ns

The transform engine holds 9,770 of the 17,640 clk_core registers, spread over the whole middle
band, so its subtree sets the insertion delay and every other branch is balanced to it.

1. A chain of repeaters runs from a buffer at the clk_core pin to each tap: north through the south
   gap to 60 um below the centre macros' halo, along the band, and north or south to the tap. The
   chain to the transform engine, the deepest subtree, has the fewest repeaters that the pitch
   allows. No delay cell stands ahead of a root gate's chain.
2. Each root clock gate moves to the centre of its sinks, which is its tap, and drives one
   sg13g2_buf_16 placed beside it, so no gate drives a long wire. A gate whose loads include further
   clock gates (the transform engine's root gate, the clk_half and clk_qtr roots, clk_sys) drives two
   buffers, one for the gates and one for the registers, so that the two branches can be balanced.
   The core's ungated registers are grouped by place, at most 100 to a tap.
3. Below each tap, and below each of the transform engine's 115 register-bank gates (each behind its
   own sg13g2_buf_8), the loads are grouped by place eight at a time behind a buffer at their centre,
   level by level, so every sink of a net lies the same number of levels down. A macro's clock pin
   gets a buffer of its own beside it: fed from a group's buffer across the band, the pin's edge took
   1.24 ns and lengthened the macro's access to 8.0 ns.
4. Delay cells go ahead of each gated or direct branch whose sinks arrive earlier on average than
   its partner's, and then ahead of each tap whose sinks arrive earlier than the transform engine's,
   until all are within 0.1 ns.
5. The divider's two clock registers and both bypass multiplexers' clk_core inputs share a buffer at
   the pin, the early tap, so that the divided trees start at the same time in func and in shift,
   less the divider's clock-to-output delay. Each multiplexer drives one sg13g2_buf_8 beside it,
   because the tree's net repair would clone a multiplexer, and a clone carries no generated clock.
   The clk_half and clk_qtr gates are fed by repeater chains like the root gates. Delay cells
   between each multiplexer and its tree bring each divided mean to within 0.05 ns of the core mean;
   a divided tree may land up to about 0.15 ns after it.
6. The gates' test enable is taken off its placement buffers, since the gates have moved, and gets a
   tree by place of sg13g2_buf_4, eight loads a level.

Clock nets route on Metal4 and Metal5, whose resistance is about a quarter of the platform's figure
for clock wires, so the tree needs few repeaters. ``div_sync`` is registered on the core tree before
the divider, so no register on the early tap takes a port, and the divider's clock registers take the
next count from core-tree registers more than 2 ns later, which leaves their setup paths over 7 ns of
slack.

Setup is then repaired in func, hold in shift and then in func, each mode in an OpenROAD session of
its own, because the two modes' constraints can't replace each other in one session.

Repair after the tree
---------------------

Slew, capacitance, setup and hold are repaired again at global routing, on the global routes'
parasitics. That estimate reads the long nets between the transform engine and the memory steering
at about half the slew that extraction gives, because their routes detour around the steering bus,
so the slew target keeps a margin of 50% and the capacitance target 30%.

The last misses are repaired on the routed database by an ECO stage in two rounds. The extraction
rules are nominal, and the sign-off scales their capacitance by 1.12 at the slow corner and 0.88 at
the fast one, so each round extracts the routed wires once and scales them the same way, in a session
that writes no database. Shift's hold is repaired first, in a session of its own, then slew,
capacitance, setup and hold in func. Placed cells are held while a repair runs, so only new and
resized cells are legalized, and only the nets that a repair changed lose their wires and are routed
again; the clock nets and every other wire stay as routed. A new net is sized on an estimate that
misses its route's detours, so the slew target keeps a margin of 30%, the capacitance target 20% and
the setup repair 0.2 ns. Each round ends with an antenna repair on the routed wires, with a ratio
margin of 30%, and routes again where it placed a diode. Between the two rounds a clock ECO works
clk_core's insertion delay toward its limit. The tree was built and balanced on estimated wires, and a
long routed clock net is slower than its estimate. On the layout of the port repairs the transform
engine's free-running branch fed its eight leaf-group buffers from one sg13g2_buf_16 over 4.9 mm of
wire, and the far-east loads got their edge half a nanosecond after the driver, with a slew near 1 ns.
The clock ECO runs in passes, each on the slow extraction of its input, and routes again only the
clock nets that it changed. In each pass a clock buffer whose wire to a load takes more than
0.15 ns, above a sink that arrives after 2.95 ns (the 3.0 ns limit less 50 ps for the later rounds),
drives each of its loads through a sg13g2_buf_16 of its own placed beside it, so that each wire
carries one load. Elsewhere the latest sink loses a balancing cell on its own clock path, nearest the
sink first, as long as no sink below the cell then arrives before 2.5 ns, which keeps the skew 50 ps
inside its limit. A sink with no such cell is passed over. Taking a cell out saves less than its own
delay, since the cell before it then drives a larger input, so the next pass repeats the step on the
routed result, for at most three passes. The clock report times the arrivals with the functional
constraints' 5% late derate and the ports' driving cells, as the sign-off times paths.
On the layout of the port repairs (final-22) the first pass fed seven nets through 51 buffers, the
three passes took 77 balancing cells out, and the final database's clock report reads clk_core's
latest sink at 2.953 ns and its skew at 0.351 ns (run own-clocks-22), where the old rule had left
3.108 and 0.499 ns.
The second round repairs the first round's new cells on the wires that it routed, and setup
and hold on the changed clock arrivals. A hold stage repairs func at the fast corner alone, and an
antenna stage then repeats the antenna round until OpenROAD's check finds no violation, at most three
times.

Placement can spread one cone of logic between two places, so that a weak and-or cell drives
several hundred micrometres of wire; the ECO rounds' rebuffering fails on some such drivers
(RSZ-0075). A last stage, the wire ECO, therefore walks every path that ends within 0.1 ns of a setup
miss on the antenna stage's database, extracted at the slow corner, and puts a sg13g2_buf_8 beside
each driver of strength 1 or 2 whose next pin on the path lies over 250 um away, so that the driver
sees one short wire. Only those nets are routed again, and the antenna rounds repeat on them. The
final views and both corners' extractions come from its database.

Power
=====

Idle power, with no frames and the dividers running, must be at most 15% of full-load standard-cell
power. Root clock gates (sg13g2_slgcp_1 behind the ``clock_gate`` wrapper) stop each unit's datapath
and each macro group when they have no work.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enabled
   * - transform, equalizer, convolver
     - clk_core
     - from one cycle before the unit's start until its done
   * - u_fb, u_ws, u_ch, u_dec, u_cir groups
     - clk_core
     - while a request or a read capture is pending for the group
   * - drain
     - clk_half
     - while a frame drains
   * - frame writer datapath
     - clk_qtr
     - while ENABLE is set or a frame or response is in hand
   * - register-port holding registers
     - clk_sys
     - while a request is in progress

Only the divider, the synchronizer ports' capture registers, the register-request synchronizer, the
register file and the sequencer's idle state run ungated. Below its root gate the transform engine
gates its own register banks (115 gates through the same wrapper), in place of enable multiplexers,
because the library has no flop with an enable. The gates' test enable is driven by
``scan_en`` or ``test_mode``.

With no frame in hand and nothing arriving at the synchronizer ports, no macro clock pin toggles. A
macro's read enable (A_REN) is high only in a cycle that reads the macro, with its chip enable
(A_MEN) high and its write enable (A_WEN) low, so a write never reads through to the macro's output.

The grid uses Metal1 rails that take their vias straight to vertical TopMetal1 stripes, and a ring
on Metal5 and TopMetal1, with the block's supply pins on TopMetal1; Metal5 carries supply only in
the ring and over the row macros. TopMetal2 belongs to the chip. The SRAM supply pins run along
Metal4, so row macros are crossed by Metal5 stripes of their own and column macros by the TopMetal1
stripes. The
static drop limit is 3% on each rail, fed where the chip's TopMetal2 straps cross the block's
TopMetal1 stripes at a 150 um pitch. The limit is the block's share; the chip's own drop adds to it.

The chip's TopMetal2 straps run east-west, and the block assumes them at the positions below,
measured from the die's south edge. The two rails alternate, as the block's TopMetal1 stripes do, so
the strap centres lie on a 75 um grid with VDD on its odd lines. Each strap must be joined to every
TopMetal1 stripe and ring side of its own net that it crosses, and these crossings are the feed
points of the drop analysis. The die's height of 2,453.22 um holds 16 straps of each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap layer
     - Pitch
     - First strap centre above the die's south edge
   * - VDD
     - TopMetal2, east-west
     - 150 um
     - 75 um
   * - VSS
     - TopMetal2, east-west
     - 150 um
     - 150 um

Scan
====

Every flop but the divider's two clock flops becomes sg13g2_sdfrbpq_1 after synthesis. The divider's
clock flops generate clk_half and clk_qtr at the bypass multiplexers' A0 inputs, which test_mode
switches to clk_core; in test mode their outputs reach no register, and their reset is held inactive,
so they are not scanned. As scan flops their SCE pins would take ``scan_en``, a port, on the early tap
about 2 ns ahead of every other register that takes a port in shift, against the 1.2 ns port skew
limit. The architecture document's rule that each flop is a scan flop is kept for every flop that
holds state. There are eight chains: six on clk_core, one on
the clk_half and clk_qtr registers, and one on clk_sys, stitched by placement. A chain that passes
from one clock tree to another gets a lockup latch (sg13g2_dllrq_1). No chain ends on a
synchronizer's first stage. In shift, ``test_mode`` selects clk_core at both bypass multiplexers, the
clock gates are transparent, and each domain's reset comes straight from its port. Shift runs at
25 MHz. The SRAMs are not scanned. The RTL carries the scan ports, with ``scan_out`` tied low until
the chains are inserted.

The chains are stitched after global placement. The clk_core flops are split into six strips of
equal count from west to east, and each chain runs north through the west half of its strip and
back south through the east half in 20 um bands, so that both of its ends lie near the scan pins at
the south edge. The clk_half flops come first in chain 6, then a lockup latch transparent while
clk_half is low, then the clk_qtr flops. Each scan input and output has a buffer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Lockup latches
   * - 0 to 5
     - clk_core
     - 2,939 or 2,940
     - 0
   * - 6
     - clk_half, then clk_qtr
     - 562
     - 1
   * - 7
     - clk_sys
     - 50
     - 0

In func the ports of chains 0 to 6 are budgeted against clk_core and those of chain 7 against
clk_sys, a quarter of the period each way.

Reference model
===============

The reference model in model/ computes every step of this document in integer arithmetic. Its frame
function returns the 3,780 soft symbols and channel states in subcarrier order, the refined response
and the decision-change count, with every intermediate workspace. A link model around it produces the
test cases in tests/cases/ (``python3 model/generate_cases.py``), and ``python3 model/check_model.py``
checks the model and that the committed cases equal the generator's output.

Each body carries random, equally likely constellation points d[k] on all 3,780 subcarriers. A header
chip of value c is sent as c A (1 + j) with A = 90. The body is the inverse DFT, with the factor
1/3,780, of d[k] A 2^(U-4) (1 + j). On a perfect channel H is then 64 A (1 + j) and Z = d 2^U, so the
grid unit of Z is 2^U. The body has an rms of 66, 74, 105 and 76 sample steps per part for 4-, 16-,
32- and 64-QAM. The shifts of T_Y put two bits in pass 1, because a full-scale 32-QAM body comes
within 3.4 standard deviations of the 16-bit limit in pass 2 when pass 1 keeps them.

The channel has five paths with powers of 0, -8, -12, -16 and -20 dB and random phases, the first at
a delay of 3 samples and the others at random delays up to 199, normalized to unit power. White
Gaussian noise is added at the case's signal-to-noise ratio, and each part is rounded to 10 bits
with clipping. The channel stays fixed within a case. The synchronizer's response is
round(64 A (1 + j) g[k]) plus a white Gaussian estimation error over the 256 taps whose energy is
3 dB above the noise's, clipped to 16 bits.

.. list-table::
   :header-rows: 1

   * - Case
     - Header
     - Constellation
     - Refinement
     - PN phase
     - Full frames
     - SNR
   * - workload
     - PN420
     - 64-QAM
     - on
     - variable from 222
     - 4
     - 30 dB
   * - pn595_16qam
     - PN595
     - 16-QAM
     - on
     - fixed
     - 2
     - 22 dB
   * - pn945_32qam
     - PN945
     - 32-QAM
     - on
     - variable from 198
     - 2
     - 25 dB
   * - pn420_4qam
     - PN420
     - 4-QAM
     - off
     - fixed
     - 2
     - 16 dB
   * - phase_jump
     - PN420
     - 16-QAM
     - on
     - variable from 17, +7 at frame 1
     - 3
     - 22 dB
   * - deep_notch
     - PN420
     - 16-QAM
     - on
     - fixed
     - 1
     - 22 dB
   * - long_stream
     - PN420
     - 64-QAM
     - on
     - variable from 222
     - 12
     - 30 dB

The deep_notch case replaces the five paths by two of equal power 252 samples apart, which puts a
null on every subcarrier 7 mod 15. Its noise divided by the small H at the nulls drives 16 soft-symbol
parts to saturation, so the saturation values are seen at the demapper port.

Each case ends with the first 300 samples of one more frame, so that its last full frame can be
processed. That partial frame is dropped by the silence rule and has no response, so the last full
frame's CONV2 uses the predicted phase.

The self-check gave these results (model/check_model.py, run on the commit that adds this section).

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - T_Y against a floating-point DFT, body of up to 1,000 per part
     - 16 LSB largest, 3 LSB rms
     - 10.9, 2.05
   * - T_H, 256 taps of up to 400 per part
     - 64 LSB largest, 16 LSB rms
     - 30.3, 9.9
   * - T_h, spectrum of up to 8,000 per part
     - 2 LSB largest, 1 LSB rms
     - 0.78, 0.42
   * - PN sequences
     - full period
     - 255, 1,023 and 511
   * - Noiseless single path, every constellation, delays 0 and 37
     - no decision error, refined response within 8 LSB
     - no error, within 1 to 2 LSB
   * - EVM of EQ2, refinement on and off
     - on no worse than off
     - workload -25.8 / -22.3 dB, pn595_16qam -15.4 / -13.6 dB, pn945_32qam -20.3 / -16.9 dB,
       pn420_4qam -11.8 / -6.8 dB, phase_jump -15.8 / -9.4 dB
