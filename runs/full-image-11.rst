Full image, eleventh routed run
===============================

The tenth run found that the image did not route even without copy fences,
and that the coefficient copies, each a tightly meshed block of stored words,
word enables, write data and sweep multiplexers, carried most of the
overuse. The copies now keep their words in rings with a cache
(specification, section Coefficient banks; design review, section
Coefficient storage). This run asked whether the new netlist routes. It does
not, and with the copy fences it does not even finish placement.

Every run used nextpnr-ecp5 0.11.1 with the static placer and seed 1,
``--timing-allow-fail`` and router2 with heatmaps, and the netlist of the RTL
of ``170c4a1`` (``make synth``) except in the section Coefficient slots in
multiplier order, which used that of ``39ed9e7``. The commits between
``170c4a1`` and the merge ``28d1dd4`` change only comments, tests and
documents. The machine was running
simulations, an upset campaign and CI beside them. The probe scripts are not
committed.

Netlist
-------

.. list-table:: Synthesis of the whole image
   :header-rows: 1

   * - Cells
     - ``d0fa555`` (blocks)
     - ``170c4a1`` (rings)
   * - LUT4
     - 42,758
     - 38,540
   * - PFUMX, L6MUX21
     - 1,620, 810
     - 0, 0
   * - CCU2C
     - 5,725
     - 5,760
   * - TRELLIS_FF
     - 42,345
     - 49,041
   * - protected flip-flops (all copies)
     - 33,043
     - 39,739
   * - of which coefficient copies
     - 8,166
     - 14,862
   * - DP16KD, MULT18X18D, TRELLIS_DPR16X4, EHXPLLL
     - 100, 108, 46, 2
     - 100, 108, 46, 2

Both columns were synthesized on this machine in this session. The ring
removed the sweep multiplexers, the word decode and the write-data fan-out
(4,218 LUT4 and every wide multiplexer) and added one ring word per cache
word (6,696 flip-flops). The protected count is that of the pre-place
script (``bands: protected flip-flops``) and of a walk over the netlist's
hierarchy, which agree.

Without copy fences
-------------------

The first step of ``make pnr`` (datapath fences alone) was routed::

    82,548  50,578  35,229  26,480  22,127  19,937  19,069  18,880  19,241  19,516

It levelled off at 18,880 overused wires at iteration 8 and rose again, so it
was stopped after iteration 10.

.. list-table:: Before and after, placement with the datapath fences alone
   :header-rows: 1

   * - Figure
     - ``5208f05`` (tenth run)
     - ``170c4a1``
   * - Wire length after refinement
     - 496,514
     - 654,681
   * - Overused wires at iterations 3, 6 and 8
     - 31,874, 16,402, 15,359
     - 35,229, 19,937, 18,880
   * - Lowest
     - 15,359 (iteration 8)
     - 18,880 (iteration 8)
   * - Coefficient copies' share of the overuse at iteration 8
     - 49 %
     - 27 %
   * - clk_bunch, clk_control, clk_eth_tx estimate (MHz)
     - 49.1, 60.1, 65.1
     - 44.3, 57.0, 98.3
   * - clk_sdram, rgmii_rxc, adc_clk estimate (MHz)
     - 60.0, 87.1, 162.5
     - 66.5, 93.5, 110.6

The copies' share of the overuse fell from about a half to about a quarter,
but the total rose. At iteration 8 the overuse lay in rows 4 to 50 and columns
5 to 85, most of it in rows 25 to 40 around the equalizer's multipliers, and
the lower half of the die carried almost none. Summed by net, the equalizer's
coefficient copies took 16.7 %, the synthesizer's 5.6 %, the SDRAM
controller's copies 5.4 % and the filter bank's copies 4.6 %, and the ring
nets alone 12.5 %.

Cause
-----

A ring connects neighbouring places only, so it should need short wires. In
this placement it does not. Each ring net has three pins (the place, the next
place and its cache word), and each cache word is pulled to the bank select,
the vote and the multipliers of its own tap. The placer does not keep a
tap's multipliers together or in word order along the DSP row. The four
multipliers of equalizer tap 1 sit in columns 13, 18, 50 and 69 of row 34,
and those of tap 0 in columns 9, 32, 41 and 49, so the placer stretches each
ring across all of the unit's multipliers. The 576 ring flip-flops of the
equalizer's copy A span rows 2 to 75 and columns 2 to 98, and its ring nets
have a median half-perimeter of 46 tiles (90th percentile 83). In the
synthesizer's copy A the median is 24 tiles. The cache loads in parallel as
intended, but the ring itself became a set of long wires.

Coefficient slots in multiplier order
-------------------------------------

