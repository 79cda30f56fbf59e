#!/usr/bin/env python3
# Icarus cell models from the Liberty files

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL_EDGE = re.compile(
    r"^\s*always @\((?P<edge>posedge|negedge) (?P<clock>\w+)\)\n"
    r"\s*(?P<state>\w+) <= (?P<data>[\w']+);$",
    re.M,
)
LATCH = re.compile(r"^\s*always @\*\n\s*if \((?P<enable>\w+)\) (?P<state>\w+) = (?P<data>[\w']+);$", re.M)
MODULE = re.compile(r"^module (\w+)\((.*?)\);\n(.*?)^endmodule\n", re.M | re.S)
IDENTIFIER = re.compile(r"(?<!['\w])[A-Za-z_]\w*")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*(\)\s*;)?")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "wand", "wor", "parameter", "localparam", "logic", "always", "initial"}

# Yosys writes flops and latches that take the data on any edge, even from or to X. They become
# the primitives below, which give X on an uncertain edge or enable unless the stored value
# already equals the data, so that a register behind a clock gate with an unknown enable stays
# unknown. Flop outputs move 1 ps after the edge, to keep data clear of the clock through the
# zero-delay clock tree.
PRIMITIVES = """primitive gatesim_flop_rise (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ? * : ? : -;
  endtable
endprimitive

primitive gatesim_flop_fall (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (10) 0 : ? : 0;
    (10) 1 : ? : 1;
    (1x) 0 : 0 : 0;
    (1x) 1 : 1 : 1;
    (x0) 0 : 0 : 0;
    (x0) 1 : 1 : 1;
    (?1) ? : ? : -;
    (0x) ? : ? : -;
    ? * : ? : -;
  endtable
endprimitive

primitive gatesim_latch (q, enable, data);
  output q;
  reg q;
  input enable, data;
  table
    1 0 : ? : 0;
    1 1 : ? : 1;
    0 ? : ? : -;
    x 0 : 0 : 0;
    x 1 : 1 : 1;
  endtable
endprimitive
"""

# Own model of the integrated clock gate (latch_posedge_precontrol in the Liberty files)
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (CLK === 1'b0) enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE)) enable_latched = 1'bx;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"cell_models: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty_models(libs, work):
    plain = []
    for lib in libs:
        path = Path(lib)
        if not path.is_file():
            fail(f"missing Liberty file {lib}")
        if path.suffix == ".gz":
            target = work / path.stem
            target.write_bytes(gzip.decompress(path.read_bytes()))
            plain.append(target)
        else:
            plain.append(path)
    raw = work / "liberty_raw.v"
    script = " ".join(f"read_liberty -ignore_miss_func {p};" for p in plain)
    script += f" write_verilog -noattr {raw}"
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed on the Liberty files, see {work / 'yosys.log'}\n{result.stderr[-2000:]}")
    return raw.read_text()


def clock_gate_cells(libs):
    names = set()
    for lib in libs:
        path = Path(lib)
        text = gzip.decompress(path.read_bytes()).decode() if path.suffix == ".gz" else path.read_text()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:[^;]*;\s*"
                                 r"clock_gating_integrated_cell\s*:\s*latch_posedge_precontrol", text):
            names.add(match.group(1))
    return names


