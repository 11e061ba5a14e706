=====================
Design review record
=====================

The plan was reviewed against the requirements before design work started, by readers who worked
concrete cases through it: ordinary operation, limits and mode changes, and budgets. A second
reading added cases S1 to S6, and the implementation added W1 to W7. Each row gives the failing
case, its severity, the fix (or why there is none) and the test or run that covers it. Bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone releases the divider on an arbitrary clk_core edge. One cycle off, clk_qtr
       captures 10 ns after the synchronizer launches against an 18 ns input delay, and clk_half is
       inverted against the demapper. Static timing cannot see it.
     - serious
     - clk_half and clk_qtr stay in reset with their ports closed until the first ``div_sync``; an
       out-of-phase pulse realigns, resets them and is counted; STATUS.ALIGNED.
     - bench +test=core_reset, +test=no_sync, +test=realign
   * - R2
     - A read acknowledged just before a core reset returns cleared data, and a host reset between
       the synchronized request and its action makes the core write cleared address and data.
     - serious
     - address, data and read data are unreset and load only when a request or acknowledge starts;
       the core copies them on the synchronized request's rising edge.
     - bench +test=sys_reset, +test=core_reset
   * - R3
     - A register write in mid-frame changes the frame in process (refinement cleared during T_h1,
       header mode changed during T_Y1, constellation changed between EQ1 and EQ2).
     - serious
     - header mode taken per slot at ``syn_sample_first``; QAM and REFINE copied when processing
       starts.
     - bench +test=config
   * - R4
     - CONV1 needs header n+1's PN phase thousands of cycles before response n+1 delivers it.
     - serious
     - predict phase n plus one; CONV2 uses the delivered phase; mismatches counted.
     - bench +test=workload (PN420 wrap), +test=modes (PN945 wrap), +test=phase_jump
   * - R5
     - Shift data passing through a reset synchronizer clears its domain in mid-shift.
     - serious
     - in ``test_mode`` each domain's reset comes from its port through a multiplexer after the
       synchronizer.
     - scan shift simulation of every chain on the final netlist
   * - R6
     - One complex multiplier cannot do EQ1 and the correlation at two subcarriers a cycle.
     - serious
     - EQ1 and the correlation merged at one subcarrier a cycle; the correlation uses shifts, adds
       and a table.
     - bench +test=workload, figure frame_cycles against 52,000
   * - R7
     - The soft-symbol read from u_ws straight into the clk_half drain fails setup by 0.34 ns.
     - serious
     - u_ws outputs are captured at the pin edge on clk_core; the clk_half drain registers take them
       with one enable.
     - placed and routed timing in func at the slow corner
   * - R8
     - The 31,000-cell estimate had no basis per unit.
     - serious
     - per-unit estimate; the first synthesis sets LANES and the outline.
     - first synthesis cell count per unit, in runs/ (about 135,000 cells, far above the estimate);
       the size setting was corrected to the measured 117,500 cells, and the size check passes (run
       signoff-7)
   * - R9
     - The divided-clock ports have no clock or phase at the boundary.
     - serious
     - the phase reaches the boundary as ``div_sync``; each divided port's edge is stated against
       clk_core and ``div_sync``.
     - interface specification, Clocks; the abstract read at chip level in a harness with the
       neighbours' dividers, clocked at the block's mean arrivals from the latency view, every port
       budget met at the slow and fast corners (run own-14, the views' read-back in the
       whole run signoff-18 of release 1.0, on the views of final-16)
   * - R10
     - CONV and T_H share u_cir and u_ch.
     - minor
     - T_H works in u_ws and writes u_ch only in its third pass; the transform engine has priority.
     - bench +test=workload cycle count
   * - R11
     - A long ``dmp_ready`` stall runs frame n into frame n+1, and the last frame before a stop is
       processed against a new stream's header.
     - minor
     - slot freed after the last COPY; drop rules; stall tolerance stated.
     - bench +test=stall, +test=drops
   * - R12
     - In shift the bypass skips the divider's clock-to-output, so hold into the SRAM inputs loses
       up to 0.35 ns.
     - minor
     - hold repaired in shift too; skew limits judged in func.
     - sign-off timing in shift at the fast corner: hold passes at every corner in both modes (run
       signoff-7)
   * - S1
     - A realigning ``div_sync`` resets the divided domains but not the core logic that works with
       them, so the drain waits forever for an accepted transfer.
     - serious
     - a realignment also resets all frame processing on clk_core; frames in hand are lost and
       writing restarts at slot A.
     - bench +test=realign
   * - S2
     - A reset of one domain clears the running domain's handshake synchronizer asynchronously, so
       the address and data registers can load half a transfer.
     - serious
     - each synchronizer is cleared only by its own domain's reset, and the other domain's reset
       arrives through a synchronizer as a synchronous clear; the port stays closed until then.
     - bench +test=sys_reset, +test=core_reset; the structure in the crossings check
   * - S3
     - With the port data registers clock-gated at idle, the first sample's data and marker are
       captured a clk_qtr cycle late.
     - serious
     - the capture registers of both synchronizer ports run on the ungated clk_qtr.
     - bench: the synchronizer model changes its data right after every transfer
   * - S4
     - With refinement off, T_Y runs twice and the slot is never freed.
     - serious
     - refinement off runs steps 1, 2, 3 and 9, frees the slot after COPY1, and marks the
       decision-change count not valid.
     - bench +test=norefine
   * - S5
     - Nothing ties a response to its frame, so a reset in mid-frame leaves frames and responses
       one apart.
     - serious
     - a response belongs to the frame of the latest accepted ``syn_sample_first``; a frame without
       a complete response is dropped.
     - bench +test=core_reset
   * - S6
     - A pause at a frame boundary joins the last frame to an unrelated new header, because the
       frame length is counted in samples.
     - serious
     - a frame waiting for its successor is dropped after 64 clk_qtr cycles of silence.
     - bench +test=drops
   * - W1
     - EQ2 cannot hide inside the drain: the drain runs in subcarrier order and the workspace holds
       the transform's order, so the drain can only start after EQ2 has finished.
     - minor
     - EQ2 runs first (3,800 cycles); the workload run measures 47,980 cycles at 16 lanes, within
       52,000.
     - bench +test=workload, figure frame_cycles
   * - W2
     - A workspace word pairs body samples j and j + 189, so COPY at 1,300 cycles would need three
       workspace writes a cycle.
     - minor
     - frame-buffer words are spread over the slot's two macros in blocks of 63, so COPY reads both
       samples of a workspace word in one cycle and writes one word a cycle (1,900 cycles).
     - bench +test=workload, figure frame_cycles
   * - W3
     - The plan's horizontal Metal5 stripes over the core run parallel to the Metal1 rails, so they
       join no rail, and the power-grid generator cannot repair the channels they leave.
     - minor
     - the core's rails take stacked vias straight to vertical TopMetal1 stripes at the macros'
       pitch; Metal5 stripes are kept over the row macros, whose Metal4 supply pins they cross.
     - power grid stage (check_power_grid on both nets); static IR drop fed at the chip's straps,
       0.050% on VDD and 0.036% on VSS against 3% (run ir-1, on the routed database before the ECO)

   * - W4
     - Five mutants of the whole-design draw change no port: COPY's done held a second cycle (6), the
       estimator's spectrum delay line without reset (11), u_ws1's read enable stuck at 1 (17), the
       workspace clock gate's enable stuck on (30) and u_cir's read enable high on writes (31). The
       draw catches 25 of 30 against 85%.
     - minor
     - none in the design; the rules they break are stated in the specification's Units and Power
       sections and checked by a monitor bench. 6, 17, 30 and 31 are listed as 'tool:' items, since
       the sign-off's analyses stopped undecided on them; 11 is a plain miss, since its analysis
       decided that it changes A_DIN in read cycles.
     - make rules (run rules-1 catches all five); pending row ``tetbury_ce:mutants:all`` (run
       mutants-5)
   * - W5
     - A delivered phase is compared with its prediction only at the start of step 6, and only when
       the response is complete then. A phase jump whose response comes after that, or any jump with
       refinement off, is never counted in PHASE_MISMATCHES.
     - serious
     - the prediction stays open until it is compared, and is compared at the start of the
       successor frame's processing when step 6 did not; it is lost when that frame is dropped or a
       new frame is written into its slot.
     - bench +test=phase_jump, +test=norefine (early and late responses, PN420 and PN945)
   * - W6
     - The frame writer takes u_cir ahead of CONV. With responses back to back at the full tap rate,
       CONV at 12 lanes takes about 7,550 cycles in steps 1 and 6, the frame 52,226 cycles, and the
       3,000-cycle stall allowance drops two of twelve frames.
     - serious
     - LANES is 16, the planned figure: CONV takes at most 5,516 cycles under that traffic, hidden
       by T_H, and the worst frame is 48,184 cycles.
     - bench +test=modes (each header mode), +test=stall (twelve frames with stalls), figure
       frame_cycles and goal bench_max_frame_cycles
   * - W7
     - A realignment resets the clk_half domain from a clk_core register at the edge after the
       ``div_sync`` edge, which is no clk_half edge, so the demapper port's outputs clear 10 ns before
       the demapper samples them.
     - serious
     - the port registers are reset by ``rst_core_n`` alone and clear synchronously at the clk_half
       edge E + 2, with the clk_half gate held open while the divided domains are in reset.
     - bench +test=realign (outputs judged against the demapper's own clk_half edges, with
       ``dmp_ready`` high and in a stall)
