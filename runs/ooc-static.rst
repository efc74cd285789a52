Units out of context with the static placer
===========================================

Out of context, HeAP packed the synthesizer into about an eighth of the die
at roughly 80 % of its LUTs, and router1 never finished it (12,300 to 13,400
of 30,600 arcs left after 35 to 50 minutes on three tries). A congestion map
of router2 on the same placement put about half of the overuse on the
coefficient copies and most of the rest on the product buses from the
multipliers into the adder trees, all inside that small region. The full
image is placed with the static placer, which spreads the cells, so ``make
ooc`` now uses ``--placer $(PLACER)`` as well, and ``make ooc-all`` runs every
unit that can be placed alone. All runs used Yosys 0.69, nextpnr-ecp5 0.11.1
and router1, seed 1 unless noted.

Cause and fix
-------------

With the static placer the synthesizer routed in 121 s and reached
110.96 MHz. Its worst path ran from the last tree stage through the rounding
and saturation of ``v`` and then 3.65 ns of wire to a mixing multiplier 57
columns away::

    logic    0.18  5.32 Source phase[1].imag_saturate.result_LUT4_Z_2.F
    routing  3.65  8.97 Net phase[1].v_imag_next[7] (111,74) -> (54,58)
    setup    0.04  9.01 Source phase[1].sine_product.multiplier.A7
    ERROR: Max frequency for clock 'clk_bunch': 110.96 MHz (FAIL at 133.00 MHz)

``v`` is now registered in the fabric before the long route
(``SYNTH_LATENCY`` 10, datapath page, section Synthesizer), and the
synthesizer reached 153.19 MHz. Every top-level case still matched the model.

The recorder writer missed by a hair with the static placer (132.08, 125.82
and 132.68 MHz on seeds 1 to 3). Its worst path was the vote of the three
copies' post-turn counts followed by a 16-bit subtraction. The decremented
counts are now formed before the copies' registers and voted like the count,
which gives the same word whenever two copies agree, and the writer reached
135.96 MHz on seed 1.

The equalizer varies with placement. At ``c261efa`` it reached 134.61 MHz,
and at ``87d6455``, whose only change in the unit is the table's kept sweep
bucket, 123.81 MHz. Its worst path there is ``z_real`` through the saturated
negation of the rotation into tap 0's multiplier, 3.72 ns of it one wire of 48
columns::

    logic    0.18  4.32 Source tap[0].imag_imag.b_LUT4_Z_5.F
    routing  3.72  8.03 Net r_imag[126] (101,81) -> (53,58)
    ERROR: Max frequency for clock 'clk_bunch': 123.81 MHz (FAIL at 133.00 MHz)

Results
-------

