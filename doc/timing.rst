Bunch timing
============

The timing unit (``lfb_timing``) tells every stage of the datapath which bunch
it holds, and it decides when the DAC may drive the kicker. It spans two clock
domains. In ``clk_control`` it watches the RF reference, moves the RF PLL onto
the LO when the RF stops and back when it returns, and carries the host's swap,
arm and mute requests towards the bunch domain. In ``clk_bunch`` it lines the
ADC FIFO up with the revolution fiducial, runs the three label counters, and
latches the mute together with its causes and the mute-event count. Every
register of the unit is protected state, so each one exists as three copies in
instances named ``copy_a``, ``copy_b`` and ``copy_c``.

Normal operation
----------------

After power-on the RF PLL locks, the bunch domain leaves reset muted, and the
unit clears the ADC FIFO and waits for the fiducial marker. The first marker
loads the ADC-side label and measures how late the marker is against the
fiducial seen directly in the bunch domain. If it is early, the FIFO read is
held for the missing cycles. Four further turns with the marker in place give
the fiducial acquired, and 17 markers after that the unit reports ready. The
host reads ``mute_count``, writes it to ``arm``, and the mute clears. From then
on every turn is checked, and any cause mutes again within a few cycles.

Labels
------

A label is the bucket (0 to 999), the turn modulo 16 and the bank bit
(``label_t``). The unit drives three labels, each as three copies.

.. list-table:: Label outputs (clk_bunch)
   :header-rows: 1

   * - Output
     - Meaning in cycle ``c``
   * - ``fe_label_{a,b,c}``
     - label of the sample on the ADC FIFO output in cycle ``c``
   * - ``write_label_{a,b,c}``
     - ``fe_label`` of cycle ``c - FE_LATENCY`` (8)
   * - ``read_label_{a,b,c}``
     - ``write_label`` of cycle ``c - D``, where ``D`` is ``coarse_trim``

All three labels count every cycle, also while the unit searches, so the
datapath keeps reading and scrubbing its tables. The labels come straight from
the copy registers, and each consumer votes the copies and registers the
result. The datapath votes some of them straight into block RAM addresses and
write enables, so the label registers take their copy's bunch reset
synchronously, unlike the rest of the unit.

The ADC-side label is the master. Each copy registers the three copies of its
state and its voted inputs, and computes its next state by advancing the
registered vote by the two cycles that it lags, as the library counter does.
Two full steps of the acquisition logic do not fit in one cycle, so the phase
and the acquisition counters are one-hot, and the state carries the compare
results that the next two steps need: ``since_fiducial`` against the marker
delay, ``startup`` at its end, and the label against ``fiducial_bucket``, the
bucket after it, the end of the marker grace and the end of the turn. Each copy
finds these flags for its next state from the vote, with the constants moved
by two cycles, so neither step needs a wide compare or a carry chain. The label
and ``since_fiducial`` are advanced by two at once. The grace after the label
``fiducial_bucket`` is timed by the label itself, which gives the same result
because the label is loaded only in ``SEARCH`` and counts every cycle. The count is kept only in
``CLEAR`` and ``HOLD`` and the turns only in ``CONFIRM`` and ``TRACK``, where
they are used. The offsets of ``fiducial_bucket`` are registered two cycles
after its vote, which is harmless because it changes only while muted.

The two steps would still be too long if the second one waited for the phase
that the first one ends in. We therefore work out the second step once for each
of the five phases, each time from the count, turns, ready and pending-marker
flag that the state has on entering that phase. These come straight from the
vote. On entering ``SEARCH`` the count is zero, for example, and on entering
``HOLD`` it is the hold length of a marker just seen or the old count moved
down by one. The first step's phase then only picks one of the five results in
the last LUTs. Every branch of a step writes a one-hot phase, so even a vote
spoilt by two upsets cannot leave two phases set.

The FIFO level step is left out of the second step. The first step of the next
cycle repeats that step with it, so the state shows a level step one cycle
later than it shows a marker with a wrong delay, and the latency fault of a
level step is raised from the repeated step. This costs one cycle of mute time
and keeps the flag off the longest path.

