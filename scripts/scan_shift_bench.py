#!/usr/bin/env python3
# ============================================================================
# scan_shift_bench.py  Cell aliases, stand-ins and testbench for scan shift
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_TO_OUTPUT_NS = 0.02
SEED = 0x2545F491


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def kit_modules(kit_dir):
    modules = {}
    for name in KIT_FILES:
        path = kit_dir / name
        if not path.is_file():
            fail(f"kit model {path} is missing")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+([^;]*);", match.group(4)):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            modules[match.group(1)] = [(port, directions.get(port, "input")) for port in ports]
    return modules


def netlist_masters(netlist):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for line in netlist.read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            masters.add(match.group(1))
    return masters


def read_chains(path):
    chains = []
    broken = []
    notes = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields and fields[0] == "broken":
            broken.append(line)
        elif fields and fields[0] == "block" and chains:
            notes[chains[-1][0]] = f"  through {fields[1]} {fields[2]} (stand-in)"
        elif fields and fields[0] != "flop":
            fail(f"unparsed line in {path}: {line}")
    return chains, broken, notes


def buses(pairs):
    grouped = {}
    for name, direction in pairs:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = grouped.setdefault(stem, [direction, -1, bit is not None])
        if bit is not None:
            entry[1] = max(entry[1], bit)
    return grouped


def declaration(direction, stem, entry, kind=""):
    width = f"[{entry[1]}:0] " if entry[2] else ""
    return f"  {direction} {kind}{width}{stem};"


# ----------------------------------------------------------------------------
# Cell aliases
# ----------------------------------------------------------------------------

def write_cells(path, masters, kit, blocks, macro_dir):
    lines = ["// Generated cell aliases and stand-ins for the scan shift check", "`timescale 1ns/1ps", ""]
    macro_files = []
    renamed = []
    for master in sorted(masters):
        if master in blocks:
            macro = macro_dir / f"{master}.v"
            if macro.is_file():
                macro_files.append(macro)
            elif master == "l1i_partition":
                lines += partition_stand_in(blocks[master])
            else:
                fail(f"no model for macro {master}")
            continue
        flavour = next((suffix for suffix in FLAVOURS if master.endswith(suffix)), None)
        if flavour is None and master.endswith(KIT_SUFFIX) and not FLOP.match(master):
            if master not in kit:
                fail(f"no kit model for {master}")
            continue
        if flavour is None and not master.endswith(KIT_SUFFIX):
            fail(f"no model for {master}")
        base = master[: -len(flavour)] + KIT_SUFFIX if flavour else master
        if base not in kit:
            fail(f"no kit model for {master}")
        name = master
        if not flavour:
            name = master + "_shift"
            renamed.append(master)
        lines += alias(name, base, kit[base])
    path.write_text("\n".join(lines) + "\n")
    return macro_files, renamed


# Flops get a small clock-to-output delay, so that in the zero-delay netlist
# a flop behind a clock gate or buffer cannot capture its predecessor's new
# value at the same edge.
def alias(name, base, ports):
    if not ports:
        return [f"module {name};", "endmodule", ""]
    flop = FLOP.match(base) is not None
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = []
    for port, direction in ports:
        if flop and direction == "output":
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #({CLOCK_TO_OUTPUT_NS}) {port} = {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base} kit ({', '.join(connections)});")
    lines += ["endmodule", ""]
    return lines


