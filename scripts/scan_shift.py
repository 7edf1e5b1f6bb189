#!/usr/bin/env python3
# Scan shift simulation

import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "aclk"}
KIT_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODEL = "sim/fakeregfile_64x64.sv"
BENCH = "tb/scan_shift_tb.sv"
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing {what} {path}")
    return path


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"missing tool {name}")
    return path


# Read cell models
def read_models(paths):
    modules = {}
    primitives = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*(.*?)^endmodule", text, re.M | re.S):
            name = match.group(1)
            if name in modules:
                continue
            pins = {}
            pattern = r"\b(input|output)\b\s*(?:logic\s*)?(\[[^\]]*\])?\s*(.*?)(?=\binput\b|\boutput\b|;|\))"
            for declaration in re.finditer(pattern, match.group(2), re.S):
                direction = declaration.group(1)
                for pin in re.findall(r"[A-Za-z_]\w*", declaration.group(3)):
                    if pin not in ("input", "output", "logic", "wire", "reg"):
                        pins[pin] = direction
            modules[name] = {"text": match.group(0), "pins": pins}
    return modules, primitives


# Split the netlist into statements
def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    for match in re.finditer(r"\s+|" + TOKEN.pattern, text):
        if match.start() != position:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:match.start()][:40]}'")
        position = match.end()
        token = match.group(0)
        if token.isspace():
            line += token.count("\n")
            continue
        tokens.append((token, line))
        if token == ";" or token == "endmodule":
            yield tokens
            tokens = []
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot read '{text[position:][:40]}'")
    if tokens:
        raise CheckError(f"{path}:{tokens[0][1]}: statement without an end")


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else token
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.top = None
        self.parse()

    def fail(self, tokens, message):
        raise CheckError(f"{self.path}:{tokens[0][1]}: {message}")

    def parse(self):
        for tokens in statements(self.path):
            try:
                self.statement(tokens)
            except (IndexError, ValueError):
                self.fail(tokens, f"cannot read statement '{' '.join(token for token, _ in tokens[:6])}'")
        if self.top is None:
            raise CheckError(f"{self.path}: no module")

    def statement(self, tokens):
        words = [token for token, _ in tokens]
        head = words[0]
        if head == "module":
            if self.top is not None:
                self.fail(tokens, "more than one module, a flat netlist is expected")
            self.top = net_name(words[1])
        elif head == "endmodule":
            pass
        elif head in ("input", "output", "inout", "wire"):
            self.declare(tokens, words)
        elif head == "assign":
            self.assign(tokens, words)
        elif len(words) >= 4 and words[2] == "(" and words[-2] == ")":
            self.instance(tokens, words)
        else:
            self.fail(tokens, f"cannot read statement '{' '.join(words[:6])}'")

    def declare(self, tokens, words):
        index = 1
        bits = None
        if words[index] == "[":
            if words[index + 2] != ":" or words[index + 4] != "]":
                self.fail(tokens, "cannot read range")
            bits = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        names = words[index:-1]
        for position, name in enumerate(names):
            if position % 2 == 1:
                if name != ",":
                    self.fail(tokens, f"cannot read declaration at '{name}'")
                continue
            name = net_name(name)
            if bits is not None:
                self.buses[name] = bits
            if words[0] != "wire":
                self.ports[name] = words[0]

    def expand(self, tokens, words):
        if words[0] == "{":
            if words[-1] != "}":
                self.fail(tokens, "cannot read concatenation")
            result = []
            depth = 0
            start = 1
            for index in range(1, len(words)):
                if words[index] == "{":
                    depth += 1
                elif words[index] == "}" and depth:
                    depth -= 1
                if depth == 0 and (words[index] == "," or index == len(words) - 1):
                    result += self.expand(tokens, words[start:index])
                    start = index + 1
            return result
        if "'" in words[0]:
            if len(words) != 1 or not re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-F_]+", words[0]):
                self.fail(tokens, f"cannot read constant '{' '.join(words)}'")
            width, digits = words[0].split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            value = format(int(digits[1:].replace("_", ""), base), "b").rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit}" for digit in value]
        name = net_name(words[0])
        if len(words) == 1:
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{int(words[2])}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        self.fail(tokens, f"cannot read expression '{' '.join(words)}'")

    def assign(self, tokens, words):
        if "=" not in words:
            self.fail(tokens, "cannot read assignment")
        split = words.index("=")
        left = self.expand(tokens, words[1:split])
        right = self.expand(tokens, words[split + 1:-1])
        if len(left) != len(right):
            self.fail(tokens, "assignment widths differ")
        self.aliases += list(zip(left, right))

    def instance(self, tokens, words):
        cell = words[0]
        name = net_name(words[1])
        if name in self.instances:
            self.fail(tokens, f"instance {name} appears twice")
        body = words[3:-2]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] != "." or body[index + 2] != "(":
                self.fail(tokens, f"cannot read connection of {name}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = body[index + 3:end]
            pins[pin] = self.expand(tokens, expression) if expression else []
            index = end + 1
            if index < len(body):
                if body[index] != ",":
                    self.fail(tokens, f"cannot read connection of {name}")
                index += 1
        self.instances[name] = {"cell": cell, "pins": pins, "line": tokens[0][1]}


class Connectivity:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.sinks = {}
        self.driver = {}
        for name, instance in netlist.instances.items():
            model = models.get(base_cell(instance["cell"]))
            if model is None and not instance["pins"]:
                continue
            if model is None:
                raise CheckError(f"{netlist.path}:{instance['line']}: no model for {instance['cell']}")
            for pin, bits in instance["pins"].items():
                if pin not in model["pins"]:
                    raise CheckError(f"{netlist.path}:{instance['line']}: {instance['cell']} has no pin {pin}")
                single = len(bits) == 1
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    pin_bit = pin if single else f"{pin}[{len(bits) - 1 - index}]"
                    if model["pins"][pin] == "output":
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin_bit))
        self.output_ports = {}
        for port, direction in netlist.ports.items():
            for bit in netlist.expand([("", 0)], [port]):
                net = self.find(bit)
                if direction == "output":
                    self.output_ports.setdefault(net, []).append(bit)
                else:
                    self.driver.setdefault(net, ("port", bit))

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def cell(self, instance):
        return base_cell(self.netlist.instances[instance]["cell"])

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance]["pins"].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{instance} has no single net on {pin}")
        return self.find(bits[0])

    # Find the scan inputs and outputs behind buffers and inverters
    def scan_successors(self, net, inverted, depth=0):
        found = []
        for port in self.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for instance, pin in self.sinks.get(net, []):
            cell = self.cell(instance)
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inverted))
            elif pin == "A" and depth < 16 and re.match(r"(BUF|HB|INV|CKINV)", cell):
                flip = cell.startswith(("INV", "CKINV"))
                found += self.scan_successors(self.pin_net(instance, "Y"), inverted ^ flip, depth + 1)
        return found

    # Find the clock port behind a clock pin
    def clock_root(self, instance):
        net = self.pin_net(instance, "CLK")
        inverted = False
        for _ in range(64):
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                break
            if source == "port":
                return ("!" if inverted else "") + pin
            cell = self.cell(source)
            if cell.startswith("ICG"):
                net = self.pin_net(source, "CLK")
            elif re.match(r"(BUF|HB|CKBUF)", cell):
                net = self.pin_net(source, "A")
            elif re.match(r"(INV|CKINV)", cell):
                net = self.pin_net(source, "A")
                inverted = not inverted
            else:
                raise CheckError(f"clock of {instance} comes from {source} ({cell})")
        raise CheckError(f"no clock port behind {instance}")


