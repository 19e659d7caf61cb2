#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL_INSTANCE = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(R|L|SL|SRAM)(\s)", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
MODULE_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
CLOCK_TO_Q_NS = 0.02


def parse_arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain in a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist written after scan insertion")
    parser.add_argument("--chains", required=True, help="chains.json written by scan_insert.tcl")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--macros", default="model/sram", help="folder of the SRAM models")
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--break-link", metavar="CHAIN:POSITION",
                        help="leave the SI of that flop unconnected in the copy of the netlist")
    return parser.parse_args()


def top_module(text):
    match = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit("scan_sim: no module in the netlist")
    name = match.group(1)
    body_end = text.index("endmodule", match.end())
    ports = {}
    for declaration in PORT_DECLARATION.finditer(text[match.end():body_end]):
        width = 1
        if declaration.group(2):
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
        for port in declaration.group(5).split(","):
            ports[port.strip()] = (declaration.group(1), width)
    return name, ports


def defined_modules(text):
    return set(re.findall(r"^module\s+(\w+)", text, re.M))


# Cells of every Vt share the RVT model's function, so a copy of the netlist names the RVT cells.
# Cells matched by own_model get a model of the simulator's own (see flop_wrappers and
# liberty_models) under the name BASE_shift_model.
def map_cells(text, own_model):
    replaced = set()

    def rename(match):
        base = match.group(2)
        if own_model(base):
            replaced.add(base)
            return f"{match.group(1)}{base}_shift_model{match.group(4)}"
        return f"{match.group(1)}{base}_ASAP7_75t_R{match.group(4)}"

    return CELL_INSTANCE.sub(rename, text), sorted(replaced)


def cell_ports(cell_text, name):
    match = re.search(rf"^module\s+{name}\s*\(([^)]*)\);(.*?)endmodule", cell_text, re.M | re.S)
    if not match:
        sys.exit(f"scan_sim: the kit has no model of {name}")
    directions = {}
    for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
        for port in declaration.group(2).split(","):
            directions[port.strip()] = declaration.group(1)
    return [(port.strip(), directions[port.strip()]) for port in match.group(1).split(",")]