# The hardened partition is one scan stage per chain at the top, so only the
# top's own wiring of its chains is exercised here.
def partition_stand_in(pins):
    grouped = buses(pins)
    lines = [f"module l1i_partition ({', '.join(grouped)});"]
    for stem, entry in grouped.items():
        kind = "reg " if stem == "scan_out" else ""
        lines.append(declaration(entry[0], stem, entry, kind))
    for stem, entry in grouped.items():
        if entry[0] == "output" and stem != "scan_out":
            lines.append(f"  assign {stem} = '0;")
    lines += [
        "  always @(posedge clk)",
        f"    if (scan_en) scan_out <= #({CLOCK_TO_OUTPUT_NS}) scan_in;",
        "endmodule",
        "",
    ]
    return lines


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Chains are shared out over parallel runs, longest first, and each run
# shifts random data into its own chains only. The other chains see a
# constant input, so they settle after filling and cost little activity.
def share_out(chains, jobs):
    loads = [0] * min(jobs, len(chains))
    groups = {}
    for index, length, _ in sorted(chains, key=lambda chain: -chain[1]):
        group = loads.index(min(loads))
        groups[index] = group
        loads[group] += length
    return groups, len(loads)


# scan_en and test_mode are left free in the flow, where their paths get a
# multicycle of 10 ns for setup (ten clk cycles, five clk_ctl cycles) with
# the hold check moved back to the launch edge. Every change must therefore
# come at least 10 ns before the next rising edge of either clock, and at
# least one clk cycle (1 ns) after the previous one, so that the launch edge
# still takes the old value. The values applied at time zero, before the
# first edge, are the start state and not a change.
CONTROLS = ("scan_en", "test_mode")
SETUP_NS = 10.0
HOLD_NS = 1.0


def control_check(clocks, controls):
    edges = " or ".join(f"posedge {clock}" for clock in clocks)
    lines = [
        "  // Test controls",
        f"  localparam realtime SETUP_NS = {SETUP_NS};",
        f"  localparam realtime HOLD_NS  = {HOLD_NS};",
        "  realtime last_edge   = -1.0e6;",
        "  realtime last_change = -1.0e6;",
        "  string   last_control;",
        "  int      control_changes  = 0;",
        "  int      control_failures = 0;",
        "",
        f"  always @({edges}) begin",
        "    if ($realtime - last_change < SETUP_NS) begin",
        "      control_failures++;",
        '      $display("FAIL control  %s changed at %0.3f ns, %0.3f ns before the rising clock edge at %0.3f ns (at least %0.1f ns)",',
        "               last_control, last_change, $realtime - last_change, $realtime, SETUP_NS);",
        "    end",
    ]
    # Icarus reads $isunknown of a concatenation as unknown, so each control
    # is tested alone.
    if controls:
        lines += [
            f"    if ({' || '.join(f'$isunknown({name})' for name in controls)}) begin",
            "      control_failures++;",
            f'      $display("FAIL control  {", ".join(controls)} unknown at the rising clock edge at %0.3f ns", $realtime);',
            "    end",
        ]
    lines += [
        "    last_edge = $realtime;",
        "  end",
        "",
        "  function automatic void control_changed(string name);",
        "    if ($realtime == 0) return;",
        "    control_changes++;",
        "    if ($realtime - last_edge < HOLD_NS) begin",
        "      control_failures++;",
        '      $display("FAIL control  %s changed at %0.3f ns, %0.3f ns after the rising clock edge at %0.3f ns (at least %0.1f ns)",',
        "               name, $realtime, $realtime - last_edge, last_edge, HOLD_NS);",
        "    end",
        "    last_change  = $realtime;",
        "    last_control = name;",
        "  endfunction",
        "",
    ]
    lines += [f"  always @({name}) control_changed(\"{name}\");" for name in controls]
    return lines + [""]


