#!/usr/bin/env python3
# ==============================================================================
# check_scan.py  Scan shift simulation through every chain
# ==============================================================================

"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]*)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
SETTLED_EXTRA_CYCLES = 200
NETLIST_TIMEOUT_S = 600
SIMULATION_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        modules = MODULE.findall(self.text)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
        self.module = modules[0]
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(self.text):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.ports[name] = (direction, width)

        self.alias = {}
        for left, right in ASSIGN.findall(self.text):
            self.union(plain(left), plain(right))

        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), plain(match.group(2))
            if master in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net}
            # A block's bus pin is written as a concatenation, most significant
            # bit first.
            for pin, nets in BUS_PIN.findall(match.group(3)):
                bits = [net.strip() for net in nets.split(",")]
                for index, net in enumerate(bits):
                    if net:
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(net)
            self.cells[name] = master
            self.pins[name] = pins
            self.spans[name] = match.span()
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))
        if not self.cells:
            raise CheckError(f"{path}: no cell instances read")

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        return root

    def union(self, first, second):
        a, b = self.find(first), self.find(second)
        if a != b:
            self.alias[a] = b

    def same(self, first, second):
        return self.find(first) == self.find(second)


def is_scan_flop(netlist, name):
    pins = netlist.pins[name]
    return "SI" in pins and "QN" in pins


def is_buffer(netlist, name):
    return set(netlist.pins[name]) == {"A", "Y"}


