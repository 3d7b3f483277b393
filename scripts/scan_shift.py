#!/usr/bin/env python3
"""Scan chain trace and shift simulation of the cgra_cluster and cgra_tile netlists."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_netlist as netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIM_DIR = os.path.join(ROOT, "tests", "sim")
SCAN_PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


class CheckError(Exception):
    pass


class Connectivity:
    """Bit-level drivers and loads of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if isinstance(left, str):
                self.union(left, right)
            else:
                raise CheckError(f"{module.name}: assign to {left} is not a plain connection")
        self.loads = defaultdict(list)
        self.drivers = {}
        self.output_ports = defaultdict(list)
        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers[net] = (None, bit)
                elif direction == "output":
                    self.output_ports[net].append(bit)
                else:
                    raise CheckError(f"{module.name}: port {port} is not an input or an output")
        for instance in module.instances:
            master = modules.get(instance.cell)
            if master is None:
                raise CheckError(f"{module.name}: no model for {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction = master.directions.get(pin)
                pin_bits = master.port_bits(pin)
                if direction is None or len(bits) not in (0, len(pin_bits)):
                    raise CheckError(f"{module.name}: {instance.name} connects {pin} of {instance.cell} wrongly")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    if direction == "input":
                        self.loads[net].append((instance, pin_bit))
                    else:
                        self.drivers[net] = (instance, pin_bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin_bit, modules):
        master = modules[instance.cell]
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin, [])
        if not bits:
            return None
        return self.find(bits[master.port_bits(pin).index(pin_bit)])


