Full image, fifteenth routed run
================================

The fourteenth run routed the image of ``d66b106`` with each copy cell in the
nearest stripe of its band, but ``make pnr`` on ``6d725e8`` and ``b4ac0b7``,
with every fix of that day in the netlist, never finished its second
placement. The strict legalisation of 45,877 cells ran for up to three hours
on both commits, on a second step with seed 2 and with a fill limit of 47 %,
while the probe's netlist legalised in about ten minutes.

Every run used Yosys 0.69 and nextpnr-ecp5 0.11.1 with the static placer and
router1 on the netlist of ``b4ac0b7`` (RTL of ``2af4884``, 43,626 LUT4, 5,847
CCU2C and 43,371 flip-flops, 34,069 of them protected), on a machine that was
also running CI and the long top-level cases.

Cause and fix
-------------

nextpnr's strict legaliser places a cluster only where every cell of it lands
inside its own region, and it retries a cluster that has no such place with a
growing radius and no limit. A flip-flop fed through DI sits in the slice of
the LUT or carry cell that drives it, so it is part of that cell's cluster.
The pre-place script assigned carry chains and flip-flops to stripes one by
one, and only flip-flops counted against the fill limit. When the nearest
stripe of a band was full, a chain stayed there while the flip-flops on its
sum outputs went to the next stripe of the band, and no legal place existed
for the cluster (design review, F4, which had listed it as minor).

We counted, inside nextpnr with the pre-place scripts of each commit and the
positions of the first placement, the flip-flops fed through DI by a fenced
chain that landed in another stripe than the chain:

.. list-table:: Flip-flops split from their chain (of 846)
   :header-rows: 1

   * - Assignment
     - Netlist of ``d66b106``
     - Netlist of ``b4ac0b7``
   * - ``6d725e8``, eleven-row stripes
     - 0 (legalised in about ten minutes)
     - 23 (did not finish)
   * - ``b4ac0b7``, runs through M moved together
     - 2
     - 31 (did not finish)
   * - five-row stripes, assignment of ``6d725e8``
     - 11 (did not finish in two hours)
     - not counted

The first split pairs on ``b4ac0b7`` were the recorder FIFO's read pointer in
band A (chain in rows 2 to 4, flip-flops moved to rows 23 to 33, because the
top stripe was full). A carry chain, the flip-flops it feeds through DI and
the copy flip-flops linked to them through M now form one group, which goes
to one stripe and counts all its flip-flops against the fill limit, and the
pre-place script stops the run if a flip-flop fed through DI lies in another
stripe than its driver (``04944e8``; pin and bank plan, Floorplan bands). With
the links through DI left out of the groups, on the same netlist, the script
stopped with
``bands: 31 flip-flops fed through DI lie in another stripe than their
driver``.

Placement
---------

Seed 1 reused the first placement of the last run on ``b4ac0b7`` (the same
netlist and command, wire length 491,377) and ran the second step of ``make
pnr ALLOW_FAIL=1`` by hand. Seeds 2, 3 and 4 ran ``make pnr ALLOW_FAIL=1``
from the committed files of ``04944e8``, both steps. Seed 1 printed::

    bands: 41193 copy cells in 26023 groups (7676 links through M, 846 flip-flops fed by a chain through DI)
    bands: protected flip-flops 34069
    bands: fence band_a_0 rows 2 to 4, 1476 flip-flops, 2952 sites, fill 50 %
    bands: fence band_a_1 rows 23 to 33, 4473 flip-flops, 10824 sites, fill 41 %
    bands: fence band_a_2 rows 59 to 69, 5412 flip-flops, 10824 sites, fill 50 %
    bands: fence band_b_0 rows 6 to 9, 1968 flip-flops, 3936 sites, fill 50 %
    bands: fence band_b_1 rows 35 to 45, 4905 flip-flops, 10824 sites, fill 45 %
    bands: fence band_b_2 rows 71 to 81, 4481 flip-flops, 10824 sites, fill 41 %
    bands: fence band_c_0 rows 11 to 21, 4366 flip-flops, 10824 sites, fill 40 %
    bands: fence band_c_1 rows 47 to 57, 3894 flip-flops, 10824 sites, fill 36 %
    bands: fence band_c_2 rows 83 to 93, 3094 flip-flops, 10824 sites, fill 29 %
    bands: seeded 23748 of 23748 copy flip-flops fed through M from build/flow/seed1/seeds.json
    Info: Strict legalising 45877 cells...
    Info: HPWL after legalise: 799642.000000 (delta: 125669.937500)
    Info:   at iteration #34: temp = 0.000000, timing cost = 4737, wirelen = 657867
    band repair: 63 of 63 stray flip-flops moved
    Info: Routing 253749 arcs.

