Full image, first routed run
============================

This is the first place and route of the whole image with the three copies
of the protected state in their bands. It ran on the netlist of commit
``d10c48a`` (Yosys 0.69, ``synth_ecp5 -nowidelut``, ``read_slang
--keep-hierarchy``) with nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA554,
speed grade 8, and the LPF of that commit. Earlier attempts on the netlists of
``254a857`` and ``65edc03`` differ from it only in two unread inout pins and
found the placement problems below.

Utilization
-----------

.. list-table:: Synthesized image (``d10c48a``)
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Share
   * - TRELLIS_COMB (LUT4 and carry halves)
     - 70,845
     - 83,640
     - 85 %
   * - TRELLIS_FF
     - 35,880
     - 83,640
     - 43 %
   * - DP16KD
     - 55
     - 208
     - 26 %
   * - MULT18X18D
     - 111
     - 156
     - 71 %
   * - EHXPLLL
     - 2
     - 4
     -
   * - I/O pads
     - 99 ports
     - 259 in the package
     -

One copy of the protected state is 15,900 LUT4, 1,094 carry cells and 8,309
flip-flops, so the three copies take three quarters of the image. The
register bank alone is 23,754 LUT4, because each coefficient bit costs about
two LUTs per copy in its voted loop.

What happened
-------------

The static placer, with every cell of a copy fenced into its band and guards
of three rows, ran its 452 spreading iterations without getting below 27 %
LUT overlap and then sat in strict legalisation for over 20 minutes, when we
stopped it. HeAP with the same fences gave up at once on a carry cell that
could not be placed legally. That cell was a feed-in CCU2C that nextpnr's
packer adds at the head of a carry chain (``$nextpnr_CCU2C_558``, heading an
adder in ``timing.mute.copy_c``). It has no copy name, so it was not fenced,
while the rest of its chain was. Band B also held only 25 slice rows against
27 in A and C.

We made the bands equal (27 slice rows each, guards of two rows) and let the
feed-in cells follow their chain. HeAP then failed on the constant driver
``$PACKER_VCC`` instead, the same way with three other seeds and settings. We
then fenced only the flip-flops and the carry chains of each copy, because the
protected state is the registers and a chain must move as one block, and
left the other LUTs of the copies to the placer. With HeAP's attempt limit
removed (``--placer-heap-cell-placement-timeout 0``) the first legalisation
then succeeded.

router1, nextpnr-ecp5's default, made no headway on the unfenced image: after
84,000 iterations 261,000 of 270,000 arcs were still unrouted. router2 is now
set in the flow.

.. list-table:: Attempts
   :header-rows: 1

   * - Netlist
     - Fences
     - Placer
     - Outcome
   * - ``254a857``
     - every copy cell, bands 27/25/27 slice rows
     - static
     - stalled in strict legalisation, stopped after 20 min
   * - ``254a857``
     - every copy cell, bands 27/25/27
     - HeAP
     - feed-in carry cell not placeable
   * - ``254a857``
     - every copy cell, bands 27/27/27
     - HeAP, seeds 1 and 2
     - feed-in carry cell not placeable
   * - ``254a857``
     - as above, feed-in cells follow their chain
     - HeAP
     - ``$PACKER_VCC`` not placeable
   * - ``65edc03``
     - flip-flops only
     - HeAP, seeds 1 and 2
     - feed-in carry cell not placeable
   * - ``65edc03``
     - flip-flops and carry chains
     - HeAP, default and three other settings
     - ``$PACKER_VCC`` not placeable
   * - ``254a857``
     - none
     - HeAP, router1
     - placed (estimate below), routing stopped without progress
   * - ``d10c48a``
     - flip-flops and carry chains, no attempt limit
     - HeAP, router2, seeds 1 and 2
     - legal placement after 40 to 50 HeAP iterations (about 50 minutes) and
       simulated-annealing refinement; routing not finished when this record
       was written
   * - ``d10c48a``
     - none
     - HeAP, router2, seed 1
     - placed in 20 minutes; router2 still had 23,000 overused wires after
       9 iterations (about 25 minutes) and was not finished when this record
       was written

Timing
------

