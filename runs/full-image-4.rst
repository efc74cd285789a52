Full image, fourth routed run
=============================

The third run left router2 at 18,258 overused wires, with most of the late
overuse on the coefficient copies in the register bank. This run rebuilt the
protected state along the second version of the plan and placed and routed
the new image. It still did not finish routing, but every fence is now at or
below half of its flip-flop sites and the congestion has moved from the
register bank to the datapath units at the top of the die.
It ran with Yosys 0.69 (``synth_ecp5 -nowidelut``, ``read_slang
--keep-hierarchy``) and nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA554, speed
grade 8, with the static placer and ``--timing-allow-fail`` on every run.

Cause and fix
-------------

The coefficient words now live in the unit that reads them (datapath page,
Coefficient banks). Each unit holds both banks in three copies with a local
sweep, and only the active bank is voted, next to the multipliers. The
register path keeps one copy of its byte streams and runs its engine in the
50 MHz control domain as voted loops (register path page). The register bank
lost 2,007 flip-flops per copy, the register path about a third of its
flip-flops, and the protected flip-flops of the image fell from 26,025 to
24,873. The LUT count rose by about 10,400 LUT4: about 6,200 in the
coefficient banks, whose bank select and sweep multiplexer are repeated in
every copy, and about 3,400 in the engine, whose copies each vote all of its
state every cycle.

The floorplan follows the I/O (pin and bank plan, Floorplan bands). The control
domain sits in group 2 beside bank 4, and the bunch-domain units in group 1,
except the equalizer and the synthesizer, which moved to group 0 at the top
because group 1 alone would have been filled to 71 %. We first also fenced
each unit's copies over its own multiplier columns. The static placer's strict
legalisation of 70,628 cells did not finish in 30 minutes with those column
fences, while the same netlist with whole-width stripes was placed and routing
within 15 minutes, so the flow keeps whole-width stripes. Narrow fences are now the
third kind of fence, after the voter fences of the third run, to stall the
legaliser.

With the coefficient banks in the units but the old register path, router2
fell to 10,656 overused wires at iteration 11, then rose. With the whole
rework merged it reached 15,194 (seed 1) and 14,804 (seed 2) at iteration 10
and then rose. ``--router2-alt-weights`` fell slowly and steadily instead,
to 14,934 at iteration 63 and then held near 14,950 up to iteration 82. router1, tried once on the
third run's netlist and floorplan, still had 148,062 of its 212,378 arcs to
route after 63 minutes, so router2 stays the flow's router.

router2's maps of seed 1 at iteration 10 put the overuse in rows 10 to 39
and columns 30 to 69, over the equalizer's multipliers, and mostly on wires of
one and two tiles in both directions, which is local demand rather than long
crossings. By net, the equalizer's datapath took 6,354 of the 31,322 overuse
units, its coefficient copies 6,237, the synthesizer's copies 4,786, the
filter bank's copies 3,164 and the register bank 2,412. The coefficient copies
and the equalizer's logic are packed into the same area. The next steps are to
cut the coefficient bank's logic (its per-copy sweep multiplexer is most of
its 10,500 LUT4), to give the equalizer's multipliers more columns, and to
spread the equalizer's and the synthesizer's copies over separate stripe
groups.

Attempts
--------

Overused wires are router2's figure after each iteration, static placer.
Netlists: ``cf1a9d4`` (coefficient banks in the units, 43,599 LUT4) and
``065f01b`` (the whole rework, 47,737 LUT4, the RTL of this record).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Floorplan and options
     - Outcome
   * - third run's ``930d4e5``
     - third run's floorplan, router1, seed 1
     - 148,062 of 212,378 arcs left after 3,758 s; stopped
   * - ``cf1a9d4``
     - groups by I/O with column fences, seed 1
     - strict legalisation of 70,628 cells not finished after 30 minutes;
       stopped
   * - ``cf1a9d4``
     - groups by I/O, whole-width stripes, seed 1
     - 86,491, 53,737, 34,973, 24,498, 19,480, 15,734, 13,684, 12,375,
       11,621, 11,057, 10,656, then rising to 14,037 at iteration 20 and
       43,771 at 35; stopped
   * - ``065f01b``
     - committed floorplan, ``make -f flow/flow.mk pnr ALLOW_FAIL=1
       HEATMAP=1``, seed 1
     - 94,454, 59,595, 40,453, 29,178, 23,113, 19,484, 17,686, 16,310,
       15,636, 15,194, then rising to 20,820 at iteration 17; stopped
   * - ``065f01b``
     - committed floorplan, seed 2
     - 93,446 ... 14,804 at iteration 10, then rising to 21,073 at 18 and
       54,244 at 32; stopped
   * - ``065f01b``
     - committed floorplan, seed 1, ``--router2-alt-weights``
     - 58,436, 45,388, 38,030 ... 15,229 at iteration 32 ... 14,934 at 63,
       14,956 at 82; stopped

