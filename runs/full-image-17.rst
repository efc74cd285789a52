Full image, seventeenth routed run
==================================

The retry of the gearbox restart released the stop a second time from a
falling-edge bunch-clock flip-flop. That release reached the buffer half a
bunch cycle plus ``D`` after the first, ``D`` being the difference between the
two flip-flops' paths, and a sampling edge between the two arrivals made both
rounds restart on the same edge. With the wrong edge, the sequence never
ended, ready never came and the output stayed silent, although the replica
worked. For any ``D`` wider than the sampling window some bunch-clock
insertion does this (design review, G7).

Every run used Yosys 0.69 and nextpnr-ecp5 0.11.1 with the static placer and
router1 on the netlist of ``5293756`` (43,693 LUT4, 5,850 CCU2C and 43,416
flip-flops, 34,114 of them protected), on a machine that was also running CI,
the upset campaign and the long top-level cases.

Cause and fix
-------------

Two fixed releases can only be one edge-clock period apart if their two paths
match, which nothing in the design or the flow made so. We now release the
stop from flip-flops on a release clock, the RF PLL's CLKOS at 200 MHz with
the divider and phase setting of the edge clock (``5293756``; DAC end page,
Gearbox resynchronization):

* Each copy takes its stop request and a two-bit attempt from the bunch clock
  through a two-stage synchronizer. A divide-by-two of the release clock,
  rebuilt in each copy from the vote of the three, marks every other edge.
* The stop falls on the first release-clock edge after the request on which
  that phase equals bit 0 of the attempt, from a rising-edge flip-flop, or
  half a cycle later from a falling-edge one when bit 1 is set. A retry steps
  the attempt through all four.
* The two releases of one flip-flop are exactly one edge-clock period apart on
  one path, so one of them restarts on the right edge whenever their arrival
  is clear of the sampling window, and the other flip-flop moves the arrival
  by half a period for an arrival inside it. Every resynchronization ends
  within four rounds while the delay difference of the two flip-flops stays
  below 2.5 ns less the window.

``tools/check_edge_restart.py`` now also requires the release clock's
structure and bounds the routed part of that difference at 1.0 ns from the
arrivals at STOP in nextpnr's report (``472c65b``). On seed 4 of the sixteenth
run it printed::

    check-edge-restart: FAIL: CLKOS of EHXPLLL clocks.rf_pll is not enabled (CLKOS_ENABLE DISABLED)

The routing commands of ``flow/flow.mk`` are those of ``5293756``; only the
check's call gained ``--report``.

Placement and routing
---------------------

``make -f flow/flow.mk pnr-seeds ALLOW_FAIL=1`` ran all four seeds side by
side from the committed files of ``5293756``, both placement steps, and the
second placement finished on every seed. nextpnr promoted ``clk_release`` to
a global on every seed. Seed 4 routed completely, and the checks were run on
it from ``b8c4118`` with the commands of ``make pnr``::

    band repair: 38 of 38 stray flip-flops moved
    Info: Routing 253681 arcs.
    Info: Routing complete.
    Info: Router1 time 21447.92s
    check_bands: PASS, 180 copy instances in three copies, 34114 protected flip-flops in their bands
    check-edge-restart: release clock net clk_release from CLKOS of EHXPLLL clocks.rf_pll at X124/Y94/EHXPLL_LR,
      DIV 3, CPHASE 2, FPHASE 0, TRIM_POL RISING, TRIM_DELAY 0 as on CLKOP, on a global through DCCA ...
    check-edge-restart: arrival at STOP from its own launching edge, 5.192 to 5.502 ns from the rising edge,
      5.086 to 5.389 ns from the falling edge
    check-edge-restart: routed part of D (falling minus rising) lies in [-0.416, +0.197] ns, bound 1.000 ns
    check-edge-restart: PASS
    bunch      release            9         0         0     1.149     4.545     3.396
    bunch      replica            3         0         0     1.903     4.045     1.024
    replica    bunch              3         0         0     2.740     4.045     1.305
    check-crossings: PASS

``ecppack`` packed the bitstream and no hold violation was printed. The
release flip-flops sit in their copies' stripes, so the stop reaches the
buffer after about 5.2 to 5.5 ns, which the design does not need to bound;
the two kinds differ by at most 0.42 ns of routing. The replica check's paths
lay at 1.76 to 2.74 ns against 0.732 and 4.045 ns.

Since seed 4 routed first on this run and on the sixteenth, and seed 1 had
not finished after 20,558 s on the sixteenth, ``flow/flow.mk`` now commits
seed 4 (``make pnr`` and ``make check-crossings`` use it).

.. list-table:: Four seeds of ``5293756``
   :header-rows: 1

   * - Seed
     - Wire length
     - Strays moved
     - Router1
     - clk_bunch
     - eth_tx, rgmii_rxc
     - sdram
     - control, adc, release
     - Checks
   * - 1
     - 682,791
     - 69
     - all arcs, 22,078 s
     - 87.66
     - 96.33, 71.66
     - 99.15
     - 52.61, 154.30, 265.96
     - band and restart checks passed (routed ``D`` -0.609 to +0.949 ns),
       crossing check failed on one reset release, no hold violation
   * - 2
     - 681,732
     - 62
     - 31,393 arcs left after 22,111 s, still routing
     -
     -
     -
     -
     - not run
   * - 3
     - 664,484
     - 48
     - 22,778 arcs left after 22,068 s, still routing
     -
     -
     -
     -
     - not run
   * - 4
     - 654,230
     - 38
     - all arcs, 21,448 s
     - 85.46
     - 93.58, 89.93
     - 92.74
     - 53.74, 166.31, 345.54
     - band, restart and crossing checks passed, no hold violation

The worst clk_bunch path on seed 4 is the half-cycle path from a bunch reset
copy into the gain table RAM's falling-edge read enable (5.85 ns). clk_release
meets its 220 MHz constraint at 345.54 MHz.

.. image:: full-image-17.png

The image shows seed 4 (tools/placement_png.py): copies A, B and C in red,
green and blue in their stripes, other logic grey.

What failed or went unchecked
-----------------------------

- Seed 4 misses clk_bunch, clk_sdram, clk_eth_tx and rgmii_rxc, so
  ``check_pnr_log.py --routed`` fails on it (README, Timing closure). None of
  these paths was pipelined.
- Seed 1 routed after 22,078 s, ten minutes after seed 4. Its crossing
  check failed on one reset release, the bunch reset copy A into the
  recorder FIFO's read-side reset synchronizer on the sdram clock, at 10.370 ns
  against 10.000 ns, and its routed ``D`` interval reached +0.949 ns, 0.051 ns
  inside the bound of 1.0 ns. Seeds 2 and 3 had 31,393 and 22,778 arcs left
  after about 22,100 s when this record was written, so their checks have
  not run.
- The routed part of ``D`` comes from nextpnr's arrivals, which leave out the
  clock network, and the sampling window and the rest of ``D`` are assumed
  (DAC end page, Restart of the gearbox edge clock; design review, G8).
- The replica check's bound rests on the assumed skew of 0.5 ns and on the
  replica starting on the gearboxes' edge (design review, G3 and G4).
- No hardware was run.