No routed timing exists yet. These are nextpnr's estimates after placement
(HeAP and its annealing refinement, delays estimated from distance), which
routing usually improves a little, not much.

.. list-table:: Estimated Fmax after placement (MHz)
   :header-rows: 1

   * - Clock
     - Constraint
     - Bands, seed 2 (``d10c48a``)
     - No bands, seed 1 (``d10c48a``)
   * - clk_bunch
     - 110
     - 46.1
     - 46.8
   * - clk_eth_tx
     - 125
     - 35.2
     - 47.2
   * - rgmii_rxc
     - 125
     - 61.6
     - 73.7
   * - clk_control
     - 50
     - 49.8
     - 56.7
   * - adc_clk
     - 100
     - 100.2
     - 136.4
   * - clk_sdram
     - 100
     - 149.5
     - 462.3
   * - rf_ref, reference monitor
     - 100
     - above 800
     - above 900

The edge clock (``clocks.clk_edge``, 220 MHz) reaches only the ODDRX2F
through the dedicated edge-clock routing and has no fabric path, so nextpnr
reports no figure for it. nextpnr-ecp5 0.11.1 gives no hold analysis.

The bunch, eth_tx and receive clocks miss by a factor of two or more, with and
without bands, so the cause is in the logic depth, not in the floorplan. The
units closed at 133 MHz out of context (datapath page), so the long paths are
in the triplicated control: the copy-and-repair logic advances the registered
vote by two steps in one cycle, the voted labels fan out from three bands to
32 history blocks and the tables, and the register engine's copies advance
every second cycle, which nextpnr times as a single cycle because it has no
multicycle constraint. The next run needs the critical-path reports of a
routed image to confirm which of these dominates.

Report lines
------------

From the banded run on seed 2 and the unbanded run on seed 1 (``d10c48a``)::

    bands: constrained cells a 11309, b 11309, c 11309
    Info:      TRELLIS_FF:   35880/  83640    42%
    Info:    TRELLIS_COMB:   70845/  83640    84%
    Info: HeAP Placer Time: 2695.77s                       (bands)
    Info: SA placement time 946.63s                        (bands)
    Info: HeAP Placer Time: 910.49s                        (no bands)
    Info: SA placement time 735.57s                        (no bands)
    Info: Max frequency for clock '$glbnet$clk_bunch': 46.11 MHz (FAIL at 110.01 MHz)
    Info:     iter=1 wires=1313078 overused=152544 overuse=203443   (bands)
    Info:     iter=11 wires=1309229 overused=23201 overuse=23661    (no bands)

From the first unbanded attempt with router1 (``254a857``)::

    Info: Routing 269714 arcs.
    Info:      84000 |    30114      53885 |  589   411 |    261239|  64.00  833.86|

.. list-table:: Before and after the floorplan changes
   :header-rows: 1

   * - Fences
     - Legal placement
     - HeAP time
     - Placed wire length (HeAP, legal)
   * - every copy cell, bands 27/25/27
     - no
     -
     -
   * - flip-flops and carry chains, bands 27/27/27
     - yes
     - 45 min
     - about 1.4 M (seed 2)
   * - none
     - yes
     - 15 min
     - about 0.78 M (seed 1)

What failed or went unchecked
-----------------------------

- No routed image exists. Both banded seeds and the unbanded seed were still
  routing with thousands of overused wires when this record was written, so
  there is no bitstream, no routed Fmax, no band check of a routed netlist
  (``check_bands``) and no placement picture of the banded image.
- The placement picture ``runs/full-image-1.png`` shows the unbanded
  placement of seed 1 (``--no-route``), not the banded one.
- Every clock with fabric paths except clk_sdram, adc_clk and the reference
  monitor misses its constraint by the placement estimate, clk_bunch by a
  factor of 2.4.
- The banded placement doubles the placed wire length and the first router2
  iteration finds 152,544 overused wires against 99,492 without bands. With
  85 % of the LUT cells used, a routed banded image probably needs the
  protected logic made smaller first. The register bank's coefficient loops
  (about 12,500 LUT4) are the largest single item.
- ``--timing-allow-fail`` was not used, so a routed run that misses timing
  will fail its make target as it should.
- No hold analysis: nextpnr-ecp5 0.11.1 reports none.
