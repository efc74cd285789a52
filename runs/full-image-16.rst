Full image, sixteenth routed run
================================

The fifteenth run bounded the skew of ``edge_stop`` between the two gearbox
ECLKSYNCBs, but not the phase at which the release reaches them. That phase
rests on the insertion of the bunch clock against the edge clock, which no
tool here gives, and with a 0.5 ns sampling window the two buffers could take
the release on different edges for about 29 % of its possible values. Either
buffer could also restart one edge off against the bunch clock.

Every run used Yosys 0.69 and nextpnr-ecp5 0.11.1 with the static placer and
router1 on the netlist of ``296ad0b`` (43,618 LUT4, 5,860 CCU2C and 43,389 flip-flops, 34,087 of them protected), on a machine that was
also running CI, the long top-level cases and the upset campaign.

Cause and fix
-------------

The release is launched from the bunch clock and sampled asynchronously by
each buffer, so nothing in the design bounded where it lands. We changed the
restart so that it no longer depends on that phase (``c3ec49b``, ``296ad0b``;
DAC end page, Gearbox resynchronization; design review, G1 and G2):

* One ECLKSYNCB (ECLKSYNC0 of bank 2) clocks the gearboxes of both banks.
  nextpnr promotes its output to bank 2's ECLK0 and, through the neighbour
  connection, to bank 3's, so one sampling point takes the release.
* A replica CLKDIVF (CLKDIV0) on the gearbox edge clock is reset with the
  ODDRX2F while the clock is stopped and reaches a primary clock through a
  DCCA. At step 28 each copy of the sequence compares it with the bunch
  clock, and a copy that sees it half a cycle off sends the sequence back to
  step 1 with its release moved half a bunch cycle later by a falling-edge
  stop register.
* Each path of the comparison passes three kept LUT4s, because on the clocks
  and DAC end routed alone one seed put ``toggle_replica`` next to ``toggle``
  and came within 0.719 ns, under the hold side of the ``phase`` bound
  (0.732 ns with an assumed skew of 0.5 ns between the two primary clocks).

``tools/check_edge_restart.py`` replaces the skew check in ``make pnr``. On
the routed image of the fifteenth run it printed::

    check-edge-restart: FAIL: 2 ECLKSYNCB have a STOP driven by logic (clocks.edge_sync_bank2 at X126/Y46/ECLKSYNC0_BK2, clocks.edge_sync_bank3 at X126/Y47/ECLKSYNC0_BK3), one expected

Placement and routing
---------------------

``make -f flow/flow.mk pnr-seeds ALLOW_FAIL=1`` ran all four seeds side by
side from the committed files of ``296ad0b``, both placement steps. The second
placement finished on every seed. The recipe of that commit still ran the old skew
check after the band check, which stops at a single STOP endpoint, so the
checks below were run from ``515f133`` on each routed image with the same
commands that ``make pnr`` now uses. Seed 4 printed::

    bands: protected flip-flops 34087
    band repair: 67 of 67 stray flip-flops moved
    Info: Routing 253686 arcs.
    Info: Routing complete.
    Info: Router1 time 12567.98s
    check_bands: PASS, 180 copy instances in three copies, 34087 protected flip-flops in their bands
    check-edge-restart: gearbox buffer clocks.edge_sync_gearbox at X126/Y47/ECLKSYNC0_BK3, STOP from net edge_stop from clocks.edge_stop_LUT4_Z, ECLKO net clk_edge_gearbox
    check-edge-restart: replica divider clocks.replica_divider at X126/Y46/CLKDIV0, RST from net gearbox_reset from clocks.gearbox_reset_LUT4_Z, the same net as every ODDRX2F reset
    check-edge-restart: replica clock clk_replica from DCCA clocks.replica_buffer at X123/Y46/RDCC4, 3 clock inputs
    check-edge-restart: PASS
    check-crossings: PASS

nextpnr put the gearbox buffer in ECLKSYNC0 of bank 3, although the RTL
named ECLKSYNC0 of bank 2 as its bel. It picks that buffer from its loads, so
bank 2's edge clock (bits 13:11) passes the neighbour connection here. The
attribute is gone since ``87dface``, and the documents say what nextpnr did.
The PLL feedback came from the primary network straight into CLKFB.

