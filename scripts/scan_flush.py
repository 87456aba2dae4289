#!/usr/bin/env python3
# Scan chain flush simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan" / "scan_flush_tb.sv"
SRAM_MODELS = ROOT / "tb" / "models"
CHAIN_CLOCKS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "core_clk", 5: "core_clk",
                6: "core_clk", 7: "ctrl_clk"}
PATTERN_LIMIT = 8192

KIT = "sky130_fd_sc_hd__"
BUFFER = re.compile(KIT + r"(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|dlybuf4s\d+)_\d+$")
INVERTER = re.compile(KIT + r"(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(KIT + r"(sdlclkp|dlclkp)_\d+$")
SCAN_FLOP = re.compile(KIT + r"sdf\w*_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}


class CheckError(Exception):
    pass


def say(message):
    print(f"[scan-flush] {message}", flush=True)


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(kind), match.start()))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, top):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = {}
        self.declared = {}
        self.read(tokenize(self.text), top)
        self.index()

    def read(self, tokens, top):
        modules = [tokens[i + 1][1] for i, token in enumerate(tokens) if token[1] == "module"]
        if top not in modules:
            raise CheckError(f"module {top} not found in {self.path}")
        if len(modules) > 1:
            raise CheckError(f"{self.path} holds {len(modules)} modules, a flat netlist is expected")
        self.tokens = tokens
        self.position = [token[1] for token in tokens].index("module") + 2
        self.skip_to(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            elif self.tokens[self.position][0] in ("name", "escaped"):
                self.instance()
            else:
                raise CheckError(f"unexpected {keyword!r} at netlist line {self.line()}")

    def line(self):
        return self.text.count("\n", 0, self.tokens[self.position][2]) + 1

    def peek(self, offset=0):
        return self.tokens[self.position + offset][1]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise CheckError(f"expected {expected!r}, found {token[1]!r} at netlist line {self.line()}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def declaration(self):
        direction = self.take()[1]
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if bounds:
                step = -1 if bounds[0] >= bounds[1] else 1
                bits = [f"{name}[{i}]" for i in range(bounds[0], bounds[1] + step, step)]
                self.vectors[name] = bits
            else:
                bits = [name]
            for bit in bits:
                if self.declared.setdefault(bit, name) != name:
                    raise CheckError(f"{bit} names both a scalar and a vector bit at netlist line {self.line()}")
            if direction in ("input", "output", "inout"):
                self.ports[name] = (direction, bits)
            if self.take()[1] == ";":
                return

    def expression(self):
        kind, value, _ = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width or 32)))]
        if kind not in ("name", "escaped"):
            raise CheckError(f"unexpected {value!r} in a connection at netlist line {self.line()}")
        if self.peek() == "[":
            self.take()
            index = self.take()[1]
            if self.peek() != "]":
                raise CheckError(f"part select of {value} at netlist line {self.line()} is not handled")
            self.take("]")
            return [f"{value}[{index}]"]
        return list(self.vectors.get(value, [value]))

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"assign of unequal widths at netlist line {self.line()}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        start = self.tokens[self.position][2]
        cell = self.take()[1]
        if self.peek() == "#":
            raise CheckError(f"parameterised instance of {cell} at netlist line {self.line()}")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        end = self.take(";")[2] + 1
        self.instances.append({"cell": cell, "name": name, "pins": pins, "span": (start, end)})

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def index(self):
        self.loads = {}
        self.driver = {}
        for number, instance in enumerate(self.instances):
            for pin, bits in instance["pins"].items():
                for bit in bits:
                    net = self.net(bit)
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (number, pin)
                    else:
                        self.loads.setdefault(net, []).append((number, pin))
        self.vector_bits = {}
        for name, bits in self.vectors.items():
            for bit in bits:
                self.vector_bits[bit] = (name, bit[len(name) + 1:-1])
        self.port_of_net = {}
        for port, (direction, bits) in self.ports.items():
            for bit in bits:
                self.port_of_net.setdefault(self.net(bit), []).append(bit)

    def reference(self, net):
        if net in self.vector_bits:
            base, index = self.vector_bits[net]
            return f"{self.reference(base)}[{index}]"
        if re.fullmatch(r"[A-Za-z_][\w$]*", net):
            return net
        return f"\\{net} "

    def pin_net(self, instance, pin):
        bits = instance["pins"].get(pin) or []
        if len(bits) != 1:
            return None
        return self.net(bits[0])


