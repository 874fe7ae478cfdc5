import collections
import os
import re

# CLOCK CROSSINGS
# Routed delay into the first stage of every synchronizer and into every reset synchronizer,
# grouped by instance with the indices taken out and by the clock that takes it. The clock of
# the flip-flop that drives a path is kept as well, because a Gray pointer's bound depends on it.
# A path driven by anything but a flip-flop has no launch clock and is listed as "-".
synchronizer = re.compile(r"\.meta_TRELLIS_FF_Q(_\d+)?$")
reset_chain = re.compile(r"\.chain_TRELLIS_FF_Q(_\d+)?$")


def clock_of(cell):
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None:
            return port.net.name
    return "-"


worst = collections.defaultdict(lambda: [0.0, 0, "", set()])
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    if synchronizer.search(name):
        ports = ("DI", "M")
    elif reset_chain.search(name):
        ports = ("LSR",)
    else:
        continue
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name not in ports or net.driver.cell is None:
            continue
        for user in net.users:
            if user.cell.name != name or user.port != port_name:
                continue
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            group = re.sub(r"\[\d+\]", "[*]", re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)) + "." + port_name
            source = net.driver.cell
            entry = worst[(group, clock_of(cell))]
            entry[1] += 1
            entry[3].add(clock_of(source) if source.type == "TRELLIS_FF" else "-")
            if delay > entry[0]:
                entry[0] = delay
                entry[2] = source.name

with open(os.path.join(os.environ["KC_RUN_DIR"], "crossings.csv"), "w") as out:
    out.write("synchronizer,clock,source_clocks,paths,worst_ns,worst_source\n")
    for group, clock in sorted(worst):
        delay, count, source, sources = worst[(group, clock)]
        fields = [group, clock, ";".join(sorted(sources)), str(count), "%.3f" % delay, source]
        out.write(",".join(field.replace(",", ";") for field in fields) + "\n")
