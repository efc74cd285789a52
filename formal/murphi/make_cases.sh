#!/bin/sh
# Rewrite the protocol test cases from the counterexample traces of the model variants
set -eu

logs=$1
cases=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$cases"

convert() {
  python3 "$here/trace_to_case.py" "$1" "$logs/$1-$2.log" "$cases/$3.txt" \
    --source "$1.m variant $2" --title "$4" ${5:+--sequences $5}
}

sessions=BLOCK_READS0-SWAPS0-MUTE_EVENTS0
datagrams=INCARNATIONS1
resets=KINDS1
receive=TX_RESETS0-CONTROL_RESETS0
stale=KINDS1-TX_RESETS0-CONTROL_RESETS0-SEQUENCE_MAX3
liveness=KINDS1-CONTROL_RESETS0

convert messages 1-$datagrams stale-duplicate \
  "A delayed duplicate below L gets STALE and executes nothing"
convert messages 2-$datagrams arm-after-mute \
  "An arm that carries a count read before a mute event is refused"
convert messages 3-$datagrams control-reset-ends-session \
  "A control reset in the middle of a datagram ends the session, and the datagram in hand is handled again and gets NO_SESSION"
convert messages 4-$sessions open-after-restart \
  "A delayed open of an earlier host takes the session after a control reset, and the live host gets NO_SESSION"
convert messages 5-$sessions duplicate-open \
  "A delayed duplicate of the host's own open ends its current session"
convert messages 6-$datagrams engine-finishes-across-eth-rx-reset \
  "An eth_rx reset between the write and the swap of a committed datagram changes nothing"
convert messages 7-$datagrams swap-names-bank \
  "A swap sent again in a new session selects the bank it names and changes nothing"
convert messages 8-$datagrams block-read-frozen \
  "A long block read is refused while the post-mortem buffer records, and a repeat reads the frozen data again"

convert pipeline 1-$stale header-reply-waits \
  "A header-only reply decided while the transmitter is busy reaches the host whole" 3
convert pipeline 2-$receive eth-rx-reset-keeps-committed \
  "An eth_rx reset loses only the frame being written, and the datagram in hand and those waiting are answered"
convert pipeline 3-$receive check-before-execute \
  "A datagram spoilt in the byte path is dropped by the read-back check and nothing executes"
convert pipeline 4-$receive zero-checksum-refused \
  "A datagram with a zero UDP checksum is dropped without a reply and nothing executes"
convert pipeline 5-$liveness engine-finishes \
  "The engine finishes every datagram whatever the transmitter is doing"
convert pipeline 6-$resets eth-tx-reset-resends \
  "A reply cut short by an eth_tx reset is sent again whole and the next reply is not held up"
convert pipeline 7-$resets control-reset-handshake \
  "A control reset while a reply is being sent lets that reply finish before any buffer is rewritten"
convert pipeline 8-$resets control-reset-waits \
  "After a control reset the engine waits for the transmitter before it builds a reply"
