# Routed delay of every connection, for the crossing and hold checks
# Run by nextpnr with --post-route; the output path comes from DELAYS_OUT.
import json
import os

# Each entry holds the largest and the least routed delay in ns. nextpnr
# reports only the largest, so the least is summed over the pips of the
# route, walking back from the sink pin to the driver.
delays = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    pips = {}
    for wire, entry in net.wires:
        pips[str(wire)] = entry.pip
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        least = 0
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        while pips[str(wire)] is not None:
            least += ctx.getPipDelay(pips[str(wire)]).minDelay()
            wire = ctx.getPipSrcWire(pips[str(wire)])

        # global networks are given zero delay, so keep the least below it
        delays.append([driver.cell.name, driver.port, user.cell.name, user.port, delay,
                       min(ctx.getDelayNS(least), delay)])

with open(os.environ["DELAYS_OUT"], "w") as f:
    json.dump(delays, f)
print(f"dump_delays: {len(delays)} connections written")
