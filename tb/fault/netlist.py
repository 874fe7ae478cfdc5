#!/usr/bin/env python3
import argparse
import json
import re
import sys

FF_PARAMETERS = {"GSR", "CEMUX", "CLKMUX", "LSRMUX", "SRMODE", "REGSET", "LSRMODE"}
RAM_PARAMETERS = {"DATA_WIDTH_A", "DATA_WIDTH_B", "REGMODE_A", "REGMODE_B", "RESETMODE", "ASYNC_RESET_RELEASE",
                  "CSDECODE_A", "CSDECODE_B", "WRITEMODE_A", "WRITEMODE_B", "CLKAMUX", "CLKBMUX", "GSR",
                  "INIT_DATA", "WID"}

# RAM kinds by instance name, in the order they are tried
RAM_KINDS = [
    ("sorter payload", r"\.sorter\.payload_store\."),
    ("sorter next", r"\.sorter\.next_store\."),
    ("sorter free list", r"\.sorter\.free_fifo\."),
    ("sorter bucket table", r"\.sorter\.bucket_table\."),
    ("tagger input FIFO", r"\.tagger\.input_fifo\."),
    ("tagger map bank", r"\.tagger\.g_map\[\d+\]\.g_bank\[\d+\]\.bank\."),
    ("tagger probe buffer", r"\.tagger\.probe_buffer\."),
    ("tagger clear list", r"\.tagger\.list_mem\."),
    ("framer buffer", r"\.framer\.g_link\[\d+\]\.buffer\."),
    ("ECC log", r"ecc_log"),
    ("counter RAM", r"\.host\."),
]


# The number goes on a pin, not a parameter: Verilator makes a module of each parameter set.
def attach(cell, identity):
    cell["port_directions"]["FAULT_ID"] = "input"
    cell["connections"]["FAULT_ID"] = [str((identity >> index) & 1) for index in range(32)]


# TARGET BUSES
# The upset targets come in as top-level inputs (fault_ff, fault_ram) and run down the hierarchy on
# ports to the TARGET pin of every cell, with no hierarchical reference into the netlist. Only the
# triplicated flip-flops and the named ones carry the pin, because Verilator's elaboration time
# grows steeply with the number of compares on one bus.
def route(modules, order, leaves):
    buses = {"kc_fault_ff": "fault_ff", "kc_fault_dp16kd": "fault_ram"}
    needs = {name: set() for name in order}
    for name in reversed(order):
        for cell in modules[name]["cells"].values():
            if cell["type"] in buses:
                needs[name].add(buses[cell["type"]])
            elif cell["type"] in needs:
                needs[name] |= needs[cell["type"]]
    for name in order:
        module = modules[name]
        if not needs[name]:
            continue
        highest = max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)] +
                      [1])
        wires = {}
        for bus in sorted(needs[name]):
            if bus in module["netnames"] or bus in module["ports"]:
                sys.exit(f"netlist.py: {name} already has a net {bus}")
            wires[bus] = list(range(highest + 1, highest + 33))
            highest += 32
            module["ports"][bus] = {"direction": "input", "bits": wires[bus]}
            module["netnames"][bus] = {"hide_name": 0, "bits": wires[bus], "attributes": {}}
        for cell in module["cells"].values():
            if cell["type"] in buses:
                cell["port_directions"]["TARGET"] = "input"
                cell["connections"]["TARGET"] = wires[buses[cell["type"]]]
            elif cell["type"] in needs and cell["type"] not in leaves:
                for bus in needs[cell["type"]]:
                    cell["port_directions"][bus] = "input"
                    cell["connections"][bus] = wires[bus]


# A synchronizer copy is named by its generate index, a register copy by its letter.
def copy_of(path):
    match = re.search(r"\.copy_([abc])$", path)
    if match:
        return "copy_" + match.group(1)
    match = re.search(r"\.(?:g_sync|g_lock)\[([012])\]\.\w+$", path)
    return "copy_" + "abc"[int(match.group(1))] if match else "-"


