Full image, third routed run
============================

The second run left router2 levelling off at 45,000 to 52,000 overused wires
on every placement, banded or not. This run named the nets behind that from
router2's late congestion maps, changed the coefficient storage and the
floorplan, and ran the image through ``make -f flow/flow.mk pnr ALLOW_FAIL=1``,
which still did not finish routing.
It ran with Yosys 0.69 (``synth_ecp5 -nowidelut``, ``read_slang
--keep-hierarchy``) and nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA554, speed
grade 8, with the static placer, router2 and seed 1.

Cause and fix
-------------

We first fenced the datapath's multipliers and block RAMs by unit, because a
placement estimate showed that the placer spread each unit's multipliers over
the whole width of the three DSP rows (synthesizer phase 0 had multipliers at
columns 4 and 119), and a wire-demand estimate put twice the horizontal demand
of the rest of the die on the rows around DSP row 34. router2 behaved exactly
as before (about 52,000 overused wires after six iterations), so that was not
the limit.

The maps of router2's third to ninth iterations then showed the overuse
gathered in the register bank's stripes, rows 2 to 29, and about three
quarters of it on the bank's nets: the 6,264 coefficient flops of the three
copies, each copy's 118-word read multiplexer for the repair sweep, and the
copy nets that ran to the voters in every datapath unit. Each flop fed both its
copy's multiplexer, which gathers one bit of all 118 words, and a voter near
its reader, so the placer could satisfy neither and the wires crossed. The
same rows also held DSP row 10 and the datapath logic around it.

Two changes address it (review row P5). The bank now votes every coefficient
word once, the datapath units take the one voted set, and the sweep reads one
voted word per cycle through a single multiplexer (register path page,
Coefficient storage), which also saves about 2,200 LUT4. The bank and the
event counters moved to the stripe group of rows 62 to 89, which holds no DSP
row, and the register path to rows 2 to 29.

With both changes (``902cd4b``) router2 fell to 18,258 overused wires at its
ninth iteration, against 45,000 to 51,000 before, and then rose again slowly,
so the image still did not route. A run with the same netlist and no fences
at all levelled off at 41,857 at iteration 5 and rose to 56,179 by iteration
15, so the stripes now help the router rather than hinder it.

The congestion maps of a run on a trial netlist with the same two changes put
what remained in rows 66 to 77, columns 40 to 62: the copy nets into the
voters (about 23 vertical wires per tile) and the voted words on their way to
the datapath (about 37 horizontal wires per tile). Two floorplans aimed at
that were tried and are not in the flow. Fencing the voters over the columns
of the unit that reads each word, in the bank's rows, levelled off at 19,591
to 21,766, no better. Moving each word's copies and voters into the stripe
group above its reader's columns (filter words to rows 2 to 29, equalizer
words to rows 32 to 59, synthesizer words to rows 62 to 89) put 5,124 copy
flops into each stripe of rows 2 to 29, about three quarters of their
flip-flop sites, and the static placer's strict legalisation did not finish on
seeds 1 and 2 in four and a half hours. The committed floorplan puts 4,478
there and legalises in a few minutes. A second split, with the filter and
equalizer words in rows 32 to 59 and the synthesizer words in rows 62 to 89,
keeps rows 2 to 29 at 4,478 and puts about 4,360 fenced flops into each
stripe of rows 32 to 59. Its strict legalisation had not finished after two
hours either (seed 1, stopped), so the flop count alone does not explain the
stall, and the voter fences that both splits add are the other suspect.

Attempts
--------

