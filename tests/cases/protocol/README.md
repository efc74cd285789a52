# Register protocol cases

Each file is one counterexample of the Murphi models in `formal/murphi`, written
out as the traffic that the unit sees. `make model-cases` rewrites the files
that the current models produce. `commit-waits`, `commit-reply-queued`,
`header-replies-back-to-back`, `replies-behind-busy-transmitter` and
`session-after-open` come from the first version of the engine model, which ran
the engine in the eth_tx domain. Their expected replies still follow the rules,
so they stay as ordinary traffic.

The first line says what the case shows. Every further line is one step, taken
in order from power-on:

| Line | Meaning |
|---|---|
| `datagram session=S sequence=Q flags=F nonce=N ops=OPS expect=E` | one request datagram, `F` is `open` or `-` |
| `reset D` | a reset of domain `D` alone (`control`, `eth_rx` or `eth_tx`), released before the next line |
| `reset D during` | the same, asserted after the previous datagram has been received whole and before its reply is sent |
| `event mute` | one mute event from any cause (the mute count goes up by one and the post-mortem buffer freezes) |

`ops` is `none` or a comma-separated list of `read:MUTE_COUNT`,
`write:SCRATCH:VALUE`, `write:ARM:COUNT`, `swap:BANK` and `block:POST_MORTEM`.
`SCRATCH` stands for any plain read/write register, `MUTE_COUNT`, `ARM` and
`swap` for the registers of the interface specification, and
`block:POST_MORTEM` for a long block read of the post-mortem buffer (more than
224 words, so several reply frames). The testbench maps the names to addresses.
Session numbers count from 1 after power-on, exactly as the unit issues them.

Two further fields mark frames that the testbench must damage. `checksum=zero`
sends the datagram with a UDP checksum of 0, and `upset=payload` flips one bit
of an operation word after the receive MAC has checked the FCS, so that only
the engine's checksum pass can see it.

`expect` is the reply that the unit must give when it follows the rules in the
interface specification, section Sessions and ordering:

| `expect` | Reply |
|---|---|
| `open:S` | open accepted, new session `S` |
| `done` | executed, every operation status 0 |
| `read:V` | executed, read data `V` |
| `refused` | executed, operation status `REFUSED` |
| `frames` | a long block read answered in several frames that all carry the same data |
| `stale` | result `STALE` |
| `no_session` | result `NO_SESSION` |
| `malformed` | result `MALFORMED` |
| `copy:X` | byte copy of the cached reply, which is `X` |
| `none` | no reply |
| `A\|B` | either, because it depends on whether the reset came before the commit |

Cases from the engine model carry `cycle=C`, the control cycle in which the
receive path started the frame, or in which a reset was asserted. They give
the order and the crowding only, so the testbench sends the datagrams back to
back, holds the transmitter busy with a long reply at the start, and places
each reset between the same two frames as the case. Their first datagram is an
open that is answered before the crowded part starts. A frame that a reset cut
short in the trace is left out, because the testbench sends every frame whole.
A case from the message model whose line follows `reset D` is sent in the first
cycle after the reset ends. A datagram that `reset control during` meets stays
in the receive buffer and is handled again after the reset, so its expectation
is the reply that it gets without a session (`no_session`).
