import re

# RECEIVE CLOCK LUTS
# Each link's receive clock is data xor strobe in one LUT, and a bit is taken
# right only when the clock path from the pins is shorter than the bit time
# plus the data path (external interface timing note, SpaceWire inputs). Left
# to the placer, the LUT landed up to 3.4 ns from its pins, so it is bound to
# the free LUT site nearest to them.
RX_CLOCKS = (("links.nominal.rx_clk", "spw_nom_din", "spw_nom_sin"),
             ("links.redundant.rx_clk", "spw_red_din", "spw_red_sin"))

logic = []
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_COMB" and ctx.checkBelAvail(bel):
        loc = ctx.getBelLocation(bel)
        logic.append((loc.x, loc.y, bel))


def pin_tile(port):
    cell = ctx.cells[port + "$tr_io"]
    bel = cell.attrs["BEL"] if "BEL" in cell.attrs else cell.bel
    match = re.match(r"X(\d+)/Y(\d+)/", str(bel))
    if not match:
        raise RuntimeError("floorplan: no site for %s" % port)
    return int(match.group(1)), int(match.group(2))


for clock, data, strobe in RX_CLOCKS:
    if clock not in ctx.nets:
        raise RuntimeError("floorplan: no net %s" % clock)
    xor = ctx.nets[clock].driver.cell
    if xor is None or xor.type != "TRELLIS_COMB":
        raise RuntimeError("floorplan: %s is not driven by a LUT" % clock)
    (x0, y0), (x1, y1) = pin_tile(data), pin_tile(strobe)
    for x, y, bel in sorted(logic, key=lambda site: abs(site[0] - x0) + abs(site[1] - y0) +
                            abs(site[0] - x1) + abs(site[1] - y1)):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, xor, STRENGTH_LOCKED)
        if ctx.isBelLocationValid(bel, False):
            print("floorplan: %s LUT at %s" % (clock, bel))
            break
        ctx.unbindBel(bel)
    else:
        raise RuntimeError("floorplan: no site for the LUT of %s" % clock)

# RECEIVE CLOCK BUFFERS
# Packing gives each receive clock a DCC before its LUT has a site, and took
# the top centre (X67/Y0), 3.7 to 5.0 ns of routing from the LUT. That delay
# counts against the hold of every edge made by the strobe, so the DCC is
# moved to the free one nearest the LUT, on the right edge beside the links.
dccs = []
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DCCA":
        loc = ctx.getBelLocation(bel)
        dccs.append((loc.x, loc.y, bel))

for clock, data, strobe in RX_CLOCKS:
    if clock not in ctx.nets:
        raise RuntimeError("floorplan: no net %s" % clock)
    buffers = []
    for user in ctx.nets[clock].users:
        if user.cell.type == "DCCA":
            buffers.append(user.cell)
    if len(buffers) != 1:
        raise RuntimeError("floorplan: %s drives %d DCCs" % (clock, len(buffers)))
    buffer = buffers[0]
    lut = ctx.getBelLocation(ctx.nets[clock].driver.cell.bel)
    old = buffer.bel
    ctx.unbindBel(old)
    for x, y, bel in sorted(dccs, key=lambda site: abs(site[0] - lut.x) + abs(site[1] - lut.y)):
        if ctx.checkBelAvail(bel):
            ctx.bindBel(bel, buffer, STRENGTH_LOCKED)
            print("floorplan: %s DCC moved from %s to %s" % (clock, old, bel))
            break
    else:
        raise RuntimeError("floorplan: no DCC free for %s" % clock)

# RECEIVE SAMPLING FLIP-FLOPS
# With the DCC beside the links the clock path is short, and a sampling
# flip-flop left to the placer can sit 57 rows from its pin (redundant link,
# run s4), so D arrives after the edge that it makes. The flip-flops that D
# reaches directly are bound to the free sites nearest the xor LUT.
flops = []
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
        loc = ctx.getBelLocation(bel)
        flops.append((loc.x, loc.y, bel))

for clock, data, strobe in RX_CLOCKS:
    if clock not in ctx.nets:
        raise RuntimeError("floorplan: no net %s" % clock)
    lut = ctx.getBelLocation(ctx.nets[clock].driver.cell.bel)
    samplers = []
    for user in ctx.cells[data + "$tr_io"].ports["O"].net.users:
        if user.cell.type == "TRELLIS_FF":
            samplers.append(user.cell)
    if len(samplers) != 2:
        raise RuntimeError("floorplan: %s reaches %d flip-flops directly, not 2" % (data, len(samplers)))
    for flop in samplers:
        for x, y, bel in sorted(flops, key=lambda site: abs(site[0] - lut.x) + abs(site[1] - lut.y)):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, flop, STRENGTH_LOCKED)
            if ctx.isBelLocationValid(bel, False):
                print("floorplan: %s at %s" % (flop.name, bel))
                break
            ctx.unbindBel(bel)
        else:
            raise RuntimeError("floorplan: no site for %s" % flop.name)
