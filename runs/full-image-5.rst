Full image, fifth routed run
============================

The fourth run left router2 at about 15,000 overused wires, with the
congestion over the equalizer's multipliers. This run tried the floorplan and
router settings first, then cut the logic of the coefficient copies and moved
the datapath's registers into the multipliers, and finally removed two of the
three coefficient copies in a diagnostic netlist to find out how much of the
overuse they cause. The image still does not route with router2. The
diagnostic shows that the triplicated coefficient banks are most of the
problem, and router1 routed the diagnostic completely.
Every run used Yosys 0.69 (``synth_ecp5 -nowidelut``, ``read_slang
--keep-hierarchy``) and nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA554, speed
grade 8, the static placer, seed 1 and ``--timing-allow-fail``.

Cause
-----

A placement of the fourth run's netlist (RTL ``fda6383``) was read cell by
cell. Rows 2 to 31 hold 19,311 LUT cells (about 68 % of their sites), rows 32
to 61 hold 18,452 (65 %) and rows 62 to 93, where the control domain sits,
hold 23,766 (79 %). The densest rows are not the congested ones, so the cause
is the kind of nets near the multipliers and not the fill. In columns 30 to
70 and rows 2 to 39 the equalizer's coefficient bank alone has 3,184 LUT cells
and 2,793 flip-flops, nearly all of its 3,206 and 2,875, next to the
equalizer's own datapath (990 and 1,713) and the filter bank's coefficient
copies (991 and 895).

router2's congestion by net agrees. At iteration 8 of the run with the new
multiplexer (``7814eab``) the coefficient copies' own nets take about 15,000
of the 43,695 overuse units, led by the stored words (each feeding its bank
multiplexer and its sweep read) and by the write data and enables that reach
every word of a copy. Next come the history RAMs, the request ports and the
selected words on their way to the voters. The overused wires are one- and
two-tile wires (V02 5,219, H02 3,568, H06 3,206 with two or more users).

Fixes tried
-----------

The floorplan and the router came first. Wider multiplier columns for the
equalizer (columns 21 to 64 instead of 30 to 60, with the filter bank in 0 to
20 and the synthesizer in 65 to 126) moved the hot spot up by about ten rows
and changed nothing else. router2's bounding-box margin, raised from 3 to 8
tiles through the ``settings`` entry of the netlist's top module, made every
iteration slower and the lowest overuse higher. HeAP with a density target of
0.7 placed the image with twice the wire length. Without any fence the
overuse fell more slowly than with the stripes (39,002 against 30,875 at
iteration 4), so the fences are not the cause either.

Then the logic. The sweep read of every coefficient copy is a multiplexer of
all its words and was about half of the copy's LUTs. It is now built from the
slices' own multiplexers (``lfb_wide_mux``, LUT4s under PFUMX and L6MUX21
cells, library page), which cut the image by 1,213 LUT4 and keeps most of the
read's inner nets inside the slices. The datapath's products moved into
MULT18X18D blocks that use their own input and output registers
(``lfb_multiply``, run record Datapath units out of context, multiplier
registers in the blocks), which
took 3,863 flip-flops out of the fabric around the multipliers. Neither
changed the picture. The copies' stored words, write data and enables stay.

The diagnostic netlist (not committed) was ``7814eab`` with copies B and C
of every coefficient bank and the sweep read of copy A removed, 8,460 LUT4
and 5,514 flip-flops fewer. router2 fell to 787 overused wires at iteration
36 and then rose again slowly, to 1,640 at iteration 50, and with alternate
weights it was still at 2,503 after 183 iterations. That is twenty times
lower than any run of the real netlist, so the coefficient copies are most
of the overuse. router1, which the earlier records had set aside as far too
slow, routed this diagnostic netlist completely in 2,416 s, so router1 is
again a candidate once the overuse is low. Its routed figures are below. The
worst bunch-clock path is the voted bunch reset, routed across the die into
the falling-edge port-A enable flop of a history RAM, 7.4 ns in a half cycle.
The band check found every protected flip-flop in its band except the two
coefficient copies removed on purpose in each of the four units, and the
log has no hold section.

router1 was then run on the real netlist of ``208b9df`` on seeds 1 and 2.
It was still working after an hour, with 100,322 and 70,245 of 241,365 arcs
left and slowing down, so it may finish in a run of several hours, which is
what the release run allows. The committed flow keeps router2 until router1
has finished once on the design.

The next step is a coefficient store with much less logic per protected bit.
One way, which changes the plan's rule of three copies behind clock enables,
is a single store of each unit's words with SECDED per word, decoded next to
the multipliers every cycle and swept by one triplicated pointer, as every
RAM of the design is already protected. Another is to sum the pairs of
products of the complex equalizer inside the DSP slice (ALU54B), which
neither nextpnr's timing model nor our primitive models cover yet.

Attempts
--------

