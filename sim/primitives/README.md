# ECP5 primitive models

The installed Yosys declares the ECP5 clocking, I/O, DSP and block RAM
primitives as black boxes, so these files give simulators something to run.
Each model has the module name, port names and parameter names of the Yosys
declaration (`cells_bb.v`, and `cells_sim.v` for DP16KD), so the RTL that
synthesis reads runs unchanged in simulation. The models are never read by
synthesis. They follow the documented behaviour of the parts where we could
find it, and where we could not, the choice we made is listed below and an
unsupported setting stops the run with `$fatal` instead of computing
something else.

## Use

Read every `sim/primitives/*.v` with the design. Each file sets
`timescale 1ns / 1ps` and switches off, for itself only, the Verilator lint
warnings that behavioural clock models raise under `-Wall`. Verilator needs
`--timing` for EHXPLLL. Icarus needs `-g2012`.

| Plusarg | Default | Effect |
|---|---|---|
| `+pll_lock_cycles=N` | 64 | phase-detector cycles of small error before LOCK rises |
| `+pll_drift_ppm=N` | 0 | frequency offset of an open-loop PLL (ppm, positive is faster) |
| `+pll_drift_rate=N` | 0 | further offset growing by N ppm per microsecond of open loop |
| `+pll_runaway_percent=N` | 20 | VCO frequency rise when user-clock feedback stops |
| `+clkdivf_phase=N` | 0 | CLKDIVF start phase 0 or 1, or 2 for a draw at every reset |
| `+clkdivf_seed=N` | 1 | seed of that draw |
| `+eclksyncb_seed=N` | 1 | seed of the ECLKSYNCB draws inside its sampling window |

A plusarg applies to every instance. The same settings exist per instance as
the parameters `SIM_LOCK_CYCLES`, `SIM_DRIFT_PPM`, `SIM_DRIFT_RATE`,
`SIM_RUNAWAY_PERCENT` and `SIM_START_PHASE`. The plusarg wins for the PLL,
and for CLKDIVF it is read only when `SIM_START_PHASE` is -1 (the default).
The STOP timing of an ECLKSYNCB has no plusarg. A testbench writes the
instance's variables `stop_delay` and `stop_window` instead (see ECLKSYNCB).

### Netlist simulation

A Yosys netlist needs the Yosys cell library for LUT4, TRELLIS_FF, CCU2C and
the rest, but `cells_sim.v` declares DP16KD as an empty black box, which
clashes with our model in both simulators. The make target
`$(PRIMITIVE_CELLS_SIM)` (`build/primitives/cells_sim_ecp5.v`) is a copy of
`cells_sim.v` with that declaration cut out. It is read with `NO_INCLUDES`
defined, because the included Diamond I/O wrappers do not compile in
Verilator and a netlist does not need them:

    make build/primitives/cells_sim_ecp5.v
    iverilog -g2012 -DNO_INCLUDES -I/usr/local/share/yosys/ecp5 \
        build/primitives/cells_sim_ecp5.v <the models except LUT4, PFUMX and L6MUX21> \
        netlist.v testbench.sv

The cell library has its own LUT4, PFUMX and L6MUX21, so our three models of
those cells stay out of a netlist simulation.

Verilator takes the same files and defines, with `--timing`.
`make test-primitives` runs this flow on a small RAM and multiplier design and
compares the netlist with its RTL.

## Behaviour

### LUT4, PFUMX and L6MUX21

The wide multiplexer of the library (`lfb_wide_mux`) instantiates these slice
cells, because synthesis maps with `-nowidelut` and would not use the slice
multiplexers otherwise. LUT4 gives `INIT[{D, C, B, A}]`, PFUMX gives `ALUT`
when `C0` is high and `BLUT` otherwise, and L6MUX21 gives `D1` when `SD` is
high and `D0` otherwise. Synthesis reads the declarations in
`flow/cells_slice.v` instead, since the installed `cells_bb.v` has none.

### EHXPLLL

The model measures the CLKI period and runs its VCO at
`f_vco = f_CLKI / CLKI_DIV * CLKFB_DIV * D_fb`, where `D_fb` is the divider of
the output named by FEEDBK_PATH, which is the nextpnr `ecppll` relation
(`D_fb = CLKOP_DIV` for CLKOP feedback). Output `x` runs at `f_vco / CLKx_DIV`
with a 50% duty cycle, odd dividers included. All outputs rise together on a
reference edge when the PLL starts and stay coherent. The feedback edge,
divided by CLKFB_DIV, is steered onto the reference edge divided by CLKI_DIV.
Every divided feedback edge removes half of the phase error, with the VCO
period changed by at most 2% while it slews. LOCK rises after
`SIM_LOCK_CYCLES` consecutive phase-detector cycles with an error below 0.5%
of the phase-detector period and falls when the error exceeds 2%, when a
reference period differs from the last one by more than 1%, on loss of
reference and on loss of feedback. INTLOCK equals LOCK. Outside 400 to
800 MHz the VCO is reported once at lock.

