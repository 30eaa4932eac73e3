#!/usr/bin/env python3
"""Lists the registers of one RTL unit and writes the testbench tasks that mix and copy them."""

import argparse
import json
import os
import re
import subprocess
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def fail(message):
    sys.exit(f"registers.py: {message}")


def elaborate(top, rtl, folder):
    if not os.path.isdir(rtl):
        fail(f"no RTL folder {rtl}")
    sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    script = os.path.join(folder, "registers.ys")
    with open(script, "w") as out:
        out.write(f"read_verilog -sv {' '.join(sources)}\n")
        out.write(f"hierarchy -check -top {top}\n")
        out.write("proc\n")
        out.write(f"write_json {folder}/modules.json\n")
        out.write("flatten\n")
        out.write("memory_collect\n")
        out.write(f"write_rtlil {folder}/flat.il\n")
        out.write("opt_clean\n")
        out.write(f"write_json {folder}/flat.json\n")
    log = os.path.join(folder, "registers.log")
    with open(log, "w") as out:
        try:
            result = subprocess.run(["yosys", "-q", "-s", script], stdout=out, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except FileNotFoundError:
            fail("yosys not found")
    if result.returncode != 0:
        fail(f"elaboration of {top} failed, see {log}")
    with open(os.path.join(folder, "modules.json")) as modules, open(os.path.join(folder, "flat.json")) as flat:
        return json.load(modules)["modules"], json.load(flat)["modules"][top], read_rtlil(os.path.join(folder, "flat.il"))


# Wire widths and offsets, and the Q connection of every flop as written before the clean-up. The clean-up
# removes dead flops but renames the survivors' outputs to any alias, such as a wire that a port drives.
def read_rtlil(path):
    wires = {}
    outputs = {}
    cell = None
    with open(path) as rtlil:
        for line in rtlil:
            words = line.split()
            if words[:1] == ["wire"]:
                width = int(words[words.index("width") + 1]) if "width" in words else 1
                offset = int(words[words.index("offset") + 1]) if "offset" in words else 0
                if "upto" in words:
                    fail(f"{words[-1]} is declared ascending, which this script does not handle")
                wires[words[-1]] = (width, offset)
            elif words[:1] == ["cell"]:
                cell = words[2]
            elif words[:2] == ["connect", "\\Q"] and cell is not None:
                outputs[cell] = line.split(None, 2)[2].strip()
            elif words[:1] == ["end"]:
                cell = None
    return wires, outputs


# A connection as (name, high index, low index) chunks, most significant first
def chunks(text, wires):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    result = []
    for part in re.findall(r"(\\\S+)(?:\s*\[(\d+)(?::(\d+))?\])?|(\S+)", text):
        name, high, low, other = part
        if other or name not in wires:
            fail(f"cannot read the flop output {text}")
        width, offset = wires[name]
        if high == "":
            high, low = width - 1, 0
        else:
            high = int(high)
            low = int(low) if low else high
        result.append((name[1:], offset + high, offset + low))
    return result


# Source files of the unit and the modules below it, for the simulator
def source_files(modules):
    files = set()
    for module in modules.values():
        source = module.get("attributes", {}).get("src", "")
        if source:
            files.add(source.split(":")[0])
    return sorted(files)


def net_name(module, bit):
    for name, net in module["netnames"].items():
        if net["bits"] == [bit] and not net["hide_name"]:
            return name
    fail(f"no clock name for bit {bit}")


# Registers by clock as {clock: {name: set of indices}}, memories as (clock, name, first word, words), and
# the width of each register
def registers(module, rtlil):
    wires, outputs = rtlil
    vectors = {}
    memories = []
    widths = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in FLOPS:
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"{cell_name} is clocked on a falling edge")
            clock = net_name(module, cell["connections"]["CLK"][0])
            if cell_name not in outputs:
                fail(f"no output found for {cell_name}")
            for name, high, low in chunks(outputs[cell_name], wires):
                if name.startswith("$") or "$" in name:
                    fail(f"{cell_name} drives {name}, which is not a register of the RTL")
                widths[name] = wires["\\" + name][0]
                vectors.setdefault(clock, {}).setdefault(name, set()).update(range(low, high + 1))
        elif kind.startswith("$mem"):
            parameters = cell["parameters"]
            clocks = {net_name(module, bit) for bit in cell["connections"]["WR_CLK"]}
            if len(clocks) != 1 or int(parameters["WR_CLK_ENABLE"], 2) == 0:
                fail(f"memory {cell_name} is not written on one clock")
            memory = parameters["MEMID"].lstrip("\\")
            memories.append((clocks.pop(), memory, int(parameters["OFFSET"], 2), int(parameters["SIZE"], 2)))
        elif "latch" in kind or "ff" in kind:
            fail(f"{cell_name} is a {kind}, which this script does not handle")
    return vectors, memories, widths


