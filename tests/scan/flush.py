#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flush.py : cell models and testbench for the scan flush
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

CHAINS = 8
PATTERN = "1100101"


def fail(message):
    print(f"flush: {message}", file=sys.stderr)
    sys.exit(2)


# ============================================================================
# Chain report
# ============================================================================

def read_chains(path):
    chains = {}
    flops = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                index, domain, length, parity = int(words[1]), words[2], int(words[3]), int(words[4])
                if domain not in ("clk", "hclk") or length < 1 or parity not in (0, 1):
                    fail(f"{path}:{number}: bad chain line")
                chains[index] = (domain, length, parity)
            elif words[0] == "flop" and len(words) == 4:
                flops.setdefault(int(words[1]), []).append(int(words[2]))
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    for index, (domain, length, parity) in chains.items():
        if flops.get(index) != list(range(length)):
            fail(f"{path}: chain {index} lists {len(flops.get(index, []))} flip-flops for a length of {length}")
        if parity != length % 2:
            fail(f"{path}: chain {index} has length {length} but parity {parity}")
    return chains


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    for direction, width, name in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
        ports[name] = (direction, width.strip())
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", body, re.M))
    masters -= {"module", "input", "output", "wire", "assign"}
    return ports, masters


def port_reference(ports, bus, index):
    """The port expression of one scan bit, bus or split."""
    if f"\\{bus}[{index}]" in ports:
        return f"\\{bus}[{index}] ", None
    if bus in ports and ports[bus][1]:
        return bus, index
    fail(f"the netlist has no port {bus}[{index}]")


# ============================================================================
# Cell models
# ============================================================================

def flavour_copy(text, flavour):
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)