class Level:
    """Chains of one netlist level, with those of the blocks it instantiates."""

    def __init__(self, name, modules, kinds, blocks, options):
        self.name = name
        self.modules = modules
        self.kinds = kinds
        self.blocks = blocks
        self.options = options
        self.module = modules[name]
        self.graph = Connectivity(self.module, modules)
        self.errors = []
        self.chains = {}

    # clock roots
    def clock_root(self, net):
        """Port behind a clock net, through buffers, inverters and clock gates."""
        inverted = False
        for _ in range(64):
            instance, pin = self.graph.drivers.get(net, (None, None))
            if instance is None:
                return (pin or f"undriven net {net}"), inverted
            kind = self.kinds.get(instance.cell)
            if kind and kind.passes and pin == kind.passes[1]:
                inverted ^= kind.passes[2]
                net = self.graph.pin_net(instance, kind.passes[0], self.modules)
            elif kind and kind.gate:
                net = self.graph.pin_net(instance, kind.gate.pins["clock"][0], self.modules)
            else:
                return f"logic {instance.name}", inverted
            if net is None:
                return f"open input of {instance.name}", inverted
        return "a loop", inverted

    def flop_clock(self, instance):
        pin, inverted = self.kinds[instance.cell].clock_pin
        root, tree_inverted = self.clock_root(self.graph.pin_net(instance, pin, self.modules))
        return root, inverted ^ tree_inverted

    def block_clock(self, instance, block_root):
        """Clock root at this level of a clock port of a block instance."""
        if block_root[0].startswith(("logic", "open", "undriven", "a loop")):
            return block_root
        net = self.graph.pin_net(instance, block_root[0], self.modules)
        root, inverted = self.clock_root(net)
        return root, inverted ^ block_root[1]

    # chain search
    def chain_targets(self, net):
        """Scan inputs, block scan inputs and scan_out ports that a net reaches through buffers."""
        targets = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in self.graph.output_ports.get(current, []):
                match = SCAN_PORT.match(bit)
                if match and match.group(1) == "scan_out":
                    targets.append(("port", int(match.group(2)), inverted))
            for instance, pin in self.graph.loads.get(current, []):
                kind = self.kinds.get(instance.cell)
                if kind and kind.scan and pin == "SI":
                    targets.append(("flop", instance, inverted))
                elif kind and kind.passes and pin == kind.passes[0]:
                    output = self.graph.pin_net(instance, kind.passes[1], self.modules)
                    if output is not None:
                        stack.append((output, inverted ^ kind.passes[2]))
                elif instance.cell in self.blocks:
                    match = SCAN_PORT.match(pin)
                    if match and match.group(1) == "scan_in":
                        targets.append(("block", instance, int(match.group(2)), inverted))
        return targets

    def describe(self, stage):
        if stage is None:
            return "its scan_in port"
        if isinstance(stage, tuple):
            return f"chain {stage[1]} of {stage[0].name}"
        return stage.name

    def trace(self):
        scan_ins = sorted(int(SCAN_PORT.match(bit).group(2)) for port in self.module.ports
                          for bit in self.module.port_bits(port)
                          if SCAN_PORT.match(bit) and bit.startswith("scan_in"))
        scan_outs = sorted(int(SCAN_PORT.match(bit).group(2)) for port in self.module.ports
                           for bit in self.module.port_bits(port)
                           if SCAN_PORT.match(bit) and bit.startswith("scan_out"))
        if not scan_ins:
            self.errors.append("no scan_in ports")
        if scan_ins != scan_outs:
            self.errors.append(f"scan_in ports {scan_ins} and scan_out ports {scan_outs} differ")
        visited = {}
        for index in scan_ins:
            self.trace_chain(index, visited)
        self.complete = bool(scan_ins) and sorted(self.chains) == scan_ins

        scan_flops = [instance for instance in self.module.instances
                      if self.kinds.get(instance.cell) and self.kinds[instance.cell].scan]
        self.scan_flop_count = len(scan_flops)

        self.first_stages = {}
        for instance in scan_flops:
            reason = self.first_stage_reason(instance, self.flop_clock(instance)[0])
            if reason:
                self.first_stages[instance.name] = reason
        for index, chain in sorted(self.chains.items()):
            last = chain["stages"][-1]
            if not isinstance(last, tuple) and last.name in self.first_stages:
                self.errors.append(f"chain {index} ends on {last.name}, {self.first_stages[last.name]}")

        missing = [instance.name for instance in scan_flops if instance.name not in visited]
        for name in missing[:20]:
            self.errors.append(f"scan flop {name} is on no chain")
        if len(missing) > 20:
            self.errors.append(f"{len(missing) - 20} more scan flops are on no chain")

        self.plain_flops = defaultdict(int)
        for instance in self.module.instances:
            kind = self.kinds.get(instance.cell)
            if kind and (kind.flop or kind.latch) and not kind.scan:
                self.plain_flops[instance.cell] += 1
        for cell, count in sorted(self.plain_flops.items()):
            base = cell.split("_ASAP7")[0]
            if base not in self.options.keep_master:
                self.errors.append(f"{count} {cell} flops have no scan input")

        self.check_scan_enable(scan_flops)

    def trace_chain(self, index, visited):
        port = f"scan_in[{index}]"
        net = self.graph.find(port)
        stages = []
        length = 0
        inverted = False
        clocks = set()
        previous = None
        while True:
            targets = self.chain_targets(net)
            if not targets:
                self.errors.append(f"chain {index} stops after {self.describe(previous)}: "
                                   f"its output reaches no scan input or scan_out port")
                return
            if len(targets) > 1:
                names = ", ".join(self.describe_target(target) for target in targets[:4])
                self.errors.append(f"chain {index} forks after {self.describe(previous)} into {names}")
                return
            target = targets[0]
            inverted ^= target[-1]
            if target[0] == "port":
                if target[1] != index:
                    self.errors.append(f"chain {index} ends on scan_out[{target[1]}]")
                    return
                break
            if target[0] == "flop":
                instance = target[1]
                if instance.name in visited:
                    self.errors.append(f"chain {index} reaches {instance.name}, already on chain "
                                       f"{visited[instance.name]}")
                    return
                visited[instance.name] = index
                kind = self.kinds[instance.cell]
                output, inverts = kind.scan
                inverted ^= inverts
                length += 1
                clocks.add(self.flop_clock(instance))
                stages.append(instance)
                previous = instance
                net = self.graph.pin_net(instance, output, self.modules)
                if net is None:
                    self.errors.append(f"chain {index} stops at {instance.name}: {output} is open")
                    return
            else:
                instance, block_index = target[1], target[2]
                block = self.blocks[instance.cell]
                if block_index not in block.chains:
                    self.errors.append(f"chain {index} enters chain {block_index} of {instance.name}, "
                                       f"which does not trace")
                    return
                inner = block.chains[block_index]
                key = (instance.name, block_index)
                if key in visited:
                    self.errors.append(f"chain {index} enters chain {block_index} of {instance.name} twice")
                    return
                visited[key] = index
                length += inner["length"]
                inverted ^= inner["inverted"]
                clocks.update(self.block_clock(instance, clock) for clock in inner["clocks"])
                stages.append((instance, block_index))
                previous = (instance, block_index)
                net = self.graph.pin_net(instance, f"scan_out[{block_index}]", self.modules)
                if net is None:
                    self.errors.append(f"chain {index} stops at {instance.name}: scan_out[{block_index}] is open")
                    return

        if length == 0:
            self.errors.append(f"chain {index} holds no flop")
            return
        if length > self.options.max_length:
            self.errors.append(f"chain {index} holds {length} flops, over {self.options.max_length}")
        if len(clocks) != 1:
            self.errors.append(f"chain {index} mixes clocks: {sorted(clocks)}")
        root, edge_inverted = next(iter(clocks))
        if edge_inverted or root.startswith(("logic", "open", "undriven", "a loop")):
            self.errors.append(f"chain {index} is clocked from {root}{' inverted' if edge_inverted else ''}")
        self.chains[index] = {"length": length, "inverted": inverted, "clocks": clocks,
                              "first": self.describe(stages[0]), "last": self.describe(stages[-1]),
                              "stages": stages}

    def describe_target(self, target):
        if target[0] == "port":
            return f"scan_out[{target[1]}]"
        if target[0] == "flop":
            return target[1].name
        return f"chain {target[2]} of {target[1].name}"

    # chain ends
    def first_stage_reason(self, instance, root):
        """Why a flop is a synchronizer's first stage, or None."""
        for pattern in self.options.sync_pattern:
            if fnmatch.fnmatchcase(instance.name, pattern):
                return f"a synchronizer's first stage (name matches {pattern})"
        # A flop that samples another clock or an asynchronously asserted
        # reset, and whose only functional load is one more flop, is a
        # synchronizer's first stage. Handshake data registers also sample
        # another clock, but feed logic.
        sources = self.data_sources(instance)
        loads = self.functional_loads(instance)
        if len(loads) != 1 or loads[0][0] != "flop":
            return None
        for name, source_root in sorted(sources, key=lambda source: source[1] != "asynchronous"):
            if source_root == "asynchronous":
                return (f"which samples the asynchronously asserted output of {name} and drives only {loads[0][1]} "
                        f"(a synchronizer's first stage)")
            if source_root != root:
                return (f"which samples {name} on {source_root}, another clock, and drives only {loads[0][1]} "
                        f"(a synchronizer's first stage)")
        return None

    def functional_loads(self, instance):
        """Flops, macros and output ports that a flop drives through logic, apart from scan."""
        kind = self.kinds[instance.cell]
        start = self.graph.pin_net(instance, kind.scan[0], self.modules)
        stack = [start] if start else []
        seen = set()
        loads = set()
        while stack and len(seen) < 20000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.graph.output_ports.get(net, []):
                if not bit.startswith("scan_out["):
                    loads.add(("port", bit))
            for load, pin in self.graph.loads.get(net, []):
                load_kind = self.kinds.get(load.cell)
                if load_kind is None or load_kind.gate:
                    loads.add(("macro", load.name))
                elif load_kind.flop or load_kind.latch:
                    if pin != "SI":
                        loads.add(("flop", load.name))
                else:
                    for output in load_kind.outputs:
                        net_out = self.graph.pin_net(load, output, self.modules)
                        if net_out is not None:
                            stack.append(net_out)
        return sorted(loads)

    def data_sources(self, instance):
        """Flops and macros in the combinational fan-in of a flop's D pin, with their clocks."""
        sources = set()
        start = self.graph.pin_net(instance, "D", self.modules)
        stack = [start] if start else []
        seen = set()
        while stack and len(seen) < 20000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver, pin = self.graph.drivers.get(net, (None, None))
            if driver is None:
                continue
            kind = self.kinds.get(driver.cell)
            if kind is None:
                master = self.modules[driver.cell]
                clock = next((port for port in ("clk", "CLK") if port in master.directions), None)
                root = self.clock_root(self.graph.pin_net(driver, clock, self.modules)) if clock else ("none", False)
                sources.add((driver.name, root[0]))
            elif kind.flop or kind.latch:
                if kind.flop and (kind.flop.pins["clear"] != ["1'b0"] or kind.flop.pins["preset"] != ["1'b0"]):
                    sources.add((driver.name, "asynchronous"))
                else:
                    sources.add((driver.name, self.flop_clock(driver)[0]))
            elif not kind.gate:
                for input_pin in kind.inputs:
                    net_in = self.graph.pin_net(driver, input_pin, self.modules)
                    if net_in is not None:
                        stack.append(net_in)
        return sources

    def check_scan_enable(self, scan_flops):
        roots = defaultdict(int)
        for instance in scan_flops:
            net = self.graph.pin_net(instance, "SE", self.modules)
            root = self.clock_root(net) if net else ("open", False)
            roots[root] += 1
        for (root, inverted), count in sorted(roots.items()):
            if root != "scan_en" or inverted:
                self.errors.append(f"{count} scan flops take SE from {root}{' inverted' if inverted else ''}, "
                                   f"not scan_en")


