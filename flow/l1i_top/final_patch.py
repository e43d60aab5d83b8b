#!/usr/bin/env python3
# ============================================================================
# final_patch.py  Netlist patch of the final RTL drop for the routed base top
# ============================================================================
"""Write the netlist patch that takes the base top's routed database to the
final revision's function.

No tool computes a functional patch, so this one is cut from the final
revision's synthesis netlist. Register names match between the two
syntheses and the routed database; gate and net names do not. A register is
changed when the final netlist has it and the base's has not (a new
register), or when the logic cone in front of its D input reads a new
register. Every other register keeps the base's next-state function: the
drop adds a request type to the arbiter and a demand-first search that
reads it (specification section 12), and no other logic of the top. The
patch holds the combinational cones of the changed registers' D inputs,
copied gate for gate from the final netlist, from register outputs, top
ports, partition and macro pins and constants. apply_netlist_patch in
final_eco.tcl makes it in the routed database; the dead gates of the old
cones are swept there.

Lines of the patch (Tcl lists):
  cell NAME MASTER                    a new gate
  pin NAME PIN REF                    an input of a new gate
  out NAME PIN NET                    an output of a new gate drives NET
  register NAME MASTER SIBLING        a new register, placed and clocked
                                      beside SIBLING and stitched after it
  d REGISTER REF                      D of a changed or new register
REF is one of: net NET (a new net), register NAME PIN (an output of a
register of the database), port NAME, inst NAME PIN (a partition or macro
output), const 0|1.

Usage:
  final_patch.py --libs 'LIB ...' --final FINAL.v --base BASE.v --out PATCH
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# New registers are placed beside the register of the same index whose
# field carries the same request (specification section 12: the type field
# travels with the tag through the slices and the arbiter's view).
SIBLING_FIELDS = {"slice_type": "slice_tag", "view_prefetch": "view_tag"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


def fail(message):
    print(f"FAIL final_patch: {message}")
    sys.exit(1)


def read_netlist(path, libs, work):
    """The top module of a netlist as yosys's JSON, aliases merged"""
    out = os.path.join(work, os.path.basename(path) + ".json")
    script = f"read_liberty -lib {' '.join(libs)}; read_verilog {path}; opt_clean; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {path}: {result.stderr.strip()[-500:]}")
    design = json.load(open(out))
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("blackbox") is None and module["cells"]]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} modules with cells, not one")
    return design, design["modules"][tops[0]]


def directions(design, module):
    """Port directions of every cell type used"""
    found = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in found:
            continue
        ports = design["modules"].get(kind, {}).get("ports")
        if ports is None:
            fail(f"no Liberty cell for {kind} (instance {name})")
        found[kind] = {port: data["direction"] for port, data in ports.items()}
    return found


def q_net(register):
    """The QN net of a new register. Brackets and dots stay out of net names:
    with them, the database's Verilog netlist reads as a bus bit, and run
    47's first patch test left one new register's QN net open that way."""
    return "final_eco_q_" + re.sub(r"[^A-Za-z0-9_]", "_", base_name(register))