The write and read labels are followers. Each copy registers the three copies of
the label it follows, votes them, subtracts the lag and advances the result by
two cycles. The follower therefore holds exactly the upstream label minus the
lag in every cycle, and it reloads by itself after an upset, a new trim or a
reload of the master. The bank bit of a follower is voted among its own copies
and takes the upstream bank at its own turn boundary. Two cycles before a
follower reaches bucket 0 of turn ``t``, the upstream label is already in turn
``t`` for any lag of two or more, which is why ``D`` is clamped to 2 to 999
inside the unit even if a wrong value reaches it.

Worked example with ``fiducial_bucket`` = 37 and ``coarse_trim`` = 850. The
marker leaves the FIFO in cycle 6,012, so ``fe_label`` is bucket 37 in cycle
6,012, ``write_label`` is bucket 37 in cycle 6,020, and ``read_label`` is bucket
37 in cycle 6,870. In cycle 6,975 the ADC-side label is already at bucket 0 of
the next turn (37 + 963 = 1,000), while the read label is at bucket 142 of the
old turn.

Fiducial and ADC FIFO alignment
-------------------------------

The fiducial pin is captured in the bunch domain in one flop per copy, followed
by a settling flop. The front end samples the same pin on ``adc_clk`` and sends
its rising edge through the FIFO as three marker bits. The unit registers and
votes the three marker bits and the three captured fiducials in every copy.

We call cycle ``c0`` the first cycle in which the bunch capture flop holds the
fiducial high. The marker delay is the number of cycles from ``c0`` to the
cycle in which the marker is on the FIFO output. It must equal
``MARKER_DELAY`` = 12 before the fiducial counts as acquired. Because both
paths start at the same pin, a fixed marker delay fixes the FIFO latency, and
with it the time from the ADC pins to the DAC pins, after every restart.

.. list-table:: ADC FIFO control (clk_bunch, three copies, voted at the FIFO)
   :header-rows: 1

   * - Signal
     - Direction
     - Rule
   * - ``fifo_clear_copies``
     - out
     - while the vote is high, both FIFO pointers are held cleared
   * - ``fifo_read_enable_copies``
     - out
     - while the vote is high, the read side pops one entry per cycle once an
       entry has passed its pointer synchronizer, and every low cycle adds one
       cycle of latency
   * - ``marker_copies``
     - in
     - marker bits of the entry on the FIFO output, 0 in a cycle without a pop
   * - ``fifo_flow_copies``
     - in
     - overflow, underflow or write side in reset, as a level
   * - ``fifo_step_copies``
     - in
     - latency step found by the FIFO level check or by a fall of that copy's
       read enable, one cycle per step

The front end must reach a marker delay of at most 12 right after a clear, and
its FIFO must hold the entries that the hold cycles add (12 minus its smallest
delay).

.. list-table:: Acquisition states (one copy)
   :header-rows: 1

   * - State
     - FIFO
     - Action
   * - ``CLEAR``
     - cleared, no read
     - 8 cycles, then ``SEARCH``. Held here for the first 63 cycles after a
       bunch reset and while the reference is off the RF.
   * - ``SEARCH``
     - read
     - At a marker, load ``fe_label`` with ``fiducial_bucket`` and measure the
       marker delay. Early goes to ``HOLD``, late to ``CLEAR``, exact to
       ``CONFIRM``.
   * - ``HOLD``
     - no read
     - as many cycles as the marker was early, then ``SEARCH``
   * - ``CONFIRM``
     - read
     - four markers at ``fiducial_bucket`` with the exact delay, then
       ``TRACK``. Any fault goes back without a mute.
   * - ``TRACK``
     - read
     - Checked every turn. Ready after 17 markers.

In ``CONFIRM`` and ``TRACK`` a marker with a wrong delay is a FIFO latency
change and goes to ``CLEAR``, and so does a step reported by the FIFO's level
check on ``fifo_step_copies``. A marker with the right delay at another label is
a misplaced fiducial, and no marker within 4 cycles after the label
``fiducial_bucket`` is a lost fiducial, both going to ``SEARCH``. The grace of
4 cycles lets a marker that is one cycle late be classed as a latency change.
In ``TRACK`` these faults, and a FIFO overflow or underflow, are mute causes.
A missing bunch-domain fiducial also shows as a latency change.

