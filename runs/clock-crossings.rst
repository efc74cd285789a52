Clock crossings of the fourteenth routed image
==============================================

We ran the new crossing check on the routed image of the fourteenth routed run
(netlist of ``d66b106``, seed 1), which is the only routed image of the whole
design so far::

    python3 tools/check_crossings.py <seed1 folder of that run>

It took 7 s and 0.7 GB. The check found 4,268 clocked endpoints reached from
another domain and failed with 995 failures (263 unlisted crossings and 732
crossings over their routed bound). No endpoint was listed under a row of the
wrong direction, and every crossing had its arrival in the report.

.. list-table:: Crossings by domain pair
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Unlisted
     - Over bound
     - Worst (ns)
     - Bound (ns)
   * - control
     - bunch
     - 2,261
     - 92
     - 426
     - 11.255
     - 9.091
   * - bunch
     - control
     - 503
     - 18
     - 172
     - 16.654
     - 9.091
   * - sdram
     - control
     - 305
     - 18
     - 134
     - 16.654
     - 10.000
   * - control
     - sdram
     - 731
     - 36
     - 0
     - 9.837
     - 10.000
   * - bunch
     - sdram
     - 48
     - 9
     - 0
     - 8.936
     - 9.091
   * - sdram
     - bunch
     - 99
     - 9
     - 0
     - 6.560
     - 9.091
   * - adc
     - bunch
     - 57
     - 9
     - 0
     - 6.308
     - 9.091
   * - bunch
     - adc
     - 24
     - 9
     - 0
     - 8.166
     - 9.091
   * - the other ten pairs
     -
     - 240
     - 63
     - 0
     - 6.203
     - 8.000 to 10.000

Unlisted crossings
------------------

The 263 unlisted endpoints fall into three groups, and none of them is
described by a row of either clock crossings table.

* 198 are the LSR inputs of reset synchronizers that take the assertion of
  another domain's reset: the domain reset synchronizers after the power-on
  counter, both sides of the ADC and recorder FIFOs, and the source and
  destination sides of the table, chunk and recorder request crossings. The
  Resets section describes them, the Clock crossings table does not.
* 9 are the clock-presence monitors of the ADC clock, the PHY receive clock
  and the DCSC output (``clocks.adc_presence``, ``clocks.rx_presence``,
  ``clocks.reference_presence``) into the control domain.
* 56 are ``dac.trimmed``, fed straight from the register bank's configuration
  flip-flops. This netlist predates the fine-trim synchronizer
  (``dac.fine_trim_sync``), whose line in the crossing list therefore matched
  nothing here.

Crossings over the bound
------------------------

The held payloads of the request crossings are read by the far side's logic
directly, and their paths are long. The worst is
``register_bank.table_crossing.copy_a.request_held`` to the CE of
``equalizer.phasor_table.copy_c.port_data`` at 11.255 ns against 9.091 ns.
The coefficient answers reach ``register_bank.copy_?.op_state`` at up to
10.369 ns. The two LUT RAM stream FIFOs of long block reads (frozen reader
and recorder stream) fail by up to 7.563 ns, but their figure is the largest
control-domain arrival at ``register_path.engine.copy_?.state`` plus the
0.717 ns write clock to read data of the LUT RAM, so it counts the engine's
own next-state paths and overstates the path from the RAM.

What was not checked
--------------------

The routed image of the current RTL was not available, so the fine-trim
synchronizer and the other changes since ``d66b106`` were not checked routed.
Paths from input pins, the control inputs of the clock cells and the inside of
the dual-clock block RAMs are outside the check.

Bound kinds and the missing rows
--------------------------------

The first run applied one bound to every endpoint and listed neither the
reset synchronizers nor the clock-presence monitors. We read the RTL of both
and found them sound. ``reset_sync`` takes another domain's reset only on the
LSR of its stages and releases through its own three stages, and
``lfb_clock_presence`` samples the third divider bit of the watched clock in
``toggle_seen[0]`` and compares the second and third stages. Each has its row
in the specification's Clock crossings table now, and its patterns in the
crossing list with the kind ``async-reset`` or ``sync``.

