Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it (rates, buffer depths, clock crossings,
resources and pins) and recomputing its budgets. A second set of cases was
worked through the plan later. Each row gives the failing case, its severity,
the fix that the design now carries (or the reason for none) and the test or
run that covers it. A test marked *planned* belongs to a part that is not built
yet, and the README lists it among the known issues.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The bunch clock is CLKDIVF of the 200 MHz edge clock and the divider can
       start on either edge. After an RF loss and return every DAC sample moves
       by 5 ns and the carrier by 225 degrees, so calibrated feedback
       anti-damps at 71 % of its gain.
     - serious
     - The RF PLL is fed back from the bunch clock (user-clock feedback from
       the CLKDIVF output), so the divided edge is locked to the RF.
     - PLL model test of re-alignment with each CLKDIVF start phase
       (``test-primitives``); top-level restart with each divider phase giving
       identical DAC output (top-level cases ``restart_phase0`` and
       ``restart_phase1``, ``test-dac`` phase case)
   * - R2
     - The ADC FIFO's latency can change across a restart, so samples are
       labelled with the wrong bucket (bunch ``b``'s correction applied to
       bunch ``b+9``) with no overflow to report it.
     - serious
     - Either side's reset clears both pointers, the fiducial travels with the
       samples as a marker, the read start is set from the marker before ready,
       and the relation is checked every turn with a mute on change.
     - timing unit test of a latency change (``test-timing``); top-level
       restarts with several ADC FIFO phases (``restart_phase0``,
       ``restart_phase1``) and one-sided adc and bunch resets in mid-traffic
       (top-level case ``resets``)
   * - R3
     - A single register after the mute vote could pass one bucket of live
       output while muted, and single double-error and FIFO flags could latch a
       mute from one upset.
     - serious
     - The three mute copies are voted in the LUT in front of each ODDRX2F data
       input and the amplifier enable, and every cause is detected and latched
       in three copies.
     - timing unit test of an upset in one mute copy (``test-timing``); one
       mute copy forced at the DAC (``test-dac``); upset campaign
       (``make campaign``, record Upset campaign), which draws over every copy
       flip-flop, mute path and causes included, but reached only 333 of
       25,596 flip-flop bits in its 10,000 upsets, so ``campaign-every-flop``
       upsets every protected flip-flop bit once
   * - R4
     - A repeated arm after a lost reply re-armed the DAC after a mute that the
       host never saw, and a delayed duplicate write overwrote a newer value.
     - serious
     - Sequence-numbered requests, a cached last reply, rejection of older
       numbers, and an arm that carries the mute-event count. Sessions (see
       S5) close the restart cases. The rules are model-checked in Murphi.
     - ``make model`` (both Murphi models and their counterexample cases);
       register-path tests of a repeat, a stale and a session mismatch
       (``test-eth``); top-level lost reply, duplicate and reordered write
       (top-level case ``protocol``)
   * - R5
     - The Ethernet buffers and the recorder FIFO were read by neither the
       datapath nor a scrubber, so their double errors raised no mute.
     - serious
     - A double error on any read of any RAM mutes, and the flags from the
       eth_rx, eth_tx and sdram domains cross with one synchronizer per copy.
     - register-path double-error test (``test-eth``); top-level cases
       ``double_rx_buffer`` and ``double_tx_buffer``; recorder FIFO flagged by
       all three copies in ``test-recorder`` (``fifo_double_error_flagged``).
       In the image the flag reaches the mute through one synchronizer per
       copy, and the top-level case ``double_recorder_fifo`` mutes on it
   * - R6
     - With no host traffic for 1 s, or a stopped recorder, buffer words went
       unread far past 10 ms.
     - serious
     - Every RAM is swept through its free port, and the specification lists
       the worst-case scrub period of each RAM.
     - register-path idle sweep test with an injected single error
       (``test-eth``); post-mortem sweep write-back within one pass
       (``test-record``); recorder FIFO single error corrected
       (``test-recorder``), its sweep period not measured
   * - R7
     - At zero coarse trim lane ``t mod 16`` read the word of turn ``t-16``,
       so the latency at zero trim was about 10.7 us.
     - serious
     - The coarse trim is the write-to-read delay, legal from 2 to 999 cycles,
       and the latency is quoted at 2.
     - model tests at both ends of the trim range; timing unit test of the
       read label at trims 2 and 999 (``test-timing``); top-level impulse
       latency at trim 2 and a run at 999 (top-level case ``latency``)
   * - R8
     - One gain-and-setpoint table needed two addresses per cycle (setpoint at
       the ADC-side bucket, gain at the output-side bucket), which used both
       ports and left none for write-back, sweep or host writes.
     - serious
     - The setpoint moves into the front-end table beside the pedestal, and the
       gain table holds only the gain.
     - datapath test of a host table write and a write-back at full rate and a
       large trim (``test-datapath``)
   * - R9
     - The bunch domain must survive the RF PLL running open loop until the
       reference switch, but the image was closed only at 100 MHz.
     - serious
     - The full image is constrained at 110 MHz for the bunch clock and 220 MHz
       for the edge clock, and the longest RF-loss detection time is derived
       from that margin.
     - routed run records in ``runs/`` (four seeds *planned*); RF-loss
       detection time in the timing unit test (``test-timing``) and the
       top-level case ``rf_loss``
   * - R10
     - A wrong clock frequency or a pin moved to another legal pad passes lint,
       simulation, synthesis and packing.
     - serious
     - A check compares every LOCATE, IOBUF and FREQUENCY line with the pin,
       bank and clock tables and the device database.
     - ``check-constraints`` and its planted bad constraint files
   * - R11
     - The installed Yosys declares the ECP5 clock, I/O, DSP and EBR
       primitives as black boxes only, so no testbench could run.
     - serious
     - The project writes its own simulation models, kept out of synthesis.
     - ``test-primitives``

