#!/usr/bin/env python3
"""Scan shift simulation of the lane and cluster netlists"""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
SRAM_MODELS = ROOT / "rtl" / "macros"
TESTBENCH = ROOT / "tests" / "scan" / "scan_tb.sv"
PLACED_TCL = ROOT / "tests" / "scan" / "placed_netlist.tcl"
BUILD = ROOT / "build"
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TOOL_TIMEOUT = 3600
THREADS = int(os.environ.get("SCAN_THREADS", "4"))

TOKEN = re.compile(
    r"(?P<skip>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<mark>\S)",
    re.S,
)


def log(message):
    print(f"scan: {message}", flush=True)


class Fail(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}

    def net(self, pin):
        bits = self.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.bits = {}
        self.instances = []
        self.assigns = {}

    def port_bits(self, direction):
        return {bit for port in self.ports if self.direction[port] == direction for bit in self.bits[port]}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        yield kind, match.group(kind), match.start(), match.end()


def parse_netlist(path):
    """Read a structural netlist as written by OpenROAD into its modules."""
    text = path.read_text()
    items = list(tokens(text))
    modules = {}
    module = None
    position = 0

    def peek(offset=0):
        index = position + offset
        return items[index] if index < len(items) else ("end", "", len(text), len(text))

    def take(value=None):
        nonlocal position
        item = peek()
        if item[0] == "end":
            raise Fail(f"{path}: unexpected end of file")
        if value is not None and item[1] != value:
            raise Fail(f"{path}: expected '{value}' at offset {item[2]}, found '{item[1]}'")
        position += 1
        return item

    def skip_statement():
        while take()[1] != ";":
            pass

    def net_reference():
        kind, value, start, end = take()
        if kind == "const":
            return value, start, end
        if kind not in ("name", "escaped"):
            raise Fail(f"{path}: no net at offset {start}: '{value}'")
        if peek()[1] == "[" and peek(1)[0] == "number" and peek(2)[1] == "]":
            take()
            value = f"{value}[{take()[1]}]"
            end = take()[3]
        return value, start, end

    def connection():
        if peek()[1] == ")":
            return [], None
        if peek()[1] == "{":
            start = take()[2]
            nets = []
            while True:
                nets.append(net_reference()[0])
                if take()[1] == "}":
                    break
            return nets, (start, items[position - 1][3])
        net, start, end = net_reference()
        return [net], (start, end)

    while position < len(items):
        kind, value, start, _ = peek()
        if value == "module":
            take()
            module = Module(take()[1], path)
            modules[module.name] = module
            skip_statement()
        elif value == "endmodule":
            take()
            module = None
        elif module is None:
            raise Fail(f"{path}: statement outside a module at offset {start}")
        elif value in ("input", "output", "inout"):
            take()
            msb = lsb = None
            if peek()[1] == "[":
                take()
                msb = int(take()[1])
                take(":")
                lsb = int(take()[1])
                take("]")
            while True:
                name = take()[1]
                module.ports.append(name)
                module.direction[name] = value
                if msb is None:
                    module.bits[name] = [name]
                else:
                    step = -1 if msb >= lsb else 1
                    module.bits[name] = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                if take()[1] == ";":
                    break
        elif value in ("wire", "reg", "supply0", "supply1", "tri"):
            skip_statement()
        elif value == "assign":
            take()
            target = net_reference()[0]
            take("=")
            source = net_reference()[0]
            take(";")
            module.assigns[target] = source
        elif kind in ("name", "escaped"):
            instance = Instance(take()[1], take()[1])
            take("(")
            while peek()[1] == ".":
                take()
                pin = take()[1]
                take("(")
                instance.pins[pin], instance.spans[pin] = connection()
                take(")")
                if peek()[1] == ",":
                    take()
            take(")")
            take(";")
            module.instances.append(instance)
        else:
            raise Fail(f"{path}: unparsed statement at offset {start}: '{value}'")
    return modules, text


def kit_cell_models():
    """Functional models of every kit cell, keyed by the RVT cell name, and the kit's primitives."""
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    missing = [str(path) for path in files if not path.exists()]
    if missing or len(files) < 6:
        raise Fail(f"kit cell models missing under {KIT_MODELS}: {' '.join(missing) or 'asap7sc7p5t_*.v'}")
    models = {}
    primitives = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"`ifdef (_udp_def_\w+)\s*`else.*?`endif", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)\b.*?^endmodule", text, re.S | re.M):
            models.setdefault(match.group(1), match.group(0))
    return models, primitives


