# dentex-lfb

A longitudinal bunch-by-bunch feedback processor for a storage ring with
100 MHz RF, 1,000 buckets and a 10 us turn, written in SystemVerilog for a
Lattice LFE5U-85F (speed grade 8, CABGA554). Every turn it samples each
bunch's phase error, filters that bunch's own last 16 turns, pre-compensates the
kicker with a complex equalizer and sends the correction as a 125 MHz carrier
burst to a 400 MS/s DAC. All control is triplicated and every block RAM word
carries SECDED, so a single upset in protected state changes no output sample.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| Feedback processor specification (`doc/specification.rst`) | formats, signal path, timing, clocks, resets, mute, memories, budgets |
| Feedback processor interface (`doc/interface.rst`) | network, datagram format, sessions, registers, where requests meet, SECDED code |
| Pin and bank plan (`doc/pinplan.rst`) | pins, banks, clock constraints, floorplan bands |
| Design review (`doc/design_review.rst`) | failing cases found in the plan, fixes and the test or run for each |
| Unit pages | `library.rst`, `timing.rst`, `datapath.rst`, `dac.rst`, `register_path.rst`, `model.rst` |

## Tools

The open-source flow on the build machine is the whole toolchain: Yosys 0.69
with `read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus
Verilog 13, g++ 12 and Python 3. The Murphi models need `rumur` (Debian
package), which `make model` uses and CI does not.

## Test command

    make ci

`.ci/run` installs what is missing and calls exactly this. It runs, side by
side, the Verilator lint of the whole image, the unit tests of the model, the
primitive models, the library, the timing unit, the datapath, the DAC end,
the register path, the coefficient banks and the register bank's forwarding,
the top-level testbench cases, the constraint, band and EBR-reset check cases,
synthesis with packing for the device and the netlist checks, and the planted
faults. It ends with one line `N passed, M failed, K known misses`. A known
miss is a failing check listed with its reason in `tests/known_misses.txt`.
It stays in its suite, a suite passes with known misses only when every one of
its failures is listed, and a listed check that passes fails the run. Logs are
in `build/results/`.

`build/` is a link to a folder under `/var/cache` made by hand and never
committed. Stages rerun when the content of their inputs changes
(`tools/stamp.py`), not their dates.

| Target | What it does |
|---|---|
| `make test` | lint and every simulation suite, no synthesis |
| `make synth`, `make pack` | Yosys `synth_ecp5`, nextpnr packing |
| `make pnr` | place and route on the committed seed with the copies in their bands, ecppack, band check |
| `make pnr-seeds` | four seeds side by side, all four reported |
| `make ooc UNIT=<module>` | one unit out of context at 133 MHz (167 MHz for 125 MHz units, 67 MHz for the register engine) |
| `make model` | both Murphi models and their failing variants (outside CI) |
| `make release` | `ci`, then four seeds, the Murphi models and the long top-level cases |

## Status

The figures in this section come from the RTL of commit `fda6383`, which is
unchanged up to this README's commit, and the runs named beside them, except
where a row names another commit. `make ci` on this README's tree gave
336 passed, 0 failed, 11 known misses in about 15 minutes on the 15-core build machine. `.ci/run` in a
fresh clone of commit `2dd5d0e`, with an empty HOME, gave the same result in
about 15 minutes, and later commits change only documents. The
place-and-route figures come from the run record Full image, fourth routed
run (`runs/full-image-4.rst`), whose netlist is the RTL of `065f01b`; the two
later RTL commits only pipeline one path each in the block-RAM tables and the
coefficient banks. No routed image of the full design exists yet.

### Met

| Item | Evidence |
|---|---|
| Specification, interface, review table, pin and bank plan | `doc/` |
| Bit-exact C++17 model with DPI-C entry and coefficient generator | `make model-smoke`, 8 checks |
| Model unit tests written from the specification | `make test-model`: 11 passed; `make test-model-wrong`: six planted model faults each caught |
| Register protocol model-checked before its RTL, updated for the engine in the control domain | `make model`, record Register protocol model check of 2026-12-22: both models passed in their cuts and all 16 broken variants failed on their own property, before the zero-checksum rule was changed (known issue Murphi variant) |
| Clock structure accepted by nextpnr | record Clock-structure run, two redesigns in the review table (C1, C2) |
| Units 1 to 6 and the register path built at full size | unit tests: library 16, timing 15, datapath 70, DAC end and clocks 8, register path 56, coefficient banks 84, register bank forwarding 18, primitive models 33 (known misses apart) |
| Coefficient banks in their readers, each copy with its own sweep path | `test-coeff` (four unit layouts, upsets in every copy's word, pointer, read and vote registers, resets and hold), `test-regs`, four planted faults caught by `make test-coeff-faults` |
| Lean register path, register engine in the control domain | `test-eth`; engine out of context 86.4 MHz against 67 |
| DAC samples at the pins match the model over full turns | top-level case `basic`: 20 full turns after the history filled, with a coefficient swap and register traffic |
| Pin-to-pin latency at coarse trim 2 below 2 us | top-level case `latency`: 617.5 ns from the ADC pins to the burst centre |
| Review cases R1, R2, R4, R7, R14, R16, S1, S2, S5 at the top level | cases `restart_phase0`, `restart_phase1`, `resets`, `protocol`, `latency`, `coefficient_unlock`, `rx_reset_committed`, `swap_repeat`, `upsets`, `rf_loss` |
| Zero UDP checksum refused, configuration writes near a reset | cases `zero_checksum`, `config_near_reset` |
| Growing coupled-bunch modes are damped by the bit-exact signal path | `make beam`, record Closed-loop beam model (`runs/beam-model.rst`): six assumed growing modes grow while muted and are damped with feedback, all 1,000 modes stay below one ADC code over 50,000 turns; `test-beam` in CI, which also requires a wrong filter phase to fail |
| Every constraint line checked against the pin, bank and clock tables and the device database | `check-constraints`, five planted bad LPF files rejected |
| No EBR input behind an asynchronously reset flop, port A shut in reset | `check-ebr-reset` on the whole image, 55 DP16KD; `tb_ram_reset` in `test-datapath` |
| Planted faults caught by CI | `make mutants`: five active rows (one in the LPF) all caught; seven rows shown equivalent stay listed in `tests/mutants/table.csv` |
| Every fence at or below half of its flip-flop sites | run record Full image, fourth routed run: 24,873 protected flip-flops, fills 26 to 48 % |
| Synthesis for the device and packing | 47,480 LUT4, 5,388 CCU2C, 37,525 FF, 55 DP16KD, 108 MULT18X18D, 2 EHXPLLL; nextpnr counts 61,529 LUT cells (73 %) with the carry halves, 37,525 FF (44 %), 55 of 208 DP16KD, 108 of 156 MULT18X18D, 99 of 365 I/O |

Out of context on the current RTL (`make ooc`, seed 1, routed figure):
front end 150.3 MHz (at `5aef784`) and filter bank 147.3 MHz against 133;
register engine 86.4 MHz and register bank 85.5 MHz (its control clock)
against 67; receive MAC 178.5 MHz and transmit MAC 191.8 MHz against 167.
The misses are in the known issues. The DAC end and the ADC capture cannot be
placed out of context, because nextpnr packs an ODDRX2F or IDDRX1F only
against a top-level port.

## Known issues

Failing checks that stay in CI as known misses are listed in
`tests/known_misses.txt` and in the table below.

| Item | Kind | Reason |
|---|---|---|
| SDRAM recorder and post-mortem buffer | not built | Their pins are present and held idle (CKE low, CS_n high, DQ released). Long block reads of the post-mortem buffer therefore answer `MALFORMED`, so the protocol cases `block-read-frozen` and `stale-duplicate` are known misses. |
| Upset campaign of 10,000 single upsets | not built | Upsets are tested by directed cases only (timing unit, DAC end, register path, coefficient banks, top-level `upsets` and `reset_copy_glitch`). The engine read path and the reset synchronizers are listed for it (review rows R12, R13). |
| Swept-tone excitation | not built | It comes after release. |
| Routed image | not finished | router2 reaches 15,194 overused wires at iteration 10 on seed 1 (14,804 on seed 2) and then rises; with alternate weights it falls slowly to 14,934 at iteration 63. The overuse is local demand over the equalizer's multipliers, from the equalizer's datapath and the coefficient copies of the equalizer, synthesizer and filter bank. There is no routed Fmax, hold result, routed band check or bitstream (run record Full image, fourth routed run). |
| Timing closure | target missed | Placement estimates at `065f01b`: clk_bunch 51.4 MHz against 110, clk_eth_tx 88.5 against 125, rgmii_rxc 56.4 against 125, clk_control 45.5 against 50, adc_clk 89.0 against 100. No routed critical path exists to work from. |
| Out-of-context targets | target missed | Equalizer 132.5 MHz against 133 (a tap register through a combinational MULT18X18D into the product register, 7.6 ns; the block's own input and output registers are not used). Bunch timing 125.1 MHz (the acquisition copy's next state, 8.0 ns, lengthened by the FIFO level check). The synthesizer's routing did not finish in 40 minutes on two tries, and its placement estimate is 85.8 MHz. |
| Half-cycle paths | unchecked | Port A's enable of every bunch-domain RAM comes from a falling-edge flop, and the ADC FIFO level check samples the write pointer on both edges. Their half-cycle paths have not been read in a routed report. |
| Per-copy registered reset in the timing unit | open | The coefficient banks and the register bank use one registered reset per copy, the timing unit still takes the voted bunch reset, so `copy_reset` in `test-timing` is a known miss (review row R13). The top-level `reset_copy_glitch` passes because the voted reset masks one copy. |
| ADC FIFO latency change | target missed | A lost or extra ADC clock edge now mutes within about 9 cycles, but a one-cycle stall of the read side, or a slip while the ADC edge drifts through a bunch clock edge, is still seen only at the next fiducial marker, up to 1,004 cycles plus the mute path (`latency_stall` in `test-timing`, known miss). |
| Write-back across a swap | weakness | A write-back whose bank turned active is dropped, but the datapath read of that word is then marked stale too, so the word is corrected one turn later than the specification says. No wrong data leaves the table (`tb_table_swap`, known miss, review row R15). |
| Swap strobe near a control reset | weakness | A control reset that reaches one register bank copy first drops that copy's one-cycle swap strobe while the other two send theirs. The timing unit votes the strobes, so the swap is not split (`control_reset_near_swap_write_copies_agree` in `test-regs`, known miss). |
| Datagram in hand at a control or eth_tx reset | open | The interface's Resets table says the datagram in hand is handled again after a control reset and that a reply lost to an eth_tx reset is sent again whole. The RTL drops the datagram and the reply, and the host repeats. Protocol cases `control-reset-handshake`, `control-reset-waits`, `eth-tx-reset-resends` and `engine-finishes` are known misses. |
| Session register after an eth_tx reset | weakness | The register bank still clears its copy of the session on an eth_tx reset, so `session` reads 0 while the engine keeps the session open, until the next open. |
| Block reads | not built | Filling the transmit buffer 32 bits per control cycle, answers of several frames, and re-executing a repeated block read are not built. |
| MAC state copies | open | The receive MAC's state copies are restarted by every frame rather than repaired from the other copies, so the copy-and-repair form of the plan is not there yet. |
| Murphi variant | open | After a zero UDP checksum became a silent drop, pipeline variant 1 (header-only reply written while the transmitter is busy) no longer fails within 300 s in any cut, so `make model` stops there. The case `header-reply-waits` was edited by hand to expect no reply to its zero-checksum datagram. |
| Register bank and path size | estimate exceeded | In the whole-image synthesis the register path is about 15,600 LUT4 against the requirements' 3,500 for unit 8, because each engine copy votes all of its state every cycle, and the coefficient banks add about 10,500 LUT4 to units 3 to 5. Estimates are not targets. |
| Icarus and the coefficient bank | open | Icarus 13 takes no packed array parameter, which `lfb_coeff_bank` uses for its word widths, so the library suite runs it under Verilator only and the release's four-state Icarus run cannot build the image yet. |
| Four seeds, hold, routed clock-crossing bounds, RGMII receive budget on the routed clock delay | not run | Release items. nextpnr-ecp5 0.11.1 prints hold violations after routing, under "Hold/min time violations", but no run has routed. |
| Coverage of 90 % of RTL lines, netlist smoke test, Icarus four-state run | not run | Release items. |
| Placers with fences | worked around | HeAP's legaliser took over 25 minutes per iteration with the copies fenced, so the flow places with the static placer. Its strict legalisation stalled on fences over about half full, on voter fences, and on fences narrower than the die (column fences over each unit's multipliers), so every fence is a whole-width stripe (run records Full image, third and fourth routed run). |
| Band fences | open | The static placer leaves some fenced flip-flops outside their stripe (109 on the fourth run's placement before repair). `constraints/band_repair.py` moves them before routing, which has not yet been seen on a routed image of the full design. |
| Several requests in flight | not modelled | The Murphi models keep one request outstanding. |
| Table writes over the pins | slow | About 2.2 us per written word, so loading all 1,000 bunches of one table takes about 2.2 ms. |
| Primitive models | assumed | PLL lock and slewing, DCSC SEL1, ECLKSYNCB stop latency and DP16KD reset details are the models' own choices from the data sheets. |
| Fiducial phase | constraint | The fiducial must stay clear of the setup and hold window of both the ADC and the bunch clock (bunch timing page). |
| Unit planted-fault lists | outside CI | `test-timing-faults`, `test-lib-mutants`, `test-dac-mutants`, `test-coeff-faults` and `test-regs-faults` run only by hand. One `test-lib-mutants` row misses because its anchor text in `tmr_counter.sv` no longer exists. |
