# Routed netlist dump for tools/crossings.py, run by nextpnr-ecp5 --post-route

import json
import os

# Parameters that change a cell's timing arcs (LUT contents do not)
TIMING_PARAMS = ("MODE", "REGMODE_A", "REGMODE_B", "DATA_WIDTH_A", "DATA_WIDTH_B",
                 "CLKMUX", "CLKAMUX", "CLKBMUX", "WCKMUX", "CEMUX", "LSRMUX", "SRMODE", "REGSET",
                 "REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")

cells = {}
for name, cell in ctx.cells:
    ports = {}
    for port_name, port in cell.ports:
        if port.net is not None:
            direction = {PortType.PORT_IN: "in", PortType.PORT_OUT: "out"}.get(port.type, "inout")
            ports[port_name] = [direction, port.net.name]
    params = {}
    for key in TIMING_PARAMS:
        try:
            params[key] = str(cell.params[key])
        except (KeyError, IndexError):
            pass
    location = None
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        location = [loc.x, loc.y, loc.z]
    source = ""
    try:
        source = str(cell.attrs["src"])
    except (KeyError, IndexError):
        pass
    cells[name] = {"type": cell.type, "loc": location, "params": params, "ports": ports,
                   "src": source}

# Other names of a net, so that a register can be found by its RTL name
aliases = {}
for alias, name in ctx.net_aliases:
    if alias != name and not alias.endswith("$const"):
        aliases.setdefault(name, []).append(alias)

nets = {}
for name, net in ctx.nets:
    driver = None
    if net.driver.cell is not None:
        driver = [net.driver.cell.name, net.driver.port]
    users = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        users.append([user.cell.name, user.port, round(delay, 4)])
    nets[name] = {"driver": driver, "users": users, "aliases": sorted(aliases.get(name, []))}

with open(os.environ["CROSSING_CAPTURE"], "w") as handle:
    json.dump({"cells": cells, "nets": nets}, handle)
print("crossing capture data: {} cells, {} nets".format(len(cells), len(nets)))
