DAC end and clocks
==================

The DAC end (``lfb_dac``) takes the synthesizer's four samples per bunch
cycle, delays the stream by the fine trim, gates it with the mute and sends it
through fifteen ODDRX2F gearboxes, fourteen for the data bits and one for the
forwarded ``dac_clk``. The sample path runs on ``clk_bunch`` and needs no
crossing, because the gearboxes' edge clock and the bunch clock come from one
PLL and one divider (``lfb_clocks``). The pins, banks and clock nets are in the pin and
bank plan.

Sample path
-----------

The fine trim ``d`` (0 to 3) picks four consecutive samples out of the current
and the previous cycle, so the stream at the pins is ``out[n] = s[n - d]``. The
trim copies come from the register bank in the control domain through one
two-stage synchronizer per copy on ``clk_bunch``, and the three synchronized
copies are voted in front of that selection. The two bits of a copy may
resolve a cycle apart, which happens only while the unit is muted, because a
trim write is refused while the unit is armed. The selected
samples are registered once. From that register the samples pass only the mute
vote on their way into the ODDRX2F data inputs, so no single register can put a
sample on the pins while the three mute copies say mute.

.. list-table:: Latency, measured with the primitive models
   :header-rows: 1

   * - Path
     - Bunch cycles
   * - samples at the DAC input to the first slot at the pins, trim 0
     - 2 (``DAC_LATENCY`` plus the ODDRX2F)
   * - mute register edge to code 0 on every data pin (``G`` of the mute
       timing in the feedback processor specification)
     - 2
   * - mute register edge to ``amp_enable`` low
     - 0 (combinational vote)

For example, a mute latched at the edge of cycle 362 leaves the last sample in
slot 1,455 and code 0 from slot 1,456, which is ``4 (362 + 2)``.

Gearbox resynchronization
-------------------------

The ODDRX2F gearboxes must start on a known edge of their edge clock. One
ECLKSYNCB (``clocks.edge_sync_gearbox``) clocks all fifteen, its own bank
directly and the other through the neighbour connection, so both banks stop
and restart on the same edge. nextpnr picks the buffer's bank from its loads,
ECLKSYNC0 of bank 3 on the routed images of ``296ad0b`` and ``5293756``. The timing unit requests a
resynchronization in the 32nd cycle after every bunch reset, and the DAC end
runs a sequence of ``GEARBOX_SEQUENCE`` (32) steps counted in three copies.
Each copy's step is decoded into running, stop and reset and registered in
that copy before the vote, so every action below follows its step by one
cycle. ``edge_stop`` drives the buffer's STOP and the reset drives the
asynchronous RST of all fifteen ODDRX2F and of the replica divider, and a
decode of the counting register could pass through a wrong value when several
of its bits change at once (from 31 to 0, or from 15 to 16). A majority of
three flip-flops that change together is monotonic and cannot glitch. The
output is silent while the sequence runs, and ``gearbox_ready_copies`` is low,
which withholds ready in the timing unit.

.. list-table:: Sequence steps
   :header-rows: 1

   * - Steps
     - Action
   * - 1 to 17
     - stop requested; ``edge_stop`` rises 10 to 15 ns after the request and
       the gearbox edge clock stops
   * - 6 to 13
     - ODDRX2F and replica divider reset, with the edge clock stopped
   * - 18
     - the request ends with the step, and the stop is released 15 or 20 ns
       later on the release-clock edge of the attempt's phase, or 2.5 ns after
       that edge for attempts 2 and 3
   * - 28
     - phase check: a copy that sees the replica off the bunch clock goes back
       to step 1 and steps its attempt
   * - 0
     - idle, ready

The release reaches the buffer at a phase against its sampling edge that no
tool here gives (Restart of the gearbox edge clock below), so the restart can
land one edge-clock period early or late against the bunch clock. That would
move every DAC sample by two slots (5 ns) against the bunch clock, and the
carrier at every bucket centre by 225 degrees. The sequence therefore checks
where the gearboxes started. The replica divider (``clocks.replica_divider``)
is a CLKDIVF on the gearbox edge clock, reset with the ODDRX2F while that clock
is stopped, so it starts on the same edge as they do. Its output
``clk_replica`` is on a primary clock of its own. When the gearboxes started on
the right edge, the replica's rising edges fall on the bunch clock's,
otherwise on its falling edges.

