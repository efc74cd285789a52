Full image, ninth routed run
============================

The eighth run ended with no banded placement at all and with a placement
without fences that routed no better than before. This run looked at where
the wires go in that placement, moved the multipliers so that the datapath's
own buses stay short, and placed the copies in a second step from the
positions of a first placement, which gave the first banded placement since
the next-state functions were shared. That placement still does not route.

Every run used the netlist of ``5569e6d`` (Yosys 0.69, ``synth_ecp5
-nowidelut``; the RTL is that of ``84cc10e``: 44,390 LUT4, 5,624 CCU2C,
44,337 flip-flops, 59,047 LUT cells and 44,249 flip-flops after packing) and
nextpnr-ecp5 0.11.1 with the static placer, seed 1, for the LFE5U-85F,
CABGA554, speed grade 8. Placements were written with ``--no-route`` and
``--timing-allow-fail`` and routed in a second run. The build machine was
running simulations beside them, so times compare only within this record.

Cause
-----

We wrote two small scripts, not committed, to read a placed netlist: one
spreads every net's wire over its bounding box (RUDY) and charges it to the
unit of its driver, and the other sums router2's congestion-by-net heatmap
by unit. On the placement without fences of the eighth run's kind, the
synthesizer was the largest consumer, and most of it was not the coefficient
copies but the products of the phases::

    router2, iteration 1, congestion by net
    51175  16.6 %  synthesizer.phase[]         (product_real 20,533, product_imag 17,141)
    26691   8.7 %  synthesizer.coefficients
    17451   5.7 %  filter_bank.coefficients
    16154   5.2 %  equalizer.coefficients
    14092   4.6 %  register_path.engine

The placer had put the 108 multipliers in whichever DSP row was near, 11 in
row 10, 45 in row 34 and all 52 sites of row 58, so the products of one phase
went up to 48 rows to their adder tree, and row 58 was the hottest row of
the die. The committed floorplan had the same fault in a milder form: its
column fences over rows 2 to 60 spread every phase over all three DSP rows.

Fix
---

Each DSP row holds 13 blocks of four multipliers. The multipliers are now
fenced into single rows (pin and bank plan, Floorplan): synthesizer phases 0,
1 and 2 in four blocks each of row 10, the equalizer in ten blocks of row 34,
and the filter bank with the front end and phase 3 in row 58. Placed without
copy fences, that cut the estimated wire demand by a fifth and router2's
overuse by a third:

.. list-table:: Without copy fences
   :header-rows: 1

   * - Figure
     - Multipliers left to the placer
     - Multipliers in single DSP rows
   * - RUDY wire demand (tile units)
     - 806,906
     - 632,651
   * - Synthesizer phases' share of it
     - 127,330
     - 20,708
   * - SA refinement, final wire length
     - 726,252 (iteration 5)
     - 521,787
   * - router2 overused wires, iterations 1 to 8
     - 92,555, 60,955, 46,389, 39,088, 35,939, 35,251 (stopped)
     - 81,968, 51,872, 36,328, 28,339, 24,819, 22,655, 22,598, 22,897 (stopped)

The eighth run's unfenced placement of ``0f30316`` levelled off at 27,772.
At iteration 6 the remaining congestion of the second placement was in rows 12
to 43 and columns 32 to 80, and half of it was on the coefficient copies'
own nets (stored words, word enables, write data, sweep pointers)::

    2920  6.0 %  synthesizer.coefficients.copy_a
    2851  5.8 %  equalizer.coefficients.copy_b
    2822  5.8 %  equalizer.coefficients.copy_a
    2354  4.8 %  equalizer.coefficients.copy_c
    2278  4.7 %  filter_bank.coefficients.copy_a

Banded placement in two steps
-----------------------------

With the copy fences added to the new DSP fences, the strict legalisation of
71,597 cells was still running after 39 minutes and was stopped, as in the
eighth run. A placement with the datapath fences alone legalises in about 20
minutes, so we used it as a seed: the pre-place script now binds every copy
flip-flop fed through its M input (24,912 of the 34,680) to the free site
nearest to its first position, moved vertically into its own stripe, before
the placer runs, and the placer keeps them there. The 9,768 copy flip-flops
fed by the LUT of their own slice and the carry chains are left to the
legaliser inside their stripes, as before. That placement legalised 46,685
cells and finished in about 28 minutes, and the band repair before routing
moved 64 stray flip-flops into their stripes. ``make pnr`` now runs both
placements (pin and bank plan, Floorplan).

::

    bands: protected flip-flops 34680
    bands: fence band_a_0 rows 2 to 10, 4133 flip-flops, 7872 sites, fill 53 %, above half
    bands: fence band_a_1 rows 32 to 40, 3703 flip-flops, 7872 sites, fill 47 %
    bands: fence band_a_2 rows 62 to 70, 3728 flip-flops, 7872 sites, fill 47 %
    bands: fence band_b_0 rows 12 to 20, 4133 flip-flops, 8856 sites, fill 47 %
    bands: fence band_b_1 rows 42 to 50, 3697 flip-flops, 7872 sites, fill 47 %
    bands: fence band_b_2 rows 72 to 80, 3728 flip-flops, 8856 sites, fill 42 %
    bands: fence band_c_0 rows 22 to 30, 4133 flip-flops, 7872 sites, fill 53 %, above half
    bands: fence band_c_1 rows 52 to 60, 3697 flip-flops, 7872 sites, fill 47 %
    bands: fence band_c_2 rows 82 to 90, 3728 flip-flops, 7872 sites, fill 47 %
    bands: seeded 24912 copy flip-flops, 0 without a site
    band repair: 64 of 64 stray flip-flops moved

