#!/usr/bin/env python3
"""Turn a rumur counterexample trace into a protocol test case."""

import argparse
import re
import sys

SLOTS = 2
POINTERS = 2 * SLOTS
KINDS = ["GOOD", "SPOILT", "BLIND"]


def read_trace(path):
    text = open(path).read()
    start = text.find("error trace for the error")
    if start < 0:
        start = text.find("liveness property")
    if start < 0:
        sys.exit(f"{path}: no counterexample trace")
    end = text.find("End of the error trace", start)
    body = text[start:end if end > 0 else len(text)]

    steps = []
    for block in body.split("----------"):
        lines = [line.strip() for line in block.strip().splitlines() if line.strip()]
        header = next((line for line in lines
                       if line.startswith("Rule ") or line.startswith("Startstate ")), None)
        if header is None:
            continue
        state = {}
        for line in lines:
            name, colon, value = line.rpartition(":")
            if colon and not line.startswith(("Rule ", "Startstate ")):
                state[name] = value.strip()
        steps.append((header, state))
    if not steps:
        sys.exit(f"{path}: empty trace")
    return steps


def rule_parameters(header):
    return dict(re.findall(r"(\w+): (\w+)", header))


class Unit:
    """The rules as the unit must apply them, used for the expected replies."""

    def __init__(self):
        self.session = 0
        self.counter = 0
        self.last = 0
        self.open_nonce = 0
        self.cache = None
        self.cache_block = False
        self.mute_count = 0
        self.frozen = False

    def control_reset(self):
        self.session = 0
        self.last = 0
        self.open_nonce = 0
        self.cache = None
        self.cache_block = False

    def mute(self):
        self.mute_count += 1
        self.frozen = True

    def block_read(self):
        return "frames" if self.frozen else "refused"

    def datagram(self, session, sequence, is_open, nonce, operation, checksum=True):
        """Returns the expected reply and whether the datagram executes operations."""
        if not checksum:
            return "none", False
        if is_open:
            if self.session and nonce == self.open_nonce and sequence == self.last:
                return f"copy:{self.cache}", False
            self.counter += 1
            self.session = self.counter
            self.open_nonce = nonce
            self.last = sequence
            self.cache = f"open:{self.session}"
            self.cache_block = False
            return self.cache, False
        if session != self.session or self.session == 0:
            return "no_session", False
        if sequence == self.last:
            if self.cache_block:
                return self.block_read(), False
            return f"copy:{self.cache}", False
        if sequence < self.last:
            return "stale", False

        kind, _, argument = operation.partition(":")
        if kind == "read":
            result = f"read:{self.mute_count}"
        elif kind == "block":
            result = self.block_read()
        elif kind == "write" and argument.startswith("ARM:"):
            armed = int(argument[4:].split(",")[0], 0) == self.mute_count
            result = "done" if armed else "refused"
            if armed:
                self.frozen = False
        else:
            result = "done"
        self.last = sequence
        self.cache_block = result == "frames"
        self.cache = None if self.cache_block else result
        return result, True


def operation_text(state, slot, session, sequence):
    kind = state[f"{slot}.operation"]
    if kind == "NONE":
        return "none"
    if kind == "LOAD":
        return f"write:SCRATCH:0x{session:02x}{sequence:02x},swap:{state[f'{slot}.bank']}"
    if kind == "READ":
        return "read:MUTE_COUNT"
    if kind == "ARM":
        return f"write:ARM:{state[f'{slot}.count']}"
    return "block:POST_MORTEM"


def datagram_text(session, sequence, is_open, nonce, operation, extra=""):
    flags = "open" if is_open else "-"
    return (f"datagram session={session} sequence={sequence} flags={flags} "
            f"nonce={nonce} ops={operation}{extra}")


def messages_case(steps):
    unit = Unit()
    lines = []
    in_hand = None
    previous = None
    for header, state in steps:
        parameters = rule_parameters(header)
        if header.startswith('Rule "unit receives"'):
            slot = f"requests[{parameters['index']}]"
            session = int(previous[f"{slot}.session"])
            sequence = int(previous[f"{slot}.sequence"])
            is_open = previous[f"{slot}.open"] == "true"
            nonce = int(previous[f"{slot}.nonce"])
            operation = operation_text(previous, slot, session, sequence)
            fields = (session, sequence, is_open, nonce, operation)
            expect, executes = unit.datagram(*fields)
            lines.append([datagram_text(*fields), expect])
            # a write and a swap take two steps of the engine, so resets can fall between them
            if executes and operation.startswith("write:SCRATCH"):
                in_hand = (lines[-1], fields)
        elif header.startswith('Rule "engine continues"'):
            in_hand = None
        elif header.startswith('Rule "control reset"'):
            # The testbench places a plain reset after the last reply, when the
            # datagram has been released, so only a reset during it is handled again.
            unit.control_reset()
            if in_hand is not None:
                line, fields = in_hand
                line[1] = unit.datagram(*fields)[0]
                lines.append(["reset control during"])
            else:
                lines.append(["reset control"])
            in_hand = None
        elif header.startswith('Rule "eth_rx reset"'):
            lines.append(["reset eth_rx during" if in_hand is not None else "reset eth_rx"])
        elif header.startswith('Rule "mute event"'):
            unit.mute()
            lines.append(["event mute"])
        previous = state
    return [line[0] if len(line) == 1 else f"{line[0]} expect={line[1]}" for line in lines]