Each copy of the step decode compares the two. A flip-flop on the bunch clock
toggles every cycle, a flip-flop on ``clk_replica`` samples it, and a second
bunch-clock flip-flop samples that one. The returned value equals the toggle
when the replica is in phase and differs from it when the replica is half a
cycle off. A copy that sees the difference at step 28 loads step 1 and steps
its attempt, a count of two bits that is rewritten every cycle from the
majority of the three copies, so an upset attempt is repaired in the next
cycle.

The release itself runs on ``clk_release``, the RF PLL's CLKOS at 200 MHz with
the divider and phase setting of the edge clock. Each copy takes its stop
request and its attempt into that domain through a two-flip-flop synchronizer.
A divide-by-two of the release clock (``phase``) marks every other edge, and
each copy rebuilds it from the majority of the three on every edge, so the
copies run in step and an upset lasts one cycle. The stop falls on the first
rising release-clock edge after the request has ended on which ``phase``
equals bit 0 of the attempt. When bit 1 is set, a falling-edge flip-flop holds
it for another half cycle of the release clock. Each copy ORs its two
flip-flops, and the vote of the three ORs is ``edge_stop``.

.. list-table:: Attempts, in the order of the rounds
   :header-rows: 1

   * - Attempt
     - Stop released by
   * - 0
     - the rising-edge flip-flop, on an edge with ``phase`` 0
   * - 1
     - the rising-edge flip-flop, on an edge with ``phase`` 1
   * - 2
     - the falling-edge flip-flop, half a cycle after an edge with ``phase`` 0
   * - 3
     - the falling-edge flip-flop, half a cycle after an edge with ``phase`` 1

After attempt 3 the count starts again at 0. Attempts 0 and 1 leave the same
flip-flops and take the same routes, exactly one edge-clock period apart, so
they reach the buffer at the same phase of its sampling edge whatever the
routed delays are. When that arrival is clear of the buffer's sampling window,
one of the two restarts the gearboxes on the right edge and the sequence ends
within two rounds. Attempts 2 and 3 form the same pair, half an edge-clock
period later. An arrival inside the sampling window for one pair is therefore
clear of it for the other, and every resynchronization ends within four rounds
(Restart of the gearbox edge clock gives the figures). Which release-clock
edge first sees the end of the request does not change the outcome, because
the release waits for its phase, and ``phase`` keeps one relation to the bunch
clock for as long as both clocks run.

The design rests on one assumed property of the device, that a CLKDIVF and an
ODDRX2F released from reset while their edge clock is stopped both start on
the first edge after the restart.

The interlock pins pass one synchronizer per copy, which resets to the
inactive level, so a bunch reset does not latch an interlock cause.

The bunch divider has an ECLKSYNCB of its own that is never stopped, and the
divider is never reset, because its output is the RF PLL's feedback. The PLL
therefore stays locked through the sequence.

Clocks
------

``lfb_clocks`` holds both PLLs, the DCSC, the two ECLKSYNCBs, both dividers,
the power-on counter and every domain reset. The RF PLL's CLKOS is the release
clock of the gearbox sequence. The RF PLL takes its feedback from
the divider output, so the bunch clock's rising edge is steered onto the RF
reference whichever edge the divider started on. The clock-presence monitors of
the ADC and PHY clocks drive only the adc and eth_rx resets. A missing ADC
clock then shows as a flow fault of the ADC FIFO, so the timing unit needs no
flag of its own. The monitor on the DCSC output is kept only as a clock load.

Output timing budget
--------------------

Each DAC pair carries one bit per slot of 2.5 ns. ``dac_clk`` comes from an
ODDRX2F of its own on the bank 3 edge clock, which also drives bits 10:0, so
its edges leave the pins on the data transitions. Bits 13:11 leave bank 2,
whose edge clock passes the neighbour connection on the routed image of
``296ad0b``, while bank 3's comes straight from the gearbox buffer. The
converter must
therefore take each bit half a slot after the clock edge, as the top-level
testbench does. The project names no DAC part, so the converter's input timing
is assumed. nextpnr does not model the delay of the edge-clock networks, so
the skew between the edge clocks of the two banks is assumed as well.