Every pattern now carries a bound kind, and the check applies it (the
specification, Routed bound). Held payloads get two receiving periods,
counted from the RTL of ``tmr_request_crossing``, ``lfb_coeff_bank``,
``async_fifo_tmr`` and the two stream FIFOs, and each held pattern names its
payload registers, so a held bound is refused to an endpoint that another
register of the launching domain also reaches. Synchronizer first stages keep
one period of the faster clock, and the smallest bound wins where a broad
held pattern also covers a first stage. We ran the check again on the same
image::

    python3 tools/check_crossings.py <seed1 folder of that run> --list crossings.tsv

It took 12 s and 0.7 GB. ::

    Bound        Endpoints      Over  Slack ns
    async-reset        198         0     1.064
    held 2            3051         0     6.927
    sync               831         0     1.359
    unlisted            56         0     2.261
    check-crossings: 56 failures

.. list-table:: Crossings of the fourteenth routed image
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Unlisted before
     - Unlisted after
     - Over before
     - Over after
   * - control
     - bunch
     - 2,261
     - 92
     - 56
     - 426
     - 0
   * - bunch
     - control
     - 503
     - 18
     - 0
     - 172
     - 0
   * - sdram
     - control
     - 305
     - 18
     - 0
     - 134
     - 0
   * - the other fifteen pairs
     -
     - 1,199
     - 135
     - 0
     - 0
     - 0
   * - all
     -
     - 4,268
     - 263
     - 56
     - 732
     - 0

The 56 remaining failures are ``dac.trimmed`` fed straight from the register
bank's configuration, which this netlist has without the fine-trim
synchronizer. They stay unlisted on purpose. The held payload with the least
slack is the table request (``register_bank.table_crossing.copy_a.request_held``)
at the CE of ``equalizer.phasor_table.copy_c.port_data``, 11.255 ns against
18.182 ns. The LUT RAM streams reach the engine in at most 16.654 ns against
40 ns, and the coefficient answers in 10.369 ns against 40 ns. The least slack
of all is a reset release, ``clocks.bunch_reset_sync`` into
``recorder.fifo.read_reset_sync`` at 8.936 ns against 10 ns. In the RTL we
read, no held payload is used in the cycle of its request.

The case suite (``tests/cases/crossings/run.sh``) passed all 16 cases and the
missing input, the new ones being a held payload within its bound and over
it, a LUT RAM payload over its held bound, a held bound refused to another
register, a synchronizer under a broad held pattern, a reset release over its
bound, a synchronous LSR under ``async-reset`` and an unknown kind.

The held rule counts registers that sample a payload every cycle at the sample
that the logic uses, and that was read from the RTL, not checked by the tool.
The slot and length of a post to the transmitter keep the ``sync`` bound
because their hold was not derived. Release paths from the PLL LOCK outputs
have no clocked launch and are not checked. The routed image of the current
RTL was not available while this was done.

Routed images of the current RTL
--------------------------------

The routed images of the four seeds of ``04944e8`` (run record Full image,
fifteenth routed run) were checked with the list and bounds above. Every
seed gave 4,227 crossing endpoints by domain pair, 4,095 of them distinct,
and none unlisted. The fine trim now crosses through ``dac.fine_trim_sync``,
whose first stages take it from their own copy's configuration register in
0.92 to 1.52 ns against 9.09 ns, and ``dac.trimmed`` no longer appears.

.. list-table:: Routed crossing check on the current RTL
   :header-rows: 1

   * - Seed
     - Over bound
     - Least slack, ``sync`` (ns)
     - ``held 2`` (ns)
     - ``async-reset`` (ns)
     - Result
   * - 1
     - 0
     - 3.230
     - 6.964
     - 0.806
     - passed
   * - 2
     - 0
     - 3.655
     - 7.285
     - 0.333
     - passed
   * - 3
     - 6
     - 2.842
     - 5.488
     - -0.183
     - failed
   * - 4
     - 0
     - 3.677
     - 7.264
     - 0.979
     - passed

On seed 3 the release of the power-on reset from
``clocks.power_on.copy_a.count`` reaches copies B and C of the eth_tx reset
synchronizer (``clocks.eth_tx_reset_sync``) at 8.07 to 8.18 ns against one
eth_tx period of 8.0 ns. The path runs from a control-domain counter through
the vote into three stripes, and nothing in the placement keeps it short.

