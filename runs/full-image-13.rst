Full image, thirteenth routed run
=================================

The eleventh and twelfth runs left the protected count at 39,739 flip-flops,
of which the coefficient copies took 14,862, because each copy kept every
word twice, once in a ring that shifted every cycle and once in a cache that
the datapath read. The fenced sites of the nine copy stripes (72,816) leave
room for at most 36,408 at half, so six fences were over half of their sites,
and the static placer's strict legalisation did not finish. The ring had been
brought in because the old blocks of words with word enables, a sweep
multiplexer and write data to every word did not route (tenth routed run).
Since then each equalizer tap's multipliers take a DSP block of their own and
the slots follow the multipliers, so this run tried the words behind clock
enables again.

Every run used Yosys 0.69 (``make synth``) and nextpnr-ecp5 0.11.1 with the
static placer and seed 1. The netlist is that of ``75a5d1d`` (coefficient
bank of ``f7081e6``, floorplan of ``75a5d1d``). The fixes that followed it on
the same day (the coefficient stop at the register bank and the registered
hold, ``1d83b8a``, and the refusal of a read slot past the last, ``2e1eeff``)
change a few control flip-flops and were not placed. The machine was running
simulations, out-of-context runs and an upset campaign beside them.

Fix
---

Each coefficient copy keeps its words as registers behind clock enables again,
read one word per cycle through the slices' own multiplexers
(``lfb_wide_mux``) and written back through its own write path
(specification, section Coefficient banks; design review, section
Coefficient storage). The ring, the cache, the phase counter and the stop
register are gone. The recorder's request crossing from the control domain
joins the control group, which brings group 0 under half (``75a5d1d``).

.. list-table:: Synthesis of the whole image
   :header-rows: 1

   * - Cells
     - Rings (``39ed9e7``)
     - Words behind enables (``f7081e6``)
   * - LUT4
     - 38,486
     - 42,916
   * - PFUMX, L6MUX21
     - 0, 0
     - 1,620, 810
   * - TRELLIS_FF
     - 49,041
     - 42,936
   * - protected flip-flops (all copies)
     - 39,739
     - 33,634
   * - of which coefficient copies
     - 14,862
     - 8,394
   * - DP16KD, MULT18X18D, TRELLIS_DPR16X4, EHXPLLL
     - 100, 108, 46, 2
     - 100, 108, 46, 2

The pre-place script reported::

    bands: protected flip-flops 33634
    bands: fence band_a_0 rows 2 to 10, 3885 flip-flops, 7872 sites, fill 49 %
    bands: fence band_a_1 rows 32 to 40, 3785 flip-flops, 7872 sites, fill 48 %
    bands: fence band_a_2 rows 62 to 70, 3546 flip-flops, 7872 sites, fill 45 %
    bands: fence band_b_0 rows 12 to 20, 3884 flip-flops, 8856 sites, fill 44 %
    bands: fence band_b_1 rows 42 to 50, 3779 flip-flops, 7872 sites, fill 48 %
    bands: fence band_b_2 rows 72 to 80, 3546 flip-flops, 8856 sites, fill 40 %
    bands: fence band_c_0 rows 22 to 30, 3884 flip-flops, 7872 sites, fill 49 %
    bands: fence band_c_1 rows 52 to 60, 3779 flip-flops, 7872 sites, fill 48 %
    bands: fence band_c_2 rows 82 to 90, 3546 flip-flops, 7872 sites, fill 45 %
    bands: seeded 23462 of 23462 copy flip-flops fed through M from build/flow/seed1/seeds.json
    band repair: 97 of 97 stray flip-flops moved

Every fence is at half or below, against the plan's estimate of about 15,000
protected flip-flops, which the count still exceeds by more than twice.

Without copy fences
-------------------

The first step of ``make pnr`` (datapath fences alone) was routed with
router2 and heatmaps and, in a run of its own on the same placement, with
router1. Router2's overused wires per iteration::

    twelfth run  78,453  46,950  30,455  21,326  15,720  12,459  10,374  8,961  8,090  7,530  6,897  6,700  6,869 ...
    this run     78,261  46,918  29,106  19,170  13,316  10,111   8,200  6,763  5,881  5,235  4,817  4,608  4,552
                  4,512   4,561   4,539   4,952   4,917   5,087   5,543   6,008  6,732  7,278

Router1 routed every arc in 4,148 s (1 h 37 min for the whole run), and the
log printed no hold violation. ``check_pnr_log.py --routed`` failed the run
on the four clocks below their constraints, as it must.

