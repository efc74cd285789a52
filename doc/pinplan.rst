Pin and bank plan
=================

The feedback processor sits in an LFE5U-85F, speed grade 8, in the CABGA554
package. The converters fix the sides: the ADC and the timing inputs enter on
the left in bank 6, and the DAC leaves on the right in banks 3 and 2. These
four banks run at 2.5 V. The SDRAM uses the top banks 0 and 1 and the Ethernet
PHY the bottom bank 4, both at 3.3 V. Bank 8 carries only the configuration
flash and bank 7 is spare.

Every pad comes from the Trellis database of the device (the package pin list
and the bank and function of each I/O site). The generator
``tools/pinplan.py`` picks the pads, writes ``constraints/lfb.lpf`` and writes
the three tables included below. We never edit the tables or the LPF by hand.
Run the generator again and commit both outputs together::

    python3 tools/pinplan.py

Banks
-----

A 2.5 V bank holds only ``LVDS`` and ``LVCMOS25``, and a 3.3 V bank holds only
``LVCMOS33``. The VCCIO of each bank is the one in the table below, and the
constraint check rejects any I/O standard that does not match it.

.. include:: pinplan_banks.inc

The LO oscillator is the only user of bank 0 outside the SDRAM. It sits on
pad A2, the dedicated input of the upper-left PLL, so it reaches that PLL
without general routing. Pad A3, its complement, is left unused.

Pin assignment
--------------

A differential pair appears in the top level as one port, placed on the true
pad of the pair with ``IO_TYPE=LVDS``. nextpnr uses the complement pad by
itself, and the table lists it so that no other port can take it. A bused
port is named bit by bit in the LPF, for example ``adc_data[0]``, which is the
name nextpnr gives the I/O cell.

The pads are picked with these rules:

* The ADC clock is on PCLKT6_0 (H2) and the RF reference on PCLKT6_1 (H3), so
  both reach the primary clock network on dedicated paths.
* The ADC data pairs and the fiducial take the next free pairs of bank 6 going
  down from row 47. The pair at row 56 A/B contains VREF1_6 and is skipped,
  so the last ADC pair and the fiducial sit in row 71.
* LVDS outputs exist only on the A/B pads of the left and right banks. Bank 3
  has exactly 12 such pairs and all of them are used for ``dac_clk`` and
  ``dac_data[10:0]``. One of them (N26 with N25) contains VREF1_3 because
  there is no alternative. The forwarded clock sits in the middle of the 15
  DAC pairs, at row 71.
* ``dac_data[13:11]`` take the three A/B pairs of bank 2 nearest bank 3 that
  are not PCLK pins. The interlocks and the amplifier enable take the next
  single pads of bank 2.
* PLL input pads, PCLK pads and VREF pads are used only when nothing else is
  left in the bank. Configuration pads of bank 8 are never used.
* The SDRAM fills banks 0 and 1 from left to right, control and address
  first, then the four byte lanes, each led by its mask bit. Three pads of
  bank 1 stay free.
* RGMII and MDIO fill the 14 pads of bank 4 from left to right. Bank 4 has no
  clock-capable input, so ``rgmii_rxc`` reaches the primary network through
  general routing, and the receive budget uses its routed delay.

.. include:: pinplan_pins.inc

Clocks
------

The top level must give the clock nets the names in the clock table, because
the FREQUENCY lines of the LPF refer to them. ``clocks.clk_edge`` is the CLKOP net of
the RF PLL, ahead of the edge-clock buffers. nextpnr derives the constraints
of the two ECLKSYNCB outputs from it, so they need no line of their own.
The bunch and edge clocks are constrained 10% above their true rates, to
cover the open-loop drift of the RF PLL between an RF loss and the switch to
the LO.

.. include:: pinplan_clocks.inc

The clock structure was placed and routed on its own before the rest of the
design (the clock-structure run in ``runs/``). It is built as follows:

* The LO PLL is the upper-left PLL (EHXPLL_UL). Its VCO runs at 500 MHz and
  its CLKOP, CLKOS and CLKOS2 give 100, 50 and 125 MHz.
