#!/usr/bin/env python3
import argparse
import json
import re
import sys

# PLAN
# Intended bank, side and standard of every port, by name without the index.
PLAN = {
    "link_in":    {"banks": {7: range(0, 6), 6: range(6, 12)}, "standard": "LVDS", "dir": "in"},
    "xing_clk":   {"banks": {7: None}, "standard": "LVDS", "dir": "in", "function": "GPLL0T_IN"},
    "cmd_in":     {"banks": {7: None}, "standard": "LVDS", "dir": "in"},
    "link_out":   {"banks": {2: range(0, 6), 3: range(6, 12)}, "standard": "LVDS", "dir": "out"},
    "osc_clk":    {"banks": {0: None, 1: None}, "standard": "LVCMOS33", "dir": "in", "function": "PCLKT"},
    "spi_sck":    {"banks": {0: None, 1: None}, "standard": "LVCMOS33", "dir": "in"},
    "spi_cs_n":   {"banks": {0: None, 1: None}, "standard": "LVCMOS33", "dir": "in"},
    "spi_mosi":   {"banks": {0: None, 1: None}, "standard": "LVCMOS33", "dir": "in"},
    "spi_miso":   {"banks": {0: None, 1: None}, "standard": "LVCMOS33", "dir": "out"},
    "alarm":      {"banks": {0: None, 1: None}, "standard": "LVCMOS33", "dir": "out"},
    "reconfig_n": {"banks": {0: None, 1: None}, "standard": "LVCMOS33", "dir": "out"},
    "flash_cs_n": {"banks": {8: None}, "standard": "LVCMOS33", "dir": "out", "function": "CSSPIN"},
    "flash_mosi": {"banks": {8: None}, "standard": "LVCMOS33", "dir": "out", "function": "MOSI"},
    "flash_miso": {"banks": {8: None}, "standard": "LVCMOS33", "dir": "in", "function": "MISO"},
}
VCCIO = {"LVDS": "2.5", "LVCMOS33": "3.3"}
SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left", 8: "bottom"}


def read_ports(top_path):
    text = open(top_path).read()
    start = re.search(r"^module \w+", text, re.M).start()
    header = text[start:text.index(");", start)]
    ports = {}
    pattern = re.compile(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*([a-z_0-9]+)")
    for direction, _, msb, lsb, name in pattern.findall(header):
        width = int(msb) - int(lsb) + 1 if msb else 0
        ports[name] = (direction, width)
    return ports


def read_lpf(lpf_path):
    sites, types, vccio = {}, {}, {}
    for line in open(lpf_path):
        line = line.split("#")[0].strip()
        if m := re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line):
            sites[m[1]] = m[2]
        elif m := re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', line):
            types[m[1]] = m[2]
        elif m := re.match(r"BANK (\d+) VCCIO ([\d.]+) V;", line):
            vccio[int(m[1])] = m[2]
    return sites, types, vccio


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    parser.add_argument("--package", default="CABGA381")
    parser.add_argument("--lpf", default="constr/kc_top.lpf")
    parser.add_argument("--top", default="rtl/top/kc_top.sv")
    parser.add_argument("--table", help="write the pin table (reStructuredText) here")
    args = parser.parse_args()

    iodb = json.load(open(args.iodb))
    package = iodb["packages"][args.package]
    meta = {(m["col"], m["row"], m["pio"]): m for m in iodb["pio_metadata"]}
    by_location = {(v["col"], v["row"], v["pio"]): pin for pin, v in package.items()}

    ports = read_ports(args.top)
    sites, types, vccio = read_lpf(args.lpf)
    errors = []
    used = {}
    rows = []

    # EVERY PORT BIT PLACED
    expected = []
    for name, (direction, width) in ports.items():
        bits = [f"{name}[{i}]" for i in range(width)] if width else [name]
        expected += [(name, i if width else None, bit, direction) for i, bit in enumerate(bits)]
    for extra in sorted(set(sites) - {bit for _, _, bit, _ in expected}):
        errors.append(f"{extra}: placed in the LPF but not a port of the top level")

    for name, index, bit, direction in expected:
        plan = PLAN.get(name)
        if plan is None:
            errors.append(f"{bit}: no entry in the pin plan")
            continue
        if direction != plan["dir"] + "put":
            errors.append(f"{bit}: direction {direction}, plan says {plan['dir']}")
        site = sites.get(bit)
        standard = types.get(bit)
        if site is None or standard is None:
            errors.append(f"{bit}: missing LOCATE or IO_TYPE")
            continue
        if site not in package:
            errors.append(f"{bit}: pin {site} is not in {args.package}")
            continue
        location = package[site]
        info = meta.get((location["col"], location["row"], location["pio"]), {})
        bank = info.get("bank")

        # BANK AND STANDARD
        banks = [b for b, links in plan["banks"].items() if links is None or index in links]
        if bank not in banks:
            errors.append(f"{bit}: pin {site} in bank {bank}, plan says {banks}")
        if standard != plan["standard"]:
            errors.append(f"{bit}: IO_TYPE {standard}, plan says {plan['standard']}")
        if vccio.get(bank) != VCCIO.get(standard):
            errors.append(f"{bit}: bank {bank} VCCIO {vccio.get(bank)} V does not suit {standard}")
        function = plan.get("function")
        if function and function not in info.get("function", ""):
            errors.append(f"{bit}: pin {site} is not a {function} pin")

        # DIFFERENTIAL PAIRS
        pins = [site]
        if standard == "LVDS":
            complement = by_location.get((location["col"], location["row"], "B"))
            if location["pio"] != "A":
                errors.append(f"{bit}: LVDS pin {site} is PIO {location['pio']}, not the A side of a pair")
            elif complement is None:
                errors.append(f"{bit}: complement of {site} is not bonded in {args.package}")
            else:
                pins.append(complement)
            if SIDE.get(bank) not in ("left", "right"):
                errors.append(f"{bit}: LVDS pin {site} is not on the left or right side")
        for pin in pins:
            if pin in used:
                errors.append(f"{bit}: pin {pin} already used by {used[pin]}")
            used[pin] = bit

        pair = "/".join(pins)
        rows.append((bit, pair, str(bank), SIDE.get(bank, "?"), standard, info.get("function", "")))

    if args.table:
        widths = [max(len(r[i]) for r in rows + [("Port", "Pin", "Bank", "Side", "Standard", "Function")])
                  for i in range(6)]
        rule = "  ".join("=" * w for w in widths)
        with open(args.table, "w") as out:
            out.write(rule + "\n")
            out.write("  ".join(h.ljust(w) for h, w in
                                zip(("Port", "Pin", "Bank", "Side", "Standard", "Function"), widths)).rstrip() + "\n")
            out.write(rule + "\n")
            for r in rows:
                out.write("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() + "\n")
            out.write(rule + "\n")

    for error in errors:
        print("pins: " + error)
    failed = len({e.split(":")[0] for e in errors})
    print(f"pins: {len(expected) - failed} passed, {failed} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