The marker alone would see a slip of the FIFO only at the next fiducial, up to
a turn later. The read side of the FIFO therefore samples each copy of the
write pointer on both edges of ``clk_bunch`` and adds the two levels. With the
read running every cycle the sum stays put, a drift of the ADC clock across one
sampling point changes it by one, and a lost or extra ADC edge changes it by
two. A copy whose sum moves by two or more within two cycles raises its bit of
``fifo_step_copies``, at most five bunch cycles after the lost or extra ADC
edge, once the sum has settled. A stopped ADC clock never settles and is left
to the underflow.

That step check alone misses a slip whose two counts are cut to one by the
ADC edge passing a sampling point in the same few cycles. Each copy therefore
also keeps a band of the sums it has seen since the read started. It opens at
the first settled sum plus or minus one and closes to a pair as soon as the
sum first moves to a neighbour, which only drift can do. From then on drift
stays inside the pair, while any slip takes the sum out of it, and the copy
raises its step bit for as long as the settled sum is outside. The band is
cleared whenever the read enable drops, so every ``CLEAR`` and ``HOLD``
starts a new one. For example, with a sum of 15 the band opens at 14 to 16.
The ADC edge drifts past the bunch clock's rising edge, the sum becomes 14,
and the band closes to 14 and 15. Later the edge drifts back across, and a
lost edge falls in the same cycle. The sum goes from 14 to 14 + 1 - 2 = 13 in
one step, which the step check takes for drift, but 13 lies outside the band
and the copy flags it.

Two rules follow. The ADC edge may drift through one sampling point and back
as often as it likes, but a drift through both is taken as a slip and mutes
once, after which the new band takes the new phase (an ADC phase within 2 ns
of its value at acquisition never does this). And a slip in the same cycle as
the first passage since the read started is still left to the marker, up to
1,014 cycles plus ``G`` (specification, sections Fiducial and Mute timing).
Once the unit has run the 21 turns to ready with an ADC clock that swings
across its sampling point, that first passage is long past.

The band is protected state like the pointers. Each copy registers the bands of
all three copies, takes their vote, and folds its own sum into the vote to
form its next band, so an upset in one copy's band or in its registered copies
lasts one cycle and is outvoted. A copy whose band is not yet open follows its
own sum, so that the vote of the three low values is always one that two
copies hold.

The level check compares only after four enabled cycles in a row, so it is
blind to a gap in the read itself. A read enable that is low for one cycle
leaves one more entry in the FIFO, and the marker would report that latency
change only at the next fiducial. The read side therefore also registers each
copy of the read enable and raises that copy's bit of ``fifo_step_copies`` in
the cycle after every fall. The unit lowers the enable itself only in
``CLEAR`` and ``HOLD``, and it acts on a step only in ``CONFIRM`` and
``TRACK``, where the enable is always high. Its own falls are therefore never
taken as a fault, while a stall from anywhere else between the copies and the
read pointers mutes 5 cycles after the stalled cycle plus ``G``. The check is
digital, so a drifting ADC clock cannot raise it. A fall in one copy only,
from an upset or a reset of that copy, is outvoted.

The feedback processor specification (section Fiducial) asks for 16 further
turns of history before ready. We wait for 17 markers after acquisition, because the read label can trail the ADC-side label
by up to 1,007 cycles, and with only 16 turns a few buckets at the largest trim
would still read a sample from before acquisition.

Worked example, continued from above. The unit loads the label at the marker in
cycle 5,009, which is a delay of 9, and holds the FIFO for 3 cycles. The next
marker arrives in cycle 6,012 with a delay of 12, reloads the label and enters
``CONFIRM``. Markers in cycles 7,012 to 10,012 complete the acquisition, and
ready follows at cycle 27,012.

RF monitor
----------

Each copy has a divide-by-8 counter clocked by ``rf_ref``. Its top bit toggles
every 40 ns and is sampled in ``clk_control`` through two flops, and a third
flop detects its edges. A plain toggle flop would run at 50 MHz, exactly the
control clock, and could look frozen for long stretches, so we take the top
bit of the divider instead. A silence counter per copy counts control cycles
without an edge, computed from the vote of the three counters, and the RF
counts as lost at 8 cycles (160 ns). With the RF present an edge is seen every
two cycles, three at most.