* The RF reference and the LO PLL's 100 MHz meet in a DCSC with MODESEL held
  high, which makes it a plain multiplexer. Its output feeds the CLKI of the
  lower-right PLL (EHXPLL_LR) through the primary network. The switched
  reference must also clock at least five flip-flops (the reference monitor
  counter does this), because nextpnr marks a DCSC output as a global only
  when it has clock loads. Without them the route to CLKI fails.
* The RF PLL's CLKOP (``clocks.clk_edge``, 200 MHz) drives two ECLKSYNCB.
  An ECLKSYNC0 clocks the ODDRX2F of the DAC and is stopped while the
  gearbox is resynchronized. It drives its own bank's ECLK0 directly and the
  other bank's ECLK0 through the neighbour connection between the two banks,
  which nextpnr routes when one buffer has loads in both banks. nextpnr picks
  the buffer's bank from its loads and overrides a BEL attribute, ECLKSYNC0 of
  bank 3 on the routed image of ``296ad0b`` and of bank 2 in the
  clock-structure run. ECLKSYNC1 of bank 3 is never
  stopped and feeds the bunch divider (CLKDIVF, CLKDIV1 on the right side),
  whose output is ``clk_bunch``.
* The replica divider (CLKDIV0 on the right side) takes the gearbox edge clock
  and reaches a primary clock, ``clk_replica``, through a DCCA that the design
  instantiates, so that it is distributed like ``clk_bunch`` rather than on
  general routing.
* The RF PLL's CLKOS (``clk_release``, 200 MHz, the divider and phase
  setting of CLKOP) reaches a primary clock and clocks the flip-flops that
  release the gearbox edge clock.
* The RF PLL uses user-clock feedback (``FEEDBK_PATH="USERCLOCK"``) from
  ``clk_bunch`` itself, so the phase of the divided clock is locked to the RF
  reference. Because the divider's edge clock is never stopped, the feedback
  keeps running while the gearbox is resynchronized.

A CLKDIVF cannot take its input straight from a PLL output. Its clock input
on the right side comes only from the bank 2 or bank 3 edge-clock nets, which
are driven by ECLKSYNCB outputs (CLKDIV0 from ECLK0, CLKDIV1 from ECLK1).
That is why the bunch divider needs an ECLKSYNCB of its own, and both
right-side CLKDIVF are in use. In the clock-structure run nextpnr routed the
feedback from the divider output to the PLL's CLKFB through the idle
ECLKSYNC1 of bank 2, and on the routed image of ``296ad0b`` straight from the
primary network into CLKFB.

Routed crossing check
~~~~~~~~~~~~~~~~~~~~~

nextpnr times no path between two unrelated clocks, so ``make
check-crossings`` checks them on the routed image of ``make pnr``
(``tools/check_crossings.py``). It follows every clock net back to its
FREQUENCY line, gives each clocked cell the domain of its clock, and walks
back from every clocked input through the logic to the cells that launch it.
An input reached from another domain must match a pattern in
``constraints/crossings.txt``, and each pattern there names its row of the
clock crossings table of the specification or of the recorder page and its
bound kind (``sync``, ``held N`` with its payload registers,
``async-reset``, or ``phase S`` with the assumed skew ``S``). A pattern
matches the cell or the nets on its outputs, so ``request_chain[0]`` finds the
first stage whatever the packer named the flip-flop. The arrival is read from
nextpnr's detailed net timings and compared with the specification's routed
bound (Clock crossings, Routed bound). A ``phase`` endpoint also needs the
earliest arrival, and the setup and hold of its flip-flop come from the
Trellis timing database. ``--list`` writes every crossing with its kind,
arrival and bound.
nextpnr does not time the read data of a LUT RAM against its write clock, so
for a LUT RAM FIFO we add 0.717 ns (SDPRAME, WCK to F, speed grade 8 in the
Trellis timing database) to the largest arrival at the read-side endpoint.
That figure overstates the path whenever the endpoint has longer read-side
paths that do not pass the RAM. Paths from pins, the control inputs of the
clock cells and the inside of a dual-clock block RAM are not checked. The RST
of a CLKDIVF is the exception. It is taken as an input clocked by the
divider's CLKI, as the RST of an ODDRX2F is taken on SCLK. A list entry that
matches no crossing of the image is printed as a note and does not fail the
check.