Minor findings that changed the design
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Case
     - Change
     - Covered by
   * - M1
     - The carrier takes only 16 phases.
     - The carrier is a table of 16 constants in logic, and no carrier RAM is
       used.
     - model and top-level comparison of the carrier index at every bucket
       centre
   * - M2
     - A 22-bit word is wider than the DP16KD's 18-bit true dual-port mode.
     - Each 1,000-word bank of 22-bit words takes two blocks, and the budgets
       count them.
     - synthesis utilization report
   * - M3
     - The kick phase needs a cosine and a sine.
     - The kick table holds the phasor.
     - datapath and model tests
   * - M4
     - The swap acknowledge could come before the last stage switched.
     - The acknowledge comes from the DAC end, a write to the active bank is
       always refused, and a bunch reset reloads the bank selection from the
       control domain.
     - datapath swap test, register-path refusal test
   * - M5
     - Datapath reads stopped while the timing unit searched.
     - The label counters run free while searching, so the tables are still
       scrubbed, and ready waits for 16 turns of fresh history.
     - timing unit tests
   * - M6
     - The glitchless DCSC modes cannot leave a stopped clock.
     - The RF-loss switch uses the multiplexer mode.
     - DCSC model test, ``test-dac`` and the top-level case ``rf_loss``

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One upset in the fiducial marker bit in the ADC FIFO, or in its capture
       flop, makes all three copies of the per-turn check agree on a wrong
       marker and latch a mute, although one upset must never raise a mute.
     - serious
     - The fiducial is captured in three flops per domain, three marker bits
       travel through three separate FIFO RAMs, and each copy of the check
       votes them. The marker bits are targets of the upset campaign.
     - top-level case ``upsets`` (one marker copy forced to a spurious
       marker and then suppressed at a real one, no mute); the marker bits are
       in the upset campaign's population, but none of their 48 bits was drawn
       in the full draw
   * - S2
     - Resynchronizing the gearbox by resetting CLKDIVF stops the bunch clock,
       which is also the RF PLL's feedback, so the PLL loses lock, the bunch
       domain is reset and the sequence can repeat forever.
     - serious
     - CLKDIVF is never reset during resynchronization, and it takes its
       clock from its own ECLKSYNCB (ECLKSYNC1 of bank 3), which is never
       stopped. Only the two gearbox ECLKSYNCB stops and the ODDRX2F resets
       are used, and both stops are released on one edge. The PLL model loses
       lock when its feedback stops.
     - PLL model test of loss of feedback (``test-primitives``); clock
       structure run in ``runs/``; gearbox resynchronization with the PLL
       staying locked (``test-dac``); RF return (top-level case ``rf_loss``)
   * - S3
     - An asynchronous bunch reset can clear EBR address flops inside the EBR's
       setup window and corrupt a table word that must survive the reset.
     - serious
     - Every flop that drives an EBR address, enable or write input is reset
       synchronously, and the EBR ports are disabled before a planned bunch
       reset or reference switch.
     - netlist check that no EBR input is driven by an asynchronously reset
       flop (``check-ebr-reset``)
   * - S4
     - In a two-clock buffer, a scrub write-back by the reading side can
       overwrite a word that the writing side has just pushed, with valid
       check bits, so the loss is never detected.
     - serious
     - Each side repairs only the words it owns. The reader repairs occupied
       words and holds its pointer until the write-back is done, and the writer
       rewrites free words between pushes.
     - register-path buffer test (``test-eth``); the recorder FIFO keeps the
       same ownership rule (recorder page), with no directed test of the race
       yet
   * - S5
     - A host that restarts numbers its requests from 1 and is rejected forever,
       and a reset of eth_tx alone that clears the last sequence lets a delayed
       duplicate of an older write execute.
     - serious
     - Unit-issued sessions: an open starts a new session, other sessions are
       rejected, and any reset that loses the last sequence ends the session.
     - both restarts in the Murphi model (``make model``), in the
       register-path tests (``test-eth``) and in the top-level cases
       ``protocol`` and ``resets``

Found in place and route
------------------------