# netlist and models



def read_models(models):
    modules = {}
    for path in (models, os.path.join(SIM_DIR, "cell_primitives.v"), os.path.join(SIM_DIR, "sram_models.v")):
        if not os.path.isfile(path):
            raise CheckError(f"no models at {path}")
        netlist.read_verilog(path, modules)
    return modules


# simulation

def run_logged(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (see {log})")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    return result.returncode


def simulate(level, sources, out_dir, options):
    chains = [level.chains[index] for index in sorted(level.chains)]
    chain_file = os.path.join(out_dir, "chains.hex")
    with open(chain_file, "w") as handle:
        for chain in chains:
            handle.write(f"{(int(chain['inverted']) << 31) | chain['length']:08x}\n")

    build = os.path.join(out_dir, "verilator")
    # A build folder from a checkout at another path keeps dependency files
    # that name the old sources, and make then stops on them, so each run
    # verilates afresh.
    shutil.rmtree(build, ignore_errors=True)
    # Flattened with its four clusters, the tile had not verilated after 12
    # minutes, so the cluster is a hierarchical block of its own there.
    tile = ["+define+TILE", "--hierarchical", os.path.join(SIM_DIR, "cluster_block.vlt")]
    command = ["verilator", "--cc", "--exe", "--build", "--no-timing", "-j", str(options.threads),
               "--top-module", "scan_shift_tb", f"-GCHAINS={len(chains)}",
               f"-GRANDOM_PATTERNS={options.random}", f"-GMAX_LENGTH={options.max_length}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--output-split", "20000", "-CFLAGS", "-O1", "-Mdir", build,
               *(tile if level.name == "cgra_tile" else []),
               options.models, os.path.join(SIM_DIR, "cell_primitives.v"), os.path.join(SIM_DIR, "sram_models.v"),
               *sources, os.path.join(SIM_DIR, "scan_shift_tb.sv"), os.path.join(SIM_DIR, "scan_shift_main.cpp")]
    start = time.time()
    if run_logged(command, os.path.join(out_dir, "verilator_build.log"), timeout=options.timeout) != 0:
        raise CheckError(f"Verilator build failed (see {out_dir}/verilator_build.log)")
    build_seconds = time.time() - start

    start = time.time()
    log = os.path.join(out_dir, "shift.log")
    code = run_logged([os.path.join(build, "Vscan_shift_tb"), f"+chains={chain_file}", f"+seed={options.seed}"],
                      log, timeout=options.timeout)
    run_seconds = time.time() - start

    results = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SCAN SHIFT CHAIN (\d+) length (\d+) inverts (\d) checked (\d+) mismatches (\d+) "
                             r"first (-?\d+)", line)
            if match:
                values = [int(value) for value in match.groups()]
                results[values[0]] = dict(zip(("length", "inverts", "checked", "mismatches", "first"), values[1:]))
            elif line.startswith("SCAN SHIFT DONE"):
                done = True
            elif line.startswith(("SCAN SHIFT ERROR", "SCAN SHIFT TIMEOUT", "%Error")):
                raise CheckError(f"simulation stopped: {line.strip()}")
    if code != 0 or not done:
        raise CheckError(f"simulation did not finish (exit {code}, see {log})")
    for position, index in enumerate(sorted(level.chains)):
        result = results.get(position)
        if result is None:
            raise CheckError(f"simulation printed no result for chain {index}")
        if result["length"] != level.chains[index]["length"]:
            raise CheckError(f"simulation read chain {index} as {result['length']} long")
        if result["checked"] < result["length"]:
            raise CheckError(f"simulation checked only {result['checked']} bits of chain {index}")
        level.chains[index]["sim"] = result
        if result["mismatches"]:
            level.errors.append(f"chain {index}: {result['mismatches']} of {result['checked']} shifted bits wrong, "
                                f"first at edge {result['first']}")
    return build_seconds, run_seconds