Detection time
~~~~~~~~~~~~~~

Two limits bound the detection time. The DAC must mute within one turn (10 us)
of the RF loss. The loss reaches the DAC in about 100 ns after detection (one
control cycle, two synchronizer stages, an input register and the mute
register in the bunch domain, then the vote and the ODDRX2F), so detection must
take at most 9.9 us. The bunch domain runs open loop from the RF loss until the
switch to the LO, and the full image is constrained at 110 MHz for the 100 MHz
bunch clock, a margin of 10% (100,000 ppm). We assume an open-loop drift of the
RF PLL of at most 500 ppm per microsecond (an assumed figure, not taken from a
data sheet), so the open-loop time must stay below 200 us. The longest allowed
detection time is therefore 9.9 us.

The design detects a loss in at most 280 ns: up to 40 ns for the last divider
edge, three control cycles to sample it, eight to count the silence and one for
the decision. The switch follows 160 ns later, so the PLL runs open loop for
about 0.45 us and drifts by about 220 ppm at the assumed rate. The RF loss case
of the testbench measures 203 ns to detection, 263 ns to the mute at the
``mute`` outputs, and 383 ns to the switch.

Reference switch
----------------

The sequencer runs in ``clk_control`` as a voted loop. It drives
``reference_on_lo`` (the DCSC select, 1 for the LO PLL's 100 MHz, voted in the
LUT in front of the DCSC) and ``bunch_hold`` (to be ORed into the raw bunch
reset by the top).

.. list-table:: Reference switch states
   :header-rows: 1

   * - State
     - Reference
     - ``bunch_hold``
     - Leaves when
   * - ``START``
     - unchanged
     - unchanged
     - after 16 cycles: to ``ON_LO`` if the select is on the LO, else to
       ``MUTE`` if the RF is lost, else to ``RELOCK`` if ``bunch_hold`` is set,
       else to ``RUN``
   * - ``RUN``
     - RF
     - 0
     - RF lost (to ``MUTE``)
   * - ``MUTE``
     - unchanged
     - unchanged, then 1 for the last 4 cycles
     - after 8 cycles (160 ns), to ``ON_LO``
   * - ``ON_LO``
     - LO
     - 1 for the first 4 cycles and the last 4 cycles, else 0
     - RF present without a break for 50,000 cycles (1 ms), to ``RELOCK``
   * - ``RELOCK``
     - RF
     - 1
     - RF lost (to ``MUTE``), or 500 cycles (10 us) passed and the lock has
       been high for 256 cycles (to ``RUN``)

The RF loss cause is active in every state except ``RUN``, so the host cannot
arm while the reference is off the RF or unknown. The acquisition drops to
``CLEAR`` in ``MUTE``, ``ON_LO`` and ``RELOCK``. The top holds the bunch domain
in reset while ``bunch_hold`` is set or the RF PLL is unlocked, so the unlock
cause would never be latched in the bunch domain. To avoid this, the unlock
cause stays active until the lock has been high for 1,024 cycles (20 us).

The DCSC can put a runt pulse on the bunch clock when it switches, and an EBR
port that is enabled at that moment can corrupt a word. The sequencer therefore
raises ``bunch_hold`` ``QUIET_CYCLES`` (4) control cycles before each switch of
the reference and keeps it for 4 cycles after a switch to the LO. The bunch
reset shuts both ports of every ``secded_ram``, so the block RAMs are disabled
for about 70 ns before the clock can glitch. The hold in ``MUTE`` starts 80 ns
after the loss is declared, which leaves time for the RF loss cause to be
latched first.

The select and ``bunch_hold`` take only the power-on reset. A control reset
restarts the rest of the sequencer in ``START``, which leaves both alone for 16
cycles while the RF monitor settles and then picks up from them. On the LO the
switch waits in ``ON_LO`` for 1 ms of steady RF as usual. On the RF with the RF
gone it goes through ``MUTE`` and its quiet cycles. A hold left over from
``MUTE`` or ``RELOCK`` with the RF present is finished in ``RELOCK``. Every
change of the select therefore follows the mute and the quiet cycles. For
example, a control reset while the RF is absent and the unit runs on the LO
leaves the DCSC on the LO and the bunch domain running, and the RF-loss cause
stays up.