The planned clock structure was placed and routed on its own before the
units were built (run record: Clock-structure run), and two pieces were
refused and redesigned. The first placement of the whole image changed the
floorplan (run record: Full image, first routed run).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - CLKDIVF fed straight from the RF PLL output, ahead of both gearbox
       ECLKSYNCB, does not route: a right-side divider takes its clock only
       from the bank's ECLK0 or ECLK1 net, which only an ECLKSYNCB drives.
     - serious
     - A third ECLKSYNCB (ECLKSYNC1 of bank 3) takes the same CLKOP, is never
       stopped and feeds the divider, so the feedback runs while the gearbox
       is resynchronized.
     - clock-structure run (``make -f flow/flow.mk clocktest``)
   * - C2
     - A DCSC whose only load is the RF PLL's CLKI does not route, because
       nextpnr promotes a DCSC output to the clock network only with at least
       five clock loads.
     - serious
     - The switched reference also clocks a small reference monitor counter,
       and the RF reference enters on a PCLK pad (PCLKT6_1) instead of a
       plain pad.
     - clock-structure run
   * - P1
     - With every cell of each copy fenced into its band, at 84 % LUT use, no
       placer legalised the image: the static placer stalled, and HeAP could
       not place nextpnr's own feed-in carry cells and constant driver, which
       carry no copy name.
     - serious
     - The bands hold 27 slice rows each with guards of two rows, and the
       pre-place script fences the flip-flops and carry chains of each copy
       (the feed-in carry cells follow their chain). The other LUTs of a copy
       are placed freely, because the protected state is the registers.
       ``check_bands`` still requires every protected flop in its band.
     - run record Full image, first routed run; ``check-bands-cases``
   * - P2
     - The image filled 85 % of the LUT cells and router2 did not converge.
       The largest item was the coefficient storage. A voted bit with a write
       needs five inputs (three copies, write enable, data), so every one of
       the 2,088 coefficient bits cost two LUTs in each copy, each copy had its
       own 118-word read multiplexer, and each bit needed two wires from the
       other bands, about 12,500 in all.
     - serious
     - The words are held behind clock enables and repaired by a sweep that
       votes one word per cycle and rewrites it in all copies (register path
       page, Coefficient storage), so a bit costs no LUT. The sweep and the write in hand are
       cleared only by the power-on reset, because the asynchronous control
       reset could otherwise open an enable with another word's data. The bank
       falls from 22,803 to 8,907 LUT4 and the image from 56,666 to 39,573.
     - coefficient storage testbench (``test-regs`` until the banks moved into
       their readers, now ``test-coeff``); run record Full image, second
       routed run
   * - P3
     - The write and read labels were computed each cycle as the voted
       upstream label minus the coarse trim, advanced by two, which is about
       12 ns of carry chains and wrap logic, so the timing unit alone closed at
       only 83 MHz against 133.
     - serious
     - The follower subtracts a registered offset (trim minus four) from a
       registered upstream label and wraps in the next cycle, four cycles in
       all, with the same result.
     - ``test-timing`` (trims 2 and 999, swap); ``make ooc UNIT=lfb_timing``
   * - P4
     - With three whole-die bands (A at the top, B in the middle, C at the
       bottom) every path between copies ran 30 to 60 rows. After the first
       router2 iteration on the banded image 116,000 wires were overused, and
       the 6- and 2-tile vertical wires took most of it, with the worst rows at
       the band edges. The unbanded image had 87,000.
     - serious
     - Each band is a set of stripes of eight rows, and the stripes of the
       three copies take turns down the die with guards of two rows (pin and
       bank plan, Floorplan bands). Each unit's copies are fenced into one
       group of three neighbouring stripes, one rectangle per fence, so every
       copy is within 27 rows of the other two. Every boundary between copies
       is still a two-row guard. ``check_bands`` checks flip-flops only, since
       only they and the carry chains are fenced.
     - run record Full image, second routed run; ``check-bands-cases``
   * - P5
     - With eight-row stripes router2 still levelled off at 45,000 to 52,000
       overused wires, and its congestion maps from iterations 3 to 9 put
       about three quarters of the overuse on the register bank: the
       coefficient flops of the three copies, each copy's 118-word read
       multiplexer for the sweep, and the 6,264 copy nets to the voters in
       the datapath units, all in the bank's stripes of rows 2 to 29, which
       also hold DSP row 10.
     - serious
     - The bank votes every coefficient word once and the datapath units take
       the one voted set, and the sweep reads one voted word per cycle through
       a single multiplexer for all copies. The voters and the multiplexer
       hold no state, so an upset in one copy reaches neither the datapath nor
       another copy. The bank and the event counters take the stripe group of
       rows 62 to 89, which holds no DSP row, and the multipliers and block
       RAMs of the datapath units are fenced into rows 2 to 60 in columns
       that follow the datapath from the ADC side to the DAC side (pin and
       bank plan, Floorplan bands).
     - coefficient storage testbench (``test-regs``, voted-port checks, until
       the banks moved into their readers, row R14); run record Full image,
       third routed run

Review of the second version
----------------------------