def model_outputs(text):
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", text, re.M):
        outputs.update(name.strip() for name in match.group(1).split(",") if name.strip())
    for match in re.finditer(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?\s*$", text, re.M):
        outputs.add(match.group(1))
    return outputs


def functional_model(text, name):
    """Keep the function of a kit cell and drop its timing checks.

    Without an SDF the timing checks only add events, and the delayed copies of the inputs that they drive
    are the inputs themselves. Every flip-flop output gets 10 ps, because the clock reaches gated and ungated
    flops in different delta cycles of a zero-delay simulation, and a flop would otherwise take its
    neighbour's new value."""
    header = re.match(r"module \w+\s*(\(([^)]*)\))?", text)
    ports = {port.strip() for port in (header.group(2) or "").split(",")}
    body = re.sub(r"\n\s*// Timing\b.*?(?=\nendmodule)", "\n", text, flags=re.S)
    body = re.sub(r"\bdelayed_(\w+)", r"\1", body)

    def declaration(match):
        names = [item.strip() for item in match.group(1).split(",")]
        kept = [item for item in names if item not in ports]
        return f"\twire {', '.join(kept)};" if kept else ""

    body = re.sub(r"^\s*wire ([^;]+);", declaration, body, flags=re.M)
    if "altos_dff" in body:
        body, count = re.subn(r"\bbuf \((QN?), (int_fwire_\w+)\);", r"buf #0.01 (\1, \2);", body)
        if count != 1:
            raise Fail(f"kit model of {name}: no single flip-flop output to delay")
    body = re.sub(r"^module \w+", f"module {name}", body)
    return f"`celldefine\n{body}\n`endcelldefine\n"


# Two-state models of the kit's sequential cells for Verilator, with the function of the kit's tables. Their
# outputs change through nonblocking assignments, so a gated clock that arrives a delta cycle late still sees
# the old data.
TWO_STATE_MODELS = {
    r"SDFHx\d": """(QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);""",
    r"DFFHQNx\d": """(QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;""",
    r"DFFASRHQNx\d": """(QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;""",
    r"ICGx\w+": """(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;""",
}


def two_state_model(cell, name):
    for pattern, body in TWO_STATE_MODELS.items():
        if re.fullmatch(pattern, cell):
            return f"module {name} {body}\nendmodule\n"
    raise Fail(f"no two-state model of {name} for Verilator")


def write_cell_library(masters, path, simulator):
    models, primitives = kit_cell_models()
    outputs = {}
    parts = ["`timescale 1ns/10ps\n"]
    if simulator == "icarus":
        parts += list(primitives.values())
    for master in sorted(masters):
        match = KIT_CELL.match(master)
        if not match:
            continue
        source = models.get(f"{match.group(1)}_ASAP7_75t_R")
        if source is None:
            raise Fail(f"no kit model for {master}")
        if simulator == "verilator" and "altos_" in source:
            parts.append(two_state_model(match.group(1), master))
        else:
            parts.append(functional_model(source, master))
        outputs[master] = model_outputs(source)
    path.write_text("\n".join(parts))
    return outputs


def sram_outputs():
    outputs = {}
    for path in sorted(SRAM_MODELS.glob("*.sv")):
        text = path.read_text()
        match = re.search(r"^module (\w+)", text, re.M)
        if match:
            outputs[match.group(1)] = model_outputs(text)
    return outputs


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.through = []
        self.start = None
        self.error = None

    @property
    def inverting(self):
        return self.inversions % 2 == 1


class Level:
    """One netlist module with its drivers, ready for tracing."""

    def __init__(self, module, outputs, sub_chains):
        self.module = module
        self.sub_chains = sub_chains
        self.drivers = {}
        self.contended = set()
        self.inputs = module.port_bits("input")
        for instance in module.instances:
            master_outputs = outputs.get(instance.master)
            if master_outputs is None:
                raise Fail(f"{module.name}: no model for {instance.master} ({instance.name})")
            for pin in master_outputs & instance.pins.keys():
                names = self.pin_bits(instance, pin)
                for bit, net in zip(names, instance.pins[pin]):
                    if net in self.drivers:
                        self.contended.add(net)
                    self.drivers[net] = (instance, bit)
        self.enables = self.enable_nets()

    def pin_bits(self, instance, pin):
        sub = self.sub_chains.get(instance.master)
        if sub and pin in sub["module"].bits:
            return sub["module"].bits[pin]
        nets = instance.pins[pin]
        return [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]

    def enable_nets(self):
        """scan_en and every buffered copy of it."""
        enables = {"scan_en"}
        grown = True
        while grown:
            grown = False
            for instance in self.module.instances:
                match = KIT_CELL.match(instance.master)
                if not match or not match.group(1).startswith(("BUF", "HB")):
                    continue
                if instance.net("A") in enables and instance.net("Y") not in enables:
                    enables.add(instance.net("Y"))
                    grown = True
            for target, source in self.module.assigns.items():
                if source in enables and target not in enables:
                    enables.add(target)
                    grown = True
        return enables

    def trace(self, index):
        """Follow scan_out[index] back to a scan input, through scan flops, buffers, inverters and scan gates."""
        chain = Chain(index)
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net in seen:
                chain.error = f"loop at net {net}"
                return chain
            seen.add(net)
            if re.match(r"^\d*'", net):
                chain.error = f"tied to {net}"
                return chain
            if net in self.inputs:
                chain.start = net
                break
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net not in self.drivers:
                chain.error = f"net {net} has no driver"
                return chain
            if net in self.contended:
                chain.error = f"net {net} has more than one driver"
                return chain
            instance, pin = self.drivers[net]
            match = KIT_CELL.match(instance.master)
            cell = match.group(1) if match else instance.master
            if cell.startswith("SDFH") and pin == "QN":
                chain.flops.append(instance.name)
                chain.length += 1
                chain.inversions += 1
                net = instance.net("SI")
            elif cell.startswith(("BUF", "HB")):
                net = instance.net("A")
            elif cell.startswith(("INV", "CKINV")):
                chain.inversions += 1
                net = instance.net("A")
            elif cell.startswith("AND2") and instance.net("B") in self.enables:
                net = instance.net("A")
            elif cell.startswith("AND2") and instance.net("A") in self.enables:
                net = instance.net("B")
            elif instance.master in self.sub_chains and pin.startswith("scan_out["):
                sub = self.sub_chains[instance.master]
                sub_index = int(pin[len("scan_out["):-1])
                inner = sub["chains"][sub_index]
                if inner.error:
                    chain.error = f"{instance.name} chain {sub_index} is broken"
                    return chain
                chain.through.append(f"{instance.name} chain {sub_index}")
                chain.length += inner.length
                chain.inversions += inner.inversions
                position = sub["module"].bits["scan_in"].index(inner.start)
                net = instance.pins["scan_in"][position]
            else:
                chain.error = f"reaches {pin} of {instance.name} ({instance.master})"
                return chain
            if net is None:
                chain.error = f"{instance.name} has no single net on its chain input"
                return chain
        chain.flops.reverse()
        chain.through.reverse()
        if chain.start != f"scan_in[{index}]":
            chain.error = f"starts at {chain.start}"
        return chain

    def trace_all(self):
        if "scan_out" not in self.module.bits or "scan_in" not in self.module.bits:
            raise Fail(f"{self.module.name} has no scan_in and scan_out ports")
        count = len(self.module.bits["scan_out"])
        chains = [self.trace(index) for index in range(count)]

        # Every scan flop must sit on exactly one chain
        owner = {}
        for chain in chains:
            for flop in chain.flops:
                if flop in owner:
                    chain.error = chain.error or f"shares {flop} with chain {owner[flop]}"
                owner.setdefault(flop, chain.index)
        scan_flops = [instance.name for instance in self.module.instances if instance.master.startswith("SDFH")]
        orphans = [name for name in scan_flops if name not in owner]
        return chains, scan_flops, orphans


def report_level(level, chains, scan_flops, orphans):
    module = level.module
    others = {}
    for instance in module.instances:
        match = KIT_CELL.match(instance.master)
        if match and re.match(r"^(DFF|DH|DL|SDF)", match.group(1)) and not match.group(1).startswith("SDFH"):
            others.setdefault(instance.master, []).append(instance.name)
    log(f"{module.name} from {module.path}: {len(module.instances)} instances, {len(scan_flops)} scan flops")
    for master, names in sorted(others.items()):
        log(f"{module.name} non-scan flops {master}: {' '.join(sorted(names))}")
    log(f"{'chain':>5}  {'from':<12} {'to':<13} {'flops':>6}  {'inverting':<9}  route")
    for chain in chains:
        route = ", ".join(chain.through + ([f"{len(chain.flops)} own flops"] if chain.through and chain.flops else []))
        if chain.error:
            log(f"{chain.index:>5}  {'-':<12} scan_out[{chain.index}]{'':<{3 - len(str(chain.index))}} "
                f"{'-':>6}  {'-':<9}  BROKEN: {chain.error}")
        else:
            log(f"{chain.index:>5}  {chain.start:<12} scan_out[{chain.index}]{'':<{3 - len(str(chain.index))}} "
                f"{chain.length:>6}  {'yes' if chain.inverting else 'no':<9}  {route}")
    if orphans:
        log(f"{module.name}: {len(orphans)} scan flops on no chain, first {' '.join(orphans[:5])}")


def break_netlist(spec_path, module, text, chains, out_path):
    """Write a copy of the netlist in which the middle flop of each chain named in spec_path has one pin moved."""
    edits = []
    for number, line in enumerate(spec_path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            raise Fail(f"{spec_path}:{number}: expected 'chain pin net', found '{line}'")
        index, pin, target = int(fields[0]), fields[1], fields[2]
        if index >= len(chains) or not chains[index].flops:
            raise Fail(f"{spec_path}:{number}: chain {index} has no flops of its own in {module.name}")
        position = len(chains[index].flops) // 2
        flop_name = chains[index].flops[position]
        flop = next(instance for instance in module.instances if instance.name == flop_name)
        if pin not in flop.spans or flop.spans[pin] is None:
            raise Fail(f"{spec_path}:{number}: {flop_name} has no connected pin {pin}")

        # A pin name as the target means that pin's net
        if target in flop.spans and flop.spans[target] is not None:
            start, end = flop.spans[target]
            replacement = text[start:end]
        else:
            replacement = target
        edits.append((flop.spans[pin], replacement))
        log(f"breaking chain {index}: {pin} of {flop_name} (flop {position + 1} of {len(chains[index].flops)}) "
            f"moves to {replacement}")
    if not edits:
        raise Fail(f"{spec_path}: no edits")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    out_path.write_text(text)
    log(f"broken copy in {out_path}")


def placed_netlist(design):
    database = BUILD / design / "4_place.odb"
    netlist = BUILD / "scan" / f"{design}_placed.v"
    if not database.exists():
        raise Fail(f"{database} missing")
    if netlist.exists() and netlist.stat().st_mtime > database.stat().st_mtime:
        return netlist
    netlist.parent.mkdir(parents=True, exist_ok=True)
    log(f"writing {netlist} from {database}")
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(PLACED_TCL)],
                            env=environment, capture_output=True, text=True)
    if result.returncode or not netlist.exists():
        raise Fail(f"openroad could not write {netlist}:\n{result.stdout}{result.stderr}")
    return netlist


