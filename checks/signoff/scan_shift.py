import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLOP_DELAY_NS = 0.01
EXTRA_CYCLES = 200
SHIFT_PERIOD_NS = 10


class CheckError(Exception):
    pass


# netlist reading, for the flat style that the layout tool writes
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Tokens:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.items = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item


def parse_range(tokens):
    tokens.take("[")
    msb = int(tokens.take())
    tokens.take(":")
    lsb = int(tokens.take())
    tokens.take("]")
    return msb, lsb


def parse_expression(tokens, module):
    item = tokens.take()
    if item == "{":
        bits = parse_expression(tokens, module)
        while tokens.peek() == ",":
            tokens.take(",")
            bits += parse_expression(tokens, module)
        tokens.take("}")
        return bits
    if "'" in item:
        width = int(item.split("'")[0])
        return ["constant"] * width
    if tokens.peek() == "[":
        tokens.take("[")
        first = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take(":")
            last = int(tokens.take())
            tokens.take("]")
            step = -1 if first >= last else 1
            return [f"{item}[{index}]" for index in range(first, last + step, step)]
        tokens.take("]")
        return [f"{item}[{first}]"]
    return module.bits(item)


def parse_netlist(path, modules):
    tokens = Tokens(Path(path).read_text())
    while tokens.peek() is not None:
        tokens.take("module")
        module = Module(tokens.take())
        tokens.take("(")
        while tokens.peek() != ")":
            item = tokens.take()
            if item != ",":
                module.ports.append(item)
        tokens.take(")")
        tokens.take(";")
        while tokens.peek() != "endmodule":
            keyword = tokens.take()
            if keyword in ("input", "output", "inout", "wire"):
                span = parse_range(tokens) if tokens.peek() == "[" else None
                while True:
                    name = tokens.take()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if tokens.take() == ";":
                        break
            elif keyword == "assign":
                left = parse_expression(tokens, module)
                tokens.take("=")
                right = parse_expression(tokens, module)
                tokens.take(";")
                module.assigns += list(zip(left, right))
            else:
                name = tokens.take()
                tokens.take("(")
                pins = {}
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = tokens.take()
                    tokens.take("(")
                    pins[pin] = parse_expression(tokens, module) if tokens.peek() != ")" else []
                    tokens.take(")")
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                tokens.take(";")
                module.instances[name] = (keyword, pins)
        tokens.take("endmodule")
        modules[module.name] = module