def pipeline_case(steps, sequences):
    frames = []
    events = []
    committed = []
    previous = None
    cycle = 0
    for header, state in steps:
        if header.startswith('Rule "clock"') and previous is not None:
            parameters = rule_parameters(header)
            reset = int(parameters["reset"])
            if previous["s.writing"] == "false" and state.get("s.writing") == "true":
                arrival = int(parameters["arrival"])
                frames.append({"sequence": (arrival - 1) % sequences + 1,
                               "kind": KINDS[(arrival - 1) // sequences],
                               "cycle": cycle, "committed": False})
                events.append(("frame", len(frames) - 1))
            commits = (previous["s.writing"] == "true" and parameters["ether"] == "true"
                       and previous["s.next_word"] == "1")
            if commits:
                frame = next(f for f in frames if not f["committed"] and "lost" not in f)
                frame["committed"] = True
                committed.append(frame)
            elif reset == 1 and previous["s.writing"] == "true":
                open_frames = [f for f in frames if not f["committed"] and "lost" not in f]
                if open_frames:
                    open_frames[-1]["lost"] = True
            if reset:
                name = {1: "eth_rx", 2: "eth_tx", 3: "control"}[reset]
                events.append(("reset", name, cycle, previous["s.stage"],
                               int(previous["s.released"])))
            cycle += 1
        previous = state

    # the testbench sends every frame whole, so one still being written when the trace stops is committed
    for frame in frames:
        if not frame["committed"] and "lost" not in frame:
            frame["committed"] = True
            committed.append(frame)

    # the engine handles committed frames in order, a control reset ends the session
    unit = Unit()
    lines = [datagram_text(0, 0, True, 1, "none") + " expect=" + unit.datagram(0, 0, True, 1, "none")[0]]
    handled = 0
    released = 0
    for event in events:
        if event[0] == "reset":
            _, name, at, stage, pointer = event
            if name == "control":
                while released != pointer and handled < len(committed):
                    frame = committed[handled]
                    frame["expect"] = expectation(unit, frame)
                    handled += 1
                    released = (released + 1) % POINTERS
                if handled < len(committed) and stage not in ("IDLE", "START"):
                    frame = committed[handled]
                    before = expectation(unit, frame)
                    if stage != "RELEASE":
                        unit.control_reset()
                        frame["expect"] = f"{before}|{expectation(unit, frame, again=True)}"
                    else:
                        frame["expect"] = before
                    handled += 1
                    released = (released + 1) % POINTERS
                unit.control_reset()
    while handled < len(committed):
        committed[handled]["expect"] = expectation(unit, committed[handled])
        handled += 1

    # The testbench cannot cut a frame, so one that a reset cut in the trace is left out.
    for event in events:
        if event[0] == "frame" and "lost" in frames[event[1]]:
            continue
        if event[0] == "frame":
            frame = frames[event[1]]
            extra = ""
            if frame["kind"] == "BLIND":
                extra = " checksum=zero upset=payload"
            elif frame["kind"] == "SPOILT":
                extra = " upset=payload"
            expect = frame.get("expect", "none")
            if frame.get("open"):
                text = datagram_text(0, 1, True, 1, "none", f" cycle={frame['cycle']}")
            else:
                text = datagram_text(1, frame["sequence"], False, 0, "read:MUTE_COUNT",
                                     f"{extra} cycle={frame['cycle']}")
            lines.append(f"{text} expect={expect}")
        else:
            lines.append(f"reset {event[1]} cycle={event[2]}")
    return lines


def expectation(unit, frame, again=False):
    if frame["kind"] == "SPOILT":
        return "none"
    # the model stands a good datagram with sequence 1 for an open while no session is open
    if not again and unit.session == 0 and frame["kind"] == "GOOD" and frame["sequence"] == 1:
        frame["open"] = True
        return unit.datagram(0, 1, True, 1, "none")[0]
    return unit.datagram(1, frame["sequence"], False, 0, "read:MUTE_COUNT",
                         checksum=frame["kind"] == "GOOD")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", choices=["messages", "pipeline"])
    parser.add_argument("trace")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--sequences", type=int, default=2,
                        help="SEQUENCE_MAX of the engine model run")
    arguments = parser.parse_args()

    steps = read_trace(arguments.trace)
    if arguments.model == "messages":
        lines = messages_case(steps)
    else:
        lines = pipeline_case(steps, arguments.sequences)
    if not any(line.startswith("datagram") for line in lines):
        sys.exit(f"{arguments.trace}: trace delivers no datagram")

    with open(arguments.output, "w") as output:
        output.write(f"# {arguments.title} (generated by formal/murphi/trace_to_case.py"
                     f" from {arguments.source})\n")
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
