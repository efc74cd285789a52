#!/bin/sh
# Rewrite the protocol test cases from the counterexample traces of the model variants
set -eu

logs=$1
cases=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$cases"

convert() {
  python3 "$here/trace_to_case.py" "$1" "$logs/$1-$2.log" "$cases/$3.txt" \
    --source "$1.m variant $2" --title "$4"
}

convert messages 1 stale-duplicate \
  "A delayed duplicate below L gets STALE and executes nothing"
convert messages 2 arm-after-mute \
  "An arm that carries a count read before a mute event is refused"
convert messages 3 reset-clears-session \
  "A request of the old session right after an eth_tx reset gets NO_SESSION"
convert messages 4 open-after-restart \
  "A delayed open of an earlier host takes the session after an eth_tx reset, and the live host gets NO_SESSION"
convert messages 5 duplicate-open \
  "A delayed duplicate of the host's own open ends its current session"

convert pipeline 1 commit-waits \
  "COMMIT never swaps the buffers under a reply that the transmitter still has to send"
convert pipeline 3 header-replies-back-to-back \
  "Header-only replies decided while the transmitter is busy each reach the host whole"
convert pipeline 4 session-after-open \
  "A request of the previous session right after an open gets NO_SESSION"
convert pipeline 5 engine-finishes \
  "The engine finishes every datagram whatever the transmitter is doing"
convert pipeline 6 replies-behind-busy-transmitter \
  "Replies queued behind a busy transmitter are sent whole when later datagrams commit"
convert pipeline 7 commit-reply-queued \
  "A committed reply queued behind a header-only reply is sent whole"
