# Register protocol cases

Each file is one counterexample of the Murphi models in `formal/murphi`, written
out as the traffic that the unit sees. The first line says what the case shows.
Every further line is one step, taken in order from power-on:

| Line | Meaning |
|---|---|
| `datagram session=S sequence=Q flags=F nonce=N ops=OPS expect=E` | one request datagram, `F` is `open` or `-` |
| `reset eth_tx` | a reset of the eth_tx domain alone, released before the next line |
| `event mute` | one mute event from any cause (the mute count goes up by one) |

`ops` is `none`, `read:MUTE_COUNT`, `write:SCRATCH:VALUE` or `write:ARM:COUNT`.
`SCRATCH` stands for any plain read/write register and `MUTE_COUNT` and `ARM` for
the `mute_count` and `arm` registers of the interface specification, so the
testbench maps the names to addresses. Session numbers count from 1 after
power-on, exactly as the unit issues them.

`expect` is the reply that the unit must give when it follows the rules in the
interface specification, section Sessions and ordering:

| `expect` | Reply |
|---|---|
| `open:S` | open accepted, new session `S` |
| `done` | executed, operation status 0 |
| `read:V` | executed, read data `V` |
| `refused` | executed, operation status `REFUSED` |
| `stale` | result `STALE` |
| `no_session` | result `NO_SESSION` |
| `copy:X` | byte copy of the cached reply, which is `X` |

Cases from the pipeline model carry `cycle=C`, the cycle in which the receive
path marked the datagram complete. They only give the order and the crowding,
so the testbench sends them back to back and holds the transmitter busy with a
long reply (a block read of 224 words) at the start. A case from the message
model whose line follows `reset eth_tx` is sent in the first cycle after the
reset ends.
