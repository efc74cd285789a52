Full image, tenth routed run
============================

The ninth run left a banded placement whose routing levelled off at 67,672
overused wires, and a placement without copy fences that did not route
either. This run asked how much of the overuse the bands add and how much is
the netlist's own, and tried the cheapest changes on each side. None of them
routes the image.

Every run used the netlist of ``5208f05`` (the RTL of ``16cb0d4``; 41,920
LUT4, 5,737 CCU2C, 42,259 flip-flops, 57,093 LUT cells and 42,171 flip-flops
after packing) unless a row says otherwise, nextpnr-ecp5 0.11.1 with the
static placer, seed 1, and router2 with three or four threads and heatmaps.
Placements were written with ``--no-route`` and ``--timing-allow-fail``. The
machine was running an upset campaign and simulations beside them. The probe
scripts are not committed.

Cause
-----

Without copy fences (the first step of ``make pnr``, datapath fences alone)
router2 levelled off at 15,359 overused wires after eight iterations and then
rose again::

    77,938  47,763  31,874  23,543  18,928  16,402  15,723  15,359  15,563  16,080  17,295

At iteration 8 almost all of the overuse lay in rows 4 to 39 and columns 16
to 72, over DSP rows 10 and 34, while rows 44 to 95 carried about a tenth of
it at the same cell density (60 to 68 % of the LUT sites in every band of
four rows). Summed by net, the coefficient copies of the synthesizer, the
equalizer and the filter bank took 49 % of the overuse, and within them the
stored words (5,570), the word enables (3,695) and the write data (2,253)
led. Each stored bit feeds both the bank select in front of the vote and the
sweep multiplexer, the first in pairs of banks and the second in pairs of
neighbouring words, so the placer spreads every copy along its multipliers
and all of its write nets with it. The copies of the filter bank sat 10 to
40 rows above its multipliers, pulled by the history RAMs and the tap
rotation.

Changes tried
-------------

.. list-table:: router2 overused wires, placements without copy fences
   :header-rows: 1

   * - Placement
     - Wire length after refinement
     - Iterations 3, 6 and 8
     - Lowest
   * - As committed (``make pnr``, first step)
     - 496,514
     - 31,874, 16,402, 15,359
     - 15,359 (iteration 8)
   * - Synthesizer phases 2 and 3 beside the filter in DSP row 58
     - 506,432
     - 31,055, 16,123, 14,308
     - 14,189 (iteration 9)
   * - Sweep in bank pairs (RTL change, reverted)
     - 503,198
     - 31,701, 16,705, 15,077
     - 15,077 (iteration 8, stopped)
   * - Synthesis without ``-nowidelut`` (59,473 LUT cells, 71 %)
     - 547,120
     - 35,631, 22,986, 23,268 (iteration 7)
     - 22,986 (iteration 6)
   * - Coefficient copies fenced into rows 40 to 66
     - 536,054
     - 35,487, 22,870, stopped
     - 22,870 (iteration 6)
   * - Coefficient copies fenced into rows 62 to 93
     - 538,419
     - 29,576, 12,061, 9,080
     - 7,031 (iteration 13)

Moving two synthesizer phases to row 58 spread the hot rows a little and
raised the clk_bunch estimate from 55.2 to 65.9 MHz, but it has no banded
placement to back it, so the floorplan was not changed. A sweep that takes
both banks of one word at its first multiplexer level cut the stored words'
share by a fifth (5,570 to 4,502) and left the total where it was, so it was
reverted. The wide LUTs added 5,800 LUT4 and 8,100 PFUMX and made the
congestion worse.

The remaining overuse sat where the coefficient copies were, so they were
fenced, flip-flops and LUTs together (17,220 cells), into two row ranges of
the placement without copy fences. In rows 40 to 66, around DSP row 58, it
got worse (22,870 at iteration 6). In rows 62 to 93, below every DSP row,
where the placement without fences had almost no overuse, router2 went on
falling for five more iterations and levelled off at half the committed
figure::

    79,330  46,815  29,576  20,355  15,227  12,061  10,221  9,080  8,066  7,848  7,532  7,244  7,031  7,119  7,242