# chain tracing
def cell_role(master):
    for pattern, role in ((r"^SDF", "flop"), (r"^DLL|^DHL", "latch"), (r"^(BUF|HB)", "buffer"), (r"^(INV|CKINV)", "inverter")):
        if re.match(pattern, master):
            return role
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.done = {}

    def load_index(self, module):
        if module.name not in self.loads:
            index = {}
            for name, (master, pins) in module.instances.items():
                for pin, bits in pins.items():
                    declared = self.modules[master].bits(pin) if master in self.modules else None
                    for position, net in enumerate(bits):
                        if declared and len(declared) == len(bits):
                            pin_bit = declared[position]
                        elif len(bits) > 1:
                            pin_bit = f"{pin}[{len(bits) - 1 - position}]"
                        else:
                            pin_bit = pin
                        index.setdefault(net, []).append((name, pin_bit))
            for left, right in module.assigns:
                index.setdefault(right, []).append((None, left))
            self.loads[module.name] = index
        return self.loads[module.name]

    def output_net(self, module, name, pin):
        master, pins = module.instances[name]
        bits = pins.get(pin, [])
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus and master in self.modules and bus.group(1) in pins:
            declared = self.modules[master].bits(bus.group(1))
            if pin in declared and len(declared) == len(pins[bus.group(1)]):
                bits = [pins[bus.group(1)][declared.index(pin)]]
        if len(bits) != 1:
            raise CheckError(f"{module.name}: {name} has no single net on {pin}")
        return bits[0]

    def chain(self, module_name, start, end):
        key = (module_name, start, end)
        if key in self.done:
            return self.done[key]
        module = self.modules[module_name]
        loads = self.load_index(module)
        net = start
        flops = 0
        latches = 0
        parity = 0
        elements = []
        visited = set()
        while True:
            found = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, inverted = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == end:
                    found.append(("end", None, None, inverted))
                    continue
                for name, pin in loads.get(current, []):
                    if name is None:
                        frontier.append((pin, inverted))
                        continue
                    master = module.instances[name][0]
                    role = cell_role(master)
                    if role in ("buffer", "inverter") and pin == "A":
                        frontier.append((self.output_net(module, name, "Y"), inverted ^ (role == "inverter")))
                    elif role == "flop" and pin == "SI":
                        found.append(("flop", name, master, inverted))
                    elif role == "latch" and pin == "D":
                        found.append(("latch", name, master, inverted))
                    elif master in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("block", name, pin, inverted))
            if len(found) != 1:
                what = "stops" if not found else "forks to " + ", ".join(str(item[1]) for item in found[:4])
                raise CheckError(f"{module_name}: chain from {start} {what} at net {net} after {flops} flops")
            kind, name, detail, inverted = found[0]
            parity ^= inverted
            if kind == "end":
                break
            if name in visited:
                raise CheckError(f"{module_name}: chain from {start} meets {name} twice")
            visited.add(name)
            if kind == "flop":
                flops += 1
                parity ^= 1
                elements.append(name)
                net = self.output_net(module, name, "QN")
            elif kind == "latch":
                latches += 1
                net = self.output_net(module, name, "Q")
            else:
                master = module.instances[name][0]
                bit = detail[detail.index("["):]
                inner = self.chain(master, f"scan_in{bit}", f"scan_out{bit}")
                flops += inner["flops"]
                latches += inner["latches"]
                parity ^= inner["parity"]
                elements.append(f"{name}/{master} chain {bit}")
                net = self.output_net(module, name, f"scan_out{bit}")
        result = {"flops": flops, "latches": latches, "parity": parity, "elements": elements}
        self.done[key] = result
        return result