Replica clock
-------------

The gearbox restart adds ``clk_replica``, and the replica check crosses
between it and the bunch clock with two flip-flops per copy and no
synchronizer. The check now has the ``phase`` bound for them, with an earliest
arrival as well as a latest one (specification, Routed bound), and it takes
the RST of a CLKDIVF as an input on the divider's CLKI, as it takes the RST of
an ODDRX2F on SCLK.

We ran the new check and list on the routed image of seed 1 of the fifteenth
routed run, which has no replica clock::

    python3 tools/check_crossings.py <seed1 folder of that run> --list crossings.tsv

It took 13 s and 0.73 GB and passed. Its output is the same as that of the
previous check and list, line for line, apart from three notes that the
replica entries match no crossing of this image. The first eight columns of
the two crossing lists are identical. A list entry that matches nothing is
only noted, so an image without the replica passes, while replica endpoints
that lost their names would show as unlisted crossings and fail.

.. list-table:: Seed 1 of the fifteenth routed run, previous and new check
   :header-rows: 1

   * - Figure
     - Previous
     - New
   * - distinct endpoints, unlisted, over bound
     - 4,095, 0, 0
     - 4,095, 0, 0
   * - least slack ``sync``, ``held 2``, ``async-reset`` (ns)
     - 3.230, 6.964, 0.806
     - 3.230, 6.964, 0.806
   * - notes of unused list entries
     - 0
     - 3
   * - result
     - passed
     - passed

No routed image of the whole design with the replica clock was available.
To see the clock in a routed netlist we placed and routed ``lfb_clocks`` and
``lfb_dac`` alone, with registers in place of the datapath and the timing
unit and without bands::

    sh tests/cases/crossings/replica_image/run.sh build/replica_image/seed1

Synthesis took 7 s and nextpnr about 10 s and 0.35 GB per seed. The first run
failed on all three ``toggle_back`` endpoints::

    check-crossings: FAIL: dac.steps.copy_a.toggle_replica_TRELLIS_FF_DI.M is listed
    (constraints/crossings.txt:155, row specification | bunch | replica | replica check toggle ...)
    but crosses replica -> bunch from dac.steps.copy_a.toggle_replica_TRELLIS_FF_Q

Synthesis names the ``toggle_back`` flip-flop after its D net and leaves its Q
net unnamed, so only the bunch-to-replica pattern matched it. The synthesized
netlist of the whole design names it the same way, and the list now carries
``toggle_replica_TRELLIS_FF_DI`` under the replica-to-bunch row. We then ran
four seeds.

.. list-table:: Replica check on the clocks and DAC end alone
   :header-rows: 1

   * - Seed
     - Earliest, bunch to replica (ns)
     - Earliest, replica to bunch (ns)
     - Latest of the six (ns)
     - Result
   * - 1
     - 0.848
     - 0.842
     - 0.941
     - passed
   * - 2
     - 0.719
     - 0.787
     - 0.922
     - failed
   * - 3
     - 0.842
     - 0.842
     - 0.939
     - passed
   * - 4
     - 0.842
     - 0.848
     - 0.941
     - passed

The latest arrivals leave over 3 ns to the bound of 4.045 ns. The earliest
come within 0.11 ns of the hold bound of 0.732 ns, and on seed 2 the placer
put ``toggle_replica`` of copy B next to its ``toggle``, which arrives at
0.719 ns and fails. On the old image, 2,007 of the 13,988 paths from a
flip-flop straight into the M input of another on the same clock arrive at
0.732 ns or earlier, the earliest at 0.639 ns. Nothing in the flow keeps the
two flip-flops of the replica check apart, so the whole image can fail in the
same way, and we have not changed the design for it.

The case suite passed all 23 cases and the missing input (10 s). The new
cases are a good replica check, a path over the phase bound, one under the
hold bound, a missing minimum arrival, a missing skew, a missing hold figure,
two clocks of different periods and a divider reset from the control domain.
We planted three faults in copies of the check. With a hold comparison that
never fails, ``phase_too_short`` was accepted. With a bound of the whole
period instead of half, ``phase_too_long`` was accepted. With the divider's
RST left out of the timing model, ``divider_reset_foreign`` was accepted. The
suite failed on each.