The strict legalisation took about four minutes on every seed, against
hours without an end before.

Routing
-------

Seed 3 routed completely, the first routed image with every fix in its
netlist and its copies in their bands::

    Info: Routing 253353 arcs.
    Info:    1120899 |   407986     703713 |  460   411 |         0|      49.93   14215.61|
    Info: Routing complete.
    check_bands: copy A holds more flip-flops (repair watch) in recorder.controller.copy_* a 1, timing.acquire.copy_* a 6
    check_bands: PASS, 180 copy instances in three copies, 34069 protected flip-flops in their bands
    check-edge-stop: net edge_stop from clocks.edge_stop_LUT4_Z, bank 2 6.639 to 7.706 ns, bank 3 6.485 to 7.552 ns, skew 1.221 ns, limit 4.4 ns
    check_pnr_log: build/flow/seed3/pnr.log: no hold violation reported after routing

``ecppack`` packed its bitstream. The ``edge_stop`` net is now the vote of
registered stop copies (``dac.steps.copy_?.stop``), whose worst path into a
gearbox ECLKSYNCB is 7.71 ns, and its skew to the two buffers is 1.221 ns
against 2.069 ns on the fourteenth run's unregistered vote.

.. list-table:: Four seeds of ``04944e8``
   :header-rows: 1

   * - Seed
     - Wire length
     - Strays moved
     - Router1
     - clk_bunch
     - eth_tx, rgmii_rxc
     - sdram
     - control, adc
     - Crossing check
   * - 1
     - 657,867
     - 63
     - all arcs, 18,982 s
     - 81.63
     - 49.53, 93.66
     - 99.68
     - 52.55, 82.91
     - passed
   * - 2
     - 661,751
     - 83
     - all arcs, 15,355 s
     - 83.79
     - 92.50, 87.70
     - 88.40
     - 50.57, 155.64
     - passed
   * - 3
     - 669,564
     - 63
     - all arcs, 14,216 s
     - 84.15
     - 94.44, 81.27
     - 84.88
     - 51.31, 155.79
     - failed, 6 reset releases
   * - 4
     - 655,653
     - 77
     - all arcs, 14,722 s
     - 84.55
     - 75.83, 86.39
     - 84.08
     - 54.75, 178.99
     - passed

Seeds 1, 2 and 4 passed the band check (180 copy instances, 34,069
flip-flops), packed their bitstreams, printed no hold violation and had an
``edge_stop`` skew of 0.855, 1.128 and 1.098 ns. Their worst clk_bunch path
is the half-cycle path from a bunch reset copy into a RAM's falling-edge port
enable (``front_end.front_end_table.ram`` 6.12 ns, ``filter_bank.history[6]``
5.97 ns, ``post_mortem.ram`` 5.91 ns), as on the fourteenth run. On seed 1
adc_clk misses as well, by a path from the ADC FIFO's write pointer to its
Gray register (12.06 ns), and clk_eth_tx falls to 49.53 MHz on a MAC
position into a transmit buffer sweep counter (20.19 ns).