def write_models(path, masters, seq_models, lef_dirs):
    flavours = sorted({m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m})
    stdcell = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    sources = [f for f in sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*.v"))) if "_SEQ_" not in f]
    sources.append(os.path.join(stdcell, "empty.v"))
    if len(sources) < 5 or not all(os.path.isfile(f) for f in sources):
        fail(f"no ASAP7 cell models under {stdcell}")

    # Registers and clock gates come from seq_cells.v, so the platform's own
    # sequential primitives are left out.
    platform = ""
    for source in sources:
        platform += re.sub(r"^primitive\b.*?^endprimitive", "", open(source).read(), flags=re.S | re.M)
    sequential = open(seq_models).read()

    defined = set()
    with open(path, "w") as out:
        for flavour in flavours:
            for text in (flavour_copy(platform, flavour), flavour_copy(sequential, flavour)):
                if flavour != flavours[0]:
                    text = re.sub(r"^`define PAQ_\w+\(.*?^endmodule\n", "", text, flags=re.S | re.M)
                out.write(text + "\n")
                defined |= set(re.findall(r"^module\s+(\w+)", text, re.M))
                defined |= set(re.findall(r"^`PAQ_\w+\((\w+)", text, re.M))

        for master in sorted(masters - defined):
            lef = None
            for directory in lef_dirs:
                candidate = os.path.join(directory, f"{master}.lef")
                if os.path.isfile(candidate):
                    lef = candidate
                    break
            if lef is None:
                fail(f"no model and no LEF for {master}")
            out.write(macro_stub(master, lef))
            defined.add(master)


def macro_stub(master, lef):
    """A macro with its LEF pins and every output held low."""
    pins = {}
    for name, direction in re.findall(r"^\s*PIN\s+(\S+)(?:.*?)DIRECTION\s+(\w+)", open(lef).read(), re.S | re.M):
        if name in ("VDD", "VSS"):
            continue
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        entry = pins.setdefault(base, [direction.lower(), -1])
        if bit is not None:
            entry[1] = max(entry[1], bit)
    lines = []
    for name, (direction, top) in pins.items():
        width = f"[{top}:0] " if top >= 0 else ""
        kind = "output" if direction == "output" else "input"
        lines.append(f"  {kind} {width}{name};")
        if kind == "output":
            lines.append(f"  assign {name} = 0;")
    return f"module {master} ({', '.join(pins)});\n" + "\n".join(lines) + "\nendmodule\n\n"


# ============================================================================
# Testbench
# ============================================================================

def stream(index, cycle, pattern_cycles):
    """Bit shifted into chain index: the pattern, then a walking one."""
    if cycle < pattern_cycles:
        return PATTERN[(cycle + index) % len(PATTERN)]
    return "1" if cycle == pattern_cycles + 2 * index else "0"


def write_testbench(path, chains, ports):
    longest = max(length for _, length, _ in chains.values())
    pattern_cycles = longest + 2 * len(PATTERN)
    walk_cycles = longest + 2 * CHAINS
    cycles = pattern_cycles + walk_cycles + longest

    stimulus = []
    expected = []
    for cycle in range(cycles):
        stimulus.append("".join(stream(index, cycle, pattern_cycles) for index in reversed(range(CHAINS))))
        bits = []
        for index in reversed(range(CHAINS)):
            _, length, parity = chains[index]
            source = cycle - length + 1
            if source < 0 or source >= pattern_cycles + walk_cycles:
                bits.append("x")
            else:
                bits.append(str(int(stream(index, source, pattern_cycles)) ^ parity))
        expected.append("".join(bits))

    with open(os.path.join(os.path.dirname(path), "stimulus.mem"), "w") as out:
        out.write("\n".join(stimulus) + "\n")
    with open(os.path.join(os.path.dirname(path), "expected.mem"), "w") as out:
        out.write("\n".join(expected) + "\n")

    connections = []
    for port, signal in (("clk", "clock"), ("HCLK", "clock"), ("rst_n", "1'b1"), ("HRESETn", "1'b1"),
                         ("test_mode", "1'b1"), ("scan_en", "1'b1")):
        if port not in ports:
            fail(f"the netlist has no port {port}")
        connections.append(f".{port}({signal})")
    bus_ports = {}
    for bus, signal in (("scan_in", "scan_in"), ("scan_out", "scan_out")):
        for index in range(CHAINS):
            name, bit = port_reference(ports, bus, index)
            if bit is None:
                connections.append(f".{name}({signal}[{index}])")
            else:
                bus_ports[bus] = signal
    for bus, signal in bus_ports.items():
        connections.append(f".{bus}({signal})")

    lengths = "\n".join(f"    length[{index}] = {chains[index][1]};" for index in range(CHAINS))
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns/1ps
module flush_tb;
  localparam CYCLES = {cycles};

  reg clock = 1'b0;
  reg  [{CHAINS - 1}:0] scan_in = 0;
  wire [{CHAINS - 1}:0] scan_out;
  reg  [{CHAINS - 1}:0] stimulus [0:CYCLES - 1];
  reg  [{CHAINS - 1}:0] expected [0:CYCLES - 1];
  integer length  [0:{CHAINS - 1}];
  integer checked [0:{CHAINS - 1}];
  integer wrong   [0:{CHAINS - 1}];
  integer cycle, index, passed, failed;

  paq dut ({", ".join(connections)});

  always #5 clock = ~clock;

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
{lengths}
    for (index = 0; index < {CHAINS}; index = index + 1) begin
      checked[index] = 0;
      wrong[index] = 0;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      @(posedge clock);
      @(negedge clock);
      for (index = 0; index < {CHAINS}; index = index + 1) begin
        if (expected[cycle][index] !== 1'bx) begin
          checked[index] = checked[index] + 1;
          if (scan_out[index] !== expected[cycle][index]) begin
            if (wrong[index] < 5)
              $display("flush: chain %0d cycle %0d scan_out %b, expected %b", index, cycle,
                       scan_out[index], expected[cycle][index]);
            wrong[index] = wrong[index] + 1;
          end
        end
      end
    end
    passed = 0;
    failed = 0;
    for (index = 0; index < {CHAINS}; index = index + 1) begin
      $display("flush: chain %0d length %0d checked %0d mismatches %0d", index, length[index],
               checked[index], wrong[index]);
      if (wrong[index] == 0 && checked[index] > 0) passed = passed + 1;
      else failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
""")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    parser.add_argument("--top", default="paq")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    chains = read_chains(arguments.chains)
    ports, masters = read_netlist(arguments.netlist, arguments.top)
    here = os.path.dirname(os.path.abspath(__file__))
    write_models(os.path.join(arguments.work, "models.v"), masters,
                 os.path.join(here, "seq_cells.v"), arguments.lef)
    write_testbench(os.path.join(arguments.work, "flush_tb.v"), chains, ports)
    print(f"flush: {len(masters)} masters, chains of {[chains[i][1] for i in range(CHAINS)]}")


if __name__ == "__main__":
    main()