The replica check's six paths were::

    3.319   0.732   3.466   4.045  bunch -> replica  dac.steps.copy_a.toggle_TRELLIS_FF_Q to dac.steps.copy_a.toggle_replica_TRELLIS_FF_Q.DI, phase 0.5
    2.694   0.732   2.841   4.045  replica -> bunch  dac.steps.copy_a.toggle_replica_TRELLIS_FF_Q to dac.steps.copy_a.toggle_replica_delayed_TRELLIS_FF_DI.DI, phase 0.5
    2.396   0.732   2.543   4.045  bunch -> replica  dac.steps.copy_b.toggle_TRELLIS_FF_Q to dac.steps.copy_b.toggle_replica_TRELLIS_FF_Q.DI, phase 0.5
    2.867   0.732   3.014   4.045  replica -> bunch  dac.steps.copy_b.toggle_replica_TRELLIS_FF_Q to dac.steps.copy_b.toggle_replica_delayed_TRELLIS_FF_DI.DI, phase 0.5
    2.226   0.732   2.373   4.045  bunch -> replica  dac.steps.copy_c.toggle_TRELLIS_FF_Q to dac.steps.copy_c.toggle_replica_TRELLIS_FF_Q.DI, phase 0.5
    2.164   0.732   2.311   4.045  replica -> bunch  dac.steps.copy_c.toggle_replica_TRELLIS_FF_Q to dac.steps.copy_c.toggle_replica_delayed_TRELLIS_FF_DI.DI, phase 0.5

(earliest arrival, hold bound, latest arrival, setup bound, in ns). The
shortest has 1.43 ns over the hold bound and the longest 0.58 ns under the
setup bound, with the skew between the two primary clocks assumed at 0.5 ns.

.. list-table:: Four seeds of ``296ad0b``
   :header-rows: 1

   * - Seed
     - Wire length
     - Strays moved
     - Router1
     - clk_bunch
     - eth_tx, rgmii_rxc
     - sdram
     - control, adc
     - Checks
   * - 1
     - 676,400
     - not reached
     - 40,781 overused arcs after 20,558 s, still routing
     -
     -
     -
     -
     - not run
   * - 2
     - 658,799
     - 50
     - all arcs, 19,979 s
     - 85.69
     - 100.67, 93.25
     - 103.52
     - 54.23, 171.38
     - band, restart and crossing checks passed, no hold violation
   * - 3
     - 668,773
     - 58
     - all arcs, 15,047 s
     - 85.62
     - 99.43, 90.76
     - 82.82
     - 53.56, 154.37
     - band, restart and crossing checks passed, no hold violation
   * - 4
     - 661,877
     - 67
     - all arcs, 12,568 s
     - 79.14
     - 101.21, 89.33
     - 91.47
     - 55.44, 78.63
     - band, restart and crossing checks passed, no hold violation

Seed 3's replica check paths lay at 1.82 to 3.23 ns. On seed 2 they lay at
1.98 to 3.98 ns, and the longest, copy A's ``toggle`` into ``toggle_replica``,
kept only 0.064 ns under the setup bound of 4.045 ns. Nothing keeps a delay
line compact, because nextpnr does not time these paths, and the next
placement can take it over the bound, which the crossing check would then
fail. Its worst clk_bunch path
runs from a bunch reset copy into the gain table's sweep counter (11.68 ns,
9.48 ns of it routing).

The worst clk_bunch path on seed 4 is again the half-cycle path from a bunch
reset copy into the post-mortem RAM's falling-edge port enable (6.32 ns, 5.56
ns of it routing), and adc_clk is set by the ADC FIFO's write pointer into its
Gray register (12.72 ns, 10.92 ns of it routing), the path that set it on
seed 1 of the fifteenth run. Neither path was touched by this change.

.. image:: full-image-16.png

The image shows seed 4 (tools/placement_png.py): copies A, B and C in red,
green and blue in their stripes, other logic grey.

What failed or went unchecked
-----------------------------

- Every routed seed misses clk_bunch, clk_sdram, clk_eth_tx, rgmii_rxc and
  adc_clk, so ``check_pnr_log.py --routed`` fails on each (README, Timing
  closure). None of these paths was pipelined.
- The committed seed 1 still had 40,781 overused arcs after 20,558 s of
  router1 when this record was written, while seed 1 of the fifteenth run had
  finished in 18,982 s, and it has no routed image
  or checks here, so the rule that the committed seed routes is not met for
  this RTL. Seed 2 finished later, after 19,979 s.
- The replica check's longest path on seed 2 kept 0.064 ns of its setup
  bound (Routing above).
- The replica check's bound rests on an assumed skew of 0.5 ns between
  ``clk_bunch`` and ``clk_replica``, which nextpnr does not model, and on the
  assumption that the replica starts on the same edge as the gearboxes
  (design review, G3 and G4). Neither is checked by any run here.
- The skew between the two banks' edge clocks, one through the neighbour
  connection, is not modelled by nextpnr and stays the DAC end page's assumed
  0.30 ns.
- No hardware was run.
