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
a global on every seed and estimated it at 228.62 MHz after placement on
seed 1 (220 MHz constraint). Routing started about 30 minutes after the run.

.. list-table:: Four seeds of ``5293756``, router1 after 15,300 to 15,500 s
   :header-rows: 1

   * - Seed
     - Wire length
     - Strays moved
     - Arcs left to route
   * - 1
     - 682,791
     - 69
     - 19,877 after 15,508 s
   * - 2
     - 681,732
     - 62
     - 67,147 after 15,434 s
   * - 3
     - 664,484
     - 48
     - 50,178 after 15,329 s
   * - 4
     - 654,230
     - 38
     - 35,358 after 15,358 s

Seed 1, the committed seed, leads. On the sixteenth run seed 4 went from
30,000 arcs left to the end in about 4,300 s and seed 3 in about 5,000 s; seed
1 here has slowed to about 4,000 arcs per 1,000 s.

.. image:: full-image-17.png

The image shows the first placement of seed 1, before the copy fences
(tools/placement_png.py on ``unfenced.json``): copies A, B and C in red, green
and blue, other logic grey. No seed had a routed placement when this record
was written.

What failed or went unchecked
-----------------------------

- No seed had finished routing when this record was written, so the band,
  restart-structure, crossing and routed-log checks have not run on any
  routed image of ``5293756``, no bitstream is packed and no timing figure of
  this RTL is routed. The rule that the committed seed routes is not met for
  this RTL yet.
- The restart check ran on the clocks and DAC end routed alone (run record
  Clock crossings, section Release clock), placed without bands.
- The sampling window of the ECLKSYNCB and the rest of the delay difference
  of the two release kinds are assumed (DAC end page, Restart of the gearbox
  edge clock; design review, G8).
- No hardware was run.
