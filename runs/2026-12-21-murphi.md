# Register protocol model check

We checked the register protocol in two Murphi models before the register path
is written. The message model has one host, a lossy network and the unit, and
checks the rules of the interface specification, section Sessions and ordering.
The pipeline model runs the register engine in the eth_tx domain cycle by cycle
and checks the reply buffers and the transmitter. Both run with rumur
v2025.02.02 and gcc 12.4 on 15 threads:

```
make model          # both models and every variant, about 8 minutes
make model-cases    # rewrites tests/cases/protocol from the traces it left
```

`formal/murphi/run.sh MODEL VARIANT EXPECT` runs one model. It copies the model
into `build/murphi` with the `VARIANT` constant set, runs
`rumur --deadlock-detection stuck`, compiles with `gcc -O2 -mcx16` and fails on a
missing tool, a run longer than 300 s, a verifier without a summary, an error in
a model that must pass, or a variant that passes or fails on another property.

The protocol as described fails in both models, in two places. The session number that
the engine reads can be stale after an eth_tx reset and after an open, and the
transmitter can send a reply whose buffer has been rewritten. With the two fixes
below both models pass.

## Message model

`formal/murphi/messages.m`. The host opens a session, then issues writes, reads
of `mute_count` and arms, one request at a time, and retransmits until it gets a
reply. The network holds up to two requests and two replies and loses,
duplicates and reorders them. The unit applies the rules in order and keeps
`S`, `L`, the open nonce, the cached reply, one plain register and the mute-event
count. The eth_tx reset, the mute event and the host restart can happen at any
time. Ghost variables record who owns each session, the last acknowledged write,
the last executed request and the mute count that each host incarnation has read.

| Parameter | Value |
|---|---|
| Sequence numbers per host incarnation | 1 to 4 (the open takes one) |
| Session numbers | 1 to 3 |
| Host incarnations | 2 (one restart) |
| eth_tx resets | 1 |
| Mute events | 1 |
| Datagrams in flight | 2 requests and 2 replies |

| Property | Check |
|---|---|
| ownership | a request executes only in the newest session of the newest host incarnation that has opened one, and never after an eth_tx reset ended that session |
| order | executed sequence numbers strictly increase within a session |
| data | the register holds the last acknowledged write or a later write of the same host (invariant), and no write older than the register's writer executes |
| arm | an arm executes only if the mute count equals the count that its host incarnation last read |
| unexpected messages | `error` when the host gets a reply to a request it never sent, a reply of the wrong kind, a refused open, a refused read or write, or `STALE` for its outstanding request, and when the unit gets an open with a session field |
| deadlock | rumur stuck check (a finished host keeps a no-op rule) |
| liveness | `host can finish`: from every reachable state a state is reachable in which the host has finished, or the model has used up its session numbers |

| Variant | Model | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| 0 | rules as written, `S` reads 0 from the eth_tx reset on | pass | 24,911,420 | 204,274,137 | 117 s |
| 1 | broken: a request with `q < L` executes | order fails | 6,401 | 23,371 | 0 s |
| 2 | broken: the arm ignores the count | arm fails | 10,564 | 43,234 | 0 s |
| 3 | rules as written, the control domain clears `S` some cycles after the eth_tx reset | ownership fails | 1,393 | 4,785 | 0 s |
| 4 | broken: an open with another nonce is ignored while a session is open | liveness fails | 5,767,151 | 46,430,286 | 43 s |
| 5 | rules as written, stops at a delayed open that ends its own host's session | witness found | 166 | 452 | 0 s |

For a failing variant the figures are those at the first error, and they change
from run to run because the search runs on several threads.

Both restarts are covered. The host restarts and numbers from 1 again while the
unit holds `L` up to 4, and the new open sets `L` to 1 as rule 1 says. The
eth_tx reset happens with a delayed copy of an older write still in flight, and
that copy gets `NO_SESSION`.

The model leaves out several requests in flight, more than one operation per
datagram, operations in an open, `MALFORMED`, sequence wrap, the power cycle, a
reset of the control domain (`NOT_READY`) and the register values themselves (a
write is known by its session and sequence number).

## Pipeline model

`formal/murphi/pipeline.m`. One rule fires per cycle. Its parameters are the
datagram that the receive path completes in that cycle (or none), whether the
control domain acknowledges, whether the synchronized copy of `S` updates and
whether the MAC takes the next reply word. The engine goes through PARSE, a wait
for the transmitter, EXECUTE (header word, then one operation over the
request/acknowledge crossing) and COMMIT. Each reply word carries the session,
sequence and result of its datagram, and every send request carries the reply
that the rules decided for it. For a repeat that is the reply of `L` at the time
of the decision.

| Parameter | Value |
|---|---|
| Sequence numbers | 1 to 3 |
| Session numbers | 1 to 2 |
| Receive buffer | 2 datagrams, a full buffer drops the datagram |
| Reply length | 2 words in the two reply buffers, 1 word in the header-only buffer |
| Transmitter | any number of cycles per word, one gap cycle between replies |
| Transmitter request queue (as written) | 2, a request that finds it full is dropped |

| Property | Check |
|---|---|
| transmitter | every word sent belongs to the reply decided for that send (no mixed buffers, and a repeat gets exactly the reply of `L`) |
| ownership | a datagram that executes or is answered from the cache carries the control domain's current `S` |
| liveness | `engine returns to idle`: from every reachable state the engine can reach IDLE or PARSE |