.. list-table:: Before and after, router1
   :header-rows: 1

   * - Figure
     - Fourteenth run, netlist of ``d66b106``, seed 1
     - This run, netlist of ``b4ac0b7``, seed 3
   * - Strict legalisation
     - about ten minutes
     - about four minutes (none finished before the grouping)
   * - Wire length after refinement
     - 638,071
     - 669,564
   * - Routed
     - 250,899 arcs, 8,926 s
     - 253,353 arcs, 14,216 s
   * - Band check
     - passed, 33,637 flip-flops
     - passed, 34,069 flip-flops
   * - ``edge_stop`` skew
     - 2.069 ns
     - 1.221 ns
   * - clk_bunch (MHz, target 110)
     - 85.18
     - 84.15
   * - clk_eth_tx, rgmii_rxc (target 125)
     - 93.69, 89.77
     - 94.44, 81.27
   * - clk_sdram (target 100)
     - 90.82
     - 84.88
   * - clk_control (target 50), adc_clk (target 100)
     - 56.30, 167.14
     - 51.31, 155.79

The worst path of each clock that misses on seed 3::

    clk_bunch 11.88 ns  register_bank.table_crossing.copy_a.request_event (sync stage) -> equalizer.phasor_table.copy_c.slot_data (CE)
    rgmii_rxc 12.31 ns  register_path.mac_rx.filled.copy_a.pointer -> rx_writer_port.pointers[2].sweep.copy_a.count
    sdram     11.78 ns  recorder.crossing.copy_a.request_event (sync stage) -> recorder.controller.copy_a.address_counter.count
    eth_tx    10.59 ns  register_path.mac_tx.copy_b.position -> tx_reader_port.pointers[0].sweep.copy_b.count

The clk_bunch path is no longer the half-cycle path into a history RAM's port
enable but the voted table request of the bunch side, which runs from the
synchronizer in one copy through the vote to copy C of the phasor table across
three stripes (routing 10.41 of 11.88 ns). The other three are the same kinds
of path as before.

Clock crossings
---------------

``tools/check_crossings.py`` (``make pnr`` runs it since ``ce37f01``; this
run's recipe predates it, so it ran by hand on the routed files) found every
crossing listed, among them the DAC end's fine-trim synchronizer, whose first
stages take the trim from their own copy's configuration register at 0.92 to
1.52 ns against 9.09 ns. It failed on six reset releases::

    async-reset        198         6    -0.183
    held 2            3060         0     5.488
    sync               837         0     2.842
    check-crossings: FAIL: control -> eth_tx: clocks.power_on.copy_a.count_TRELLIS_FF_Q_2 to clocks.eth_tx_reset_sync.copy_c.chain_TRELLIS_FF_Q_1.LSR arrives at 8.183 ns, over its bound of 8.000 ns (async-reset, ...)
    check-crossings: 6 failures

The release of the power-on reset reaches copies B and C of the eth_tx reset
synchronizer 0.07 to 0.18 ns after one eth_tx period.

What failed or went unchecked
-----------------------------

Four clocks miss their targets on every seed (five on seed 1), and no path was
pipelined. The crossing check failed on seed 3. The routed crossing check
does not cover paths from pins, the control inputs of the clock cells or the
inside of the dual-clock block RAMs, and it does not require a register
straight before a synchronizer. Seed 1, the committed seed, was placed by
hand from the first placement of the earlier ``make pnr`` on ``b4ac0b7``
(same netlist and command) rather than by ``make pnr`` from the start, and
its checks were run by hand. The router took 60 to 110 % longer than on the
fourteenth run's netlist, which has about 2,500 fewer arcs and 17,000 to
31,000 less wire, and why seed 1 took longest was not looked into. Whether the earlier stalls of the strict
legaliser (third, fourth, eighth and ninth routed run) had the same cause
was not checked. The stripes of five rows were not tried again with the
grouping. The picture (``runs/full-image-15.png``, copies A red, B green,
C blue, other cells grey, stripe edges drawn) is the routed image of seed 3.