The second version of the plan moves each coefficient bank into its reader,
keeps copy-and-repair only where the rate needs it, runs the register engine
in the control domain and keeps one copy of data streams. It was reviewed
once against the requirements and the plan. The rows below also cover the
faults found on reading the landed tree before the rework (O1 to O5), and O6,
which follows O1 and was found by working the level check's arithmetic
against a drifting ADC edge.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The engine reads a checked datagram back out of the buffer to execute
       it. With one copy of that read path an upset turned the address of an
       equalizer write from word 5 into word 4 in all three copies, and a
       zero UDP checksum skipped the check.
     - serious
     - One SECDED decoder per copy on the buffer output, each feeding only its
       own engine copy, write data one copy per band up to the register bank's
       per-copy port and the coefficient copies, and a zero UDP checksum
       dropped without a reply.
     - ``test-eth`` (``udp_checksum_zero_dropped``,
       ``changed_byte_not_executed``); top-level case ``zero_checksum``;
       protocol case ``zero-checksum-refused``. The upset campaign draws the
       engine copies with every other copy flip-flop.
   * - R13
     - One registered reset per domain gated all three copies, so an upset
       that set the bunch reset for one cycle stopped every copy of the bucket
       counter together and the per-turn check muted.
     - serious
     - One reset synchronizer and registered reset per copy. The coefficient
       banks, the register bank and the timing unit take their own copy's
       reset.
     - ``copy_reset`` in ``test-timing``; top-level case
       ``reset_copy_glitch``
   * - R14
     - A coefficient write reported done in the cycle of an RF PLL unlock was
       lost in all three copies, and the stale tap went into service at the
       next swap.
     - serious
     - A request and acknowledge per copy, done only on the voted
       acknowledge, a pending request refused when either side resets,
       readback through the unit's vote, and writes and sweep rewrites held
       off from before a reference switch until the PLL has locked again.
     - top-level case ``coefficient_unlock``; ``test-coeff`` and
       ``test-regs`` (pending request at a bunch reset, hold, readback)
   * - R15
     - A sweep write-back read from the inactive bank one cycle before a swap
       reached port B in the cycle that the datapath read the same word of
       the now active bank.
     - serious
     - A write-back whose bank turned active is dropped, at the slot or at
       the RAM, and the sweep visits the word again. A write withdrawn at the
       RAM marks no read as stale, so the datapath read finds the error again.
     - ``tb_table_swap`` in ``test-lib``
   * - R16
     - An eth_rx reset cleared the read pointer under a checked datagram, and
       every way of resuming executed unchecked data, repeated a swap or lost
       operations.
     - serious
     - The frame buffers keep committed frames across a reset of the writing
       side, the engine finishes a committed datagram, and a swap request
       names its bank, so a repeat changes nothing.
     - top-level cases ``rx_reset_committed`` and ``swap_repeat``;
       ``test-eth`` (``eth_rx_reset_keeps_committed``); Murphi message model
       with the eth_rx reset
   * - R17
     - The transmit FCS was computed before the output register, so an upset
       there sent a wrong frame with a valid FCS.
     - minor
     - The FCS is computed from the byte register that drives the pins.
     - register path page, Protection; not covered by an upset test. The
       fix does not hold alone, because the CRC takes the same upset byte as
       the pins, so the frame goes out with a matching FCS. The reply's UDP
       checksum catches it (V3)
   * - O1
     - A change of the ADC FIFO's latency without a pointer reset was seen
       only at the next marker, up to 1,006 cycles later.
     - serious
     - The FIFO level is sampled on both bunch clock edges in every copy, and
       a step of two mutes with the latency cause. A fall of a read enable
       copy counts as a step, because the level check does not compare
       across a gap in the read. A slip that meets the ADC edge drifting
       through a sampling point is still left to the marker (see O6).
     - ``latency_slip`` in ``test-timing`` (lost and extra ADC edges);
       ``latency_stall`` (read stall)
   * - O2
     - A configuration write near a control reset could leave the copies with
       different values.
     - serious
     - Every protected register of the register bank is written by a take,
       arm and commit over two cycles, each only with its own copy's
       registered reset low. The strobes to the timing unit are cleared only
       by the power-on reset, so a control reset cannot cut one copy's strobe.
     - top-level case ``config_near_reset``; ``test-regs``
       (``control_reset_near_*_write_copies_agree``)
   * - O3
     - Port A of every bunch-domain RAM stayed enabled in reset.
     - minor
     - Port A's enable is shut in reset from a falling-edge flop per copy, so
       the first read after the reset is still correct.
     - ``tb_ram_reset`` in ``test-datapath``; ``check-ebr-reset``
   * - O4
     - A control reset switched the DCSC without the quiet cycles of a
       planned switch and counted an extra RF loss.
     - minor
     - The select and the bunch hold clear only at power-on, and the switch
       resumes through its planned sequence.
     - ``control_reset_switch`` in ``test-timing``; ``test-dac``
   * - O5
     - A register-path buffer word whose slot changed owner under a timed
       stream of frames could be skipped by both sweeps.
     - minor
     - One sweep pointer per slot, with free cycles handed to the slots in
       turn (specification, Scrub periods).
     - ``test-eth-long`` idle scrub checks; the bound is derived, not
       measured under a timed stream
   * - O6
     - A lost or extra ADC edge in the cycle in which the drifting ADC edge
       passes a sampling point of the level check moves the sum by one, like
       drift, and was caught only by the next marker, up to 1,014 cycles after
       the slip, which is over the mute limit of one turn.
     - serious
     - Each read-side copy keeps a band of the sums seen since the read
       started. The first step to a neighbour closes it to the pair that
       drift can reach, and a slip leaves that pair at any phase. The band is
       repaired from the vote like the pointers. The ADC edge may now drift
       through only one of the two sampling points (within 2 ns of its phase
       at acquisition), and a slip at its first passage since the read
       started is still left to the marker (specification, Fiducial and Mute
       timing; README known issues).
     - ``latency_slip_crossing`` in ``test-timing`` (8 of 22 slips over the
       limit on the RTL of ``5569e6d``, none on ``53b26f9``),
       ``latency_drift_limit``, ``band_upset``, ``latency_slip_first_crossing``
       (the remaining case, 1,014 cycles); ``no_step`` in ``tb_adc_capture``

Shared next-state functions
---------------------------

With three next-state functions per voted loop and one double-error decoder
per copy on every RAM port, the image took 92 % of the LUT cells, and no
routed run finished (run records Full image, fifth to seventh routed run). The
register engine, the register bank and the RAM checks now form their result
once from the voted state and voted inputs, and only the registers are kept in
three copies (Feedback processor specification, section Protected state). The
change was reviewed on its own, against the requirements and the plan, by
working upsets, resets and crossings through the new RTL cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Three identical next-state functions read the same votes, so they
       guarded against no flip-flop upset that one function does not, and
       cost about 15,800 LUT4 in the engine alone and 4,000 LUT cells in the
       RAM checks. The image did not route at 92 % of its LUT cells.
     - serious
     - One function per voted loop, fed by the vote of the three states and
       of the three copies of every input, and one decoder per RAM port. An
       upset in any copy's state or input register is outvoted and
       overwritten at the next edge. A single-event transient or a
       configuration upset in the shared logic now reaches all three copies,
       which is outside the upsets that the unit must mask.
     - ``test-eth`` (``engine_upset_repaired`` and the whole suite),
       ``test-regs``, ``test-top``, ``campaign-short``; upsets of the held,
       kept, operation and commit registers in a scratch testbench during
       the review
   * - L2
     - A copy whose ``tx_reset_seen`` resolved a cycle before the others
       flipped its post toggle alone, the vote dropped it, and the reply was
       lost.
     - minor
     - Removed by L1, because the inputs are voted before the function.
     - ``test-eth``
   * - L3
     - A control reset asserted about 1 ns before a commit edge clears the
       operation copies asynchronously, so the next value of the trims, the
       strobes and the coefficient port, which are cleared only at power-on,
       can change inside their setup window. Each copy can then capture a
       different mix of old and new bits (a coarse trim of 100 written to 900
       read back as 996). The zero-delay case ``config_near_reset`` cannot
       show it. The fault was in the design before L1 as well.
     - serious
     - The commit no longer tests the operation's waiting step, so no flop
       that the control reset clears asynchronously is in the input cone of
       the trims, the strobes or the coefficient port. A take that the reset
       splits may leave the commit record mixed, but its arm and commit need
       the voted registered reset low in the two cycles after it, and the
       reset lasts longer, so a mixed record is never committed.
     - reasoned only. A zero-delay simulation cannot place a reset inside a
       setup window, and ``test-regs`` (32 passed) shows only that the
       behaviour outside it is unchanged

