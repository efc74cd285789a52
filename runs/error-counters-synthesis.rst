Error counters, synthesis of the whole image
============================================

The error counters (Feedback processor specification, section Error counters)
had to stay small, because the image already fails to route at 83 % LUT use.
We synthesized the whole image with ``make synth`` (Yosys 0.69,
``synth_ecp5 -nowidelut``) after each step and compared the cell counts of
``build/flow/utilization.txt`` with main at ``c5652af``. The aim was under
1,000 LUT4 and 600 flip-flops for the whole addition.

Cause and fix
-------------

The first version watched every copy-and-repair register of the nine units
with a compare of the three registered copies in copy A, including the sweep
pointers of the frame buffers' ports, and it cost 1,302 LUT4 and 623
flip-flops. Three things made it dear. The compare mapped to about 1.5 LUT4
per watched bit (``lfb_acquire_copy`` of the acquisition alone grew by 136
LUT4). The label followers had been losing the ``seen`` registers of their
bucket and turn, which nothing reads, and the compare brought back 42
flip-flops in each. And the buffer ports' sweep pointers added about 100 LUT4.

The followers now compare only the bank and the startup count, which are the
fields that they reload from the vote. The sweep pointers of the buffer ports
are left out like those of the tables, and so are the ADC FIFO's read pointer
and started flag in the bunch domain, which the unit list does not name.
Finally the compare is built from LUT4 cells (``tmr_disagree``), one per bit
in chains of three, which takes 95 LUT4 for 85 bits where synthesis had taken
128. ORing each counter word into the register bank's answer was tried and
cost 58 LUT4 per copy against 45 for taking it into its bit fields, so the
fields stayed.

The register engine's three copies grew by 77 LUT4 each in every run,
although their RTL did not change, and the transmit buffer's two ports
shrank by 14 LUT4 in each copy. Synthesized alone, the engine gives 11,611
LUT4 and 2,295 flip-flops on main and on ``429f0fd`` alike, so the difference
comes from the order in which Yosys meets the modules of the whole image. We
give the whole-image figure and the split.

.. list-table:: Whole image, cells against main (``c5652af``: 55,474 LUT4, 41,972 TRELLIS_FF, 6,784 CCU2C, 97 DP16KD)
   :header-rows: 1

   * - RTL
     - LUT4
     - TRELLIS_FF
     - CCU2C
     - DP16KD
   * - first version (``7a2c73b``)
     - +1,302
     - +623
     - +13
     - +1
   * - followers narrowed, buffer ports unwatched, answers ORed in
     - +1,247
     - +537
     - +25
     - +1
   * - ADC read side unwatched, answers into fields (``ebc3b16``)
     - +1,226
     - +522
     - +13
     - +1
   * - compare in LUT4 chains (``429f0fd``)
     - +1,100
     - +522
     - +10
     - +1

Of the last +1,100 LUT4, 940 are in modules whose RTL changed and 160 in
modules whose RTL did not (engine copies +231, transmit buffer ports -84,
coefficient copies and others +13). The flip-flop, carry and EBR changes are
all in changed modules. The second row was synthesized from a working tree
between ``65e98e1`` and ``ebc3b16`` and matches no commit.

.. list-table:: Where the final addition sits (``429f0fd``)
   :header-rows: 1

   * - Part
     - LUT4
     - TRELLIS_FF
   * - counters' shared logic, event flips, the units' repair registers and
       their glue, flattened into ``lfb_top``
     - 261
     - 78
   * - three copies of the counters' state and synchronizers
     - 66
     - 336
   * - event toggle copies
     - 75
     - 75
   * - register bank copies, counter reads
     - 195
     - 18
   * - repair watches in the units' copy A (acquisition, mute, labels, SDRAM
       controller and its counters, transmit MAC, coefficient pointers, ADC
       write pointer and others), and the ADC clock's power-on reset
       synchronizer
     - 343
     - 15

Out of context (``make ooc UNIT=lfb_error_counters``, seed 1, static placer)
the counters alone take 336 LUT4, 355 flip-flops, 18 CCU2C and one DP16KD and
reach 103.06 MHz against 67. The worst path runs from a copy's state through
the vote, the pending flag and the adder into the block's write data::

    clk-to-q  0.40  0.40 Source copy_a.state_TRELLIS_FF_Q_39.Q
    setup     0.18  9.70 Source memory.0.0.DIA17
    Info: Max frequency for clock 'clk_control': 103.06 MHz (PASS at 67.00 MHz)

What was not met or not run
---------------------------

The whole-image LUT4 figure stays above the aim of 1,000 (1,100 with the 160
of the unchanged modules, 940 without them). The flip-flops (522) are under
600. No place and route of the whole image was run, so the routed effect on
congestion and the timing of the repair watches at 100 and 125 MHz are not
known. The figures of the part table are differences of the per-module counts
and carry the same ordering noise as the total.