Floorplan bands
---------------

The three copies of every protected register are placed in three bands, A, B
and C, with guard rows between them in which no protected flip-flop is placed.
Each band is a set of horizontal stripes across the whole die, and the stripes
of A, B and C take turns from the top down. The rows are those of the Trellis
database, which nextpnr uses as the Y coordinate of every site.

Rows 0 and 95 hold the I/O, and rows 1 and 94 hold only interconnect and the
corner blocks. Logic slices occupy rows 2 to 93, except the DSP rows 10, 34
and 58 and the EBR rows 22, 46, 70 and 82, which hold no flip-flop. Each of
these seven rows is the guard between the stripes on either side of it, and
each run of eleven slice rows between them is one stripe. The top run (rows 2
to 9) is split around a guard row of its own (row 5), so every band gets three
stripes. ``constraints/bands.py`` derives the stripes from ``HARD_ROWS``.

.. list-table:: Stripes (rows)
   :header-rows: 1

   * - Band
     - Stripes
   * - A
     - 2 to 4, 23 to 33, 59 to 69
   * - B
     - 6 to 9, 35 to 45, 71 to 81
   * - C
     - 11 to 21, 47 to 57, 83 to 93

A stripe of eleven rows holds 10,824 flip-flop sites (123 PLC tiles of 8
flip-flops per row). Band A has 24,600 sites, B 25,584 and C 32,472, so each
band's third of the protected flip-flops (about 11,200 each in the fourteenth
routed run) fills it to about 46, 44 and 35 %.

Each copy cell goes to the stripe of its own band nearest to where the first
placement put it (see below), and a stripe takes at most half of its
flip-flop sites, because nextpnr's strict legaliser stalled on fuller fences.
The cells that move least are placed first, and a cell whose nearest stripe is
full goes to the next nearest. In the first placement the three copies of a
register sit side by side, so where their stripes have room they stay close
and the wires of the votes and repairs between them stay short. On the
netlist of the fourteenth routed run the median spread of a register's three
copies is 14 rows (3 in the first placement), and the top stripes, rows 2 to
4 and 6 to 9, are full and push about 1,100 copy flip-flops 10 to 20 rows
away, 264 of them in the SDRAM controller. Band A, the fullest, has room for
about 1,080 more flip-flops per copy. Before this,
each unit's copies were fenced into one group of three nine-row stripes next
to the unit's own I/O or hard blocks, which moved copies up to 27 rows, and
the placed wire length was 1.8 times that without copy fences. Stripes of
five rows, two to each run, kept the copies closer still, but the strict
legaliser had not placed them after more than an hour (run records Full
image, thirteenth and fourteenth routed run). Stripes spanning the whole die and fences of one
rectangle are kept from the earlier runs: fences narrower than the die left
the static placer's strict legalisation unfinished after 30 minutes (fourth
routed run), and fencing a cell into all the stripes of its band made the
annealer about forty times slower. The pre-place script prints the protected
flip-flop count and the fill of every stripe, and each routed run's record
gives them.

The copies are placed in two steps. With every copy flip-flop left to the
static placer's strict legalisation, no placement with the stripes finished
since the next-state functions were shared (run records Full image, eighth and
ninth routed run), while the same netlist with the datapath fences alone
legalises. ``make pnr`` therefore first places the image with the datapath
fences alone (``LFB_FENCES=0``) and without routing, and
``constraints/seed_positions.py`` writes out the position of every flip-flop
and LUT. The second placement assigns the stripes from those positions, and
before the placer runs the pre-place script binds every copy flip-flop fed
through its M input to the free site nearest to its first position, moved
vertically into its stripe. The placer treats those flip-flops as fixed.
Flip-flops fed by the LUT of their own slice (about three in ten) and the
carry chains are still placed by the legaliser inside their stripes.

