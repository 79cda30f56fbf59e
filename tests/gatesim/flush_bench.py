#!/usr/bin/env python3
# Scan flush bench from a netlist and its chain file

import argparse
import re
import sys
from pathlib import Path

# Shift mode with both resets released
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "ring_rst_n")
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
PORT_BIT = re.compile(r"^(\w+)(?:\[(\d+)\])?$")
COLUMNS = ("chain", "clock", "scan_in", "scan_out", "length", "inversions")
ALIASES = {"index": "chain", "flops": "length"}


def fail(message):
    print(f"flush_bench: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(netlist, top):
    """Ports of the top module as name -> (direction, msb, lsb)."""
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((?:.|\n)*?^endmodule", text, re.M)
    if not module:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for statement in module.group(0).split(";")[1:]:
        match = PORT_DECLARATION.match(statement.strip())
        if match:
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                ports[name.strip()] = (direction, int(msb or 0), int(lsb or 0))
    if not ports:
        fail(f"module {top} in {netlist} has no ports")
    return ports


def port_bit(text, ports, direction, where):
    """Split name[bit] and check it against the netlist's ports."""
    match = PORT_BIT.match(text)
    if not match or match.group(1) not in ports:
        fail(f"{where}: no port {text} in the netlist")
    name, bit = match.group(1), match.group(2)
    port_direction, msb, lsb = ports[name]
    if port_direction != direction:
        fail(f"{where}: {name} is an {port_direction}, not an {direction}")
    if bit is None:
        if msb != lsb:
            fail(f"{where}: {name} is a bus, name one bit")
        return name, None
    if not min(msb, lsb) <= int(bit) <= max(msb, lsb):
        fail(f"{where}: {text} is outside {name}[{msb}:{lsb}]")
    return name, int(bit)


def read_chains(path, ports):
    chains = []
    columns = list(COLUMNS)
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = [f.strip() for f in line.split("\t")]

        # Take the columns by name from a header line, and any further columns are ignored
        if number == 1 and not fields[0].isdigit():
            names = [ALIASES.get(f, f) for f in fields]
            missing = [c for c in COLUMNS if c not in names]
            if missing:
                fail(f"{where}: header has no column " + ", ".join(missing))
            columns = names
            continue
        if len(fields) < len(columns):
            fail(f"{where}: {len(fields)} tab-separated fields, not {len(columns)}: {line!r}")
        row = dict(zip(columns, fields))
        index, length, inversions = row["chain"], row["length"], row["inversions"]
        if not (index.isdigit() and length.isdigit() and inversions.isdigit()):
            fail(f"{where}: chain, length and inversions must be whole numbers: {line!r}")
        if int(length) < 1:
            fail(f"{where}: chain {index} has no flops")
        chains.append({
            "index": int(index),
            "clock": port_bit(row["clock"], ports, "input", where)[0],
            "in": port_bit(row["scan_in"], ports, "input", where),
            "out": port_bit(row["scan_out"], ports, "output", where),
            "length": int(length),
            "inversions": int(inversions),
        })
    if not chains:
        fail(f"{path}: no chains")
    chains.sort(key=lambda c: c["index"])
    if [c["index"] for c in chains] != list(range(len(chains))):
        fail(f"{path}: chain indices must run 0 to {len(chains) - 1} once each")
    for side in ("in", "out"):
        taken = [c[side] for c in chains]
        if len(set(taken)) != len(taken):
            fail(f"{path}: two chains share a scan_{side} port")
    return chains


def check_scan_ports(chains, ports):
    """Every bit of scan_in and scan_out must belong to a chain."""
    for side, name in (("in", "scan_in"), ("out", "scan_out")):
        if name not in ports:
            continue
        _, msb, lsb = ports[name]
        bits = {(name, b) for b in range(min(msb, lsb), max(msb, lsb) + 1)}
        if msb == lsb == 0 and (name, None) in {c[side] for c in chains}:
            bits = {(name, None)}
        missing = bits - {c[side] for c in chains}
        if missing:
            fail(f"{name} bits without a chain: " + ", ".join(f"{n}[{b}]" for n, b in sorted(missing)))


def connection(name, direction, msb, lsb, chains, clocks):
    """What the bench connects to one port of the DUT."""
    width = abs(msb - lsb) + 1
    low = min(msb, lsb)
    if direction == "output":
        taken = {c["out"][1]: f"chain_out[{c['index']}]" for c in chains if c["out"][0] == name}
        if not taken:
            return ""
        if width == 1:
            return next(iter(taken.values()))
        return "{" + ", ".join(taken.get(b, f"unused_{name}[{b}]") for b in range(msb, low - 1, -1)) + "}"
    if name in clocks:
        return f"clock[{clocks.index(name)}]"
    driven = {c["in"][1]: f"chain_in[{c['index']}]" for c in chains if c["in"][0] == name}
    if driven:
        if width == 1:
            return next(iter(driven.values()))
        return "{" + ", ".join(driven.get(b, "1'b0") for b in range(msb, low - 1, -1)) + "}"
    if name in HELD_HIGH:
        return "1'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
    return f"{width}'d0"


def port_name(port):
    return port[0] + ("" if port[1] is None else f"[{port[1]}]")


def write_bench(netlist, top, chains_path, out):
    """The chain table and the DUT instance that flush_tb.sv includes."""
    ports = read_ports(netlist, top)
    for name in ("scan_en", "test_mode"):
        if name not in ports or ports[name][0] != "input":
            fail(f"{top} has no input {name}")
    chains = read_chains(chains_path, ports)
    check_scan_ports(chains, ports)
    clocks = sorted({c["clock"] for c in chains})

    lines = [
        f"// Flush bench for {top}",
        f"localparam int CLOCKS = {len(clocks)};",
        f"localparam int CHAINS = {len(chains)};",
        "logic [CLOCKS-1:0] clock;",
        "logic [CHAINS-1:0] chain_in;",
        "wire [CHAINS-1:0] chain_out;",
        "",
    ]
    tables = {
        "chain_clock": {c["index"]: clocks.index(c["clock"]) for c in chains},
        "chain_length": {c["index"]: c["length"] for c in chains},
        "chain_parity": {c["index"]: c["inversions"] % 2 for c in chains},
    }
    for function, table in tables.items():
        lines.append(f"function automatic int {function}(input int chain);")
        lines.append("  case (chain)")
        lines += [f"    {index}: return {value};" for index, value in table.items()]
        lines += ["    default: return -1;", "  endcase", "endfunction", ""]
    unused = []
    connections = []
    for name, (direction, msb, lsb) in ports.items():
        text = connection(name, direction, msb, lsb, chains, clocks)
        unused += re.findall(r"unused_\w+\[\d+\]", text)
        connections.append(f"  .{name} ({text})")
    for name in sorted({u.split("[")[0] for u in unused}):
        _, msb, lsb = ports[name.removeprefix("unused_")]
        lines.append(f"wire [{msb}:{lsb}] {name};")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(out).write_text("\n".join(lines) + "\n")

    for c in chains:
        print(f"flush_bench: chain {c['index']} on {c['clock']}, {port_name(c['in'])} to {port_name(c['out'])}, "
              f"{c['length']} flops, {c['inversions']} inversions")


def write_chain_model(netlist, top, chains_path, name, out):
    """A module with the ports of the netlist's top whose scan outputs follow its chain file."""
    ports = read_ports(netlist, top)
    chains = read_chains(chains_path, ports)
    check_scan_ports(chains, ports)
    lines = [f"// Chains of {top} from {chains_path}", f"module {name}({', '.join(ports)});"]
    for port, (direction, msb, lsb) in ports.items():
        lines.append(f"  {direction} [{msb}:{lsb}] {port};" if msb != lsb else f"  {direction} {port};")
    for port, (direction, msb, lsb) in ports.items():
        if direction == "output" and port not in {c["out"][0] for c in chains}:
            lines.append(f"  assign {port} = 'x;")
    for c in chains:
        k, length = c["index"], c["length"]
        shifted = f"{{chain_{k}[{length - 1}:1], {port_name(c['in'])}}}" if length > 1 else port_name(c["in"])
        lines.append(f"  reg [{length}:1] chain_{k};")
        lines.append(f"  always @(posedge {c['clock']}) chain_{k} <= #1 scan_en === 1'b1 ? {shifted} : 'x;")
        lines.append(f"  assign {port_name(c['out'])} = chain_{k}[{length}] ^ 1'b{c['inversions'] % 2};")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def model_instances(netlist, master, name, keep, out):
    """Copy a netlist with every instance of master after the first keep ones turned into name."""
    instance = re.compile(rf"^(\s*){re.escape(master)}(\s+)(\\\S+|[\w$]+)(\s*\()", re.M)
    seen = []

    def retarget(match):
        seen.append(match.group(3))
        if len(seen) <= keep:
            return match.group(0)
        return match.group(1) + name + match.group(2) + match.group(3) + match.group(4)

    text = instance.sub(retarget, Path(netlist).read_text())
    if len(seen) < keep:
        fail(f"{netlist} has {len(seen)} instances of {master}, fewer than {keep}")
    Path(out).write_text(text)
    kept = ", ".join(seen[:keep]) or "none"
    modelled = ", ".join(seen[keep:]) or "none"
    print(f"flush_bench: {master} from its netlist in {kept}, as a model of its chains in {modelled}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the chain table and DUT instance for flush_tb.sv")
    bench.add_argument("netlist")
    bench.add_argument("top")
    bench.add_argument("chains")
    bench.add_argument("out")
    tiles = commands.add_parser("tiles", help="stand a model of its chains in for a tile")
    tiles.add_argument("top_netlist")
    tiles.add_argument("tile_netlist")
    tiles.add_argument("tile_chains")
    tiles.add_argument("keep", type=int, help="tile instances kept as netlists, the first in the file")
    tiles.add_argument("out_dir")
    args = parser.parse_args()

    if args.command == "bench":
        write_bench(args.netlist, args.top, args.chains, args.out)
    else:
        out = Path(args.out_dir)
        write_chain_model(args.tile_netlist, "m2l_tile", args.tile_chains, "m2l_tile_chains",
                          out / "tile_chains_model.v")
        model_instances(args.top_netlist, "m2l_tile", "m2l_tile_chains", args.keep, out / "top_tiles_modelled.v")


if __name__ == "__main__":
    main()