def write_bench(path, top, ports, chains, notes, clocks, high, period, margin, jobs, case):
    grouped = buses(ports)
    for name in clocks + high + ["scan_in", "scan_out"]:
        if name not in grouped:
            fail(f"port {name} is missing on {top}")
    groups, group_count = share_out(chains, jobs)
    count = len(chains)
    longest = max(length for _, length, _ in chains) + margin
    half = period / 2

    lines = ["// Generated scan shift testbench", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for stem, entry in grouped.items():
        lines.append(declaration("logic" if entry[0] == "input" else "wire", stem, entry))
    lines += [
        "",
        f"  localparam int CHAINS  = {count};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int MARGIN  = {margin};",
        "",
        "  int   chain_index    [CHAINS];",
        "  int   chain_length   [CHAINS];",
        "  int   chain_inverted [CHAINS];",
        "  int   chain_group    [CHAINS];",
        "  string chain_note    [CHAINS];",
        "  bit   stimulus       [CHAINS][LONGEST];",
        "  logic observed       [CHAINS][LONGEST];",
        "  bit   [31:0] state   [CHAINS];",
        "  int   group;",
        "  int   cycles;",
        "  int   checked;",
        "  int   failures;",
        "",
        f"  {top} dut (.*);",
        "",
    ]
    lines += control_check(clocks, [name for name in CONTROLS if name in grouped])
    if case is not None:
        lines += [f"  // Case {case.name}"] + ["  " + line if line else "" for line in case.read_text().splitlines()] + [""]

    # Chains
    lines.append("  initial begin")
    for position, (index, length, inverted) in enumerate(chains):
        lines.append(f"    chain_index[{position}] = {index}; chain_length[{position}] = {length}; "
                     f"chain_inverted[{position}] = {inverted}; chain_group[{position}] = {groups[index]};")
        lines.append(f"    chain_note[{position}] = \"{notes.get(index, '')}\";")
    lines += ["  end", ""]

    # Shift
    lines.append("  initial begin")
    for stem, entry in grouped.items():
        if entry[0] != "input":
            continue
        value = "'1" if stem in high else "'0"
        lines.append(f"    {stem} = {value};")
    lines += [
        "    if (!$value$plusargs(\"group=%d\", group) || group < 0 || group >= " + str(group_count) + ") begin",
        '      $display("FAIL no valid +group= argument");',
        "      $finish;",
        "    end",
        "    cycles = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        f"      state[chain] = 32'h{SEED:08x} ^ (32'h9e3779b9 * (chain_index[chain] + 1));",
        "      if (chain_group[chain] == group && chain_length[chain] + MARGIN > cycles)",
        "        cycles = chain_length[chain] + MARGIN;",
        "    end",
        "",
        "    for (int cycle = 0; cycle < cycles; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (chain_group[chain] != group) continue;",
        "        observed[chain][cycle] = scan_out[chain_index[chain]];",
        "        state[chain] ^= state[chain] << 13;",
        "        state[chain] ^= state[chain] >> 17;",
        "        state[chain] ^= state[chain] << 5;",
        "        stimulus[chain][cycle] = state[chain][0];",
        "        scan_in[chain_index[chain]] = state[chain][0];",
        "      end",
        f"      #({half});",
    ]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines += [f"      #({half});"]
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += [
        "    end",
        "",
        "    checked  = 1;",
        "    failures = control_failures != 0;",
        "    if (control_failures == 0)",
        '      $display("PASS control  %0d changes of the test controls, all clear of the clock edges", control_changes);',
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      if (chain_group[chain] == group) begin",
        "        checked++;",
        "        check(chain);",
        "      end",
        '    $display("%0d passed, %0d failed", checked - failures, failures);',
        "    $finish;",
        "  end",
        "",
    ]

    # Check
    lines += [
        "  function automatic int delay_found(int chain);",
        "    bit   agrees;",
        "    logic polarity;",
        "    for (int delay = 1; delay < cycles - 16; delay++) begin",
        "      agrees = 1;",
        "      polarity = observed[chain][delay] ^ stimulus[chain][0];",
        "      for (int cycle = delay; cycle < cycles && agrees; cycle++)",
        "        if (observed[chain][cycle] !== (stimulus[chain][cycle - delay] ^ polarity))",
        "          agrees = 0;",
        "      if (agrees && !$isunknown(polarity))",
        "        return delay;",
        "    end",
        "    return -1;",
        "  endfunction",
        "",
        "  task automatic check(int chain);",
        "    int   length;",
        "    logic polarity;",
        "    int   wrong;",
        "    int   first;",
        "    int   delay;",
        "    length   = chain_length[chain];",
        "    polarity = observed[chain][length] ^ stimulus[chain][0];",
        "    wrong    = 0;",
        "    first    = -1;",
        "    for (int cycle = length; cycle < cycles; cycle++)",
        "      if (observed[chain][cycle] !== (stimulus[chain][cycle - length] ^ polarity)) begin",
        "        wrong++;",
        "        if (first < 0) first = cycle;",
        "      end",
        "    if (!$isunknown(polarity) && wrong == 0 && polarity == chain_inverted[chain])",
        '      $display("PASS chain %0d  length %0d  %0s  %0d bits compared%0s", chain_index[chain], length,',
        '               polarity ? "inverted" : "true", cycles - length, chain_note[chain]);',
        "    else begin",
        "      failures++;",
        "      delay = delay_found(chain);",
        "      if (wrong == 0)",
        '        $display("FAIL chain %0d  length %0d  polarity %b, database expects %0d inversions mod 2",',
        "                 chain_index[chain], length, polarity, chain_inverted[chain]);",
        "      else if (delay > 0)",
        '        $display("FAIL chain %0d  length %0d  %0d of %0d bits wrong from cycle %0d, shifts in %0d cycles",',
        "                 chain_index[chain], length, wrong, cycles - length, first, delay);",
        "      else",
        '        $display("FAIL chain %0d  length %0d  %0d of %0d bits wrong from cycle %0d, no shift found",',
        "                 chain_index[chain], length, wrong, cycles - length, first);",
        "    end",
        "  endtask",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return group_count


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--macros", type=Path, required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--high", required=True)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--case", type=Path)
    arguments = parser.parse_args()
    work = arguments.work

    for name in ("ports.txt", "chains.txt", "blocks.txt"):
        if not (work / name).is_file():
            fail(f"{work / name} is missing")
    if not arguments.netlist.is_file():
        fail(f"{arguments.netlist} is missing")
    if arguments.case is not None and not arguments.case.is_file():
        fail(f"{arguments.case} is missing")

    chains, broken, notes = read_chains(work / "chains.txt")
    for line in broken:
        _, index, reason = line.split(" ", 2)
        print(f"FAIL chain {index}  broken in the database, {reason}")
    if not chains:
        fail("no complete chain in the database")

    ports = [tuple(line.split()) for line in (work / "ports.txt").read_text().splitlines() if line.strip()]
    blocks = {}
    for line in (work / "blocks.txt").read_text().splitlines():
        master, pin, direction = line.split()
        blocks.setdefault(master, []).append((pin, direction))

    kit = kit_modules(arguments.kit)
    masters = netlist_masters(arguments.netlist)
    macro_files, renamed = write_cells(work / "cells.v", masters, kit, blocks, arguments.macros)

    # Kit flops of the RVT flavour are bound to their delayed aliases by name.
    netlist = arguments.netlist
    if renamed:
        text = netlist.read_text()
        pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, renamed)) + r")(\s)", re.M)
        netlist = work / "netlist_shift.v"
        netlist.write_text(pattern.sub(r"\1\2_shift\3", text))

    group_count = write_bench(work / "scan_shift_tb.sv", arguments.top, ports, chains, notes,
                              arguments.clocks.split(","), arguments.high.split(","),
                              arguments.period, arguments.margin, arguments.jobs, arguments.case)
    (work / "groups.txt").write_text(f"{group_count}\n")

    sources = [str(arguments.kit / name) for name in KIT_FILES] + [str(path) for path in macro_files]
    sources += [str(work / "cells.v"), str(netlist), str(work / "scan_shift_tb.sv")]
    (work / "sources.txt").write_text("\n".join(sources) + "\n")
    print(f"{len(chains)} chains, {len(broken)} broken, {len(masters)} masters")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
