import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PERIOD_NS = 10
MARGIN = 16
TIMEOUT_S = 100
SHIFT_TIMEOUT_S = 1200
RUNS = 3
BANK_MODEL = "sim/fakeregfile_128x64.sv"
CLOCKS = ("clk", "reg_clk")
TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][\w$]*(?:\[\d+\])?)"
    r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|(\[\d+:\d+\])"
    r"|([().{},;=])"
    r"|(\d+)"
    r"|(\S)"
)


class Netlist:
    def __init__(self, text):
        self.module = None
        self.inputs = {}
        self.outputs = {}
        self.alias = {}
        self.cells = {}
        self.pins = {}
        for statement in self.statements(text):
            self.parse(statement)
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    self.loads.setdefault(self.canonical(net), []).append((name, pin, bit))
        self.drivers = {}
        for name, cell in self.cells.items():
            output = ("QN" if is_scan_flop(cell) else "Y" if is_repeater(cell)
                      else "GCLK" if is_clock_gate(cell) else None)
            if output and self.net(name, output):
                self.drivers[self.net(name, output)] = (name, None)

    @staticmethod
    def statements(text):
        statement = []
        for match in TOKEN.finditer(text):
            escaped, word = match.group(1), match.group(2)
            if escaped is not None:
                statement.append(("name", escaped))
            elif word is not None:
                if word == "endmodule":
                    continue
                statement.append(("name", word))
            elif match.group(7) is not None:
                raise SystemExit(f"scan shift: FAIL: unparsed character {match.group(7)!r}")
            elif match.group(0) == ";":
                yield statement
                statement = []
            else:
                statement.append(("symbol", match.group(0)))
        if statement:
            raise SystemExit("scan shift: FAIL: netlist statement without a closing semicolon")

    def parse(self, statement):
        values = [value for _, value in statement]
        head = values[0]
        if head == "module":
            self.module = values[1]
        elif head in ("input", "output", "inout"):
            ports = self.inputs if head == "input" else self.outputs
            width = values[1] if values[1].startswith("[") else None
            names = [value for kind, value in statement[1:] if kind == "name"]
            for name in names:
                ports[name] = width
        elif head == "wire":
            pass
        elif head == "assign":
            if len(values) != 4 or values[2] != "=":
                raise SystemExit(f"scan shift: FAIL: unparsed assign {' '.join(values)}")
            self.alias[values[1]] = values[3]
        else:
            self.instance(statement)

    def instance(self, statement):
        kinds = [kind for kind, _ in statement]
        values = [value for _, value in statement]
        if len(values) < 4 or kinds[:2] != ["name", "name"] or values[2] != "(" or values[-1] != ")":
            raise SystemExit(f"scan shift: FAIL: unparsed statement {' '.join(values[:8])}")
        cell, name = values[0], values[1]
        pins = {}
        index = 3
        while index < len(values) - 1:
            if values[index] == ",":
                index += 1
                continue
            if values[index] != "." or values[index + 2] != "(":
                raise SystemExit(f"scan shift: FAIL: unparsed connection of {name}")
            pin = values[index + 1]
            close = values.index(")", index + 3)
            pins[pin] = [value for kind, value in statement[index + 3:close]
                         if kind == "name" or "'" in value]
            index = close + 1
        self.cells[name] = cell
        self.pins[name] = pins

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, name, pin, bit=0):
        nets = self.pins[name].get(pin, [])
        return self.canonical(nets[-1 - bit]) if bit < len(nets) else None

    def clock_root(self, name):
        net = self.net(name, "CLK")
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            driver, _ = self.drivers[net]
            net = self.net(driver, "CLK" if is_clock_gate(self.cells[driver]) else "A")
        return net


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_repeater(cell):
    return cell.startswith(("BUF", "HB", "INV"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def inverting(cell):
    return 1 if cell.startswith("INV") else 0


def label(segment):
    name, bit = segment
    return name if bit is None else f"{name} chain {bit}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.segments = []
        self.stages = []
        self.parities = []
        self.parity = 0
        self.problems = []

    @property
    def length(self):
        return len(self.stages)

    @property
    def own(self):
        return sum(1 for _, bit in self.segments if bit is None)

    def add(self, segment, parity, inner=None):
        name, _ = segment
        self.segments.append(segment)
        if inner is None:
            self.stages.append((name,))
            self.parities.append((parity + 1) % 2)
            return parity + 1
        for stage, stage_parity in zip(inner.stages, inner.parities):
            self.stages.append((name,) + stage)
            self.parities.append((parity + stage_parity) % 2)
        return parity + inner.parity


def shift_cost(chains):
    return sum(chain.length ** 2 for chain in chains)


def successors(netlist, net, scan_out_nets, blocks):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_out_nets:
            found.append(("port", scan_out_nets[current], inversions))
        for name, pin, bit in netlist.loads.get(current, []):
            cell = netlist.cells[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("stage", (name, None), inversions))
            elif cell in blocks and pin == "scan_in":
                found.append(("stage", (name, bit), inversions))
            elif is_repeater(cell) and pin == "A":
                output = netlist.net(name, "Y")
                if output:
                    stack.append((output, inversions + inverting(cell)))
    return found


def trace(netlist, chains, blocks):
    scan_out_nets = {netlist.canonical(f"scan_out[{index}]"): index for index in range(chains)}
    drivers = dict(netlist.drivers)
    for name, cell in netlist.cells.items():
        for bit in range(len(blocks.get(cell, []))):
            drivers[netlist.net(name, "scan_out", bit)] = (name, bit)
    traced = []
    owner = {}
    for index in range(chains):
        chain = Chain(index)
        parity = 0
        net = netlist.canonical(f"scan_in[{index}]")
        complete = False
        # forward from scan_in
        while True:
            found = successors(netlist, net, scan_out_nets, blocks)
            where = (f"after stage {chain.length - 1} ({label(chain.segments[-1])})" if chain.segments
                     else f"at scan_in[{index}]")
            if not found:
                chain.problems.append(f"the chain breaks {where}: its output reaches no scan input")
                break
            if len(found) > 1:
                targets = ", ".join(label(target) if kind == "stage" else f"scan_out[{target}]"
                                    for kind, target, _ in found)
                chain.problems.append(f"the chain forks {where}: {targets}")
                break
            kind, target, inversions = found[0]
            if kind == "port":
                if target != index:
                    chain.problems.append(f"the chain ends {where} at scan_out[{target}]")
                    break
                parity += inversions
                complete = True
                break
            if target in owner:
                chain.problems.append(f"the chain joins chain {owner[target]} {where} at {label(target)}")
                break
            if target in chain.segments:
                chain.problems.append(f"the chain loops {where} back to {label(target)}")
                break
            name, bit = target
            inner = blocks[netlist.cells[name]][bit] if bit is not None else None
            parity = chain.add(target, parity + inversions, inner)
            net = netlist.net(name, "QN") if inner is None else netlist.net(name, "scan_out", bit)

        # backward from scan_out past a break
        if not complete:
            backward = []
            after = []
            inversions = 0
            net = netlist.canonical(f"scan_out[{index}]")
            visited = set()
            while net in drivers and net not in visited:
                visited.add(net)
                segment = drivers[net]
                name, bit = segment
                cell = netlist.cells[name]
                if is_repeater(cell):
                    inversions += inverting(cell)
                    net = netlist.net(name, "A")
                    continue
                if bit is None and not is_scan_flop(cell):
                    break
                if segment in chain.segments or segment in backward or segment in owner:
                    break
                backward.append(segment)
                after.append(inversions)
                inversions = 0
                net = netlist.net(name, "SI") if bit is None else netlist.net(name, "scan_in", bit)
            resumed = chain.length
            for segment, inverters in zip(reversed(backward), reversed(after)):
                name, bit = segment
                inner = blocks[netlist.cells[name]][bit] if bit is not None else None
                parity = chain.add(segment, parity, inner) + inverters
            if backward:
                chain.problems.append(
                    f"the chain resumes {chain.length - resumed} stages before scan_out[{index}] "
                    f"at {label(backward[-1])}")
        chain.parity = parity % 2
        for segment in chain.segments:
            owner[segment] = index
        traced.append(chain)
    unchained = sorted(name for name, cell in netlist.cells.items()
                       if is_scan_flop(cell) and (name, None) not in owner)
    unused = [label((name, bit)) for name, cell in sorted(netlist.cells.items())
              for bit in range(len(blocks.get(cell, []))) if (name, bit) not in owner]
    return traced, unchained, unused


def testbench(netlist, chains, count, quiet):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("  reg clk = 1'b0;")
    lines.append(f"  always #{PERIOD_NS // 2} clk = ~clk;")
    connections = []
    for name, width in netlist.inputs.items():
        declared = f"{width} " if width else ""
        if name in CLOCKS:
            connections.append(f".{name}(clk)")
            continue
        value = "'1" if name == "scan_en" else "'0"
        lines.append(f"  reg {declared}{name} = {value};")
        connections.append(f".{name}({name})")
    for name, width in netlist.outputs.items():
        declared = f"{width} " if width else ""
        lines.append(f"  wire {declared}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {netlist.module} dut ({', '.join(connections)});")
    lines += [
        "",
        f"  reg [{count - 1}:0] active = '1;",
        "  int half = 0;",
        "  int cycles = 0;",
        "",
        "  function automatic bit pattern(input int chain, input int cycle);",
        "    if (cycle < half) return (cycle + chain) % 2;",
        "    return cycle - half == chain + 1;",
        "  endfunction",
    ]
    for chain in chains:
        c, length = chain.index, chain.length
        parities = "".join(str(bit) for bit in reversed(chain.parities))
        lines += [
            "",
            f"  wire [{length - 1}:0] stage{c};",
            f"  localparam bit [{length - 1}:0] PARITY{c} = {length}'b{parities};",
            f"  reg [{length - 1}:0] expect{c} = '0;",
            f"  reg [{length - 1}:0] known{c} = '0;",
            f"  reg [{length - 1}:0] mismatch{c};",
            f"  int first_stage{c} = -1;",
            f"  int first_out{c} = -1;",
        ]
        for stage, path in enumerate(chain.stages):
            reference = "".join(f"\\{name} ." for name in path)
            lines.append(f"  assign stage{c}[{stage}] = dut.{reference}QN;")
    lines += [
        "",
        "  initial begin",
        "    void'($value$plusargs(\"active=%b\", active));",
        "    void'($value$plusargs(\"half=%d\", half));",
        "    void'($value$plusargs(\"cycles=%d\", cycles));",
    ]
    for nets, indices in quiet:
        condition = " || ".join(f"active[{index}]" for index in indices) or "1'b0"
        lines.append(f"    if (!({condition})) begin")
        lines += [f"      force dut.{net} = 1'b0;" for net in nets]
        lines.append("    end")
    lines += [
        "    for (int cycle = 0; cycle < cycles; cycle++) begin",
        "      #1;",
    ]
    for chain in chains:
        c = chain.index
        lines.append(f"      scan_in[{c}] = active[{c}] && pattern({c}, cycle);")
    lines.append("      #3;")
    for chain in chains:
        c, length = chain.index, chain.length
        lines += [
            f"      if (active[{c}] && cycle >= {length} && first_out{c} < 0"
            f" && scan_out[{c}] !== (pattern({c}, cycle - {length}) ^ 1'b{chain.parity})) begin",
            f"        first_out{c} = cycle;",
            f"        $display(\"chain {c} out cycle %0d bit %0d expected %b got %b\", cycle, cycle - {length},"
            f" pattern({c}, cycle - {length}) ^ 1'b{chain.parity}, scan_out[{c}]);",
            "      end",
            f"      mismatch{c} = ((stage{c} ^ PARITY{c}) ^ expect{c}) & known{c};",
            f"      if (active[{c}] && mismatch{c} !== '0) begin",
            f"        for (int stage = 0; stage < {length}; stage++) begin",
            f"          if (mismatch{c}[stage] !== 1'b0) begin",
            f"            if (first_stage{c} < 0 || stage < first_stage{c}) begin",
            f"              first_stage{c} = stage;",
            f"              $display(\"chain {c} stage %0d cycle %0d expected %b got %b\", stage, cycle,"
            f" expect{c}[stage] ^ PARITY{c}[stage], stage{c}[stage]);",
            "            end",
            "            break;",
            "          end",
            "        end",
            "      end",
        ]
    lines.append("      @(posedge clk);")
    for chain in chains:
        c, length = chain.index, chain.length
        if length > 1:
            lines.append(f"      expect{c} = {{expect{c}[{length - 2}:0], scan_in[{c}]}};")
            lines.append(f"      known{c} = {{known{c}[{length - 2}:0], 1'b1}};")
        else:
            lines.append(f"      expect{c} = scan_in[{c}];")
            lines.append(f"      known{c} = 1'b1;")
    lines += ["      @(negedge clk);", "    end"]
    for chain in chains:
        c = chain.index
        lines.append(f"    if (active[{c}] && first_out{c} < 0 && first_stage{c} < 0) $display(\"chain {c} pass\");")
    lines += ["    $display(\"scan shift done\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def model_files():
    stdcell = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    files = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if not stdcell.is_dir() or missing or len(files) < 6:
        raise SystemExit(f"scan shift: FAIL: cell models not found under {stdcell}")
    return files + [Path(BANK_MODEL)]


# threshold flavors share one function, so the RVT models serve all three
def simulation_cell(cell):
    return re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", cell)


def simulation_netlist(text):
    return re.sub(r"(?m)^(\s*\w+_ASAP7_75t_)(?:L|SL)(?=\s)", r"\g<1>R", text)


def write_netlist(database, netlist, out):
    script = out / f"write_{netlist.stem}.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                            capture_output=True, text=True, timeout=TIMEOUT_S)
    (out / f"write_{netlist.stem}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise SystemExit(f"scan shift: FAIL: openroad could not write the netlist of {database}")


def load(source, out, stem):
    if not source.is_file():
        raise SystemExit(f"scan shift: FAIL: {source} not found")
    if source.suffix == ".odb":
        netlist_file = out / f"{stem}.v"
        if netlist_file.exists():
            netlist_file.unlink()
        write_netlist(source, netlist_file, out)
    else:
        netlist_file = source
    text = netlist_file.read_text()
    return text, Netlist(text)


def chain_count(netlist):
    width = netlist.outputs.get("scan_out")
    if not width:
        raise SystemExit(f"scan shift: FAIL: no scan_out bus in {netlist.module}")
    high, low = (int(bound) for bound in width.strip("[]").split(":"))
    return high - low + 1


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text, netlist = load(Path(arguments.design), out, "netlist")
    models = model_files()
    defined = set()
    for path in models:
        defined.update(re.findall(r"(?m)^\s*module\s+(\w+)", path.read_text()))
    failed = False

    # slice chains under the top
    texts = [text]
    blocks = {}
    instances = []
    if {simulation_cell(cell) for cell in netlist.cells.values()} - defined:
        slice_text, slice_netlist = load(Path(arguments.slice), out, "slice_netlist")
        texts.append(slice_text)
        defined.add(slice_netlist.module)
        slice_chains, slice_unchained, _ = trace(slice_netlist, chain_count(slice_netlist), {})
        blocks[slice_netlist.module] = slice_chains
        instances = sorted(name for name, cell in netlist.cells.items() if cell == slice_netlist.module)
        for name in instances:
            for pin in ("scan_in", "scan_out"):
                if len(netlist.pins[name].get(pin, [])) != len(slice_chains):
                    raise SystemExit(f"scan shift: FAIL: unparsed {pin} connection of {name}")
        slice_flops = sum(1 for cell in slice_netlist.cells.values() if is_scan_flop(cell))
        print(f"{slice_netlist.module}: {slice_flops} scan flops, {len(slice_chains)} chains, "
              f"{len(instances)} instances in {netlist.module}")
        for chain in slice_chains:
            print(f"{slice_netlist.module} chain {chain.index}: {chain.length} stages, "
                  f"{'inverting' if chain.parity else 'non-inverting'}")
            for problem in chain.problems:
                print(f"{slice_netlist.module} chain {chain.index}: FAIL: {problem}")
                failed = True
            if not chain.length:
                print(f"{slice_netlist.module} chain {chain.index}: FAIL: no stages")
                failed = True
        if slice_unchained:
            failed = True
            print(f"FAIL: {len(slice_unchained)} scan flops in no chain of {slice_netlist.module}, "
                  f"first {slice_unchained[0]}")

    chains, unchained, unused = trace(netlist, chain_count(netlist), blocks)
    flops = sum(1 for cell in netlist.cells.values() if is_scan_flop(cell))

    # expected routes at the top
    if blocks:
        width = len(slice_chains)
        domains = {}
        for name, cell in netlist.cells.items():
            if is_scan_flop(cell):
                domains.setdefault(netlist.clock_root(name), []).append(name)
        for chain in chains:
            passes = ", ".join(label(segment) for segment in chain.segments if segment[1] is not None)
            if chain.index < width * len(instances):
                expected = (f"u_slice{chain.index // width}", chain.index % width)
                if chain.segments != [expected]:
                    chain.problems.append(
                        f"{chain.own} own stages and {passes or 'no slice chain'}, "
                        f"expected {label(expected)} alone ({slice_chains[expected[1]].length} stages)")
                continue
            if passes:
                chain.problems.append(f"passes {passes}, expected own stages only")
            roots = sorted({netlist.clock_root(name) for name, bit in chain.segments if bit is None})
            if len(roots) > 1:
                chain.problems.append(f"mixes the clocks {', '.join(str(root) for root in roots)}")
            elif roots and chain.own != len(domains[roots[0]]):
                chain.problems.append(f"{chain.own} own stages, expected {len(domains[roots[0]])}, "
                                      f"every scan flop on {roots[0]}")

    summary = f", {len(instances)} {netlist.cells[instances[0]]}" if instances else ""
    print(f"{netlist.module}: {flops} scan flops{summary}, {len(chains)} chains")
    for chain in chains:
        split = f" ({chain.own} own + {chain.length - chain.own} slice)" if blocks else ""
        print(f"chain {chain.index}: {chain.length} stages{split}, "
              f"{'inverting' if chain.parity else 'non-inverting'}")
        for problem in chain.problems:
            print(f"chain {chain.index}: FAIL: {problem}")
            failed = True
    if unchained:
        failed = True
        print(f"FAIL: {len(unchained)} scan flops in no chain, first {unchained[0]}")
    if unused:
        failed = True
        print(f"FAIL: {len(unused)} slice chains in no top chain, first {unused[0]}")
    if not flops:
        failed = True
        print("FAIL: no scan flops in the netlist")

    simulated = [chain for chain in chains if chain.length]
    for chain in chains:
        if not chain.length:
            failed = True
            print(f"chain {chain.index}: FAIL: no stages to simulate")
    if not simulated:
        return 1

    used = {simulation_cell(cell) for cell in netlist.cells.values()}
    if blocks:
        used |= {simulation_cell(cell) for cell in slice_netlist.cells.values()}
    missing = sorted(used - defined)
    if missing:
        print(f"FAIL: no simulation model for {', '.join(missing)}")
        return 1
    sim_netlists = [out / "netlist_sim.v", out / "slice_netlist_sim.v"][:len(texts)]
    for sim_netlist, netlist_text in zip(sim_netlists, texts):
        sim_netlist.write_text(simulation_netlist(netlist_text))

    # slices by clock net
    # A run stops the clock of every slice it does not check, as the slices'
    # clocking costs more than the shifting. Forcing a net stops every load on
    # it, so slices sharing a net share a run, and a net that also clocks the
    # top keeps running.
    first_slice = {chain.index: next((name for name, bit in chain.segments if bit is not None), None)
                   for chain in simulated}
    clusters = []
    if blocks:
        ports = {slice_netlist.clock_root(name) for name, cell in slice_netlist.cells.items()
                 if is_scan_flop(cell)}
        for name in instances:
            members, nets = {name}, {netlist.net(name, port) for port in ports}
            for cluster in [cluster for cluster in clusters if cluster[1] & nets]:
                clusters.remove(cluster)
                members |= cluster[0]
                nets |= cluster[1]
            clusters.append((members, nets))
    units = [[chain for chain in simulated if first_slice[chain.index] is None]]
    quiet = []
    for members, nets in clusters:
        units.append([chain for chain in simulated if first_slice[chain.index] in members])
        drivers = {netlist.drivers.get(net, (None,))[0] for net in nets}
        loads = [(name, pin) for net in nets for name, pin, _ in netlist.loads.get(net, [])]
        named = all(net and re.fullmatch(r"[A-Za-z_]\w*", net) for net in nets)
        if named and all(name in members and pin in ports or name in drivers for name, pin in loads):
            quiet.append((sorted(nets), [chain.index for chain in units[-1]]))

    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(netlist, simulated, len(chains), quiet))
    binary = out / "scan_shift.vvp"
    compile_log = out / "compile.log"
    for path in [binary, *out.glob("sim*.log")]:
        path.unlink(missing_ok=True)
    compiled = subprocess.run(
        ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), str(bench)]
        + [str(path) for path in sim_netlists + models],
        capture_output=True, text=True, timeout=TIMEOUT_S)
    compile_log.write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(f"FAIL: iverilog failed, see {compile_log}")
        return 1

    # parallel shifts, costliest first
    units = [unit for unit in units if unit]
    groups = [[] for _ in range(min(RUNS, len(units)))]
    for unit in sorted(units, key=shift_cost, reverse=True):
        min(groups, key=shift_cost).extend(unit)
    runs = []
    for number, group in enumerate(groups):
        indices = {chain.index for chain in group}
        active = "".join("1" if index in indices else "0" for index in reversed(range(len(chains))))
        longest = max(chain.length for chain in group)
        half = longest + MARGIN
        sim_log = out / f"sim_{number}.log"
        with sim_log.open("w") as log_file:
            process = subprocess.Popen(
                ["vvp", "-n", str(binary), f"+active={active}", f"+half={half}", f"+cycles={2 * half + longest}"],
                stdout=log_file, stderr=subprocess.STDOUT)
        runs.append((group, half, sim_log, process))
    deadline = time.monotonic() + SHIFT_TIMEOUT_S
    try:
        for *_, process in runs:
            process.wait(timeout=max(1, deadline - time.monotonic()))
    finally:
        for *_, process in runs:
            if process.poll() is None:
                process.kill()
                process.wait()
    results = {}
    for group, half, sim_log, process in runs:
        log = sim_log.read_text().splitlines()
        if process.returncode != 0 or "scan shift done" not in log:
            print(f"FAIL: the simulation did not finish, see {sim_log}")
            return 1
        for chain in group:
            results[chain.index] = (log, half, sim_log)

    for chain in simulated:
        c = chain.index
        log, half, sim_log = results[c]
        if f"chain {c} pass" in log:
            print(f"chain {c}: {half} alternating bits and a walking one in {2 * half} bits "
                  f"at scan_out[{c}] after {chain.length} cycles: PASS")
            continue
        failed = True
        for line in log:
            out_match = re.match(rf"chain {c} out cycle (\d+) bit (\d+) expected (\S) got (\S)", line)
            stage_match = re.match(rf"chain {c} stage (\d+) cycle (\d+) expected (\S) got (\S)", line)
            if out_match:
                cycle, bit, expected, got = out_match.groups()
                print(f"chain {c}: FAIL: scan_out[{c}] diverged at cycle {cycle} (pattern bit {bit}): "
                      f"expected {expected}, got {got}")
            elif stage_match:
                stage, cycle, expected, got = stage_match.groups()
                print(f"chain {c}: FAIL: stage {stage} of {chain.length} ({'/'.join(chain.stages[int(stage)])}) "
                      f"diverged at cycle {cycle}: expected {expected}, got {got}")
        if not any(line.startswith(f"chain {c} ") for line in log):
            print(f"chain {c}: FAIL: no result in {sim_log}")
    print(f"scan shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift simulation")
    parser.add_argument("design", help="placed database (.odb) or gate netlist (.v)")
    parser.add_argument("--slice", default="build/smu_slice/final.v",
                        help="slice database or netlist, for a top that instantiates it")
    parser.add_argument("--out", default="build/scan_shift")
    try:
        status = run(parser.parse_args())
    except (OSError, subprocess.SubprocessError) as error:
        print(f"scan shift: FAIL: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
