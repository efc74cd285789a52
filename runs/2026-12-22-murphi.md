# Register protocol model check, engine in the control domain

The register engine moves from eth_tx into the control domain, and the frame
buffers now keep committed frames across a reset of their writing side. We
checked the reworked rules in the same two Murphi models before the RTL
changes, with rumur v2025.02.02 and gcc 12.4 on 4 threads:

```
make model          # every cut and variant, about 7 minutes
make model-cases    # rewrites tests/cases/protocol from the traces it left
```

`formal/murphi/run.sh` now passes `--threads 4` (`MURPHI_THREADS` changes it),
so its times are not comparable with the first record, which used 15 threads.

## Message model

`formal/murphi/messages.m`. The host opens a session and issues a write
followed by a swap (`LOAD`), a read of `mute_count`, an arm or a long block
read of the post-mortem buffer, one request at a time, and retransmits until it
gets a reply. After `NO_SESSION` it opens again and sends the same operation
under a new number. The engine executes the write and the swap of a `LOAD` in
two steps, so a reset can fall between them. The control reset, the eth_rx
reset, the mute event, the host restart and the recording of the post-mortem
buffer can happen at any time. A mute freezes the buffer and an arm that is
done starts it again. The eth_tx reset is not a rule of its own here, because
at this level it is the loss of a reply.

| Parameter | Value |
|---|---|
| Sequence numbers per host incarnation | 1 to 4 (the open takes one) |
| Session numbers | 1 to 3 |
| Host incarnations | 2, or 1 in the datagram cut |
| Control resets, eth_rx resets, mute events | 1 each |
| Datagrams in flight | 2 requests and 2 replies |
| Long block read | 2 frames |

New properties besides ownership, order, data, arm, the unexpected-message
errors, deadlock and `host can finish`:

| Property | Check |
|---|---|
| once | no operation of a datagram executes a second time |
| swap | after a swap executes, the bank the host asked for is selected |
| block | the frames from which the host assembles a long block read carry the same data |

## Engine model

`formal/murphi/pipeline.m`, rewritten. One rule fires per control cycle. Its
parameters are the frame that starts on the receive side (none, or a sequence
number and a kind), whether the eth_rx writer and the transmitter each take a
step, whether the synchronizers update, and which domain resets. A frame is two
buffer words. `SPOILT` stands for an upset in the byte path after the FCS
check, `BLIND` for the same with a zero UDP checksum. The engine reads a
committed slot in a checksum pass, decides, reads the operation word again to
execute it, commits and releases the slot. Replies go to the transmitter with a
toggle, and the transmitter returns it after the frame and the gap.

| Parameter | Value |
|---|---|
| Receive slots | 2, pointers modulo 4 |
| Sequence numbers | 1 and 2 |
| Reply length | 2 words in each reply buffer, 1 word in the header-only slot |
| Resets | 1 of each domain |

| Property | Check |
|---|---|
| ownership | the writer never writes a slot that the engine holds or has not released |
| check | an operation word executes only if it is the word that the checksum pass read, from a good frame |
| once | a datagram never executes twice in one session |
| transmitter | every word sent belongs to the reply handed over, and nothing is sent that was not handed over |
| liveness | `engine returns to idle` |