# report

def report(level, path, netlist_file, timing):
    lines = [f"Scan shift check of {level.name}", f"netlist: {netlist_file}", ""]
    lines.append(f"{'chain':>5}  {'length':>6}  {'inverts':>7}  {'checked':>7}  {'wrong':>5}  {'clock':<9}  "
                 f"first and last stage")
    for index in sorted(level.chains):
        chain = level.chains[index]
        sim = chain.get("sim")
        checked = str(sim["checked"]) if sim else "-"
        wrong = str(sim["mismatches"]) if sim else "-"
        clock = ",".join(sorted(root for root, _ in chain["clocks"]))
        lines.append(f"{index:>5}  {chain['length']:>6}  {'yes' if chain['inverted'] else 'no':>7}  {checked:>7}  "
                     f"{wrong:>5}  {clock:<9}  {chain['first']} ... {chain['last']}")
    total = sum(chain["length"] for chain in level.chains.values())
    lines.append("")
    inside = " (with the clusters' flops)" if level.blocks else ""
    lines.append(f"scan flops in this netlist: {level.scan_flop_count}, flops on its chains{inside}: {total}")
    kept = ", ".join(f"{count} {cell}" for cell, count in sorted(level.plain_flops.items())) or "none"
    lines.append(f"flops without scan: {kept}")
    lines.append(f"synchronizer first stages, which no chain may end on: {len(level.first_stages) or 'none'}")
    lines += [f"  {name}" for name in sorted(level.first_stages)]
    if timing:
        lines.append(f"Verilator build {timing[0]:.0f} s, shift run {timing[1]:.0f} s")
    lines.append("")
    lines += [f"error: {error}" for error in level.errors]
    lines.append(f"{level.name}: {'FAIL' if level.errors else 'PASS'}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_level(name, sources, modules, kinds, blocks, options, netlist_file):
    out_dir = os.path.join(options.out, name)
    os.makedirs(out_dir, exist_ok=True)
    level = Level(name, modules, kinds, blocks, options)
    level.trace()
    timing = None
    if not options.trace_only:
        if level.complete:
            timing = simulate(level, sources, out_dir, options)
        else:
            level.errors.append("shift simulation not run, since not every chain traces")
    report(level, os.path.join(options.out, f"{name}.rpt"), netlist_file, timing)
    longest = max((chain["length"] for chain in level.chains.values()), default=0)
    verdict = "FAIL" if level.errors else "PASS"
    print(f"scan-shift {name}: {verdict} ({len(level.chains)} chains, longest {longest}, "
          f"{len(level.errors)} errors; {os.path.join(options.out, name + '.rpt')})")
    for error in level.errors[:10]:
        print(f"  {error}")
    return level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster", required=True, help="cgra_cluster netlist (.v, or .odb to write one from)")
    parser.add_argument("--tile", help="cgra_tile netlist (.v or .odb)")
    parser.add_argument("--models", required=True, help="cell models from tests/sim/cell_models.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-length", type=int, default=1600)
    parser.add_argument("--sync-pattern", action="append", default=[])
    parser.add_argument("--keep-master", action="append", default=[],
                        help="flop master allowed outside scan (the reset synchronizers)")
    parser.add_argument("--random", type=int, default=3, help="random patterns after the flush patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3000, help="seconds for each build and run")
    parser.add_argument("--trace-only", action="store_true")
    options = parser.parse_args()
    options.models = os.path.abspath(options.models)
    os.makedirs(options.out, exist_ok=True)

    failed = False
    summary = os.path.join(options.out, "summary.rpt")
    try:
        modules = read_models(options.models)
        kinds = netlist.cell_kinds(modules)
        cluster_file = netlist.netlist_file(options.cluster, options.out, "cgra_cluster")
        netlist.read_verilog(cluster_file, modules)
        if "cgra_cluster" not in modules:
            raise CheckError(f"{cluster_file} has no module cgra_cluster")
        cluster = check_level("cgra_cluster", [cluster_file], modules, kinds, {}, options, cluster_file)
        failed |= bool(cluster.errors)
        if options.tile:
            tile_file = netlist.netlist_file(options.tile, options.out, "cgra_tile")
            netlist.read_verilog(tile_file, modules)
            if "cgra_tile" not in modules:
                raise CheckError(f"{tile_file} has no module cgra_tile")
            if not cluster.complete:
                print("scan-shift cgra_tile: FAIL (the cluster's chains do not trace)")
                failed = True
            else:
                tile = check_level("cgra_tile", [tile_file, cluster_file], modules, kinds,
                                   {"cgra_cluster": cluster}, options, tile_file)
                failed |= bool(tile.errors)
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"scan-shift: FAIL, the check could not run: {error}")
        with open(summary, "w") as handle:
            handle.write(f"scan-shift: FAIL, the check could not run: {error}\n")
        return 2
    with open(summary, "w") as handle:
        handle.write(f"scan-shift: {'FAIL' if failed else 'PASS'}, per level in cgra_cluster.rpt and cgra_tile.rpt\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
