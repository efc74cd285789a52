Full image, eighth routed run
=============================

The seventh run concluded that the wire demand of the netlist keeps the image
from routing, and the image had grown to 92 % of the device's LUT cells. This
run looked for the logic that made it so large, removed the part that protects
against nothing in the unit's fault model, and placed the smaller image again.
The image now packs at 69 to 70 % of the LUT cells, but no placement with the
copies in their bands finished, so there is still no routed image, hold
result, routed band check or bitstream.

Every run used Yosys 0.69 (``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1
for the LFE5U-85F, CABGA554, speed grade 8, with the committed fences, started
by hand with the options of ``make pnr`` and ``--no-route`` where noted. The
build machine was also running simulations, CI and two other placements, so
the run times are comparable only within this record.

Cause
-----

We synthesized main at ``3bfffd0`` once more with ``synth_ecp5 -noflatten`` to
see the cells of every module, and compared it with the flattened synthesis
of ``e8569de``. Two kinds of module stood out, and both compute the same
function three times from the same inputs::

    lfb_register_engine_copy   3 instances   15,795 LUT4 and carry halves   2,412 FF
    secded_ram_check          60 instances    4,095 LUT4 and carry halves     240 FF
    lfb_register_bank_copy     3 instances    5,604 LUT4 and carry halves   1,356 FF

Each engine copy computed its next state from the vote of the three states,
and each RAM check copy decoded the one output register of its RAM port. The
three results can differ only through the per-copy inputs (the engine's
synchronizers and buffer ports), and a vote of those inputs removes even that.
The upsets that the unit must mask are those of flip-flops and block RAM
words, and a combinational function holds neither, so the second and third
function guard against nothing that the first does not. They cost about a
fifth of the device and three times the wires between the bands.

Fix
---

The register engine and the register bank now form their next state once
(``lfb_register_engine_logic``, ``lfb_register_bank_logic``) from the vote of
the three states and of the three copies of every input, and only the
registers are kept in three copies, fenced into their bands as before
(``lfb_register_engine_state``, ``lfb_register_bank_state``). Each SECDED RAM
port has one decoder, and its double-error flag is registered in each copy.
The change and its review are rows L1 to L3 of the design review. The review
found a reset hazard in the bank's commit that predates the change (L3), and
the commit no longer tests the operation's step that the control reset
clears asynchronously.

.. list-table:: Whole-image synthesis and packing
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - LUT cells packed
   * - ``e8569de``
     - 58,448
     - 7,037
     - 43,546
     - 77,027 (92 %)
   * - ``b7ddcc1``, engine and RAM checks shared
     - 47,064
     - 5,766
     - 43,546
     - not packed
   * - ``0f30316``, bank shared as well
     - 43,664
     - 5,525
     - 43,558
     - 57,923 (69 %)
   * - ``84cc10e``, with the recorder stream
     - 44,390
     - 5,624
     - 44,337
     - 59,047 (70 %)

Out of context at 67 MHz the engine routes at 81.14 MHz and the bank at
98.68 MHz on ``84cc10e`` (83.26 and 100.32 MHz before), with 4,196 LUT4 and
511 CCU2C in the engine's next-state function against about 12,400 LUT4 for
the three functions. The suites ``test-eth`` (72, then 75 with the recorder
stream), ``test-regs`` (32) and ``test-top`` (38 cases on ``0f30316``) passed.

Placement
---------

The pre-place script counted 34,140 protected flip-flops on ``b7ddcc1``, with
the fences of the control group (group 2) at 54 % of their flip-flop sites::

    bands: fence band_a_2 rows 62 to 70, 4265 flip-flops, 7872 sites, fill 54 %, above half
    bands: fence band_b_2 rows 72 to 80, 4265 flip-flops, 8856 sites, fill 48 %
    bands: fence band_c_2 rows 82 to 90, 4265 flip-flops, 7872 sites, fill 54 %, above half

The corrected totals of the bunch and sdram domains (258 flip-flops per copy
each) were moved to the groups of their own clocks, which left every fence at
42 to 50 %::

    bands: fence band_a_0 rows 2 to 10, 3932 flip-flops, 7872 sites, fill 50 %
    bands: fence band_a_1 rows 32 to 40, 3703 flip-flops, 7872 sites, fill 47 %
    bands: fence band_a_2 rows 62 to 70, 3749 flip-flops, 7872 sites, fill 48 %

.. list-table:: Placements
   :header-rows: 1

   * - Netlist
     - Placer, seed
     - Fences
     - Outcome
   * - ``b7ddcc1``
     - static, 1 and 2
     - up to 54 %
     - strict legalisation of 72,898 cells unfinished after 110 minutes, stopped
   * - ``b7ddcc1``
     - static, 3
     - up to 54 %
     - strict legalisation unfinished after 60 minutes, stopped to free a core
   * - ``b7ddcc1``
     - static, 2
     - up to 50 %
     - ``ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.`` after 31 minutes
   * - ``b7ddcc1``
     - static, 3
     - up to 50 %
     - the same error after 35 minutes
   * - ``b7ddcc1``
     - static, 1
     - up to 50 %
     - strict legalisation unfinished after 105 minutes, stopped
   * - ``0f30316``
     - HeAP, 1
     - up to 50 %
     - the same error after 47 minutes
   * - ``0f30316``
     - HeAP, 2
     - up to 50 %
     - still in its first spreading iteration after 49 minutes, stopped to
       free cores for routing
   * - ``0f30316``
     - static, 1
     - none (diagnostic)
     - placed in 18 minutes, 250,008 arcs

The seventh run's netlist, at 87 % of the LUT cells, placed completely in 48
minutes with fences at 41 to 49 %. The smaller netlist legalises worse, which
we did not expect and have not explained. The error comes from the strict
legaliser's limit on its total number of tries (eight times the number of
cells), and nextpnr names no cell with it. One difference that we can see is where the shared functions sit. Before,
each engine copy's logic drove only its own band, so the placer drew it into
that band's stripe. The shared function drives all three bands and its LUTs
are free, so they may crowd the fenced stripes between them, where the fenced
flip-flops need slices whose clock, reset and enable match their own. The
shared nets also tie the three copies of every engine and bank bit to one
driver and one voter, so the analytic solution may leave many fenced
flip-flops between the stripes. The strict legaliser searches at random
around the solver's location within a window no larger than half of the
region, so a cell left more than about five rows from its stripe may never
find a site in it. We read that search in the nextpnr source but did not
count such cells in a placement.

