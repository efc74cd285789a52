Datapath units out of context, multiplier registers in the blocks
=================================================================

Every product of the datapath used to be a ``*`` that Yosys mapped to a
combinational MULT18X18D with fabric registers on both sides. The equalizer
then stopped at 132.5 MHz against 133, and about a third of its worst path was
the wire from the block back to the product register. The products are now
``lfb_multiply`` instances, which use the block's own input and output
registers (datapath page, section Multipliers). All runs used Yosys 0.69 and
nextpnr-ecp5 0.11.1 through ``make ooc UNIT=<module>`` at 133 MHz, with
router1 unless noted.

Cause and fix
-------------

The old worst path of the equalizer, seed 1 at ``94417a9``::

    clk-to-q  0.40  0.40 Source r_imag[1]_TRELLIS_FF_Q_18.Q
    routing   1.47  1.86 Net r_imag[1][27] (41,12) -> (45,10)
    logic     3.07  4.93 Source imag_by_imag[1]_..._MULT18X18D_P9.P30
    routing   2.62  7.55 Net imag_by_imag[1]_TRELLIS_FF_Q_1_DI[30] (45,10) -> (26,11)
    ERROR: Max frequency for clock 'clk_bunch': 132.54 MHz (FAIL at 133.00 MHz)

With the registers in the block both wires become register-to-register
paths of their own. The new worst path of the equalizer runs from the phasor
product's output register through the rounding and saturation into
``z_real``::

    clk-to-q  0.58  0.58 Source cosine_product.multiplier.P18
    routing   1.88  2.45 Net phasor_real[18] (5,34) -> (19,27)
    setup     0.29  7.10 Source z_real_TRELLIS_FF_Q_7.LSR
    Info: Max frequency for clock 'clk_bunch': 140.88 MHz (PASS at 133.00 MHz)

The first attempt tied every unused input of the block to a constant, as a
plain instance does. Routing of the equalizer then failed on
``Failed to find a route for arc 114 of net $PACKER_GND_NET``. The wrapper now
leaves the cascade inputs (SRIA, SRIB) and the spare clock, enable and reset
pins open, as Yosys does for its own mapping, and the equalizer routed.

.. list-table:: Routed Fmax at 133 MHz, seed 1 unless noted
   :header-rows: 1

   * - Unit
     - Before (MHz)
     - After (MHz)
     - Worst path after
   * - equalizer
     - 132.5
     - 140.9
     - phasor product into ``z_real``
   * - front end
     - 150.3 (at ``5aef784``)
     - 168.0
     - table write-back encoder into a DP16KD data input
   * - filter bank
     - 147.3 (at ``938fa40``)
     - 130.2, 143.8 on seed 2
     - falling-edge ``read_open`` into a history DP16KD clock enable, a
       half-cycle path
   * - synthesizer
     - not routed in 40 minutes, estimate 85.8
     - not routed in 39 minutes, estimate 93.8 (86.3 on seed 2)
     -

Flip-flops fell by 1,156 in the equalizer, 2,078 in the synthesizer, 581 in
the filter bank and 42 in the front end (datapath page, section Timing out of
context). LUT4 rose by 3 to 118 per unit and CCU2C by up to 100 in the
synthesizer. The multiplier counts are unchanged (1, 17, 34 and 56).

The filter bank's new worst path is not a multiplier path. Port A of every
history RAM is enabled from a falling-edge flop, so the path has half a
cycle, and on seed 1 the placer put the flop of lane 14 31 columns from its
block RAM (``(21,6) -> (51,22)``, 2.35 ns of routing).

Synthesizer
-----------

The synthesizer still did not route. router1 had 3,473 of its 31,736 arcs
left after 38.7 minutes (iteration 119,000) and was stopped there::

    Info:      80000 |    28567      51107 |  471   510 |     10293|  23.45  1339.47|
    Info:     100000 |    38274      60930 |  435   565 |      6463|  27.15  1814.75|
    Info:     119000 |    47123      70878 |  632   368 |      3473|  73.68  2324.54|

router2 on the same placement (``--router router2 --router2-heatmap``) fell
from 13,722 overused wires at iteration 1 to 3,649 at iteration 8 and then
held (3,656 at 9, 3,688 at 10), where it was stopped. Its map of iteration 9
puts the overuse in columns 40 to 65 and rows 5 to 24 (10th to 90th
percentile), the block around the multipliers. By net, of 7,550 overuse
units:

.. list-table::
   :header-rows: 1

   * - Nets
     - Overuse
   * - coefficient bank copies (stored words, selection, votes, staging,
       repair)
     - 3,851
   * - 48 interpolation products into the adder trees
     - 2,041
   * - sweep pointer copies of the coefficient bank
     - 781
   * - voted prototype words to the multipliers
     - 320
   * - adder trees
     - 317
   * - delay line of ``w``
     - 180
   * - others
     - 60

Seed 2 placed worse (estimate 86.3 MHz). router1 had 18,579 of 31,699 arcs
left after 25 minutes (iteration 47,000) and was stopped, and router2 came
down to 4,927 overused wires at iteration 9 and rose again to 5,156 at
iteration 12.

About three fifths of the overuse is the coefficient bank, with its 24 words
in two banks and three copies, and the sweep pointer, whose three 6-bit
copies reach the word multiplexer of every copy. Most of the rest is the
datapath itself, above all the 1,632 product bits that leave the 48
multipliers for the trees. Out of context the placer packs all of it next to the multiplier
columns. Moving the registers into the blocks took 2,078 flip-flops out of
that area and raised the placement estimate from 85.8 to 93.8 MHz, but it
did not change these wire counts. The next steps we see are a coefficient
bank with less logic per copy (its file was not ours to change here) and
summing product pairs in the DSP slice's own ALU54B, which neither nextpnr
times nor our models cover yet.

What was not run
----------------

The synthesizer has no routed Fmax and no worst path on seeds 1 and 2, and
the placement estimate of ``--no-route`` gives no critical path to read. The full image was not placed or routed with these
changes, so the effect on router2's congestion over the equalizer's
multipliers in the full image is not known.