With `FEEDBK_PATH = "USERCLOCK"` we assume the CLKFB pin carries CLKOP divided
by an integer `N` (such as CLKDIVF gives) and that the phase detector compares
`CLKI / CLKI_DIV` with `CLKFB / CLKFB_DIV`, so
`f_CLKOP = f_CLKI * CLKFB_DIV * N / CLKI_DIV`. The model learns `N` from two
consecutive CLKFB periods while its VCO is held, starting from a guess of
`N = 1`. Because the phase detector watches CLKFB itself, a divide-by-two that
starts on the other CLKOP edge shows up as a half-period error of the
feedback, and the model slews CLKOP by one CLKOP period (5 ns in the RF PLL)
until CLKFB meets CLKI again. Every divider start phase therefore ends on
the same bunch-clock phase.

| Event | Detected after | Response |
|---|---|---|
| CLKI stops | 2.5 reference periods without a rising edge | LOCK falls, outputs keep the last frequency offset by the drift settings |
| CLKI returns | three rising edges, two periods within 1% | loop closes, frequency follows the new period, phase slews, LOCK after the lock count |
| CLKFB stops (USERCLOCK) | 4 phase-detector periods without a CLKFB edge | LOCK falls, `N` is forgotten, VCO runs 20% fast |
| RST high | at once | outputs and LOCK low, all state cleared |

The RF PLL of the design (100 MHz in, `CLKI_DIV = CLKFB_DIV = 1`,
`CLKOP_DIV = 3`, CLKDIVF feedback) runs its VCO at 600 MHz and CLKOP at
200 MHz. The LO PLL (25 MHz in, `CLKFB_DIV = 4`, `CLKOP_DIV = 5`,
`CLKOS_DIV = 10`, `CLKOS2_DIV = 4`, CLKOP feedback) runs its VCO at 500 MHz.

Not modelled: CPHASE, FPHASE and the trim settings (every output starts in
phase), dynamic phase shift (PHASESEL, PHASEDIR, PHASESTEP, PHASELOADREG), the
ENCLKx pins (outputs follow CLKx_ENABLE only), standby (`$fatal` if used),
output divider bypass (`$fatal`), PLL_LOCK_DELAY and the loop filter. RST is
honoured only with `PLLRST_ENA = "ENABLED"`, and RST high without it stops
the run. The CLKOP and CLKOS feedback paths use the model's own outputs, so
the CLKFB pin is ignored for them. REFCLK is CLKI and CLKINTFB is the
feedback clock.

### DCSC

With MODESEL high the DCSC is a plain multiplexer, DCSOUT = CLK1 when SEL0 is
high and CLK0 otherwise, with no delay and no glitch protection. A switch to
a stopped clock gives a stopped output, and a switch away from one takes
effect at once. SEL1 must stay low. We found no clear description of it, so
SEL1 high stops the run. With MODESEL low only the static modes CLK0, CLK1,
LOW and HIGH are modelled. The glitchless modes (POS, NEG and the CLKx_LOW and
CLKx_HIGH modes) stop the run.

### CLKDIVF

Only `DIV = "2.0"` is modelled. RST is asynchronous and holds CDIVX low.
After release, CDIVX rises on the first CLKI rising edge (phase 0) or on the
second (phase 1) and then toggles on every CLKI rising edge. The start phase
comes from `SIM_START_PHASE` or `+clkdivf_phase`, and phase 2 draws it anew at
every reset with `$random`, whose sequence for one seed differs between Icarus
and Verilator. The same rule applies at time zero without a reset.

A reset during which CLKI had no rising edge, because the clock was stopped
through it, always starts on phase 0. The first CLKI rising edge after the
release then sets CDIVX high, whatever the start phase setting. A reset held
from time zero counts too. One rising edge anywhere in the reset, including
one in the time step in which RST rises, restores the start phase rule.

A CLKI rising edge in the time step in which RST falls belongs to the reset
when RST comes from a register updated at that edge by a nonblocking
assignment. A release that the testbench writes at the very time of a CLKI
rising edge is a race, which Icarus and Verilator resolve differently, so
tests keep such releases off the edges. ALIGNWD high stops the run.