def is_inverter(netlist, name):
    return is_buffer(netlist, name) and netlist.cells[name].startswith("INV")


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def next_stage(netlist, net, scan_out, blocks):
    """Scan inputs, block chain inputs and the scan output reached from a net
    through buffers."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if netlist.find(current) in seen:
            continue
        seen.add(netlist.find(current))
        if netlist.same(current, scan_out):
            found.append(("out", None, inversions))
        for name, pin in netlist.loads.get(netlist.find(current), []):
            if pin == "SI" and is_scan_flop(netlist, name):
                found.append(("flop", name, inversions))
            elif netlist.cells[name] in blocks and pin.startswith("scan_in["):
                found.append(("block", f"{name}/{pin}", inversions))
            elif pin == "A" and is_buffer(netlist, name):
                pending.append((netlist.pins[name]["Y"], inversions + is_inverter(netlist, name)))
    return found


# A chain runs from its scan input through scan flops (SI to QN), through
# the chains of hardened blocks (scan_in[k] to scan_out[k]) and through
# buffers and inverters, whose count of inversions gives the output polarity.
# A block chain counts with the length and polarity traced in its own netlist.
def trace_chain(netlist, index, limit, blocks=None):
    blocks = blocks or {}
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    net = scan_in
    units = []
    length = 0
    inversions = 0
    while True:
        found = next_stage(netlist, net, scan_out, blocks)
        if len(found) != 1:
            where = f"after {units[-1]}" if units else f"from {scan_in}"
            names = ", ".join(name or scan_out for kind, name, _ in found[:4]) or "nothing"
            raise CheckError(f"{where}: {len(found)} scan loads ({names})")
        kind, name, extra = found[0]
        inversions += extra
        if kind == "out":
            return units, inversions % 2, length
        units.append(name)
        if kind == "block":
            instance, pin = name.rsplit("/", 1)
            chain = int(pin[len("scan_in["):-1])
            block_length, block_inversion = blocks[netlist.cells[instance]][chain]
            length += block_length
            inversions += block_inversion
            net = netlist.pins[instance].get(f"scan_out[{chain}]")
            if net is None:
                raise CheckError(f"{instance} has no connection on scan_out[{chain}]")
        else:
            length += 1
            # The scan flop's QN is the complement of the bit it holds.
            inversions += 1
            net = netlist.pins[name]["QN"]
        if length > limit:
            raise CheckError(f"more than {limit} flops, the chain loops")


# Chains of a hardened block, by chain index: length and output polarity
def trace_block(netlist, listing, failures):
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if width == 0 or netlist.ports.get("scan_out", (None, 0))[1] != width:
        raise CheckError(f"block {netlist.module} has no matching scan_in and scan_out ports")
    chains = {}
    on_chains = set()
    for index in range(width):
        units, invert, length = trace_chain(netlist, index, 10 ** 6)
        on_chains.update(units)
        chains[index] = (length, invert)
        if listing and (index not in listing or listing[index]["length"] != length):
            failures.append(f"block {netlist.module} chain {index}: traced {length} flops, "
                            f"listed {listing[index]['length'] if index in listing else 'none'}")
        print(f"block {netlist.module} chain {index}: traced {length} flops, output "
              f"{'inverted' if invert else 'true'}")
    left_out = [name for name in netlist.cells if is_scan_flop(netlist, name) and name not in on_chains]
    if left_out:
        failures.append(f"block {netlist.module}: {len(left_out)} scan flops on no chain, such as {left_out[0]}")
    return chains


def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            for line in handle:
                if not line.strip():
                    continue
                match = re.match(r"^chain (\d+) length (\d+) clock (\S+) first (\S+) last (\S+)\s*$", line)
                if not match:
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
                chains[int(match.group(1))] = {
                    "length": int(match.group(2)), "first": match.group(4), "last": match.group(5)}
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def write_testbench(path, module, clocks, lengths, inverts, cycles):
    count = len(lengths)
    clock_pins = "".join(f"        .{clock:<8} (clk),\n" for clock in clocks)
    length_list = ", ".join(str(length) for length in lengths)
    invert_list = ", ".join(str(int(invert)) for invert in inverts)
    text = f"""`timescale 1ns/1ps

module scan_shift_check;

    localparam int CHAINS = {count};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{length_list}}};
    localparam bit INVERT [CHAINS] = '{{{invert_list}}};

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // Functional inputs are left open, so a chain that depends on them
    // shows unknowns.
    // Every clock of the netlist gets the shift clock.
    {module} u_dut (
{clock_pins}        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    bit   sent [CHAINS][$];
    int   first_known [CHAINS];
    int   compared [CHAINS];
    int   mismatches [CHAINS];
    int   first_mismatch [CHAINS];
    logic [31:0] lfsr [CHAINS];

    // Outputs are sampled after edge "step", before the next input change.
    task automatic compare_outputs(input int step);
        for (int c = 0; c < CHAINS; c++) begin
            if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = step;
            if (step >= LENGTH[c]) begin
                compared[c]++;
                if (scan_out[c] !== (sent[c][step - LENGTH[c]] ^ INVERT[c])) begin
                    if (mismatches[c] == 0) first_mismatch[c] = step;
                    mismatches[c]++;
                end
            end
        end
    endtask

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            first_known[c] = -1;
            lfsr[c] = 32'h1234_5678 + 32'h0101_0101 * c;
        end
        // Edges before the first pattern bit shift in unknowns only.
        scan_in = 'x;

        for (int step = 1; step <= CYCLES; step++) begin
            @(negedge clk);
            if (step > 1) compare_outputs(step - 1);
            for (int c = 0; c < CHAINS; c++) begin
                lfsr[c] = {{lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]}};
                scan_in[c] = lfsr[c][0];
                sent[c].push_back(lfsr[c][0]);
            end
            @(posedge clk);
        end
        @(negedge clk);
        compare_outputs(CYCLES);

        for (int c = 0; c < CHAINS; c++) begin
            $display("SCAN chain %0d length %0d invert %0d first_known %0d compared %0d mismatches %0d first_mismatch %0d",
                     c, LENGTH[c], INVERT[c], first_known[c], compared[c], mismatches[c],
                     mismatches[c] ? first_mismatch[c] : -1);
        end
        $display("SCAN SIMULATION DONE");
        $finish;
    end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------------------
# Netlist from the placed database
# ------------------------------------------------------------------------------

def write_netlist(database, pnr_run, work):
    script = os.path.join(work, "write_netlist.tcl")
    netlist = os.path.join(work, "netlist.v")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n")
        handle.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    log = os.path.join(work, "write_netlist.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.call(pnr_run.split() + [script], stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=NETLIST_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0 or not os.path.exists(netlist):
        raise CheckError(f"netlist not written from {database} (exit {status}, log {log})")
    return netlist


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched Verilog netlist")
    source.add_argument("--database", help="placed database, written out as Verilog first")
    parser.add_argument("--pnr-run", help="command that runs a layout Tcl script, for --database")
    parser.add_argument("--chains", required=True, help="chain listing of the scan stitching")
    parser.add_argument("--block", help="routed netlist of the hardened block that the netlist instantiates")
    parser.add_argument("--block-chains", help="chain listing of the block, checked against its netlist")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "reg_clk"],
                        help="clock ports, each driven by the shift clock where present")
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--sim", required=True, help="simulator command: WORK_DIR TOP FILE...")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    failures = []
    start = time.time()

    # Chains in the listing and in the netlist
    try:
        chains = read_chains(args.chains)
        if args.database:
            if not args.pnr_run:
                raise CheckError("--database needs --pnr-run")
            path = write_netlist(args.database, args.pnr_run, args.work)
        else:
            path = args.netlist
        netlist = Netlist(path)
        width = netlist.ports.get("scan_in", (None, 0))[1]
        if width != len(chains) or netlist.ports.get("scan_out", (None, 0))[1] != width:
            raise CheckError(f"{len(chains)} chains listed, scan ports {width} wide")
        print(f"Netlist: {path} ({netlist.module}, {len(netlist.cells):,} cells)")
        print(f"Chains:  {args.chains}")

        blocks = {}
        block_files = []
        if args.block:
            block = Netlist(args.block)
            print(f"Block:   {args.block} ({block.module}, {len(block.cells):,} cells)")
            listing = read_chains(args.block_chains) if args.block_chains else None
            blocks[block.module] = trace_block(block, listing, failures)
            block_files.append(args.block)
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    copies = [name for name in netlist.cells if netlist.cells[name] in blocks]

    lengths = []
    inverts = []
    on_chains = set()
    all_traced = True
    for index in sorted(chains):
        listed = chains[index]["length"]
        try:
            units, invert, traced = trace_chain(netlist, index, 4 * listed + 100, blocks)
            on_chains.update(units)
            if traced != listed:
                failures.append(f"chain {index}: traced {traced} flops, listed {listed}")
            elif units[0] != chains[index]["first"] or units[-1] != chains[index]["last"]:
                failures.append(f"chain {index}: ends {units[0]} .. {units[-1]} differ from the listing")
            block_units = sum(1 for unit in units if "/" in unit)
            print(f"chain {index}: traced {traced} flops, listed {listed}, output "
                  f"{'inverted' if invert else 'true'}" + (f", {block_units} block chains" if block_units else ""))
        except CheckError as error:
            # The simulation still runs, on the listed length, and the
            # polarity that a chain of plain scan flops would have.
            failures.append(f"chain {index}: trace {error}")
            all_traced = False
            print(f"chain {index}: trace failed ({error}), listed {listed}")
            invert = listed % 2
        lengths.append(listed)
        inverts.append(invert)

    # Every flop must be a scan flop on a chain.
    scan_flops = [name for name in netlist.cells if is_scan_flop(netlist, name)]
    plain_flops = [name for name in netlist.cells if netlist.cells[name].startswith(("DFF", "DHL", "DLL"))]
    left_out = [name for name in scan_flops if name not in on_chains]
    print(f"Flops:   {len(scan_flops):,} scan flops, {len(on_chains & set(scan_flops)):,} of them on traced chains, "
          f"{len(plain_flops)} plain flops or latches")
    if blocks:
        block_chains = {f"{name}/scan_in[{index}]" for name in copies for index in blocks[netlist.cells[name]]}
        print(f"Blocks:  {len(copies)} copies, {len(block_chains & on_chains)} of {len(block_chains)} "
              f"block chains on traced chains")
        if all_traced and block_chains - on_chains:
            failures.append(f"{len(block_chains - on_chains)} block chains on no chain, "
                            f"such as {sorted(block_chains - on_chains)[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops or latches without scan, such as {plain_flops[0]}")
    if left_out and all_traced:
        failures.append(f"{len(left_out)} scan flops on no chain, such as {left_out[0]}")

    # Shift simulation
    cycles = max(lengths) + SETTLED_EXTRA_CYCLES
    bench = os.path.join(args.work, "scan_shift_check.sv")
    clocks = [clock for clock in args.clocks if netlist.ports.get(clock, ("output",))[0] == "input"]
    write_testbench(bench, netlist.module, clocks, lengths, inverts, cycles)
    log = os.path.join(args.work, "simulation.log")
    command = (args.sim.split() + [os.path.join(args.work, "sim"), "scan_shift_check", bench, path]
               + block_files + args.models)
    with open(log, "w") as handle:
        try:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        output = handle.read()

    results = re.findall(r"^SCAN chain (\d+) length (\d+) invert (\d) first_known (-?\d+) compared (\d+) "
                         r"mismatches (\d+) first_mismatch (-?\d+)$", output, re.M)
    if status != 0 or "SCAN SIMULATION DONE" not in output or len(results) != len(lengths):
        failures.append(f"simulation did not finish (exit {status}, log {log})")
        results = []

    # A chain passes when its output stays unknown up to the edge before its
    # length and then follows the pattern, with the traced polarity.
    print()
    print(f"{'Chain':>5} {'Length':>7} {'Output':>9} {'First known':>12} {'Compared':>9} {'Mismatches':>11}  Verdict")
    for chain, length, invert, first_known, compared, mismatches, first_mismatch in results:
        chain, length, first_known = int(chain), int(length), int(first_known)
        compared, mismatches = int(compared), int(mismatches)
        verdict = "PASS"
        if first_known != length:
            verdict = "FAIL"
            failures.append(f"chain {chain}: output known after edge {first_known}, expected {length}")
        if mismatches or compared < SETTLED_EXTRA_CYCLES:
            verdict = "FAIL"
            failures.append(f"chain {chain}: {mismatches} of {compared} bits wrong, first after edge {first_mismatch}")
        polarity = "inverted" if invert == "1" else "true"
        print(f"{chain:>5} {length:>7} {polarity:>9} {first_known:>12} {compared:>9} {mismatches:>11}  {verdict}")

    print()
    print(f"Shift cycles {cycles}, period 10 ns, run time {time.time() - start:.1f} s, log {log}")
    for failure in failures:
        print(f"fault: {failure}")
    if failures:
        print(f"SCAN FAIL: {failures[0]}")
        return 1
    print(f"SCAN PASS: {len(lengths)} chains shift their pattern after exactly their length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
