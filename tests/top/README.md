# Top-level testbench

The testbench drives every pin of `lfb_top` and checks the DAC pins against
the bit-exact model through DPI-C. Configuration reaches the unit only as
UDP datagrams on the RGMII pins, and every table or coefficient write is
also given to the model, whose status must agree with the unit's.

| File | Contents |
|---|---|
| `tb_top.sv` | clocks, model feed, host, DAC comparison, case reader |
| `beam_source.sv` | RF reference, ADC clock and DDR data, fiducial, on one bucket timebase |
| `rgmii_phy.sv` | PHY at 1 Gb/s with its internal clock delays |
| `frames_pkg.sv` | Ethernet, ARP, IPv4 and UDP frames, CRC-32 and checksums, reply decoding |
| `dac_capture.sv` | DAC samples on both edges of `dac_clk`, stored by 2.5 ns slot |
| `hooks.svh` | every hierarchical name that a case uses inside `lfb_top` |
| `run_cases.sh` | runs the cases side by side and gives the verdicts |
| `top.mk` | `make test-top` and `make test-top-long` |

## Running

```
make test-top          # CI cases, tests/cases/top/*.case
make test-top-long     # release cases, tests/cases/top/long/*.case
build/top_tb/obj/Vtb_top +case=tests/cases/top/basic.case
```

Each make target builds the testbench in `build/top_tb/obj` and runs the
cases as separate processes, `TOP_JOBS` at a time (the number of CPUs by
default), each under a wall-clock limit (`TOP_CASE_LIMIT`, 240 s, and
`TOP_LONG_LIMIT`, 14,400 s). The logs go to `build/top_tb/runs`, and the
target prints one line per case with its wall time and ends with the line
`N passed, M failed`. A case passes only when it exits cleanly, prints its
own `PASS` line and no `FAIL` line. A build failure, a crash, a time-out or
the simulated-time limit of the case counts as a failure. A case whose name
starts with `selfcheck_` contains a planted fault and passes only when the
comparison catches it. A case that reads an alignment file
(`expect_alignment_from`) starts once another case has written it, and the
runner deletes every such file first, so a file of an earlier run is never
read.

The simulation runs at about 100 us of simulated time per wall second. A
table write through the pins takes about 2.2 us, so a full table load (3,000
words) takes 6.7 ms. The CI cases therefore load 32 bunches, and only the
release cases load all of them. On a 15-core machine the build takes about
2.5 minutes and the CI cases about 50 s.

## Timebase and alignment

Bucket `k` of the ring starts at `100 ns + 10 ns * k` and belongs to turn
`k / 1000`. The RF reference rises at that time. The ADC clock rises at that
time plus an offset and a drift of +-2 ns over a turn (sine), and the sample
of bucket `k` is put on the pins a quarter period ahead of each edge. Pair `i`
carries bit `2i+1` of the offset-binary code at the rising edge and bit `2i`
at the falling edge, as the ADC capture expects, and the fiducial rises with
the first bit of bucket 0. The fiducial is high for the first four buckets of every
turn, so `fiducial_bucket` 0 labels bucket `k mod 1000`.

The fiducial moves with the ADC clock offset, and the bunch clock, whose
rising edges are the RF edges, captures it on the edge of bucket 0 only while
the offset stays between -7.5 and 2.5 ns. Outside that window the unit follows
the fiducial one cycle later, as the bunch timing page describes, and the DAC
stream moves by one cycle (4 slots). Cases that compare alignments keep their
offsets inside the window.

The model is fed one whole turn as soon as the pins have sent it, so its turn
`T` is the ring's turn `T`. DAC samples are stored by slot, slot `m` being the
2.5 ns interval that starts at `100 ns + 2.5 ns * m`. Sample `n` of label turn
`T` is expected at slot `4000 T + A + 4 D + d + n`, where `D` and `d` are the
coarse and fine trims. The offset `A` is searched once per run on the first
turn with a non-zero model output (the offset with the fewest differences,
which must be unique) and is then held, so a restart that lands on another
divider or FIFO phase shows up as differing samples.

A bank swap is sent at bucket 100 of a turn. The model swaps at the turn in
which the unit's front-end label changes its bank bit, and that turn must be
the first boundary after the request's first byte and no later than one turn
after its reply.

## Case files

A case is a text file with one command per line. Everything after `#` is a
comment, and the header comment states the purpose of the case. Commands run
in order, and each waits until it is complete. Numbers are decimal or `0x`
hexadecimal.