### DCCA

CLKO is CLKI while CE is high and low otherwise. CE acts at once, with no
synchronization to CLKI, so a CE change while CLKI is high shortens that
pulse. An unknown CE counts as low.

### ECLKSYNCB

STOP is sampled on every falling edge of ECLKI, and ECLKO is ECLKI gated by
the sampled value, so the output stops low and restarts without shortened
pulses. An unknown STOP counts as low. The first missing pulse is the one
after the first falling edge that sees STOP high, which is one clock or less.
The real part may take longer, so tests should allow a few cycles.

Nothing documents where inside an edge-clock period STOP reaches the
buffer's sampling register, so a testbench can move that arrival with two
`realtime` variables of the instance, both in ns and both 0 by default:

    tb.clocks.edge_sync_gearbox.stop_delay  = 3.25;
    tb.clocks.edge_sync_gearbox.stop_window = 0.5;

`stop_delay` is a transport delay on the STOP that the sampling register
sees. Every change is delayed by the same time, so a pulse keeps its width.
The variables may be written at time zero or later, and a change of STOP
uses the delay set at that moment. Up to 16 changes may be on their way at
once, and several changes within one time step count as one.

`stop_window` opens a window around every falling edge of ECLKI, from half
the window before the edge (included) to half the window after it
(excluded), compared in whole picoseconds. A STOP change that arrives inside
it is taken at that edge or at the next falling edge, with equal chances.
The draw uses `$random` with the seed from `+eclksyncb_seed` (1 by default),
every instance starts from the same seed, and there is one draw for each
change that arrives inside a window. Icarus and Verilator give different
sequences for the same seed. An arrival outside every window behaves as
without a window.

With both variables at 0 the model is the plain sampler described above,
and a STOP change in the same time step as a falling edge is a race. As soon
as either is set, the order inside a time step no longer matters, and a
change that arrives exactly on a falling edge is taken at the next one.

| Setting | Result |
|---|---|
| `stop_delay` or `stop_window` negative | run stops at the next falling edge or STOP change |
| `stop_window` not shorter than the ECLKI period | run stops within two falling edges |
| two STOP arrivals not more than `stop_window` apart, with a window set | run stops |
| more than 16 STOP changes within `stop_delay` | run stops |

For example, with ECLKI at 200 MHz and STOP released on a rising edge of
ECLKI (as from a register on the bunch clock), the falling edges come 2.5 ns,
7.5 ns and so on after the release. The first ECLKO rising edge after the
release then comes as in this table.

| `stop_delay` (ns) | `stop_window` (ns) | First ECLKO rising edge after the release (ns) |
|---|---|---|
| 0 to 2.499 | 0 | 5 |
| 2.5 to 7.499 | 0 | 10 |
| 7.5 to 12.499 | 0 | 15 |
| 2.25 to 2.749 | 0.5 | 5 or 10, drawn |
| 2.75 | 0.5 | 10 |
| 2.249 | 0.5 | 5 |

### IDDRX1F

D is sampled on every SCLK edge. After rising edge `n+1`, Q0 holds the bit
sampled on rising edge `n` and Q1 the bit sampled on the falling edge between
them, so Q0 is the earlier bit. RST clears both outputs at once.

### ODDRX1F

D0 and D1 are taken on SCLK rising edge `n`. Q carries D0 in the high phase
after rising edge `n+1` and D1 in the low phase that follows. The latency from
the capturing edge to D0 on Q is one SCLK period.

### ODDRX2F

The gearbox phase is a two-phase counter on ECLK. RST is asynchronous. It
clears the counter and the stored words and holds Q low, and while it is high
no word is taken. The first ECLK rising edge after RST falls, or after time
zero without a reset, is phase 0, and the edges then alternate between phase
1 and phase 0.

D0 to D3 are taken together on every SCLK rising edge. On every phase-0 ECLK
rising edge the gearbox starts the word most recently taken on an SCLK rising
edge strictly before that time step, or zeros if none was taken since the
reset. Q carries D0 from that edge, D1 from the next ECLK falling edge, D2
from the phase-1 rising edge and D3 from the falling edge after it, so D0 and
D2 fill the ECLK high phases.

| Phase-0 ECLK rising edges on | Word taken on SCLK rising edge `n` leaves | Capture to D0 on Q |
|---|---|---|
| SCLK rising edges (aligned) | from SCLK rising edge `n+1` | one SCLK period (10 ns at 100 MHz) |
| SCLK falling edges | from the SCLK falling edge after edge `n` | half an SCLK period, two slots (5 ns) earlier |