Overused wires are router2's figure after each iteration, seed 1, static
placer. Netlists: ``0f2f3a2`` (39,573 LUT4), a trial netlist with the
coefficients voted at the bank (37,340 LUT4, not committed), and ``902cd4b``
(37,363 LUT4).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Floorplan
     - Outcome
   * - ``0f2f3a2``
     - stripes, datapath multipliers and block RAMs fenced by unit
     - 90,922, 68,808, 57,752, 52,351, 51,817, 51,887; stopped
   * - ``0f2f3a2``
     - as above, and coefficient flops fenced by reader columns
     - 89,477, 67,107, 55,134, 51,751, 50,504; stopped
   * - ``0f2f3a2``
     - datapath fences, bank in rows 62 to 89
     - 85,505, 58,695, 45,822, 38,615, 35,868, 35,283, 35,699, 36,808,
       38,878; stopped
   * - ``0f2f3a2``
     - as above, and coefficient flops fenced by reader columns
     - 89,732, 65,921, 53,996, 48,243, 47,023; stopped
   * - ``0f2f3a2``
     - every datapath cell fenced by unit columns, or kept to rows 2 to 60
     - static placer did not finish; stopped
   * - ``0f2f3a2``
     - coefficient flops fenced into sub-rectangles of their stripes
     - strict legalisation did not finish; stopped
   * - trial, voted at the bank
     - old stripe groups, with and without datapath fences
     - strict legalisation did not finish, and "Unable to find legal
       placement" without the datapath fences
   * - trial, voted at the bank
     - datapath fences, bank in rows 62 to 89
     - 78,767, 51,032, 36,621, 27,646, 23,806, 21,541, 20,140, 20,203,
       20,212, 20,404; congestion maps read (above)
   * - ``902cd4b``
     - committed floorplan (``make pnr ALLOW_FAIL=1``)
     - 18,897 at iteration 7, 18,387, 18,258, then rising to 20,091 at
       iteration 13; stopped
   * - ``902cd4b``
     - voters fenced by reader columns in the bank's rows
     - 19,591 at iteration 7, rising to 21,766 at iteration 13; stopped
   * - ``902cd4b``
     - coefficient words moved to their reader's stripe group, seeds 1 and 2
     - strict legalisation of 62,105 cells not finished after 4.5 hours;
       stopped
   * - ``902cd4b``
     - filter and equalizer words in rows 32 to 59, synthesizer words in
       rows 62 to 89, voters fenced likewise
     - strict legalisation not finished after 2 hours; stopped
   * - ``902cd4b``
     - no fences
     - 83,749, 62,328, 49,241, 43,990, 41,857, 42,365, 42,492, then rising
       to 56,179 at iteration 15; stopped

Report lines
------------

Placement of the unfenced run on ``902cd4b`` (nextpnr's count, carry halves
included)::

    Info:               DP16KD:      55/    208    26%
    Info:           MULT18X18D:     111/    156    71%
    Info:              EHXPLLL:       2/      4    50%
    Info:           TRELLIS_IO:      99/    365    27%
    Info:           TRELLIS_FF:   37060/  83640    44%
    Info:         TRELLIS_COMB:   50690/  83640    60%
    Info:   group COMB pre-spacer utilisation 60.60% (target 70.00%)

Its placement estimates, which are not routed figures::

    Info: Max frequency for clock               '$glbnet$clk_bunch': 53.78 MHz (FAIL at 110.01 MHz)
    Info: Max frequency for clock              '$glbnet$clk_eth_tx': 56.08 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 96.40 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock   '$glbnet$adc_clk$TRELLIS_IO_IN': 234.41 MHz (PASS at 100.00 MHz)

The pre-place script's count for the reader-group floorplan that did not
legalise::

    bands: constrained cells band_a_0 5126, band_a_1 3678, band_a_2 2647, ...
    voters_equalizer 576, voters_filter 648, voters_synthesizer 864

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``0f2f3a2``)
     - This run (``902cd4b``)
   * - LUT4 / CCU2C / FF (Yosys)
     - 39,573 / 5,118 / 37,060
     - 37,363 / 5,143 / 37,060
   * - Lowest overuse, striped bands
     - 45,000 to 51,000
     - 18,258
   * - Lowest overuse, no fences
     - 72,110 at iteration 3, then stopped
     - 41,857
   * - clk_bunch placement estimate, no fences
     - 55.85 MHz
     - 53.78 MHz

The placement picture (``runs/full-image-3.png``) is of the committed
floorplan on ``902cd4b``, seed 1, placed with ``--no-route`` in 282 s of
annealing. The band repair runs only before routing, so it was not applied to
this placement, and the band check on it finds 9 flip-flops outside their
stripe, for example::

    check_bands: timing.sync_levels.copy_b.chain_TRELLIS_FF_Q_16 (copy b) is in guard row 51
    check_bands: FAIL, 9 errors

Failed or unchecked
-------------------

No run routed, so there is no routed Fmax, hold slack, worst path, bitstream
or routed band check, and ``--timing-allow-fail`` was given to every run. The
run times above are those of stopped runs. The congestion maps were read for
the trial netlist, not for ``902cd4b`` itself, and the cause of the strict legaliser's
stall is not traced in nextpnr. The band repair script ran before routing in the
committed-floorplan runs, but the flow then discarded nextpnr's printout, so
how many flip-flops it moved is not known. The flow now keeps that printout
in ``pnr.out``.