.. list-table:: DAC launch figures
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - slot at the pins
     - 2.50
     - 400 MS/s
   * - largest offset of a data transition from the clock edge at the
       pins, before or after, clock and data on one edge clock
     - 0.16
     - ECP5 and ECP5-5G High-Speed I/O Interface, section DDR Clock to Out
       Constraints for Transmit Interfaces, example of a generic DDRX2 output
       with clock and data aligned at 400 MHz, which refers to the family data
       sheet for the current figure
   * - edge clock to pad, the same on the clock and the data pins
     - 1.93
     - Trellis timing database, speed grade 8: IOLOGIC in mode ODDRX2F, ECLK
       to IOLDO 0.975, and PIO with LVDS, PADDO to PAD 0.958
   * - skew between the edge clocks of banks 2 and 3 at their gearboxes
     - 0.30
     - assumed
   * - board skew between ``dac_clk`` and a data pair
     - 0.10
     - assumed
   * - converter sampling point after each clock edge
     - 1.25
     - assumed
   * - converter setup and hold about its sampling point, the accuracy of
       its clock delay included
     - 0.35 and 0.35
     - assumed
   * - ODDRX2F data inputs, setup and hold to the bunch clock
     - 0.092 and 0
     - Trellis timing database, speed grade 8, IOLOGIC in mode ODDRX2F

The clock insertion and the pad delay are common to ``dac_clk`` and bits
10:0, so only the skew of the data sheet and the board remains between them.
Bits 13:11 also carry the skew between the banks on both sides.

.. list-table:: DAC launch margins at the converter
   :header-rows: 1

   * - Pins
     - Setup margin (ns)
     - Hold margin (ns)
   * - ``dac_data[10:0]`` against ``dac_clk``, bank 3
     - 0.64
     - 0.64
   * - ``dac_data[13:11]`` against ``dac_clk``, bank 2
     - 0.34
     - 0.34

For example, the setup margin of bit 12 is 1.25 - 0.35 - 0.16 - 0.10 - 0.30,
which is 0.34 ns. A converter that takes its data on the clock edges themselves
has no window with this launch. Moving ``dac_clk`` by a quarter of its period
would need another edge-clock buffer, and all four on the right side are in use
(pin and bank plan, Clocks). The ODDRX2F data inputs are timed by nextpnr as
part of ``clk_bunch``.

Restart of the gearbox edge clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release reaches the buffer at ``a = t_R + t_V + d`` after an edge-clock
edge. Here ``t_R`` is the insertion of the release clock against the edge
clock, ``t_V`` the delay from the release-clock edge through the flip-flop,
the copy's OR and the vote, and ``d`` the routed delay of ``edge_stop`` to
STOP. nextpnr gives ``t_V`` and ``d`` but not ``t_R``, and the buffer's STOP
timing is not published, so ``a`` cannot be placed against the sampling edge.
The attempts make the result independent of ``a``. Because a single buffer
takes the release, no skew between two arrivals of one release remains to
bound.

Between the two pairs of attempts ``a`` moves by half an edge-clock period
plus ``D``, the falling-edge path's delay minus the rising-edge path's. A
sampling window of width ``w`` holds the arrivals of both pairs only when
``|D| >= 2.5 - w`` ns, so four rounds suffice while ``|D|`` stays below that.

.. list-table:: Figures of the four-round bound
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - sampling window ``w`` of the ECLKSYNCB's STOP
     - at most 0.5
     - assumed, no document here gives it (the buffer model uses 0.5)
   * - routed part of ``D``
     - at most 1.0
     - ``tools/check_edge_restart.py`` on the routed image
   * - rest of ``D``: the release clock's duty-cycle error and the two
       flip-flops' clock-to-output difference
     - at most 0.5
     - assumed
   * - largest ``|D|`` the bound allows, ``2.5 - w``
     - 2.0
     -