The model does not check SCLK against ECLK.

An ECLK or SCLK rising edge in the time step in which RST falls still
belongs to the reset. A release from a register on the bunch clock, whose
rising edge is an ECLK rising edge, makes the next ECLK rising edge phase 0,
and that edge falls on a bunch-clock falling edge. This is why the design
releases the gearboxes while ECLK is stopped and lets the edge on which the
ECLKSYNCB restarts set the phase. As another example, take a CLKDIVF that
makes SCLK from a running ECLK and the same reset for both, released between
two ECLK edges. Start phase 0 then gives the aligned case and start phase 1
the two-slot early case.

While ECLK is stopped, Q keeps its last value and the counter keeps its
count, so a restart without a reset carries on with the next phase. A clock
stopped by an ECLKSYNCB stops after a falling edge, so Q then holds D1 or D3.
One process handles all the pins, so the events of one time step end in the
same state whatever their order, in both simulators.

A CLKDIVF and an ODDRX2F on the same edge clock, both reset while that clock
is stopped, start on the same edge. The CLKDIVF output then rises on every
phase-0 edge of the gearbox, which is what the design's replica divider
relies on.

### MULT18X18D

`synth_ecp5` maps a `*` of up to 18 by 18 bits to one MULT18X18D with every
parameter at its default (no internal register), SIGNEDA and SIGNEDB tied to
the signedness, SOURCEA and SOURCEB low, and CLK, CE and RST unconnected. Any
registers around the product stay in the fabric. The model covers that, plus
direct instances with input registers (REG_INPUTA_CLK, REG_INPUTB_CLK), the
pipeline register and the output register on CLK0 to CLK3, their CE and RST
selections, and RESETMODE SYNC or ASYNC. Each register adds one cycle. Reset
acts regardless of the clock enable. The sign controls travel through the
input registers with their operands. An unconnected CE reads as high and an
unconnected RST as low. P is the 36-bit product and SIGNEDP is
`SIGNEDA | SIGNEDB`. ROA and ROB (and SROA, SROB) show the operands after the
input registers. The C input register, MULT_BYPASS and the shift inputs
(SOURCEA or SOURCEB high) stop the run.

### DP16KD

`synth_ecp5` maps a 1024 x 22 true dual-port RAM with registered reads to two
blocks of x18 and a 2048 x 22 one to three blocks of x9, each with
`WRITEMODE = "READBEFOREWRITE"`, `REGMODE = "NOREG"`,
`RESETMODE = "ASYNC"`, `CSDECODE = "0b000"`, CS pins low and RST low. In x18
mode the word address is on AD13 to AD4 and AD1 and AD0 carry the write
enables of the upper and lower byte. In x9 mode the address is on AD13 to
AD3. Yosys maps the pattern only when the two ports use different clock
signals. With one clock signal on both ports it falls back to flip-flops,
because the block declares no behaviour for a read on one port during a write
on the other.

| Setting | Behaviour |
|---|---|
| NOREG | data on DO one cycle after the clock edge with CE high and CS matching |
| OUTREG | one more register, loaded when OCE is high |
| WRITEMODE NORMAL | a write leaves DO unchanged |
| WRITEMODE WRITETHROUGH | a write puts the new word on DO |
| WRITEMODE READBEFOREWRITE | a write puts the old word on DO |
| RST, SYNC | clears the output latch and register on the clock edge, regardless of CE, without blocking the write |
| RST, ASYNC | clears them at once |
| read on one port during a write on the other | old word |
| write on both ports to one byte | port B's data, with a warning |

Widths 1, 2, 4, 9 and 18 are modelled, but both ports must be of the x9 and
x18 family or both of the x1, x2 and x4 family, because we could not confirm
how the two families alias. INITVAL_00 to INITVAL_3F load 16 words of 18 bits
each, every word in a 20-bit field, as the Yosys mapping writes them.
ASYNC_RESET_RELEASE, GSR and WID are ignored, and a pin mux parameter other
than its own pin name stops the run.

## Tests

`make test-primitives` runs `tests/primitives/run_tests.sh`, which lints the
models, builds every testbench in `tests/primitives/` under Icarus and under
Verilator, runs each, checks that every unsupported setting in
`tb_unsupported.sv` stops its run with the expected message, and simulates
the Yosys netlist of `tests/cases/primitives/netlist_top.sv` against its RTL. It
ends with `N passed, M failed` and exits non-zero on any failure, including
a build that fails or a run that ends without its PASS verdict.
