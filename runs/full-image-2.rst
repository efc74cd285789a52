Full image, second routed run
=============================

The first run left a placed image at 85 % of the LUT cells that router2 could
not route, and placement estimates of half the target clock rates. This run
shrank the image, reworked the slowest unit paths, and changed the floorplan
twice after reading router2's congestion maps. It ran with Yosys 0.69
(``synth_ecp5 -nowidelut``, ``read_slang --keep-hierarchy``) and nextpnr-ecp5
0.11.1 for the LFE5U-85F, CABGA554, speed grade 8, with router2 and
``--timing-allow-fail`` so that a run that misses timing still routes and
reports. No routed image was finished when this record was written (see the
end).

Cause and fix
-------------

The largest item in the first image was the coefficient storage of the
register bank. A voted bit with a write needs five inputs, so each of the
2,088 coefficient bits cost two LUTs in each copy, every copy had its own
118-word read multiplexer, and every bit pulled two wires from the other
bands. The words now sit behind clock enables and a sweep votes one word per
cycle and rewrites it in every copy (review row P2). The bank fell from 22,803
to 8,907 LUT4 out of context and the image from 56,666 to 39,573 LUT4.

The units were then closed out of context. The label follower subtracted the
trim and advanced by two in one cycle (review row P3), the mute and
acquisition logic took two steps with 16-bit compares in one cycle, and both
MACs ran their checksum folds and byte selection in one cycle. All now close
at 133 or 167 MHz alone, except the register engine (below).

With the smaller image the banded placement still overused 115,000 wires
after router2's first iteration. The congestion map of that iteration put the
overuse on the vertical 6- and 2-tile wires, worst at the band edges, and the
nets behind it were the paths between copies: the engine's 1,521 state nets
alone spanned 50 rows on average and took 13 % of all vertical demand. We
therefore cut each band into stripes that take turns down the die (review row
P4). Fencing a copy into the union of its band's stripes made the annealer
about forty times slower, and stripes of six rows with one stripe per unit did
not legalise within 30 minutes. Stripes of eight rows, with each unit's three
copies fenced into one group of neighbouring stripes, legalise and anneal as
fast as the unfenced image, and the banded placement is now within 9 % of the
unfenced wire length. Its first router2 iteration overuses about as many wires
as the unfenced image's (90,143 against 94,112), and it converges faster.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Floorplan
     - Placer
     - Outcome
   * - ``8ebd97a`` (46,397 LUT4)
     - whole-die bands
     - HeAP, seeds 1 and 2
     - first legalisation not finished after 25 minutes (the unbanded HeAP
       took 1,289 s for it); stopped
   * - ``8ebd97a``
     - whole-die bands
     - static
     - legal in 20 minutes; router2 iteration 1 overused 147,165 wires, no
       second iteration within 50 minutes; stopped
   * - ``8ebd97a``
     - none
     - static
     - router2 went from 99,671 overused wires to 53,404 in seven iterations
       and then stalled; stopped after about 90 minutes of routing
   * - ``ed5c16e`` (39,457 LUT4)
     - whole-die bands
     - static, seeds 1 and 2
     - router2 iteration 1 overused 115,168 and 117,132 wires, iteration 2
       106,013 and 109,527; stopped
   * - ``ed5c16e``
     - none
     - static
     - router2 87,398, 70,024, 59,858 overused wires in three iterations,
       then no fourth within 60 minutes; stopped
   * - ``ed5c16e``
     - whole-die bands, seed 3
     - static
     - congestion map and net spans after placement (read above); stopped
   * - ``0f2f3a2`` (39,573 LUT4)
     - stripes, each copy fenced into all four of its band's stripes
     - static, seeds 1 and 2
     - legal; annealing refinement reached 5 iterations in 25 minutes
       against 20 in 7 minutes unfenced; stopped
   * - ``0f2f3a2``
     - six-row stripes, one group per unit (``751509f``)
     - static, seeds 1 to 3
     - strict legalisation not finished after 30 minutes; stopped
   * - ``0f2f3a2``
     - eight-row stripes, one group per unit (``b80bb29``)
     - static, seed 1 (``make pnr``, and the same command started 15 minutes
       earlier by hand, which placed identically)
     - legal, annealed in 525 s to 662,862; router2 90,143, 67,883 and 55,635
       overused wires in the first three iterations; see the end
   * - ``0f2f3a2``
     - eight-row stripes (``b80bb29``)
     - static, seed 2
     - router2 iteration 1 overused 88,800 wires; see the end
   * - ``0f2f3a2``
     - eight-row stripes (``b80bb29``)
     - static, seed 3, placement only
     - placed in about 12 minutes; band check and placement picture below
   * - ``0f2f3a2``
     - none
     - static, router1
     - 210,924 of about 221,000 arcs still open after 944 s and slowing;
       stopped
   * - ``0f2f3a2``
     - none
     - static, router2
     - 94,112, 80,571 and 72,110 overused wires in three iterations; see the
       end
   * - ``0f2f3a2``
     - none
     - HeAP with ``--placer-heap-beta 0.6``, router2
     - placed in a few minutes; 76,847 overused wires at iteration 2; see the
       end