# Contiguous index ranges, high first
def ranges(indices):
    ordered = sorted(indices)
    spans = []
    low = previous = ordered[0]
    for index in ordered[1:]:
        if index != previous + 1:
            spans.append((previous, low))
            low = index
        previous = index
    spans.append((previous, low))
    return spans


def reference(copy, name, widths, high, low):
    path = f"{copy}.{name}"
    return path if widths[name] == 1 else f"{path}[{high}:{low}]"


def write_tasks(path, unit, clock, vectors, memories, widths, copy_a, copy_b):
    mixed = vectors.get(clock, {})
    widest = max([len(indices) for indices in mixed.values()] + [32])
    lines = [f"// Written by tests/units/registers.py from the RTL of {unit}. Do not edit.", ""]
    lines.append(f"localparam int MIXED_BITS = {sum(len(indices) for indices in mixed.values())};")
    lines.append(f"localparam int MIXED_WORDS = {sum(words for memory_clock, _, _, words in memories if memory_clock == clock)};")
    lines.append("")
    lines.append(f"function automatic logic [{widest - 1}:0] random_bits();")
    lines.append(f"    for (int i = 0; i < {widest}; i += 32) random_bits[i +: 32] = $urandom;")
    lines.append("endfunction")
    lines.append("")

    # Mix: every register of the edge's clock takes, bit by bit or word by word, copy A's value or copy B's
    lines.append("task automatic mix_registers(output string differing);")
    lines.append(f"    logic [{widest - 1}:0] keep;")
    lines.append('    differing = "";')
    for name in sorted(mixed):
        for high, low in ranges(mixed[name]):
            a = reference(copy_a, name, widths, high, low)
            b = reference(copy_b, name, widths, high, low)
            width = high - low + 1
            lines.append(f'    if ({a} !== {b}) differing = {{differing, " {name}"}};')
            lines.append("    keep = random_bits();")
            lines.append(f"    {a} = ({a} & keep[{width - 1}:0]) | ({b} & ~keep[{width - 1}:0]);")
    for memory_clock, name, first, words in memories:
        if memory_clock != clock:
            continue
        lines.append(f"    for (int word = {first}; word < {first + words}; word++) begin")
        lines.append(f'        if ({copy_a}.{name}[word] !== {copy_b}.{name}[word]) differing = {{differing, $sformatf(" {name}[%0d]", word)}};')
        lines.append(f"        if ($urandom_range(1)) {copy_a}.{name}[word] = {copy_b}.{name}[word];")
        lines.append("    end")
    lines.append("endtask")
    lines.append("")

    # Copy: every register of every clock in copy B takes copy A's value
    lines.append("task automatic copy_registers();")
    for register_clock in sorted(vectors):
        for name in sorted(vectors[register_clock]):
            for high, low in ranges(vectors[register_clock][name]):
                b = reference(copy_b, name, widths, high, low)
                a = reference(copy_a, name, widths, high, low)
                lines.append(f"    {b} = {a};")
    for _, name, first, words in memories:
        lines.append(f"    for (int word = {first}; word < {first + words}; word++) {copy_b}.{name}[word] = {copy_a}.{name}[word];")
    lines.append("endtask")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="clock of the edge at which the copies are mixed")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy-a", default="unit_a")
    parser.add_argument("--copy-b", default="unit_b")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    modules, flat, rtlil = elaborate(arguments.top, arguments.rtl, arguments.out)
    vectors, memories, widths = registers(flat, rtlil)
    if arguments.clock not in vectors:
        fail(f"{arguments.top} has no register on {arguments.clock}")

    with open(os.path.join(arguments.out, "sources.f"), "w") as out:
        out.write("\n".join(source_files(modules)) + "\n")
    write_tasks(os.path.join(arguments.out, "mix.svh"), arguments.top, arguments.clock, vectors, memories,
                widths, arguments.copy_a, arguments.copy_b)

    with open(os.path.join(arguments.out, "registers.txt"), "w") as out:
        for name in sorted(vectors[arguments.clock]):
            out.write(f"{arguments.clock} {name} {len(vectors[arguments.clock][name])}\n")
        for clock, name, _, words in memories:
            out.write(f"{clock} {name}[] {words}\n")
    bits = sum(len(indices) for indices in vectors[arguments.clock].values())
    print(f"{arguments.top}: {len(vectors[arguments.clock])} registers of {bits} bits and {len(memories)} memories on {arguments.clock}")


if __name__ == "__main__":
    main()