# Chain tracing

def scan_targets(netlist, net, inverted, seen=None):
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    targets = []
    for port in netlist.port_of_net.get(net, []):
        if port.startswith("scan_out["):
            targets.append(("port", port, inverted))
    for number, pin in netlist.loads.get(net, []):
        instance = netlist.instances[number]
        cell = instance["cell"]
        if SCAN_FLOP.match(cell) and pin == "SCD":
            targets.append(("flop", number, inverted))
        elif BUFFER.match(cell) and pin == "A" and netlist.pin_net(instance, "X"):
            targets += scan_targets(netlist, netlist.pin_net(instance, "X"), inverted, seen)
        elif INVERTER.match(cell) and pin == "A" and netlist.pin_net(instance, "Y"):
            targets += scan_targets(netlist, netlist.pin_net(instance, "Y"), not inverted, seen)
    return targets


def clock_port(netlist, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        if len(path) > 64:
            raise CheckError(f"clock net {path[0]} does not reach a port within 64 cells")
        if net in netlist.port_of_net:
            memo[net] = netlist.port_of_net[net][0]
            break
        driver = netlist.driver.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} has no driver")
        instance = netlist.instances[driver[0]]
        if BUFFER.match(instance["cell"]) or INVERTER.match(instance["cell"]):
            net = netlist.pin_net(instance, "A")
        elif CLOCK_GATE.match(instance["cell"]):
            net = netlist.pin_net(instance, "CLK")
        else:
            raise CheckError(f"clock net {net} is driven by {instance['cell']} {instance['name']}")
    for step in path:
        memo[step] = memo[net]
    return memo[net]


def trace_chain(netlist, index):
    start = netlist.net(f"scan_in[{index}]")
    if f"scan_in[{index}]" not in netlist.port_of_net.get(start, []):
        raise CheckError(f"chain {index}: port scan_in[{index}] not found")
    flops = []
    on_chain = set()
    net = start
    inverted = False
    while True:
        targets = scan_targets(netlist, net, inverted)
        where = f"after {netlist.instances[flops[-1]]['name']}" if flops else f"at scan_in[{index}]"
        if not targets:
            raise CheckError(f"chain {index}: broken {where}, net {net} reaches no scan input or scan_out")
        if len(targets) > 1:
            names = [netlist.instances[t[1]]["name"] if t[0] == "flop" else t[1] for t in targets]
            raise CheckError(f"chain {index}: branches {where} to {', '.join(names[:4])}")
        kind, target, inverted = targets[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise CheckError(f"chain {index}: ends at {target}")
            return flops, inverted
        if target in on_chain:
            raise CheckError(f"chain {index}: loops back to {netlist.instances[target]['name']}")
        flops.append(target)
        on_chain.add(target)
        instance = netlist.instances[target]
        net = netlist.pin_net(instance, "Q")
        if net is None:
            net = netlist.pin_net(instance, "Q_N")
            inverted = not inverted
        if net is None:
            raise CheckError(f"chain {index}: {instance['name']} has no output connected")


def trace_all(netlist):
    chains = {}
    failures = []
    memo = {}
    for index, clock in CHAIN_CLOCKS.items():
        try:
            flops, inverted = trace_chain(netlist, index)
        except CheckError as error:
            failures.append(str(error))
            continue
        strays = []
        for number in flops:
            instance = netlist.instances[number]
            port = clock_port(netlist, netlist.pin_net(instance, "CLK"), memo)
            if port != clock:
                strays.append(f"{instance['name']} on {port}")
        if strays:
            failures.append(f"chain {index}: {len(strays)} flip-flops not on {clock}, first {strays[0]}")
        if flops and "/stage1" in netlist.instances[flops[-1]]["name"]:
            failures.append(f"chain {index}: ends on the synchronizer stage {netlist.instances[flops[-1]]['name']}")
        chains[index] = {"flops": flops, "inverted": inverted, "clock": clock}
        say(f"chain {index}: {len(flops)} flip-flops on {clock}{', inverting' if inverted else ''}")

    # Every scan flip-flop must sit on exactly one chain
    all_flops = {n for n, instance in enumerate(netlist.instances) if SCAN_FLOP.match(instance["cell"])}
    chained = set()
    for chain in chains.values():
        chained.update(chain["flops"])
    orphans = sorted(all_flops - chained)
    if orphans and len(chains) == len(CHAIN_CLOCKS):
        first = netlist.instances[orphans[0]]["name"]
        failures.append(f"{len(orphans)} scan flip-flops are on no chain, first {first}")
    say(f"{len(all_flops)} scan flip-flops in the netlist, {len(chained)} on traced chains")
    return chains, failures


# Mutants for the check's own failure test

def mutate(netlist, chains, kind, chain, output):
    flops = chains[chain]["flops"]
    middle = len(flops) // 2
    first = netlist.instances[flops[middle]]
    second = netlist.instances[flops[middle + 1]]
    edits = []
    if kind == "break":
        edits.append((first, "SCD", None))
        say(f"mutant: SCD of {first['name']} (chain {chain}, position {middle}) left open")
    elif kind == "swap":
        edits.append((first, "SCD", second["pins"]["SCD"][0]))
        edits.append((second, "SCD", first["pins"]["SCD"][0]))
        say(f"mutant: SCD links of {first['name']} and {second['name']} (chain {chain}) swapped")
    elif kind == "enable":
        tie = next((i for i in netlist.instances if i["cell"].startswith(KIT + "conb_") and i["pins"].get("LO")), None)
        if tie is None:
            raise CheckError("no tie cell with LO connected to take a constant 0 from")
        edits.append((first, "SCE", tie["pins"]["LO"][0]))
        say(f"mutant: SCE of {first['name']} (chain {chain}) tied to 0 through {tie['name']}")
    text = netlist.text
    for instance, pin, net in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        start, end = instance["span"]
        block = text[start:end]
        connection = "" if net is None else netlist.reference(net)
        block, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, lambda match: f".{pin}({connection})", block)
        if count != 1:
            raise CheckError(f"pin {pin} of {instance['name']} not found for the mutant")
        text = text[:start] + block + text[end:]
    Path(output).write_text(text)
    say(f"mutant written to {output}")


