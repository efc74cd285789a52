Full image, sixth routed run
============================

The fifth run showed that router2 does not converge on the triplicated
coefficient banks, and that router1 routed a one-copy diagnostic of the same
netlist completely. This run let router1 work for hours on the real netlist
of the fifth run, then placed the image with the post-mortem buffer and the
recorder in it and started router1 on that too. Neither finished before the
build machine stopped, so there is still no routed image. Every run used Yosys 0.69
(``synth_ecp5 -nowidelut``), nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA554,
speed grade 8, the static placer, router1 and ``--timing-allow-fail``, started
by hand with the options of ``make pnr`` except the router.

Router1 on the fifth run's netlist
----------------------------------

The netlist of ``208b9df`` (241,336 arcs) ran on seeds 1, 2 and 3 side by
side. Seeds 1 and 3 were stopped after about 8,200 s of routing with 80,985
and 63,965 arcs left, to free cores. Seed 2 kept going. Its remaining arcs
fell steadily but ever more slowly, from about 24 arcs per second in the
first hour to about 3 per second in the fourth.

.. list-table:: Remaining arcs of router1, seed 2, ``208b9df``
   :header-rows: 1

   * - Routing time (s)
     - Arcs left
   * - 1,000
     - 117,681
   * - 2,000
     - 93,331
   * - 4,000
     - 64,656
   * - 8,000
     - 43,683
   * - 12,000
     - 31,476
   * - 14,342
     - 19,516

It ended when the build machine stopped, after 14,342 s of routing. At its
last rate it would have needed at least two more hours, and the rate was still
falling.

The image with both new units
-----------------------------

The netlist of ``ecfcd25`` has the post-mortem buffer and the recorder in it.
nextpnr counts 70,214 LUT cells (83 %), 41,069 flip-flops (49 %), 97 of 208
DP16KD, 108 of 156 MULT18X18D, 2 of 4 EHXPLLL and 99 of 365 I/O, and 31,995
protected flip-flops in the fences. With the stripes of the fifth run (eight
rows, guards of two) the C fences, each of whose stripes holds a DSP or EBR
row, came to 52 and 54 %, and the static placer's strict legalisation had not
finished after 40 minutes. The stripes now take nine rows and the guards one
(pin and bank plan, section Floorplan bands), and every fence is between 40
and 47 % full::

    bands: fence band_a_0 rows 2 to 10, 3551 flip-flops, 7872 sites, fill 45 %
    bands: fence band_b_0 rows 12 to 20, 3551 flip-flops, 8856 sites, fill 40 %
    bands: fence band_c_2 rows 82 to 90, 3725 flip-flops, 7872 sites, fill 47 %
    band repair: 109 of 109 stray flip-flops moved

The placement took about 18 minutes. Its estimates per clock, against the
fifth run's placement of ``208b9df``:

.. list-table:: Placement estimates (MHz)
   :header-rows: 1

   * - Clock
     - Constraint
     - ``208b9df``
     - ``ecfcd25``
   * - ``clk_bunch``
     - 110
     - 43.1
     - 41.3
   * - ``clk_eth_tx``
     - 125
     - 87.0
     - 71.4
   * - ``rgmii_rxc``
     - 125
     - 59.3
     - 53.1
   * - ``clk_control``
     - 50
     - 47.9
     - 49.6
   * - ``clk_sdram``
     - 100
     - 190.0
     - 78.4
   * - ``adc_clk``
     - 100
     - 105.9
     - 108.1

``clk_sdram`` now has the SDRAM controller on it and misses for the first
time. The placement (``runs/full-image-6.png``, copies A red, B green, C blue)
comes from a run with ``--no-route`` on the same netlist, seed and options,
which places exactly as the routing run did.

Router1 started with 280,386 arcs and had 75,991 left after 4,326 s, behind
seed 2 on the old netlist at the same time (123,813 against 117,681 after
1,000 s, 81,457 against 64,656 after 4,000 s), when the build machine stopped
and ended the run. Its log did not survive the stop, so the figures above are
the last ones read from it while it ran.

What failed or was not checked
------------------------------

No run finished routing, so there is no routed Fmax, hold result, routed band
check, bitstream or routed critical path for any clock. The clocks' placement
estimates remain far below their constraints except for the ADC clock. The
proposal of the fifth run, one SECDED store per unit instead of three flip-flop
copies of the coefficient words, was not taken up, because the requirements
count registers as protected state, which is triplicated. Routing the image
therefore needs fewer or cheaper nets around the multipliers within three
copies, or router1 runs of many hours, which no single working day on the
build machine has allowed so far.
