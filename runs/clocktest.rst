Clock-structure run
===================

The clock tree of the architecture was placed and routed on its own before
any RTL of the units existed, with nextpnr-ecp5 0.11.1 (``--85k --package
CABGA554 --speed 8``, seed 1, router2) on the design in ``tests/clocktest``.
The design carries a little logic on every clock, and its pads are those of
the pin plan. Rerun it with::

    make -f flow/flow.mk clocktest

The run synthesizes five cases and checks each against the outcome below.
It takes about three minutes.

Results
-------

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Bunch divider input
     - DCSC output loads
     - Gearbox buffers
     - Outcome
   * - planned
     - ECLKSYNC1 of bank 3, never stopped
     - RF PLL CLKI and an 8-bit reference monitor
     - ECLKSYNC0 of bank 2 for both banks, replica CLKDIVF and DCCA
     - accepted, routed, packed
   * - buffer_per_bank
     - as planned
     - as planned
     - ECLKSYNC0 of banks 3 and 2, no replica
     - accepted, routed, packed
   * - divider_after_bank3_sync
     - ECLKSYNC0 of bank 3, the gearbox edge clock
     - as planned
     - one per bank
     - accepted, routed, packed
   * - divider_from_pll
     - RF PLL CLKOP directly, ahead of both ECLKSYNCB
     - as planned
     - one per bank
     - refused
   * - switch_without_load
     - as planned
     - RF PLL CLKI only
     - one buffer, replica
     - refused

Every piece of the planned structure was accepted: the LO PLL in the
upper-left corner fed from pad A2 on its dedicated input (REFCLK1 of
EHXPLL_UL), its 100, 50 and 125 MHz outputs, the DCSC in plain multiplexer
mode with the RF reference and the LO's 100 MHz, the RF PLL in the
lower-right corner (EHXPLL_LR) with user-clock feedback from the CLKDIVF
output, ECLKSYNCB in banks 3 and 2 driven by its 200 MHz CLKOP, ODDRX2F in
both banks, and IDDRX1F on the ADC clock from PCLKT6_0. The RF reference now
enters on PCLKT6_1. On a plain bank 6 pad it reached the primary network
through general routing (PCLKCIB), which works but adds fabric delay to the
reference path.

Lines from the planned case::

    Info: Constraining CLKDIVF 'bunch_divider' to bel 'X126/Y46/CLKDIV1' based on ECLKSYNCB.
    Info: Promoted 'clk_edge_b2' to bank 2 ECLK0.
    Info: Promoted 'clk_edge_b3' to bank 3 ECLK0.
    Info: Max frequency for clock '$glbnet$adc_clk$TRELLIS_IO_IN': 563.70 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_bunch': 244.32 MHz (PASS at 110.01 MHz)
    Info:                 DCSC:       1/      2    50%
    Info:            ECLKSYNCB:       3/     10    30%

Divider straight from the PLL
-----------------------------

We wanted the CLKDIVF fed from the PLL output ahead of both ECLKSYNCB, so
that stopping the edge clocks to resynchronize the gearbox never stops the
PLL's own feedback. nextpnr refuses it::

    ERROR: Failed to route arc 0.0 of net 'clk_divider_in', from X124/Y94/JCLKOP_PLL to X126/Y46/CLKI_CLKDIV0.

The cause is in the device, not the tool. The routing graph has only two
drivers for the clock input of each right-side divider: CLKDIV0 takes the
ECLK0 net of bank 2 or bank 3, and CLKDIV1 the ECLK1 net. Those nets are
driven only by ECLKSYNCB (or the edge-clock bridge), so a divider always
sits behind an ECLKSYNCB.

The fix keeps the function with a third ECLKSYNCB. ECLKSYNC1 of bank 3
takes the same CLKOP, is never stopped, and feeds CLKDIV1. The two gearbox
buffers (ECLKSYNC0 of banks 3 and 2) are the only ones stopped during a
resynchronization, so the bunch clock and the PLL feedback keep running.
The divider is then not reset together with the gearbox, so the gearbox
alignment must come from the ODDRX2F reset while its edge clock is stopped.
That procedure belongs to the DAC gearing and has not been checked on
hardware. The case ``divider_after_bank3_sync`` (the original plan) was
accepted too, and remains a fallback.

nextpnr routes the feedback from the divider output to the PLL's CLKFB
through the idle ECLKSYNC1 of bank 2 and the ECLK1 net of bank 3, so all four
right-side ECLKSYNCB are in use in the planned case.

DCSC output with only the PLL as load
-------------------------------------