Cells that must share a stripe are assigned as one group, which goes to the
stripe nearest to its cells' mean row and counts all its flip-flops against
the fill limit. A group holds a carry chain with the flip-flops it feeds
through DI, which sit in the chain's own slices, and the copy flip-flops that
feed each other straight through M (the stages of a synchronizer), so a
metastable first stage never drives a wire across the die. When the chain and
the flip-flops it fed were assigned apart, a full stripe could send the
flip-flops to another stripe than their chain. No legal placement then exists,
and nextpnr's strict legaliser searches for one without end, which is what
stopped the placements of the fifteenth routed run's netlist (run record Full
image, fifteenth routed run). The pre-place script stops the run if a
flip-flop fed through DI lies in another stripe than its driver, and so does a
copy flip-flop that finds no site.

The multipliers of the datapath units are fenced into single DSP rows, so
that every adder tree gathers its products from one row. Each DSP row (10, 34
and 58) holds 13 blocks of four MULT18X18D, nine columns wide, starting in
columns 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114, so a row has
52 multipliers. A synthesizer phase (14 multipliers) takes four blocks and the
equalizer (34) nine, one for each complex tap in the order of its
coefficient slots and one for the carrier products. With the multipliers
fenced into columns over rows 2 to 60,
or left to the placer, the products of one phase crossed up to 48 rows to their
tree and were the largest share of the overuse (run record Full image, ninth
routed run). With the equalizer's multipliers scattered along their row, each of
its coefficient rings stretched across all of them, and one block per tap
brought the lowest overuse of the image without copy fences from 11,590 to
6,700 wires (run record Full image, twelfth routed run). Each multiplier region spans eight rows on either side of its DSP
row, which holds no other DSP row, because regions one row tall left the
analytic placer's multiplier overlap at about 20 % for thousands of
iterations. The block RAMs keep their column fences over rows 2 to 60.

.. list-table:: Datapath fences
   :header-rows: 1

   * - Cells
     - Row
     - Columns
     - Sites
   * - synthesizer phases 0, 1 and 2
     - 10
     - 13 to 48, 49 to 85, 87 to 122
     - 16 MULT18X18D each
   * - equalizer carrier products
     - 34
     - 4 to 12
     - 4 MULT18X18D
   * - equalizer tap ``k`` (``k`` = 0 to 7)
     - 34
     - one block each, from column 13 to 86 in tap order
     - 4 MULT18X18D each
   * - filter bank and front end multipliers
     - 58
     - 4 to 57
     - 24 MULT18X18D
   * - synthesizer phase 3
     - 58
     - 87 to 122
     - 16 MULT18X18D
   * - filter bank and front end block RAMs
     - 2 to 60
     - 0 to 60
     - 52 DP16KD
   * - equalizer block RAMs
     - 2 to 60
     - 30 to 60
     - 28 DP16KD
   * - synthesizer block RAMs
     - 2 to 60
     - 61 to 126
     - 52 DP16KD

A cell belongs to a copy when its hierarchical name has a component that is
exactly ``copy_a``, ``copy_b`` or ``copy_c``. ``constraints/bands.py`` runs
as nextpnr's pre-place script and constrains the flip-flops and the carry
chains of every copy to the region of its band, together with the feed-in
carry cells that nextpnr adds at the head of a chain. The other LUTs of a copy
are left to the placer. With every copy cell fenced in, no placer legalised
the image at 84 % LUT use (run record Full image, first routed run). After routing, ``tools/check_bands.py`` reads the routed netlist,
matches each copy instance with its two siblings by the path up to its copy
component, and fails unless every instance has all three copies, each copy
flip-flop lies in its own band and in no guard row, copies B and C hold the
same number of flip-flops and copy A at least as many. Copy A alone keeps the
error counters' repair watch in some units (``timing.acquire`` and
``recorder.controller`` hold 6 and 1 flip-flops more in copy A), and the check
prints every such difference. Synthesis names a flip-flop after the logic
around it, so the three copies of one register cannot be matched by name. The
check reads flip-flops only, because the LUTs of a copy are placed freely.

Synthesis keeps the copies apart only when each copy instance carries
``(* keep_hierarchy *)`` and the design is read with
``read_slang --keep-hierarchy``. Without either, the three copies of a
register that has the same inputs in every copy (a synchronizer, for
example) are merged into one flip-flop.