# the kit's models get a delay on every flip-flop output, because the buffers of a clock tree add
# only delta cycles without timing, and a flop late in the tree could otherwise take its neighbour's
# new value. the low and super-low threshold cells are copies under their own names.
def write_cell_models(kit_files, path):
    parts = []
    for kit_file in kit_files:
        text = Path(kit_file).read_text()
        text = re.sub(
            r"(module (?:DFF|SDF)\w+.*?)\bbuf \((QN?),",
            lambda match: f"{match.group(1)}buf #({FLOP_DELAY_NS}) ({match.group(2)},",
            text,
            flags=re.S,
        )
        parts.append(text)
    regular = "\n".join(parts)
    if regular.count(f"buf #({FLOP_DELAY_NS})") == 0:
        raise CheckError("cell models: no flip-flop output found to delay")
    copies = [regular] + [regular.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ") for vt in ("L", "SL")]
    Path(path).write_text("\n".join(copies))


def write_bench(module, design, chains, path):
    clocks = [clock["port"] for clock in design["clocks"]]
    lines = [
        "`timescale 1ns / 10ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {max(chain['flops'] for chain in chains) + EXTRA_CYCLES};",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  bit pattern [CHAINS][CYCLES];",
        "  int length [CHAINS];",
        "  bit inverted [CHAINS];",
        "  int checked [CHAINS];",
        "  int wrong [CHAINS];",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;",
        "",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'1" if port.startswith("rst_") else "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines += [f"  {module.name} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  initial begin"]
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {chain['flops']};")
        lines.append(f"    inverted[{index}] = 1'b{chain['parity']};")
    lines += [
        "    for (int c = 0; c < CHAINS; c++)",
        "      for (int i = 0; i < CYCLES; i++)",
        "        pattern[c][i] = 1'($urandom);",
        "",
        "    // a new bit ahead of each rising edge, and the chain's end read half a period after it",
        "    for (int i = 0; i < CYCLES; i++) begin",
        "      for (int c = 0; c < CHAINS; c++)",
        "        scan_in[c] = pattern[c][i];",
        "      @(negedge clock);",
        "      for (int c = 0; c < CHAINS; c++)",
        "        if (i >= length[c] - 1) begin",
        "          checked[c]++;",
        "          if (scan_out[c] !== (pattern[c][i - length[c] + 1] ^ inverted[c])) begin",
        "            wrong[c]++;",
        "            if (wrong[c] <= 3)",
        "              $display(\"chain %0d cycle %0d: %b, expected %b\", c, i, scan_out[c],",
        "                       pattern[c][i - length[c] + 1] ^ inverted[c]);",
        "          end",
        "        end",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++)",
        "      $display(\"chain %0d: %0d flops, %0d bits compared, %0d wrong\", c, length[c], checked[c], wrong[c]);",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--netlists", nargs="+", required=True, help="the level's netlist first, then its blocks'")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    command = os.environ.get("SIMULATE_NETLIST", "")
    if not command:
        raise CheckError("SIMULATE_NETLIST names no simulator")
    for path in [args.design, *args.netlists, *args.kit_models, *args.models]:
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")
    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # chains, as the netlists connect them
    modules = {}
    for netlist in args.netlists:
        parse_netlist(netlist, modules)
    top = design["top"]
    if top not in modules:
        raise CheckError(f"no module {top} in {args.netlists[0]}")
    tracer = Tracer(modules)
    chains = []
    for index in range(args.chains):
        chain = tracer.chain(top, f"scan_in[{index}]", f"scan_out[{index}]")
        chains.append(chain)
        sense = "inverted" if chain["parity"] else "not inverted"
        through = [element for element in chain["elements"] if " chain " in element]
        via = f", through {', '.join(through)}" if through else ""
        print(f"{top} chain {index}: {chain['flops']} flops, {chain['latches']} lockup latches, {sense}{via}")
    width = len(modules[top].bits("scan_in"))
    if width != args.chains:
        raise CheckError(f"{top} has {width} scan inputs, expected {args.chains}")
    with (out / "scan_chains.txt").open("w") as report:
        for index, chain in enumerate(chains):
            report.write(f"chain {index} " + " ".join(chain["elements"]) + "\n")

    # bench and run
    write_cell_models(args.kit_models, out / "cells.v")
    write_bench(modules[top], design, chains, out / "scan_shift_tb.sv")
    files = [*args.netlists, *args.models, str(out / "cells.v"), str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    argv = [word.format(files=out / "files.f", top="scan_shift_tb") for word in shlex.split(command)]
    log = out / "scan_shift.log"
    try:
        with log.open("w") as stream:
            status = subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation: no end after {args.timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"simulation did not start: {error}")

    # verdict, one line for each chain
    text = log.read_text(errors="replace")
    if status != 0:
        raise CheckError(f"simulator exit {status}, see {log}")
    if "SCAN SHIFT DONE" not in text:
        raise CheckError(f"simulation ended early, see {log}")
    failures = 0
    for index, chain in enumerate(chains):
        match = re.search(rf"^chain {index}: (\d+) flops, (\d+) bits compared, (\d+) wrong$", text, re.M)
        if not match:
            raise CheckError(f"no result for chain {index} in {log}")
        compared, wrong = int(match.group(2)), int(match.group(3))
        print(match.group(0))
        if wrong or compared < EXTRA_CYCLES:
            failures += 1
            for line in re.findall(rf"^chain {index} cycle .*$", text, re.M):
                print(f"  {line}")
    if failures:
        raise CheckError(f"{failures} of {len(chains)} chains of {top} lose their pattern")
    print(f"pass scan shift: {top}, {len(chains)} chains, {sum(chain['flops'] for chain in chains)} flops")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