def base_cell(cell):
    match = CELL_SUFFIX.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else cell


# Trace every chain from scan_in to scan_out
def trace_chains(connectivity):
    flops = [name for name, instance in connectivity.netlist.instances.items()
             if instance["cell"].startswith("SDFH")]
    for name, instance in connectivity.netlist.instances.items():
        cell = base_cell(instance["cell"])
        if re.match(r"(DFF|SDFL|DHL|DLL)", cell):
            raise CheckError(f"{name} is a {instance['cell']}, not a rising-edge scan flop")
    owner = {}
    chains = {}
    for chain, clock in CHAIN_CLOCKS.items():
        start = f"scan_in[{chain}]"
        if connectivity.netlist.ports.get("scan_in") != "input" or connectivity.find(start) not in connectivity.driver:
            raise CheckError(f"chain {chain}: no port {start}")
        net = connectivity.find(start)
        inverted = False
        members = []
        while True:
            successors = connectivity.scan_successors(net, inverted)
            if len(successors) != 1:
                where = members[-1] if members else start
                ends = ", ".join(step[1] for step in successors) or "nothing"
                raise CheckError(f"chain {chain}: {where} leads to {ends} after {len(members)} flops")
            kind, name, inverted = successors[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain}: ends at {name} after {len(members)} flops")
                break
            if name in owner:
                raise CheckError(f"chain {chain}: meets {name} of chain {owner[name]} again")
            owner[name] = chain
            members.append(name)
            inverted = not inverted
            net = connectivity.pin_net(name, "QN")
        roots = sorted({connectivity.clock_root(name) for name in members})
        if roots != [clock]:
            raise CheckError(f"chain {chain}: runs on {', '.join(roots) or 'no clock'}, expected {clock}")
        chains[chain] = {"clock": clock, "flops": members, "inverted": inverted}
        polarity = "inverted" if inverted else "true"
        say(f"chain {chain}: traced {len(members)} flops on {clock}, output {polarity}")
    unchained = [name for name in flops if name not in owner]
    if unchained:
        raise CheckError(f"{len(unchained)} of {len(flops)} scan flops are on no chain, first {unchained[0]}")
    say(f"every one of {len(flops)} scan flops lies on exactly one chain")
    return chains