The sequence on an RF loss is therefore: loss detected, RF cause and mute,
switch to the LO 160 ns later, bunch domain running on the LO while muted.
When the RF returns and stays for 1 ms, the reference switches back with the
bunch domain held in reset until the PLL has locked. The release of the bunch
reset starts the gearbox resynchronization request
(``gearbox_resync_copies``, a one-cycle pulse in the 32nd cycle after every
bunch reset) and the acquisition. The host arms once ready is reported. No
register or table is touched.

Bank swap
---------

The active bank is kept in ``clk_control`` (``bank_select``, cleared only by
the power-on reset), so a bunch reset reloads it. A swap request flips
``bank_select`` at once if no swap is pending and the bunch domain is out of
reset. ``bank_select`` crosses with one synchronizer per copy, and the
ADC-side label takes the new bank at its next bucket 0. The write and read
labels take it at their own bucket 0, so the bank travels with the labels. The
DAC end returns the bank of the label it outputs (``dac_bank``), and once that
bit has held the same value for four cycles the unit reports it back as the
confirmed bank. The swap is pending while ``bank_select`` differs from the
confirmed bank or the bunch domain is in reset, and a swap request while
pending is ignored. The register bank refuses table and coefficient writes
while ``swap_pending`` is set. A swap completes about one turn plus the trim
and the datapath latency after the request, at most about 21 us.

Mute
----

The mute latch, the latched causes and the mute-event count are held in three
copies in ``clk_bunch``. Every cause arrives as three copies, and each copy of
the mute logic registers and votes all three before it uses them, so one upset
in a cause can neither raise nor clear the mute.

.. list-table:: Mute causes
   :header-rows: 1

   * - Cause
     - Source
   * - RF loss (0)
     - reference switch not in ``RUN``, synchronized per copy
   * - RF PLL unlock (1)
     - lock low, or high for less than 20 us, synchronized per copy
   * - fiducial (2)
     - lost or misplaced marker in ``TRACK``
   * - FIFO latency (3)
     - wrong marker delay, a level step or a read enable fall in ``TRACK``
   * - FIFO flow (4)
     - ``fifo_flow_copies`` in ``TRACK``
   * - RAM double error (5)
     - ``ram_double_error_copies`` or ``foreign_double_error_copies``, both in
       clk_bunch
   * - interlock (6)
     - ``interlock_copies`` from the DAC end
   * - host (7)
     - a write to ``mute``, as a toggle per copy
   * - bunch reset (8)
     - each copy's own bunch reset, synchronized in that copy on the power-on
       reset

A cause sets the mute in the cycle after it is voted, and the mute copies drive
``mute_a``, ``mute_b`` and ``mute_c`` directly. A bunch reset sets the mute
copies asynchronously. Like the labels, each copy rebuilds its state from the
registered vote in two steps. The first step is the one that the copy computed
as its second step in the cycle before, so the copy keeps that step's causes,
count rise and arm decision in registers and applies them to the vote. Only the
newest step is worked out from the live inputs. The count increases by one in
every cycle in which at least one cause rises, so a second fault while muted
also changes it. The count is 16 bits wide and is cleared only by the power-on
reset, and so are the latched causes.

An arm carries the count that the host read. It crosses as a toggle per copy
with the count beside it (the toggle takes one synchronizer stage more, so the
count has settled when the toggle is seen). The bunch domain clears the mute
and the latched causes only if the count equals its own count, the unit is
ready and no cause is active. Otherwise the arm is dropped, and the status
still shows the unit muted. The bunch domain acts on an arm one cycle after its
toggle is seen, and checks the count, ready and the causes in that cycle. The
count that came with the arm has then been steady for a cycle, so its distance
from the mute count is registered ahead, and only the rises of the last two
cycles are added in the compare. A second arm within 80 ns of the first is
ignored. The register path cannot issue two operations that close together,
because each one waits for the round trip of its crossing.

The register bank checks a swap, arm or mute against the status of the cycle
before its strobe and answers the host at once. The control side here checks
the same request against a registered copy of ``bunch_in_reset`` and the
confirmed bank, which is that same cycle's view, so a request that the host saw
answered as done is never dropped on the control side. An arm can still be
dropped in the bunch domain when a mute latches after the host read the count,
which is the purpose of the count.