The picture (``runs/full-image-9.png``, copies A red, B green, C blue, other
cells grey) is of this placement. A variant that packed each coefficient
copy's stored words into a block of 29 columns over its multipliers did not
converge in the static placer's analytic phase (3,977 iterations in 40
minutes with a rising density penalty) and was stopped.

Group 0 is above half, because the recorder stream joined it after the
eighth run's counts. On the later netlist of ``5208f05``, with narrow error
totals (3,069 flip-flops fewer) and a read-address pipeline in every copy of
the SDRAM controller, group 0 rose to 55 %, so the recorder's request control
and stream (control domain) moved to group 2 and its writer (bunch clock) to
group 1 (``7fcbaa9``)::

    bands: protected flip-flops 32968
    bands: fence band_a_0 rows 2 to 10, 3931 flip-flops, 7872 sites, fill 50 %
    bands: fence band_a_1 rows 32 to 40, 3754 flip-flops, 7872 sites, fill 48 %
    bands: fence band_a_2 rows 62 to 70, 3309 flip-flops, 7872 sites, fill 42 %
    bands: fence band_b_0 rows 12 to 20, 3930 flip-flops, 8856 sites, fill 44 %
    bands: fence band_b_1 rows 42 to 50, 3748 flip-flops, 7872 sites, fill 48 %
    bands: fence band_b_2 rows 72 to 80, 3309 flip-flops, 8856 sites, fill 37 %
    bands: fence band_c_0 rows 22 to 30, 3930 flip-flops, 7872 sites, fill 50 %
    bands: fence band_c_1 rows 52 to 60, 3748 flip-flops, 7872 sites, fill 48 %
    bands: fence band_c_2 rows 82 to 90, 3309 flip-flops, 7872 sites, fill 42 %

``make pnr ALLOW_FAIL=1`` on that netlist ran both placements as committed.
The first finished, and the second seeded 23,454 copy flip-flops, but its
analytic phase held the multipliers' overlap at about 20 % and was still
iterating with a rising penalty after 2,930 iterations, so it was stopped.
The probe placement above had brought the same overlap to zero after about 645. The
multiplier regions, one row tall, leave the solver no room to spread the
multipliers' area, so each now spans eight rows on either side of its DSP row,
which holds the same sites (``b5bf7b6``). With that
change the first placement took 16 minutes and the second 18, its analytic
phase converged after 567 iterations with the multiplier overlap at zero,
the legaliser placed the other 44,154 cells, and the band repair moved 76
stray flip-flops. Its placement estimates were 39.7 MHz for clk_bunch, 42.1
for clk_control, 90.6 for clk_eth_tx, 69.1 for rgmii_rxc, 62.3 for clk_sdram
and 52.6 for adc_clk. router1 started on it right after and was still running when
this record was written (it had 243,796 arcs left after its first 1,000 and 210,818 after 592 s).

Routing
-------

The banded placement was routed by router2 (three threads, heatmaps on) and by
router1 side by side, each with the band repair as pre-route script. router2
had these overused wires after its iterations and rose at the fifth, so it
was stopped::

    104,200  80,964  70,639  67,672  68,327

The seventh run's fenced netlist gave 113,469 to 46,705 over six iterations.
At iteration 3 the congestion by net put the register engine first (10.1 %,
its shared next state and the state copies in three stripes), then the
coefficient copies of the filter bank (9.6 %), the synthesizer (6.3 %) and
the equalizer (4.6 %), and the acquisition unit of the bunch timing (4.8 %).
Rows 28 to 55 carried most of it. router1 started from
253,000 arcs and had 166,962 left after 13,243 s, when it was stopped (the
eighth run's placement without fences had 160,938 of 250,008 left after
3,912 s).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Eighth run
     - This run
   * - Banded placement
     - none legalised
     - legalised in about 28 minutes (two steps)
   * - Estimated wire demand, no copy fences
     - 806,906
     - 632,651
   * - Estimated wire demand, banded
     - no placement
     - 985,998
   * - router2, fewest overused wires, no copy fences
     - 27,772 (``0f30316``)
     - 22,598
   * - router2, fewest overused wires, banded
     - no placement
     - 67,672 (iteration 4)

What failed or went unchecked
-----------------------------

No run routed, so there is still no routed Fmax, hold result, routed band
check or bitstream. The banded placement's estimates were 42.8 MHz for
clk_bunch, 40.8 for clk_control, 67.8 for clk_eth_tx, 62.0 for rgmii_rxc,
65.9 for clk_sdram and 49.6 for adc_clk, all below their constraints, and no
path was read. Two fences of group 0 are at 53 % of their sites. The wire
demand of the banded placement is about half again that of the placement
without copy fences, which did not route either, so the banded image will
not route until the wires between the copies and inside the coefficient
copies shrink. The largest part that we can name is the protected state
itself: 34,680 flip-flops in the copies against the plan's estimate of about
15,000, of which 8,466 are in the coefficient banks and 3,870 in the 32-bit
error totals. The RUDY and heatmap scripts are not committed, and their figures
were read only as stated here. Only seed 1 was placed.