Readout path and SDRAM controller
---------------------------------

The long block reads (frozen reader, streamed reply headers, the recorder's
stream to the engine) and the SDRAM controller's copies (one-hot phase,
per-copy read-address pipelines) were reviewed once more against the
requirements and the project's documents alone, without the RTL or the tests.
The budgets (frame sizes, readout and recording rates, scrub bounds, refresh
slack) were recomputed and hold. The rows below are the faults found, and the
points on which the documents were silent and that the documents now state.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Copy B's synchronized FIFO level reaches 64 words a cycle before A and
       C, so B opens a write burst. In that cycle an upset clears C's idle
       bit. The bitwise vote of idle (A), activate (B) and nothing (C) has no
       phase bit set, every copy takes that state, the copies agree, and the
       controller stops for good: no refresh, FIFO overflow, host reads end
       only by their time-out. With the upset setting a bit instead, two
       phases run side by side.
     - serious
     - A voted phase that is not one-hot is never advanced. At the next edge
       every copy enters a recovery, and it also stores the recovery entry
       as the copies' states for the next vote, so both interleaved state
       chains run one recovery: a wait for tRAS and tRFC with DQM high,
       PRECHARGE ALL, AUTO REFRESH, idle. A running recording goes on with
       the turn marked incomplete, a pending host read is read again, and
       stream words in flight are refused (recorder page, Illegal voted
       phase).
     - ``make formal-sdram`` (five properties proved, four planted faults
       each failing its own property); the six ``sdram_phase_recovery``
       cases of ``test-recorder``, written by an engineer who did not write
       the recovery, which failed on the first recovery of ``487d08c``
       (``tWR``, a doubled PRECHARGE ALL, a stopped recording) and pass on
       ``2385c2a``; ``test-sdram-model`` and the top-level recorder cases
   * - V2
     - A 1,000-word long read from 0x100000 with a double error in the frozen
       reader's FIFO word that carries window word 700 ended with a
       NOT_READY frame at 0x1002bc, no mute and no count, against the rule
       that a double error on any read of any RAM mutes within one turn.
     - serious
     - The word is answered RAM_ERROR and the run stops there. Each engine
       copy takes its own corrected and double-error flag, the double error
       raises cause 5, and both are counted in the post-mortem counters 4
       and 12 and in the totals. The FIFO has a row in the specification's
       scrub table.
     - ``test-eth`` (76 passed on ``6c806c9``), top-level
       ``double_post_mortem``; top-level case ``double_frozen_fifo``
   * - V3
     - The transmit FCS is computed from ``tx_data``, so an upset in
       ``tx_data`` or in the voted byte register before it is sent with a
       matching FCS, and the reply's UDP checksum is zero. The host then
       takes one wrong bit of a readout word, although the documents said
       such a frame is dropped.
     - minor
     - Every register reply carries a UDP checksum that the engine sums from
       the bytes it writes into the transmit buffer (pseudo-header, UDP header
       and payload) and writes into the reply's checksum field after every
       other byte, before the reply is committed or posted. Each frame of a
       long read gets its own, and a sum of 0 is sent as 0xffff. The sums are
       fields of the engine state, so an upset in one copy of them is
       outvoted in the next cycle and the checksum is unchanged. A single
       upset in a stored byte is corrected on its read. A byte changed in the
       buffer's output, the voted byte register or ``tx_data`` comes after
       the sum, so the host drops the frame by its checksum and repeats the
       request, and a double error in the buffer mutes the unit and fails the
       checksum as well (register path page, Reply checksum).
     - ``test-eth``: the ``reply_checksum_*`` checks of an open, writes, a
       block read of 224 words, block reads stopped part way, header-only
       replies, a cached repeat, a sum sent as 0xffff, the frames of long
       reads and every reply received, and
       ``reply_spoiled_in_buffer_fails_checksum`` and
       ``reply_spoiled_in_tx_data_fails_checksum`` (94 passed on
       ``c025b67``); ``test-eth-faults`` (six checksum faults planted in the
       engine, each caught); top-level ``double_tx_buffer`` and
       ``counters_double_buffers``, and the host's check of every reply in
       every top-level case (53 of 53 on ``c025b67``)
   * - V4
     - With the RF present but the RF PLL unable to lock, the bunch domain
       stays in reset. A post-mortem long read loses its chunk and
       ``S_LONG_END`` waits for a ready that never comes, so ARP, ICMP echo
       and register reads go unanswered until the PLL locks.
     - minor
     - The datagram is released at once and the stream is marked stale. The
       next long read of that stream waits in ``S_LONG_SETTLE`` for 64 ready
       cycles, at most 1 ms, and is otherwise answered NOT_READY.
     - ``test-eth`` (``long_read_bunch_reset_not_ready``,
       ``long_read_after_bunch_reset_whole``), top-level ``resets`` and
       ``record_resets``; top-level case ``long_read_held_reset``
   * - V5
     - The recorder page gave the stream 2.8 words per control cycle,
       several times the engine's rate, and a one-word burst meeting tRAS
       exactly. A 16-word chunk takes 23 sdram cycles (1.39 words per control
       cycle, 1.9 times the engine), the measured margin is 1.23 times, and
       a one-word burst keeps its row open six cycles.
     - minor
     - Figures corrected, a table of command cycles per access added, and
       the stream's limit stated as one chunk per crossing round trip.
     - ``test-recorder`` stream case (185.1 MB/s on ``487d08c``)
   * - V6
     - Silent points: whether a stream loss is latched (a short bunch reset
       could otherwise shift later words into wrong places with status
       done), the reset of the stream FIFOs' pointers, the window beyond the
       kept turns, the width of a chunk's first word, the host read's command
       timing after BURST TERMINATE, the controller's disagreement counter,
       the engine ports' double-error flag hold, the frame pattern when a
       long read stops on a frame boundary, and what an upset in a
       single-copy SDRAM pin register does.
     - minor
     - Each is now stated in the register path, recorder, interface and
       specification pages. The loss is latched in every long-read cycle
       with ``stream_ready`` low. The SDRAM pin registers are single copies
       outside the upset population, and their effects are tabled.
     - ``test-eth``, ``test-recorder``, top-level ``resets``,
       ``recorder_long_sdram_reset`` and ``recorder_long_control_reset``; the
       window beyond the kept turns and the pin registers have no test

