#!/usr/bin/env python3
"""Scan shift simulation of the gate netlist through every chain."""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
MACRO_MODELS = ROOT / "rtl" / "models"
BENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
NETLIST_SCRIPT = ROOT / "scripts" / "scan_netlist.tcl"

TOP = "rseq"
SCAN_ENABLE = "scan_en"
FLUSH = (0, 1, 1, 0, 0)
SNAPSHOTS = 32
SHOWN = 8
FLAVOURS = ("R", "L", "SL")

# The kit's flops have zero delay, while a clock tree or clock gate adds delta
# cycles in front of some of them. The model copies get 0.1 ns from clock to
# output, so no flop samples a neighbour that has already switched.
CLOCK_TO_OUTPUT = "0.1"

TIMEOUTS = {"netlist": 600, "compile": 900, "simulate": 1800}


class Failure(Exception):
    pass


def plain_name(name):
    """Instance or net name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()[:16]


# Chains file
class Chain:
    def __init__(self, number, clock, length, scan_in, scan_out):
        self.number = number
        self.clock = clock
        self.length = length
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.inverted = []

    @property
    def output_inverted(self):
        return self.inverted[-1] if self.inverted else 0


CHAIN_HEADER = re.compile(r"chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)")
CHAIN_FLOP = re.compile(r"  (\S+) ([01])")


def read_chains(path):
    chains = []
    problems = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            header = CHAIN_HEADER.fullmatch(line)
            flop = CHAIN_FLOP.fullmatch(line)
            if header:
                chains.append(Chain(int(header[1]), header[2], int(header[3]), header[4], header[5]))
            elif flop and chains:
                chains[-1].flops.append(plain_name(flop[1]))
                chains[-1].inverted.append(int(flop[2]))
            elif line.strip():
                problems.append("%s:%d: unparsed line" % (path, number))
    if not chains:
        problems.append("%s has no chains" % path)
    for index, chain in enumerate(chains):
        if chain.number != index:
            problems.append("chain %d is listed as chain %d" % (index, chain.number))
        if chain.length != len(chain.flops):
            problems.append("chain %d has length %d but lists %d flops" % (chain.number, chain.length, len(chain.flops)))
        if chain.scan_in != "scan_in[%d]" % chain.number or chain.scan_out != "scan_out[%d]" % chain.number:
            problems.append("chain %d runs from %s to %s" % (chain.number, chain.scan_in, chain.scan_out))
    return chains, problems


# Gate netlist
class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.written = {}

    def bits(self, direction):
        result = set()
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction:
                continue
            if width is None:
                result.add(name)
            else:
                result.update("%s[%d]" % (name, bit) for bit in range(width))
        return result


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
MODULE_OUTPUTS = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)


def cell_outputs():
    """Output pins of every kit cell, under each threshold flavour."""
    outputs = {}
    for path in sorted(KIT_CELLS.glob("asap7sc7p5t_*_RVT_*.v")):
        for master, body in MODULE_OUTPUTS.findall(path.read_text()):
            pins = {pin for names in re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M)
                    for pin in re.split(r"[\s,]+", names) if pin}
            for flavour in FLAVOURS:
                outputs[re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_" + flavour, master)] = pins
    if not outputs:
        raise Failure("no cell models in %s" % KIT_CELLS)
    return outputs


def read_netlist(path, outputs):
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % TOP, text, re.M)
    if not start:
        raise Failure("%s has no module %s" % (path, TOP))
    netlist = Netlist()
    for direction, high, low, name in PORT.findall(text):
        width = abs(int(high) - int(low)) + 1 if high else None
        netlist.ports[name] = (direction, width)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(body) if net}
        written = name.strip()
        name = plain_name(name)
        netlist.instances[name] = (master, pins)
        netlist.written[name] = written
        for pin in outputs.get(master, ()):
            if pin in pins:
                netlist.drivers[pins[pin]] = (name, pin)
    for target, source in ASSIGN.findall(text):
        netlist.drivers[plain_name(target)] = (None, plain_name(source))
    return netlist


def trace(netlist, net, through_gates, cache):
    """Port that drives a net through buffers, inverters and clock gates."""
    seen = []
    inverted = 0
    result = None
    for _ in range(64):
        if net in cache:
            port, more, error = cache[net]
            result = (port, inverted ^ more, error)
            break
        seen.append((net, inverted))
        if net in netlist.inputs:
            result = (net, inverted, None)
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            result = (None, inverted, "net %s has no driver" % net)
            break
        instance, pin = driver
        if instance is None:
            net = pin
            continue
        master, pins = netlist.instances[instance]
        if re.match(r"(BUF|HB)", master) and "A" in pins:
            net = pins["A"]
        elif master.startswith("INV") and "A" in pins:
            net = pins["A"]
            inverted ^= 1
        elif through_gates and master.startswith("ICG") and "CLK" in pins:
            net = pins["CLK"]
        else:
            result = (None, inverted, "reached %s %s" % (master, instance))
            break
    if result is None:
        result = (None, inverted, "no port within 64 cells")
    for net, before in seen:
        cache[net] = (result[0], result[1] ^ before, result[2])
    return result


def connected_chain(netlist, chain):
    """Flops and their inversion from scan_in, as connected in the netlist."""
    net = chain.scan_out
    segments = [0]
    flops = []
    for _ in range(64 * (chain.length + 1)):
        if net in netlist.inputs:
            if net != chain.scan_in:
                return "starts at %s" % net
            break
        driver = netlist.drivers.get(net)
        if re.fullmatch(r"\d*'[bh][01]", net):
            return "is tied to %s" % net
        if driver is None:
            return "is open at net %s" % net if net else "is open at an unconnected pin"
        instance, pin = driver
        if instance is None:
            net = pin
            continue
        master, pins = netlist.instances[instance]
        if re.match(r"(BUF|HB)", master):
            net = pins.get("A", "")
        elif master.startswith("INV"):
            net = pins.get("A", "")
            segments[-1] ^= 1
        elif master.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            segments.append(0)
            net = pins.get("SI", "")
        else:
            return "reaches %s %s at net %s" % (master, instance, net)
    else:
        return "does not reach a port"
    if segments[0]:
        return "inverts between its last flop and %s" % chain.scan_out
    inverted = 0
    result = []
    for flop, segment in zip(reversed(flops), reversed(segments[1:])):
        inverted ^= segment ^ 1
        result.append((flop, inverted))
    return result


def check_structure(chains, netlist):
    """Problems of the chains file against the netlist, and the count of scan flops."""
    problems = []
    netlist.inputs = netlist.bits("input")
    # Spare flops stay out of the chains, so a chain that lists one fails below.
    spares = {name for name in netlist.instances if name.startswith("spare_")}
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if re.match(r"SDFHx\d+_ASAP7_75t_", master) and name not in spares}
    other_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if re.match(r"(DFF|SDFL|DHL|DLL|SDFH)", master) and name not in scan_flops and name not in spares)
    for name in other_flops[:SHOWN]:
        problems.append("flop %s (%s) is not a scan flop" % (name, netlist.instances[name][0]))
    if len(other_flops) > SHOWN:
        problems.append("%d more flops are not scan flops" % (len(other_flops) - SHOWN))

    # Chain count
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        found = netlist.ports.get(port)
        if found is None or found[0] != direction or found[1] != len(chains):
            problems.append("the netlist has %s %s, the chains file %d chains"
                            % (port, "none" if found is None else "%s of width %s" % found, len(chains)))

    # Every scan flop in exactly one chain
    listed = {}
    for chain in chains:
        for position, name in enumerate(chain.flops, 1):
            listed.setdefault(name, []).append((chain.number, position))
    doubled = sorted(name for name, places in listed.items() if len(places) > 1)
    unknown = sorted(name for name in listed if name not in scan_flops)
    missing = sorted(scan_flops - set(listed))
    for label, names in (("is in more than one chain", doubled), ("is not a scan flop of the netlist", unknown),
                         ("is in no chain", missing)):
        for name in names[:SHOWN]:
            problems.append("flop %s %s" % (name, label))
        if len(names) > SHOWN:
            problems.append("%d more flops %s" % (len(names) - SHOWN, label))

    # Order and inversion of each chain, followed back from scan_out
    for chain in chains:
        found = connected_chain(netlist, chain)
        if isinstance(found, str):
            problems.append("chain %d %s" % (chain.number, found))
        elif len(found) != len(chain.flops):
            problems.append("chain %d has %d flops in the netlist, %d in the chains file"
                            % (chain.number, len(found), len(chain.flops)))
        else:
            expected = list(zip(chain.flops, chain.inverted))
            differ = [position for position in range(len(found)) if found[position] != expected[position]]
            if differ:
                name, inverted = found[differ[0]]
                problems.append("chain %d differs from the netlist at %d positions, first %d, which is %s with inversion %d there"
                                % (chain.number, len(differ), differ[0] + 1, name, inverted))

    # Clock of each chain
    cache = {}
    for chain in chains:
        wrong = []
        for name in chain.flops:
            if name not in scan_flops:
                continue
            port, inverted, error = trace(netlist, netlist.instances[name][1].get("CLK", ""), True, cache)
            if port != chain.clock or inverted:
                wrong.append("%s clocked by %s" % (name, error or ("inverted " if inverted else "") + port))
        if wrong:
            problems.append("chain %d on %s has %d flops on another clock, first %s" % (chain.number, chain.clock, len(wrong), wrong[0]))

    # Scan enable of every scan flop and clock gate
    cache = {}
    enables = {}
    for name, (master, pins) in netlist.instances.items():
        if name in scan_flops or master.startswith("ICG"):
            port, inverted, error = trace(netlist, pins.get("SE", ""), False, cache)
            enables.setdefault((port, 1 ^ inverted, error), []).append(name)
    for (port, active, error), names in sorted(enables.items(), key=lambda item: -len(item[1])):
        if port != SCAN_ENABLE or active != 1:
            problems.append("%d scan flops and clock gates have SE from %s, first %s"
                            % (len(names), error or "%s active %d" % (port, active), names[0]))
    return problems, len(scan_flops)


def write_netlist(design, netlist_path, log_path):
    netlist_path = Path(netlist_path)
    if netlist_path.exists():
        netlist_path.unlink()
    environment = dict(os.environ, DESIGN=str(Path(design).resolve()), NETLIST=str(netlist_path.resolve()))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(NETLIST_SCRIPT)]
    try:
        with open(log_path, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIMEOUTS["netlist"])
    except (subprocess.TimeoutExpired, OSError) as error:
        raise Failure("netlist: %s" % error)
    if result.returncode != 0 or not netlist_path.exists():
        raise Failure("netlist not written, see %s" % log_path)


def load(chains_path, netlist_path):
    """Chains file and netlist, with the problems found between them."""
    chains, problems = read_chains(chains_path)
    if any("unparsed" in problem or "has no chains" in problem for problem in problems):
        raise Failure("; ".join(problems[:SHOWN]))
    netlist = read_netlist(netlist_path, cell_outputs())
    structure, scan_flop_count = check_structure(chains, netlist)
    return chains, problems + structure, netlist, scan_flop_count


# Stimulus
def patterns(chains):
    """Per chain: a 0-1-1-0-0 flush longer than the longest chain, a marker
    with the chain number, then random bits from a seed of its own."""
    longest = max(chain.length for chain in chains)
    flush = list(FLUSH) * (longest // len(FLUSH) + 2)
    result = []
    for chain in chains:
        marker = [1, 1, 1, 1] + [(chain.number >> bit) & 1 for bit in range(7, -1, -1)] + [0]
        generator = random.Random(1009 * chain.number + 17)
        data = [generator.getrandbits(1) for _ in range(longest + SNAPSHOTS)]
        result.append(flush + marker + data)
    return result


# Bench files
def write_models(netlist, build):
    """Copies of the kit's cell models, one for each threshold flavour used."""
    kit_files = sorted(KIT_CELLS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        raise Failure("no cell models in %s" % KIT_CELLS)
    flavours = sorted({found[1] for master, _ in netlist.instances.values()
                       for found in [re.search(r"_ASAP7_75t_(\w+)$", master)] if found})
    written = []
    for kit_file in kit_files:
        text = kit_file.read_text()
        if "_SEQ_" in kit_file.name:
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #%s (\2, \3);" % CLOCK_TO_OUTPUT, text, flags=re.M)
            if count == 0:
                raise Failure("%s has no flop output buffer to delay" % kit_file)
        for flavour in flavours:
            path = build / "models" / kit_file.name.replace("_RVT_", "_%s_" % flavour)
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            written.append(path)
    return written


def write_bench(netlist, chains, stream, build, netlist_path, chains_path):
    shifts = len(stream[0])
    lines = ["// Generated by scripts/scan_shift_sim.py from %s and %s" % (netlist_path, chains_path),
             "localparam int CHAINS = %d;" % len(chains),
             "localparam int SHIFTS = %d;" % shifts,
             "localparam int SNAPSHOT_FROM = %d;" % (shifts - SNAPSHOTS + 1)]
    for name, (direction, width) in sorted(netlist.ports.items()):
        vector = "" if width is None else "[%d:0] " % (width - 1)
        if direction == "input":
            lines.append("logic %s%s = '0;" % (vector, name))
        else:
            lines.append("wire %s%s;" % (vector, name))
    connections = ",\n  ".join(".%s(%s)" % (name, name) for name in sorted(netlist.ports))
    lines.append("%s dut (\n  %s);" % (TOP, connections))

    lines.append("task automatic dump_flops(input int log);")
    # A listed flop that the netlist lacks reads as z, so its chain fails.
    probes = ["dut.%s.QN" % verilog_name(name) if netlist.instances.get(name, ("",))[0].startswith("SDFH") else "1'bz"
              for chain in chains for name in chain.flops]
    for start in range(0, len(probes), 64):
        group = probes[start:start + 64]
        lines.append('  $fwrite(log, "%s", %s);' % ("%b" * len(group), ", ".join(group)))
    lines.append("endtask")
    (build / "scan_bench.svh").write_text("\n".join(lines) + "\n")

    with open(build / "scan_in.mem", "w") as memory:
        for shift in range(shifts):
            memory.write("".join(str(stream[chain.number][shift]) for chain in reversed(chains)) + "\n")


def run(step, command, log, cwd=None):
    started = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=TIMEOUTS[step])
    except subprocess.TimeoutExpired:
        raise Failure("%s timed out after %d s, see %s" % (step, TIMEOUTS[step], log))
    except OSError as error:
        raise Failure("%s could not start: %s" % (step, error))
    seconds = time.time() - started
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-3:]
        raise Failure("%s exited with %d (%s), see %s" % (step, result.returncode, " / ".join(tail), log))
    print("%s: %.0f s" % (step, seconds))
    return seconds


