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
        wire = str(ctx.getBelPinWire(user.cell.bel, user.port))
        while pips.get(wire) is not None:
            least += ctx.getPipDelay(pips[wire]).minDelay()
            wire = str(ctx.getPipSrcWire(pips[wire]))

        # A route that does not lead back to the driver gives no least delay,
        # which the hold check then reports. Global networks are given zero
        # delay, so the least is kept below the largest.
        if wire not in pips:
            least_ns = None
        else:
            least_ns = min(ctx.getDelayNS(least), delay)
        delays.append([driver.cell.name, driver.port, user.cell.name, user.port, delay, least_ns])

with open(os.environ["DELAYS_OUT"], "w") as f:
    json.dump(delays, f)
print(f"dump_delays: {len(delays)} connections written")