Coefficient storage
-------------------

The first coefficient copies were blocks of words behind word enables, fed
by a sweep multiplexer and by write data to every word, and the image placed
without copy fences did not route (run record Full image, tenth routed run).
The copies then kept their words in a ring that shifted every cycle and
loaded a cache at phase 0, which doubled their flip-flops and left the
protected count at 39,739 against the 36,408 at which every copy fence can be
at half of its sites (run record Full image, eleventh routed run). With each
equalizer tap's multipliers in a DSP block of their own and the slots in
multiplier order the wiring of the old blocks was worth another try, so the
copies are again words behind clock enables, with the sweep read through the
slices' own multiplexers (Feedback processor specification, section
Coefficient banks). Rows K1 to K11 were found on the ring and say where they
still apply. Rows K12 to K16 were found on the words behind clock enables, by
working writes, swaps, resets, holds and upsets through the RTL and by a
directed testbench. The tests named are those of ``test-coeff`` (four unit
layouts) unless a row says otherwise, and the planted faults are those of
``test-coeff-faults``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A copy whose request synchronizer resolves a cycle late takes a
       write a ring turn after the others. With done at the first cache
       load, the voted done came while that copy's cache still held the old
       word, and a swap right after it made the old word active in one copy
       for up to 36 cycles of the synthesizer. An upset in another copy's
       cache word in that time changes the voted tap.
     - serious
     - Every copy answered done at its second cache load after its take.
       Void without the cache, because a late copy takes the write at most
       three cycles after the others.
     - ``late_copy_write_done_after_every_cache_holds_it``,
       ``swap_after_voted_done_selects_new_word``; planted fault
       ``answer_at_first_load``
   * - K2
     - A request for a word of ``WORDS`` or more never meets the head and
       waits for ever, and the register engine waits with it.
     - serious
     - The unit answers such a request refused at once.
     - ``word_index_out_of_range_refused``
   * - K3
     - Holding off every write-back for ``PLACES + 16`` cycles after any
       take lets a stream of writes to one word stop the sweep for as long
       as it lasts.
     - minor
     - A copy holds off only the write-back of the word that it took itself.
     - ``write_stream_does_not_stop_repair``; planted fault
       ``quiet_window_any_word``
   * - K4
     - When the hold falls, a write-back placed by a fixed offset lands one
       place off, because the ring did not shift in every cycle since its
       read. It writes a second wrong word into the copy that already
       disagreed.
     - minor
     - A copy wrote back only if its ring shifted in each of the three
       cycles since the read. Void without the ring, because the write-back
       carries its own target.
     - ``hold_synchronizer_late_rings_stop_together``,
       ``registered_hold_upset_slip_healed``,
       ``hold_refuses_writes_and_sweep`` (planted fault
       ``write_back_unshifted``)
   * - K5
     - In the front end (2 places) the write-back place and the host take
       place are the same, and the plan gave no priority.
     - minor
     - On the ring the write-back and the host word entered different
       places. Each copy now has one write path, the host write has it in
       its cycle, and the write-back of that cycle is dropped and made on
       the next pass.
     - the front-end layout of every write and sweep case
   * - K6
     - The budget left out the ring and overstated the LUT saving.
     - minor
     - Measured instead of estimated. Synthesis of the whole image went
       from 42,758 to 38,540 LUT4 and from 42,345 to 49,041 flip-flops, and
       the wide multiplexers (1,620 PFUMX, 810 L6MUX21) are gone. The
       protected flip-flops went from 33,043 to 39,739, of which the
       coefficient copies take 14,862 (8,166 before). The plan's 15,000 is
       exceeded, and the fences of two of the three stripe groups are over
       half of their sites (README, known issues). With the words behind
       clock enables again (RTL of ``f7081e6``) synthesis gives 42,916 LUT4,
       42,936 flip-flops, 1,620 PFUMX and 810 L6MUX21, and 33,634 protected
       flip-flops, of which the coefficient copies take 8,394, so every copy
       fence is at half or below.
     - run records Full image, eleventh and thirteenth routed run
   * - K7
     - Silent points: a take at phase 0 meets a cache load in the same
       cycle, the phase counter's repair under a hold, what a bunch reset
       does to the ring and the phase, a request withdrawn while a late
       copy still waits, host reads under a hold, and which phase tags a
       read.
     - minor
     - The count of loads starts after the take. The phase is a
       copy-and-repair counter that advances only with its own copy's
       shift. Only the power-on reset clears the ring, the cache and the
       phase, so a bunch reset at any phase keeps every word. A copy that
       sees the next toggle while busy answers the old request refused with
       the old toggle. Reads are refused under a hold like writes. Reads
       and the sweep use the phase registered with the head.
     - ``write_read_every_word_both_banks``, ``phase_copy_upset_repaired``,
       ``bunch_reset_at_nonzero_phase_keeps_ring_and_cache``,
       ``next_toggle_while_copy_busy`` (planted fault ``no_withdrawal``),
       ``hold_refuses_writes_and_sweep``,
       ``read_of_upset_word_returns_vote``
   * - K8
     - Every ring bit is written in every cycle, so the ring must stand
       still whenever the bunch clock can glitch. The hold rises before a
       planned reference switch, but an RF PLL that loses lock without a
       planned switch does not raise it.
     - minor
     - None. The hold is kept from the first quiet cycle of a planned switch
       until the RF PLL has locked again. An unplanned loss of lock is
       listed as a weakness in the README.
     - top-level ``rf_loss`` and ``coefficient_unlock`` for the planned
       switch; the unplanned loss is not covered
   * - K9
     - The shift and load enables of one synthesizer copy each drive 432
       slice clock enables at 110 MHz, and a duplicated hold register would
       stop part of a ring on its own upset.
     - minor
     - Each copy votes the three synchronized holds into one stop register
       of its own, which drives the ring and phase enables, and synthesis may
       duplicate the enable nets but not the register. On ``39ed9e7`` the
       vote after the registered holds was the synthesizer's worst path out
       of context on seed 1 (131.89 MHz against 133), and with the vote
       before the register (``856d358``) the four units meet 133 MHz. An
       upset in the stop register slips its copy at any time, where before
       an upset in a registered hold slipped it only while the holds
       disagreed. While the rings are held, such an upset lets one copy
       shift once alone, which can fall into a clock switch, so that copy
       alone may take a wrong word and is healed by the sweep afterwards.
       Void without the ring, which removed the stop register. The bank
       select now drives the largest fan-out of a copy (three times the
       unit's stored bits, 1,296 in the synthesizer), as it did on the ring.
     - out-of-context timing of the four units (datapath page)
   * - K10
     - An upset in a cache word was outvoted and reloaded within ``PLACES``
       cycles, but nothing counted it as a repair, so the error counters
       missed it.
     - minor
     - Void without the cache. A stored word that the sweep rewrites raises
       the unit's repair flag.
     - upsets in stored words of every copy in ``test-coeff``
   * - K11
     - Found on the first placement of the rings (run record Full image,
       eleventh routed run). The ring joins the words in local-word order,
       but the equalizer's qr and qi of one tap were eight words apart and
       the synthesizer's consecutive taps feed different phases, so every
       ring was stretched across all of its unit's multipliers and the
       image levelled off at 18,880 overused wires without copy fences.
     - minor
     - The equalizer and the synthesizer hand their bank slots in the order
       of their multipliers (specification, section Coefficient banks).
       The slot map is a table, because its arithmetic form took three
       multipliers.
     - ``test-top`` 53 of 53 and ``test-datapath`` 71 on ``39ed9e7``, which
       load and check the words through the slots; the routing figures in
       the run record
   * - K12
     - A coefficient write that meets the rising hold. The register bank
       checked the hold at the take, and the request toggle left two control
       cycles later. Each copy's toggle and hold synchronizers can resolve in
       a different order, so two copies took the word, one refused, and the
       host was told done. The hold kept the sweep from evening the copies
       out, and one upset in a new copy during the hold then left three
       different words, whose bitwise vote (a word never written) the sweep
       copied into all three afterwards. A directed testbench showed it on
       the synthesizer layout (old 0x0aaaa, new 0x15555, 0x15554 in every
       copy after the hold).
     - serious
     - The register bank takes no coefficient write from the reference
       switch's mute phase on and refuses a write that meets it at its
       commit, and the units' hold rises four control cycles after the mute
       phase begins, so every write sent has been taken by all copies before
       any copy sees the hold.
     - ``test-regs``, write racing the stop and the hold
   * - K13
     - The hold covered the whole time on the LO, so no coefficient word was
       repaired during a long RF outage and upsets could pile up.
     - minor
     - The hold falls once the RF PLL has locked on the LO and rises again
       at the first quiet cycle before the switch back.
     - top-level ``rf_loss`` and ``coefficient_unlock``
   * - K14
     - The hold left the reference switch as a decode of its phase, which
       can glitch into the bunch-domain synchronizers when two phase bits
       change at one edge.
     - minor
     - The hold is registered per copy in the control domain.
     - top-level ``rf_loss``
   * - K15
     - The control side votes the status and read data of all three copies
       once two have answered. A copy that has not answered yet votes with
       its previous answer, so one upset in an answered copy's toggle can
       return the previous read's data as done. No output sample changes.
     - minor
     - None. Listed as a weakness in the README.
     - not covered
   * - K16
     - The sweep pointer's three copies are cleared by the vote of the three
       power-on resets, a path through a voter into every copy. A late
       release puts the pointers out of step for two cycles.
     - minor
     - None. The copy-and-repair counter heals it, and the path is a reset
       that is static after power-on.
     - not covered

Copy stripes by position
------------------------

The architecture fences each unit's copies into one group of stripes next to
the unit's own I/O or hard blocks. With every fence at half of its sites that
placement finished but did not route, because the copies moved up to 27 rows
and the placed wire length was 1.8 times that without copy fences (run record
Full image, thirteenth routed run). Each copy flip-flop and carry chain now
goes to the nearest stripe of its own band from the first placement, and the
DSP and EBR rows are the guards (pin and bank plan, Floorplan bands). The
change was reviewed once against the requirements, the architecture and the
documents by working the assignment through the placed netlist of the
fourteenth routed run, without a routed image.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The band check required all three copies of an instance to hold the
       same number of flip-flops, but copy A alone keeps the error counters'
       repair watch, so ``timing.acquire`` (455 against 449) and
       ``recorder.controller`` (1,190 against 1,189) failed every routed
       image of the current RTL, however well the copies were placed.
     - serious
     - Copies B and C must hold equal counts and copy A at least as many,
       and the check prints every difference. A removed flip-flop in copy A
       that the watch hides is not found.
     - ``check-bands-cases``: copy A with one more flip-flop accepted, copy
       C with one more and copy A with one fewer rejected
   * - F2
     - The stages of one synchronizer copy could be fenced into different
       stripes of their band (``post_mortem_status_sync.copy_b`` from row 59
       to rows 71 to 81 and 35 to 45), so a metastable first stage drove a
       wire of at least 26 rows. 56 stage arcs of crossings were split.
     - minor
     - Copy flip-flops that feed each other straight through M move to one
       stripe together, by their mean row.
     - pre-place log line ``copy cells in ... groups``, which counts the
       links through M
   * - F3
     - The three copies of a register are not always close. Their median
       spread grew from 3 to 14 rows, and the full top stripes (rows 2 to 4
       and 6 to 9) push 1,116 copy flip-flops, 264 of them in the SDRAM
       controller, 10 to 20 rows away. Ties at equal distance go by name.
     - minor
     - None. The pin and bank plan states that the copies stay close only
       where their stripes have room, and band A has about 1,080 flip-flops
       of room per copy left for later additions.
     - not covered
   * - F4
     - A carry chain takes no room from the fill limit, which counts
       flip-flops only, so a chain stays in a full stripe while the
       flip-flops it feeds overflow to another. A flip-flop fed through DI
       must share its slice with the chain, so no legal placement exists,
       and nextpnr's strict legaliser searched for one without end. With
       the current RTL's netlist and the first placement's positions, the
       assignment split 23 such flip-flops from their chains (31 once the
       runs through M moved together), among them the recorder FIFO's read
       pointer in band A. The netlist of the fourteenth routed run, which
       legalised, had none split.
     - serious
     - A carry chain, the flip-flops it feeds through DI and the copy
       flip-flops linked through M are assigned to one stripe as one
       group, whose flip-flops all count against the fill limit. The
       pre-place script stops the run on any flip-flop fed through DI in
       another stripe than its driver.
     - the pre-place stop, seen to fire on the old assignment (31
       flip-flops); run record Full image, fifteenth routed run
   * - F5
     - The band repair moves a stray flip-flop to the nearest stripe of its
       band from where it lies, not back to the stripe it was assigned. The
       result still passes the band check.
     - minor
     - None.
     - ``check-bands-cases`` (repair case)

Gearbox restart
---------------

The restart of the gearbox edge clock was worked through again once its
routed skew had been bounded, by following the release from the bunch-clock
edge to the buffers' sampling edges. G1, G2 and G7 changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Each bank had its own gearbox ECLKSYNCB, and the release reached them
       0.855 ns apart on the fifteenth routed run. With a 0.5 ns sampling
       window and 0.1 ns of clock skew, the two buffers take the release on
       different edges for about 29 % of the possible bunch-clock insertions,
       and bits 13:11 then leave two slots off the others until the next
       bunch reset. No tool times it and nothing detects it at run time.
     - serious
     - One ECLKSYNCB clocks the gearboxes of both banks, one bank through the
       neighbour connection, so one sampling point takes the release.
     - ``tools/check_edge_restart.py`` in ``make pnr``; DAC end cases
       ``restart_sweep`` (with the earlier two-buffer RTL failing it)
   * - G2
     - Even with one buffer, the release arrives at a phase against the
       sampling edge that rests on the bunch clock's insertion, which no tool
       here gives. A restart one edge-clock period off moves every sample by
       two slots against the bunch clock, 225 degrees of the carrier.
     - serious
     - A replica CLKDIVF on the gearbox edge clock is reset with the ODDRX2F
       while the clock is stopped and compared with the bunch clock at step
       28. A wrong phase repeats the sequence with the release half a bunch
       cycle later.
     - DAC end cases ``restart_sweep`` and ``restart_window``; the planted
       faults without the retry and without the late release
   * - G3
     - The replica shows the gearboxes' phase only if a CLKDIVF and an
       ODDRX2F released from reset with their edge clock stopped both start
       on the first edge after the restart. No document here states it for
       the ODDRX2F.
     - minor
     - None. The DAC end page states it as the assumption the design rests
       on, and the models follow it.
     - not covered
   * - G4
     - The replica check times two paths between ``clk_bunch`` and
       ``clk_replica`` with an assumed skew between the two primary clocks,
       because nextpnr does not model the clock networks.
     - minor
     - None. The specification bounds both paths with the assumed skew
       marked (Clock crossings).
     - ``make check-crossings``
   * - G5
     - A replica that never agrees (its clock missing, for example) repeats
       the sequence without end. The output stays silent and ready stays
       low, but no flag names the cause.
     - minor
     - None.
     - not covered
   * - G6
     - The stop now passes two LUT levels, each copy's OR of its early and
       late stop and then the vote. The OR holds high across the early fall
       only if a LUT does not glitch when one input changes and its output
       stays the same.
     - minor
     - None. The netlist check allows exactly this second level in front of
       STOP and no other.
     - ``check-gearbox-controls-cases``
   * - G7
     - The retry of G2 took the other release from a falling-edge bunch-clock
       flip-flop, so the second release reached the buffer half a bunch cycle
       plus ``D`` after the first, ``D`` being the difference of the two
       flip-flops' paths. When a sampling edge fell between the two arrivals,
       both rounds restarted on the same edge, and a wrong one repeated the
       sequence without end with the replica working (ready never set, every
       arm refused). For any ``D`` wider than the sampling window some
       bunch-clock insertion does this, so no bound on ``D`` alone helps.
     - serious
     - The releases run on a 200 MHz release clock from the RF PLL. Each of
       two flip-flops releases on either parity of the release clock, so the
       two releases of one flip-flop are exactly one edge-clock period apart
       on one path. The second flip-flop, on the falling edge, moves the
       arrival half a period for an arrival inside the sampling window. The
       retry steps through the four releases.
     - DAC end cases ``restart_skew`` (failing on the earlier RTL) and
       ``restart_window``; the routed ``D`` in ``make pnr``
   * - G8
     - The four-round bound of G7 needs ``|D|`` below 2.5 ns less the
       sampling window. The window, the release clock's duty-cycle error and
       the flip-flops' clock-to-output difference are not published.
     - minor
     - None. The DAC end page marks the assumed figures, and the flow bounds
       the routed part of ``D``.
     - ``tools/check_edge_restart.py`` in ``make pnr``