def write_wrapper(module, path):
    connections = []
    for port in module.ports:
        width = len(module.bits[port])
        if port in ("core_clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            value = port
        elif module.direction[port] != "input":
            value = ""
        elif port.endswith("_rst_n"):
            value = f"{width}'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{port} ({value})")
    chains = len(module.bits["scan_out"])
    path.write_text(
        f"// Shift-mode wrapper of {module.name}\n\n"
        "module scan_dut (\n"
        "  input  wire core_clk,\n"
        "  input  wire ring_clk,\n"
        "  input  wire scan_en,\n"
        "  input  wire test_mode,\n"
        f"  input  wire [{chains - 1}:0] scan_in,\n"
        f"  output wire [{chains - 1}:0] scan_out\n"
        ");\n\n"
        f"  {module.name} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def write_chain_table(chains, pattern, path):
    longest = max(chain.length for chain in chains)
    lengths = "\n".join(f"      {chain.index}: return {0 if chain.error else chain.length};" for chain in chains)
    inversions = "\n".join(f"      {chain.index}: return 1'b{int(chain.inverting)};" for chain in chains)
    path.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int PATTERN = {pattern};\n"
        f"localparam int LONGEST = {longest};\n\n"
        "function automatic int chain_length(int chain);\n"
        f"    case (chain)\n{lengths}\n      default: return 0;\n    endcase\n"
        "endfunction\n\n"
        "function automatic bit chain_invert(int chain);\n"
        f"    case (chain)\n{inversions}\n      default: return 1'b0;\n    endcase\n"
        "endfunction\n")


