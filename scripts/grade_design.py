#!/usr/bin/env python3
"""Write the design description of a speed grade.

A grade is release 1.1's function, the patched copy of the project, hardened
at another clock. Its description is the copy's, with each clock's period and
target set to the grade's (in ns) and the grade's flow configuration named, so
that sign-off runs the bench and the power workload at the grade's clock.

    grade_design.py COPY_DESIGN FLOW_CONFIG clk=0.909 axi_clk=1.818 > DESIGN
"""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, config = sys.argv[1:3]
    periods = {}
    for item in sys.argv[3:]:
        port, _, value = item.partition("=")
        periods[port] = float(value)
    design = json.load(open(source))
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(periods):
        sys.exit(f"grade_design.py: the clocks are {ports}, and periods were given for {sorted(periods)}")
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    design["flow"]["config"] = config
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