# Results
def read_log(path, chains, shifts):
    outputs = {}
    snapshots = {}
    done = False
    width = sum(len(chain.flops) for chain in chains)
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["out"] and len(fields) == 3 and len(fields[2]) == len(chains):
                outputs[int(fields[1])] = fields[2][::-1]
            elif fields[:1] == ["flops"] and len(fields) == 3 and len(fields[2]) == width:
                snapshots[int(fields[1])] = fields[2]
            elif fields == ["done"]:
                done = True
            elif fields:
                raise Failure("%s: unparsed line %s" % (path, line[:80].strip()))
    if not done or len(outputs) != shifts + 1 or len(snapshots) != SNAPSHOTS:
        raise Failure("%s is incomplete: %d of %d samples, %d of %d snapshots"
                      % (path, len(outputs), shifts + 1, len(snapshots), SNAPSHOTS))
    return outputs, snapshots


def fitting_delay(seen, pattern):
    """Clocks and inversion after which a sample stream shows a pattern."""
    shifts = len(pattern)
    sent = "".join(str(bit) for bit in pattern)
    sent_inverted = sent.translate(str.maketrans("01", "10"))
    for delay in range(1, shifts - 64):
        for inverted, bits in ((0, sent), (1, sent_inverted)):
            if seen[delay:] == bits[:shifts + 1 - delay]:
                return delay, inverted
    return None


