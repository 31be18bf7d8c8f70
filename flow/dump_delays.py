# Routed delay of every connection, for the crossing and hold checks
# Run by nextpnr with --post-route; the output path comes from DELAYS_OUT.
import json
import os

delays = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        delays.append([driver.cell.name, driver.port, user.cell.name, user.port, delay])

with open(os.environ["DELAYS_OUT"], "w") as f:
    json.dump(delays, f)
print(f"dump_delays: {len(delays)} connections written")
