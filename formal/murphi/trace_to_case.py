#!/usr/bin/env python3
"""Turn a rumur counterexample trace into a protocol test case."""

import argparse
import re
import sys

SEQUENCE_MAX_PIPELINE = 3
RX_DEPTH = 2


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
                state[name] = value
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
        self.mute_count = 0

    def reset(self):
        self.session = 0
        self.last = 0
        self.open_nonce = 0
        self.cache = None

    def mute(self):
        self.mute_count += 1

    def datagram(self, session, sequence, is_open, nonce, operation):
        if is_open:
            if self.session and nonce == self.open_nonce and sequence == self.last:
                return f"copy:{self.cache}"
            self.counter += 1
            self.session = self.counter
            self.open_nonce = nonce
            self.last = sequence
            self.cache = f"open:{self.session}"
            return self.cache
        if session != self.session or self.session == 0:
            return "no_session"
        if sequence == self.last:
            return f"copy:{self.cache}"
        if sequence < self.last:
            return "stale"

        kind, _, argument = operation.partition(":")
        if kind == "read":
            result = f"read:{self.mute_count}"
        elif kind == "write" and argument.startswith("ARM:"):
            result = "done" if int(argument[4:], 0) == self.mute_count else "refused"
        else:
            result = "done"
        self.last = sequence
        self.cache = result
        return result


def operation_text(kind, session, sequence, count):
    if kind == "NONE":
        return "none"
    if kind == "WRITE":
        return f"write:SCRATCH:0x{session:02x}{sequence:02x}"
    if kind == "READ":
        return "read:MUTE_COUNT"
    return f"write:ARM:{count}"


def datagram_line(unit, session, sequence, is_open, nonce, operation, extra=""):
    expect = unit.datagram(session, sequence, is_open, nonce, operation)
    flags = "open" if is_open else "-"
    return (f"datagram session={session} sequence={sequence} flags={flags} "
            f"nonce={nonce} ops={operation}{extra} expect={expect}")


def messages_case(steps):
    unit = Unit()
    lines = []
    previous = None
    for header, state in steps:
        parameters = rule_parameters(header)
        if header.startswith('Rule "unit receives"'):
            slot = f"requests[{parameters['index']}]"
            session = int(previous[f"{slot}.session"])
            sequence = int(previous[f"{slot}.sequence"])
            is_open = previous[f"{slot}.open"] == "true"
            nonce = int(previous[f"{slot}.nonce"])
            operation = operation_text(previous[f"{slot}.operation"], session, sequence,
                                       previous[f"{slot}.count"])
            lines.append(datagram_line(unit, session, sequence, is_open, nonce, operation))
        elif header.startswith('Rule "eth_tx reset"'):
            unit.reset()
            lines.append("reset eth_tx")
        elif header.startswith('Rule "mute event"'):
            unit.mute()
            lines.append("event mute")
        previous = state
    return lines


def pipeline_case(steps):
    unit = Unit()
    lines = []
    previous = None
    cycle = 0
    for header, state in steps:
        if header.startswith('Rule "clock"'):
            arrival = int(rule_parameters(header)["arrival"])
            popped = previous["s.stage"] == "IDLE" and int(previous["s.rx_count"]) > 0
            room = int(previous["s.rx_count"]) - popped < RX_DEPTH
            if arrival and room:
                index = arrival - 1
                sequence = index % SEQUENCE_MAX_PIPELINE + 1
                session = index // SEQUENCE_MAX_PIPELINE
                is_open = session == 0
                operation = "none" if is_open else "read:MUTE_COUNT"
                lines.append(datagram_line(unit, session, sequence, is_open,
                                           1 if is_open else 0, operation,
                                           f" cycle={cycle}"))
            cycle += 1
        previous = state
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", choices=["messages", "pipeline"])
    parser.add_argument("trace")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True)
    arguments = parser.parse_args()

    steps = read_trace(arguments.trace)
    if arguments.model == "messages":
        lines = messages_case(steps)
    else:
        lines = pipeline_case(steps)
    if not any(line.startswith("datagram") for line in lines):
        sys.exit(f"{arguments.trace}: trace delivers no datagram")

    with open(arguments.output, "w") as output:
        output.write(f"# {arguments.title} (generated by formal/murphi/trace_to_case.py"
                     f" from {arguments.source})\n")
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
