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

The figures in this section come from the RTL of commit `930d4e5`, which is
unchanged up to this README's commit, and the runs named beside them, except
where a row names an older commit. `make ci` on this README's tree gave
304 passed, 0 failed in about 11 minutes on the 15-core build machine, with
synthesis reused from its content stamp of the same netlist (a fresh synthesis
takes about 5 minutes more). `.ci/run` in a fresh clone was last
run on commit `f7ae00e` (262 passed, 0 failed in about 12 minutes) and not
since. The place-and-route figures come from the run record Full image, third
routed run (`runs/full-image-3.rst`); no routed image of the full design
exists yet.

### Met

| Item | Evidence |
|---|---|
| Specification, interface, review table, pin and bank plan | `doc/` |
| Bit-exact C++17 model with DPI-C entry and coefficient generator | `make model-smoke`, 8 checks |
| Model unit tests written from the specification | `make test-model`: 11 passed; `make test-model-wrong`: six planted model faults each caught |
| Register protocol model-checked before its RTL | `make model`: both Murphi models pass with the two rule changes they found, every broken variant fails on its own property (record Register protocol model check) |
| Clock structure accepted by nextpnr | record Clock-structure run, two redesigns in the review table (C1, C2) |
| Units 1 to 6 and the register path built at full size | unit tests: library 16, timing 13, datapath 69, DAC end and clocks 8, register path 48, coefficient storage 87, primitive models 33 |
| DAC samples at the pins match the model over full turns | top-level case `basic`: 20 full turns after the history filled, with a coefficient swap and register traffic, carrier index compared at 20,651 bucket centres with no error |
| Pin-to-pin latency at coarse trim 2 below 2 us | top-level case `latency`: 617.5 ns from the ADC pins to the burst centre, 570.0 ns to the first DAC sample |
| Review cases R1, R2, R4, R7, S1, S2, S5 at the top level | cases `restart_phase0`, `restart_phase1`, `resets`, `protocol`, `latency`, `upsets`, `rf_loss` |
| Every constraint line checked against the pin, bank and clock tables and the device database | `check-constraints`, five planted bad LPF files rejected |
| No EBR input behind an asynchronously reset flop | `check-ebr-reset` on the whole image, 55 DP16KD |
| Planted faults caught by CI | `make mutants`: five active rows (one in the LPF) all caught; seven rows shown equivalent stay listed in `tests/mutants/table.csv` |
| Synthesis for the device and packing | 37,363 LUT4, 5,143 CCU2C, 37,060 FF, 55 DP16KD, 111 MULT18X18D, 2 EHXPLLL; nextpnr counts 50,690 LUT cells (60 %) with the carry halves, 37,060 FF (44 %), 55 of 208 DP16KD, 111 of 156 MULT18X18D, 99 of 365 I/O |

Out of context at `0f2f3a2`, before the datapath units took the voted
coefficients, and not rerun since (unit pages and the run record): front end 138 MHz, filter
bank 143 MHz, equalizer 144 MHz, synthesizer 145 MHz and bunch timing
137.7 MHz against 133; receive MAC 182.4 MHz and transmit MAC 199.2 MHz
against 167.

## Known issues