| Command | Action |
|---|---|
| `case NAME` | name printed with the result |
| `limit_us T` | simulated-time limit of the case |
| `plusargs ARGS` | read by `top.mk` and passed to the simulator (for example `+clkdivf_phase=1`) |
| `pattern KIND [AMPLITUDE NOISE]` | ADC pattern: `oscillation` (per-bunch sine at tune 0.01 plus noise), `quiet` (mid-scale), `full_scale` |
| `adc_offset NS`, `adc_drift NS TURNS` | ADC clock phase and its drift |
| `lo_ppm P`, `phy_ppm P` | frequency offsets of the LO and the PHY clock |
| `wait_us T`, `wait_turns N`, `wait_bucket B` | wait |
| `arp` | ARP request, the reply is checked |
| `open [NONCE]` | opens a session |
| `read ADDRESS [VALUE [MASK]]`, `read ADDRESS STATUS` | register read and its check |
| `write ADDRESS DATA [STATUS]` | register write, status `done` unless given |
| `coefficients BANK FILE` | the 59 words of a coefficient file |
| `tables BANK COUNT\|all [VARIANT]` | front-end, gain and phasor words of `COUNT` bunches spread over the turn |
| `swap`, `wait_swap TURNS` | bank swap, and the wait for `status` bit 7 to clear |
| `wait_ready TURNS`, `wait_muted TURNS` | polls `status` |
| `arm [STATUS]`, `mute` | arm with the `mute_count` just read, host mute |
| `trim coarse\|fine VALUE [STATUS]` | trim write, tracked by the comparison |
| `compare N`, `compare_muted N` | N whole label turns against the model or against code 0 |
| `impulse BUCKET SIZE TURNS`, `latency LIMIT_NS` | impulse on one bunch a number of turns ahead, and its pin-to-pin latency |
| `save_alignment FILE`, `expect_alignment_from FILE` | alignment of one run checked in another |
| `rf stop\|start`, `adc_clock stop\|start`, `interlock N LEVEL` | pin events |
| `mark`, `expect_silent_within_us T` | DAC code 0 and `amp_enable` low within `T` of the mark or of the first read of the last spoiled word |
| `reset DOMAIN HOLD_US ADDRESS [DATA]` | reset of one domain in mid-traffic, see below |
| `marker_copy COPY LEVEL CYCLES` | holds one fiducial marker copy for some bunch cycles |
| `double_error TABLE BANK BUCKET [READS]` | flips two data bits of one stored table word, waits for its first read and, with `READS`, puts the word back after that many reads |
| `check_quiet_pins` | SDRAM idle, MDC and MDIO unused, no RGMII transmit error |
| `sequence N`, `request LABEL SEQ [open NONCE] [session previous\|N] OPS`, `resend LABEL`, `lose_reply`, `no_reply US`, `reply RESULT [FIELDS]`, `keep NAME OP` | raw protocol traffic |
| `model_write ADDRESS DATA` | writes the model alone, only for `selfcheck_` cases |

Operations of `request` are written `w:ADDRESS:DATA`, `r:ADDRESS` and
`b:ADDRESS:COUNT`. The sequence field is `next`, `same` or a number. The
fields of `reply` are `sequence N`, `session new|current`, `status OP NAME`,
`data OP VALUE` and `data_rel OP NAME DELTA`.

A `reset` first measures how long a request takes from its first byte to the
domain's port. It then holds the domain in reset, sends the operation and
expects `NOT_READY` (control and bunch), no reply (eth_rx and eth_tx) or
`done` (adc, which has no register port), and finally sends it again so that
it reaches the port as the reset ends. The hold is stretched to the measured
transit time when that is longer. That operation may be `done`, `REFUSED` or
`NOT_READY`, and a read-back must show that a write was stored exactly when it
was reported done. For control and bunch the number of cycles between the
reset's end and the arrival is printed, because the request's transit jitters
by a few cycles. After an eth_rx or eth_tx reset the receive side may drop the
frame that meets its resynchronization (register path page, section Resets),
and the testbench then sends it once more, as a host would.

| Domain | How it is reset |
|---|---|
| control, eth_tx, bunch | the input of the domain's reset synchronizer is forced (`hooks.svh`) |
| adc | `adc_clk` stops |
| eth_rx | `rgmii_rxc` stops, and the PHY drops frames while it is stopped |

## Limits

The alignment is found from the output, not from the documented latencies,
so a constant offset of the whole stream is caught only through the latency
case and the alignment kept from run to run. Table words are
checked against the model only through the DAC output, except for the
statuses of the writes. A real timing system holds the fiducial at a fixed phase
of the RF while the ADC clock drifts, and the testbench cannot show that case,
because its fiducial moves with the ADC clock. A word spoiled by
`double_error` without `READS` stays bad, so the double-error count then grows
once per read and the case cannot expect one value.