The first attempt failed in routing. router2 reported::

    ERROR: Failed to route arc 0.0 of net 'clk_reference', from X0/Y0/G_DCSOUT_DCS1 to X124/Y94/CLKI_PLL.

and router1 stopped on an assertion (``it->second.pip != PipId()`` in
router1.cc). The device does have the path (DCSC output, primary network,
G_HPBX in the PLL tile, JCLK0, REFCLK0 of the PLL reference multiplexer,
CLKI). nextpnr routes every DCSC output onto a global, but it marks the net
as global only when the net has at least five clock-pin loads. Without the
mark, the general router meets a locked and incomplete global route and
gives up. Setting the net attribute ``ECP5_IS_GLOBAL`` by hand also made it
route, which confirms the cause.

The fix is an 8-bit counter clocked by the switched reference. It doubles as
a monitor that the RF PLL's reference is actually toggling, and the control
domain can read it after a switch.

.. list-table:: Before and after
   :header-rows: 1

   * - Piece
     - Before
     - After
   * - CLKDIVF input
     - RF PLL CLKOP directly (refused)
     - ECLKSYNC1 of bank 3, never stopped
   * - DCSC output loads
     - RF PLL CLKI only (refused)
     - RF PLL CLKI and a reference monitor counter
   * - RF reference pad
     - L2 in bank 6, general routing into the primary network
     - H3 (PCLKT6_1), dedicated path

One gearbox buffer for both banks
---------------------------------

With one ECLKSYNCB per bank, the release of the gearbox stop could reach the
two buffers on different sampling edges (design review, G1). The planned case
now stops a single buffer, ECLKSYNC0 of bank 2, whose output nextpnr promotes
to the ECLK0 nets of both banks, bank 3 through the neighbour connection
(``JNEIGHBORECLK0``). A replica CLKDIVF (CLKDIV0) on that clock, reset with the
stop, reaches a primary clock through a DCCA and clocks one flip-flop that
samples the bunch domain and is sampled back. Lines from the planned case on
``b66b8b0``::

    Info: Promoted 'clk_edge_b2' to bank 3 ECLK0.
    Info: Promoted 'clk_edge_b2' to bank 2 ECLK0.
    Info: Constraining CLKDIVF 'bunch_divider' to bel 'X126/Y46/CLKDIV1' based on ECLKSYNCB.
    Info:              CLKDIVF:       2/      4    50%
    Info:            ECLKSYNCB:       2/     10    20%
    Info: Max frequency for clock             '$glbnet$clk_bunch': 240.10 MHz (PASS at 110.01 MHz)
    Info: Max delay posedge $glbnet$clk_bunch             -> posedge replica.clk_replica          : 0.89 ns
    Info: Max delay posedge replica.clk_replica           -> posedge $glbnet$clk_bunch            : 1.01 ns

.. list-table:: Before and after, gearbox buffers
   :header-rows: 1

   * - Piece
     - Before
     - After
   * - gearbox ECLKSYNCB
     - ECLKSYNC0 of banks 3 and 2, both stopped
     - ECLKSYNC0 of bank 2, stopped, driving both banks
   * - CLKDIVF
     - 1 of 4 (bunch divider)
     - 2 of 4 (bunch and replica dividers)
   * - right-side ECLKSYNCB in use
     - four, one of them as the feedback's route-through
     - three, ECLKSYNC0 of bank 3 free

The case ``divider_from_pll`` keeps the two buffers of the earlier tree. With
one buffer for both banks and the divider at CLKDIV1, nextpnr routed CLKOP to
the divider through the free ECLKSYNC1 of bank 3, again an ECLKSYNCB, so the
finding above stands.

Placement
---------

.. image:: clocktest_placement.png

The image shows the planned case of ``b66b8b0`` (tools/placement_png.py). Clock primitives
are magenta (LO PLL at top left, DCSC near the centre, divider and edge-clock
buffers on the right edge, RF PLL at bottom right), other logic grey and I/O
dark grey. The pink stripes are the guard rows of the band floorplan, and the
pale blue and green rows are the DSP and EBR rows.

Not checked
-----------

The run shows that nextpnr and ecppack accept the structure. It does not show
that the hardware locks, that the neighbour connection adds no more skew
between the banks than the DAC end page assumes, that the replica starts on
the same edge as the gearboxes, that the ECLKSYNCB route-through used for the
feedback behaves on silicon, or the phase offset between the bunch clock and
the RF reference that the feedback route adds. nextpnr gives no hold analysis
here, and the open-loop drift of the RF PLL remains an assumed figure.
