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
| Unit pages | `library.rst`, `timing.rst`, `datapath.rst`, `dac.rst`, `register_path.rst`, `recorder.rst`, `model.rst` |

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
the closed-loop beam model's short case, the post-mortem buffer, the SDRAM
model and the recorder, the top-level testbench cases, a short draw of the
upset campaign, the constraint, band, edge-restart structure, clock-crossing, routed-log, EBR-reset, gearbox-control and suite time-out check cases, synthesis with
packing for the device and the netlist checks (EBR reset, gearbox controls), and the planted faults. It ends with one line `N passed, M failed, K known misses`. A known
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
| `make pnr` | place and route on the committed seed (4) with the copies in their bands, ecppack, then the band, edge-restart structure, clock-crossing and routed-log checks |
| `make pnr-seeds` | four seeds side by side, all four reported |
| `make check-crossings` | every clock crossing of the routed image on the committed seed against `constraints/crossings.txt` and the routed bound |
| `make ooc UNIT=<module>` | one unit out of context at 133 MHz (167 MHz for 125 MHz units, 67 MHz for control-domain units), with the image's static placer |
| `make ooc-all` | every unit that can be placed alone, three side by side, with a line per unit |
| `make model` | both Murphi models and their failing variants (outside CI) |
| `make beam` | closed-loop beam model, default case |
| `make campaign` | upset campaign, 10,000 single upsets against an upset-free run |
| `make release` | `ci`, then four seeds, the Murphi models, the long top-level cases, the beam model and the full campaign |

## Status

Every unit of the image is built and works through the pins: the post-mortem
buffer and the SDRAM recorder with long block reads of their frozen data,
both streamed to the register engine, and error counters per RAM and per
unit, checked through the register bank and at the pins. A word whose read
shows a double error is now written back with fresh check bits in every RAM
that has a write-back path, so each double error mutes and counts once and
the host can re-arm. The register engine's own refusals are counted, a bunch
reset no longer latches a false interlock cause, the fine trim crosses into
the bunch clock through one synchronizer per copy, and the DAC gearbox's
clock stop and reset come from registered copies. The ADC and DAC timing
budgets are derived with their assumed figures marked.

The gearboxes of both DAC banks run on one edge-clock buffer, and every
resynchronization checks where they restarted against a replica divider
reset with them while the clock is stopped (DAC end page, Gearbox
resynchronization; design review, G1 and G2). The stop is released from
flip-flops on `clk_release`, a 200 MHz output of the RF PLL, on a
release-clock edge of a chosen parity and by a rising-edge or a falling-edge
flip-flop, and each retry steps to the next of these four releases. The two
releases of one flip-flop are exactly one edge-clock period apart on one
path, so they meet the buffer's sampling edge at the same phase whatever the
routed delays are, and the falling-edge pair covers an arrival inside the
sampling window. With the sampling window and part of the delay difference of
the two kinds assumed, every resynchronization ends within four rounds
(design review, G7 and G8). In `test-dac` on `faba388` (RTL of `5293756`),
`restart_skew` plants a delay between one release flip-flop and its copy's
OR, and all 600 sequences without a window end within two rounds on the right
edge, while on the previous RTL (`9e1ba67`) 13 of them never end.
The image with this change routed completely on seed 4, now the committed
seed, and the band, restart-structure and crossing checks passed there, the
routed part of the release delay difference at -0.416 to +0.197 ns against
1.0 ns (run record Full image, seventeenth routed run).

Each copy cell is fenced into the nearest stripe of its own band from the
first placement, with the DSP and EBR rows as guards, and a carry chain now
takes one stripe together with the flip-flops it feeds through DI. Split
apart by a full stripe, such a chain and its flip-flops had no legal
placement, which is why the strict legalisation of `make pnr` on `6d725e8`
and `b4ac0b7` never finished (design review, F4). With the grouping
(`04944e8`) the image with every change legalised in about four minutes on
each of four seeds, and all four routed completely with router1 (18,982,
15,355, 14,216 and 14,722 s on seeds 1 to 4): the band check passed with all
34,069 protected flip-flops in their bands, the bitstreams packed, no hold
violation was printed, the skew of `edge_stop` to the two gearbox buffers was
0.855 to 1.221 ns against 4.4, and every clock crossing was found in the
crossing list. The crossing check passed on seeds 1, 2 and 4 and failed on
seed 3 on six reset releases, 0.07 to 0.18 ns over one eth_tx period.
clk_bunch reached 81.63 to 84.55 MHz against 110, and three or four other
clocks miss too (run record Full image, fifteenth routed run). Out of context the synthesizer still misses 133
MHz, and the other datapath units meet it.

The figures in this section come from the RTL of commit `2af4884`, changed
since only in the DAC end and the clocks for the gearbox restart (`c3ec49b`,
`296ad0b`, `5293756`), and the runs named beside them, except where a row or paragraph
names another commit. Figures of the routed image are of the RTL of
`2af4884` unless they name `296ad0b` or `5293756`. `.ci/run` from a fresh clone of
`faba388` (empty `HOME`, `make ci`), beside four place-and-route runs, the
full upset campaign and the long top-level cases, gave 753 passed, 0 failed
and 0 known misses in 1,115 s, with `test-dac` 14 of 14 (54 s), `test-top`
57 of 57 (817 s), `campaign-short` 240 of 240 upsets without a changed sample
and the self-check 10 of 10 (995 s) and `mutants` 9 of 9 (635 s). Later
commits change only this README, the run records, the DAC end page's routed
figures and the committed seed in `flow/flow.mk`, which no CI target uses.

### Met