# Keep the function of a cell model
# The timing section is dropped and the delayed inputs of the timing checks
# are driven by the inputs themselves. Its gates only evaluate specify
# conditions, and they take much of the run time of a zero-delay run.
def function_only(text, pins):
    start = text.find("// Timing")
    end = text.find("endspecify")
    if start < 0:
        return text
    start = text.rfind("\n", 0, start) + 1
    if end < start:
        raise CheckError(f"cannot find the end of the timing section in {text.split('(')[0]}")
    drivers = [f"\tassign delayed_{pin} = {pin};\n" for pin in pins
               if re.search(rf"\bdelayed_{pin}\b", text[:start])]
    return text[:start] + "".join(drivers) + text[end + len("endspecify"):].lstrip("\n")


# Write the cell library for the run
# Flop outputs are delayed by 20 ps. In a zero-delay run a flop behind a clock
# gate or clock buffer sees its edge a few delta cycles late, and depending on
# event order it could sample data that has already shifted.
def write_cells(path, netlist, models, primitives):
    used = sorted({instance["cell"] for instance in netlist.instances.values()})
    lines = ["`timescale 1ns/1ps", ""]
    lines += list(primitives.values())
    for cell in used:
        base = base_cell(cell)
        if cell == "fakeregfile_64x64":
            continue
        if base not in models:
            lines.append(f"module {cell};\nendmodule")
            continue
        text = function_only(models[base]["text"], models[base]["pins"])
        text = re.sub(rf"^module\s+{base}\b", f"module {cell}", text, count=1)
        if not base.startswith("SDFH"):
            lines.append(text)
            continue
        lines.append(text.replace(f"module {cell}", f"module {cell}_function", 1))
        lines.append(f"module {cell} (QN, D, SE, SI, CLK);\n"
                     f"  output QN;\n"
                     f"  input D, SE, SI, CLK;\n"
                     f"  wire function_qn;\n"
                     f"  {cell}_function core (.QN(function_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                     f"  assign #0.02 QN = function_qn;\n"
                     f"endmodule")
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


# Build a walking one and random bits for each chain
# The last bits of a chain's stream never reach its output, so they are held
# low to save simulation time.
def patterns(chains, seed):
    generator = random.Random(seed)
    stimulus = {}
    cycles = {}
    for clock in ("clk", "aclk"):
        members = [chain for chain in chains if chains[chain]["clock"] == clock]
        longest = max(len(chains[chain]["flops"]) for chain in members)
        cycles[clock] = 3 * longest + 4
        for chain in members:
            length = len(chains[chain]["flops"])
            bits = [1] + [0] * length
            bits += [generator.randint(0, 1) for _ in range(cycles[clock] - length - len(bits))]
            bits += [0] * (cycles[clock] - len(bits))
            stimulus[chain] = bits
    return stimulus, cycles


def write_stimulus(path, stimulus, cycles):
    rows = []
    for clock, select in (("clk", "10"), ("aclk", "01")):
        for cycle in range(cycles[clock]):
            value = ["0"] * 8
            for chain, bits in stimulus.items():
                if CHAIN_CLOCKS[chain] == clock:
                    value[7 - chain] = str(bits[cycle])
            rows.append(f"{select} {''.join(value)}")
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return len(rows)


def run(command, log, timeout):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp"))
        expired = threading.Event()
        timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line.rstrip(), flush=True)
        process.wait()
        timer.cancel()
    if expired.is_set():
        raise CheckError(f"{os.path.basename(command[0])} did not finish in {timeout} s, see {log}")
    if process.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} failed with code {process.returncode}, see {log}")