# Simulation

def kit_models():
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    folder = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    models = [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"] + sorted(SRAM_MODELS.glob("*.v"))
    for model in models + [BENCH]:
        if not model.is_file():
            raise CheckError(f"missing model or bench {model}")
    if len(models) < 3:
        raise CheckError(f"no SRAM models in {SRAM_MODELS}")
    return models


def run(command, log, timeout, progress=None):
    say(f"running {Path(command[0]).name}, log {log}")
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        try:
            process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()

        # Copy the output to the log and show the bench's progress lines
        for line in process.stdout:
            stream.write(line)
            if progress and progress.match(line):
                say(line.strip())
        returncode = process.wait()
        expired = not watchdog.is_alive()
        watchdog.cancel()
    if expired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, log {log}")
    if returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {returncode}, log {log}")


def simulate(netlist_path, work, simulator, threads, cycles, timeout):
    sources = kit_models() + [Path(netlist_path).resolve(), BENCH]
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    arguments = [f"+patterns={work / 'patterns.mem'}", f"+core_cycles={cycles['core_clk']}",
                 f"+ctrl_cycles={cycles['ctrl_clk']}"]
    if simulator == "icarus":
        image = work / "scan_flush.vvp"
        run(["iverilog", "-g2012", *defines, "-s", "scan_flush_tb", "-o", image, *sources], work / "build.log",
            timeout)
        command = ["vvp", "-n", image, *arguments]
    else:
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             *defines, "--top-module", "scan_flush_tb", "-Mdir", objects, *sources], work / "build.log", timeout)
        command = [objects / "Vscan_flush_tb", *arguments]
    log = work / "simulation.log"
    started = time.time()
    run(command, log, timeout, re.compile(r"\w+_clk cycle \d+"))
    say(f"simulation took {time.time() - started:.0f} s")
    return log.read_text().splitlines()