| Item | Evidence |
|---|---|
| Specification, interface, review table, pin and bank plan, recorder page | `doc/` |
| Bit-exact C++17 model with DPI-C entry and coefficient generator | `make model-smoke`, 8 checks |
| Model unit tests written from the specification | `make test-model`: 11 passed; `make test-model-wrong`: six planted model faults each caught |
| Register protocol model-checked before its RTL, updated for the engine in the control domain and for the datagram in hand kept through a control reset | `make model`, record Register protocol model check of 2026-12-23: both models passed in their cuts and all 17 variants failed on their own property |
| Clock structure accepted by nextpnr | record Clock-structure run, two redesigns in the review table (C1, C2); on `b66b8b0` the tree with one gearbox buffer for both banks (bank 3 through the neighbour connection) and the replica divider on a DCCA routed and packed, and the one-buffer-per-bank tree still does (`make clocktest`, 5 of 5 cases as expected) |
| Units 1 to 6 and the register path built at full size | unit tests: library 20, timing 17, datapath 70, DAC end and clocks 14 on `faba388`, register path 70, coefficient banks 143 on `536fe44` (2 skipped), register bank forwarding 19, primitive models 37 on `212c1ab` |
| Coefficient banks in their readers, each copy's words behind clock enables with its own sweep path and write path | `test-coeff` on `90346bd` (RTL of `2e1eeff`), written from the specification by an engineer who did not write the bank: 109 passed, 0 failed, 3 skipped on each of seeds 1 to 3 in four unit layouts, with every change of every stored word held to the write and write-back rules at every edge: writes and reads of every word, the voted words two cycles after the bank, a late copy, a swap right after the voted done, a write between a sweep read and its write-back, the host write over the write-back, withdrawal, refusals under reset and hold, bunch resets at every pointer, upsets in every copy's stored words, pointer, reads, registered pointers, repair, reset, hold and request-port registers, and a read slot upset past the last (skipped where the slot register has no such value); `make test-coeff-faults` caught 21 of 21 planted faults, run in three batches because the 22 builds at once ran out of memory beside other jobs; `test-regs` 36 on `9117460`, among them a coefficient write presented from six control cycles before the stop to five after it with each copy resolving the request and the hold on its own edge (96 trials per unit, no split, and 15 of 32 trials split at one offset with the stop ignored); `test-datapath` 71, `test-eth` 94 and `test-timing` 21 on the RTL of `800ea03`; `test-top` 52 of 53 there, and the missing `coefficient_unlock` passed alone in 256 s after it had hit the 600 s wall-clock limit on the loaded machine; a draw of 600 upsets over the flop bits of the four coefficient banks (`tools/upset_campaign.py run --flops-only --only '\.coefficients\.'`, seed 7, window of 4 turns, 4 jobs; 432 of them in coefficient words, whose population is the plan's 6,264 bits) changed no sample, self-check 10 of 10 (4,445 s, RTL of `2e1eeff`); design review, section Coefficient storage (K1 to K16) |
| Lean register path, register engine in the control domain, long block reads | `test-eth`, 75 checks on the RTL of `86e71f9`: long block reads answered in several frames on frozen data, refused elsewhere, executed again on a repeat, stopped at the first word that is not done and at a bunch reset, the post-mortem words streamed through the frozen reader and the recorder words through the recorder's stream (register path page, Frozen reader). On `213bc15` 76 checks pass, among them the first frame of a recorder read within 19.0 us of the request (`long_read_first_frame_time`, 21.70 us on `5569e6d` and 18.50 us now). On `3d2a097` 79 pass, with `control_reset_with_post_pending`, which holds a reply at the transmitter by its own reset across a control reset and fails when the engine does not wait for it |
| Readout rate, post-mortem window | long block reads on `67994c6` (108.8 and 100.80 MB/s again on the RTL of `86e71f9`): 108.8 MB/s of payload for all 16,000 words in `test-eth` (15.2 MB/s before), and 100.86 MB/s for 4,480 words in the top-level case `readout_rate`, against the aim of 100 MB/s (109.9 and 104.38 MB/s on `213bc15` with the streamed reply headers). The engine writes 32 bits per control cycle into the transmit buffer and takes the words from the frozen reader (register path page, Readout rate) |
| Readout rate, recorder window | top-level case `recorder_long_rate` on the RTL of `213bc15`: one long block read of 4,000 recorder words in 154.6 us, 103.51 MB/s against the aim of 100 MB/s (98.29 MB/s on `5569e6d`). The Ethernet header of every reply is now copied from the request as a stream (60 cycles instead of 187), the other header writes take three bytes in four cycles, and a long read writes the headers of a full frame before its words, so the first frame starts 11.4 us after the request's first byte instead of 14.6 us and the transmitter no longer waits for frames 2 and 18 (register path page, Readout rate, Start of a long read). In `test-eth` the recorder stand-in gives 97.5 MB/s for 2,000 words (88.2 before) and 109.9 MB/s for 16,000 |
| Post-mortem buffer | `test-record`, 39 checks written from the recorder page by a non-author: order of turns, freeze at the end of the muted turn, refusals, bunch and power-on resets, single and double errors, upsets in one copy of each register; in the image since `5760414` |
| SDRAM controller, recorder FIFO and recorder as units | `test-sdram-model`: the SDRAM model's 18 timing and command checks each seen to fire (27 checks); `test-recorder`: 172 checks on the RTL of `16b534e` (99 on `86e71f9`), among them streamed long reads of the stopped recording in read bursts with refresh kept, refusals, a single and a double error in the stream FIFO, upsets in nine stream registers and an sdram or control reset in a stream, and power-up, refresh every 760 to 765 cycles through bursts, a full wrap of 33,554 turns, triggers, resets, upsets in 53 registers and in each of the twelve registers of both address pipelines in every controller copy (72 cases, all failing on the single pipelines of `5569e6d`), and requests, triggers and levels seen by one copy alone |
| 10,000 random single upsets change no DAC sample | `make campaign`, record Upset campaign (`runs/upset-campaign.rst`): on `5293756` (with the release clock) 10,000 upsets drawn over 34,791 protected flop bits and 1,371,184 RAM bits changed no sample or `amp_enable`, self-check 10 of 10 (5,912 s on five jobs beside four place-and-route runs), and `campaign-every-flop` put one upset on each of the 159 flop bits of the sequence copies and the DAC end with no sample changed (526 s); on `1cb3364` (RTL of `296ad0b`, with the replica check) 10,000 upsets drawn over 34,764 protected flop bits and 1,371,184 RAM bits changed no sample or `amp_enable`, self-check 10 of 10 (6,663 s on five jobs beside four place-and-route runs); on the RTL of `2af4884` 10,000 upsets drawn over 34,746 protected flop bits and 1,371,184 RAM bits changed no sample or `amp_enable`, self-check 10 of 10 (5,787 s on six jobs, section Full draw after the double-error write-back); on the RTL of `16cb0d4` 10,000 upsets drawn over 33,645 flop bits and 1,371,184 RAM bits changed no sample or `amp_enable`, self-check 10 of 10 (6,396 s on six jobs, record section Full draw on the current image; 222 of them landed in flops, and the fixes merged after `16cb0d4` have no draw); on `c261efa`, with the post-mortem buffer and the recorder in the image, 10,000 upsets drawn over 32,913 copy flip-flop bits and 1,368,928 RAM and marker bits changed no sample or `amp_enable`, and the 10 self-check upsets in a datapath register outside the copies were all caught (3,301 s); the first full draw on `b3b8c51` gave the same over 25,596 flop bits, and a build whose voter follows copy A failed it; `campaign-every-flop` put one upset on every one of those 25,596 flop bits on `208b9df`, and none changed a sample. Its one flip without a verdict was traced to a control clock edge in the same time step, and every flip is now placed clear of its own clock's edges (`4970a50`, record section Every flop bit with the placement fix). The every-flop run over the 33,348 flop bits of `c5652af` ended after 7,445 upsets had been compared, none failing (known issues). Restricted with `CAMPAIGN_SELECT` to the 5,940 flop bits of the units changed since then (register engine and bank copies, RAM port checks, recorder stream, the SDRAM controller's stream state, frozen reader, error counters), it gave 5,940 of 5,940 `same` and the self-check 10 of 10 on the RTL of `658b383` with the tool of `ebca0d1` (4,898 s on 5 jobs, record section Every flop bit of the changed units); `campaign-short` (240 upsets) in CI; with the coefficient rings, a draw of 600 upsets over the flop bits of the four coefficient banks alone (`tools/upset_campaign.py run --flops-only --only '\.coefficients\.'`, seed 7, window of 4 turns, 4 jobs) on the RTL of `170c4a1` changed no sample, and the self-check was 10 of 10 (1,593 s; 495 of the upsets landed in ring or cache words, out of a population of 40,413 flop bits) |
| A double error mutes within one turn of the word being read | top-level cases `double_front_end`, `double_phasor`, `double_history`, `double_rx_buffer`, `double_tx_buffer` and `upsets` (gain table): `amp_enable` fell 40 to 91 ns after the read, cause bit 5 latched, the count exact; `double_post_mortem`: 40 ns, count exact; `double_recorder_fifo`: 27 ns after the FIFO check's flags, count at least 1 |
| A double error is reported once and the unit can be re-armed | a word whose read shows a double error is written back with fresh check bits (data as read) in the frame buffers, the per-bunch tables, the post-mortem buffer and the recorder FIFO (specification, section Double errors). The top-level cases `double_tx_buffer_unwritten` (byte 1,600 of a reply slot) and `double_rx_buffer_unwritten` (byte 1,000 of a receive slot), written from the specification by an engineer who did not write the fix, failed on `d66b106` (the counters rose by 6 and 2 before the re-arm and again after it) and pass on `2af4884`: one mute, each counter once, armed over 600 us. The table cases `double_front_end`, `double_phasor`, `upsets` and `counters_double_tables` now expect one count per error and the rewritten word read back as done, each change derived from the specification (commit `2b51c84`) |
| Refusals counted, interlock cause, fine-trim crossing, gearbox controls | the register engine flags its own refusals to the bank (`refused_engine`: `refused_count` unchanged across an open with two operations and two refused long reads on `d66b106`, +2, +1 and +1 on `2af4884`); the interlock synchronizer resets to the inactive level (`rf_loss_causes`: `mute_cause` 0x143 on `d66b106`, 0x103 now); the DAC end takes its fine trim through one two-stage synchronizer per copy (`trim_crossing` in `test-dac`: trim taken at the first bunch edge after the change on `d66b106`, at the third now); each copy's gearbox stop, reset and running are registered before the vote (`make check-gearbox-controls`, in CI through `implementation`, and `check-gearbox-controls-cases`: 17 of 17 gearbox RST and STOP inputs rejected on `d66b106`, all accepted now). Every test was written from the specification by an engineer who did not write the fix |
| Gearbox restart on one buffer with a phase check and releases from the release clock | `test-dac` on `faba388` (RTL of `5293756`), cases written from the DAC end page by an engineer who did not write the RTL: `restart_sweep` (40 stop arrivals 0 to 9.75 ns after the release, each divider phase, 20 right and 20 wrong first rounds, every sequence within two rounds, every release on a release-clock edge of its kind, the two rounds of one kind 5 ns apart modulo 10 ns, the stream bit-exact), `restart_window` (0.5 ns window, 18 sequences, at most 4 rounds, 7 needing the falling-edge release), `restart_skew` (0.05 and 0.3 ns planted on the falling-edge path and 0.3 ns on the rising-edge path, 600 sequences within two rounds; 1.0 ns with the window, within four), `restart_upset` (1,470 sequences with one copy's attempt, replica result, release flip-flop, phase or synchronizer bit flipped, releases unchanged); on the RTL of `9e1ba67` `restart_skew` fails with 13 sequences that never end; `test-dac-mutants` caught 14 of 14, among them the attempt held at 0, the falling-edge release never used, the release without its phase and the phase left unscrubbed; `tools/check_edge_restart.py` as of `472c65b` rejects the routed two-buffer image of `04944e8`, seed 4 of the routed image of `296ad0b` ("CLKOS of EHXPLLL clocks.rf_pll is not enabled"), the clocks and DAC end routed with the RTL of `9e1ba67`, and 37 bad cases in `check-edge-restart-cases`; on the clocks and DAC end routed alone the routed part of the release delay difference was within -0.546 to +0.620 ns against 1.0 and the replica check's paths within their `phase` bound on seeds 1 to 4 (run record Clock crossings, section Release clock) |
| DAC samples at the pins match the model over full turns | top-level case `basic`: 20 full turns after the history filled, with a coefficient swap and register traffic |
| Full-length top-level cases | `make test-top-long` on `5293756`: `full_turns` (13,795 checks, 301 s), `rf_loss_all` (7,546 checks, 159 s), `scrub_periods_long` (11,366 checks, 369 s) and `recorder_long_wrapped` (101,165 checks, 10,188 s) passed; on `1cb3364` (RTL of `296ad0b`): `full_turns` (13,795 checks, 302 s), `rf_loss_all` (7,546 checks, 177 s), `scrub_periods_long` (11,366 checks, 329 s, recorder FIFO scrub gap 17.41 us) and `recorder_long_wrapped` (101,165 checks, 9,994 s) passed; on `04944e8` (RTL of `2af4884`): `full_turns` (13,795 checks, 256 s), `rf_loss_all` (7,546 checks, 155 s), `scrub_periods_long` (11,366 checks, 302 s) and `recorder_long_wrapped` (101,165 checks, 9,032 s, the recorder wrapped once and read back across the wrap) all passed |
| Records of the post-mortem buffer and the recorder match the model at the pins, 200 MB/s kept through refresh | top-level cases `post_mortem`, `recorder`, `recorder_rate`, `readout_rate` and `record_resets`: every word read back equals the model's front-end result of its bunch and turn; in `recorder_rate` 25 turns are whole in the SDRAM model, 12,500 words in 249.2 us (200.7 MB/s) over 116 bursts and 32 refreshes |
| Scrub periods of every RAM within their bounds | top-level case `scrub_periods` and its long version: active banks 10.0 us, inactive banks 10.1 us (20.2 us before the table kept a bucket displaced by a host access), history 160.0 us, Ethernet buffers idle 32.8 and 122.9 us, post-mortem 320.0 us recording and 167.3 us frozen with 448 host reads, recorder FIFO 20.48 us, each at its bound; error counters 1.500 us against 1.5 us in `scrub_periods` on `429f0fd` |
| Pin-to-pin latency at coarse trim 2 below 2 us | top-level case `latency` on `a288a99`: 647.5 ns from the ADC pins to the burst centre (first DAC sample 600.0 ns) |
| Review cases R1, R2, R4, R7, R14, R16, S1, S2, S5 at the top level | cases `restart_phase0`, `restart_phase1`, `resets`, `protocol`, `latency`, `coefficient_unlock`, `rx_reset_committed`, `swap_repeat`, `upsets`, `rf_loss` |
| Zero UDP checksum refused, configuration writes near a reset | cases `zero_checksum`, `config_near_reset` |
| Reply UDP checksum, so an upset between the engine and the pins is caught by the host | the engine sums every register reply from the bytes it writes into the transmit buffer and writes the field last, 0 sent as 0xffff, one checksum per frame of a long read (register path page, Reply checksum; design review V3). On `8ce6662`: `test-eth` 94 passed, among them a check of every reply received, each kind of reply, a sum of 0 sent as 0xffff, and one byte changed in the transmit buffer and one bit flipped in `tx_data`, each received with a good FCS and a failing checksum; `test-eth-faults` caught 6 of 6 planted checksum faults; `test-top` 53 of 53 with the host checking every reply, dropping a failing one and repeating the request (`double_tx_buffer` and `counters_double_buffers` each see exactly one dropped reply). The long reads gave 104.32 and 103.44 MB/s in `readout_rate` and `recorder_long_rate`. |
| Review of the readout path and the SDRAM controller | design review, section Readout path and SDRAM controller (V1 to V6): the frozen reader's FIFO double error now mutes with cause 5 and is counted, and a long read no longer holds the register path while the bunch domain stays in reset. The top-level cases `double_frozen_fifo` (`amp_enable` fell 88.4 ns after the spoiled word was taken) and `long_read_held_reset` (echo answered in 12.48 us with the reset held), written from the rule by an engineer who did not write the fix, fail on the RTL of `16cb0d4` and pass on the merge of the fixes; `make formal-sdram` proves five properties of the SDRAM controller's recovery from a phase that is not one-hot, and each of three planted faults fails its own property |
| Growing coupled-bunch modes are damped by the bit-exact signal path | `make beam`, record Closed-loop beam model (`runs/beam-model.rst`): six assumed growing modes grow while muted and are damped with feedback, all 1,000 modes stay below one ADC code over 50,000 turns; `test-beam` in CI, which also requires a wrong filter phase to fail |
| Every constraint line checked against the pin, bank and clock tables and the device database | `check-constraints`, five planted bad LPF files rejected |
| No EBR input behind an asynchronously reset flop, port A shut in reset | `check-ebr-reset` on the whole image, 100 DP16KD on `e8569de`; `tb_ram_reset` in `test-datapath`; `check-ebr-record` on the post-mortem buffer |
| Planted faults caught by CI | `make mutants`: nine active rows (one in the LPF, four drawn over the post-mortem buffer and the recorder) all caught, two of them only after the recorder tests gained one-copy checks; seven rows shown equivalent stay listed in `tests/mutants/table.csv` |
| Image with every change placed and routed with its copies in their bands, bitstream packed | `make pnr ALLOW_FAIL=1` on `04944e8` (RTL of `2af4884`, run record Full image, fifteenth routed run): all four seeds routed completely with router1 (seed 1 placed by hand from the earlier first placement of the same netlist), `tools/check_bands.py` passed on each (180 copy instances, 34,069 protected flip-flops in their bands), `ecppack` packed each bitstream, no hold violation was printed, and the routed skew of `edge_stop` was 0.855 to 1.221 ns against 4.4 ns. Four clocks miss their targets on every seed, five on seed 1 (known issues, Timing closure). The RTL of `296ad0b`, with the gearbox restart on one buffer and the replica check, routed completely on seeds 2, 3 and 4 and passed the same checks with the restart-structure check of that commit in place of the skew check; its committed seed 1 was still routing. The RTL of `5293756`, with the release clock, routed completely on seed 4, now the committed seed, and passed the band, restart-structure and crossing checks (known issues, Routed image) |
| Synthesis for the device and packing | 42,916 LUT4, 5,853 CCU2C, 1,620 PFUMX, 810 L6MUX21, 46 TRELLIS_DPR16X4, 42,936 FF, 100 DP16KD, 108 MULT18X18D, 2 EHXPLLL on `f7081e6` with the coefficient words behind clock enables (`make synth`), placed by nextpnr as 58,403 LUT cells (69 %) and 42,848 FF (51 %) in the thirteenth routed run. Before that, 38,540 LUT4, 5,760 CCU2C, no PFUMX or L6MUX21, 46 TRELLIS_DPR16X4, 49,041 FF, 100 DP16KD, 108 MULT18X18D, 2 EHXPLLL on `170c4a1` with the coefficient rings (42,758 LUT4, 1,620 PFUMX, 810 L6MUX21 and 42,345 FF on `d0fa555`, synthesized in the same session), packed by `implementation` in CI; 38,486 LUT4 and 49,041 FF on `39ed9e7` with the slots in multiplier order. Before the rings: 41,920 LUT4, 5,737 CCU2C, 1,620 PFUMX, 810 L6MUX21, 46 TRELLIS_DPR16X4, 42,259 FF, 100 DP16KD, 108 MULT18X18D, 2 EHXPLLL on `5208f05` (`make synth`); nextpnr counts 57,093 LUT cells (68 %) with the carry halves, 42,171 FF (50 %), 100 of 208 DP16KD, 108 of 156 MULT18X18D and 99 of 365 I/O, the SDRAM pin registers in their I/O cells. The narrow error totals took 3,198 LUT4 and 3,069 flip-flops out of the image (41,192 LUT4 and 41,268 flip-flops on `f5529ae` against 44,390 and 44,337 on `5569e6d`), and the per-copy SDRAM read addresses and the FIFO band check added most of the rest. With three next-state functions per voted loop and a decoder per copy, `e8569de` gave 58,448 LUT4 and 77,027 LUT cells (92 %). |

Out of context with the image's static placer (`make ooc-all`, seed 1, routed
figures, all on the RTL of `8a85301` unless another commit is named), every
unit meets its target except the synthesizer with the coefficient words behind
clock enables (known issues). On `2af4884`, with the double-error write-back,
the front end routes at 141.96 and the equalizer at 138.43 MHz against 133,
the register engine at 75.93 and the register bank at 97.55 against 67, and
the transmit buffer at 196.46 and 203.58 against 167. On `c96263c`, the same
RTL for these units, the filter bank routes at 140.45, the post-mortem buffer
at 150.47 and the recorder FIFO at 147.02 (write) and 159.31 MHz (read). On `800ea03` the front end routed at 156.81, the
filter bank at 137.48 and the equalizer at 155.23 MHz. Against 133 MHz before
that: front end 145.16, filter bank 137.93,
equalizer 141.42 and synthesizer 138.66 on `170c4a1` with the coefficient
rings (145.12, 139.49, 150.31 and 155.93 before), and on `856d358`, with the
slots in multiplier order and the stop register, front end 163.77, filter
bank 139.51, equalizer 146.93 and synthesizer 148.61 (143.23 and 140.15 on
seeds 2 and 3; 131.89 on `39ed9e7` before the stop register), bunch timing 142.69, post-mortem buffer 142.88, recorder writer
135.96, recorder FIFO 143.20 (write) and 166.31 (read) and the frozen reader
163.19 on its bunch side. Against 67 MHz: register engine 80.87, register
bank 98.68, error counters 99.59 and recorder control 207.77. Against 167 MHz:
receive MAC 186.81, transmit MAC 184.40 and transmit buffer 196.46 and 203.58.
The SDRAM controller, 121.33 MHz on `8a85301`, routes at 145.79, 145.96 and
146.07 MHz on seeds 1 to 3 with the one-hot state and an address pipeline in
every copy of `16b534e`, and at 138.93, 143.82 and 140.29 MHz with the
first recovery from a phase that is not one-hot on `487d08c` (137.16 MHz on
seed 1 with the recovery of `2385c2a`) (recorder page,
Out-of-context results). With the frozen reader's double-error mute and the
bounded wait after a stream loss (`6c806c9`), the register engine routes at
74.92 MHz against 67 (74.31 MHz with the reply checksum on `da54335`, run
record Register engine out of context with the reply checksum) and the frozen reader at 160.21 (bunch) and 202.55 MHz
(control) against 133. The DAC end and the ADC capture cannot be placed out of context,
because nextpnr packs an ODDRX2F or IDDRX1F only against a top-level port.