Report lines
------------

From the banded run on ``ed5c16e``, seed 3, router2's first iteration
(``--router2-heatmap``), overuse by wire type, in wires used two or more times
over::

    Info:     iter=1 wires=1090584 overused=116391 overuse=145329 archfail=NA
    WIRE_TYPE_V06  bound=2 22182  bound=3 5576  bound=4 277
    WIRE_TYPE_V02  bound=2 19082  bound=3 3310  bound=4 431
    WIRE_TYPE_H06  bound=2  8484  bound=3 2803  bound=4 1005
    WIRE_TYPE_H02  bound=2  8879  bound=3  704  bound=4 42

Vertical span of the placed nets (sum of row extents, all 100,517 nets
599,328 rows): register engine state 76,325 over 1,521 nets, equalizer 51,871,
the four synthesizer phases about 49,000, register bank 43,000.

From the unbanded run on ``0f2f3a2``, placement estimates::

    Info: Max frequency for clock               '$glbnet$clk_bunch': 55.85 MHz (FAIL at 110.01 MHz)
    Info: Max frequency for clock              '$glbnet$clk_eth_tx': 56.89 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 89.50 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_control': 49.32 MHz (FAIL at 50.00 MHz)
    Info: Max frequency for clock   '$glbnet$adc_clk$TRELLIS_IO_IN': 174.79 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock               '$glbnet$clk_sdram': 344.00 MHz (PASS at 100.00 MHz)

Before and after
----------------

.. list-table:: Synthesized image and placement
   :header-rows: 1

   * - Netlist
     - LUT4
     - LUT cells after packing
     - Banded HPWL after legalising
     - router2 overuse, iteration 1, banded / unbanded
   * - ``d10c48a`` (first run)
     - 56,666
     - 70,845 (85 %)
     - about 1.4 M (HeAP)
     - 152,544 / 99,492
   * - ``8ebd97a``
     - 46,397
     - 60,534 (72 %)
     - 1.41 M
     - 147,165 / 99,671
   * - ``ed5c16e``
     - 39,457
     - 52,934 (63 %)
     - 0.98 M
     - 115,168 / 87,398
   * - ``0f2f3a2``
     - 39,573
     - 52,842 (63 %)
     - 0.89 M (stripe unions), 0.72 M (eight-row stripes)
     - 90,143 / 94,112

.. list-table:: Out of context, seed 1
   :header-rows: 1

   * - Unit
     - Target
     - Before
     - After
   * - ``lfb_timing`` (clk_bunch)
     - 133 MHz
     - 81.5 MHz
     - 137.7 MHz (seeds 2 to 4: 137.6, 135.0, 138.1)
   * - ``lfb_mac_rx`` (rgmii_rxc)
     - 167 MHz
     - 95.5 MHz
     - 182.4 MHz
   * - ``lfb_mac_tx`` (clk_eth_tx)
     - 167 MHz
     - 84.1 MHz
     - 199.2 MHz
   * - ``lfb_register_engine`` (clk_eth_tx)
     - 167 MHz
     - 69.0 MHz
     - not changed