Figures are router2's overused wires after each iteration.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Floorplan and options
     - Outcome
   * - ``fda6383``
     - committed floorplan, ``--no-route``
     - placement read for the cause above
   * - ``fda6383``
     - equalizer multipliers in columns 21 to 64
     - 95,264, 61,139, 41,542 ... 18,271 at iteration 8, 19,911 at 12;
       stopped
   * - ``fda6383``
     - HeAP, ``--placer-heap-beta 0.7``
     - wire length 1,426,196 after legalising against 757,201 for the static
       placer, 132,856 at iteration 1; stopped
   * - ``fda6383``
     - committed floorplan, bounding-box margin 8
     - 96,267 ... 19,484 at iteration 9, 20,077 at 10; stopped
   * - ``fda6383``
     - wider equalizer columns and margin 8
     - 96,070 ... 20,300 at iteration 6; stopped
   * - ``7814eab``
     - committed floorplan
     - 93,982 ... 20,923 at iteration 8, 23,436 at 11; stopped
   * - ``7814eab``
     - committed floorplan, ``--router2-alt-weights``
     - 58,284 ... 18,770 at iteration 38, 19,050 at 40; stopped
   * - ``7814eab``
     - no fences
     - 93,602, 63,604, 46,980, 39,002 at iteration 4; stopped
   * - diagnostic
     - committed floorplan
     - 72,746, 42,345, 26,459, 16,787 ... 1,001 at iteration 25, 787 at 36,
       1,640 at 50; stopped
   * - diagnostic
     - committed floorplan, ``--router2-alt-weights``
     - 44,199, 31,449, 24,602 ... 2,503 at iteration 183; stopped
   * - diagnostic
     - committed floorplan, router1
     - routed, 201,290 arcs in 2,416 s
   * - ``208b9df``
     - committed floorplan, router1, seeds 1 and 2
     - seed 1: 100,322 of 241,365 arcs left after 3,484 s; seed 2: 70,245
       left after 3,399 s, falling by about 15 arcs a second; both still
       running when this record was written and then stopped
   * - ``208b9df``
     - committed floorplan
     - 91,996, 57,987, 39,830, 29,684, 23,780, 20,782, 19,375, 18,588 at
       iteration 8, then 19,890 at 11; stopped

Report lines
------------

Synthesis of ``208b9df`` (``make synth``)::

    46234   LUT4
     5522   CCU2C
     1620   PFUMX
      810   L6MUX21
    33662   TRELLIS_FF
       55   DP16KD
      108   MULT18X18D
        2   EHXPLLL

Pre-place script and device use after placement on ``208b9df``::

    bands: protected flip-flops 25158
    bands: fence band_a_0 rows 2 to 9, 2061 flip-flops, 7872 sites, fill 26 %
    bands: fence band_a_1 rows 32 to 39, 2999 flip-flops, 6888 sites, fill 44 %
    bands: fence band_a_2 rows 62 to 69, 3326 flip-flops, 7872 sites, fill 42 %
    bands: fence band_b_0 rows 12 to 19, 2061 flip-flops, 7872 sites, fill 26 %
    bands: fence band_b_1 rows 42 to 49, 2999 flip-flops, 6888 sites, fill 44 %
    bands: fence band_b_2 rows 72 to 79, 3326 flip-flops, 7872 sites, fill 42 %
    bands: fence band_c_0 rows 22 to 29, 2061 flip-flops, 6888 sites, fill 30 %
    bands: fence band_c_1 rows 52 to 59, 2999 flip-flops, 6888 sites, fill 44 %
    bands: fence band_c_2 rows 82 to 89, 3326 flip-flops, 6888 sites, fill 48 %
    Info:           TRELLIS_IO:      99/    365    27%
    Info:               DP16KD:      55/    208    26%
    Info:           MULT18X18D:     108/    156    69%
    Info:              EHXPLLL:       2/      4    50%
    Info:           TRELLIS_FF:   33662/  83640    40%
    Info:         TRELLIS_COMB:   60607/  83640    72%

Routed figures of the diagnostic netlist (router1, seed 1), not a design::

    Info: Router1 time 2416.12s
    Warning: Max frequency for clock              '$glbnet$clk_eth_tx': 95.03 MHz (FAIL at 125.00 MHz)
    Warning: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 86.50 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_control': 55.01 MHz (PASS at 50.00 MHz)
    Warning: Max frequency for clock               '$glbnet$clk_bunch': 67.41 MHz (FAIL at 110.01 MHz)
    Info: Max frequency for clock   '$glbnet$adc_clk$TRELLIS_IO_IN': 129.45 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock               '$glbnet$clk_sdram': 245.64 MHz (PASS at 100.00 MHz)
    check_bands: FAIL, 4 errors   (the coefficient copies B and C removed in the diagnostic)

Placement estimates of ``208b9df``, seed 1, which are not routed figures::

    Info: Max frequency for clock              '$glbnet$clk_eth_tx': 87.04 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 59.32 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_control': 47.93 MHz (FAIL at 50.00 MHz)
    Info: Max frequency for clock               '$glbnet$clk_bunch': 43.08 MHz (FAIL at 110.01 MHz)
    Info: Max frequency for clock   '$glbnet$adc_clk$TRELLIS_IO_IN': 105.92 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock               '$glbnet$clk_sdram': 190.01 MHz (PASS at 100.00 MHz)

The SA refinement of this placement took 399 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (``065f01b``)
     - This run (``208b9df``)
   * - LUT4 / CCU2C / FF (Yosys)
     - 47,737 / 5,388 / 37,240
     - 46,234 / 5,522 / 33,662, and 1,620 PFUMX, 810 L6MUX21
   * - Protected flip-flops, three copies
     - 24,873
     - 25,158 (the fences fill 26 to 48 %)
   * - Lowest overuse, seed 1, committed floorplan
     - 15,194 at iteration 10
     - 18,588 at iteration 8 (router2); router1 left 70,245 arcs after
       3,399 s
   * - Lowest overuse, diagnostic with one coefficient copy
     - not run
     - 787 at iteration 36

The placement picture (``runs/full-image-5.png``) is of ``208b9df`` on the
committed floorplan, seed 1, placed with ``--no-route``.

Failed or unchecked
-------------------

No run of the real netlist routed, so there is still no routed Fmax, hold
result, routed band check or bitstream of the design. The diagnostic's
configuration was not packed with ecppack. The run times are those of
stopped runs, except the diagnostic's router1 run. The effect of the DSP
registers on the full image was seen on one seed only. The bounding box
margin was set through the netlist's settings, which nextpnr reads, but was
tried at one value. The diagnostic netlist is not a design and was only
placed and routed.
