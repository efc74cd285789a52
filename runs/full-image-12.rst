Full image, twelfth routed run
==============================

The eleventh run left the image without copy fences at 11,590 overused wires,
64 % of them in rows 20 to 45 around the equalizer's multipliers in DSP row
34. The placer had scattered each complex tap's four multipliers along the
row (tap 1 in columns 13, 18, 50 and 69), so every coefficient ring of the
equalizer, whose slots follow the taps, was stretched across the whole row.
This run keeps each tap together.

Both runs used nextpnr-ecp5 0.11.1 with the static placer, seed 1,
``--timing-allow-fail`` and router2 with heatmaps, the first step of
``make pnr`` (datapath fences alone, ``LFB_FENCES=0``), and the netlist of
the RTL of ``39ed9e7``, the same as in the eleventh run's last section. The
stop register of the coefficient copies (``856d358``) came later and has not
been placed. The machine was running CI, simulations and out-of-context runs
beside them, and the probe scripts are not committed.

Fix
---

The pre-place script now gives the equalizer nine regions on row 34 instead
of one (pin and bank plan, Floorplan). Each complex tap's four multipliers
take one DSP block of their own, taps 0 to 7 in the blocks at columns 13 to
78 in the order of their coefficient slots, and the two carrier products the
block at column 4. The other fences are unchanged (``ad69d1e``).

Results
-------

Overused wires per router2 iteration::

    eleventh run  78,871  47,011  30,781  21,799  17,004  14,773  13,154  12,291  11,598  11,590  11,744 ...
    this run      78,453  46,950  30,455  21,326  15,720  12,459  10,374   8,961   8,090   7,530   6,897   6,700
                   6,869   7,039   7,322   7,998   8,157   8,862   9,917

.. list-table:: Before and after, datapath fences alone, seed 1
   :header-rows: 1

   * - Figure
     - One region for the equalizer
     - One block per tap
   * - Wire length after refinement
     - 583,341
     - 585,348
   * - Overused wires at iterations 6, 8 and 10
     - 14,773, 12,291, 11,590
     - 12,459, 8,961, 7,530
   * - Lowest
     - 11,590 (iteration 10)
     - 6,700 (iteration 12)
   * - clk_bunch, clk_control, clk_eth_tx estimate (MHz)
     - 44.3, 50.5, 94.4
     - 43.8, 52.1, 99.3
   * - clk_sdram, rgmii_rxc, adc_clk estimate (MHz)
     - 65.4, 90.9, 135.8
     - 72.5, 92.0, 91.7

The lowest overuse fell by 42 % for about the same wire length. Router2
rose again after iteration 12, as in every run since the ninth, and the run
was stopped after iteration 19. At iteration 12 the overuse lies in rows 24
to 63 and columns 16 to 72, most of it in columns 16 to 48 between the
equalizer's row and the filter bank's DSP row 58. Summed by net, the
equalizer's coefficient copies take 12.6 %, the filter bank's 11.2 %, the
filter bank's history lanes 9.5 %, the front-end table 4.9 %, the
equalizer's phasor table 4.8 % and the recorder controller 4.3 %.

Probe: filter bank lanes
------------------------

The sixteen history lanes of the filter bank are two block RAMs each, and
the placer had put the two halves of some lanes in rows 22 and 46, 24 rows
apart, with the lane multipliers in random order along row 58. A probe,
not committed, put two lanes in each EBR block of row 46 and each
lane's multiplier in the DSP block above it, in lane order::

    79,356  47,601  31,001  21,808  16,382  12,938  11,226   9,493   8,531   7,603   7,227   6,701
     6,735   6,835   7,035   7,206

The history lanes' share at iteration 12 fell from 1,293 to 430, but the
equalizer's coefficient copies rose from 1,709 to 2,374, the total stayed
at 6,701, the wire length rose to 612,406 and the clk_bunch estimate fell to
38.7 MHz. The committed floorplan therefore keeps the filter bank's single
region.

Routed with router1
-------------------

The same placement (same netlist, floorplan and seed, wire length 585,348
after refinement) was placed again and routed with router1, which had never
finished on a fenced placement (166,962 of about 253,000 arcs left after
13,243 s in the ninth run). Here it routed all 241,883 arcs::

    Info:     557465 |   151700     398293 |   94   329 |         0|       6.99    4649.84|
    Info: Routing complete.
    Info: Router1 time 4649.84s

Placement took 888 s and the whole run 114 minutes, with
``--timing-allow-fail``. No hold violation was printed (nextpnr-ecp5 0.11.1
prints the heading "Hold/min time violations" only when there are any).

.. list-table:: Routed Fmax against the constraints, router1, seed 1
   :header-rows: 1

   * - Clock
     - Constraint (MHz)
     - Routed (MHz)
     - Worst path
   * - clk_bunch
     - 110
     - 65.19
     - half-cycle path from copy C of the bunch reset through the one vote
       in the ADC capture and across the die into the post-mortem RAM's
       falling-edge port enable, 7.67 ns of which 6.91 ns routing
   * - clk_control
     - 50
     - 52.06
     - register engine state through its next state and the transmit port's
       SECDED encoder, 19.21 ns
   * - clk_sdram
     - 100
     - 95.80
     - a recorder stream reset copy into the controller's issued counter,
       10.44 ns
   * - clk_eth_tx
     - 125
     - 95.17
     - transmit MAC position into the transmit port's sweep counter, 10.51 ns
   * - rgmii_rxc
     - 125
     - 90.08
     - receive MAC resync counter into the receive port's sweep counter,
       11.10 ns
   * - adc_clk
     - 100
     - 132.91
     - met

Utilisation: 53,741 of 83,640 LUT cells (64 %), 48,953 flip-flops (58 %),
100 of 208 DP16KD, 108 of 156 MULT18X18D, 2 of 4 EHXPLLL and 99 TRELLIS_IO.
This is the first routed image of the design, but it is not the image that
``make pnr`` must deliver, because the copies are not in their bands. The
routes are long because every copy is free to spread, and the worst paths are
copy registers, resets and sweep counters wired across the die. No bitstream
was written (the run did not ask for a ``--textcfg``). ``tools/check_bands.py``
on the routed netlist failed with 28,353 errors, as it must when the copies
are not fenced. ``tools/check_pnr_log.py`` failed on the four clocks below
their constraints and found no hold violation.

Router2 with ``--router2-alt-weights`` on the same placement fell more slowly
but did not turn back (45,707 at iteration 1, 10,806 at 15, 6,718 at 42,
5,440 at 90) and was still running at 5,518 after 100 iterations when the
work was landed.

What failed or went unchecked
-----------------------------

No banded placement was made, so there is still no routed image with the
copies in their bands, no routed band check and no bitstream, and the banded
flow was not run, because the copy
fences and the protected count (39,739 flip-flops, fences up to 69 % full)
are those of the eleventh run, on which the strict legalisation did not
finish. The remaining overuse sits in the coefficient copies of the
equalizer and the filter bank and in the block RAMs between DSP rows 34 and
58, and the placement estimate of clk_bunch, about 44 MHz against 110, has
not moved. Only seed 1 was placed. The picture
(``runs/full-image-12.png``, copies A red, B green, C blue with their LUTs,
other cells grey, stripes drawn) is this run's placement, written by a
separate placement-only run with the same inputs and seed, which ended at
the same wire length (585,348).