def number(value):
    return int(value, 2) if isinstance(value, str) and re.fullmatch(r"[01]+", value) else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--also", action="append", default=[], help="untriplicated flip-flop to make upsettable")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design["modules"]
    tops = [name for name, module in modules.items() if number(module.get("attributes", {}).get("top", "0"))]
    if len(tops) != 1:
        sys.exit(f"netlist.py: {len(tops)} top modules")

    # INSTANCE PATHS
    # Every module below the top must be instanced once, so that a cell of a module is one cell of the image.
    paths = {tops[0]: tops[0]}
    order = [tops[0]]
    leaves = {name for name, module in modules.items() if number(module.get("attributes", {}).get("blackbox", "0"))}
    for name in order:
        for cell_name, cell in modules[name]["cells"].items():
            if cell["type"] in modules and cell["type"] not in leaves:
                if cell["type"] in paths:
                    sys.exit(f"netlist.py: module {cell['type']} is instanced more than once")
                paths[cell["type"]] = paths[name] + "." + cell_name
                order.append(cell["type"])

    rows = []
    for name in order:
        module = modules[name]
        bit_names = {}
        for net_name, net in module["netnames"].items():
            if net_name.startswith("$"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]"
                if bit not in bit_names or net.get("hide_name", 0) == 0 and "_TRELLIS_FF_" in bit_names[bit]:
                    bit_names[bit] = label
        triplicated = name.startswith(("kc_tmr_copy", "kc_sync_copy"))
        for cell_name, cell in sorted(module["cells"].items()):
            parameters = cell["parameters"]
            if cell["type"] == "TRELLIS_FF":
                unknown = set(parameters) - FF_PARAMETERS
                if unknown:
                    sys.exit(f"netlist.py: {paths[name]}.{cell_name}: parameters {sorted(unknown)} not modelled")
                identity = len(rows) + 1
                label = f"{paths[name]}.{bit_names.get(cell['connections']['Q'][0], cell_name)}"
                kind = "triplicated" if triplicated else "single"
                if triplicated or label in args.also:
                    cell["type"] = "kc_fault_ff"
                    attach(cell, identity)
                else:
                    kind = "untouched"
                rows.append((identity, "ff", kind, copy_of(paths[name]), 0, 0, "-", label))
            elif cell["type"] == "DP16KD":
                initial = [key for key in parameters if key.startswith("INITVAL_")]
                if any(int(parameters[key], 2) if re.fullmatch(r"[01]+", parameters[key]) else 1 for key in initial):
                    sys.exit(f"netlist.py: {paths[name]}.{cell_name}: initial contents are not modelled")
                for key in initial:
                    del parameters[key]
                unknown = set(parameters) - RAM_PARAMETERS
                if unknown:
                    sys.exit(f"netlist.py: {paths[name]}.{cell_name}: parameters {sorted(unknown)} not modelled")
                identity = len(rows) + 1
                cell["type"] = "kc_fault_dp16kd"
                attach(cell, identity)
                width = number(parameters.get("DATA_WIDTH_A", format(18, "032b")))
                shift = {36: 5, 18: 4, 9: 3, 4: 2, 2: 1, 1: 0}[width]
                instance = f"{paths[name]}.{cell_name}"
                kind = next((label for label, pattern in RAM_KINDS if re.search(pattern, instance)), None)
                if kind is None:
                    sys.exit(f"netlist.py: {instance}: block RAM of no known kind")
                # Cells of one memory share the word address, so they form one group of codewords.
                group = re.sub(r"\.mem\.\d+\.\d+$", "", instance)
                rows.append((identity, "ram", kind, "-", width, 1 << (14 - shift), group.replace(" ", "_"), instance))

    route(modules, order, leaves)

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    with open(args.cells, "w") as handle:
        handle.write("# id\ttype\tkind\tcopy\twidth\twords\tgroup\tname\n")
        for row in rows:
            handle.write("\t".join(str(field).replace(" ", "_") if index == 2 else str(field)
                                   for index, field in enumerate(row)) + "\n")


if __name__ == "__main__":
    main()