| Item | Kind | Reason |
|---|---|---|
| SDRAM recorder and post-mortem buffer | not built | Their pins are present and held idle (CKE low, CS_n high, DQ released). Their scrub rule and the two-clock repair rule are in the specification; their tests (double error, idle scrub, S4 for the recorder FIFO) are planned. |
| Upset campaign of 10,000 single upsets | not built | The campaign and its comparison against an upset-free run are not written. Upsets are so far only tested by directed cases (timing unit, DAC end, register path, top-level `upsets`). |
| Closed-loop beam model | not built | The model library (`build/model/liblfbmodel.a`) is ready to link, the beam model is not written. |
| Swept-tone excitation | not built | It comes after release. |
| Routed image | not finished | No placement of the full image has routed yet. With the coefficients voted once in the bank and the bank in the stripe group without a DSP row (review row P5) router2 fell to 18,258 overused wires at its ninth iteration and then rose slowly; unfenced it levels off at 41,857. Moving each coefficient word into its reader's stripe group left the static placer's strict legalisation unfinished after 4.5 hours. There is no routed Fmax, hold slack, routed band check or bitstream (run record Full image, third routed run). |
| Timing closure | target missed | Placement estimates of the unfenced image at `930d4e5`: clk_bunch 53.8 MHz against 110, clk_eth_tx 56.1 against 125, rgmii_rxc 96.4 against 125, clk_control 46.5 against 50. Every bunch-domain unit closes above 133 MHz alone, so the long clk_bunch paths run between units (the label fan-out from the timing copies to the 32 history blocks is the first suspect) and need a routed critical-path report. clk_eth_tx is held by the register engine (next row). |
| Register engine | target missed | 69 MHz out of context against 167. Its copies step every second cycle, but each copy's registered view of the other two changes one cycle before the next step, so its next-state logic is a real single-cycle path at 125 MHz. A reworked engine or a 62.5 MHz engine clock from the LO PLL is needed; neither is started. |
| Four seeds, hold, routed clock-crossing bounds, RGMII receive budget on the routed clock delay | not run | Release items. nextpnr-ecp5 0.11.1 reports no hold analysis, which a release must still settle. |
| Coverage of 90 % of RTL lines, netlist smoke test, Icarus four-state run | not run | Release items. |
| Placers with fences | worked around | HeAP's legaliser took over 25 minutes per iteration with the copies fenced, so the flow places with the static placer (`PLACER`). Fencing a copy into a union of stripes made the annealer about forty times slower, so every fence is one rectangle. Both floorplans that moved coefficient words into other stripe groups with fenced voters left the static placer's strict legalisation unfinished after 2 to 4.5 hours, and the cause is not traced (run record Full image, third routed run). |
| Register bank and path size | estimate exceeded | 8,907 LUT4 for the register bank out of context at `0f2f3a2` (voting each coefficient word once since then cut the image by about 2,200 LUT4; the bank was not rerun alone) against the requirements' estimate of 10,000 for unit 9 with the sweep-repaired coefficient words (22,803 before), and 12,143 for the register path against 3,500 for unit 8. Estimates are not targets. |
| ADC FIFO latency change without a pointer reset | target missed | It is seen only at the next fiducial marker, up to 1,004 cycles plus the 2-cycle mute path after the change, which is about 0.04 us over the one-turn mute limit (specification, section Mute timing). |
| Port A of each bunch-domain RAM in reset | open | Port B is shut during reset, port A (read only) stays enabled, because gating it broke reads in the first cycle after reset. A read cannot corrupt a stored word, but the rule of the specification names every EBR input. |
| Control-domain reset and the reference switch | open | A control reset switches the DCSC back to the RF at once, without the quiet cycles that precede a planned switch, and counts one extra RF loss when the RF is absent. |
| Register-path scrub bound | weakness | The 33 us idle bound holds for a word that keeps its owner for a whole sweep pass. A word whose slot changes owner under a precisely timed stream of frames can be skipped by both sweeps. |
| Several requests in flight | not modelled | The Murphi models keep one request outstanding. The host rules for pipelined requests, which the readout-time estimates assume, are open. |
| Table writes over the pins | slow | About 2.2 us per written word (top-level cases), so loading all 1,000 bunches of one table takes about 2.2 ms. |
| Primitive models | assumed | PLL lock and slewing, DCSC SEL1, ECLKSYNCB stop latency and DP16KD reset details are the models' own choices from the data sheets, not compared against hardware or vendor models. |
| Fiducial phase | constraint | The fiducial must stay clear of the setup and hold window of both the ADC and the bunch clock, otherwise a one-cycle capture jitter reads as a FIFO latency change and mutes (bunch timing page). |
| Configuration write near a reset | weakness | A control or eth_tx reset asserted a few nanoseconds before the edge that takes a register write can leave the three copies with different mixes of the old and the new value of a trim, the scratch word or the session, because the take is decided from state that the reset clears asynchronously. Coefficient writes are armed and committed in two later cycles, each only with the registered reset low, so they are safe; the other configuration registers are not yet. |
| Unit planted-fault lists | outside CI | `test-timing-faults`, `test-lib-mutants` and `test-dac-mutants` run only by hand. `test-timing-faults` catches 14 of 14 after its rows were moved to the rewritten lines. |
| Band fences | open | The static placer left 10 of 26,025 fenced flip-flops one or two rows outside their stripe, in a guard row (run record Full image, second routed run), and the cause in the placer is not known. `constraints/band_repair.py` now runs before routing and moves every such flip-flop to the nearest free site in its stripe. Its check case plants a stray flop, which the band check rejects, and the band check accepts the repaired placement. It has not yet been seen on a routed image of the full design. |
| Routing congestion | open | router2's congestion maps named the register bank's coefficient storage as about three quarters of the late overuse. Voting each word once and moving the bank (review row P5) cut the plateau from about 45,000 to 18,258 overused wires. What remains on a trial netlist was the copy nets into the voters and the voted words on their way to the datapath, in rows 66 to 77. Fencing the voters by reader did not help, and both splits of the words over the stripe groups stalled in legalisation (run record Full image, third routed run). |
| Coefficient sweep path | weakness | The voted word that the sweep writes back goes to all three copies over one shared path. An upset is outside this path's reach, but a glitch or a timing miss on it while the repair write is enabled would write the same wrong word into every copy, and no vote would see it. The register path page describes the path. |
