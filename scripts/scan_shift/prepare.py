#!/usr/bin/env python3
# Scan chain trace and shift bench

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

from netlist import read_cell_directions, read_netlist

BUFFER = re.compile(r"^(sg13g2_(buf|dlygate)|assign$)")
INVERTER = re.compile(r"^sg13g2_inv_")
SCAN_IN_BIT = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT_BIT = re.compile(r"^scan_out\[(\d+)\]$")


@dataclass
class Chain:
    status: str
    detail: str
    flops: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    inner: int = 0
    inverted: bool = False

    @property
    def length(self):
        return len(self.flops) + self.inner


class Netlist:
    def __init__(self, path, cells, blocks):
        self.path = path
        self.module, self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.blocks = blocks
        self.sinks = {}
        self.outputs = {}
        self.blackboxes = set()
        for number, (cell, name, pins) in enumerate(self.instances):
            directions = self.directions(cell)
            if directions is None:
                self.blackboxes.add(cell)
            for pin, nets in pins:
                for bit_name, net in self.pin_bits(cell, name, pin, nets):
                    self.sinks.setdefault(net, []).append((number, bit_name))
                    if directions and directions.get(bit_name) == "output":
                        self.outputs[(number, bit_name)] = net

    def directions(self, cell):
        if cell == "assign":
            return {"A": "input", "X": "output"}
        if cell in self.blocks:
            return self.blocks[cell].pin_directions()
        return self.cells.get(cell)

    def pin_bits(self, cell, name, pin, nets):
        """Name each bit of a pin, so that a block's scan_in[3] stays apart from scan_in[0]."""
        if cell not in self.blocks:
            return [(pin, net) for net in nets]
        width = self.blocks[cell].ports.get(pin, ("input", 1))[1]
        if width == 1 and len(nets) == 1:
            return [(pin, nets[0])]
        if len(nets) != width:
            raise ValueError(f"{self.path}: {name} pin {pin} has {len(nets)} nets for {width} bits")
        return [(f"{pin}[{width - 1 - offset}]", net) for offset, net in enumerate(nets)]

    def pin_directions(self):
        directions = {}
        for name, (direction, width) in self.ports.items():
            if width == 1:
                directions[name] = direction
            for bit in range(width):
                directions[f"{name}[{bit}]"] = direction
        return directions

    def is_scan_flop(self, number):
        cell, name, _ = self.instances[number]
        directions = self.cells.get(cell, {})
        # Spare flops are kept out of the chains, with every input tied off
        if name.lstrip("\\").startswith("spare_"):
            return False
        return "SCD" in directions and "SCE" in directions and "Q" in directions

    def scan_flops(self):
        return [number for number in range(len(self.instances)) if self.is_scan_flop(number)]

    def block_instances(self):
        return [number for number, (cell, _, _) in enumerate(self.instances) if cell in self.blocks]

    def reached(self, net):
        """Nets that a net drives through buffers and inverters, with their polarity."""
        polarity = {net: False}
        queue = [net]
        while queue:
            current = queue.pop()
            for number, pin in self.sinks.get(current, []):
                cell = self.instances[number][0]
                if pin != "A" or not (BUFFER.match(cell) or INVERTER.match(cell)):
                    continue
                output = self.outputs.get((number, "Y" if INVERTER.match(cell) else "X"))
                if output is None or output in polarity:
                    continue
                polarity[output] = polarity[current] ^ bool(INVERTER.match(cell))
                queue.append(output)
        return polarity

    def trace(self, index):
        """Follow scan_in[index] through SCD and Q, and through blocks' own chains, to scan_out[index]."""
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        chain = Chain("broken", "")
        while True:
            polarity = self.reached(net)
            steps = []
            boxes = []
            for reached in polarity:
                for number, pin in self.sinks.get(reached, []):
                    cell, name, _ = self.instances[number]
                    entry = SCAN_IN_BIT.match(pin)
                    if pin == "SCD" and self.is_scan_flop(number):
                        steps.append((number, None, reached))
                    elif cell in self.blocks and entry:
                        steps.append((number, int(entry.group(1)), reached))
                    elif cell in self.blackboxes:
                        boxes.append(f"{name} ({cell}) pin {pin}")

            # Stop at the scan output, or where the chain is cut, forks or loops
            if end in polarity:
                if steps:
                    chain.detail = f"net {net} reaches {end} and a scan input too"
                    return chain
                chain.inverted ^= polarity[end]
                chain.status = "ok"
                chain.detail = self.describe(chain, end)
                return chain
            if boxes and not steps:
                chain.status = "blackbox"
                chain.detail = f"enters {boxes[0]}"
                return chain
            if not steps:
                others = sorted(reached for reached in polarity if SCAN_OUT_BIT.match(reached))
                place = f" at {others[0]} in place of {end}" if others else f" at net {net}"
                chain.detail = f"ends{place} after {chain.length} flops"
                return chain
            if len(steps) > 1:
                names = ", ".join(self.instances[number][1] for number, _, _ in steps[:3])
                chain.detail = f"net {net} forks to {len(steps)} scan inputs ({names})"
                return chain
            number, bit, reached = steps[0]
            name = self.instances[number][1]
            chain.inverted ^= polarity[reached]

            # Step through one flop
            if bit is None:
                if number in chain.flops:
                    chain.detail = f"loops back to {name}"
                    return chain
                chain.flops.append(number)
                net = self.outputs.get((number, "Q"))
                if net is None:
                    chain.detail = f"{name} has no Q net"
                    return chain
                continue

            # Step through a block's own chain
            if (number, bit) in chain.entries:
                chain.detail = f"loops back to {name} chain {bit}"
                return chain
            chain.entries.append((number, bit))
            inside = self.blocks[self.instances[number][0]].chains.get(bit)
            if inside is None or inside.status != "ok":
                reason = inside.detail if inside else "no such chain"
                chain.detail = f"enters {name} chain {bit}, which is cut ({reason})"
                return chain
            chain.inner += inside.length
            chain.inverted ^= inside.inverted
            net = self.outputs.get((number, f"scan_out[{bit}]"))
            if net is None:
                chain.detail = f"{name} scan_out[{bit}] has no net"
                return chain

    def describe(self, chain, end):
        parts = [f"{len(chain.flops)} {self.module} flops"]
        for number, bit in chain.entries:
            cell, name, _ = self.instances[number]
            parts.append(f"{self.blocks[cell].chains[bit].length} in {name} chain {bit}")
        note = ", inverted" if chain.inverted else ""
        return f"reaches {end} through {' + '.join(parts)}{note}"

    def trace_all(self):
        """Trace every chain, then list flops and block chains that no chain or two chains take."""
        width = self.ports.get("scan_in", ("input", 0))[1]
        self.chains = {index: self.trace(index) for index in range(width)}
        taken = {}
        for index, chain in self.chains.items():
            for number in chain.flops:
                taken.setdefault(number, []).append(index)
            for number, bit in chain.entries:
                taken.setdefault((number, bit), []).append(index)
        problems = []
        items = [(number, self.instances[number][1]) for number in self.scan_flops()]
        for number in self.block_instances():
            cell, name, _ = self.instances[number]
            for bit in range(self.blocks[cell].ports["scan_in"][1]):
                items.append(((number, bit), f"{name} chain {bit}"))
        for key, name in items:
            indexes = taken.get(key, [])
            if not indexes:
                problems.append(f"{name} is on no chain")
            elif len(indexes) > 1:
                problems.append(f"{name} is on chains {' and '.join(map(str, indexes))}")
        self.unchained = problems
        return width

    def scan_flop_total(self):
        total = len(self.scan_flops())
        for number in self.block_instances():
            total += self.blocks[self.instances[number][0]].scan_flop_total()
        return total