# Icarus: the kit's flop models behind a small clock-to-output delay, because zero-delay clock
# gates and buffers would otherwise let a flop behind a gate sample its neighbour's new value in
# the same time step.
def flop_wrappers(sequential, cell_text):
    lines = ["`timescale 1ns/1ps"]
    for base in sequential:
        ports = cell_ports(cell_text, f"{base}_ASAP7_75t_R")
        lines.append(f"module {base}_shift_model ({', '.join(port for port, _ in ports)});")
        connections = []
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
            if direction == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{CLOCK_TO_Q_NS} {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def liberty_expression(text):
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# Verilator reads no UDP, so flops come from the Liberty ff groups and the clock gate from its
# statetable (a latch open while CLK is low, on ENA or SE).
def liberty_models(bases, liberty_text):
    lines = ["`timescale 1ns/1ps"]
    for base in bases:
        start = liberty_text.find(f"cell ({base}_ASAP7_75t_R)")
        if start < 0:
            sys.exit(f"scan_sim: the Liberty has no {base}_ASAP7_75t_R")
        end = liberty_text.find("\n  cell (", start + 1)
        cell = liberty_text[start:end if end > 0 else len(liberty_text)]
        pins = []
        for pin in re.finditer(r"(?<!\w)pin \((\w+)\)\s*\{", cell):
            direction = re.search(r"direction : (\w+);", cell[pin.end():])
            if direction.group(1) in ("input", "output"):
                pins.append((pin.group(1), direction.group(1)))
        lines.append(f"module {base}_shift_model ({', '.join(pin for pin, _ in pins)});")
        lines.extend(f"  {direction} {pin};" for pin, direction in pins)
        if "latch_posedge_precontrol" in cell:
            lines += ["  reg IQ;",
                      "  always @* if (!CLK) IQ = ENA | SE;",
                      "  assign GCLK = CLK & IQ;"]
        else:
            group = re.search(r"ff \((\w+),(\w+)\)\s*\{(.*?)\}", cell, re.S)
            if not group:
                sys.exit(f"scan_sim: no ff group in {base}")
            state, inverse = group.group(1), group.group(2)
            attributes = dict(re.findall(r'(\w+) : "?([^";]+)"?;', group.group(3)))
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
            events = [f"posedge {attributes['clocked_on']}"]
            body = f"{state} <= {liberty_expression(attributes['next_state'])};"
            for kind, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if kind in attributes:
                    lines.append(f"  wire {kind}_active = {liberty_expression(attributes[kind])};")
                    events.append(f"posedge {kind}_active")
                    body = f"if ({kind}_active) {state} <= {value}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
            for pin, direction in pins:
                if direction == "output":
                    function = re.search(rf"(?<!\w)pin \({pin}\)\s*\{{.*?function : \"([^\"]+)\"", cell, re.S)
                    lines.append(f"  assign {pin} = {liberty_expression(function.group(1))};")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


# A hardened block is a black box in its parent's netlist. Its stub takes every pin as an input,
# so the parent's logic behind it reads X, which the scan flops ignore while SE is high.
def black_box_stubs(text, known):
    stubs = {}
    for match in MODULE_INSTANCE.finditer(text):
        module = match.group(1)
        if module in known or module in ("module", "input", "output", "wire", "assign") or module in stubs:
            continue
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        pins = []
        for pin in re.finditer(r"\.(\w+)\s*\((\{[^}]*\}|[^()]*)\)", text[match.end():position - 1]):
            value = pin.group(2).strip()
            width = value.count(",") + 1 if value.startswith("{") else 1
            pins.append((pin.group(1), width))
        declarations = [f"  input [{width - 1}:0] {pin};" for pin, width in pins]
        stubs[module] = "\n".join([f"module {module} ({', '.join(pin for pin, _ in pins)});"] +
                                  declarations + ["endmodule"])
    return "\n".join(stubs.values()) + "\n", sorted(stubs)


def break_link(text, chains, spec):
    number, position = (int(field) for field in spec.split(":"))
    chain = next(chain for chain in chains if chain["chain"] == number)
    name = chain["flops"][position]
    pattern = re.compile(r"(\\?" + re.escape(name) + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
    text, count = pattern.subn(r"\1.SI()", text, count=1)
    if count != 1:
        sys.exit(f"scan_sim: cannot find the SI of {name}")
    print(f"broken link: SI of {name} (chain {number}, position {position}) left unconnected")
    return text


def testbench(top, ports, clocks, width, cycles, half_period):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for port, (direction, port_width) in ports.items():
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer response;")
    lines.append("  initial begin")
    for port, (direction, _) in ports.items():
        if direction == "input":
            lines.append(f"    {port} = 0;")
    lines.append("    scan_en = 1;")
    lines.append('    $readmemb("stimulus.txt", stimulus);')
    lines.append('    response = $fopen("response.txt", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append(f"      #{half_period};")
    lines.append('      $fdisplay(response, "%b", scan_out);')
    lines.extend(f"      {clock} = 1;" for clock in clocks)
    lines.append(f"      #{half_period};")
    lines.extend(f"      {clock} = 0;" for clock in clocks)
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    for path in [Path(arguments.netlist), Path(arguments.chains)] + [cells / name for name in CELL_FILES]:
        if not path.is_file():
            sys.exit(f"scan_sim: missing {path}")

    chains = json.loads(Path(arguments.chains).read_text())["chains"]
    text = Path(arguments.netlist).read_text()
    top, ports = top_module(text)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in ports:
            sys.exit(f"scan_sim: {top} has no port {port}")
    width = ports["scan_in"][1]
    print(f"netlist {arguments.netlist} ({top}), chains {arguments.chains}")

    # NETLIST COPY
    if arguments.break_link:
        text = break_link(text, chains, arguments.break_link)
    cell_text = "".join((cells / name).read_text() for name in CELL_FILES + ["empty.v"])
    if arguments.simulator == "icarus":
        text, replaced = map_cells(text, lambda base: SEQUENTIAL.match(base))
        models = flop_wrappers(replaced, cell_text)
    else:
        text, replaced = map_cells(text, lambda base: SEQUENTIAL.match(base) or CLOCK_GATE.match(base))
        liberty = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
            "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
        models = liberty_models(replaced, liberty.read_text())
    macros = sorted(Path(arguments.macros).glob("*.sv"))
    known = defined_modules(text) | defined_modules(cell_text) | {path.stem for path in macros}
    known |= {f"{base}_shift_model" for base in replaced}
    stubs, black_boxes = black_box_stubs(text, known)
    if black_boxes:
        print(f"black boxes: {', '.join(black_boxes)}")
    (out / "netlist.v").write_text("`timescale 1ns/1ps\n" + text)
    (out / "models.v").write_text(models)
    (out / "black_boxes.v").write_text(stubs)

    # PATTERNS
    # Every chain gets its own pseudo-random pattern, longer than the longest chain, and the
    # shift runs until the last pattern bit has left every chain.
    longest = max(chain["length"] for chain in chains)
    pattern_length = longest + arguments.extra
    cycles = longest + pattern_length
    generator = random.Random(arguments.seed)
    patterns = {chain["chain"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    with open(out / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            word = ["0"] * width
            for number, pattern in patterns.items():
                word[width - 1 - number] = str(pattern[cycle])
            stimulus.write("".join(word) + "\n")
    clocks = sorted({chain["clock"] for chain in chains})
    (out / "scan_tb.v").write_text(testbench(top, ports, clocks, width, cycles, arguments.period_ns / 2))

    # BUILD
    sources = ["scan_tb.v", "netlist.v", "models.v", "black_boxes.v"] + [str(path.resolve()) for path in macros]
    if arguments.simulator == "icarus":
        libraries = [argument for name in CELL_FILES + ["empty.v"] for argument in ("-l", str(cells / name))]
        command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", "sim", "-Wno-timescale",
                   "-Wno-implicit-dimensions", "-Wno-portbind"] + sources + libraries
        run_command = ["vvp", "-n", "sim"]
    else:
        # The kit's UDPs sit behind include guards; defining the guards leaves them out.
        guards = sorted(set(re.findall(r"`ifdef\s+(_udp_def_\w+)", cell_text)))
        combinational = [str(cells / name) for name in CELL_FILES + ["empty.v"] if "_SEQ_" not in name]
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                   "-CFLAGS", "-O1", "-o", "sim", "--Mdir", "obj"] + \
            [f"+define+{guard}" for guard in guards] + sources + combinational
        run_command = ["obj/sim"]
    build = subprocess.run(command, cwd=out, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        sys.exit(f"scan_sim: {command[0]} failed, see {out / 'build.log'}")

    # RUN
    response_file = out / "response.txt"
    if response_file.exists():
        response_file.unlink()
    run = subprocess.run(run_command, cwd=out, capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode or not response_file.exists():
        sys.exit("scan_sim: the simulation did not finish, see " + str(out / "run.log"))
    responses = response_file.read_text().split()
    if len(responses) != cycles:
        sys.exit(f"scan_sim: {len(responses)} response words for {cycles} cycles")

    # CHECK
    # Before edge c the output shows the bit shifted in at edge c - length, inverted once per stage.
    passed = failed = 0
    for chain in chains:
        number = chain["chain"]
        length = chain["length"]
        inversion = 1 if chain["inverting"] else 0
        if inversion != length % 2:
            sys.exit(f"scan_sim: chain {number} records inverting={chain['inverting']} for length {length}")
        mismatches = []
        for bit in range(pattern_length):
            cycle = length + bit
            observed = responses[cycle][width - 1 - number]
            expected = str(patterns[number][bit] ^ inversion)
            if observed != expected:
                mismatches.append((bit, cycle, observed, expected))
        label = f"chain {number} ({chain['clock']}, {length} flops, {'inverting' if inversion else 'true'})"
        if mismatches:
            failed += 1
            bit, cycle, observed, expected = mismatches[0]
            print(f"FAIL {label}: {len(mismatches)} of {pattern_length} bits wrong, first at pattern bit "
                  f"{bit} (cycle {cycle}): read {observed}, expected {expected}")
        else:
            passed += 1
            print(f"pass {label}: {pattern_length} bits shifted through")
    print(f"scan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