class Cell:
    """A cell as outputs and state inputs written in its pins and states only."""

    def __init__(self, name, ports, body):
        self.name = name
        self.ports = ports
        self.states = {}
        for match in SEQUENTIAL_EDGE.finditer(body):
            kind = "gatesim_flop_rise" if match["edge"] == "posedge" else "gatesim_flop_fall"
            self.states[match["state"]] = (kind, match["clock"], match["data"])
        for match in LATCH.finditer(body):
            self.states[match["state"]] = ("gatesim_latch", match["enable"], match["data"])
        self.unread = body.count("always") - len(self.states)
        self.directions = re.findall(r"^  (input|output) (\w+);$", body, re.M)
        self.assigns = dict(re.findall(r"^  assign (\w+) = (.+);$", body, re.M))
        self.boundary = {port for _, port in self.directions} | set(self.states)
        self.outputs = {port: self.expand(self.assigns[port])
                        for direction, port in self.directions
                        if direction == "output" and port in self.assigns}
        self.states = {state: (kind, self.expand(control), self.expand(data))
                       for state, (kind, control, data) in self.states.items()}

    def expand(self, expression):
        def term(match):
            wire = match.group(0)
            if wire in self.boundary or wire not in self.assigns:
                return wire
            return "(" + self.expand(self.assigns[wire]) + ")"
        return IDENTIFIER.sub(term, expression)

    def needed_states(self, outputs):
        """States that reach the given outputs, which drops Yosys's spare inverted copy."""
        needed = set()
        pending = [self.outputs[port] for port in outputs]
        while pending:
            for wire in IDENTIFIER.findall(pending.pop()):
                if wire in self.states and wire not in needed:
                    needed.add(wire)
                    pending += list(self.states[wire][1:])
        return needed

    def module(self):
        needed = self.needed_states(self.outputs)
        lines = [f"module {self.name}({self.ports});"]
        lines += [f"  {direction} {port};" for direction, port in self.directions]
        lines += [f"  wire {state};" for state in sorted(needed)]
        lines += [f"  assign {port} = {expression};" for port, expression in self.outputs.items()]
        for state in sorted(needed):
            kind, control, data = self.states[state]
            lines.append(f"  {kind} #1 {state}_state ({state}, {control}, {data});")
        return "\n".join(lines) + "\nendmodule\n"

    def inline(self, pins, number):
        """Assignments and primitives that stand for one instance with the given pin connections."""
        def connect(expression):
            return IDENTIFIER.sub(lambda m: names.get(m.group(0), m.group(0)), expression)

        outputs = [port for port in self.outputs if pins.get(port, "").strip()]
        needed = self.needed_states(outputs)
        names = {}
        for direction, port in self.directions:
            if direction == "input":
                names[port] = f"({pins[port]})" if pins.get(port, "").strip() else "1'bz"
        lines = []
        driven = set()
        for state in sorted(needed):
            # A flop that drives an output pin straight needs no wire of its own
            direct = [port for port in outputs if self.outputs[port] == state and port not in driven]
            if direct:
                names[state] = pins[direct[0]].strip() + " "
                driven.add(direct[0])
            else:
                names[state] = f"gatesim_{number}_{state}"
                lines.append(f"  wire {names[state]};")
        for port in outputs:
            if port not in driven:
                lines.append(f"  assign {pins[port].strip()} = {connect(self.outputs[port])};")
        for state in sorted(needed):
            kind, control, data = self.states[state]
            lines.append(f"  {kind} #1 gatesim_{number}_{state}_state ({names[state]}, {connect(control)}, "
                         f"{connect(data)});")
        return lines


def used_cells(netlists):
    counts = {}
    empty = {}
    defined = set()
    for netlist in netlists:
        path = Path(netlist)
        if not path.is_file():
            fail(f"missing netlist {netlist}")
        for line in path.open():
            if line.startswith("module "):
                defined.add(line.split()[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            counts[cell] = counts.get(cell, 0) + 1
            if match.group(3):
                empty[cell] = empty.get(cell, 0) + 1
    return {c: n for c, n in counts.items() if c not in defined}, empty


def inline_netlist(source, target, cells):
    """Copy a netlist with every modelled cell written out in place, to save Icarus a scope each."""
    names = "|".join(sorted(cells, key=len, reverse=True))
    instance = re.compile(rf"^[ \t]*(?P<cell>{names})\s+(?P<name>\\\S+|[\w$]+)\s*\((?P<pins>.*?)\);[ \t]*$",
                          re.M | re.S)
    text = Path(source).read_text()
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        pins = dict(PIN.findall(match["pins"]))
        return "\n".join(cells[match["cell"]].inline(pins, count))

    Path(target).write_text(instance.sub(replace, text))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--extern", nargs="*", default=[],
                        help="modules that other model files give, such as the SRAMs")
    parser.add_argument("--inline", action="store_true",
                        help="also write copies of the netlists, netlist_0.v and on, with the cells written out in place")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the Liberty functions
    raw = read_liberty_models(args.libs, out)
    cells = {name: Cell(name, ports, body) for name, ports, body in MODULE.findall(raw)}

    # Keep only the cells that the netlists use
    used, empty = used_cells(args.netlists)
    gates = clock_gate_cells(args.libs)
    text = ["`timescale 1ps/1ps\n", PRIMITIVES]
    missing = []
    unread = []
    for cell in sorted(used):
        if cell in args.extern:
            continue
        if cell in cells:
            if cells[cell].unread:
                unread.append(cell)
            text.append(cells[cell].module())
        elif cell in gates:
            text.append(CLOCK_GATE.format(name=cell))
        elif empty.get(cell) == used[cell]:
            # Taps, fillers and decaps have no signal pins
            text.append(f"module {cell}();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        fail("no model for " + ", ".join(missing))
    if unread:
        fail("no X-accurate model of the sequential blocks of " + ", ".join(unread))

    (out / "cells.v").write_text("\n".join(text))
    physical = sum(1 for c in used if c not in cells and c not in gates and c not in args.extern)
    clock_gates = sum(1 for c in used if c in gates)
    print(f"cell_models: {len(used)} cell types, {clock_gates} clock gates and {physical} physical-only "
          f"cells with own models, written to {out / 'cells.v'}")

    # Write the cells out in place
    if args.inline:
        inlined = {name: cells[name] for name in used if name in cells}
        for index, netlist in enumerate(args.netlists):
            target = out / f"netlist_{index}.v"
            count = inline_netlist(netlist, target, inlined)
            print(f"cell_models: {count} cells written out in place in {target}")


if __name__ == "__main__":
    main()