def run_tool(command, log_path, what, stream=False, cwd=None):
    """Run one tool, keep its output in log_path, and stop on a failure or a time-out."""
    began = time.time()
    lines = []
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                                   start_new_session=True)
        try:
            for line in process.stdout:
                log_file.write(line)
                lines.append(line.rstrip("\n"))
                if stream:
                    print(line, end="", flush=True)
                if time.time() - began > TOOL_TIMEOUT:
                    raise Fail(f"{what} ran past {TOOL_TIMEOUT} s, log in {log_path}")
        finally:
            if process.poll() is None:
                os.killpg(process.pid, 9)
            status = process.wait()
    if status:
        if not stream:
            print("\n".join(lines[-40:]), flush=True)
        raise Fail(f"{what} ended with status {status}, log in {log_path}")
    log(f"{what} took {time.time() - began:.0f} s")
    return lines


def tool_version(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return (result.stdout or result.stderr).splitlines()[0].strip()


def verdicts(lines, chain_count):
    results = {}
    for line in lines:
        match = re.match(r"^scan: chain (\d+): .*: (PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = match.group(2)
    verdict = [line for line in lines if re.match(r"^SCAN SIM (PASS|FAIL)", line)]
    if len(results) != chain_count or len(verdict) != 1:
        raise Fail(f"simulation reported {len(results)} of {chain_count} chains and {len(verdict)} verdicts")
    return results


def simulate_icarus(out, sources, chain_count):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Fail(f"{tool} not found")
    binary = out / "scan.vvp"
    log(f"compiling {len(sources)} files with {tool_version(['iverilog', '-V'])}")
    run_tool(["iverilog", "-g2012", "-s", "scan_tb", "-I", str(out), "-o", str(binary)] + [str(s) for s in sources],
             out / "compile.log", "compilation")
    log("simulating in four states")
    lines = run_tool(["vvp", "-n", str(binary)], out / "sim.log", "simulation", stream=True, cwd=out)
    return [verdicts(lines, chain_count)]


def simulate_verilator(out, sources, chain_count):
    if shutil.which("verilator") is None:
        raise Fail("verilator not found")
    build = out / "verilator"
    shutil.rmtree(build, ignore_errors=True)
    log(f"building {len(sources)} files with {tool_version(['verilator', '--version'])}, {THREADS} jobs")
    run_tool(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_tb",
              "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
              "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
              "-I" + str(out), "--Mdir", str(build), "-o", "scan_sim"] + [str(s) for s in sources],
             out / "build.log", "build")

    # Verilator has two states, so every flop starts from random data and the shift runs from two seeds. An
    # output that a four-state simulation would show as unknown then disagrees with the pattern.
    results = []
    for seed in (1, 2):
        log(f"simulating from random initial state, seed {seed}")
        lines = run_tool([str(build / "scan_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                          f"+pattern_seed={seed}"], out / f"sim_seed{seed}.log", "simulation", stream=True, cwd=out)
        results.append(verdicts(lines, chain_count))
    return results


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift a pattern through it.")
    parser.add_argument("level", choices=("lane", "cluster"))
    parser.add_argument("netlist", nargs="?", type=pathlib.Path,
                        help="netlist of the level (default build/vpu_<level>/final.v)")
    parser.add_argument("lane_netlist", nargs="?", type=pathlib.Path,
                        help="lane netlist at the cluster (default build/vpu_lane/final.v)")
    parser.add_argument("--placed", action="store_true",
                        help="use netlists written from the placed databases into build/scan")
    parser.add_argument("--break", dest="break_spec", type=pathlib.Path,
                        help="break one chain in a copy of the netlist, as this file says, and check it")
    parser.add_argument("--out", type=pathlib.Path, help="run folder (default build/scan/<level>)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="verilator (two states, fast) or icarus (four states, the kit's own flop models)")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    args = parser.parse_args()
    began = time.time()

    # Netlists
    design = f"vpu_{args.level}"
    if args.placed:
        if args.netlist or args.lane_netlist:
            parser.error("--placed writes its own netlists; give no netlist with it")
        netlist = placed_netlist(design)
        lane_netlist = placed_netlist("vpu_lane") if args.level == "cluster" else None
    else:
        netlist = args.netlist or BUILD / design / "final.v"
        lane_netlist = (args.lane_netlist or BUILD / "vpu_lane" / "final.v") if args.level == "cluster" else None
    for path in filter(None, (netlist, lane_netlist)):
        if not path.is_file():
            raise Fail(f"netlist {path} missing")
    run_name = args.level + ("_broken" if args.break_spec else "")
    out = args.out or BUILD / "scan" / (run_name + ("_icarus" if args.simulator == "icarus" else ""))
    out.mkdir(parents=True, exist_ok=True)

    # Parse
    log(f"reading {netlist}" + (f" and {lane_netlist}" if lane_netlist else ""))
    modules, text = parse_netlist(netlist)
    if design not in modules:
        raise Fail(f"{netlist} has no module {design}")
    lane_module = None
    if lane_netlist:
        lane_modules, _ = parse_netlist(lane_netlist)
        if "vpu_lane" not in lane_modules:
            raise Fail(f"{lane_netlist} has no module vpu_lane")
        lane_module = lane_modules["vpu_lane"]
        if "vpu_lane" in modules:
            raise Fail(f"{netlist} holds its own vpu_lane; give the lane netlist separately")

    # Cell models and their outputs
    masters = {instance.master for module in modules.values() for instance in module.instances}
    if lane_module:
        masters |= {instance.master for instance in lane_module.instances}
    library = out / "cells.v"
    outputs = write_cell_library(masters, library, args.simulator)
    outputs.update(sram_outputs())
    log(f"{len([m for m in masters if KIT_CELL.match(m)])} kit cells modelled for {args.simulator} in {library}")

    # Trace
    failures = []
    sub_chains = {}
    if lane_module:
        outputs["vpu_lane"] = {port for port in lane_module.ports if lane_module.direction[port] == "output"}
        lane_level = Level(lane_module, outputs, {})
        lane_chains, lane_flops, lane_orphans = lane_level.trace_all()
        report_level(lane_level, lane_chains, lane_flops, lane_orphans)
        sub_chains["vpu_lane"] = {"module": lane_module, "chains": lane_chains}
        failures += [f"vpu_lane chain {c.index} broken" for c in lane_chains if c.error]
        if lane_orphans:
            failures.append(f"{len(lane_orphans)} vpu_lane scan flops on no chain")
    level = Level(modules[design], outputs, sub_chains)
    chains, scan_flops, orphans = level.trace_all()

    if args.break_spec:
        broken = out / f"{design}_broken.v"
        break_netlist(args.break_spec, modules[design], text, chains, broken)
        netlist = broken
        modules, text = parse_netlist(netlist)
        level = Level(modules[design], outputs, sub_chains)
        chains, scan_flops, orphans = level.trace_all()

    report_level(level, chains, scan_flops, orphans)
    failures += [f"chain {c.index} broken: {c.error}" for c in chains if c.error]
    if orphans:
        failures.append(f"{len(orphans)} scan flops on no chain")
    if all(chain.error for chain in chains):
        raise Fail("no chain traced")

    # Simulate
    if not args.trace_only:
        longest = max(chain.length for chain in chains)
        pattern = longest + 100
        write_chain_table(chains, pattern, out / "scan_chains.svh")
        write_wrapper(modules[design], out / "scan_dut.sv")
        sources = [library] + sorted(SRAM_MODELS.glob("*.sv"))
        sources += [lane_netlist] if lane_netlist else []
        sources += [netlist, out / "scan_dut.sv", TESTBENCH]
        simulate = simulate_verilator if args.simulator == "verilator" else simulate_icarus
        for run, results in enumerate(simulate(out, sources, len(chains)), 1):
            failures += [f"chain {index} failed in simulation run {run}" for index, verdict in sorted(results.items())
                         if verdict != "PASS"]
    else:
        log("simulation not run (--trace-only)")

    log(f"finished in {time.time() - began:.0f} s")
    if failures:
        for failure in failures:
            log(f"FAIL {failure}")
        print(f"SCAN FAIL: {design}, {len(failures)} failures", flush=True)
        return 1
    if args.trace_only:
        print(f"SCAN TRACE PASS: {design}, {len(chains)} chains, not simulated", flush=True)
    else:
        print(f"SCAN PASS: {design}, {len(chains)} chains", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fail as error:
        print(f"scan: {error}", flush=True)
        print("SCAN FAIL", flush=True)
        sys.exit(1)
