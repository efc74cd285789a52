Register engine out of context with the reply checksum
======================================================

The reply checksum (register path page, Reply checksum) registers every write
of the engine to the transmit buffer in the engine state, so the byte
selection of the reply jobs, which used to end at the engine's output ports,
now ends at flip-flops of the state. Out of context those paths used to end
at ports and did not set the figure. All runs below are ``make ooc
UNIT=lfb_register_engine PNR_SEED=1 FLOW_DIR=build/flow-ooc`` with Yosys
0.69, nextpnr-ecp5 0.11.1 and the static placer, against the target of
67 MHz, the one of ``4cd4426`` in a clean export of that commit.

Cause and fix
-------------

On ``2e881d4`` the engine missed the target. Its worst path started at the
stream job's ``received - 1`` (the byte index of a copy job's write), went
through the target offset of ``job_target`` and the compares of ``job_byte``
on that offset, and ended at ``sum_data``::

    clk-to-q  0.40  0.40 Source copy_c.state_TRELLIS_FF_Q_113.Q
                         rtl/eth/lfb_register_engine.sv:1311.47-1311.69
    routing   0.39 15.32 Net next[79] (57,53) -> (57,53)
    4.25 ns logic, 11.08 ns routing
    ERROR: Max frequency for clock 'clk': 65.25 MHz (FAIL at 67.00 MHz)

``job_byte`` now chooses every byte by the job step ``j`` instead of the
target offset (``da54335``). The offset was only needed by the Ethernet job,
whose steps 24 to 33 write offsets 26 to 33, 24 and 25, and the ARP and ICMP
jobs, whose compared offsets equal their steps. The worst path is now the
IPv4 header checksum, from ``reply_length`` through ``ip_checksum`` into
``sum_data``::

    clk-to-q  0.40  0.40 Source copy_b.state_TRELLIS_FF_Q_552.Q
                         rtl/eth/lfb_register_engine.sv:371.18-371.46
    routing   0.39 13.46 Net next[73] (61,45) -> (61,45)
    5.29 ns logic, 8.17 ns routing
    Info: Max frequency for clock 'clk': 74.31 MHz (PASS at 67.00 MHz)

Results
-------

.. list-table:: ``lfb_register_engine``, seed 1
   :header-rows: 1

   * - Commit
     - Placed
     - Routed
     - LUT4
     - TRELLIS_FF
     - CCU2C
   * - ``4cd4426`` (no checksum)
     - 76.40 MHz
     - 74.92 MHz
     - 4,297
     - 2,400
     - 574
   * - ``2e881d4`` (checksum, bytes chosen by offset)
     - 64.65 MHz
     - 65.25 MHz, fails
     - 4,664
     - 2,763
     - 682
   * - ``da54335`` (checksum, bytes chosen by step)
     - 71.65 MHz
     - 74.31 MHz
     - 4,618
     - 2,763
     - 674

The checksum adds 121 bits to each copy of ``engine_t`` (363 flip-flops), 321
LUT4 and 100 CCU2C. Only seed 1 was run. The whole image was neither
synthesized nor placed with the change, so the path from the engine's write
outputs into the transmit port's registers at 50 MHz was not checked there.

The picture (``runs/ooc-reply-checksum.png``, copies A red, B green, C blue,
other cells grey) is the placement of ``da54335`` on seed 1 from a repeat of
the same run with ``--write``, which reached the same 74.31 MHz. The stripes
drawn over it are those of the whole image and do not apply out of context.
