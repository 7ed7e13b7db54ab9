#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py  Shift simulation through every scan chain
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty_models  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

PATTERN_BITS = 256
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


def fail(message):
    print(f"FAIL scan_shift {message}")
    sys.exit(1)


# ==============================================================================
# Chains in the netlist
# ==============================================================================
class Chains:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in connections.items():
                if cell.pins.get(pin) == "input":
                    self.loads[net].append((name, pin))
        for target, source in netlist.assigns:
            self.loads[source].append(("assign", target))

    def output_net(self, name, pins):
        connections = self.netlist.instances[name][1]
        for pin in pins:
            if pin in connections:
                return pin, connections[pin]
        raise ChainError(f"{name} has none of the outputs {pins}")

    def next_link(self, net, out_ports):
        """Next flop, latch or port on the way from net, and the inversion before it."""
        front = [(net, 0)]
        seen = set()
        for _ in range(64):
            flops, latches, ahead = [], [], []
            for current, parity in front:
                if current in seen:
                    continue
                seen.add(current)
                if current in out_ports:
                    flops.append(("port", current, parity))
                for name, pin in self.loads[current]:
                    if name == "assign":
                        ahead.append((pin, parity))
                        continue
                    master = self.netlist.instances[name][0]
                    cell = self.cells[master]
                    kind = cell.state["kind"] if cell.state and not cell.gating else None
                    if pin == "SI" and kind == "ff":
                        flops.append(("flop", name, parity))
                    elif pin == "D" and kind == "latch":
                        latches.append(("latch", name, parity))
                    elif pin == "A" and PASS_THROUGH.match(master):
                        _, out = self.output_net(name, ("Y",))
                        ahead.append((out, parity ^ bool(INVERTING.match(master))))
            if len(flops) > 1:
                raise ChainError(f"net {net} fans out to {len(flops)} scan inputs")
            if flops:
                return flops[0]
            if len(latches) == 1:
                return latches[0]
            if len(latches) > 1:
                raise ChainError(f"net {net} reaches {len(latches)} latches")
            front = ahead
            if not front:
                break
        return None

    def follow(self, scan_in, out_ports):
        """Scan output, flop count and inversion of the chain from scan_in."""
        net = scan_in
        length = 0
        inverted = 0
        visited = set()
        while True:
            link = self.next_link(net, out_ports)
            if link is None:
                raise ChainError(f"{scan_in} stops after {length} flops at net {net}")
            kind, name, parity = link
            inverted ^= parity
            if kind == "port":
                return name, length, inverted
            if name in visited:
                raise ChainError(f"{scan_in} loops back to {name}")
            visited.add(name)
            pin, net = self.output_net(name, ("QN", "Q"))
            if kind == "flop":
                length += 1
            if pin == "QN":
                inverted ^= 1


# ==============================================================================
# Testbench
# ==============================================================================
# Both clocks run from one source, as a tester drives them in shift, so the
# lockup latch between the map_clk and clk flops adds no cycle. Every other
# input is held at 0, which keeps both resets asserted.
def testbench(netlist, top, chains, clocks, scan_enable, scan_in, scan_out):
    longest = max(length for _, length, _ in chains)
    cycles = longest + PATTERN_BITS
    count = len(chains)
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in clocks:
            value = "clock"
        elif port == scan_enable:
            value = "1'b1"
        elif port == scan_in:
            value = "chain_in"
        elif port == scan_out:
            value = "chain_out"
        elif direction == "input":
            value = "'0" if width else "1'b0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lengths = ", ".join(str(length) for _, length, _ in chains)
    inversions = ", ".join(str(inverted) for _, _, inverted in chains)
    ports = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inversions}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;
  bit history [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int errors [CHAINS];
  int first [CHAINS];
  int total;

  {top} dut (
{ports}
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1f2e3d4c ^ (32'h9e3779b9 * (chain + 1));
      errors[chain] = 0;
      first[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        history[chain][cycle] = state[chain][0];
        chain_in[chain] = state[chain][0];
      end
      #0.5 clock = 1'b1;
      #0.5 clock = 1'b0;
      #0.1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          if (chain_out[chain] !== (history[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain])) begin
            if (errors[chain] == 0) first[chain] = cycle + 1;
            errors[chain]++;
          end
        end
      end
    end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d invert %0d mismatches %0d first %0d",
               chain, LENGTH[chain], INVERT[chain], errors[chain], first[chain]);
      total += errors[chain];
    end
    $display("shifted %0d cycles, %0d mismatches", CYCLES, total);
    $finish;
  end
endmodule
"""


# ==============================================================================
# Main
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="aaf")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "map_clk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    libraries = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not libraries:
        fail("no Liberty files")
    try:
        netlist = Netlist(args.netlist, args.top)
    except NetlistError as error:
        fail(str(error))
    for port in (args.scan_enable, args.scan_in, args.scan_out):
        if port not in netlist.ports:
            fail(f"{args.top} has no port {port}")

    # Cell models
    os.makedirs(args.work, exist_ok=True)
    model_modules = set()
    for path in args.models:
        with open(path) as model:
            model_modules.update(re.findall(r"^\s*module\s+(\w+)", model.read(), re.M))
    masters = netlist.masters() - model_modules
    cell_file = os.path.join(args.work, "cells.v")
    cells = liberty_models.read_cells(libraries, masters)
    try:
        with open(cell_file, "w") as out:
            liberty_models.write_models(cells, out)
    except liberty_models.LibertyError as error:
        fail(str(error))
    with open(cell_file, "a") as out:
        for master in sorted(masters - set(cells)):
            connected = [pins for cell, pins in netlist.instances.values() if cell == master]
            if any(connected):
                fail(f"no model for {master}")
            out.write(f"module {master} ();\nendmodule\n\n")

    # Chains
    walker = Chains(netlist, cells)
    out_ports = netlist.port_bits(args.scan_out)
    chains = []
    try:
        for scan_in in netlist.port_bits(args.scan_in):
            chains.append(walker.follow(scan_in, set(out_ports)))
    except ChainError as error:
        fail(f"chain broken: {error}")
    ends = [end for end, _, _ in chains]
    if ends != out_ports:
        fail(f"chains end at {ends}, expected {out_ports}")

    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(netlist, args.top, chains, args.clocks, args.scan_enable,
                            args.scan_in, args.scan_out))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for path in [cell_file] + args.models + [args.netlist, bench]:
            out.write(os.path.abspath(path) + "\n")

    # Simulation
    command = [word.format(files=file_list, top="scan_shift_tb") for word in shlex.split(args.simulator)]
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    results = re.findall(r"^chain (\d+) length (\d+) invert (\d) mismatches (\d+) first (-?\d+)$", text, re.M)
    summary = re.search(r"^shifted (\d+) cycles, (\d+) mismatches$", text, re.M)
    if status != 0 or summary is None or len(results) != len(chains):
        fail(f"simulation did not finish (exit {status}), see {log_path}")

    print(f"scan_shift  {args.netlist}")
    lengths = [int(length) for _, length, _, _, _ in results]
    broken = [f"chain {chain} from cycle {first}" for chain, _, _, errors, first in results if int(errors)]
    for chain, length, inverted, errors, first in results:
        print(f"chain {chain}  length {length:>5}  inverted {inverted}  mismatches {errors}")
    figure = f"{len(chains)} chains, lengths {min(lengths)}-{max(lengths)}, {summary.group(1)} cycles"
    if broken:
        fail(f"{figure}, {summary.group(2)} mismatches ({', '.join(broken)})")
    print(f"PASS scan_shift {figure}, pattern out after exactly the chain length")


if __name__ == "__main__":
    main()