| Variant | Model | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| 2 | both fixes | pass | 189,753 | 15,180,240 | 70 s |
| 0 | as written | transmitter or ownership fails | 12,122 | 235,040 | 0 s |
| 3 | session fix only | transmitter fails | 54,223 | 2,049,520 | 1 s |
| 4 | transmitter fix only | ownership fails | 86,964 | 3,821,920 | 2 s |
| 6 | as 3, header-only replies carried in the send request | transmitter fails | 1,391,934 | 62,570,720 | 38 s |
| 7 | as 2, COMMIT waits only while the cache is read | transmitter fails | 476,072 | 28,623,920 | 15 s |
| 1 | broken: COMMIT never waits | transmitter fails | 173,146 | 9,336,240 | 5 s |
| 5 | broken: COMMIT waits for a send request that never comes | liveness fails | 16,640 | 1,331,200 | 12 s |

Most of the pipeline's run time is rumur proving the liveness property. The
model leaves out the eth_tx reset, the host nonce (one host), block reads and
more than one operation, reply lengths beyond two words, and ARP and ICMP
replies, which share the transmitter in the design.

To see that the passing runs are not vacuous, we ran throwaway copies of the
correct models with one extra assertion each, and every one of them failed, so
these situations are reached: an arm that executes after a mute event, an arm
that is refused, a restarted host opening with `q` = 1 while `L` is 3 or more, a
delayed copy of an executed write arriving after the eth_tx reset, the
transmitter sending the cache while the next datagram executes, and a repeat
decided while the transmitter is still in its gap. These copies are not kept.

## Findings

**The engine can read an old `S`.** The rules say an eth_tx reset ends the
session, and the control domain clears `S` once it sees that reset through its
synchronizers. Until then the engine runs with `L` = 0 and the old `S`, so any
request of the old session with `q` above 0 executes after its session has ended
(message variant 3), and a delayed copy of a write that had already executed
would execute again. The same
lag exists after an open, because PARSE reads a synchronized copy of the
control domain's `S` and the next datagram can be parsed before that copy
changes (pipeline variant 4). A request of the previous session then gets the
new session's cached open reply, or executes. The fix is to keep `S` in the
eth_tx domain beside `L` and the open nonce. The eth_tx reset clears it and COMMIT
of an open writes it with the number that came back on the acknowledge, so PARSE
never depends on a synchronizer. The control domain keeps the counter and a
copy of `S` for the `session` register.

```
messages-3: ownership: a request of an ended session or an earlier host executes
pipeline-4: ownership: a request of an ended session is answered from the cache
```

**A queued reply can be rewritten.** The text does not say what happens when a
reply is decided while the transmitter is still sending. With a request queue in
front of the transmitter three things go wrong. A second header-only reply
overwrites the header-only buffer while the first is still being sent (pipeline
variant 3). A COMMIT waits only while the transmitter reads the cache, so it
swaps while an earlier reply is still queued or in the gap between frames, and
the next EXECUTE writes into the buffer that the queued reply names (variants 6
and 7). The fix is that every reply decision, COMMIT included, waits until the
transmitter has no reply in progress or pending. The stall that the text states
is then widened from "reading the cache" to "busy". The next datagram can still
be parsed and executed into the build buffer while a reply goes out, so only its
COMMIT waits, for at most one longest reply (7.92 us).

```
pipeline-3: transmitter: a word that is not part of the decided reply is sent
pipeline-7: transmitter: a word that is not part of the decided reply is sent
```

| Model | Before the fixes | After |
|---|---|---|
| message model | ownership fails (variant 3) | pass (variant 0) |
| pipeline model | ownership and transmitter fail (variants 0, 3, 4) | pass (variant 2) |

**A delayed open ends the live session.** Rule 1 starts a new session for any
open that is not an exact repeat of the current one, so a delayed copy of the
host's own earlier open ends its session (message variant 5). Nothing unsafe
follows, but the host gets `NO_SESSION` and cannot tell whether its outstanding
request executed, so it must read back before repeating a write or an arm. We
keep the rule, because a restarted host must always be able to take over.
Variant 4 shows what ignoring foreign opens does: a delayed open of the dead
incarnation takes the session after an eth_tx reset and the restarted host is
locked out. Answering an open with the stored nonce and `q < L` as `STALE` would
remove the disruption, but it needs hosts that never number a reopen downward,
and it was not modelled.

## Decisions for the specification

- A reply to a data request is matched by its session and sequence fields,
  because the request's nonce is 0. A `STALE` or `NO_SESSION` reply copies the
  request's session field, which the interface specification leaves open ("the
  session"). An open reply is matched by its nonce and sequence.
- A host keeps one request outstanding and retransmits it unchanged. After
  `NO_SESSION` it opens again with the same nonce and the next sequence number.
  A restarted host uses a nonce that no earlier incarnation used and numbers from
  1. Data requests must be numbered above the open, because a request with the
  open's number gets a copy of the open reply (rule 3).
- The eth_tx reset sets `L` to 0 and the open nonce to 0 and empties the cache,
  and `S` reads 0 from the first cycle after it (first finding).
- A reply decision waits for an idle transmitter, so nothing is ever dropped
  for a busy transmitter (second finding). A full receive buffer drops the
  datagram, which the host sees as a lost request.
- When the model runs out of session numbers, a further open is dropped. This
  only bounds the model.

## Not checked

Several requests in flight were not modelled. With them, a reordered pair turns
the earlier request into `STALE`, and a host that reissues it under a new number
reorders its writes. The readout figures in the specification assume requests in
flight, so the host rules for that case are still open. The liveness properties
are rumur's (a good state stays reachable, no fairness), and the message model
excuses a host that is stuck only because the session numbers ran out. The
verifier searches on several threads, so the counterexample of a failing
variant, and with it the case file, can differ from run to run. Variant 0 of the
pipeline reports whichever of its two faults it meets first, so it has no case
file. Note that in rumur v2025.02.02 a `for` loop whose upper bound is below
its lower bound at run time still runs its body once, so the models use
`while` loops where a range can be empty.