The "before" column is the last figure of each unit with HeAP (README of
``764c371`` or the unit's own later run), the "after" column the static
placer on the RTL named below.

.. list-table:: Routed Fmax, seed 1
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - HeAP (MHz)
     - Static (MHz)
     - RTL
     - Worst path with the static placer
   * - front end
     - 133
     - 160.0
     - 162.52
     - ``87d6455``
     - front-end table read tag into the slot's clock enable
   * - filter bank
     - 133
     - 140.1
     - 145.86
     - ``87d6455``
     - last tree stage into the gain multiplier's input
   * - equalizer
     - 133
     - 138.9
     - 134.61, 123.81, 132.57, 154.56
     - ``c261efa``, ``87d6455``, ``932d7a8``, ``a288a99``
     - phasor product into ``z_real`` (at ``932d7a8``), phasor table's
       single-error flag into a copy's write-back slot (at ``a288a99``)
   * - synthesizer
     - 133
     - not routed
     - 153.19
     - ``c261efa``
     - a coefficient copy's taken flag into its word enables
   * - bunch timing
     - 133
     - 142.3
     - 137.95
     - ``c261efa``
     - acquisition next state of one copy, 7.25 ns, 5.59 ns of it routing
   * - post-mortem buffer
     - 133
     - 141.6
     - 155.71
     - ``c261efa``
     - a copy's port data through the vote and encoder into a block's data input
   * - recorder writer
     - 133
     - 143.6
     - 135.96
     - ``6803f6a``
     - first-bucket flag through the two-step state into the post-turn count
   * - recorder FIFO, write and read clock
     - 133
     - 149.5, 160.0
     - 143.20, 166.31
     - ``c261efa``
     - free-word count of the write side, read word into the check
   * - SDRAM controller
     - 133
     - 138.5
     - 137.23
     - ``c261efa``
     - FIFO-ready decision through the command choice of one copy
   * - recorder control part
     - 67
     -
     - 207.77
     - ``c261efa``
     - waiting flag into another copy's configuration
   * - register bank
     - 67
     - 100.3
     - 100.32
     - ``c261efa``
     - operation state into another copy's commit state, 7.77 ns routing
   * - register engine
     - 67
     - 82.4
     - 82.43
     - ``c261efa``
     - engine state of one copy, 12.13 ns, 8.69 ns of it routing
   * - receive MAC
     - 167
     - 182.1
     - 184.91
     - ``c261efa``
     - length check of the frame checker
   * - transmit MAC
     - 167
     - 180.9
     - 189.68
     - ``c261efa``
     - transmit position of one copy

The front end, filter bank and equalizer were run again after the table fix
with ``make ooc UNIT=<module> FLOW_DIR=build/flow-t``, the writer after its
own fix in ``build/flow-w``. The DAC end and the ADC capture still cannot be
placed alone, because nextpnr packs an ODDRX2F or IDDRX1F only against a
top-level port.

The rotation is now registered in the fabric before tap 0's multipliers
(``EQUALIZER_LATENCY`` 13, ``932d7a8``), and the equalizer reached 132.57 MHz.
Its worst path is now the older one, the phasor product through the rounding
into ``z_real``, with 2.91 ns of wire from the block to the logic::

    clk-to-q  0.58  0.58 Source cosine_product.multiplier.P15
    routing   2.91  3.49 Net phasor_real[15] (105,58) -> (81,83)
    ERROR: Max frequency for clock 'clk_bunch': 132.57 MHz (FAIL at 133.00 MHz)

After the wire, that path ran through the carry chain of the rounding and the
chain of the saturation compare into the set and reset inputs of ``z_real``,
7.54 ns in all. The phasor products are now registered once more in the
fabric before the rounding (``EQUALIZER_LATENCY`` 14, ``a288a99``), so the
long wire ends at a flip-flop and the rounding lies between two fabric
registers. Seed 1 comes from ``make ooc``. For seeds 2 and 3 we ran
``nextpnr-ecp5`` with the same options on the netlists that ``make ooc`` wrote
for both commits::

    clk-to-q  0.40  0.40 Source phasor_table.ram.access_sec_TRELLIS_FF_Q.Q
    routing   1.06  6.47 Net phasor_table.copy_a.slot_valid_LUT4_A_Z_LUT4_D_Z (64,85) -> (54,86)
    setup     0.00  6.47 Source phasor_table.copy_a.slot_address_TRELLIS_FF_Q_7.CE
    Info: Max frequency for clock 'clk_bunch': 154.56 MHz (PASS at 133.00 MHz)

.. list-table:: Equalizer before and after the product register, routed at 133 MHz
   :header-rows: 1

   * - Seed
     - ``932d7a8`` (MHz)
     - ``a288a99`` (MHz)
     - Worst path at ``a288a99``
   * - 1
     - 132.57
     - 154.56
     - phasor table's single-error flag through copy A's capture decision
       into its write-back slot, 6.47 ns
   * - 2
     - 151.98
     - 151.08
     - the same path from copy A's datapath read register, 6.62 ns
   * - 3
     - 153.09
     - 151.42
     - the same path from the read's single-error flag, 6.60 ns

Before the change only seed 1 missed. Seeds 2 and 3 of ``932d7a8`` had their
worst paths in a copy's port data into the phasor table's encoder and, on seed
3, in ``z_imag`` with a short wire from the block. After it, all three seeds
end in the phasor table's write-back slot, with 0.90 to 1.05 ns of slack in
the 7.52 ns period, so the slot and not ``z`` now sets the equalizer's margin.
Router1 took 2,442, 1,105 and 1,164 s on seeds 1 to 3 against 629, 263 and
101 s before, but every run shared the machine with other jobs in a different
mix, so these times are not a fair comparison. ``test-datapath`` (70 checks) and
all 28 top-level cases passed on ``a288a99``, and the case ``latency`` now
counts 64.75 cycles (647.5 ns) to the burst centre. The case ``prerotation``
now deposits ``z`` one cycle later. With the old deposit cycle it failed on
the new RTL (15 equalizer mismatches and ``negate_full_scale``).

What failed or was not checked
------------------------------

The equalizer missed 133 MHz by 0.43 MHz on seed 1 at ``932d7a8``. Seeds 2 and
3 were started at the end of the session and their figures did not reach the
README. Run again on the same RTL, they gave 151.98 and 153.09 MHz. Its worst
path moves with the placement of its multipliers, so the next fix is a
register between the phasor product and the rounding, which costs another
cycle. That register is in ``a288a99``, and the equalizer now meets 133 MHz on
seeds 1 to 3 (table above). Seed 4 was not run. Out-of-context runs do not
time the ports, so the label and coefficient inputs are timed only in the full
image, which has not routed.