def compare(chains, patterns, lines):
    samples = {"core_clk": {}, "ctrl_clk": {}}
    finished = False
    for line in lines:
        fields = line.split()
        if fields[:1] == ["SAMPLE"] and len(fields) == 4 and fields[1] in samples:
            samples[fields[1]][int(fields[2])] = fields[3]
        elif line.strip() == "SCAN FLUSH DONE":
            finished = True
    if not finished:
        raise CheckError("simulation ended without its closing line")

    failures = []
    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'compared':>8} {'mismatches':>10}  first mismatch")
    for index, chain in chains.items():
        length = len(chain["flops"])
        domain = samples[chain["clock"]]
        pattern = patterns[index]
        compared = 0
        mismatches = 0
        first = ""
        for cycle in range(length, len(pattern)):
            word = domain.get(cycle)
            if word is None:
                raise CheckError(f"chain {index}: no sample at {chain['clock']} cycle {cycle}")
            seen = word[7 - index]
            expected = pattern[cycle - length] ^ chain["inverted"]
            compared += 1
            if seen != str(expected):
                mismatches += 1
                first = first or f"cycle {cycle}: {seen}, expected {expected}"
        print(f"{index:>5} {chain['clock']:>8} {length:>6} {compared:>8} {mismatches:>10}  {first}")
        if mismatches:
            failures.append(f"chain {index}: {mismatches} of {compared} bits differ, first at {first}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pde_top")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the bench build and logs (default: beside the netlist)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--mutate", choices=["break", "swap", "enable"])
    parser.add_argument("--mutate-chain", type=int, default=3)
    parser.add_argument("--mutant", help="netlist file that --mutate writes")
    options = parser.parse_args()

    started = time.time()
    try:
        if not Path(options.netlist).is_file():
            raise CheckError(f"netlist {options.netlist} not found")
        say(f"reading {options.netlist}")
        netlist = Netlist(options.netlist, options.top)
        say(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")
        chains, failures = trace_all(netlist)

        # Write a mutant from a clean trace and stop
        if options.mutate:
            if failures or options.mutate_chain not in chains:
                raise CheckError("a mutant needs a netlist whose chains trace cleanly")
            if not options.mutant:
                raise CheckError("--mutate needs --mutant FILE")
            mutate(netlist, chains, options.mutate, options.mutate_chain, options.mutant)
            return 0

        if failures:
            raise CheckError("; ".join(failures))
        if options.trace_only:
            say("trace only, no simulation")
            return 0

        # Draw a pattern of twice the longest chain in each domain, plus a margin
        cycles = {}
        for clock in ("core_clk", "ctrl_clk"):
            longest = max(len(c["flops"]) for c in chains.values() if c["clock"] == clock)
            cycles[clock] = 2 * longest + 100
        if max(cycles.values()) > PATTERN_LIMIT:
            raise CheckError(f"pattern of {max(cycles.values())} bits exceeds the bench's {PATTERN_LIMIT}")
        generator = random.Random(options.seed)
        patterns = {index: [generator.getrandbits(1) for _ in range(cycles[chain["clock"]])]
                    for index, chain in chains.items()}
        work = Path(options.work) if options.work else Path(options.netlist).resolve().parent / "scan_flush"
        work.mkdir(parents=True, exist_ok=True)
        with open(work / "patterns.mem", "w") as stream:
            for cycle in range(max(cycles.values())):
                bits = "".join(str(patterns[i][cycle]) if cycle < len(patterns[i]) else "0" for i in range(7, -1, -1))
                stream.write(bits + "\n")
        say(f"shifting {cycles['core_clk']} core_clk and {cycles['ctrl_clk']} ctrl_clk cycles with {options.simulator}")

        lines = simulate(options.netlist, work, options.simulator, options.threads, cycles, options.timeout)
        failures = compare(chains, patterns, lines)
        if failures:
            raise CheckError("; ".join(failures))
    except (CheckError, OSError, RecursionError) as error:
        for message in str(error).split("; "):
            print(f"SCAN FLUSH FAIL: {message}", flush=True)
        print(f"[scan-flush] finished in {time.time() - started:.0f} s", flush=True)
        return 1
    say(f"finished in {time.time() - started:.0f} s")
    print("SCAN FLUSH PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