The equalizer and the synthesizer now hand their banks slots in the order
of their multipliers (qr and qi of a tap side by side, the taps of one
synthesizer phase side by side; specification, section Coefficient banks),
so that neighbouring ring places feed neighbouring multipliers. The first
synthesis of that change took three MULT18X18D for the slot arithmetic,
and the pre-place script bound them to a datapath region that did not
exist, on which nextpnr stopped with a segmentation fault twice. The slot
map is now a table, the script leaves such a cell alone, and the netlist of
``39ed9e7`` has 38,486 LUT4, 49,041 flip-flops and 108 MULT18X18D. Placed
and routed in the same way, router2 gave::

    78,871  47,011  30,781  21,799  17,004  14,773  13,154  12,291  11,598  11,590

.. list-table:: Before and after, datapath fences alone
   :header-rows: 1

   * - Figure
     - Word order (``170c4a1``)
     - Multiplier order (``39ed9e7``)
   * - Wire length after refinement
     - 654,681
     - 583,341
   * - Overused wires at iterations 3, 6 and 8
     - 35,229, 19,937, 18,880
     - 30,781, 14,773, 12,291
   * - Lowest so far
     - 18,880 (iteration 8)
     - 11,590 (iteration 10)
   * - clk_bunch, clk_control, clk_eth_tx estimate (MHz)
     - 44.3, 57.0, 98.3
     - 44.3, 50.5, 94.4

This is the first placement of the image since the tenth run that routes
with fewer overused wires than the placement without copy fences of that run
(15,359). At iteration 10 the coefficient copies took 30 % of the overuse
(the equalizer's 15 %, the filter bank's 9 %, the synthesizer's 5.5 %),
and 64 % of it lay in rows 20 to 45, around the equalizer's multipliers in
DSP row 34. The filter bank's slots were left in word order.

With the copy fences
--------------------

The committed ``make pnr`` binds the copies into stripes of nine rows from the
first placement. The pre-place script reported::

    bands: protected flip-flops 39739
    bands: fence band_a_0 rows 2 to 10, 5451 flip-flops, 7872 sites, fill 69 %, above half
    bands: fence band_a_1 rows 32 to 40, 4482 flip-flops, 7872 sites, fill 57 %, above half
    bands: fence band_a_2 rows 62 to 70, 3318 flip-flops, 7872 sites, fill 42 %
    bands: fence band_b_0 rows 12 to 20, 5450 flip-flops, 8856 sites, fill 62 %, above half
    bands: fence band_b_1 rows 42 to 50, 4476 flip-flops, 7872 sites, fill 57 %, above half
    bands: fence band_b_2 rows 72 to 80, 3318 flip-flops, 8856 sites, fill 37 %
    bands: fence band_c_0 rows 22 to 30, 5450 flip-flops, 7872 sites, fill 69 %, above half
    bands: fence band_c_1 rows 52 to 60, 4476 flip-flops, 7872 sites, fill 57 %, above half

The c fence of group 2 (rows 82 to 90) held the remaining 3,318 at 42 %. With
39,739 protected flip-flops on 72,816 fenced sites, no split of the groups
can bring every fence to half. The static placer's strict legalisation of the
43,213 fenced cells had not finished after 99 minutes in the routed run, or
after 53 minutes in a placement-only run beside it, when both were stopped.
This is the stall of the eighth to tenth runs on fences over about half. A first, uncommitted form of the ring with
almost the same fills (68 % at most) legalised within about ten minutes
earlier in the same day, and router2 then left 82,147 overused wires after
five iterations and two and a quarter hours (105,851, 86,182, 79,846,
79,181, 82,147), against 67,672 at iteration 4 on
the ninth run's stripes. router1 on the same placement still had 182,000 of
239,239 arcs to route after 8,900 s. Both were stopped with the session.

A probe fenced every coefficient copy cell (14,862 flip-flops and 4,963 LUT
cells) into rows 62 to 93, below every DSP row, which halved the tenth run's
overuse with the old storage. Its strict legalisation of 72,853 cells had
not finished after 77 minutes either, when it was stopped.

What failed or went unchecked
-----------------------------

No run routed, so there is no routed Fmax, hold result, routed band check or
bitstream. The placement estimates above are the only timing figures of the
image. The picture (``runs/full-image-11.png``, copies A red, B green, C blue,
with their LUTs, other cells grey, the stripes drawn) is the placement with
the datapath fences alone, because no banded placement was written.

The rings with slots in multiplier order are the first netlist that routes
better than the tenth run's without copy fences, but not yet to zero, and the
routing was stopped when the session's work was landed. Two things have to
change before a banded placement can route. The protected flip-flops must
come down to where every fence can be at half (36,408 at the present
stripes, and only with the groups balanced, against 39,739), and the rest of
the overuse around the equalizer must go, for example by keeping each
equalizer tap's four multipliers next to each other in slot order along DSP
row 34 and by giving the filter bank's slots the order of its lanes. Neither
was tried here. The banded flow was not run on ``39ed9e7``, because its
fences are the same as on ``170c4a1``. Only seed 1 was placed, and the picture
is that of ``170c4a1``.