def judge_chain(chain, stream, outputs, snapshots, offset):
    pattern = stream[chain.number]
    shifts = len(pattern)
    seen = "".join(outputs[shift][chain.number] for shift in range(shifts + 1))
    expected = "".join(str(bit ^ chain.output_inverted) for bit in pattern)

    failures = []
    length = chain.length
    checked = shifts + 1 - length
    if seen[length:] != expected[:checked]:
        wrong = sum(1 for a, b in zip(seen[length:], expected[:checked]) if a != b)
        measured = fitting_delay(seen, pattern)
        if measured:
            failures.append("scan_out shows scan_in after %d clocks with inversion %d" % measured)
        else:
            failures.append("%d of %d bits at scan_out differ" % (wrong, checked))
            for other, other_pattern in enumerate(stream):
                measured = other != chain.number and fitting_delay(seen, other_pattern)
                if measured:
                    failures.append("scan_out shows scan_in[%d] after %d clocks with inversion %d" % (other, *measured))
                    break
            else:
                failures.append("no length or inversion fits")

    wrong_flops = []
    for position, (name, inverted) in enumerate(zip(chain.flops, chain.inverted), 1):
        for shift, values in snapshots.items():
            value = values[offset + position - 1]
            if value != str(pattern[shift - position] ^ inverted):
                wrong_flops.append((position, name))
                break
    if wrong_flops:
        position, name = wrong_flops[0]
        failures.append("%d flops do not hold the bit of their position, first %s at %d"
                        % (len(wrong_flops), name, position))
    summary = "chain %d clock %s length %d inversion %d: " % (chain.number, chain.clock, chain.length, chain.output_inverted)
    if failures:
        return False, summary + "FAIL, " + "; ".join(failures)
    return True, summary + "ok, first bit after %d clocks, %d bits at scan_out, %d flops over %d shifts" % (
        length, checked, length, SNAPSHOTS)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the gate netlist through every chain")
    parser.add_argument("design", help="block database (.odb)")
    parser.add_argument("chains", help="chains file written by the scan stitch")
    parser.add_argument("build", nargs="?", default="build/scan_shift", help="build folder")
    parser.add_argument("--netlist", help="simulate this gate netlist instead of one written from DESIGN")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    started = time.time()

    for path in (args.design, args.chains, args.netlist or args.design, BENCH, NETLIST_SCRIPT, MACRO_MODELS):
        if not Path(path).exists():
            raise Failure("missing %s" % path)
    build.mkdir(parents=True, exist_ok=True)
    print("design %s (sha256 %s)" % (args.design, digest(args.design)))
    print("chains %s (sha256 %s)" % (args.chains, digest(args.chains)))

    # Netlist and structure
    if args.netlist:
        netlist_path = Path(args.netlist).resolve()
        print("netlist given, not written from the design")
    else:
        netlist_path = build / "rseq.v"
        write_netlist(args.design, netlist_path, build / "netlist.log")
    chains, problems, netlist, scan_flop_count = load(args.chains, netlist_path)
    flop_count = sum(len(chain.flops) for chain in chains)
    print("netlist %s: %d instances, %d scan flops; chains file: %d chains, %d flops"
          % (netlist_path, len(netlist.instances), scan_flop_count, len(chains), flop_count))
    for problem in problems:
        print("problem: " + problem)

    # Models and bench
    models = write_models(netlist, build)
    known = set(cell_outputs()) | {path.stem for path in MACRO_MODELS.glob("fake*.sv")}
    unmodelled = sorted({master for master, _ in netlist.instances.values()} - known)
    if unmodelled:
        raise Failure("no model for %s" % ", ".join(unmodelled[:SHOWN]))
    stream = patterns(chains)
    write_bench(netlist, chains, stream, build, netlist_path, Path(args.chains).resolve())

    # Simulation
    compile_command = ["iverilog", "-g2012", "-o", str(build / "scan_shift.vvp"), "-I", str(build), "-s", "scan_shift_tb",
                       str(BENCH), str(netlist_path), *map(str, models),
                       str(MACRO_MODELS / "rseq_macro_fault.sv"), *map(str, sorted(MACRO_MODELS.glob("fake*.sv")))]
    run("compile", compile_command, build / "compile.log")
    log_path = build / "shift.log"
    if log_path.exists():
        log_path.unlink()
    run("simulate", ["vvp", "-n", str(build / "scan_shift.vvp"), "+stimulus=" + str(build / "scan_in.mem"),
                     "+log=" + str(log_path)], build / "simulate.log")

    # Every chain at scan_out and at every flop
    shifts = len(stream[0])
    samples, snapshots = read_log(log_path, chains, shifts)
    failed = []
    offset = 0
    for chain in chains:
        good, line = judge_chain(chain, stream, samples, snapshots, offset)
        offset += len(chain.flops)
        print(line)
        if not good:
            failed.append(chain.number)
    print("%d shifts in %.0f s" % (shifts, time.time() - started))

    reasons = []
    if failed:
        reasons.append("%d of %d chains (%s)" % (len(failed), len(chains), " ".join(map(str, failed))))
    if problems:
        reasons.append("%d %s between the chains file and the netlist"
                       % (len(problems), "problem" if len(problems) == 1 else "problems"))
    if reasons:
        print("FAIL scan_shift: " + ", ".join(reasons))
        return 1
    print("PASS scan_shift: %d chains, %d flops" % (len(chains), flop_count))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("FAIL scan_shift: %s" % failure)
        sys.exit(1)
    except Exception as error:
        print("FAIL scan_shift: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
