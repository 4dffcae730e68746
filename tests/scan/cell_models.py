#!/usr/bin/env python3
import re
import sys

# The kit has Verilog for its RVT cells only, and the flavours share their
# function, so each LVT and SLVT cell wraps its RVT twin.
FLAVOURS = ("L", "SL")

# Register outputs get a delay. With zero delay, a register on a deeper
# branch of the clock tree would see its neighbour's new value on the same
# edge. Clock gates get none, so that gated registers sample with the rest.
DELAYED = re.compile(r"^(SDF|DFF|DHL|DLL)")
MODULE = re.compile(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b([^;]*);")


def wrapper(base, flavour, ports, directions, delay):
    name = f"{base}_ASAP7_75t_{flavour}"
    kit = f"{base}_ASAP7_75t_R"
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {directions[port]} {port};")
    delayed = delay and DELAYED.match(base)
    connections = []
    for port in ports:
        if delayed and directions[port] == "output":
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #{delay} {port} = {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {kit} twin ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cell_models.py OUTPUT DELAY MODEL.v ...")
    output, delay, models = sys.argv[1], sys.argv[2], sys.argv[3:]
    parts = ["`timescale 1ns / 1ps\n"]
    count = 0
    for path in models:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            base, header, body = match.group(1), match.group(2), match.group(3)
            ports = [port.strip() for port in (header or "").split(",") if port.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                sys.exit(f"{path}: {base} declares no direction for {missing}")
            for flavour in FLAVOURS:
                parts.append(wrapper(base, flavour, ports, directions, delay))
                count += 1
    if not count:
        sys.exit("no cell models found in " + " ".join(models))
    with open(output, "w") as handle:
        handle.write("\n".join(parts))
    print(f"{count} cell models written to {output}")


if __name__ == "__main__":
    main()
