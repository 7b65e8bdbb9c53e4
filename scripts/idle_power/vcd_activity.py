#!/usr/bin/env python3

import argparse
import re
import sys


def bit_names(path, width, bounds):
    if width == 1 and bounds is None:
        return [path]
    if bounds is None:
        msb, lsb = width - 1, 0
    else:
        msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{path}[{msb + step * i}]" for i in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("table")
    args = parser.parse_args()

    # HEADER
    scopes = []
    signals = {}
    timescale_ps = None
    header = []
    with open(args.vcd) as vcd:
        for line in vcd:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            sys.exit(f"vcd_activity: no $enddefinitions in {args.vcd}")
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            sys.exit(f"vcd_activity: no timescale in {args.vcd}")
        scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
        timescale_ps = int(match.group(1)) * scale[match.group(2)]
        for token in re.finditer(r"\$scope\s+\S+\s+(\S+)\s+\$end|\$upscope\s+\$end|"
                                 r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(-?\d+)(?::(-?\d+))?\])?\s+\$end",
                                 text):
            if token.group(0).startswith("$scope"):
                scopes.append(token.group(1))
            elif token.group(0).startswith("$upscope"):
                scopes.pop()
            else:
                width = int(token.group(2))
                code = token.group(3)
                path = ".".join(scopes + [token.group(4)])
                bounds = None
                if token.group(5) is not None:
                    msb = int(token.group(5))
                    lsb = int(token.group(6)) if token.group(6) is not None else msb
                    bounds = (msb, lsb)
                signals.setdefault(code, {"width": width, "names": []})
                signals[code]["names"].append(bit_names(path, width, bounds))
        if not signals:
            sys.exit(f"vcd_activity: no signals in {args.vcd}")

        # VALUE CHANGES
        # Each bit keeps its value, the time it last rose, its toggles and
        # its time high. An x or z value counts as low and starts no toggle.
        state = {code: [[0, 0, 0, 0.0] for _ in range(signal["width"])] for code, signal in signals.items()}
        first = None
        now = 0

        def settle(code, bits, now):
            for index, value in enumerate(bits):
                bit = state[code][index]
                level = 1 if value == "1" else 0
                if level != bit[0]:
                    if first is not None and now > first:
                        bit[2] += 1
                    if bit[0] == 1:
                        bit[3] += now - bit[1]
                    bit[0] = level
                    bit[1] = now

        for line in vcd:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if first is None:
                    first = now
                    for bits in state.values():
                        for bit in bits:
                            bit[1] = now
            elif head in "bB":
                value, code = line[1:].split()
                if code not in signals:
                    continue
                width = signals[code]["width"]
                value = value.lower()
                fill = value[0] if value[0] in "xz" else "0"
                value = value.rjust(width, fill)[-width:]
                settle(code, value, now)
            elif head in "01xzXZ":
                code = line[1:]
                if code in signals:
                    settle(code, head, now)
            elif head in "rR":
                continue
            else:
                sys.exit(f"vcd_activity: unparsed line '{line}'")
    if first is None or now <= first:
        sys.exit(f"vcd_activity: {args.vcd} spans no time")

    # TABLE
    duration_ps = (now - first) * timescale_ps
    with open(args.table, "w") as table:
        table.write(f"duration_ps {duration_ps:.1f}\n")
        for code, signal in signals.items():
            for names in signal["names"]:
                for index, name in enumerate(names):
                    level, rise, toggles, high = state[code][index]
                    if level == 1:
                        high += now - rise
                    table.write(f"{name} {toggles} {high / (now - first):.6f}\n")


if __name__ == "__main__":
    main()
