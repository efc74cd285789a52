Full image, seventh routed run
==============================

The sixth run left router1 on the image with the post-mortem buffer and the
recorder far from done after more than an hour. This run placed the same RTL
again and asked why both routers stall. Both routers weight congestion by the
timing criticality of each connection, and every clock of the image misses
its constraint by a wide margin, so we routed the same placement with the
timing weights switched off. That did not make the image routable: router2
levelled off higher than before and router1 became only about a tenth faster.
There is still no routed image.

Every run used the netlist of ``c5652af`` (RTL as ``932d7a8``, Yosys 0.69,
``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1 for the LFE5U-85F,
CABGA554, speed grade 8, with the static placer, the committed fences and
``--timing-allow-fail``. The build machine was also running simulations and
the every-flop upset campaign, so the run times are longer than on an idle
machine and are comparable only within this record.

Cause
-----

We read the cost functions of both routers in the nextpnr source. router1
multiplies the penalty for ripping up another net by ``max(0.05, 1 - crit)``
when the design is timing-driven, and router2 multiplies its present and
historical congestion costs by ``max(0.05, 1 - crit^2)``. A connection near
the worst slack of its clock therefore sees as little as a twentieth of the
congestion cost and keeps its short route through a crowded area, which can
keep overuse from converging. With the placement estimates at 38 to 93 % of
the constraints (table below), many connections of the bunch clock are near
its worst slack, so this was a plausible cause.

To test it, the placement was written once with ``--no-route`` and routed
again with ``timing_driven`` off. nextpnr takes the settings stored in a
placed netlist over its command line, so ``--no-tmdriv`` given to the routing
run alone was ignored, and the setting was changed in the placed netlist's
``settings`` instead (the router there too). ``--no-tmdriv`` given to the
placer as well left the static placer's strict legalisation unfinished after
more than 100 minutes on seed 1, so that run was stopped.

Placement
---------

The pre-place script counts 32,775 protected flip-flops in the fences::

    bands: fence band_a_0 rows 2 to 10, 3671 flip-flops, 7872 sites, fill 47 %
    bands: fence band_a_1 rows 32 to 40, 3411 flip-flops, 7872 sites, fill 43 %
    bands: fence band_a_2 rows 62 to 70, 3843 flip-flops, 7872 sites, fill 49 %
    bands: fence band_b_0 rows 12 to 20, 3671 flip-flops, 8856 sites, fill 41 %
    bands: fence band_b_1 rows 42 to 50, 3411 flip-flops, 7872 sites, fill 43 %
    bands: fence band_b_2 rows 72 to 80, 3843 flip-flops, 8856 sites, fill 43 %
    bands: fence band_c_0 rows 22 to 30, 3671 flip-flops, 7872 sites, fill 47 %
    bands: fence band_c_1 rows 52 to 60, 3411 flip-flops, 7872 sites, fill 43 %
    bands: fence band_c_2 rows 82 to 90, 3843 flip-flops, 7872 sites, fill 49 %
    Info:           TRELLIS_IO:      99/    365    27%
    Info:               DP16KD:      97/    208    46%
    Info:           MULT18X18D:     108/    156    69%
    Info:              EHXPLLL:       2/      4    50%
    Info:           TRELLIS_FF:   41884/  83640    50%
    Info:         TRELLIS_COMB:   73171/  83640    87%

The sixth run counted 31,995 on ``ecfcd25``. The RTL changed between the two
netlists, and the difference was not traced. The band repair moved 120 stray
flip-flops into their stripes before routing. Placement took
48 minutes on seed 1 and 55 on seed 2. The picture
(``runs/full-image-7.png``, copies A red, B green, C blue) is of seed 1.

.. list-table:: Placement estimates, seed 1 (MHz)
   :header-rows: 1

   * - Clock
     - Constraint
     - Sixth run
     - This run
   * - ``clk_bunch``
     - 110
     - 41.3
     - 42.2
   * - ``clk_eth_tx``
     - 125
     - 71.4
     - 69.6
   * - ``rgmii_rxc``
     - 125
     - 53.1
     - 62.3
   * - ``clk_control``
     - 50
     - 49.6
     - 46.3
   * - ``clk_sdram``
     - 100
     - 78.4
     - 66.7
   * - ``adc_clk``
     - 100
     - 108.1
     - 77.6

Routing
-------

All runs start from 290,027 arcs.

.. list-table:: Arcs left by router1 on the placement of seed 1
   :header-rows: 1

   * - Routing time (s)
     - Timing-driven
     - ``timing_driven`` off
   * - 500
     - 187,091
     - 164,878
   * - 1,000
     - 163,678
     - 145,240
   * - 1,400
     - 150,762
     - 136,232
   * - 3,800
     - 118,298
     - 113,521 (3,818 s)
   * - last figure
     - 112,359 at 6,893 s, stopped
     - 103,379 at 5,651 s, stopped

router2 with ``timing_driven`` off and four threads, on the placements of
seeds 1 and 2, gave these overused wires per iteration::

    seed 1: 113,469  73,557  55,714  48,255  46,705  47,650
    seed 2: 112,711  72,362  54,006  46,467  44,373  45,109

Both rose again at iteration 6 and were stopped. The timing-driven router2
of the fifth run came down to 18,588 on a smaller netlist, so the timing
weights are not what keeps router2 from converging. router1 without them
rips up far fewer arcs (412 against 7,977 in its first 51,000 routed arcs) and has
about a tenth fewer arcs left at the same time, but it slows down in the
same way and would need many hours. A second router1 run without timing
weights on the placement of seed 2 started later on a more heavily loaded
machine and had 122,567 arcs left after 4,217 s when it was stopped.

Conclusion
----------

The timing weights are not the cause. The wire demand of the netlist is,
as the fifth run's one-copy diagnostic showed, and it has grown since: the
image with both new units has 290,027 arcs against 241,336. The committed
flow keeps the timing-driven router1, because switching the weights off
gave no route and would give up the timing of a route that finishes. The
next step is a coefficient store that puts fewer wires between the bands
over the multipliers.

What failed or was not checked
------------------------------

No run finished routing, so there is no routed Fmax, hold result, routed band
check, bitstream or routed critical path. The runs were stopped, except as
stated. Only seed 1 was routed by router1 with timing weights. The netlist
predates the faster readout, the error counters and the equalizer's product
register, which add about 3,000 LUT4 and 1,500 flip-flops, so the current
image is larger than the one routed here. The cost functions were read in the
nextpnr source and their effect was measured only through the remaining arcs
and overuse above.