Status
------

``status_copies`` holds three copies of ``timing_status_t`` in
``clk_control``. The bunch-domain bits are synchronized per copy, and the count
crosses in Gray code and is converted back per copy.

.. list-table:: Status fields
   :header-rows: 1

   * - Field
     - Source
   * - ``ready``, ``acquired``
     - acquisition state
   * - ``armed``, ``muted``
     - mute latch (``armed`` is its inverse)
   * - ``rf_present``, ``rf_pll_locked``, ``reference_on_lo``
     - RF monitor and reference switch
   * - ``swap_pending``, ``active_bank``
     - bank selection and confirmed bank
   * - ``bunch_in_reset``
     - bunch reset, synchronized per copy
   * - ``mute_cause``, ``mute_count``
     - mute logic

The RF losses are counted in ``clk_control`` from the rising edges of each
copy's ``rf_lost``, in the voted loop of the host ports, and the count is
cleared only by the power-on reset (``rf_loss_count_copies``, 32 bits). The RF
monitor restarts as present after a control reset, so the count ignores it
while the switch is in ``START``, and a loss that spans a control reset is
counted once. The mute count is 16 bits wide and wraps, and the register bank
reads it zero-extended.

Other ports
-----------

.. list-table:: Ports of ``lfb_timing`` besides the labels and the FIFO control
   :header-rows: 1

   * - Port
     - Domain
     - Use
   * - ``bunch_reset_copies``
     - clk_bunch
     - registered domain reset of each copy, from its own synchronizer
   * - ``bunch_power_on_reset``
     - clk_bunch
     - power-on reset for the count and the causes
   * - ``control_reset``, ``control_power_on_reset``
     - clk_control
     - domain reset, and the power-on reset for the bank selection, the
       toggles, the reference select and ``bunch_hold``
   * - ``rf_ref``
     - own clock
     - RF reference, clocks the dividers only
   * - ``rf_pll_lock``
     - asynchronous
     - RF PLL lock, synchronized per copy
   * - ``reference_on_lo``, ``bunch_hold``
     - clk_control
     - DCSC select and bunch reset request, voted
   * - ``fiducial``
     - asynchronous
     - fiducial pin, captured per copy
   * - ``dac_bank``
     - clk_bunch
     - bank of the label at the DAC end
   * - ``interlock_copies``
     - clk_bunch
     - interlock inputs, synchronized per copy by the DAC end
   * - ``gearbox_resync_copies``
     - clk_bunch
     - one-cycle gearbox resynchronization request
   * - ``gearbox_busy_copies``
     - clk_bunch
     - the DAC end's sequence is running, ready is withheld meanwhile
   * - ``mute_a``, ``mute_b``, ``mute_c``
     - clk_bunch
     - mute copies for the vote in front of each ODDRX2F
   * - ``ram_double_error_copies``
     - clk_bunch
     - double-error flags of all bunch-domain RAMs, ORed per copy
   * - ``foreign_double_error_copies``
     - clk_bunch
     - double-error flags of the other domains, each synchronized per copy by
       the top before they are ORed
   * - ``config_copies``
     - clk_control
     - ``coarse_trim`` and ``fiducial_bucket`` (``timing_config_t``), changed
       only while muted
   * - ``swap_request_copies``, ``arm_request_copies``, ``host_mute_request_copies``
     - clk_control
     - one-cycle strobes from the register bank
   * - ``arm_count_copies``
     - clk_control
     - count carried by an arm, with its strobe
   * - ``status_copies``
     - clk_control
     - ``timing_status_t`` per copy
   * - ``rf_loss_count_copies``
     - clk_control
     - RF losses since power-on, per copy

Resets
------

Each domain reset is asserted asynchronously and released synchronously by the
top. The unit also takes a power-on reset synchronized to each of its two
domains. The top must assert every bit of ``bunch_reset_copies`` whenever the
power-on reset is asserted.

