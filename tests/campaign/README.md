# Upset campaign

The campaign flips one bit of protected state at a random time in a top-level
run of `lfb_top` and checks that no DAC sample changes. The top-level
testbench (`tests/top`) runs as a submodule of `tb_campaign`, so the unit is
configured through its pins exactly as in the top-level cases. Once the unit
drives live samples, `tb_campaign` opens a window and forks the simulator
process at the time of each upset. The child flips its bit, runs on for a
bounded number of turns and writes the DAC samples it saw. The parent never
takes an upset, so it is the upset-free run, and every child is compared with
it slot by slot (2.5 ns).

```
make campaign             # 10,000 upsets, six children at a time, outside CI
make campaign-short       # 240 upsets, two children at a time, for CI
make campaign-flops       # 2,000 upsets drawn from the flops alone
make campaign-every-flop  # one upset on every protected flop bit
```

The every-flop run can be restricted to part of the population with
`CAMPAIGN_SELECT`, a list of shell-style patterns. A flop bit is taken when
its RTL path or the name of the module that holds it matches one of them:

```
make campaign-every-flop CAMPAIGN_JOBS=5 \
  CAMPAIGN_SELECT="register_bank.copy_?.* secded_ram_check frozen_reader.*"
```

The tool prints the flop bits that each pattern selects and the total, and the
record gives the verdicts per pattern. A pattern that selects no flop bit
stops the run with an error before the simulator starts, so a misspelt or
renamed instance cannot pass unnoticed. `CAMPAIGN_EVERY_DIR` moves the results
of such a run away from `build/campaign/every_flop`.

The fragment is `tests/campaign/campaign.mk`, and the results go to
`build/campaign/full` or `build/campaign/short` (`record.txt`, `results.txt`,
`upsets.txt`, `campaign.log`).

## Population

The population is taken from the RTL as Yosys elaborates it (`read_slang
--keep-hierarchy`, `hierarchy`, `proc`), before any optimization merges or
drops a flop. It contains:

- every flop bit inside an instance named `copy_a`, `copy_b` or `copy_c`,
  at any depth, fiducial capture copies included,
- every bit of every SECDED RAM (the 16 history lanes, the front-end, gain
  and phasor tables, both Ethernet frame buffers, the post-mortem buffer and
  the recorder FIFO), all words of the array,
- the three marker columns of the ADC FIFO's LUT RAM. Its 12 sample columns
  are datapath with one copy and are left out.

A flop bit whose Q net carries no name, or more than one, stops the tool. So
does a RAM of the tool's list that the RTL no longer contains. When the
synthesized netlist (`build/flow/lfb_top.json`) exists, the record lists every
copy whose RTL flop count differs from its TRELLIS_FF count, with the kept
modules inside the copy (library counters, for example) counted in it.

`tools/upset_campaign.py population` writes `population.json` and
`upset_hooks.svh`, which holds one hierarchical flip and read-back per
variable and per RAM. A name that does not exist in the RTL therefore fails
the Verilator build.

The population also names the clock that can overwrite each bit. For a flop
this is its own clock and edge, and for a RAM word every clock that has a
write port on the array. The clock pin is followed up through the port
connections to the highest named net (`clk_control`, `clocks.clk_reference`),
and a clock without a name stops the tool. The hooks file watches every such
clock edge for its last edge time and its period.

## Draw and verdicts

Each upset is drawn uniformly over all population bits and uniformly over the
bunch cycles of the window, at a random point between 0.1 and 9.9 ns into its
cycle. The draw depends only on the seed (`CAMPAIGN_SEED`, 1 by default).

Only the rising edge of the bunch clock is kept clear by the draw. The other
clocks drift against it, and the falling edge sits at 5 ns, so a drawn
instant can fall on one of their edges. When the flip
and the edge share a time step, the scheduler decides whether the register
loads before or after the flip. The child therefore moves its flip forward
in steps of 20 ps until the next predicted edge of the bit's clocks is at
least 50 ps away and no such edge falls in the current time step. It gives
up after 1 ns. It then reads the bit back 25 ps before that next edge, and
the bit must still be flipped with no edge of its clocks seen in between.
The move is written to `results.txt` (last column, in ps), and the record
gives the number of moved flips and the largest move. A move below 0.1 ns
keeps the upset in its drawn bunch cycle.

| Verdict | Meaning |
|---|---|
| `same` | every DAC sample and `amp_enable` equal the upset-free run for the whole child run |
| `changed` | at least one sample or `amp_enable` differs, or a slot has no sample |
| `not_applied` | the hook did not change the bit |
| `not_held` | the bit was back at its old value just before the next edge of its clocks, or one of those clocks gave an edge earlier than predicted |
| `not_placed` | no instant clear of the bit's clock edges was found within 1 ns of the drawn time |
| `no_trace`, `crashed`, `timeout` | the child left no usable trace, died or ran past its wall-clock limit |
| `golden_gap` | the upset-free trace has a hole in the child's slots |

Only `same` counts as a pass. Every run also draws 10 self-check upsets in
`dac.trimmed`, the DAC gearbox's datapath register outside the copies, and
each of them must give `changed`. The campaign passes when every drawn upset
is `same`, every self-check upset is `changed`, the upset-free run passes its
own comparison with the model, and the simulator exits cleanly.

## Window and timing

The case `tests/cases/campaign/window.case` loads the coefficients and the
tables of all 1,000 bunches, swaps, waits for ready and arms, which takes
about 5 ms of simulated time. It then keeps up register traffic (status and
scratch reads, scratch writes, table and coefficient writes to the inactive
bank) and compares every turn with the model. The window starts 20 us after
the first non-zero DAC sample and lasts 25 turns for the full draw and 4 for
the short one. Each child runs 3 turns (`CAMPAIGN_RUN_TURNS`) after its upset,
which covers the repair of a copy, a coefficient sweep pass, a read and
write-back of every active table word and a whole turn of output.

The warm-up takes about 2.5 minutes on one core, and each child about one
CPU second.
