import json
import sys

# The 1.2 GHz grade's design files are written from the 1.125 GHz ones. Only
# the core clock's period and target and the flow's SDC change.
source, target, period_ns, sdc = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

with open(source) as file:
    design = json.load(file)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [sdc]

with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
