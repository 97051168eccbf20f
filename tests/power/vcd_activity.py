#!/usr/bin/env python3
# Toggle counts from a VCD window

import argparse
import sys


def read_header(stream):
    """Return {scope: {name: (code, width, msb)}} and the time unit in ps."""
    scopes = {}
    path = []
    unit_ps = None
    pending = ""
    for line in stream:
        pending += line
        if "$end" not in line:
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            msb = None
            if len(words) > 6 and words[5].startswith("["):
                msb = int(words[5][1:].split(":")[0].rstrip("]"))
            scopes.setdefault(".".join(path), {})[name] = (code, width, msb)
        elif words[0] == "$timescale":
            text = "".join(words[1:-1])
            number = text.rstrip("afpnmus")
            scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
            unit_ps = float(number or 1) * scale[text[len(number):]]
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        sys.exit("vcd_activity: no timescale in the header")
    return scopes, unit_ps


def changes(stream):
    """Yield (time, code, value) for every value change after the header."""
    time = 0
    for line in stream:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
        elif head in "01xzXZ":
            yield time, line[1:].strip(), head
        elif head in "bB":
            value, code = line[1:].split()
            yield time, code, value


def toggles(arguments):
    """Print the toggle count of each named variable under one scope, up to the end of the window."""
    with open(arguments.vcd) as stream:
        scopes, unit_ps = read_header(stream)
        if arguments.scope not in scopes:
            sys.exit("vcd_activity: no scope %s in %s" % (arguments.scope, arguments.vcd))
        variables = scopes[arguments.scope]
        wanted = {}
        for name in arguments.names:
            if name not in variables:
                sys.exit("vcd_activity: no variable %s in %s" % (name, arguments.scope))
            wanted.setdefault(variables[name][0], []).append(name)
        end = round(arguments.end_ns * 1000.0 / unit_ps)
        counts = {name: 0 for name in arguments.names}
        previous = {}
        for time, code, value in changes(stream):
            if time >= end:
                break
            if code not in wanted:
                continue
            width = variables[wanted[code][0]][1]
            value = value.rjust(width, "0")
            if code in previous:
                flips = sum(1 for old, new in zip(previous[code], value) if old != new)
                for name in wanted[code]:
                    counts[name] += flips
            previous[code] = value
    for name in arguments.names:
        print("%s %d %d" % (name, variables[name][1], counts[name]))


def nets(arguments):
    """Write the toggles and duty of every bit under one scope, up to the end of the window."""
    with open(arguments.vcd) as stream:
        scopes, unit_ps = read_header(stream)
        if arguments.scope not in scopes:
            sys.exit("vcd_activity: no scope %s in %s" % (arguments.scope, arguments.vcd))
        variables = scopes[arguments.scope]
        widths = {code: width for code, width, msb in variables.values()}
        end = round(arguments.end_ns * 1000.0 / unit_ps)
        start = None
        time = 0
        value_of = {}
        since = {}
        toggles = {code: [0] * width for code, width in widths.items()}
        high = {code: [0] * width for code, width in widths.items()}

        # Scalars take the short path, because nearly every net of a flat netlist is one.
        for line in stream:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if time >= end:
                    break
                if start is None:
                    start = time
                continue
            if head == "b":
                value, code = line[1:].split()
            elif head in "01xz":
                value = head
                code = line[1:].rstrip()
            else:
                continue
            width = widths.get(code)
            if width is None:
                continue
            old = value_of.get(code)
            if width == 1:
                if old is not None:
                    if old == "1":
                        high[code][0] += time - since[code]
                    if old != value:
                        toggles[code][0] += 1
            else:
                value = value.rjust(width, "0")
                if old is not None:
                    for index in range(width):
                        if old[index] == "1":
                            high[code][index] += time - since[code]
                        if old[index] != value[index]:
                            toggles[code][index] += 1
            value_of[code] = value
            since[code] = time

    if start is None or end <= start:
        sys.exit("vcd_activity: no value changes before %.3f ns" % arguments.end_ns)
    for code, value in value_of.items():
        for index, bit in enumerate(value):
            if bit == "1":
                high[code][index] += end - since[code]
    with open(arguments.out, "w") as out:
        out.write("duration_ns %.3f\n" % ((end - start) * unit_ps / 1000.0))
        for name, (code, width, msb) in sorted(variables.items()):
            if code not in value_of:
                continue
            for index in range(width):
                bit_name = name if msb is None else "%s[%d]" % (name, msb - index)
                out.write("%s %d %.6f\n" % (bit_name, toggles[code][index],
                                            high[code][index] / (end - start)))
    print("vcd_activity: %d variables of %s over %.3f ns written to %s"
          % (len(value_of), arguments.scope, (end - start) * unit_ps / 1000.0, arguments.out))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    toggles_parser = commands.add_parser("toggles")
    toggles_parser.add_argument("vcd")
    toggles_parser.add_argument("end_ns", type=float)
    toggles_parser.add_argument("scope")
    toggles_parser.add_argument("names", nargs="+")
    nets_parser = commands.add_parser("nets")
    nets_parser.add_argument("vcd")
    nets_parser.add_argument("end_ns", type=float)
    nets_parser.add_argument("scope")
    nets_parser.add_argument("out")
    arguments = parser.parse_args()
    {"toggles": toggles, "nets": nets}[arguments.command](arguments)


if __name__ == "__main__":
    main()