# Compare the scan outputs with the shifted patterns
def compare(chains, stimulus, cycles, response_path):
    responses = [line.strip() for line in open(response_path)]
    total = cycles["clk"] + cycles["aclk"]
    if len(responses) != total or any(not re.fullmatch(r"[01xz]{8}", line) for line in responses):
        raise CheckError(f"{response_path} holds {len(responses)} readable rows, expected {total}")
    failures = 0
    for chain in sorted(chains):
        clock = chains[chain]["clock"]
        length = len(chains[chain]["flops"])
        offset = 0 if clock == "clk" else cycles["clk"]
        inversion = 1 if chains[chain]["inverted"] else 0
        mismatches = []
        for cycle in range(length, cycles[clock]):
            expected = str(stimulus[chain][cycle - length] ^ inversion)
            seen = responses[offset + cycle][7 - chain]
            if seen != expected:
                mismatches.append((cycle, expected, seen))
        polarity = "inverted" if inversion else "true"
        checked = cycles[clock] - length
        if mismatches:
            failures += 1
            cycle, expected, seen = mismatches[0]
            say(f"chain {chain}: {clock}, {length} flops, {polarity}: FAIL, {len(mismatches)} of {checked} bits wrong,"
                f" first at shift {cycle} (expected {expected}, saw {seen})")
        else:
            say(f"chain {chain}: {clock}, {length} flops, {polarity}: pass, {checked} bits")
    return failures


def main():
    started = time.time()
    netlist_path = os.environ.get("NETLIST", "build/flow/final.v")
    netlist_path = os.path.join(ROOT, netlist_path) if not os.path.isabs(netlist_path) else netlist_path
    timeout = int(os.environ.get("SCAN_TIMEOUT", "600"))
    seed = int(os.environ.get("SCAN_SEED", "1"))

    # Find tools and files
    iverilog = tool("iverilog")
    vvp = tool("vvp")
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    kit_paths = [require(os.path.join(kit, name), "cell model") for name in KIT_FILES]
    macro = require(os.path.join(ROOT, MACRO_MODEL), "macro model")
    bench = require(os.path.join(ROOT, BENCH), "bench")
    require(netlist_path, "netlist")
    stem = os.path.splitext(os.path.basename(netlist_path))[0]
    work = os.path.join(ROOT, "build/scan_check", stem)
    os.makedirs(work, exist_ok=True)

    # Read the netlist
    say(f"reading {netlist_path}")
    models, primitives = read_models(kit_paths + [macro])
    netlist = Netlist(netlist_path)
    if netlist.top != "rename_unit":
        raise CheckError(f"top module is {netlist.top}, expected rename_unit")
    connectivity = Connectivity(netlist, models)
    say(f"{len(netlist.instances)} instances, {len(connectivity.sinks)} nets")

    # Trace the chains
    chains = trace_chains(connectivity)

    # Write stimulus and cells
    stimulus, cycles = patterns(chains, seed)
    rows = write_stimulus(os.path.join(work, "stimulus.txt"), stimulus, cycles)
    write_cells(os.path.join(work, "cells.v"), netlist, models, primitives)
    say(f"shifting {cycles['clk']} clk cycles and {cycles['aclk']} aclk cycles")

    # Compile and simulate
    image = os.path.join(work, "scan_shift.vvp")
    response = os.path.join(work, "response.txt")
    for stale in (image, response):
        if os.path.exists(stale):
            os.remove(stale)
    step = time.time()
    run([iverilog, "-g2012", "-o", image, "-s", "scan_shift_tb",
         os.path.join(work, "cells.v"), netlist_path, macro, bench],
        os.path.join(work, "compile.log"), timeout)
    warnings = open(os.path.join(work, "compile.log")).read().splitlines()
    if warnings:
        raise CheckError(f"iverilog reported {len(warnings)} lines, first '{warnings[0]}'")
    say(f"compiled in {time.time() - step:.0f} s")
    step = time.time()
    run([vvp, "-n", image, f"+stimulus={os.path.join(work, 'stimulus.txt')}", f"+response={response}",
         f"+rows={rows}"], os.path.join(work, "simulate.log"), timeout)
    if "scan_shift_tb: done" not in open(os.path.join(work, "simulate.log")).read():
        raise CheckError(f"simulation did not finish, see {os.path.join(work, 'simulate.log')}")
    say(f"simulated in {time.time() - step:.0f} s")

    # Check the outputs
    failures = compare(chains, stimulus, cycles, response)
    if failures:
        raise CheckError(f"{failures} of {len(chains)} chains fail")
    say(f"PASS, {len(chains)} chains in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