The full engine model with every reset and every frame kind did not finish
within 300 s (2.75 million states, then rumur's liveness pass stalled), so it
runs in three cuts.

## Results

| Run | Cut | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| messages 0 | sessions: `BLOCK_READS=0 SWAPS=0` | pass | 28,501,369 | 260,686,013 | 150 s |
| messages 0 | datagrams: `INCARNATIONS=1` | pass | 2,085,198 | 19,489,710 | 14 s |
| pipeline 0 | resets: `KINDS=1` | pass | 151,632 | 4,007,472 | 22 s |
| pipeline 0 | receive: `TX_RESETS=0 CONTROL_RESETS=0` | pass | 475,072 | 19,953,024 | 88 s |
| pipeline 0 | liveness: `KINDS=1 CONTROL_RESETS=0` | pass | 44,148 | 1,010,064 | 5 s |

| Variant | Broken rule | Cut | Fails on | States |
|---|---|---|---|---|
| messages 1 | a request with `q < L` executes | datagrams | order | 3,393 |
| messages 2 | the arm ignores the count | datagrams | arm | 3,229 |
| messages 3 | a control reset keeps `S`, `L` and the cache | datagrams | once | 654 |
| messages 4 | an open with another nonce is ignored | sessions | liveness | 6,355,256 |
| messages 5 | rules as written, stops at a duplicate open | sessions | witness | 1,608 |
| messages 6 | an eth_rx reset starts the datagram in hand again | datagrams | once | 533 |
| messages 7 | a swap toggles the bank | datagrams | swap | 547,275 |
| messages 8 | a long block read of recording data executes | datagrams | block | 11,353 |
| pipeline 1 | the header-only slot is written without waiting | receive | transmitter | 55,244 |
| pipeline 2 | an eth_rx reset restarts the writer at the reader's pointer | receive | ownership | 322 |
| pipeline 3 | the operation executes during the checksum pass | receive | check | 2,697 |
| pipeline 4 | a zero UDP checksum is trusted | receive | check | 11,882 |
| pipeline 5 | COMMIT waits for a busy transmitter | liveness | liveness | 508 |
| pipeline 6 | an eth_tx reset clears the done toggle and the request synchronizer | resets | transmitter | 9,675 |
| pipeline 7 | a control reset clears the request toggle and the done synchronizer | resets | transmitter | 57,269 |
| pipeline 8 | no wait for the transmitter after a control reset | resets | transmitter | 49,060 |

Every variant fails within 3 s except messages 4 (47 s). The whole `make model` took 7 minutes. The figures
of a failing variant are those at its first error and change from run to run,
because the search runs on several threads.

```
messages-3-INCARNATIONS1: once: an operation of a datagram executes a second time
messages-7-INCARNATIONS1: swap: a swap leaves a bank selected that the host did not ask for
messages-8-INCARNATIONS1: block: the frames of one long block read come from different reads
pipeline-2-TX_RESETS0-CONTROL_RESETS0: ownership: the writer overwrites a frame that the reader has not released
pipeline-6-KINDS1: transmitter: a reply is sent that the engine has not handed over
```

## Findings

**The control reset must end the session.** With the engine in the control
domain, a control reset now hits a datagram in the middle of its operations.
In the old bank `S` survived a control reset. Keeping `S` and `L` through it
now lets the repeat of the half-done datagram execute its write again
(variant 3). The fix is that the control reset clears `S`,
`L`, the nonce and the cache, so the repeat gets `NO_SESSION` and the host
sends its operations again in a new session. That is safe only because every
operation can be sent twice, which is what the named swap and the arm's count
give (variant 7).

**The handshake to the transmitter must survive a reset of either side.** The
first engine model used a four-phase request and acknowledge. So that a
request the engine had already dropped would not be served again, the
transmitter came out of its reset with the acknowledge asserted. The model
then failed on the transmitter property: the engine took that acknowledge for
the answer to a header-only reply that it posted right after the reset,
dropped the request unserved, and the transmitter later served it from its
stale synchronizer while the engine rewrote the header-only slot. We replaced
the handshake with a toggle pair that, like the slot pointers, only the
power-on reset clears. Clearing the toggles on an eth_tx reset or on a control
reset fails again (variants 6 and 7). A transmitter cut short by its reset
sends the same reply again whole.

**After a control reset the engine must wait for the transmitter.** The reset
returns the cache choice to buffer 0, so the first reply after it is built in
buffer 1, which may be the old cache still on its way out (variant 8). It
shows only for an open right after the reset, since every other datagram then
gets a header-only reply.

**The eth_rx rule and the read-back check hold.** Restarting the writer's
pointer at the reader's pointer, the old resynchronization, hands the slot in
the engine's hand back to the writer (variant 2). Executing during the checksum
pass, or trusting a zero checksum, executes a spoilt word (variants 3 and 4).

| Model | Before | After |
|---|---|---|
| message model | once fails with the control reset keeping `S` and `L` (variant 3) | pass (variant 0, both cuts) |
| engine model, four-phase handshake, acknowledge asserted after an eth_tx reset | transmitter fails | replaced by toggles |
| engine model, toggles cleared by the domain resets | transmitter fails (variants 6, 7) | pass (variant 0, three cuts) |

## Not checked

Several requests in flight, tables and coefficients, the pending state of a
swap, a long block read beside other operations, sequence wrap and the power
cycle are not modelled. The refusal of a table write sent again after a
control reset, which the interface specification warns about, is argued and
not checked. The engine model has no open (a good datagram with sequence 1
stands for one while no session is open), no ARP or ICMP traffic, and the
eth_rx reset meets spoilt frames only without the other two resets. In every
cut a reset that is still to come can rescue a stuck engine or host, so the
liveness runs without the control reset are the ones that show progress. The
liveness properties are rumur's (a good state stays reachable, no fairness).

The case files in `tests/cases/protocol` that need new testbench steps (`reset
control`, `reset eth_rx`, `reset D during`, `swap`, `block:POST_MORTEM`,
`checksum=zero`, `upset=payload`, `frames`, `malformed`, `none` and `A|B`) are
not yet understood by `tests/eth/tb_register_path.sv`, and the register path
RTL still runs the engine in eth_tx, so those cases fail until both follow.

## After this run

The figures above were made before a zero UDP checksum became a silent drop.
With that rule in `pipeline.m`, `make model` was run again. All five correct
cuts passed (the pipeline's cut `TX_RESETS=0 CONTROL_RESETS=0` with 244,520
states in 44 s), the eight message variants failed as intended, and broken
variant 1 of the pipeline (header-only reply written while the transmitter is
busy) no longer failed within 300 s, either in the cut `TX_RESETS=0 CONTROL_RESETS=0`, in the
cut `KINDS=1` or without a cut, so `make model` stops at that variant and pipeline variants 2 to 8 were not
rerun. The case
`header-reply-waits` keeps its generated trace with its last expectation
changed by hand from `malformed` to `none`.