The figures leave 0.5 ns between the largest ``|D|`` and the limit. On the
routed image of ``5293756`` (seed 4, run record Full image, seventeenth routed
run) the routed part lay within -0.416 to +0.197 ns.

``tools/check_edge_restart.py`` reads the routed netlist and fails unless one
ECLKSYNCB alone has a STOP that is not constant, its output clocks all fifteen
ODDRX2F and exactly one CLKDIVF (the replica), the replica's RST is the net on
every ODDRX2F RST, the replica reaches clock inputs through a DCCA, and the
other buffer's STOP and the bunch divider's RST are constant. It also
requires the release clock to be the CLKOS of the PLL whose CLKOP drives the
gearbox buffer, enabled with CLKOP's divider and phase setting, every
flip-flop in front of STOP to run on the release clock, and one rising-edge
and one falling-edge flip-flop in each copy. nextpnr's report gives the
shortest and longest arrival at STOP of each kind over the three copies, and
the vote follows the middle copy, so the routed part of ``D`` lies between the
shortest falling-edge arrival less the longest rising-edge one and the longest
less the shortest. Both ends must be within 1.0 ns.
``make pnr`` runs it on every routed image, and
``make check-edge-restart-cases`` runs it on small cases in
``tests/cases/edge_restart``. The paths between ``clk_bunch`` and
``clk_replica`` are bounded as a clock crossing in the specification (Clock
crossings).

Verification
------------

``tests/dac/tb_dac.sv`` runs ``lfb_clocks``, ``lfb_dac``, the RF monitor and
the reference switch of the timing unit with the primitive models, one case
per run. Sample ``k`` of bunch cycle ``c`` carries ``10923 (4c + k)`` modulo
2^14, so every captured slot names the sample it holds and every bit, bits
13:11 included, changes often. A stream check requires every slot to carry the
sample exactly 12 + ``d`` slots earlier with none missing, and ``dac_clk``
high in the even slots::

    make test-dac            # every case, ends with "N passed, M failed"
    make test-dac-mutants    # every planted fault must fail a case
    make lint                # whole image, verilator -Wall

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Checks
   * - ``fine_trim``
     - trims 0 to 3 each give the stream delayed by exactly ``d`` slots, one
       trim copy out of step changes nothing
   * - ``trim_crossing``
     - all trim copies changed at eight times spread over the bunch period
       are taken at the third or fourth bunch edge after the change (two
       synchronizer stages and the trim register), each slot at the old or
       the new trim in order, and one copy changed alone at three such times
       changes nothing
   * - ``mute``
     - code 0 on every bit from the documented slot, over a window in which
       every bit would have been driven high, ``amp_enable`` low in the cycle
       of the mute, the stream back after the unmute
   * - ``mute_copy``
     - each mute copy raised alone while unmuted, and cleared alone while
       muted, changes nothing
   * - ``gearbox``
     - three sequences: edge clocks stopped, gearboxes reset only while
       stopped, no bunch edge missed, the RF PLL never unlocks, the stream
       and the phase unchanged afterwards
   * - ``phase`` (``+clkdivf_phase=0`` and ``1``)
     - bunch clock within 50 ps of the RF reference after lock, the stream at
       12 slots, so both divider phases give the same DAC bit timing
   * - ``rf_loss``
     - RF stopped: switch to the LO, PLL reference follows the LO, relock
       and bunch domain running. RF back: switch back after 1 ms with the
       bunch domain held, lock, phase and stream as before. At both switches
       the bunch reset has been asserted for at least 20 ns and
       ``bunch_hold`` for at least 60 ns
   * - ``interlock``
     - each interlock pin seen in all copies within 3 cycles, and released
   * - ``restart_sweep`` (``+clkdivf_phase=0`` and ``1``)
     - 40 bunch resets with the stop reaching the gearbox buffer 0 to 9.75 ns
       after the release (``stop_delay``, 0.25 ns steps): each sequence ends
       within two rounds and exactly 28 cycles per retry after 31, a retried
       round restarts on a falling bunch edge and the last on a rising one,
       one gearbox reset per round with no edge-clock edge during it, code 0
       and ``amp_enable`` low until ready, then the stream check. Every
       release sits on a release-clock edge, rounds 1 and 2 on rising edges
       and rounds 3 and 4 on falling ones, and the two rounds of one kind
       are 5 ns apart modulo 10 ns. Both first-round outcomes occur
   * - ``restart_window``
     - a 0.5 ns sampling window in the buffer model with the stop arriving on
       the sampling edge and 0.2 ns either side of it, 18 sequences at a fixed
       draw seed: each ends within four rounds with the stream check holding,
       both outcomes of the draw occur, and at least one sequence needs the
       falling-edge release
   * - ``restart_skew``
     - a delay planted in every copy between one release flip-flop and the
       copy's OR, 0.05 or 0.3 ns on the falling-edge path or 0.3 ns on the
       rising-edge path, each with 200 arrivals 0 to 9.95 ns in 0.05 ns steps
       and no window: every sequence ends within two rounds on the right edge.
       Then 1.0 ns on the falling-edge path with the 0.5 ns window: within
       four rounds
   * - ``restart_upset``
     - one copy's ``attempt`` bit 0 or 1, ``wrong_edge``, ``stop_early``,
       ``stop_late``, ``phase`` or a ``release_chain`` bit flipped at steps 17
       to 22 and 28, 3 and 8 ns into the cycle, in every round of a one-round
       and a four-round sequence (1,470 sequences): the same releases at the
       vote as without the upset. Then three flips of one copy and one of the
       next in the running stream, followed by a sequence: no change

