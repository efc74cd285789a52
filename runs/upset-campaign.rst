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
it must. A later trace showed that the flip and a control clock edge fell in
the same time step (section Every flop bit with the placement fix). The 10
self-check upsets changed samples, as they must.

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
still holds just before the next edge of its own clock (1 ps later in the
runs before the placement fix), runs 3 more turns and writes the DAC samples (with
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
-------------------------------------------------------------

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

Every flop bit with the placement fix
-------------------------------------

Cause of the flip that did not hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw puts every upset on the 1 ps grid, 0.1 to 9.9 ns into a bunch cycle,
which keeps it clear of the rising bunch edge only. The control clock comes
from the LO PLL, and in simulation its period is 19.999 ns, so its edge walks
through the bunch cycles by 1 ps every 20 ns and falls exactly on a drawn
instant about once in 20,000 control-domain upsets. The SDRAM and Ethernet
clocks and the falling bunch edge can meet a drawn instant in the same way.

We ran upset 10124 of the earlier every-flop draw alone, on the RTL of
``208b9df`` with the tool of ``1e15fab``, in a scratch copy of
``tb_campaign`` that logs the bit and the control clock edges around the
flip (not committed). The window opened at 5,041.950 us, so the flip was due
at 5,192,730,350 ps, and a control edge fell in that time step::

    5192730350 child starts, control edges 259644, last 5192710351, one before 5192690352
    5192730350 op_next[23] 1 op_voted[23] 1
    5192730350 flipped 1 -> 0
    5192730350 op_state[23] now 1, edges 259645, last control edge 5192730350
    5192730351 +1 ps read 1, control edges 259645, last 5192730350

The child ran first in that time step and cleared the bit. The edge then
loaded ``op_next``, which the vote of the three copies still held at 1, so
the copy was repaired before any logic had seen the flip. The check read 1
after 1 ps and reported ``not_held``. The verdict was right, but the
upset itself had never been applied, and which of the two ran first was up
to the scheduler.

Fix
~~~

The population now names the clock that can overwrite each bit. For a flop
this is its own clock pin with its edge, followed up the hierarchy to a named
net, and for a RAM word it is every write clock of the array. The image has
nine such clock edges, and the hooks file tracks the last edge and the period
of each. A child moves its flip forward in 20 ps steps while the next
predicted edge of the bit's clocks is less than 50 ps away or one of them
falls in the current time step. After the flip it waits until 25 ps before
that edge and requires the bit to be still flipped with no edge of its clocks
seen in between. The drawn bit and bunch cycle stay as drawn. A flip that
finds no clear instant within 1 ns fails with the new verdict ``not_placed``,
and a flip that is overwritten early still fails as ``not_held``. The fix is
in commit ``4970a50``.

We ran upset 10124 again on the same old RTL with the fixed tool and
testbench (scratch tree, with the two RAMs that the old image lacks taken out
of the tool's list). The child moved the flip by one step of 20 ps and the
upset gave ``same``. The scratch build still rounded the move up by 1 ps, so
its results line shows 21. Given the same upset with a wrong clock (the
rising bunch edge instead of the control edge), the child flipped the bit in
the time step of the control edge again, and the read-back before the next
bunch edge gave ``not_held``, as it must::

    10124 same -1 0 0 0 21
    10125 not_held -1 0 4 0 -1

The short draw on ``4970a50`` moved 1 of its 240 flips (a recorder FIFO word,
by 20 ps), and all 240 gave ``same`` with 10 of 10 self-check upsets changed.
That run still failed, because the build machine was loaded and the
simulator passed the target's 900 s limit before the upset-free run had
finished its case (warm-up about 7 minutes, children 3 to 7 s each).

Population of the current image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make campaign-every-flop CAMPAIGN_JOBS=4`` was started on the RTL of
``c5652af`` (RTL unchanged since ``932d7a8``) with the tool of ``6f6b75e``.
It puts one upset on each of the 33,348 protected flop bits (11,116 per
copy), each at its own random time in 25 turns, plus the 10 self-check
upsets.

.. list-table:: Protected flop bits per unit
   :header-rows: 1

   * - Unit
     - Flop bits (A + B + C)
   * - bunch timing
     - 4,095
   * - ADC capture
     - 405
   * - front end
     - 1,260
   * - filter bank
     - 3,288
   * - equalizer
     - 3,036
   * - synthesizer
     - 3,198
   * - DAC gearing
     - 93
   * - post-mortem buffer
     - 1,287
   * - transient recorder
     - 4,830
   * - register path
     - 5,931
   * - register bank and error counters
     - 5,682
   * - clocks and resets
     - 243
   * - total
     - 33,348

.. list-table:: Protected flop bits per kind of state
   :header-rows: 1

   * - Kind
     - Flop bits
   * - coefficient word
     - 6,264
   * - configuration register
     - 450
   * - state machine
     - 1,551
   * - counter
     - 1,812
   * - FIFO pointer
     - 279
   * - synchronizer
     - 2,718
   * - mute and cause flags
     - 354
   * - repair register
     - 10,122
   * - other control register
     - 9,798

.. list-table:: Protected flop bits per clock edge
   :header-rows: 1

   * - Clock edge
     - Flop bits
   * - rising ``clk_bunch``
     - 18,666
   * - falling ``clk_bunch``
     - 90
   * - ``clk_control``
     - 6,939
   * - ``clk_sdram``
     - 3,612
   * - ``clk_eth_tx``
     - 1,959
   * - ``rgmii_rxc``
     - 1,896
   * - ``adc_clk``
     - 168
   * - ``clocks.clk_reference``, ``rf_ref``
     - 9 and 9

The kinds follow the tool's rule on module and variable names. In the
register path only 12 bits sit in variables named ``state``, against 1,866
at ``208b9df``, so most of its state now counts as other control registers.

Results
~~~~~~~

When this record was committed the run was still going. It had forked
11,329 of the 33,358 upsets in time order, and the upset-free run had
compared 7,305 of them. All 7,302 compared flop upsets gave ``same``, none
changed a sample or ``amp_enable``, and none gave no verdict. Seventeen flips were
moved clear of a clock edge, the largest by 60 ps, so every upset stayed
in its drawn bunch cycle. The three self-check upsets compared so far all
changed samples.

On four jobs the run advanced by about 1.3 upsets per second while the
build machine was lightly loaded and by about 0.55 while it was busy, so the
whole run takes seven to seventeen hours. Its record goes to
``build/campaign/every_flop/record.txt``. The run ended when the build
machine stopped, after 7,445 of its upsets had been compared (the 7,442 flop
upsets all ``same`` and the three self-check upsets all ``changed``). It left
no record and was not restarted, so the figures above are its last ones.

.. list-table:: Every-flop runs before and after the placement fix
   :header-rows: 1

   * - 
     - Before
     - After (partial)
   * - RTL
     - ``208b9df``
     - ``c5652af``
   * - Tool
     - ``1e15fab``
     - ``6f6b75e``
   * - Flop bits
     - 25,596
     - 33,348
   * - Children at a time
     - 8
     - 4
   * - Compared
     - 25,596
     - 7,302
   * - Same
     - 25,595
     - 7,302
   * - Changed a sample
     - 0
     - 0
   * - No verdict
     - 1 (``not_held``)
     - 0
   * - Flips moved clear of an edge
     - not done
     - 17, at most 60 ps
   * - Wall time
     - 4,227 s
     - still running

Every flop bit of the changed units
-----------------------------------

Cause
~~~~~

Since ``c5652af`` the register engine and the register bank form their next
state once, from the vote of their three copies, and the copies
(``lfb_register_engine_state``, ``lfb_register_bank_state``) now hold only
the registered state. Every SECDED RAM port decodes its output word once and
keeps only its double-error flags in three copies (``secded_ram_check``). The
error counters, the frozen reader and the recorder stream are new. The
every-flop population has grown to 35,247 flop bits (11,749 per copy), and a
run over all of them would take 7 to 17 hours, which we did not have. So we
gave ``campaign-every-flop`` a selection (``CAMPAIGN_SELECT``, tool of
``ebca0d1``) and ran it over the flops of these units alone.

Selection
~~~~~~~~~

A pattern selects a flop bit when it matches the bit's RTL path or the name
of the module that holds it. The tool prints the bits of each pattern and
stops when one of them selects nothing. The run used these patterns:

.. list-table:: Selected flop bits (A + B + C)
   :header-rows: 1

   * - Unit
     - Patterns
     - Flop bits
   * - register engine copies
     - ``lfb_register_engine_state``
     - 2,397
   * - register bank copies
     - ``lfb_register_bank_state``
     - 1,356
   * - RAM port checks (the 20 ``secded_ram`` instances)
     - ``secded_ram_check``
     - 240
   * - recorder stream
     - ``recorder.stream.*``
     - 312
   * - stream state of the SDRAM controller copies
     - ``recorder.controller.copy_?.`` followed by ``state``, ``state_seen``,
       ``inputs_seen``, ``stream*``, ``issued_counter.*`` and
       ``count_register.*``
     - 597
   * - frozen reader
     - ``frozen_reader.*``
     - 615
   * - error counter copies
     - ``error_counters.*``
     - 348
   * - error event toggles
     - ``*_error_events.*``
     - 75
   * - total
     -
     - 5,940

The stream fields of the SDRAM controller (``stream_pending``,
``stream_refused``, ``stream_hold``) sit in the packed word ``state`` with
the rest of the controller state, and the population sees that word as one
variable. We therefore took ``state``, its registered copies of the other
copies (``state_seen``) and the registered inputs (``inputs_seen``) whole,
which is 378 bits, of which 72 are stream fields or stream inputs.

The other 29,307 flop bits were left out. Among them are three groups that
also changed since ``c5652af``:

- the four frame-buffer ports and the transmit MAC (2,964 and 447 bits),
  changed for the transmit buffer's four byte lanes, the frozen reader and
  the error counters,
- the repair watches that the error counters added to the copy-and-repair
  registers of nine units, which sit inside the copies of those units,
- the rest of the SDRAM controller copies (1,662 bits, the address, position,
  slot, refresh, power and post-turn counters, the pin delay line and four
  single flags).

The error counters' own words live in a SECDED block RAM (2,304 bits), which
an every-flop run does not touch.

Estimate
~~~~~~~~

A short run over ``secded_ram_check`` alone (240 flop bits and the 10
self-check upsets, 5 jobs) took 798 s. About seven minutes of it were the
warm-up before the window, about 150 s the 250 children, and the rest the
upset-free case after the window. That is about 1.7 upsets per second, and
earlier every-flop runs saw rates as low as 0.55 per second on four jobs of a
busy machine. The 5,950 upsets of the full selection were thus expected to
take between about 70 minutes and 2.5 hours, which fits, so we kept the whole
selection and set the wall-clock limit to 9,600 s.

Results
~~~~~~~

``make campaign-every-flop CAMPAIGN_JOBS=5 CAMPAIGN_EVERY_LIMIT=9600`` with
the patterns above ran on the RTL of ``658b383`` (unchanged up to
``5569e6d``) with the tool of ``ebca0d1``. Every one of the 5,940 upsets left
every DAC sample and ``amp_enable`` unchanged, and the 10 self-check upsets
all changed samples. No upset changed a sample, so there is nothing to trace.
From the record::

    upsets drawn          5940, one on every flop bit of the selection (seed 1, window 25 turns, 3 turns after each upset, 5 jobs)
    wall time             4898 s, simulator exit 0
    upset-free run        matches the model (PASS)
    flips moved clear of a clock edge: 19 of 5940, largest move 60 ps
    verdicts             same 5940
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 5940 of 5940 upsets changed no sample, 0 changed samples, 0 gave no verdict

.. list-table:: Verdicts per unit
   :header-rows: 1

   * - Unit
     - Upsets
     - Same
     - Changed
     - No verdict
   * - register engine copies
     - 2,397
     - 2,397
     - 0
     - 0
   * - register bank copies
     - 1,356
     - 1,356
     - 0
     - 0
   * - RAM port checks
     - 240
     - 240
     - 0
     - 0
   * - recorder stream
     - 312
     - 312
     - 0
     - 0
   * - stream state of the SDRAM controller copies
     - 597
     - 597
     - 0
     - 0
   * - frozen reader
     - 615
     - 615
     - 0
     - 0
   * - error counter copies
     - 348
     - 348
     - 0
     - 0
   * - error event toggles
     - 75
     - 75
     - 0
     - 0
   * - total
     - 5,940
     - 5,940
     - 0
     - 0

.. list-table:: Upsets per kind of state and clock edge
   :header-rows: 1

   * - Kind
     - Upsets
   * - configuration register
     - 450
   * - state machine
     - 1,107
   * - counter
     - 138
   * - synchronizer
     - 294
   * - mute and cause flags
     - 240
   * - repair register
     - 933
   * - other control register
     - 2,778
   * - on ``clk_control`` / ``clk_sdram`` / ``clk_bunch`` (rising and falling)
     - 4,410 / 726 / 783
   * - on ``adc_clk``, ``rgmii_rxc`` and ``clk_eth_tx``
     - 3, 9 and 9

Every upset in this section was ``same``, so the split by kind and clock only
shows where the upsets fell. The engine copies hold their state in two
variables (``held`` and ``kept``), which the tool counts as other control
registers. The kinds of the bank copies are configuration (``config_state``),
state machine (``op_state``, ``commit_state``, ``port_state`` and
``strobe_state``) and repair register (``seen``). The tool's name rule also
puts the registered reset of each engine and bank copy (``reset_seen``) among
the repair registers.

The 5,950 children took about 72 minutes after a warm-up of about 7 minutes,
which is about 1.4 upsets per second on 5 jobs, with a load average of 12 to
19 on the 15 cores of the build machine.

The draw without a selection still works as before. ``make campaign-short``
on the same RTL with the tool of ``ebca0d1`` passed with 240 of 240 upsets
``same`` and the self-check 10 of 10, in 1,274 s on 2 jobs.

.. list-table:: Every-flop runs on ``c5652af`` and on the changed units
   :header-rows: 1

   * -
     - ``c5652af``, whole population
     - ``658b383``, changed units
   * - Tool
     - ``6f6b75e``
     - ``ebca0d1``
   * - Flop bits in the population
     - 33,348
     - 35,247
   * - Flop bits upset
     - 7,442 of 33,348 compared
     - 5,940 of 5,940 selected
   * - Children at a time
     - 4
     - 5
   * - Same
     - 7,442
     - 5,940
   * - Changed a sample
     - 0
     - 0
   * - No verdict
     - 0
     - 0
   * - Self-check caught
     - 3 of 3 compared
     - 10 of 10
   * - Wall time
     - stopped with the build machine
     - 4,898 s

Seen to fail
~~~~~~~~~~~~

The selection was given one pattern that selects nothing
(``register_engine.copy_?.*``, where the engine instance is
``register_path.engine``). The run stopped before the simulator started, and
make failed::

    selection:   1356 flop bits  lfb_register_bank_state
    selection:      0 flop bits  register_engine.copy_?.*
    selection: 1356 of 35247 protected flop bits in 24 variables
    error: no protected flop bit matches register_engine.copy_?.*
    make: *** [tests/campaign/campaign.mk:81: campaign-every-flop] Error 1

The 10 self-check upsets in ``dac.trimmed`` are the run's own bad input, and
all 10 changed samples.

Not covered by this run
~~~~~~~~~~~~~~~~~~~~~~~

- The window case makes no long block read, does not start the recorder and
  reads no error counter. The frozen reader, the recorder stream and the
  controller's stream state were therefore idle when their upsets landed, and
  the engine's long-read state held its idle values. A ``same`` there says
  that the vote or the repair absorbed the upset without a sample change
  in 3 turns, not that a read in progress would survive it.
- The error counters reach the DAC only through a double-error flag and the
  mute. A count made wrong by an upset, or a wrong register reply, changes no
  sample and passes, because only the DAC pins and ``amp_enable`` are
  compared.
- The shared next-state functions and the one decoder per RAM port are logic,
  not flops, so a transient in them, which reaches all three copies, is not
  modelled. The check pipeline of each ``secded_ram`` port
  (``read_pending``, ``access_pending``) has one copy and lies outside the
  population.
- The other 29,307 flop bits of the current population were not upset, and
  the run on ``c5652af`` that covered 7,442 of the earlier population was
  never completed.

Full draw on the current image
------------------------------

``make campaign CAMPAIGN_JOBS=6`` was run again on the RTL of ``16cb0d4``
(the RTL of ``5208f05``, before the SDRAM controller's recovery and the
frozen reader's double-error mute were merged), with the tool of that commit.
The population has grown since ``c261efa`` by the narrow error totals, the
per-copy read addresses of the SDRAM controller, the frozen reader and the
FIFO band check, to 33,645 protected flop bits. The draw took 6,396 s beside
placement and routing runs::

    verdicts             same 10000
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 10000 of 10000 upsets changed no sample, 0 changed samples, 0 gave no verdict

    population (bits)
      protected flops     33645 (copy A 11215, copy B 11215, copy C 11215)
      RAM ADC FIFO markers  48
      RAM error counters    2304
      RAM front-end table   79872
      RAM gain table        45056
      RAM history           352000
      RAM phasor table      79872
      RAM post-mortem RAM   638976
      RAM receive buffer    53248
      RAM recorder FIFO     39936
      RAM transmit buffer   79872

    unit                   flop bits   drawn
    ADC capture                  489       7
    DAC gearing                   93       0
    bunch timing                4095      27
    clocks and resets            252       2
    equalizer                   3036      25
    error counters               423       1
    filter bank                 3288      31
    front end                   1260      10
    post-mortem buffer          1314      11
    register bank               3246      19
    register path               6135      27
    synthesizer                 3198      14
    transient recorder          6816      48
    RAM                      1371184    9778

    kind                                    bits   drawn
    FIFO pointer                             300       5
    coefficient word                        6264      37
    configuration                            450       1
    control register                       11610      76
    counter                                 1716      10
    mute and flags                           354       4
    repair register                         9327      65
    state machine                           1818      12
    synchronizer                            1806      12
    RAM word bit, ADC FIFO markers            48       1
    RAM word bit, error counters            2304      14
    RAM word bit, front-end table          79872     539
    RAM word bit, gain table               45056     319
    RAM word bit, history                 352000    2602
    RAM word bit, phasor table             79872     579
    RAM word bit, post-mortem RAM         638976    4517
    RAM word bit, receive buffer           53248     376
    RAM word bit, recorder FIFO            39936     270
    RAM word bit, transmit buffer          79872     561


No upset changed a sample or ``amp_enable``. As before, 222 of the 10,000
upsets landed in flops, so the draw says little about any single unit's
flops, and the window neither streams, records nor reads a counter. The two
fixes merged after ``16cb0d4`` (design review, V1 and V2) have no draw of
their own.

Full draw after the double-error write-back
-------------------------------------------

Since ``15aafb9`` a word whose read shows a double error is written back with
fresh check bits in the frame buffers, the tables, the post-mortem buffer and
the recorder FIFO, the DAC end registers each copy's gearbox controls and
synchronizes the fine trim, and the register engine flags its own refusals.
``make campaign`` on the RTL of ``2af4884`` (the RTL of every later commit of
that day) drew 10,000 upsets over 34,746 protected flop bits (11,582 per copy)
and 1,371,184 RAM bits, seed 1, window of 25 turns, six jobs, beside CI and
three placements::

    wall time             5787 s, simulator exit 0
    upset-free run        matches the model (PASS)
    verdicts             same 10000
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 10000 of 10000 upsets changed no sample, 0 changed samples, 0 gave no verdict

230 of the upsets landed in flops, none of them in the DAC gearing's 114 bits.

Every flop bit of the changed units
-----------------------------------

``make campaign-every-flop`` on the same RTL, restricted with
``CAMPAIGN_SELECT`` to the modules that the changes touch
(``lfb_gearbox_step_copy``, ``lfb_buffer_port_copy``, ``lfb_table_port``,
``lfb_post_mortem_copy``, ``lfb_recorder_fifo_read_copy``,
``lfb_recorder_fifo_write_copy``, ``lfb_register_bank_state`` and every flop
under ``dac``), put one upset on each of their 7,383 flop bits, eight jobs::

    wall time             2808 s, simulator exit 0
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 7383 of 7383 upsets changed no sample, 0 changed samples, 0 gave no verdict

The register engine's state (2,790 bits), which gained one refusal flag, was
left out of this selection to save time and has no every-flop draw on this
RTL. No double error is planted in the window, so the write-back of double
errors is exercised by the directed top-level cases, not by these draws.

Full draw with the replica check
--------------------------------

The gearbox restart now runs on one edge-clock buffer with a replica check
(``c3ec49b``, ``296ad0b``), which adds a release flag, a late stop and three
check flip-flops to each copy of the gearbox sequence. ``make campaign`` on
``1cb3364`` (RTL of ``296ad0b``) drew 10,000 upsets over 34,764 protected
flop bits (11,588 per copy) and 1,371,184 RAM bits, seed 1, window of 25
turns, five jobs, beside four place-and-route runs and the long top-level
cases::

    wall time             6663 s
    upset-free run        matches the model (PASS)
    verdicts             same 10000
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 10000 of 10000 upsets changed no sample, 0 changed samples, 0 gave no verdict

``make campaign-every-flop CAMPAIGN_SELECT="lfb_gearbox_step_copy dac.*"`` on
the same tree put one upset on each of the 132 flop bits of the sequence
copies and the DAC end::

    wall time             484 s, simulator exit 0
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 132 of 132 upsets changed no sample, 0 changed samples, 0 gave no verdict

The window holds no resynchronization, so these draws upset the new flops
only while the sequence is idle. Upsets during a sequence are the DAC end
case ``restart_upset``.

Full draw with the release clock
--------------------------------

The gearbox stop is now released from flip-flops on the 200 MHz release
clock (``5293756``), which replaces the release flag and the bunch-clock
stops of each copy with a two-bit attempt, a stop request, a two-stage
synchronizer of three bits, a divide-by-two and two release flip-flops, nine
flop bits more per copy. ``make campaign CAMPAIGN_JOBS=5`` on ``5293756`` drew
10,000 upsets over 34,791 protected flop bits and 1,371,184 RAM bits, seed 1,
window of 25 turns, beside four place-and-route runs, the long top-level
cases and CI::

    wall time             5912 s, simulator exit 0
    upset-free run        matches the model (PASS)
    verdicts             same 10000
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 10000 of 10000 upsets changed no sample, 0 changed samples, 0 gave no verdict

``make campaign-every-flop CAMPAIGN_JOBS=5 CAMPAIGN_SELECT="lfb_gearbox_step_copy dac.*"``
on the same tree put one upset on each of the 159 flop bits of the sequence
copies (54) and the DAC end (105)::

    wall time             526 s, simulator exit 0
    PASS self-check: 10 of 10 upsets in dac.trimmed changed samples
    PASS upset campaign: 159 of 159 upsets changed no sample, 0 changed samples, 0 gave no verdict

As before, the window holds no resynchronization, so the release flip-flops
are upset only while the sequence is idle. Upsets during a sequence are the
DAC end case ``restart_upset``.

Not covered
-----------

- A uniform draw puts only about 3.6 % of the upsets in flops, so the full draw
  reached 333 of 25,596 flop bits. The every-flop runs upset each flop bit
  once, at one instant, so a bit is not tried in every state of its unit.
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
  controller were not built. The later runs draw them, but with the buffer
  recording and the recorder idle.
- The placement of a flip relies on the period of each clock staying as it
  was over the last cycle. A clock that jumps (a reference switch, a stopped
  PHY clock) is caught by the edge count and gives ``not_held``, but such
  sequences do not occur in the window.
- The flips are placed only on simulation time. The child does not model a
  flip landing inside a real setup or hold window, where a flop can settle
  to either value.