The check has not run on a routed image of the whole design with the replica
clock. The skew of 0.5 ns between the two clock networks is assumed, and the
clocks and DAC end alone were placed without the copies' bands.

Release clock
-------------

The gearbox restart now releases the edge-clock stop from flip-flops on
``clk_release``, the RF PLL's CLKOS at 200 MHz (``5293756``; DAC end page,
Gearbox resynchronization). Each copy of the sequence takes its stop request
and attempt into that clock through a two-flop chain (``release_chain``), so
the crossing list gained a release domain and one ``sync`` entry, and
``tools/check_edge_restart.py`` gained the release clock's structure and a
bound on the routed part of ``D``, the delay difference of the two kinds of
release at STOP (``472c65b``).

We routed the clocks and DAC end alone on four seeds with the RTL of
``5293756`` and the checks of ``472c65b``, without bands::

    SEED=<n> sh tests/cases/crossings/replica_image/run.sh build/replica_report/seed<n>

Each seed took 13 to 14 s. nextpnr promoted ``clk_release`` to a global
through a DCCA on every seed, and both checks passed on every seed. Seed 1
printed::

    check-edge-restart: release clock net clk_release from CLKOS of EHXPLLL clocks.rf_pll at X124/Y94/EHXPLL_LR,
      DIV 3, CPHASE 2, FPHASE 0, TRIM_POL RISING, TRIM_DELAY 0 as on CLKOP, on a global through DCCA
      $gbuf$clk_release at X123/Y46/RDCC6 (net $glbnet$clk_release)
    check-edge-restart: arrival at STOP from its own launching edge, 2.234 to 2.475 ns from the rising edge,
      2.013 to 2.384 ns from the falling edge
    check-edge-restart: routed part of D (falling minus rising) lies in [-0.462, +0.150] ns, bound 1.000 ns

.. list-table:: Clocks and DAC end alone, RTL of ``5293756``
   :header-rows: 1

   * - Seed
     - Arrival at STOP, rising / falling kind (ns)
     - Routed part of ``D`` (ns)
     - Worst bunch to release, bound 4.545 (ns)
     - ``clk_release`` (MHz, against 220)
   * - 1
     - 2.234 to 2.475 / 2.013 to 2.384
     - -0.462 to +0.150
     - 1.136
     - 350.14
   * - 2
     - 2.565 to 2.995 / 2.641 to 2.984
     - -0.354 to +0.419
     - 0.974
     - 400.00
   * - 3
     - 2.643 to 2.966 / 2.433 to 3.263
     - -0.533 to +0.620
     - 0.970
     - 368.19
   * - 4
     - 2.703 to 3.066 / 2.520 to 2.943
     - -0.546 to +0.240
     - 1.124
     - 369.00

The replica-check paths stayed inside their bounds on all four seeds
(earliest 1.462 to 2.275 ns against 0.732, latest 1.609 to 2.422 ns against
4.045). Falling-edge arrivals in nextpnr's report count from the falling edge:
the critical path from the falling edge to STOP on seed 1 starts with 0.40 ns
of clock-to-output at ``copy_b.stop_late`` and ends at 2.38 ns, below the half
period.

The check fails on the same image routed with the RTL of ``9e1ba67`` ("CLKOS
of EHXPLLL clocks.rf_pll is not enabled"), and the crossing check failed with
nine "unlisted crossing bunch -> release" lines while the new entry was left
out of the list. ``check-edge-restart-cases`` passed 44 of 44 (42 cases, the
generator comparison and a missing input, 18 s) and
``check-crossings-cases`` 26 of 26 (11 s); the bad cases include STOP from
bunch-clock flip-flops, CLKOS with another phase, divider or enable, a copy
without a falling-edge flip-flop, ``D`` over the bound at either end, a report
without ``detailed_net_timings`` or without the STOP endpoint, and a
synchronizer missing from the list or over its bound.

Not checked here: the image was placed without the copies' bands, so its
figures of ``D`` say little about the whole image, where the copies sit in
stripes apart. nextpnr's arrivals leave out the clock network, so the skew of
the release clock between the flip-flops is not in ``D``. The interval is
conservative, so one slow copy fails it although the vote would hide it.
Placement of seed 1: ``clock-crossings-release.png``.
