#!/usr/bin/env python3
import json
import os
import subprocess
import sys

# Small run directories for flow/report.py: one that must pass and one planted fault each that
# must fail it.
STRIPES = "stripe,set,first_row,last_row\n0,a,2,5\n1,b,6,9\n2,c,11,14\n"
COPIES = [("u.r.copy_a.state_TRELLIS_FF_Q", 20, 4), ("u.r.copy_b.state_TRELLIS_FF_Q", 20, 7),
          ("u.r.copy_c.state_TRELLIS_FF_Q", 21, 12)]
HOLD = "clock,endpoints,worst_slack_ns,allowance_ns,start,end\nclocks.pll/CLKOP,3,0.210,0.100,a/Q,b/M\n"
CROSSINGS = ("synchronizer,clock,source_clocks,paths,worst_ns,worst_source\n"
             "g_rx[*].fifo.g_wr_sync[*].wr_pointer_sync.meta.M,core_clk,lrx_clk,180,3.100,g_rx[0].fifo.w\n"
             "host.aligned_sync.meta.M,osc_clk,lrx_clk,12,9.500,g_rx[3].receiver.up\n"
             "loss_monitor.g_sync[*].sync.meta.M,osc_clk,-;xing_global,9,2.400,clocks.left_pll\n")


def write_case(directory, copies=COPIES, hold=HOLD, log="Info: Program finished normally.\n", crossings=CROSSINGS,
               routed=True):
    os.makedirs(directory, exist_ok=True)
    report = {"fmax": {"core_clk": {"achieved": 85.0, "constraint": 80.0},
                       "lrx_clk": {"achieved": 125.0, "constraint": 120.0},
                       "xing_global": {"achieved": 200.0, "constraint": 40.0},
                       "osc_clk": {"achieved": 90.0, "constraint": 25.0}},
              "utilization": {"TRELLIS_FF": {"used": 3, "available": 83640}}}
    if routed:
        with open(os.path.join(directory, "report.json"), "w") as out:
            json.dump(report, out)
    elif os.path.exists(os.path.join(directory, "report.json")):
        os.remove(os.path.join(directory, "report.json"))
    with open(os.path.join(directory, "placement.csv"), "w") as out:
        out.write("cell,type,x,y\n")
        for name, x, y in copies:
            out.write("%s,TRELLIS_FF,%d,%d\n" % (name, x, y))
    with open(os.path.join(directory, "stripes.csv"), "w") as out:
        out.write(STRIPES)
    if hold is not None:
        with open(os.path.join(directory, "hold.csv"), "w") as out:
            out.write(hold)
    with open(os.path.join(directory, "pnr.log"), "w") as out:
        out.write(log)
    if crossings is not None:
        with open(os.path.join(directory, "crossings.csv"), "w") as out:
            out.write(crossings)


def main(build):
    outside = list(COPIES)
    outside[1] = ("u.r.copy_b.state_TRELLIS_FF_Q", 20, 12)
    cases = [
        ("clean", {}, 0),
        ("copy_outside_its_set", {"copies": outside}, 1),
        ("negative_hold_slack", {"hold": HOLD.replace("0.210", "-0.050")}, 1),
        ("nextpnr_hold_violation", {"log": "ERROR: Hold/min time violation for clock 'core_clk':\n"}, 1),
        ("hold_not_computed", {"hold": None}, 1),
        ("crossings_not_computed", {"crossings": None}, 1),
        ("pointer_synchronizer_input_50ns", {"crossings": CROSSINGS.replace(",3.100,", ",50.000,")}, 1),
        ("gray_skew_over_launch_period", {"crossings": CROSSINGS.replace(",3.100,", ",9.000,")}, 1),
        ("crossing_clock_unconstrained", {"crossings": CROSSINGS.replace(",osc_clk,lrx_clk,", ",spi_clk,lrx_clk,")}, 1),
        ("route_not_finished", {"routed": False}, 1),
    ]
    passed = failed = 0
    for name, change, expected in cases:
        directory = os.path.join(build, name)
        write_case(directory, **change)
        result = subprocess.run([sys.executable, "flow/report.py", directory], capture_output=True, text=True)
        if (result.returncode != 0) == bool(expected):
            passed += 1
        else:
            failed += 1
            print("%s: report.py exit %d, expected %s" % (name, result.returncode, "failure" if expected else "pass"))
            print(result.stdout)
    print("test-report: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
