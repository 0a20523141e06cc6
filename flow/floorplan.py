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

# RECEIVE CLOCK PATH
exec(open("flow/rx_floorplan.py").read())

# TRIPLICATED REGIONS
if os.environ.get("TMR_REGIONS"):
    exec(open("flow/tmr_regions.py").read())

# FLOORPLAN_ONLY stops nextpnr here, to try a floorplan without placing it.
if os.environ.get("FLOORPLAN_ONLY"):
    raise RuntimeError("floorplan: stopped after the floorplan (FLOORPLAN_ONLY)")
