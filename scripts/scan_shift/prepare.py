#!/usr/bin/env python3
# Scan chain trace and shift bench

import argparse
import re
import sys
from pathlib import Path

from netlist import read_cell_directions, read_netlist

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


def parse_indexes(text):
    indexes = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        indexes.extend(range(int(first), int(last or first) + 1))
    return indexes


class Netlist:
    def __init__(self, path, model_paths):
        self.module, self.ports, self.instances = read_netlist(path)
        self.cells = {}
        for model in model_paths:
            self.cells.update(read_cell_directions(model))
        self.sinks = {}
        self.outputs = {}
        self.blackboxes = set()
        for number, (cell, name, pins) in enumerate(self.instances):
            directions = self.cells.get(cell)
            if directions is None:
                self.blackboxes.add(cell)
            for pin, nets in pins:
                for net in nets:
                    self.sinks.setdefault(net, []).append((number, pin))
                if directions and directions.get(pin) == "output" and len(nets) == 1:
                    self.outputs[(number, pin)] = nets[0]

    def is_scan_flop(self, number):
        directions = self.cells.get(self.instances[number][0], {})
        return "SCD" in directions and "SCE" in directions and "Q" in directions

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

    def trace(self, index, visited):
        """Follow scan_in[index] through SCD and Q to scan_out[index], adding its flops to visited."""
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        visited = visited.setdefault(index, set())
        inverted = False
        while True:
            polarity = self.reached(net)
            scan_inputs = []
            boxes = []
            for reached in polarity:
                for number, pin in self.sinks.get(reached, []):
                    cell, name, _ = self.instances[number]
                    if pin == "SCD" and self.is_scan_flop(number):
                        scan_inputs.append((number, reached))
                    elif cell in self.blackboxes:
                        boxes.append(f"{name} ({cell}) pin {pin}")
            if end in polarity:
                if scan_inputs:
                    return "broken", len(visited), f"net {net} reaches {end} and a scan input too"
                note = " inverted" if inverted ^ polarity[end] else ""
                return "ok", len(visited), f"reaches {end}{note}"
            if boxes and not scan_inputs:
                return "blackbox", len(visited), f"enters {boxes[0]}"
            if not scan_inputs:
                return "broken", len(visited), f"ends at net {net} after {len(visited)} flops"
            if len(scan_inputs) > 1:
                names = ", ".join(self.instances[number][1] for number, _ in scan_inputs[:3])
                return "broken", len(visited), f"net {net} forks to {len(scan_inputs)} scan inputs ({names})"
            number, reached = scan_inputs[0]
            if number in visited:
                return "broken", len(visited), f"loops back to {self.instances[number][1]}"
            visited.add(number)
            inverted ^= polarity[reached]
            net = self.outputs.get((number, "Q"))
            if net is None:
                return "broken", len(visited), f"{self.instances[number][1]} has no Q net"

    def scan_flops(self):
        return [number for number in range(len(self.instances)) if self.is_scan_flop(number)]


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
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    netlist = Netlist(arguments.netlist, arguments.models)
    if netlist.module != arguments.level:
        raise ValueError(f"{arguments.netlist} holds {netlist.module}, not {arguments.level}")
    (out / "blackboxes.txt").write_text("".join(f"{cell}\n" for cell in sorted(netlist.blackboxes)))

    # Trace every chain of the level's scan ports
    scan_flops = netlist.scan_flops()
    width = netlist.ports.get("scan_in", ("input", 0))[1]
    print(f"scan_shift: {netlist.module} has {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"{width} scan inputs")
    visited = {}
    with open(out / "trace.txt", "w") as handle:
        for index in range(width):
            status, count, detail = netlist.trace(index, visited)
            handle.write(f"{index} {status} {count} {detail}\n")

    # List scan flops that no chain reaches, or that two chains share
    chained = {}
    for index, flops in visited.items():
        for number in flops:
            chained.setdefault(number, []).append(index)
    with open(out / "unchained.txt", "w") as handle:
        for number in scan_flops:
            chains = chained.get(number, [])
            if not chains:
                handle.write(f"{netlist.instances[number][1]} is on no chain\n")
            elif len(chains) > 1:
                handle.write(f"{netlist.instances[number][1]} is on chains {' and '.join(map(str, chains))}\n")

    indexes = parse_indexes(arguments.chains)
    (out / "scan_shift_tb.sv").write_text(bench(netlist, arguments.level, indexes, len(scan_flops) + 16))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        sys.exit(1)