## Known issues

Failing checks that stay in CI as known misses are listed in
`tests/known_misses.txt` and in the table below.

| Item | Kind | Reason |
|---|---|---|
| SDRAM controller recovery | weakness | Since `2385c2a` a voted phase that is not one-hot puts both interleaved state chains through one recovery, so PRECHARGE ALL and AUTO REFRESH go out once, and the recording goes on. The six `sdram_phase_recovery` cases of `test-recorder`, written from the rule by an engineer who did not write the recovery (design review, V1), failed on the first recovery of `487d08c` (`tWR` with one chain spoiled, a doubled PRECHARGE ALL and AUTO REFRESH with both, and a stopped recording) and pass now. With the recorder stopped and one chain spoiled, a host read ending in the cycle of the vote is answered twice and a stream chunk whose last word is issued then never ends (no test). `recorder_status` bit 3 shows the recovery's turn incomplete only while it is the newest, and the six cases accept either value of it. The SAT proof covers the phase, not the pin commands, and the pin words of the voted cycle and the one before can be garbled. |
| Clock crossings | failing check | `tools/check_crossings.py` (`make check-crossings`, and in `make pnr` since `ce37f01`) finds every clocked input of the routed image reached from another clock domain, requires it in `constraints/crossings.txt` under its row of a clock crossings table, and bounds its routed arrival by the kind of endpoint: one period of the faster clock for a synchronizer's first stage or a Gray pointer bit, two receiving periods for a payload held under a request, toggle or FIFO pointer, one receiving period for a reset release (specification, Routed bound). On the routed images of `04944e8` it found 4,227 crossing endpoints (4,095 distinct, the same on every seed) and none unlisted, the fine trim's synchronizer among them (0.92 to 1.52 ns against 9.09 ns). It passed on seeds 1, 2 and 4 and failed on seed 3, where the release of the power-on reset reaches copies B and C of the eth_tx reset synchronizer at 8.07 to 8.18 ns against 8.0 ns. It does not cover paths from pins, the control inputs of the clock cells or the inside of the dual-clock block RAMs, and it does not require a register straight before a synchronizer (run records Clock crossings of the fourteenth routed image and Full image, fifteenth routed run). The replica check's two flip-flops per copy cross between `clk_replica` and `clk_bunch` with no synchronizer under a `phase` bound, latest arrival at most 4.045 ns and earliest later than 0.732 ns with an assumed skew of 0.5 ns (specification, Routed bound). On the clocks and DAC end routed alone, without the delay lines, it failed the hold bound on seed 2 (0.719 ns); with three kept LUT4s on each path (`296ad0b`) the six paths lay at 1.61 to 2.43 ns on seeds 1 to 4 (`c3fc959`). On the routed images of `296ad0b` it passed on seeds 2, 3 and 4, with the six paths at 1.82 to 3.98 ns; on seed 2 the longest kept only 0.064 ns of its setup bound, and nothing keeps a delay line compact (sixteenth routed run). Its cases run in CI; the check itself needs a routed image. |
| Routed image | open | The image with the release clock (RTL of `5293756`) was placed by `make -f flow/flow.mk pnr-seeds ALLOW_FAIL=1` on all four seeds side by side. Seed 4 routed completely with router1 in 21,448 s; the band check (34,114 protected flip-flops in their bands), `tools/check_edge_restart.py` (routed part of `D` -0.416 to +0.197 ns) and the crossing check passed, the bitstream packed and no hold violation was printed (run record Full image, seventeenth routed run). Seed 1 routed in 22,078 s: its band and restart checks passed (routed `D` -0.609 to +0.949 ns, 0.051 ns inside the bound), and its crossing check failed on one reset release, bunch reset copy A into the recorder FIFO's read-side reset synchronizer at 10.370 ns against 10.000 (clk_bunch 87.66, clk_sdram 99.15 MHz). Seeds 2 and 3 had 31,393 and 22,778 arcs left after about 22,100 s when this README was written. Seed 4 routed first on this run and on the sixteenth, and seed 1 had not finished after 20,558 s on the sixteenth, so `flow/flow.mk` now commits seed 4 (`PNR_SEED`). The restart check now needs the release clock, so it rejects the routed images of `296ad0b` (sixteenth routed run) and of `2af4884` (fifteenth). |
| Timing closure | target missed | The routed image of `5293756` on seed 4 (seventeenth routed run) gave clk_bunch 85.46 MHz against 110, clk_eth_tx 93.58 and rgmii_rxc 89.93 against 125, clk_sdram 92.74 against 100, and met clk_control (53.74), adc_clk (166.31) and clk_release (345.54 against 220); its worst clk_bunch path is the half-cycle path from a bunch reset copy into the gain table RAM's read enable (5.85 ns). The routed images of `296ad0b` (sixteenth routed run) gave clk_bunch 85.69, 85.62 and 79.14 MHz against 110 on seeds 2, 3 and 4, clk_eth_tx 100.67, 99.43 and 101.21 and rgmii_rxc 93.25, 90.76 and 89.33 against 125, clk_sdram 103.52 (met), 82.82 and 91.47 against 100, adc_clk 171.38, 154.37 and 78.63 against 100 (seed 4 by the ADC FIFO's write pointer into its Gray register, 12.72 ns), clk_control 54.23, 53.56 and 55.44 (met); the worst clk_bunch path was a bunch reset copy into the gain table's sweep counter on seed 3 (11.68 ns) and the half-cycle path into the post-mortem RAM's port enable on seed 4 (6.32 ns). The routed images of `04944e8` (fifteenth routed run) gave clk_bunch 81.63, 83.79, 84.15 and 84.55 MHz against 110 on seeds 1 to 4, clk_eth_tx 49.53, 92.50, 94.44 and 75.83 and rgmii_rxc 93.66, 87.70, 81.27 and 86.39 against 125, clk_sdram 99.68, 88.40, 84.88 and 84.08 against 100, and adc_clk 82.91 against 100 on seed 1 (a write-pointer path of the ADC FIFO, 12.06 ns) and 155.64 to 178.99 on the others. clk_control met on every seed (50.57 to 54.75). On seed 1 clk_eth_tx is set by a MAC position into a transmit buffer sweep counter at 20.19 ns. The worst clk_bunch path on seed 3 is the bunch side's voted table request into copy C of the phasor table's slot register enable across three stripes (11.88 ns, 10.41 ns of it routing), and on seeds 1, 2 and 4 the half-cycle path from a bunch reset copy into a RAM's falling-edge port enable (6.12, 5.97 and 5.91 ns). rgmii_rxc and clk_eth_tx end in a buffer port's sweep counter or slot flags fed from a MAC counter, and clk_sdram in the recorder controller's counters after the request crossing or a chunk-crossing reset. The routed banded image of the netlist of `d66b106` (fourteenth routed run) gave 85.18, 93.69, 89.77, 90.82, 56.30 and 167.14 MHz. None of these paths was pipelined. |
| Out-of-context targets | target missed | With the coefficient words behind clock enables the front end, the filter bank and the equalizer meet 133 MHz (141.96, 140.45 and 138.43 on `2af4884`, seed 1), but the synthesizer's placement estimate is 110.56 MHz on `800ea03` (116.13 and 112.88 on seeds 2 and 3, RTL of `2e1eeff`), and router1 on seed 1 was stopped with 365 arcs left after 10,217 s, so there is no routed figure. It routed at 148.61 MHz with the rings on `856d358` and at 155.93 with the old blocks on `8a85301`, and a router2 heatmap of the same placement puts 56 % of the overuse on the coefficient copies' nets (pointer copies, stored words, write data, enables) and 32 % on the phases' products, which crowd into one area out of context. No fix was tried. The other units meet their targets on `8a85301` (Status), the SDRAM controller on `16b534e`. The whole recorder cannot be placed alone, and with its pins removed by hand it reached 121.7 and 123.7 MHz with HeAP (recorder page). The DAC end and the ADC capture cannot be placed alone, and `tmr_gray_total`, the control-domain totals of the error counters, was run alone only as a library module (76.59 MHz against 67 on `f5529ae`). |
| Protected flip-flops | estimate exceeded | The copies hold 34,069 flip-flops on `2af4884` (33,634 on `f7081e6`, 39,739 with the rings on `170c4a1`), of which the coefficient copies take about 8,400, against the plan's estimate of about 15,000. Every stripe is filled to 29 to 50 % of its flip-flop sites (run record Full image, fourteenth routed run). Estimates are not targets. |
| Coefficient hold without a planned switch | weakness | A stored coefficient word changes only when its enable is raised by a host write or a sweep write-back, and both are held off from the first quiet cycle of a planned reference switch until the RF PLL has locked again. An RF PLL that loses lock without a planned switch raises no hold, so a write or write-back in flight while the bunch clock glitches could go wrong in one or more copies (design review, K8). The sweep repairs a single copy, but a glitch that reaches all three is not covered, and no test has an unplanned loss of lock with coefficient checks after it. |
| Coefficient read answers | weakness | The register bank votes the status and read data of all three unit copies once two have answered, so a copy that has not answered yet votes with its previous answer, and one upset in an answered copy's toggle can return the previous read's data as done. No output sample changes (design review, K15). |
| SDRAM recorder and post-mortem buffer at the top level | weakness | The top-level cases `post_mortem`, `recorder`, `recorder_rate`, `readout_rate`, `record_resets`, `double_post_mortem` and `double_recorder_fifo` read the records back through the pins and compare them with the model, with an SDRAM model on the pins (Top-level testbench, Post-mortem buffer and recorder). They read only a few turns of each buffer, because block reads of up to 224 words, and long block reads of the recorder, are slow, and they take an sdram reset as a new power-up of the SDRAM, so its clock suspend and open row are not checked at the top level. |
| Start of a long read | weakness | About 13.2 us of a long read of the recorder window do not depend on its length on `213bc15`: the request, its read-back and checks, the first frame's headers and 224 words before its post, and 0.07 to 0.10 us of the post and done handshake on top of the gap of every frame (register path page, Readout rate, Start of a long read). From these figures a read of fewer than about 3,000 words stays below 100 MB/s (not run), and the 500-word long read of the top-level case `readout_rate` gives 66.93 MB/s (55.59 MB/s on `86e71f9`), because its three frames need about 18 us on the link alone. Flipping the transmitter's `done` toggle at the end of the FCS would hide the handshake, but it changes the handshake of the pipeline model, so it was not done. Block reads of up to 224 words still read one word per bank access on either window (10.01 and 6.90 MB/s in `readout_rate` on `213bc15`, 8.46 and 6.13 before). |
| Recorder stream | weakness | Each controller copy now forms the chunk's first SDRAM address and the host read's address in its own pipeline (recorder page, Copies of the controller), and those pipelines were upset in `test-recorder` only (72 cases on `16b534e`). The stream FIFO's LUT RAM is not swept; a word is checked only when the engine takes it (specification, Scrub periods). A double error in a word that the engine drops after a stopped read still mutes. The stream's corrected and double-error events of the control domain and the recorder FIFO's events of the sdram domain share one counter each, so two events less than 2 us apart may count once. The stream state in the controller copies was upset in `test-recorder` (nine registers) and once per flop bit by `campaign-every-flop` on `658b383` (597 flop bits with the recorder stream's 312, all `same`), but the campaign's window never streams, so those upsets landed on an idle stream. A draw over the controller's flops alone on `16b534e` found no changed sample with the recorder idle (SDRAM controller row below). The top-level cases `recorder_long_*` read 3,001 words across turn and page boundaries, the window across the end of the buffer, repeats, and control, eth_tx and sdram resets in the middle of a read, all passing on `84cc10e`, but no top-level case plants a double error in the stream FIFO. The chunk handshake and the drain after a stopped read were checked only in simulation, not model-checked, and the readout path and the SDRAM controller had a review of their own, against the requirements and the documents alone (design review, section Readout path and SDRAM controller, V1 to V6). |
| Upset campaign coverage | weakness | A uniform draw reaches few flip-flops (218 of the 10,000 upsets of the second full draw), so `campaign-every-flop` puts one upset on every protected flop bit. On `208b9df` it ended FAIL on one of 25,596 flips, which shared its time step with a control clock edge and was reloaded by it before any logic saw it (traced, record Upset campaign). Since `4970a50` every flip is placed clear of the edges of the clocks that can overwrite its bit and must hold until the next one. The run over the 33,348 flop bits of `c5652af` (four jobs) ended when the build machine stopped, after 7,445 of its 33,358 upsets had been compared: the 7,442 flop upsets were all `same` and the three self-check upsets were caught. The population is now 35,247 flop bits, and a whole run would take 7 to 17 hours. On `658b383` the run was restricted to the 5,940 flop bits of the units changed since `c5652af` (register engine and bank copies, `secded_ram_check`, recorder stream, the SDRAM controller's stream state, frozen reader, error counters), and all 5,940 were `same`. On `2af4884` the run restricted to the 7,383 flop bits of the units that the double-error write-back, the DAC end and the bank changed (buffer ports, table ports, post-mortem buffer, recorder FIFO, register bank state, DAC end) gave 7,383 `same` and the self-check 10 of 10 (2,808 s on eight jobs, record section Every flop bit of the changed units). The other 27,363 of the 34,746 flop bits, among them the register engine's state and the transmit MAC, have no every-flop run on the current RTL. The window case makes no long block read, leaves the recorder idle and reads no error counter, so the upsets in the frozen reader, the recorder stream and the controller's stream state landed on idle logic. Upsets are applied to RTL variables, so netlist flops shared by several RTL bits are not modelled, and a transient in the shared next-state functions, which reaches all three copies, is not modelled either. The check-enable pipeline of each `secded_ram` port (`read_pending`, `access_pending`) has one copy and is outside the population. The window is steady operation without swaps, resets or reference switches, with the post-mortem buffer recording. Only the DAC pins and `amp_enable` are compared, so an unrepaired copy, a wrong error count or a wrong register reply that changes no sample in 3 turns passes. |
| Short campaign time limit | weakness | The draw of `campaign-short` stops at 1,800 s of simulation, and `run_suites` stops a suite at 3,600 s. In the fresh-clone CI of `6f728bf` and on `61e5a19` the suite hit the 3,600 s time-out because its testbench took 42 to 46 minutes to build (Status), while the draw passed. With the faster build the suite took 1,845 s in the fresh-clone CI of `67514e1` (draw 1,188 s on four jobs) on the loaded machine. The draw's time still depends on the load. `run_suites` now stops every process of a timed-out suite (`check-run-suites-cases`, which failed on a version that stopped make alone). |
| Start-up in simulation | weakness | In every top-level run `amp_enable` is high for about the first 82 us, until the first bunch reset. Verilator applies an asynchronous reset only on its edge, and the power-on reset and the reset chains are already high at time zero with no clock running, so the mute copies are not set. In the device these resets are level-sensitive and hold the mute from configuration. A domain whose clock starts only after the power-on reset has ended, such as the bunch domain after a power-up without RF, can miss that reset altogether in Verilator, and the registers that only it clears (`mute_count`, the coefficient banks' sweep pointers) then keep their random start for the whole run. No test compares this window. |
| Closed-loop beam model | assumed | The wake is one resonator per chosen mode with no tune shift, the motion is linear with no tune spread, the loop delay is exactly one turn without the trims, DAC saturation never limits the kick, and the beam's kicker is the one the equalizer was designed for. Mode 998 grows 13 % below its set rate. |
| Post-mortem buffer | weakness | The pair hold and the read pipeline of each copy are rebuilt every cycle rather than repaired from the vote. Every Yosys read of the image needs `read_slang --unroll-limit=20000` for its RAM's clearing loop. Two upsets in different copies of a library counter one cycle apart were seen to leave the copies stepping apart for good (outside the single-upset model). |
| SDRAM controller | weakness | The DQ output enable is a fabric register, because an I/O-cell enable needs a BB primitive that has no model here. The read data are taken half a cycle after the CAS-latency edge, and the board delay budget for that is not derived (the testbench's model holds its output 6 ns). An sdram reset gives up the recorded data, drops CKE in a burst and leaves a row open past the part's `tRAS` maximum during the 200 us power-up wait. The FIFO's longest gap at the top level was 20.48 us against its bound of 20.48 us in `scrub_periods_long` on earlier RTL, and 17.41 us on `04944e8`. Since `84b1fe9` the phase is one-hot. A voted phase with no bit or two, which one upset can leave while the copies are a cycle apart (design review, V1), now sends every copy through one recovery (wait, PRECHARGE ALL, AUTO REFRESH, idle) since `2385c2a`, and a running recording goes on with the turn marked incomplete (row SDRAM controller recovery). `make formal-sdram` proves five properties of that recovery on the shared next-state package and fails on each of four planted faults, and the recovery before the SDRAM is ready is only proved to keep a legal phase. The single-copy SDRAM pin registers are outside the upset population (recorder page). The new next-state function was proved equal to the former one once by a SAT proof whose harness is not in the repository (recorder page, Copies of the controller). The address pipelines in every copy add 471 LUT4, 180 CCU2C and 732 flip-flops out of context on `16b534e`, where the whole image synthesizes to 44,904 LUT4 and 45,244 FF and packs into 60,009 LUT cells (71 %), and no routed run or `check-ebr-reset` has them. A campaign draw of 200 upsets over the controller's 3,642 flop bits alone (`tools/upset_campaign.py run --only '^recorder\.controller\.'`, seed 1, window of 4 turns, 2 jobs) on `16b534e` changed no sample and the 10 self-check upsets were all caught (1,222 s), but the recorder is idle in that window, so its 61 upsets in the address pipelines and 24 in the state met no read. |
| Scrub bounds not reached at the top level | unchecked | Under traffic the Ethernet buffers' longest gaps were 143.2 us against 5.7 ms (receive) and 169.5 us against 3.6 ms (transmit) in 11.1 ms of `scrub_periods_long` on `04944e8` (RTL of `2af4884`), because the testbench host waits for every reply and the worst case needs frames at full line rate in both directions. The recorder FIFO's longest gap was 17.41 us against 20.48 us in that run (20.48 us in the long case on earlier RTL, 17.89 us in CI), and the inactive table banks 10.14 us against 11.12 us. Every other bound was reached exactly (Top-level testbench, Scrub periods). |
| Words that hold no data | weakness | Post-mortem addresses 500 to 511 of every slot are never written while the buffer records and are read only by the frozen sweep, so upsets there build up through a long recording, and a double error that the sweep then finds raises the mute once and is written back. Table addresses 1,000 to 1,023 of each bank are never read or written. The scrub watch leaves both out. |
| Half-cycle paths | target missed | Port A's enable of every bunch-domain RAM comes from a falling-edge flop, the ADC FIFO level check samples the write pointer on both edges, and each copy of the gearbox sequence holds its stop in a falling-edge flop of the 200 MHz release clock for the falling-edge release (`stop_late`, fed from the copy's own `stop_early`, 2.27 ns at the release clock's constraint). In the routed images of seeds 1, 2 and 4 of the fifteenth routed run the worst clk_bunch path is such a half-cycle path, from a bunch reset copy into the front-end table's, a history RAM's or the post-mortem RAM's port enable (6.12 ns, 81.63 MHz, 5.97 ns, 83.79 MHz, and 5.91 ns, 84.55 MHz), as it was in the fourteenth (5.87 ns into a history RAM) and the twelfth (65.19 MHz). |
| ADC FIFO latency change | target missed | Since `da34910` each read-side copy of the FIFO level check also keeps a band of the sums seen since the read started (specification, section Fiducial). A lost or extra ADC edge then mutes within 9 cycles at any ADC phase, also when it falls in the cycle in which the drifting ADC edge passes a sampling point, except at the first such passage since the read started, and a one-cycle read stall mutes within 5. In `latency_slip_crossing` 8 of 22 such slips muted only after 1,009 cycles on the RTL of `5569e6d` and none did on `da34910`. A slip in the cycle of the ADC edge's first passage through a sampling point since the read started is still seen only at the next marker, up to 1,014 cycles plus the mute path `G` (1,014 measured in `latency_slip_first_crossing`, which checks the next marker and not the one-turn limit). So is a phase step of half a cycle or more that leaves the sum in the band, because the ADC edge also crosses a sampling point (specification, section Fiducial). An ADC clock that swings across its sampling point, as in the top-level cases, passes it long before ready. The top-level cases `adc_slip_lost_rising`, `adc_slip_lost_falling`, `adc_slip_extra_rising` and `adc_slip_extra_falling`, written from the specification against the RTL of `5569e6d`, where `amp_enable` fell 10,110 to 10,139 ns after the slip, pass on the merged RTL of `f1548ea` (85.0 to 93.5 ns), and so do their controls `adc_slip_lost_clear` and `adc_slip_extra_clear` (92.5 and 86.0 ns). The ADC edge may now drift through only one of the two sampling points, which an ADC phase within 2 ns of its value at acquisition always meets, and a drift through both mutes once with cause 3 (`latency_drift_limit`). `make test-timing` gave 21 passed on `53b26f9`, `make test-lib` 20 passed on `b03fae2`, `make campaign-short` on `94344e5` gave 240 of 240 upsets without a changed sample and the self-check 10 of 10 (its population of 35,331 flop bits takes in the band registers, but this draw hit none of them), and `make test-datapath` 71 passed and `make test-top TOP_JOBS=2 TOP_BUILD_JOBS=2` 44 passed with the listed miss `recorder_long_rate` on `da34910`, whose RTL `53b26f9` keeps. `make implementation` on `53b26f9` synthesized and packed the image (44,514 LUT4, 44,421 flip-flops, 59,303 LUT cells or 70 %). Out of context the FIFO's read clock routes at 153.49 MHz (155.91 before) and `lfb_timing` at 142.69 MHz, but the band logic has not been timed in the placed image, and the library page still describes the step check alone. |
| Session register after an eth_tx reset | weakness | The register bank still clears its copy of the session on an eth_tx reset, so `session` reads 0 while the engine keeps the session open, until the next open. |
| MAC state copies | open | The receive MAC's state copies are restarted by every frame rather than repaired from the other copies, so the copy-and-repair form of the plan is not there yet. |
| Error counters per RAM and per unit | weakness | Built on `429f0fd`: 25 never-cleared counters at 0x20 to 0x38 (interface, Registers, Error counters) of corrected reads and double errors per RAM and of repairs per unit, in one SECDED block RAM in the control domain, with `tmr_event_toggle` crossings from every clock and a repair watch in copy A of every copy-and-repair register of the nine units (specification, section Error counters). `tb_error_counters` in `test-regs` checks them through the register bank (13 cases). Ten top-level cases `counters_*` read them through the pins, and all ten pass on `c9753ec` (Top-level testbench, Error counters), where `make test-regs` (32), `make test-eth` (72), `make test-top` (38) and `make lint` also passed. They found that one engine read of a spoiled transmit-buffer word added 2 to `double_tx_buffer`, because the counters took the three-cycle double-error flag of the engine's buffer ports as a level. Since `b9bd005` the four engine-side flags count at their rise, which costs 12 flip-flops and 6 LUT4 out of context (99.59 MHz against 103.06 before, seed 1, target 67 MHz). The addition costs 1,100 LUT4 and 522 flip-flops in the whole-image synthesis, of which 160 LUT4 are synthesis-order changes in unchanged modules (run record Error counters, synthesis of the whole image), and no routed run has it. Events of one counter less than 2 us apart may count once. The three event toggles of a source are outvoted but never repaired, so upsets in two copies of one toggle add one count. Repairs after a reset or a crossing that the copies see a cycle apart count like upsets, an upset in copy A's own `seen` registers counts although nothing reloads, and the voted loops of the control domain and the copy-and-repair registers outside the nine units (ADC FIFO read side, DAC gearbox, table and buffer-port sweep pointers, post-mortem buffer, frozen reader, recorder apart from the SDRAM controller, the totals' counters) are not counted. A double error in a counter word mutes once and leaves a wrong count. |
| Short upset campaign with the error counters | unchecked | `make campaign-short` on `429f0fd` stopped twice at its 900 s wall limit on the loaded build machine (2 jobs), after all 240 upsets had changed no sample and the 10 self-check upsets had all been caught, so the upset-free run did not finish its case and the suite failed. The same draw with a limit of 1,800 s and 3 jobs passed in 1,005 s. The run time of main was not measured on the same machine, so how much of the time the counters add is not known. |
| Top-level case time | weakness | In `make ci` on `84cc10e`, with 15 cases side by side and three placements on the machine, `coefficient_unlock` and `config_near_reset` were still running without a failed check when they hit the 240 s wall-clock limit (`TOP_CASE_LIMIT`). The limit, which only catches a hung case, is 600 s since `1a733c2`. |
| Register bank and path size | estimate exceeded | With the next-state functions shared, the register engine synthesizes to 4,196 LUT4 and 511 CCU2C out of context on `84cc10e` (about 12,400 LUT4 with three functions) and to 4,342 LUT4 and 571 CCU2C on `213bc15` with the streamed reply headers, and the coefficient banks still add about 9,000 LUT4 to units 3 to 5. Estimates are not targets. |
| Icarus and the coefficient bank | open | Icarus 13 takes no packed array parameter, which `lfb_coeff_bank` uses for its word widths, so the library suite runs it under Verilator only and the release's four-state Icarus run cannot build the image yet. |
| Four seeds, hold, routed clock-crossing bounds, RGMII receive budget on the routed clock delay | not met | Release items. `make pnr ALLOW_FAIL=1` ran on seeds 2 to 4 of `04944e8` side by side, and its second step by hand on seed 1 (fifteenth routed run). All four seeds routed with no hold violation printed (nextpnr-ecp5 0.11.1 prints them after routing, under "Hold/min time violations", and only when there are any; `check-pnr-log-cases`), but four clocks miss their targets on each, five on seed 1 (Timing closure). The release's rule for the committed seed is not met, because every routed seed misses timing. On `296ad0b` (sixteenth routed run) seeds 2, 3 and 4 routed with no hold violation printed and the committed seed 1 had not finished routing. On `5293756` (seventeenth routed run) seeds 4, now the committed seed, and 1 routed with no hold violation printed and seeds 2 and 3 had not finished. The routed crossing check passed on seeds 1, 2 and 4 of `04944e8` and failed on seed 3 (Clock crossings), and passed on seed 4 of `5293756` and failed on its seed 1 on one reset release (0.37 ns over). The RGMII receive budget was not recomputed with the routed clock delay. |
| Coverage of 90 % of RTL lines, netlist smoke test, Icarus four-state run | not run | Release items. |
| Placers with fences | open | HeAP's legaliser took over 25 minutes per iteration with the copies fenced on the third run's netlist, and on the fifth run's it placed with twice the static placer's wire length, so the flow places with the static placer. Its strict legalisation stalled on fences over about half full, on voter fences, and on fences narrower than the die (run records Full image, third and fourth routed run), so every fence is a whole-width stripe, and on the netlist with shared next-state functions it did not finish with plain fences (eighth and ninth routed run), so `make pnr` places twice and binds the copy flip-flops fed through M from the first placement (pin and bank plan, Floorplan). The legaliser retries a cluster without limit when no legal place exists, and a carry chain parted from the flip-flops it feeds through DI has none. That was the cause of the unfinished placements of the fourteenth run's later netlist and of its five-row stripes (11 such flip-flops there); whether it also caused the earlier stalls was not checked. The 9,768 copy flip-flops fed by their own slice's LUT and the carry chains are still legalised in their stripes, in about four minutes on every seed since `04944e8`. |
| Shared next-state functions | weakness | One next-state function now feeds all three copies of the engine's and the bank's state, and one decoder all three double-error flags of a RAM port (design review, L1). Every flip-flop and RAM upset is still outvoted, but a single-event transient or a configuration-memory upset in that logic reaches all three copies, which the unit's fault model leaves out. The timing of these functions, which fan out to three bands, was read only out of context. The review's reset hazard at the bank's commit (L3) is fixed by reasoning only, because a zero-delay simulation cannot place a reset inside a setup window. |
| Band fences | open | The static placer leaves some fenced flip-flops outside their stripe (64 on the seeded placement of the ninth run, 109 on the sixth run's, 97 on the thirteenth run's, 44 on the fourteenth's, 63, 83, 63 and 77 on seeds 1 to 4 of the fifteenth). `constraints/band_repair.py` moves them before routing. The band check passed on the routed images of all four seeds of the fifteenth routed run (180 copy instances, 34,069 protected flip-flops). |
| Frozen reader | weakness | The register path grew by about 2,100 LUT4 and 1,000 flip-flops in synthesis, 1,125 LUT4 of them in the three engine copies, which vote about 50 more state bits each. The path from the engine's read pointers through the FIFO's LUT RAM and its 41-bit SECDED decoder into the engine's next state is timed only in the whole image, which has not been placed with it. A double error in a FIFO word was answered `NOT_READY` without a mute until `6c806c9`, and is now answered `RAM_ERROR`, mutes with cause 5 and counts in the post-mortem counters (design review, V2). The FIFO's LUT RAM is not swept, and its scrub bound (about 16 us) is estimated from the engine's steps, not measured. The post-mortem buffer's frozen sweep period doubles under streamed reads (at most about 330 us). `campaign-every-flop` on `658b383` upset each of the frozen reader's 615 flop bits once, all `same`, but with no long read in progress. No full draw has been run with the frozen reader or the lanes of the transmit buffer, although the population takes them in (each lane as a RAM of its own), and the readout path and the SDRAM controller had a review of their own, against the requirements and the documents alone (design review, section Readout path and SDRAM controller, V1 to V6). |
| Several requests in flight | not modelled | The Murphi models keep one request outstanding. The frozen reader keeps up to 32 post-mortem words on their way to the engine, and its chunk handshake and drain after a stopped run were checked only in simulation (`test-eth`, top-level cases), not model-checked. |
| Table writes over the pins | slow | About 2.2 us per written word, so loading all 1,000 bunches of one table takes about 2.2 ms. |
| Primitive models | assumed | PLL lock and slewing, DCSC SEL1, ECLKSYNCB stop latency and DP16KD reset details are the models' own choices from the data sheets. |
| Fiducial phase | constraint | The fiducial must stay clear of the setup and hold window of both the ADC and the bunch clock (bunch timing page). |
| ADC clock phase | constraint | The ADC capture closes its timing budget only with an ADC whose clock edges come with its data transitions, because `adc_clk` reaches the IDDRX1F through the primary network and the data inputs have no delay (datapath page, ADC capture, Input timing budget). With a centred clock, as the testbench drives it, hold fails over most of the assumed insertion range. The ADC, board and clock-insertion figures are assumed. |
| DAC sampling point | constraint | `dac_clk` leaves with its edges on the data transitions, so the DAC must take each bit half a slot after the clock edge, and bits 13:11 in bank 2 keep less margin than bits 10:0 because of the skew between the edge clocks of the two banks (DAC end page, Output timing budget). The converter, board and bank-skew figures are assumed. |
| Edge-clock restart | open | The restart no longer rests on the phase of the release: one buffer clocks both banks, the replica check finds a restart on the wrong edge, and the retry steps through four releases from the release clock (DAC end page, Gearbox resynchronization). The bound of four rounds rests on an assumed sampling window of the ECLKSYNCB's STOP (0.5 ns) and an assumed rest of the two release kinds' delay difference (0.5 ns, the release clock's duty-cycle error and the clock-to-output difference), beside the routed part that `tools/check_edge_restart.py` bounds at 1.0 ns from nextpnr's arrivals, which leave out the clock network (design review, G8). That bound is conservative: one slow copy fails it although the vote would hide it. The restart also rests on an assumption no document here states for the ODDRX2F, that a CLKDIVF and an ODDRX2F released from reset with their edge clock stopped start on the same first edge (G3), and the models follow it. A replica that never agrees repeats the sequence without end and names no cause (G5). The stop passes two LUT levels, which relies on a LUT not glitching when one input changes and its output does not (G6). The skew between the banks' edge clocks, one of them through the neighbour connection, is still the DAC end page's assumed 0.30 ns. With no sampling window in the model, `restart_skew` never reaches the falling-edge releases, so a delay on that path is exercised only in its part with the window, and the unscrubbed phase is caught by `restart_upset` alone. |
| Double errors written back | weakness | A word with a double error is written back with its data as read, so it then reads as done with damaged data. A table word must be reloaded by the host (inactive bank, swap) before a re-arm, and a post-mortem word found by the sweep is known only from `double_post_mortem` (specification, section Double errors). A double error is reported a second time if its write-back is dropped by a swap, by a change of slot owner or by a second double error found while one waits, or if a host read meets it within three cycles of the finding read; in the frame buffers a cached reply repeated before the sweep reaches the byte reports it again. History words have no write-back and report up to 16 times in 160 us. Out of context the front end fell from 156.81 to 141.96 and the equalizer from 155.23 to 138.43 MHz (seed 1, target 133), the post-mortem buffer rose to 150.47 and the recorder FIFO's read side fell to 159.31 MHz. |
| Buffer double-error cases | weakness | `double_rx_buffer`, `double_tx_buffer` and `counters_double_buffers` still put the spoiled buffer word back after its first read, which now races the buffer port's own write-back. They pass because the put-back lands first; a put-back after the write-back would plant a new double error. |
| Band check for copy A | weakness | Copy A alone keeps the error counters' repair watch, so the band check accepts copy A with more flip-flops than copies B and C (6 in `timing.acquire`, 1 in `recorder.controller`) and cannot find a copy A flip-flop lost in synthesis where the watch hides it (design review, F1). |
| Copy stripes | weakness | The three copies of a register stay close only where their stripes have room. The top stripes (rows 2 to 4 and 6 to 9) are full, so about 1,100 copy flip-flops, 264 of them in the SDRAM controller, are placed 10 to 20 rows from the others, and the band repair may move a stray to a stripe other than its own (design review, F3 and F5). A carry chain now counts the flip-flops it feeds through DI against the fill limit of its stripe (F4). Band A has room for about 1,080 more flip-flops per copy. |
| Unit planted-fault lists | outside CI | `test-timing-faults`, `test-lib-mutants`, `test-dac-mutants`, `test-coeff-faults`, `test-regs-faults` and `test-eth-faults` run only by hand. `test-lib-mutants` caught 6 of 6 on `6d05f56`, with the `tmr_counter` row now planted in the registered-repair vote, `test-coeff-faults` 21 of 21 on the words behind clock enables (`90346bd`, in three batches), `test-regs-faults` 5 of 5 with the coefficient stop faults (`9117460`), and `test-eth-faults` 6 of 6 on the reply checksum (`8ce6662`). |
