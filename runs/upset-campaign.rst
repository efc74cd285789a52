Upset campaign
==============

This run checks the requirement that 10,000 random single upsets in protected
registers and RAM words change no output sample. We flip one bit at a random
time in a top-level simulation of ``lfb_top`` and compare every DAC sample
with a run that takes no upset. All 10,000 upsets of the full draw left every
sample unchanged, and so did a further 2,000 drawn from the protected flops
alone. The campaign was seen to fail on a datapath register outside the
copies and on a scratch build whose voters were broken.

The runs used the RTL of commit ``b3b8c51``, Verilator 5.046 and Yosys 0.69.
The full draw ran with the campaign tool of commit ``fc7bc30``, and the
flop-only draw, the short draw of 240 and the scratch build with ``2ff694b``,
which adds only the options for those draws.

A later run put one upset on every protected flop bit, each at its own random
time in a window of 25 turns (``make campaign-every-flop``, RTL of
``208b9df``, tool of ``1e15fab``, 8 children, 4,227 s). Of the 25,596 upsets
25,595 changed no sample, none changed a sample, and one gave no verdict: the
flip of ``register_bank.copy_a.op_state[23]`` (bit 23 of the held table
request's data, a register of the 50 MHz control domain) at 150.780350 us
into the window did not hold for 1 ps, so the tool marked the run failed, as
it must. We take it that the flip fell within 1 ps before a control clock
edge, which loaded the register anew, but this was reasoned from the tool's
rule and not traced in the simulation. The 10 self-check upsets changed
samples, as they must.

Method
------

The testbench is the top-level testbench itself, instantiated inside
``tb_campaign``, so the unit is configured through its pins as in the
top-level cases. The case ``tests/cases/campaign/window.case`` loads the
coefficients and the tables of all 1,000 bunches, swaps, arms and then keeps
up register reads and writes (scratch, inactive-bank table words and
coefficients) while every turn is compared with the bit-exact model. The
window opens 20 us after the first non-zero DAC sample, at 5,042 us of
simulated time.

At the time of each upset the simulator process forks. The child flips its
bit through a generated hierarchical hook, checks that the bit changed and
still holds 1 ps later, runs 3 more turns and writes the DAC samples (with
``amp_enable``) of those turns by 2.5 ns slot. The parent never takes an
upset, so it is the upset-free run, and it compares each child slot by slot
once its own trace has reached the child's last slot. Three turns cover the
repair of a copy (a few cycles), a pass of a coefficient sweep (at most
0.48 us), the read and write-back of every active table word and history
word (one turn) and the output of every bunch after the upset. The
inactive-bank sweep (about 11 us) also fits, but a word in the inactive bank
is never read by the datapath inside the window.

Every run also draws 10 upsets in ``dac.trimmed``, a datapath register of the
DAC gearbox outside the copies, and each of them must change a sample. This
keeps a known bad input in every run, including the short draw in CI.

Population
----------

We take the population from the RTL as Yosys elaborates it (``read_slang
--keep-hierarchy``, ``proc``), before optimization. Every flop bit inside an
instance named ``copy_a``, ``copy_b`` or ``copy_c`` at any depth is included,
and every bit (data and check bits) of every word of every SECDED RAM. The ADC
FIFO's LUT RAM contributes its three marker columns. Its sample columns are
datapath with one copy and are left out. Each flop bit maps to exactly one RTL
variable and bit, and the tool stops if one does not. We did not draw from
the synthesized netlist, because 12,777 of its 25,158 copy flops sit on nets
that carry no RTL name after mapping, so they cannot be traced back to a bit
to flip. The netlist only serves to check the counts below.

.. list-table:: Protected flop bits per unit and upsets drawn
   :header-rows: 1

   * - Unit
     - Flop bits (A + B + C)
     - Full draw
     - Flop-only draw
   * - bunch timing
     - 4,095
     - 52
     - 303
   * - ADC capture
     - 399
     - 10
     - 25
   * - front end
     - 1,227
     - 14
     - 95
   * - filter bank
     - 3,255
     - 46
     - 241
   * - equalizer
     - 3,003
     - 52
     - 238
   * - synthesizer
     - 3,198
     - 42
     - 249
   * - DAC gearing
     - 93
     - 2
     - 3
   * - register path
     - 5,439
     - 62
     - 441
   * - register bank and error counters
     - 4,653
     - 49
     - 382
   * - clocks and resets
     - 234
     - 4
     - 23
   * - total
     - 25,596
     - 333
     - 2,000

.. list-table:: Population per kind of state and upsets drawn
   :header-rows: 1

   * - Kind
     - Bits
     - Full draw
     - Flop-only draw
   * - coefficient word
     - 6,264
     - 85
     - 479
   * - configuration register
     - 450
     - 3
     - 52
   * - state machine
     - 3,126
     - 32
     - 253
   * - counter
     - 1,386
     - 22
     - 122
   * - FIFO pointer
     - 147
     - 5
     - 6
   * - synchronizer
     - 2,019
     - 28
     - 161
   * - mute and cause flags
     - 333
     - 11
     - 32
   * - repair register (registered copy of the other copies)
     - 6,891
     - 81
     - 524
   * - other control register
     - 4,980
     - 66
     - 371
   * - RAM word bit, history (16 lanes of 1,000 x 22)
     - 352,000
     - 4,957
     - 
   * - RAM word bit, front-end table (2,048 x 39)
     - 79,872
     - 1,103
     - 
   * - RAM word bit, gain table (2,048 x 22)
     - 45,056
     - 619
     - 
   * - RAM word bit, phasor table (2,048 x 39)
     - 79,872
     - 1,170
     - 
   * - RAM word bit, receive buffer (4,096 x 13)
     - 53,248
     - 738
     - 
   * - RAM word bit, transmit buffer (6,144 x 13)
     - 79,872
     - 1,080
     - 
   * - RAM word bit, ADC FIFO markers (16 x 3)
     - 48
     - 0
     - 
   * - total
     - 715,564
     - 10,000
     - 2,000

A "repair register" is the register in which a copy-and-repair copy holds the
other two copies' state of the last cycle. Counters include the sweep and slot
pointers of the frame buffers, which are built as counters. The table arrays
hold 1,024 words per bank, so 24 unused words of each bank are in the
population (4,800 bits).

The synthesized netlist of the same RTL has the same 381 copy instances, with
25,158 TRELLIS_FF against 25,596 flop bits in the RTL. The 16 kinds of copy
below differ, the other 111 match exactly.

.. list-table:: Copies whose flop count differs (per copy)
   :header-rows: 1

   * - Instance
     - RTL bits
     - TRELLIS_FF
   * - ``timing.read_labels``, ``timing.write_labels``
     - 193
     - 150
   * - ``timing.acquire``
     - 480
     - 449
   * - ``timing.mute``
     - 239
     - 235
   * - ``timing.reference_switch``
     - 39
     - 37
   * - ``front_end.front_end_table``, ``equalizer.phasor_table``
     - 179
     - 173
   * - ``filter_bank.gain_table``
     - 147
     - 141
   * - ``front_end.coefficients``
     - 167
     - 163
   * - ``adc_capture.fifo.read_side``
     - 72
     - 71
   * - ``adc_capture.fifo.write_side``
     - 37
     - 36
   * - the four frame-buffer ports
     - 114 or 119
     - 113 or 118
   * - ``register_path.mac_rx``
     - 46
     - 51

We did not trace the difference flop by flop. Yosys drops flops that it finds
constant and merges identical ones, which lowers the count, and it re-encodes
state machines, which is the likely reason that the receive MAC has more flops
in the netlist than in the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Upsets
     - Same
     - Changed
     - No verdict
     - Self-check changed
     - Wall time
   * - full draw (``make campaign``, 6 children)
     - 10,000
     - 10,000
     - 0
     - 0
     - 10 of 10
     - 1,491 s
   * - flop-only draw (``make campaign-flops``, 4 children)
     - 2,000
     - 2,000
     - 0
     - 0
     - 10 of 10
     - 536 s
   * - short draw (``make campaign-short``, 2 children)
     - 240
     - 240
     - 0
     - 0
     - 10 of 10
     - 252 s

No upset in protected state changed a sample, so there are no findings to
list. The upset-free run passed its own comparison with the model in every
run (``PASS campaign (9246 checks)``). The warm-up up to the window takes
about 2.5 minutes, and a child about one CPU second. A first short draw of
300 upsets took 316 s, so the make target draws 240, which took 252 s (4 min
17 s with the make steps and the population).

From the record of the full draw::

    upsets drawn          10000 (seed 1, window 25 turns, 3 turns after each upset, 6 jobs)
    wall time             1491 s, simulator exit 0
    upset-free run        matches the model (PASS)
    verdicts             same 10000
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 10000 of 10000 upsets changed no sample, 0 changed samples, 0 gave no verdict

Seen to fail
------------

Each run carries its own bad input, the 10 self-check upsets in
``dac.trimmed``. All 10 changed samples in every run, for example upset 10000
of the full draw, which changed one sample 10 slots after the flip (got
``0x7eef``, expected ``0x7fef``, with ``amp_enable`` in bit 14). Were the comparison blind, these would be
``same`` and the run would fail.

We also built the campaign once from a scratch copy of the tree in which
``vote3`` returns its first input (``assign y = a;``), so every voter built
from it follows copy A, and drew 40 upsets from the flops of the A copies
alone (4-turn window, 2 children). The campaign failed as it must::

    CHANGED upset 8 control_ded_sync.copy_a.chain[0] at 0.910516 us: 11988 samples differ, first 12 slots after the upset (got 0x3f8a, expected 0x7f8a)
    CHANGED upset 25 synthesizer.coefficients.copy_a.stored[781] at 27.222934 us: 9 samples differ, first 78 slots after the upset (got 0x7f94, expected 0x7f95)
    CHANGED upset 27 equalizer.coefficients.copy_a.stored[465] at 17.978430 us: 132 samples differ, first 77 slots after the upset (got 0x4055, expected 0x4056)
    CHANGED upset 32 synthesizer.coefficients.copy_a.stored[441] at 26.502891 us: 5 samples differ, first 51 slots after the upset (got 0x405f, expected 0x4060)
    FAIL upset campaign: 36 of 40 upsets changed no sample, 4 changed samples, 0 gave no verdict

The first one is a double-error flag that the broken voter passes to the
mute, so ``amp_enable`` (bit 14) falls and stays low. The other three are
coefficient words whose vote next to the multipliers now follows copy A.
Only 4 of the 40 were seen, because much of the voting is written inline
rather than with ``vote3`` and many A flops do not reach a sample within 3
turns. The scratch tree was not committed.

Run with the post-mortem buffer and the recorder in the image
------------------------------------------------------------

Once both units were in the image, ``make campaign`` was run again on the
RTL of ``c261efa``. The tool now lists the post-mortem RAM and the recorder
FIFO and stops if a RAM of its list is missing from the image. From its
record::

    upsets drawn          10000 (seed 1, window 25 turns, 3 turns after each upset, 6 jobs)
    wall time             3301 s, simulator exit 0
    protected flops       32913 (copy A 10971, copy B 10971, copy C 10971)
    verdicts             same 10000
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 10000 of 10000 upsets changed no sample, 0 changed samples, 0 gave no verdict

.. list-table:: Draws of the second full run
   :header-rows: 1

   * - State
     - Bits
     - Drawn
   * - protected flops (every unit)
     - 32,913
     - 218
   * - post-mortem buffer copies, recorder copies
     - 1,287 and 4,494
     - 10 and 23
   * - post-mortem RAM
     - 638,976
     - 4,523
   * - recorder FIFO
     - 39,936
     - 271
   * - history, front-end, gain and phasor tables
     - 556,800
     - 4,044
   * - receive and transmit buffer
     - 133,120
     - 943
   * - ADC FIFO markers
     - 48
     - 1

No upset changed a sample. The window is 25 turns of steady operation, in
which the post-mortem buffer records and is never frozen, and the window case
does not start the recorder, so the recorder's upsets fell on an idle
recorder with its SDRAM refreshed.

Not covered
-----------

- A uniform draw puts only about 3.6 % of the upsets in flops, so the full draw
  reached 333 of 25,596 flop bits. The flop-only draw adds 2,000, and most
  flop bits have still never been upset.
- Upsets are applied to RTL variables. Where the netlist holds one flop for
  several identical RTL flops, a real upset changes all of them at once, and
  the re-encoded state machine of the receive MAC has states that the RTL
  cannot reach.
- The window is steady operation with register traffic. No bank swap, reset,
  RF loss, reference switch or fiducial acquisition falls inside it, so
  upsets during those sequences, and inactive-bank table words that become
  active before the sweep reaches them, are not exercised.
- Only the DAC pins and ``amp_enable`` are compared. Register replies, the
  error counters and the state of the copies at the end of a child are not,
  so an upset that leaves a copy unrepaired without changing a sample in 3
  turns would pass.
- Only single upsets are drawn. The ADC FIFO marker columns (48 bits) were
  not drawn in the first run and once in the second.
- In the first run the post-mortem buffer, the recorder FIFO and the SDRAM
  controller were not built. The second run draws them, but with the buffer
  recording and the recorder idle, and every-flop was not run again with them.
