import os
import re

# BLOCK RAM AND MULTIPLIER SITES
# Every DP16KD and MULT18X18D is bound here, before placement, to a site in
# the rows and columns of its unit. The EBRs fill 76% of the device, above
# the static placer's density target, and its spreading never brings their
# overlap under the 15% at which it legalises them, so it does not finish
# when they are left to it. Bound cells count as fixed.
#
# The LFE5U-85F has its EBRs in rows 22, 46, 70 and 82 and its multipliers
# in rows 10, 34 and 58, 52 sites to a row. Columns run from the ADC (bank 6,
# left) to the links (banks 2 and 3, right). The front end takes the lower
# left beside the ADC and its PLL, the two FFTs share EBR row 46 and
# multiplier row 34 above it, with the cells that do not fit in row 46 in
# row 22 above the same columns, and dsp72 fills the right half of the lower
# three EBR rows around its multipliers in row 58. The top rows are left to
# the control unit and the links. Each entry takes the cells whose names
# start with the prefix, in name order, and fills its rows one after the
# other, each from the left, so the EBRs of one bank stay in one row and a
# pipeline's stages run left to right. The six moment banks share one read
# address and are filled column by column over two rows instead, which halves
# the width that the address spans (run u1: 5.3 ns on one address net).
PLAN = [
    # prefix          type           rows          columns
    ("front_end.",     "DP16KD",     (82, 70),     (0, 46)),
    ("front_end.",     "MULT18X18D", (58,),        (0, 40)),
    ("fft_h.",         "DP16KD",     (46, 22),     (0, 28)),
    ("fft_h.",         "MULT18X18D", (34,),        (0, 46)),
    ("fft_v.",         "DP16KD",     (46, 22),     (29, 56)),
    ("fft_v.",         "MULT18X18D", (34,),        (47, 96)),
    ("spectrum_fifo.", "DP16KD",     (46,),        (57, 66)),
    ("dsp72.",         "MULT18X18D", (58,),        (44, 125)),
    ("dsp72.g_moment", "DP16KD",     (70, 82),     (48, 125)),
    ("dsp72.",         "DP16KD",     (46, 70, 82), (48, 125)),
    ("links.",         "DP16KD",     (22,),        (95, 125)),
]

TYPES = ("DP16KD", "MULT18X18D")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


sites = {kind: [] for kind in TYPES}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind].append((loc.x, loc.y, loc.z, bel))

netlist = {}
for name, cell in ctx.cells:
    if cell.type in TYPES:
        netlist[name] = cell
cells = {kind: sorted((name for name in netlist if netlist[name].type == kind), key=natural) for kind in TYPES}
taken = set()
bound = 0

for prefix, kind, rows, (x_low, x_high) in PLAN:
    members = [name for name in cells[kind] if name.startswith(prefix) and name not in taken]
    by_column = prefix == "dsp72.g_moment"
    free = sorted(((x, rows.index(y)) if by_column else (rows.index(y), x)) + (z, bel)
                  for x, y, z, bel in sites[kind]
                  if y in rows and x_low <= x <= x_high and ctx.checkBelAvail(bel))
    if len(free) < len(members):
        raise RuntimeError("floorplan: %d %s cells of %s, %d sites in rows %s columns %d to %d"
                           % (len(members), kind, prefix, len(free), rows, x_low, x_high))
    for name, (_, _, _, bel) in zip(members, free):
        ctx.bindBel(bel, netlist[name], STRENGTH_LOCKED)
        taken.add(name)
        bound += 1

left = [name for kind in TYPES for name in cells[kind] if name not in taken]
if left:
    raise RuntimeError("floorplan: no plan entry for %s" % ", ".join(left[:8]))
print("floorplan: %d block RAM and multiplier cells bound" % bound)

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
        continue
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
        continue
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
        continue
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

# TRIPLICATED REGIONS
if os.environ.get("TMR_REGIONS"):
    exec(open("flow/tmr_regions.py").read())

# FLOORPLAN_ONLY stops nextpnr here, to try a floorplan without placing it.
if os.environ.get("FLOORPLAN_ONLY"):
    raise RuntimeError("floorplan: stopped after the floorplan (FLOORPLAN_ONLY)")
