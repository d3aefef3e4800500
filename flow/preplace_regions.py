# Placement regions, run by nextpnr-ecp5 --pre-place from flow/pnr.sh
#
# Each region is a rectangle of tiles (x and y inclusive, row 0 at the top of the device),
# and every placed cell whose name starts with one of its prefixes is kept inside it, as is
# every cell driving a pad whose name starts with one of its pad prefixes. A cell that
# matches several regions is kept in the first. Regions marked optional apply only when
# PNR_REGIONS is set, all of them for 1 and otherwise those it names (for example
# PNR_REGIONS=loop). flow/preplace_check.py reads the routed design back against the table.
import os

# The bridge's pins leave through a multiplexer on the registered usb_txe_n, so the pin
# side must sit next to bank 3 (x 126, y 50 to 92) for the bridge timing budget. The placer
# sees no I/O timing and put it 40 tiles away near the rest of the host path.
#
# The conditioning output, the level comparators of the lanes and the gather of the
# look-ahead symbols form one cycle, so they can share a box at the left edge of the lanes.
# The box spans the multiplier rows 34 and 58 and the block RAM rows 46 and 70.
#
# The phase detector, the loop and the NCO close one recursion through the detector's output,
# the loop's multipliers and the NCO state, and were placed up to 80 tiles apart on some
# seeds, which cost up to 7 ns of route on one path. Their box sits between the lanes' slot
# outputs and the histograms, with the multiplier row 58 inside.
REGIONS = [
    ("bridge", 110, 46, 125, 95, ("u_host.u_usb_bridge.",),
     ("usb_data[", "usb_wr_n", "usb_rd_n", "usb_oe_n"), False),
    ("front", 10, 30, 56, 80, ("u_conditioning.", "u_lanes.g_lane[", "u_lanes.later_",
                               "u_lanes.decision", "u_lanes.decided"), (), True),
    ("loop", 78, 44, 107, 75, ("u_phase_detector.", "u_loop."), (), False),
]


def active_regions(optional=None):
    if optional is None:
        optional = os.environ.get("PNR_REGIONS", "")
    if optional is True or optional == "1":
        chosen = {region[0] for region in REGIONS}
    else:
        chosen = set(optional.split(",")) if optional else set()
    unknown = chosen - {region[0] for region in REGIONS}
    if unknown:
        raise ValueError("no placement region named " + ", ".join(sorted(unknown)))
    return [region[:7] for region in REGIONS if not region[7] or region[0] in chosen]


def pad_drivers(context, pad_prefixes):
    drivers = set()
    for cell_name, cell in context.cells:
        if cell.type != "TRELLIS_IO" or not cell_name.startswith(pad_prefixes):
            continue
        for port_name in ("I", "T"):
            try:
                net = cell.ports[port_name].net
            except (KeyError, IndexError):
                continue
            if net is not None and net.driver.cell is not None:
                drivers.add(net.driver.cell.name)
    return drivers


SCARCE = ("MULT18X18D", "DP16KD")


def apply(context):
    regions = active_regions()
    counts = {}
    types = {}
    drivers = {}
    for name, x0, y0, x1, y1, prefixes, pads in regions:
        context.createRectangularRegion(name, x0, y0, x1, y1)
        counts[name] = 0
        types[name] = {kind: 0 for kind in SCARCE}
        drivers[name] = pad_drivers(context, pads) if pads else set()
    for cell_name, cell in context.cells:
        for name, x0, y0, x1, y1, prefixes, pads in regions:
            if cell_name.startswith(prefixes) or cell_name in drivers[name]:
                context.constrainCellToRegion(cell_name, name)
                counts[name] += 1
                if cell.type in types[name]:
                    types[name][cell.type] += 1
                break

    sites = {kind: {name: 0 for name in counts} for kind in SCARCE}
    for bel in context.getBels():
        kind = context.getBelType(bel)
        if kind in sites:
            location = context.getBelLocation(bel)
            for name, x0, y0, x1, y1, prefixes, pads in regions:
                if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                    sites[kind][name] += 1
    lines = [f"{name}: {counts[name]} cells in x {x0}..{x1}, y {y0}..{y1}, "
             + ", ".join(f"{types[name][kind]} {kind} on {sites[kind][name]} sites" for kind in SCARCE)
             for name, x0, y0, x1, y1, prefixes, pads in regions]
    print("\n".join(lines))
    record = os.environ.get("PNR_REGION_RECORD")
    if record:
        with open(record, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    # a region that catches no cell means a renamed unit, not a constraint
    empty = [name for name in counts if counts[name] == 0]
    if empty:
        raise RuntimeError("placement regions with no cells: " + ", ".join(empty))

    # The strict legaliser loops without end when a region holds more multipliers or block
    # RAMs than it has sites, so stop here instead. Cells of a region lying inside another
    # count against the outer one as well.
    short = []
    for name, x0, y0, x1, y1, prefixes, pads in regions:
        inner = [entry[0] for entry in regions
                 if x0 <= entry[1] and entry[3] <= x1 and y0 <= entry[2] and entry[4] <= y1]
        for kind in SCARCE:
            need = sum(types[other][kind] for other in inner)
            have = sites[kind][name]
            if need > have:
                short.append(f"{name} needs {need} {kind}, has {have}")
    if short:
        raise RuntimeError("placement regions too small: " + "; ".join(short))


if "ctx" in globals():
    apply(ctx)