In the bunch domain every copy takes its own registered reset, bit ``i`` of
``bunch_reset_copies`` for copy ``i``. That bit clears the copy's acquisition
state, both label followers, its mute latch and start-up counter, and its
synchronizers of the control levels, the toggles and the fiducial. It also
goes into the bunch-reset cause and into ``bunch_in_reset`` of the same copy
only. If one copy's reset is set alone, for example by an upset in its
synchronizer, that copy restarts and is outvoted by the other two. It is
repaired from their registered vote within a few cycles, once its input
registers and fiducial offsets have refilled. No voted label, FIFO control,
mute or count changes. The copies may also leave a real reset a cycle apart,
which the same repair is meant to absorb, but no test releases them apart.

.. list-table:: One domain reset alone
   :header-rows: 1

   * - Reset
     - Effect on the unit
   * - ``bunch_reset_copies``, all three
     - The mute is set at once and the bunch reset is latched as a cause, and
       the count rises by one after the release. Labels restart from 0, the
       acquisition restarts with a FIFO clear, and the bank is reloaded from
       ``bank_select``. The gearbox resynchronization is requested. Swap and
       arm requests are refused while ``bunch_in_reset`` is set, and toggles
       that changed during the reset are absorbed without effect. The count
       and the latched causes survive.
   * - ``control_reset``
     - The RF monitor is blind, so the switch restarts in ``START`` and the RF
       loss and unlock causes mute the DAC. The reference select and
       ``bunch_hold`` stay as they were, and the sequence resumes from them
       after 16 cycles. The bunch domain keeps its labels and acquisition. The
       bank selection and the arm and mute toggles survive, and requests are
       refused during the reset. The status reads its reset values until the
       synchronizers refill.
   * - ADC domain
     - Not a port of this unit. The FIFO clears both pointers, the marker
       delay changes, and the unit mutes (FIFO latency or fiducial) and
       realigns. The front end should report its write side in reset through
       ``fifo_flow_copies``.

Verification
------------

The testbench ``tests/timing/tb_timing.sv`` runs one case per run under
Verilator with behavioural clocks, a PLL lock model, a fiducial generator and a
queue model of the ADC FIFO. A second testbench (``tb_timing_rules.sv``) puts
the real ADC capture and FIFO in front of the unit, and a third
(``tb_timing_copy_reset.sv``) drives the three reset copies apart. ``make
test-timing`` runs every case of all three and ends with the count of passed
and failed cases. ``make test-timing-faults`` plants one fault for each case
of the first testbench (listed in ``tests/cases/timing/planted_faults.txt``)
and requires each case to fail on its fault.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Checks
   * - ``acquire``
     - ready after power-up, marker delay 12, ``fe_label`` at the marker, write
       and read labels 8 and ``D`` cycles behind, copies equal
   * - ``missing_fiducial``
     - one fiducial skipped mutes within one turn with cause 2
   * - ``moved_fiducial``
     - fiducial one bucket later mutes with cause 2, then reacquires
   * - ``latency_change``
     - one extra FIFO entry mutes with cause 3
   * - ``mute_causes``
     - double errors of both kinds, interlock, host, FIFO overflow, bunch reset
       and PLL unlock each mute within one turn with their cause
   * - ``upset``
     - one mute copy raised or cleared changes no vote and is repaired, one
       count copy is repaired, one copy of the ADC-side and of the read label
       is repaired within two cycles without a change of the voted label, one
       marker copy wrong for a turn does nothing
   * - ``stale_arm``
     - arms with an older, newer, or unseen count are refused
   * - ``swap``
     - bank flips at bucket 0, travels with write and read labels, second
       swap refused while pending, pending clears after the DAC end switched
   * - ``rf_loss``
     - detection, mute and switch times against 9.9 us and one turn, no
       switch back after a short return, switch back after 1 ms, bunch reset
       until lock, gearbox request, reacquisition and arm
   * - ``trim_2``, ``trim_999``
     - read label exactly ``D`` cycles behind the write label over two turns
   * - ``control_reset``
     - mute on a control reset, bunch domain undisturbed, arm afterwards
   * - ``adc_restart``
     - FIFO emptied in mid-traffic mutes with cause 3 and realigns
   * - ``latency_slip``
     - no mute over six turns of ADC phase wander, then a lost and an extra
       ADC edge at nine points of the turn each mute within one turn with
       cause 3 and realign
   * - ``latency_slip_crossing``
     - with the band closed by a drift across the bunch clock's rising edge
       and back, an extra edge drifting later and a lost edge drifting
       earlier, each at eleven ADC phases from 10 ps before to 10 ps after
       that edge and a few cycles after the marker entered the FIFO, mute
       within one turn with cause 3. On the RTL of ``5569e6d``, before the
       band, 8 of these 22 slips muted only at the next marker, 1,009 cycles
       after the slip
   * - ``latency_slip_first_crossing``
     - the same extra edges at the ADC edge's first passage since the read
       started. The slip that meets the passage mutes at the next marker,
       the others within one turn. The limit checked is the next marker
       (1,024 cycles), because this case misses the one-turn target
   * - ``latency_drift_limit``
     - a drift across the rising edge and back is allowed, and a drift on
       past the falling edge mutes with cause 3 within 40 cycles of passing
       it (9 measured)
   * - ``band_upset``
     - upsets in one copy's band and in one copy's register of another
       copy's band, seven bits: no mute, the copies agree again within 50
       cycles, and a slip at the crossing still mutes within one turn
   * - ``latency_stall``
     - a one-cycle stall of the FIFO read at the same nine points mutes within
       one turn with cause 3 and realigns
   * - ``control_reset_switch``
     - control resets around four RF losses, every reference switch muted and
       quiet, each loss counted once
   * - ``copy_reset``
     - one copy's reset set for one cycle at buckets 500, 999 and the fiducial
       bucket, for each copy: no voted label jump, FIFO clear or hold, mute,
       count rise or bunch-reset cause. All three together mute.