Resources of the image at ``0f2f3a2`` against the device: 52,842 of 83,640
LUT cells (63 %, 39,573 LUT4 and 5,118 carry cells), 37,060 of 83,640
flip-flops (44 %), 55 of 208 DP16KD, 111 of 156 MULT18X18D, 2 of 4 EHXPLLL,
and 99 of the package's 259 I/O pads.

State when this record was written
----------------------------------

.. list-table:: router2 overused wires by iteration
   :header-rows: 1

   * - Run
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - eight-row stripes, seed 1 (``make pnr``)
     - 90,143
     - 67,883
     - 55,635
     - 51,239
     - 50,549
     - 51,377
   * - eight-row stripes, seed 2
     - 88,800
     - 64,326
     - 52,098
     - 46,803
     - 45,537
     - 45,671
   * - no bands, static placer
     - 94,112
     - 80,571
     - 72,110
     -
     -
     -
   * - no bands, HeAP with beta 0.6
     - 95,736
     - 76,847
     - 65,932
     - 63,087
     -
     -

Every run levels off between 45,000 and 51,000 overused wires after about
five iterations, banded or not, so the floorplan is no longer what limits
routing. The congestion that remains is where the unfenced datapath is
densest, around the equalizer and the synthesizer in the right half of the die
near the DAC (congestion map of the whole-die run, columns 73 to 106). The
three copies of both coefficient banks, about 4,300 wires for those two units,
converge there to be voted near each consumer. A trial that voted both banks
once in the top level, so that one wire per bit travels (not committed), moved
the annealed wire length from 662,862 to 651,466 and the first router2
iteration from 90,143 to 89,324 overused wires, so the coefficient copies are
not the cause. The next run needs router2's congestion map of a late
iteration to name the nets.

What failed or went unchecked
-----------------------------

- No routed image: there is no routed Fmax, no hold figure, no routed band
  check and no bitstream. router2 levelled off at 45,000 to 51,000 overused
  wires on every run, banded or not, and its iterations take 5 to 60 minutes
  each, so no run converged within the session. ``--timing-allow-fail`` was
  set on every run (``ALLOW_FAIL=1`` for ``make pnr``) so that a routed run
  would report its figures.
- Even unbanded, the placement estimates put clk_bunch at 56 MHz against
  110, although every bunch-domain unit closes at 133 MHz or more alone. The
  long paths are therefore between units, and their source is not known
  without a routed critical-path report. The label fan-out from the timing
  copies to the 32 history blocks and the tables is the first suspect.
- The register engine closes at 69 MHz out of context against 167. Its copies
  advance every second cycle, but each copy's registered view of the other two
  changes one cycle before the next step, so its paths are real single-cycle
  paths at 125 MHz. The fixes on hand are a reworked engine or a 62.5 MHz
  engine clock from the LO PLL; neither was started.
- nextpnr-ecp5 0.11.1 gives no hold analysis.
- The band check (``tools/check_bands.py``) on the seed 3 placement with
  eight-row stripes fails on 10 of 26,025 protected flip-flops, which sit one
  or two rows outside their stripe in a guard row (copies B and C of
  ``gain_table``, ``front_end_table``, ``table_crossing`` and
  ``access_crossing``). Each was fenced by the pre-place script. Fencing also
  the LUT that alone drives a fenced flip-flop (a trial, not committed) left 7
  others in guard rows (copies of ``mac_tx``, ``sync_levels`` and
  ``write_labels`` among them), so the cause is not the LUT pairing alone and
  is still open. The check matched every copy instance with its two siblings
  and equal flip-flop counts.
- The placement picture ``runs/full-image-2.png`` shows that seed 3 placement
  (``b80bb29``, ``--no-route``), not a routed image. Copies A, B and C are
  red, green and blue, other logic grey, and the guard rows pink.
