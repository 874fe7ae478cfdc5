import argparse
import json
import sys

# A kept copy of a triplicated register whose next state comes straight from a carry cell is
# packed into the carry chain, which can then hold copies of two sets and sit outside every
# stripe. The check lists every such copy in the synthesized netlist.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
args = parser.parse_args()

with open(args.netlist) as source:
    modules = json.load(source)["modules"]

copies = 0
found = []
for module_name, module in modules.items():
    sums = set()
    for cell in module.get("cells", {}).values():
        if cell["type"] == "CCU2C":
            for port in ("S0", "S1"):
                sums.update(bit for bit in cell["connections"].get(port, []) if isinstance(bit, int))
    for cell_name, cell in module.get("cells", {}).items():
        if "kc_tmr_copy" not in cell["type"]:
            continue
        copies += 1
        fed = [bit for bit in cell["connections"].get("next", []) if bit in sums]
        if fed:
            found.append("%s.%s (%d bits)" % (module_name, cell_name, len(fed)))

if copies == 0:
    sys.exit("carry-check: no kept copy in %s" % args.netlist)
for line in found:
    print("carry-check: fed by a carry cell: " + line)
print("carry-check: %d kept copies, %d fed by a carry cell" % (copies, len(found)))
sys.exit(1 if found else 0)