Each of the four cases added with the band was seen to fail once on a wrong
design, built by hand from a copy of the RTL outside the repository. On the
ADC FIFO of ``5569e6d``, without the band, ``latency_slip_crossing`` failed 8
of its 156 checks and ``latency_drift_limit`` 3 of 8 (no mute at all). With
each copy's band formed from its own band instead of the vote,
``band_upset`` failed on copies that stayed apart and on a mute. With the
acquisition blind to a marker's delay, ``latency_slip_first_crossing`` failed
on the missing latency cause.

Out-of-context closure
----------------------

Out of context (``make ooc UNIT=lfb_timing``, target 133 MHz) the unit routes
as follows. In ``94417a9`` the level step entered both steps of the
acquisition, and its worst path was 8.0 ns through eight LUTs. ``0a2fc22``
took it out of the second step. The current RTL gives each copy its own bunch
reset, which leaves the logic as it was but splits the one reset net into
three. The ``0a2fc22`` figures were run again on the parent of that change with
the same tools and came out the same.

.. list-table:: Out-of-context results, ``clk_bunch`` unless marked
   :header-rows: 1

   * - Seed
     - ``94417a9``
     - ``0a2fc22``
     - current
     - current, ``clk_control``
   * - 1
     - 125.1 MHz
     - 147.0 MHz
     - 142.3 MHz
     - 170.2 MHz
   * - 2
     - 127.7 MHz
     - 152.3 MHz
     - 137.3 MHz
     - 171.9 MHz

nextpnr counts 4,334 LUT4 with the carry halves (4,328 before) and 3,726
flip-flops, as before. On seed 1 the worst bunch path still ends in the next
state of an acquisition copy, 7.03 ns through seven LUTs of which 5.37 ns is
routing, against 6.80 ns before. The loss is in the routing of the same
logic, and both seeds still meet 133 MHz.

These runs used HeAP. With the image's static placer, which ``make ooc`` now
uses, the unit routes at 137.95 MHz on ``clk_bunch`` on seed 1 at
``c261efa`` (run record Units out of context with the static placer), and at
142.69 MHz on ``clk_bunch`` and 164.99 MHz on ``clk_control`` at ``53b26f9``.
The FIFO level check lives in the ADC capture, outside this unit.

Limitations
-----------

The fiducial must keep clear of the setup and hold window of both
``clk_bunch`` and ``adc_clk``, because a capture that moves by one cycle reads
as a FIFO latency change and mutes. The RF monitor checks presence only, so an
RF at a wrong frequency is left to the PLL lock. ``dac_bank`` is a single
datapath bit, and the four-cycle filter keeps one upset in it from confirming
a swap early.
