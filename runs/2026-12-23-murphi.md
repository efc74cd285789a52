# Register protocol model check, datagram in hand across a control reset

The register engine now keeps the datagram in hand through a control reset.
The datagram stays in the receive buffer and is handled again after the reset,
so it gets `NO_SESSION` (an open starts a new session), and its own reply is
lost unless it was committed before the reset. The message model still dropped
that datagram at the reset, so the case it gave for variant 3 expected no reply
(or `done`) where the unit sends `NO_SESSION`, and `control-reset-ends-session`
was a known miss. We brought the message model to the new rule and ran both
models again with rumur v2025.02.02 and gcc 12.4 on 2 threads
(`MURPHI_THREADS=2`, which is now the default of `formal/murphi/run.sh`):

```
make model          # every cut and variant, 7 min 45 s
make model-cases    # rewrites tests/cases/protocol from the traces it left
```

The times are not comparable with the earlier records, which used 4 and 15
threads.

## What changed in the message model

A datagram is now in hand from the moment the unit takes it until a new rule,
`engine releases`, frees its slot. That holds for every datagram, also one that
gets `NO_SESSION`, `STALE` or the cache, because the engine releases a slot
only after it has posted the reply. The unit takes no other datagram while one
is in hand. The control reset clears `S`, `L`, the nonce and the cache as
before, and then handles the datagram in hand again through the same rules.
The datagram in hand is always the first thing the engine handles after a
reset, and nothing else in the model depends on the cycles in between, so we
handle it inside the reset rule.

Two reductions keep the state count down. A datagram that has been decided
keeps only its header, since a second handling can only answer it by its
session, sequence and nonce. Once the one control reset of the model has
happened, the slot is released at once, because holding it can no longer
change anything. The first version without these had 6,630,732 states in the
datagram cut instead of 2,897,960.

Variant 3 now keeps `S`, `L` and the cache through the reset, and the datagram
in hand executes again in the same session, which fails on `once`. The new
variant 9 resumes the datagram in hand where it stopped, instead of handling it
again from the start, and its swap then executes in the ended session, which
fails on `ownership`.

```
messages-3-INCARNATIONS1: once: an operation of a datagram executes a second time
messages-9-INCARNATIONS1: ownership: a request of an ended session or an earlier host executes
```

The engine model needed no change. It already keeps `released` through the
control reset, so the slot in the engine's hand is read again from START,
committed or not.

## Cuts

The restart cut of the message model (`BLOCK_READS=0 SWAPS=0`) passed with
42,393,724 states in 439 s on 2 threads, which is over five minutes, so it now
runs as two cuts:

| Cut | Settings | Leaves out |
|---|---|---|
| sessions | `BLOCK_READS=0 SWAPS=0 MUTE_EVENTS=0` | swaps, long block reads, the mute event and with it every refused arm |
| arms | `BLOCK_READS=0 SWAPS=0 SEQUENCE_MAX=3` | swaps, long block reads, a fourth sequence number, so `L` never exceeds 3 when the restarted host opens |
| datagrams | `INCARNATIONS=1` | the host restart |

Variants 4 and 5 run in the sessions cut. Together the two restart cuts still
cover a restart with `L` at 4 and an arm refused after a mute with a restart,
but not both in one run.

Engine variant 1 (header-only slot written while the transmitter is busy) no
longer failed after the zero UDP checksum became a silent drop. In this run it
finished without an error in the receive cut, with the same 244,520 states as
variant 0. With two sequence numbers, no control reset and no `MALFORMED`
reply, every header-only reply in that cut is `STALE` for sequence 1, so a
rewrite of the slot writes the word it already holds and the transmitter check
cannot see it. Three sequence numbers give two different
`STALE` replies. With every frame kind that cut did not finish within 300 s,
so variant 1 now runs in a cut of its own with good frames only.

| Cut | Settings | Leaves out |
|---|---|---|
| resets | `KINDS=1` | spoilt and zero-checksum frames |
| receive | `TX_RESETS=0 CONTROL_RESETS=0` | the eth_tx and control resets |
| stale | `KINDS=1 TX_RESETS=0 CONTROL_RESETS=0 SEQUENCE_MAX=3` | spoilt and zero-checksum frames, the eth_tx and control resets |
| liveness | `KINDS=1 CONTROL_RESETS=0` | spoilt and zero-checksum frames, the control reset |

## Results

| Run | Cut | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| messages 0 | sessions | pass | 9,613,706 | 86,035,998 | 87 s |
| messages 0 | arms | pass | 6,249,245 | 57,498,756 | 58 s |
| messages 0 | datagrams | pass | 2,897,960 | 27,330,780 | 32 s |
| pipeline 0 | resets | pass | 151,632 | 4,007,472 | 32 s |
| pipeline 0 | receive | pass | 244,520 | 10,269,840 | 63 s |
| pipeline 0 | stale | pass | 70,446 | 1,690,704 | 11 s |
| pipeline 0 | liveness | pass | 44,148 | 1,010,064 | 8 s |