At iteration 13, 96 % of what was left was inside that range, on the copies
of the equalizer (37 %), the synthesizer (35 %) and the filter bank (7 %).
The copies are congested in themselves: every stored bit feeds two LUTs with
different partners, every word enable reaches nine slices, and every bit of
the write data reaches all 48 words of a synthesizer copy, so a copy forms one
tightly meshed block of about 2,100 cells that no spreading relieves. Their
voted words only cross to the multipliers, 1,060 bits in all, which the
longer distance did not hurt. The clk_bunch estimate fell from 55.2 to 51.6
MHz and clk_control to 49.6 MHz.

On the banded side, every copy stripe was made three rows tall with one guard
row, so that the rows without slices (DSP and EBR rows 10, 22, 34, 46, 58, 70
and 82) fall in guard rows and the three stripes of a group span eleven
rows, against 29 with stripes of nine rows. Each copy
flip-flop fed through M, and each one fed by a LUT of its own slice together
with that LUT, was bound before placement to its position in the first
placement moved to the nearest stripe of its own copy (32,033 cells, mean
move 2.5 rows). With the carry chains and the other 935 pairs fenced into
their stripes, the strict legaliser had not finished after 45 to 55 minutes
in three variants (stripes of two or three rows). Left unfenced and moved
into their stripes by a pre-route script, the placement legalised at once:

.. list-table:: Before and after, router2 overused wires
   :header-rows: 1

   * - Iteration
     - No copy fences
     - Stripes of nine rows (ninth run, ``5569e6d``)
     - Stripes of three rows, seeded
   * - 1
     - 77,938
     - 104,200
     - 90,061
   * - 3
     - 31,874
     - 70,639
     - 43,155
   * - 4
     - 23,543
     - 67,672
     - 35,255
   * - 7
     - 15,723
     - stopped
     - 31,090

Its placement estimates were clk_bunch 59.2, clk_control 51.3, clk_eth_tx
96.6, clk_sdram 68.1 and rgmii_rxc 51.7 MHz, and its wire length 534,853.
Seeded in the same way from the placement with the coefficient copies in rows
62 to 93, and with their LUTs kept there, the banded placement (wire length
577,241) levelled off at 21,602 (iteration 8), three times the figure of the
same placement without copy fences::

    92,014  58,610  41,095  31,806  27,141  24,115  22,336  21,602  21,629  21,753 The
pre-route move still left 1,689 copy flip-flops outside their stripes (1,161
groups found no free run of slices), so it would fail the band check. Binding
every copy cell before placement, chains included, could not seat 608 copy C
flip-flops, whose stripes are seven to the other copies' eight, and gave a
wire length of 888,699, so it was stopped. Binding the coefficient copies
into compact blocks of two rows per copy stopped nextpnr in its refinement
with an assertion (``slot == nullptr``, ``ecp5/arch.h:585``), twice.

The picture (``runs/full-image-10.png``, copies A red, B green, C blue, with
their LUTs, other cells grey, the three-row stripes drawn) is the seeded
placement before the pre-route move.

What failed or went unchecked
-----------------------------

No run routed, so there is still no routed Fmax, hold result, routed band
check or bitstream. Stripes of three rows cut the banding's extra overuse
by about two thirds, but the image without copy fences levels off at 14,000
to 15,000 overused wires, so the netlist itself must lose wire demand before
any banded placement can route. The coefficient copies are the first place to
look: about 49 % of the overuse at the plateau for 8,466 flip-flops, and
almost all of it once they were given rows of their own. Their storage has
to change, for example so that a copy's inactive bank needs no word enables,
no write-data fan-out and no sweep multiplexer, and that is an architecture
change with its own review. The
three-row stripes are not committed, because their seeding leaves copies
outside their stripes and no banded placement with them has been routed.
Only seed 1 was placed, and router1 was not run in this record.
