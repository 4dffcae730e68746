#!/usr/bin/env python3
import argparse
import re
import sys

# Both ASAP7 scan flops (SDFH, SDFL) have only QN, so each stage inverts.
INVERTING = re.compile(r"^SDF[HL]x\d")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
HEADER = re.compile(r"^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")


def masters(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + module + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"{netlist} has no module {module}")
    found = {}
    for cell, name in INSTANCE.findall(match.group(1)):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = cell
    return found


def chains(path, netlist, module):
    cells = masters(netlist, module)
    result = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            header = HEADER.match(line)
            if header:
                index, domain, bit_in, bit_out, length = header.groups()
                current = {"index": int(index), "domain": domain, "in": int(bit_in),
                           "out": int(bit_out), "length": int(length), "flops": []}
                result.append(current)
            elif current is None:
                sys.exit(f"{path}:{number}: flop before the first chain header")
            else:
                current["flops"].append(line.replace("\\", ""))
    if not result:
        sys.exit(f"{path} lists no chain")
    for chain in result:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                     f"its header says {chain['length']}")
        stages = 0
        for name in chain["flops"]:
            if name not in cells:
                sys.exit(f"{path}: chain {chain['index']} names {name}, which {netlist} does not hold")
            if not INVERTING.match(cells[name]):
                sys.exit(f"{path}: chain {chain['index']} names {name}, a {cells[name]}, not a scan flop")
            stages += 1
        chain["inverted"] = stages % 2
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pmu-chains", required=True)
    parser.add_argument("--pmu-netlist", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--top-netlist")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--pmu-width", type=int, default=8)
    parser.add_argument("output")
    arguments = parser.parse_args()

    rows = []
    pmu = chains(arguments.pmu_chains, arguments.pmu_netlist, "pmu")
    if arguments.top_chains:
        # The chains of u_pmuK leave the cluster on bits 8K to 8K+7.
        for copy in range(arguments.copies):
            offset = copy * arguments.pmu_width
            for chain in pmu:
                rows.append((offset + chain["in"], offset + chain["out"], chain["length"],
                             chain["inverted"], f"u_pmu{copy}.chain{chain['index']}"))
        for chain in chains(arguments.top_chains, arguments.top_netlist, "pmu_cluster"):
            rows.append((chain["in"], chain["out"], chain["length"], chain["inverted"],
                         f"top.chain{chain['index']}.{chain['domain']}"))
    else:
        for chain in pmu:
            rows.append((chain["in"], chain["out"], chain["length"], chain["inverted"],
                         f"chain{chain['index']}"))

    with open(arguments.output, "w") as handle:
        for row in rows:
            handle.write("%d %d %d %d %s\n" % row)
    print(f"{len(rows)} chains, longest {max(row[2] for row in rows)}, written to {arguments.output}")


if __name__ == "__main__":
    main()