The planted faults are the ``sed`` scripts in ``tests/cases/dac``: a fine trim
one sample off, the mute taken from copy A alone, the top data bit passing the
mute, the divider's ECLKSYNCB stopped with the gearboxes, the RF PLL fed back
from CLKOP, the DCSC select ignored, the bunch hold raised only at the switch
to the LO, the retry never taken, the attempt held at 0, the falling-edge
release never used, the release taken without waiting for its phase, each
copy's ``phase`` left to toggle on its own, and the stop taken from copy A
alone.

``restart_skew`` fails on the RTL before the release clock (``9e1ba67``),
whose retry released from a falling-edge bunch-clock flip-flop: 13 of the 600
sequences without a window never ended (0.05 ns on the late path at a
``stop_delay`` of 2.45 ns, 0.3 ns at 2.20 to 2.45 ns, 0.3 ns on the early path
at 7.20 to 7.45 ns), and the same 13 ran 117 rounds without ending when the
limit was raised to 3,300 cycles. The restart cases also fail on the
two-buffer RTL that came before the replica check, run with the same models
and each buffer given its own ``stop_delay``: the stream check failed at 30 of
the 40 delays.

A zero-delay simulation cannot show a glitch on the gearbox reset or on the
edge clock stop, so these are checked in the netlist.
``tools/check_gearbox_controls.py`` requires each ODDRX2F ``RST`` and
CLKDIVF ``RST`` to be driven by a flip-flop, a constant, or one LUT whose
inputs all come from flip-flops. An ECLKSYNCB ``STOP`` may also pass a second
LUT level in front of the vote, each copy's OR of its rising-edge and
falling-edge release flip-flops, and no more.
``make check-gearbox-controls-cases`` runs it on the DAC end synthesized with
``lfb_clocks`` and on a good and a bad small design in
``tests/cases/gearbox_controls``, and ``make implementation`` runs it on the
whole image.

Limitations
-----------

The restart cases rest on the models. The ODDRX2F model starts its phase on
its first edge after reset and the CLKDIVF model, released with its clock
stopped, starts on the first edge too, which is the assumption the replica
check rests on. The buffer model samples STOP on the falling edge of its
clock, and the cases that check the restart edge against the bunch clock rest
on that. The four-round bound rests on the assumed sampling window and on the
assumed part of ``D`` (Restart of the gearbox edge clock). The real ECLKSYNCB may take a few more cycles to stop than the model,
which the margin of more than three bunch cycles between the stop and the gearbox reset covers. The phase result
rests on the model's assumption that the PLL steers the divided feedback edge
onto the reference.