def bench(netlist, level, indexes, bound):
    """Write the shift bench for the chains in indexes."""
    ports = netlist.ports
    for required in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if required not in ports:
            raise ValueError(f"{netlist.module} has no port {required}")
    clocks = [name for name, (direction, _) in ports.items() if direction == "input" and name.endswith("clk")]
    resets = [name for name, (direction, _) in ports.items() if direction == "input" and name.endswith("rst_n")]
    if not clocks:
        raise ValueError(f"{netlist.module} has no clock input")
    chains = len(indexes)

    lines = [f"// Scan shift bench for {level}", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int BOUND = {bound};")
    lines.append(f"  localparam int INDEXES [CHAINS] = '{{{', '.join(str(index) for index in indexes)}}};")
    lines.append("")
    lines.append("  // Ports")
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {netlist.module} dut (\n{connections}\n  );")
    if len(clocks) > 3:
        raise ValueError(f"{netlist.module} has more than three clocks")

    # Raise the clocks 1 ns apart, so that a chain that crosses clocks without a lockup
    # loses a bit and shows a length short of its flop count
    events = [(2 + order, clock, 1) for order, clock in enumerate(clocks)]
    events += [(7 + order, clock, 0) for order, clock in enumerate(clocks)]
    events.sort()
    steps = []
    time = 0
    for at, clock, value in events:
        if at > time:
            steps.append(f"    #{at - time};")
            time = at
        steps.append(f"    {clock} = 1'b{value};")
    steps.append(f"    #{10 - time};")
    clock_steps = "\n".join(steps)
    reset_level = lambda value: "\n".join(f"    {reset} = 1'b{value};" for reset in resets)
    lines.append(f"""
  int length [CHAINS];
  int mismatches [CHAINS];
  int stuck [CHAINS];
  bit pattern [CHAINS][BOUND + 64];
  int longest;
  int pattern_length;
  int expected;
  bit [31:0] state;

  // Pulse every clock once, with scan_in steady around the rising edge
  task automatic cycle();
{clock_steps}
  endtask

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Reset through the pins with the clocks running
{reset_level(0)}
    repeat (4) cycle();
{reset_level(1)}
    repeat (4) cycle();

    // Flush zeros
    $display("scan_shift: flushing zeros for %0d cycles on {', '.join(clocks)}", BOUND);
    repeat (BOUND) cycle();
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stuck[chain] = int'(scan_out[INDEXES[chain]] !== 1'b0);
      length[chain] = -1;
      mismatches[chain] = 0;
    end

    // Time a single one through each chain
    $display("scan_shift: timing a marker through %0d chains", CHAINS);
    for (int step = 0; step <= BOUND; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[INDEXES[chain]] = step == 0;
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && scan_out[INDEXES[chain]] === 1'b1) begin
          length[chain] = step;
        end
      end
      cycle();
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Make a pseudo-random pattern for each chain, longer than the longest
    pattern_length = longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'(INDEXES[chain]) * 32'h01000193);
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
    end

    // Shift the patterns and compare each output with its delayed input
    $display("scan_shift: shifting %0d pattern bits through chains of up to %0d flops", pattern_length, longest);
    for (int step = 0; step < pattern_length + longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[INDEXES[chain]] = step < pattern_length ? pattern[chain][step] : 1'b0;
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = step - length[chain];
        if (length[chain] >= 0 && expected >= 0 && expected < pattern_length) begin
          if (scan_out[INDEXES[chain]] !== pattern[chain][expected]) begin
            mismatches[chain]++;
          end
        end
      end
      cycle();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: result chain %0d length %0d mismatches %0d of %0d stuck %0d",
               INDEXES[chain], length[chain], mismatches[chain], pattern_length, stuck[chain]);
    end
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("level")
    parser.add_argument("out")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    arguments = parser.parse_args()

    out = Path(arguments.out)
    cells = {}
    for model in arguments.model:
        cells.update(read_cell_directions(model))

    # Trace each hardened block's own chains first
    blocks = {}
    for path in arguments.block:
        block = Netlist(path, cells, {})
        block.trace_all()
        for index, chain in block.chains.items():
            print(f"scan_shift: {block.module} from {path} chain {index}: {chain.status}, {chain.detail}")
        blocks[block.module] = block

    netlist = Netlist(arguments.netlist, cells, blocks)
    if netlist.module != arguments.level:
        raise ValueError(f"{arguments.netlist} holds {netlist.module}, not {arguments.level}")
    unused = set(blocks) - {cell for cell, _, _ in netlist.instances}
    if unused:
        raise ValueError(f"{arguments.netlist} has no instance of {', '.join(sorted(unused))}")
    boxes = set(netlist.blackboxes)
    for block in blocks.values():
        boxes |= block.blackboxes
    (out / "blackboxes.txt").write_text("".join(f"{cell}\n" for cell in sorted(boxes)))

    # Trace every chain of the level's scan ports
    width = netlist.trace_all()
    instances = netlist.block_instances()
    print(f"scan_shift: {netlist.module} has {len(netlist.instances)} instances, {len(netlist.scan_flops())} "
          f"scan flops of its own, {len(instances)} block instances, {width} scan inputs")
    with open(out / "trace.txt", "w") as handle:
        for index, chain in netlist.chains.items():
            handle.write(f"{index} {chain.status} {chain.length} {chain.detail}\n")

    # List flops and block chains that no chain or two chains take, in the blocks too
    problems = list(netlist.unchained)
    for block in blocks.values():
        problems += [f"{block.module} flop {problem}" for problem in block.unchained]
        problems += [f"{block.module} chain {index} {chain.detail}" for index, chain in block.chains.items()
                     if chain.status != "ok"]
    (out / "unchained.txt").write_text("".join(f"{problem}\n" for problem in problems))

    bound = netlist.scan_flop_total() + 16
    (out / "scan_shift_tb.sv").write_text(bench(netlist, arguments.level, list(range(width)), bound))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError, KeyError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        sys.exit(1)
