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
the register path and the register bank's coefficient storage, the top-level
testbench cases, the constraint, band and EBR-reset check cases, synthesis
with packing for the device and the netlist checks, and the planted faults.
It ends with one line `N passed, M failed`. Logs are in `build/results/`.

`build/` is a link to a folder under `/var/cache` made by hand and never
committed. Stages rerun when the content of their inputs changes
(`tools/stamp.py`), not their dates.

| Target | What it does |
|---|---|
| `make test` | lint and every simulation suite, no synthesis |
| `make synth`, `make pack` | Yosys `synth_ecp5`, nextpnr packing |
| `make pnr` | place and route on the committed seed with the copies in their bands, ecppack, band check |
| `make pnr-seeds` | four seeds side by side, all four reported |
| `make ooc UNIT=<module>` | one unit out of context at 133 MHz (167 MHz for 125 MHz units) |
| `make model` | both Murphi models and their failing variants (outside CI) |
| `make release` | `ci`, then four seeds, the Murphi models and the long top-level cases |

## Status

The figures in this section come from commit `d10c48a` (the RTL of this
README's commit) and the runs named beside them: `make ci` on that tree gave
217 passed, 0 failed in about 13 minutes on the 15-core build machine, and `.ci/run` in a fresh clone with an empty HOME gave the same in about 15 minutes. The
routed figures come from the run record Full image, first routed run
(`runs/full-image-1.rst`).

### Met

| Item | Evidence |
|---|---|
| Specification, interface, review table, pin and bank plan | `doc/` |
| Bit-exact C++17 model with DPI-C entry and coefficient generator | `make model-smoke`, 8 checks |
| Model unit tests written from the specification | `make test-model`: 11 passed; `make test-model-wrong`: six planted model faults each caught |
| Register protocol model-checked before its RTL | `make model`: both Murphi models pass with the two rule changes they found, every broken variant fails on its own property (record Register protocol model check) |
| Clock structure accepted by nextpnr | record Clock-structure run, two redesigns in the review table (C1, C2) |
| Units 1 to 6 and the register path built at full size | unit tests: library 16, timing 13, datapath 69, DAC end and clocks 8, register path 48, primitive models 33 |
| DAC samples at the pins match the model over full turns | top-level case `basic`: 20 full turns after the history filled, with a coefficient swap and register traffic, carrier index compared at 20,651 bucket centres with no error |
| Pin-to-pin latency at coarse trim 2 below 2 us | top-level case `latency`: 617.5 ns from the ADC pins to the burst centre, 570.0 ns to the first DAC sample |
| Review cases R1, R2, R4, R7, S1, S2, S5 at the top level | cases `restart_phase0`, `restart_phase1`, `resets`, `protocol`, `latency`, `upsets`, `rf_loss` |
| Every constraint line checked against the pin, bank and clock tables and the device database | `check-constraints`, five planted bad LPF files rejected |
| No EBR input behind an asynchronously reset flop | `check-ebr-reset` on the whole image, 55 DP16KD |
| Planted faults caught by CI | `make mutants`: five active rows (one in the LPF) all caught; seven rows shown equivalent stay listed in `tests/mutants/table.csv` |
| Synthesis for the device and packing | 56,666 LUT4, 5,469 CCU2C, 35,880 FF, 55 DP16KD, 111 MULT18X18D, 2 EHXPLLL; nextpnr counts 70,845 LUT cells (85 %) with the carry halves |

Out of context at 133 MHz (datapath unit page): front end 138 MHz, filter
bank 143 MHz, equalizer 144 MHz, synthesizer 145 MHz.

## Known issues

| Item | Kind | Reason |
|---|---|---|
| SDRAM recorder and post-mortem buffer | not built | Their pins are present and held idle (CKE low, CS_n high, DQ released). Their scrub rule and the two-clock repair rule are in the specification; their tests (double error, idle scrub, S4 for the recorder FIFO) are planned. |
| Upset campaign of 10,000 single upsets | not built | The campaign and its comparison against an upset-free run are not written. Upsets are so far only tested by directed cases (timing unit, DAC end, register path, top-level `upsets`). |
| Closed-loop beam model | not built | The model library (`build/model/liblfbmodel.a`) is ready to link, the beam model is not written. |
| Swept-tone excitation | not built | It comes after release. |
| Routed image | not finished | The image is placed with the copies' flip-flops and carry chains in their bands (HeAP, 45 minutes), but routing had not converged when this tree landed, so there is no routed Fmax, no routed band check and no bitstream of the full image yet (run record Full image, first routed run). |
| Timing closure | target missed | Estimated after placement, clk_bunch reaches 46 MHz against 110, clk_eth_tx 35 to 47 MHz against 125, rgmii_rxc 62 to 74 MHz against 125, with or without bands. The units closed at 133 MHz alone, so the long paths are in the triplicated control (two-step repair, label fan-out across bands, the register engine's half-rate copies timed as single-cycle paths). |
| Device fill | risk | 70,845 of 83,640 LUT cells (85 %) after packing. Fencing every copy cell into its band did not legalise, so only flip-flops and carry chains are fenced (review row P1). |
| Four seeds, hold, routed clock-crossing bounds, RGMII receive budget on the routed clock delay | not run | Release items. nextpnr-ecp5 0.11.1 reports no hold analysis, which a release must still settle. |
| Coverage of 90 % of RTL lines, netlist smoke test, Icarus four-state run | not run | Release items. |
| Static placer | worked around | It stalled for over 20 minutes in strict legalisation at 84 % LUT use with the copies in their bands, so the flow places with HeAP (`PLACER`). |
| Register bank size | estimate exceeded | 23,754 LUT4 against the requirements' estimate of 10,000 for unit 9: the two coefficient banks in voted loops take about two LUTs per bit and copy. The register path takes 12,992 against 3,500. Estimates are not targets, but the image is at 84 % of the device's LUTs, which makes placement hard. |
| ADC FIFO latency change without a pointer reset | target missed | It is seen only at the next fiducial marker, up to 1,004 cycles plus the 2-cycle mute path after the change, which is about 0.04 us over the one-turn mute limit (specification, section Mute timing). |
| Port A of each bunch-domain RAM in reset | open | Port B is shut during reset, port A (read only) stays enabled, because gating it broke reads in the first cycle after reset. A read cannot corrupt a stored word, but the rule of the specification names every EBR input. |
| Control-domain reset and the reference switch | open | A control reset switches the DCSC back to the RF at once, without the quiet cycles that precede a planned switch, and counts one extra RF loss when the RF is absent. |
| Register-path scrub bound | weakness | The 33 us idle bound holds for a word that keeps its owner for a whole sweep pass. A word whose slot changes owner under a precisely timed stream of frames can be skipped by both sweeps. |
| Several requests in flight | not modelled | The Murphi models keep one request outstanding. The host rules for pipelined requests, which the readout-time estimates assume, are open. |
| Table writes over the pins | slow | About 2.2 us per written word (top-level cases), so loading all 1,000 bunches of one table takes about 2.2 ms. |
| Primitive models | assumed | PLL lock and slewing, DCSC SEL1, ECLKSYNCB stop latency and DP16KD reset details are the models' own choices from the data sheets, not compared against hardware or vendor models. |
| Fiducial phase | constraint | The fiducial must stay clear of the setup and hold window of both the ADC and the bunch clock, otherwise a one-cycle capture jitter reads as a FIFO latency change and mutes (bunch timing page). |