Diagnostic without fences
-------------------------

To tell the fences from the netlist, ``0f30316`` was placed once with an empty
pre-place script (no fences, no band repair). The static placer legalised it
and finished in 18 minutes, so the netlist itself places and the fences are
what the legaliser cannot meet. The picture (``runs/full-image-8.png``,
copies A red, B green, C blue, other cells grey) is of this placement, and the
copies are mixed over the whole die as expected. Its placement estimates::

    Info: Max frequency for clock               '$glbnet$clk_bunch': 58.91 MHz (FAIL at 110.01 MHz)
    Info: Max frequency for clock              '$glbnet$clk_eth_tx': 83.62 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 89.28 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_control': 47.84 MHz (FAIL at 50.00 MHz)
    Info: Max frequency for clock               '$glbnet$clk_sdram': 85.51 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock   '$glbnet$adc_clk$TRELLIS_IO_IN': 142.39 MHz (PASS at 100.00 MHz)

The placed netlist was routed with router1 and, with ``router2`` and three
threads written into its settings, with router2, side by side.

Neither finished. router2 had these overused wires after its iterations,
and rose again at the ninth, so it was stopped::

    87,560  56,643  41,582  33,765  29,899  28,547  27,772  28,153  29,392

The seventh run's netlist, with fences, gave 113,469 to 46,705 over six
iterations before it rose. router1 had 160,938 of 250,008 arcs left after
3,912 s, against 118,298 of 290,027 after 3,800 s in the seventh run on a
less loaded machine, and was stopped at landing.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Seventh run (``c5652af``, fenced)
     - This run (``0f30316``, no fences)
   * - LUT cells packed
     - 73,171 (87 %)
     - 57,923 (69 %)
   * - Arcs
     - 290,027
     - 250,008
   * - router2, fewest overused wires
     - 44,373 (seed 2, timing weights off)
     - 27,772
   * - clk_bunch estimate
     - 42.2 MHz
     - 58.9 MHz

So even without the fences the smaller netlist does not route in a few hours.
The wire demand has fallen by about a third but is still above what the
routers resolve. The largest remaining part that we can name is the
copy-and-repair state at 100 and 125 MHz, where every copy registers the
other two copies of each bit, and the 34,140 protected flip-flops against the
plan's estimate of about 15,000. The 32-bit corrected and double-error totals
alone take about 1,550 flip-flops per copy in that form.

What failed or went unchecked
-----------------------------

No placement finished, so there is no routed image, no Fmax or hold figure
per clock, no routed band check, no bitstream and no picture of a placement
of this netlist. The picture of this record is not made. The timing of the
shared functions, which fan out to three bands, was checked only out of
context without fences. The upset campaign was run only in its short CI draw
on the new RTL (``make ci`` on ``84cc10e`` and ``77bcbc5``, 240 of 240 upsets
changed no sample both times). The router runs were diagnostic and had no band
check, because the copies were not fenced.