.. list-table:: Before and after, datapath fences alone, seed 1, router1
   :header-rows: 1

   * - Figure
     - Rings (twelfth run)
     - Words behind enables
   * - Wire length after refinement
     - 585,348
     - 491,396
   * - router2, lowest overuse
     - 6,700 (iteration 12)
     - 4,512 (iteration 14)
   * - router1 time
     - 4,650 s
     - 4,148 s
   * - clk_bunch, routed (MHz, target 110)
     - 65.19
     - 88.66
   * - clk_eth_tx, rgmii_rxc (target 125)
     - 95.17, 90.08
     - 100.48, 89.27
   * - clk_sdram (target 100)
     - 95.80
     - 96.63
   * - clk_control (target 50), adc_clk (target 100)
     - 52.06, 132.91
     - 60.15, 183.49
   * - LUT cells, flip-flops
     - 53,741, 48,953
     - 58,403 (69 %), 42,848 (51 %)

The worst path of each clock that misses::

    clk_bunch  11.28 ns  dac.gearbox_sequence.copy_a.count -> carry compare -> mute vote -> dac_data[13] IOLOGIC TXDATA2
    rgmii_rxc  11.20 ns  register_path.mac_rx.resync.copy_a.count -> rx_writer_port.pointers[2].sweep.copy_a.count
    sdram      10.35 ns  recorder.stream.chunk_crossing reset copy B -> recorder.controller.copy_c.issued_counter
    eth_tx      9.95 ns  register_path.mac_tx.copy_b.position -> tx_reader_port.pointers[1].sweep.copy_b.count

The half-cycle path of the twelfth run (bunch reset into the post-mortem
RAM's falling-edge port enable) is no longer the worst. The clk_bunch path
now runs from a copy of the DAC gearbox sequence through its compare and the
mute vote straight into the ODDRX2F data input, with no register after the
vote, which the plan asks for on the mute. The rgmii_rxc and clk_eth_tx
paths run from a MAC counter into a buffer port's sweep counter, and the
clk_sdram path from a reset copy of the stream's chunk crossing into the
controller. None was pipelined.

With the copy fences
--------------------

The second step of ``make pnr`` placed the image with the copies in their
stripes. It is the first banded placement of this design that finished: the
strict legalisation of 45,168 cells took the wire length from 797,259 to
1,082,497, and refinement brought it to 888,433, 1.8 times that of the
placement without copy fences. The band repair moved 97 stray flip-flops
into their stripes. The placement estimates were clk_bunch 42.91, clk_eth_tx
91.74, rgmii_rxc 64.23, clk_control 34.97, clk_sdram 49.06 and adc_clk 47.66
MHz. Router1 started from 248,919 arcs and still had 189,536 to route after
8,945 s, when the work was landed and the run was stopped. It had routed
about 10,000 arcs in its first 300 s and fewer than 5 per second in its last
hour, so it may not finish in a run of several hours either::

    Info:       1000 |      530        469 |  530   469 |    248919|      13.22      13.22|
    Info:     213000 |    64396     148603 |  212   788 |    189536|      24.79    8945.33|

.. list-table:: Before and after, with the copy fences, seed 1
   :header-rows: 1

   * - Figure
     - Rings (eleventh run)
     - Words behind enables
   * - Fences over half
     - 6 of 9 (57 to 69 %)
     - none (40 to 49 %)
   * - Strict legalisation
     - not finished after 99 minutes
     - finished, about 83 minutes for the second placement
   * - Routed
     - no
     - no, 189,536 of 248,919 arcs left after 8,945 s

Out of context
--------------

``make ooc`` on the RTL of ``800ea03`` (seed 1, static placer, 133 MHz):
front end 156.81, filter bank 137.48 and equalizer 155.23 MHz, routed. The
synthesizer's placement estimate was 110.56 MHz on seed 1, 116.13 on seed 2
and 112.88 on seed 3 (seeds 2 and 3 on ``2e1eeff``). Router1 on seed 1 was
stopped with 365 arcs left after 10,217 s, so there is no routed figure. With
the rings on ``856d358`` it routed at 148.61 MHz, and with the old blocks on
``8a85301`` at 155.93 MHz. The synthesizer alone is about 4,500 LUT4 and
6,300 flip-flops. A router2 run with heatmaps on the same netlist and seed
(stopped after iteration 5) left 6,968 overused wires after 15,361, 56 % of
the overuse on the coefficient copies' nets (sweep pointer copies, stored
words, write data, word enables and selected words) and 32 % on the phases'
product nets, so out of context the copies of the block store and the
products crowd into one small area. The same copies routed in the whole
image, where each phase has a DSP region of its own, and no fix was tried.

What failed or went unchecked
-----------------------------

The banded image did not route, so there is no routed Fmax or hold result
with the copies in their bands, no routed band check and no bitstream. The
synthesizer misses its out-of-context target. The
clk_bunch, clk_eth_tx, rgmii_rxc and clk_sdram targets are missed in the
image without copy fences, and no path was pipelined. Only seed 1 was
placed. The picture (``runs/full-image-13.png``, copies A red, B green, C
blue, other cells grey, the stripes drawn) is the banded placement before the
band repair.