def base_name(register):
    """A register's name without the suffix that synthesis gives its kind"""
    return register.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    libs = args.libs.split()
    for path in libs + [args.final, args.base]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    work = tempfile.mkdtemp(prefix="final_patch_")
    final_design, final = read_netlist(args.final, libs, work)
    base_design, base = read_netlist(args.base, libs, work)
    kinds = directions(final_design, final)
    base_kinds = directions(base_design, base)

    def registers(module, kinds_of):
        return {name: cell for name, cell in module["cells"].items()
                if SEQUENTIAL.match(cell["type"]) and "D" in kinds_of[cell["type"]]}

    final_registers = registers(final, kinds)
    base_all = registers(base, base_kinds)
    base_registers = {base_name(name): name for name in base_all}
    if not final_registers or not base_registers:
        fail("no registers found")

    # Synthesis names a register that it duplicates for load by number
    # (u_filter.replace_pointer's two bits), and the numbers differ between
    # the two netlists. Such a register is the base's unnamed register that
    # shares its D input with the same named register.
    def unnamed_twins(module, chosen):
        by_d = {}
        for name, cell in chosen.items():
            by_d.setdefault(tuple(cell["connections"]["D"]), []).append(name)
        twins = {}
        for name in chosen:
            if not name.startswith("_"):
                continue
            named = [other for other in by_d[tuple(chosen[name]["connections"]["D"])]
                     if not other.startswith("_")]
            if len(named) != 1:
                fail(f"unnamed register {name} shares its D input with {len(named)} named registers")
            twins[base_name(named[0])] = name
        return twins
    base_twins = unnamed_twins(base, base_all)
    final_twins = unnamed_twins(final, final_registers)
    for named, name in final_twins.items():
        if named not in base_twins:
            fail(f"unnamed register {name} of the final netlist has no twin in the base")
        base_registers[base_name(name)] = base_twins[named]

    # Drivers of every bit of the final netlist
    drivers = {}
    for name, cell in final["cells"].items():
        for port, bits in cell["connections"].items():
            if kinds[cell["type"]][port] != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    drivers[bit] = (name, port, index)
    port_bits = {}
    for name, port in final["ports"].items():
        if port["direction"] != "input":
            continue
        for index, bit in enumerate(port["bits"]):
            port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    def pin_name(cell_name, port, index):
        cell = final["cells"][cell_name]
        width = len(cell["connections"][port])
        return port if width == 1 else f"{port}[{index}]"

    new_registers = [name for name in final_registers if base_name(name) not in base_registers]

    def source(bit):
        """The cone boundary that drives a bit, or None for a gate"""
        if bit in ("0", "1"):
            return ["const", bit]
        if bit in port_bits:
            return ["port", port_bits[bit]]
        if bit not in drivers:
            fail(f"bit {bit} of the final netlist has no driver")
        cell_name, port, index = drivers[bit]
        kind = final["cells"][cell_name]["type"]
        if SEQUENTIAL.match(kind):
            if cell_name in new_registers:
                return ["new", cell_name, port]
            return ["register", base_registers.get(base_name(cell_name), cell_name), port]
        if not STANDARD_CELL.search(kind):
            return ["inst", cell_name, pin_name(cell_name, port, index)]
        return None

    def cone(bit):
        """Gates in front of a bit, and the boundaries that feed them"""
        gates, boundaries, stack, seen = set(), [], [bit], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            boundary = source(current)
            if boundary is not None:
                boundaries.append(boundary)
                continue
            cell_name = drivers[current][0]
            if cell_name in gates:
                continue
            gates.add(cell_name)
            cell = final["cells"][cell_name]
            for port, bits in cell["connections"].items():
                if kinds[cell["type"]][port] == "input":
                    stack.extend(bits)
        return gates, boundaries

    def d_bit(name):
        bits = final_registers[name]["connections"]["D"]
        if len(bits) != 1:
            fail(f"register {name} has {len(bits)} D bits")
        return bits[0]

    changed, gates = [], set()
    for name in sorted(final_registers):
        cone_gates, boundaries = cone(d_bit(name))
        if name in new_registers or any(entry[0] == "new" for entry in boundaries):
            changed.append(name)
            gates |= cone_gates
    if not new_registers:
        fail("the final netlist has no register that the base lacks")

    # The sibling of a new register is the register of the sibling field
    # that carries bit 0 of the same cluster's tag: the one whose D reads
    # u_clusterN/miss_tag[0], or reads a register that does. Synthesis packs
    # the view's tags of four clusters into one name (view_tag[1][3] is bit 0
    # of cluster 5's), so the name alone does not tell.
    def boundary_sources(name):
        return cone(d_bit(name))[1]

    def sibling_of(module, field, cluster):
        tag_pin = ["inst", f"u_cluster{cluster}", "miss_tag[0]"]
        readers = set()
        for name in final_registers:
            if name not in new_registers and tag_pin in boundary_sources(name):
                readers.add(base_registers[base_name(name)])
        prefix = f"{module}.{field}["
        found = set()
        for name in final_registers:
            if name in new_registers or not name.startswith(prefix):
                continue
            sources = boundary_sources(name)
            if tag_pin in sources or any(entry[0] == "register" and entry[1] in readers
                                         for entry in sources):
                found.add(base_registers[base_name(name)])
        if len(found) != 1:
            fail(f"{len(found)} registers of {prefix}...] carry bit 0 of cluster {cluster}'s tag, not one")
        return found.pop()

    def ref(bit):
        boundary = source(bit)
        if boundary is None:
            return ["net", f"final_eco_net_{bit}"]
        if boundary[0] == "new":
            return ["net", q_net(boundary[1])]
        return boundary

    lines = []
    for name in sorted(new_registers):
        field, _, rest = base_name(name).partition("[")
        module, _, field = field.rpartition(".")
        if field not in SIBLING_FIELDS:
            fail(f"new register {name} has no sibling field")
        cluster = rest.split("]")[0]
        sibling = sibling_of(module, SIBLING_FIELDS[field], cluster)
        cell = final_registers[name]
        outputs = [port for port in cell["connections"] if kinds[cell["type"]][port] == "output"]
        if outputs != ["QN"]:
            fail(f"new register {name} has outputs {outputs}, not QN")
        lines.append(["register", name, cell["type"], sibling])
        lines.append(["out", name, "QN", q_net(name)])
    for index, name in enumerate(sorted(gates)):
        cell = final["cells"][name]
        lines.append(["cell", f"final_eco_{index}", cell["type"]])
        for port, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                fail(f"gate {name} has a bus pin {port}")
            if kinds[cell["type"]][port] == "output":
                lines.append(["out", f"final_eco_{index}", port, f"final_eco_net_{bits[0]}"])
            else:
                lines.append(["pin", f"final_eco_{index}", port, *ref(bits[0])])
    for name in changed:
        target = name if name in new_registers else base_registers[base_name(name)]
        lines.append(["d", target, *ref(d_bit(name))])

    def tcl_word(word):
        word = str(word)
        return "{" + word + "}" if re.search(r"[\s\[\]\$\\{}\"]", word) else word

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/l1i_top/final_patch.py from {args.final} and {args.base}\n")
        for line in lines:
            handle.write(" ".join(tcl_word(word) for word in line) + "\n")
    print(f"final_patch: {len(new_registers)} new registers, {len(changed)} changed registers, "
          f"{len(gates)} gates, written to {args.out}")
    for name in changed:
        print(f"  changed {name}")


if __name__ == "__main__":
    main()