Report lines
------------

Pre-place script on ``065f01b`` (every fence at or below half)::

    bands: protected flip-flops 24873
    bands: fence band_a_0 rows 2 to 9, 2011 flip-flops, 7872 sites, fill 26 %
    bands: fence band_a_1 rows 32 to 39, 2954 flip-flops, 6888 sites, fill 43 %
    bands: fence band_a_2 rows 62 to 69, 3326 flip-flops, 7872 sites, fill 42 %
    bands: fence band_b_0 rows 12 to 19, 2011 flip-flops, 7872 sites, fill 26 %
    bands: fence band_b_1 rows 42 to 49, 2954 flip-flops, 6888 sites, fill 43 %
    bands: fence band_b_2 rows 72 to 79, 3326 flip-flops, 7872 sites, fill 42 %
    bands: fence band_c_0 rows 22 to 29, 2011 flip-flops, 6888 sites, fill 29 %
    bands: fence band_c_1 rows 52 to 59, 2954 flip-flops, 6888 sites, fill 43 %
    bands: fence band_c_2 rows 82 to 89, 3326 flip-flops, 6888 sites, fill 48 %

Device use after placement, seed 1 (nextpnr's count, carry halves
included)::

    Info:           TRELLIS_IO:      99/    365    27%
    Info:               DP16KD:      55/    208    26%
    Info:           MULT18X18D:     108/    156    69%
    Info:              EHXPLLL:       2/      4    50%
    Info:           TRELLIS_FF:   37240/  83640    44%
    Info:         TRELLIS_COMB:   61786/  83640    73%

Placement estimates of seed 1, which are not routed figures::

    Info: Max frequency for clock               '$glbnet$clk_bunch': 51.35 MHz (FAIL at 110.01 MHz)
    Info: Max frequency for clock              '$glbnet$clk_eth_tx': 88.47 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 56.42 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_control': 45.50 MHz (FAIL at 50.00 MHz)
    Info: Max frequency for clock   '$glbnet$adc_clk$TRELLIS_IO_IN': 88.98 MHz (FAIL at 100.00 MHz)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (``930d4e5``)
     - This run (``065f01b``)
   * - LUT4 / CCU2C / FF / MULT18X18D (Yosys)
     - 37,363 / 5,143 / 37,060 / 111
     - 47,737 / 5,388 / 37,240 / 108
   * - Protected flip-flops, three copies
     - 26,025
     - 24,873
   * - Fullest fence
     - 95 % (register bank and path, rows 82 to 89)
     - 48 % (rows 82 to 89)
   * - Lowest overuse, seed 1
     - 18,258 at iteration 9
     - 15,194 at iteration 10
   * - clk_bunch placement estimate
     - 53.78 MHz (no fences)
     - 51.35 MHz (committed floorplan)
   * - clk_eth_tx placement estimate
     - 56.08 MHz (no fences)
     - 88.47 MHz (engine moved to clk_control)

The placement picture (``runs/full-image-4.png``) is of the committed
floorplan on ``065f01b``, seed 1, placed with ``--no-route`` in 476 s of
annealing. The band repair runs only before routing, so it was not applied to
this placement, and the band check on it finds 109 flip-flops outside their
stripe, for example::

    check_bands: timing.read_labels.copy_c.difference_turn_TRELLIS_FF_Q (copy c) is in guard row 51
    check_bands: FAIL, 109 errors

Failed or unchecked
-------------------

No run routed, so there is no routed Fmax, hold slack, worst routed path,
bitstream or routed band check, and ``--timing-allow-fail`` was given to every
run. The run times above are those of stopped runs. The heat maps were read
for seed 1 at iteration 10 only. The column-fence stall was seen on one seed
and its cause in the placer is not traced. The router1 trial ran on the third
run's netlist, not on this one.