| Variant | Broken rule | Cut | Fails on | States | Rules fired | Time |
|---|---|---|---|---|---|---|
| messages 1 | a request with `q < L` executes | datagrams | order | 36,492 | 180,984 | 0 s |
| messages 2 | the arm ignores the count | datagrams | arm | 4,971 | 29,016 | 0 s |
| messages 3 | a control reset keeps `S`, `L` and the cache | datagrams | once | 409 | 1,705 | 0 s |
| messages 4 | an open with another nonce is ignored | sessions | liveness | 1,679,517 | 14,828,293 | 18 s |
| messages 5 | rules as written, stops at a duplicate open | sessions | witness | 738 | 2,536 | 0 s |
| messages 6 | an eth_rx reset starts the datagram in hand again | datagrams | once | 674 | 2,375 | 0 s |
| messages 7 | a swap toggles the bank | datagrams | swap | 182,622 | 1,242,217 | 0 s |
| messages 8 | a long block read of recording data executes | datagrams | block | 17,868 | 88,685 | 0 s |
| messages 9 | the datagram in hand resumes after a control reset | datagrams | ownership | 1,685 | 7,960 | 0 s |
| pipeline 1 | the header-only slot is written without waiting | stale | transmitter | 25,582 | 516,928 | 2 s |
| pipeline 2 | an eth_rx reset restarts the writer at the reader's pointer | receive | ownership | 385 | 6,190 | 0 s |
| pipeline 3 | the operation executes during the checksum pass | receive | check | 279 | 3,052 | 0 s |
| pipeline 4 | a zero UDP checksum is trusted | receive | check | 5,375 | 129,360 | 1 s |
| pipeline 5 | COMMIT waits for a busy transmitter | liveness | liveness | 508 | 12,192 | 1 s |
| pipeline 6 | an eth_tx reset clears the done toggle and the request synchronizer | resets | transmitter | 18,590 | 419,220 | 2 s |
| pipeline 7 | a control reset clears the request toggle and the done synchronizer | resets | transmitter | 28,170 | 587,772 | 2 s |
| pipeline 8 | no wait for the transmitter after a control reset | resets | transmitter | 21,956 | 502,008 | 1 s |

The figures of a failing variant are those at its first error and change from
run to run, because the search runs on two threads.

To see that the new paths are reached, we ran throwaway copies of the
datagram cut with one extra assertion each, and each failed: an open handled
again after the reset, a read that had executed and committed its reply
handled again, and a half-executed write and swap handled again. These copies
are not kept.

## Cases

`make model-cases` rewrote 13 of the 21 case files. Only three of the changes
come from the new rule or the new cut, and we kept those:

| Case | Change | test-eth |
|---|---|---|
| `control-reset-ends-session` | the datagram in hand expects `no_session` instead of `none\|done`, and the host's repeat is gone | pass |
| `swap-names-bank` | the repeat of the write and swap after the reset is gone, because in the trace the datagram handled again sends the host to a new open | pass |
| `header-reply-waits` | generated from variant 1 in the stale cut (two `STALE` replies behind a busy transmitter), no longer edited by hand | pass |

The other ten (`arm-after-mute`, `block-read-frozen`, `check-before-execute`,
`duplicate-open`, `engine-finishes-across-eth-rx-reset`,
`eth-rx-reset-keeps-committed`, `eth-tx-reset-resends`, `open-after-restart`,
`stale-duplicate` and `zero-checksum-refused`) only got another first
counterexample. Four come from the engine model, which did not change, and
none of the six message-model traces has a datagram in hand at a control
reset. We kept their committed versions. With all 13 files rewritten,
`test-eth` gave 61 passed and 1 failed, because the new `stale-duplicate`
trace has no long block read, and taking it would have replaced a known miss
by a case that passes.

The converter was changed in three places. A datagram that a `reset control
during` meets now expects the reply it gets without a session. A plain `reset
control` is placed by the testbench after the last reply, when the slot has
been released, so the converter does not handle anything again there, even
where the trace reset a committed datagram that was still in hand. A frame
that a reset cut short in an engine-model trace is left out, because the
testbench sends every frame whole. The first `header-reply-waits` from the new
trace still listed such a frame with `none`, the unit answered the whole frame
the testbench sent, and the case failed with three replies left over. Finally
a zero UDP checksum now expects no reply instead of `MALFORMED`.

| `test-eth` | Before | After |
|---|---|---|
| `protocol_case_control-reset-ends-session` | fails, `expected none\|done, got 1 frames` (result 2, `NO_SESSION`) | pass |
| total | 59 passed, 3 failed | 60 passed, 2 failed |

The two failures left are `block-read-frozen` and `stale-duplicate`, which need
long block reads.

## Not checked

The engine model keeps every committed frame through a control reset, while
the RTL drops the frames behind the datagram in hand and those that arrive
during the reset. The message model reaches the same outcome through its lossy
network, but the engine model does not check the resynchronization itself. The
testbench cannot place a control reset between the commit of a reply and the
release of its slot, so the second reply (`NO_SESSION`, or a second open
session) that the unit then sends is seen only in the model. The verifier
still searches on several threads, so the case files of a rerun will differ
again. Running the failing variants on one thread would fix their traces. The
rest of the list in the record of 2026-12-22 still applies.
