import math
import os
import re

# FLOORPLAN
# Blocks of triplicated groups, each centred on a tile next to the logic that
# its groups control. The three regions of a block are columns in the order
# B, A, C, and every copy keeps its bits in the same order, so the three
# copies of a bit share a row. Copy A drives the group output and sits in
# the middle.
BLOCKS = [
    ("capture", ["capture.settings"] + ["capture.lanes[%d].capture.u_delay" % lane for lane in range(13)], 9, 78),
    ("front_end", ["front_end.bank_h.u_queue", "front_end.bank_v.u_queue", "front_end.u_staging",
                   "front_end.bank_h.u_ahead", "front_end.bank_v.u_ahead"], 26, 76),
    ("control_set", ["control.u_registers.u_staged", "control.u_registers.u_committed"], 30, 14),
    ("control_live", ["control.u_registers.u_control", "control.u_registers.u_pending",
                      "control.u_decoder.u_replay", "control.u_decoder.u_execute"], 62, 14),
    ("config_source", ["configuration.u_number", "configuration.u_dsp72.u_source",
                       "configuration.u_dsp96.u_source", "configuration.u_tap_queue.u_write",
                       "configuration.u_tap_queue.wr_ptr_to_rd"], 50, 28),
    ("config_dsp96", ["configuration.u_dsp96.u_shadow", "configuration.u_dsp96.u_state",
                      "configuration.u_tap_queue.u_read", "configuration.u_tap_queue.rd_ptr_to_wr",
                      "configuration.u_second", "configuration.u_tap_queue.u_word",
                      "configuration.u_tap_queue.g_entry[0].u_entry",
                      "configuration.u_tap_queue.g_entry[1].u_entry"], 30, 52),
    ("config_dsp72", ["configuration.u_dsp72.u_shadow", "configuration.u_dsp72.u_state"], 72, 32),
    ("fft_h_twiddle1", ["fft_h.twiddle1"], 27, 44),
    ("fft_h_twiddle2", ["fft_h.twiddle2"], 6, 24),
    ("fft_v_twiddle1", ["fft_v.twiddle1"], 54, 44),
    ("fft_v_twiddle2", ["fft_v.twiddle2"], 32, 24),
    ("dsp72_engine", ["dsp72.u_engine_pipe", "dsp72.u_stokes_pipe", "dsp72.u_flag_read", "dsp72.u_flag_meta"],
     80, 64),
    ("dsp72_sequencer", ["dsp72.u_sequencer", "dsp72.u_passes", "dsp72.u_info"], 96, 40),
    ("science", ["science.u_events", "science.u_settings"], 108, 30),
    ("dsp72_records", ["dsp72.u_record0", "dsp72.u_record1"], 108, 66),
    ("link_manager", ["links.manager", "link_level_cross"], 92, 12),
    ("link_nominal", ["links.nominal"], 112, 8),
    ("link_redundant", ["links.redundant"], 114, 28),
]

GAP = 2      # free tiles between copies, and between blocks
ASPECT = float(os.environ.get("TMR_ASPECT", "3"))   # greatest height of a region over its width

# With TMR_SPLIT=1 every group gets its own three regions near its block's
# centre, rather than one set of regions for the whole block.
SPLIT = os.environ.get("TMR_SPLIT", "0") == "1"
FILL = float(os.environ.get("TMR_FILL", "0.8"))   # share of a region's slices taken by its copy

# With TMR_BIND=0 the copies are only constrained to their regions, for the
# heap placer, which honours regions; the static placer does not, so by
# default every copy cell is bound to a site here.
BIND = os.environ.get("TMR_BIND", "1") != "0"

# Unit netlists carry no top-level instance name, so it is given here
# (for example TMR_PREFIX=links. for spw_links out of context).
PREFIX = os.environ.get("TMR_PREFIX", "")

# Everything after tmr_X is the cell's name inside the copy, generate blocks
# included (the hold LUTs of a held copy).
COPY = re.compile(r"^(?P<group>.+?)\.tmr_(?P<copy>[abc])\.(?P<leaf>.+)$")
BARE = re.compile(r"^(?P<group>.+)\.(?P<copy>[abc])\.(?P<leaf>[^.]+)$")
BARE_GROUPS = ("capture.settings",)   # capture_settings names its copies a, b, c


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# COPY CELLS
groups = {}
for name, cell in ctx.cells:
    match = COPY.match(PREFIX + name) or BARE.match(PREFIX + name)
    if not match:
        continue
    group = match.group("group")
    copy = match.group("copy")
    if match.re is BARE and group not in BARE_GROUPS:
        continue
    copies = groups.setdefault(group, {c: {} for c in "abc"})
    copies[copy][match.group("leaf")] = cell

if not groups:
    raise RuntimeError("tmr_regions: no triplicated copy found in the netlist")

# TMR_ONLY (space-separated prefixes) keeps the regions of those groups only,
# for the runs in which the other copies are left to the placer.
ONLY = os.environ.get("TMR_ONLY", "").split()
if ONLY:
    groups = {g: c for g, c in groups.items() if any(g.startswith(prefix) for prefix in ONLY)}
    if not groups:
        raise RuntimeError("tmr_regions: no group matches TMR_ONLY")

for group, copies in sorted(groups.items()):
    leaves = [set(copies[c]) for c in "abc"]
    if not leaves[0] or leaves[0] != leaves[1] or leaves[0] != leaves[2]:
        raise RuntimeError("tmr_regions: copies of %s differ (%s cells)"
                           % (group, [len(x) for x in leaves]))

blocks = []
taken = set()
for block, prefixes, x, y in BLOCKS:
    members = sorted(g for g in groups if g not in taken
                     and any(g == p or g.startswith(p + ".") for p in prefixes))
    if members and SPLIT:
        blocks.extend(("%s_%d" % (block, index), [group], x, y) for index, group in enumerate(members))
    elif members:
        blocks.append((block, members, x, y))
    taken.update(members)

missing = sorted(set(groups) - taken)
if missing:
    raise RuntimeError("tmr_regions: %s in no block of the floorplan table" % ", ".join(missing))


# BUNDLES
# Two protected bits of a voted copy take two slices. The first holds both
# flip-flops, each beside the LUT that drives its data input (so DI takes F
# directly), and the second holds the two LUTs that feed those (the voters).
# A held copy has no voters, so two of its bits fill one slice. Other LUTs of
# the copy fill spare slots.
copy_cells = set(cell.name for copies in groups.values() for cells in copies.values()
                 for cell in cells.values())


def partner_of(cell):
    # A flip-flop outside the copies whose data input is this LUT. The packer
    # pairs it with the LUT, and the static placer leaves it unplaced when the
    # LUT is already bound, so it is bound beside the LUT.
    net = cell.ports["F"].net
    walk = iter(net.users) if net is not None else iter(())
    while True:
        try:
            user = next(walk)
        except StopIteration:
            return None
        other = user.cell
        if other.type == "TRELLIS_FF" and user.port == "DI" and other.name not in copy_cells:
            return other


def bundles_of(cells):
    inside = set(cell.name for cell in cells.values())
    used = set()
    bundles = []
    for leaf in sorted(cells, key=natural):
        cell = cells[leaf]
        if cell.type != "TRELLIS_FF":
            continue
        mux = voter = None
        # A flip-flop fed straight from outside the copy (the load flop of a
        # group with LOAD_STAGE) may take its data on M and have no DI.
        net = cell.ports["DI"].net if "DI" in cell.ports else None
        if net is not None and net.driver.cell is not None and net.driver.cell.name in inside:
            mux = net.driver.cell
            for pin in ("A", "B", "C", "D"):
                source = mux.ports[pin].net
                driver = source.driver.cell if source is not None else None
                if driver is not None and driver.name in inside and driver.name != mux.name \
                        and driver.type == "TRELLIS_COMB" and driver.name not in used:
                    voter = driver
                    break
        for member in (cell, mux, voter):
            if member is not None:
                used.add(member.name)
        bundles.append((cell, mux, voter))
    spare = [cells[leaf] for leaf in sorted(cells, key=natural) if cells[leaf].name not in used]
    return bundles, spare


def slices_needed(members, copy):
    total = 0
    for group in members:
        bundles, spare = bundles_of(groups[group][copy])
        partnered = sum(1 for ff, mux, voter in bundles if voter is not None and partner_of(voter))
        voted = sum(1 for ff, mux, voter in bundles if voter is not None)
        held = len(bundles) - voted
        total += 2 * ((voted + 1) // 2) + (held + 1) // 2 + partnered + (len(spare) + 1) // 2
    return total


# SITES
slices = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) != "TRELLIS_COMB" or not ctx.checkBelAvail(bel):
        continue
    loc = ctx.getBelLocation(bel)
    prefix = bel.rsplit(".", 1)[0]
    slices.setdefault((loc.x, loc.y), set()).add(prefix)

x_low = min(x for x, y in slices)
x_high = max(x for x, y in slices)
y_low = min(y for x, y in slices)
y_high = max(y for x, y in slices)


def capacity(x0, y0, x1, y1):
    return sum(len(slices.get((x, y), ())) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))


def layout(x0, y0, width, height):
    return [
        (x0 + width + GAP, y0, x0 + 2 * width + GAP - 1, y0 + height - 1),
        (x0, y0, x0 + width - 1, y0 + height - 1),
        (x0 + 2 * (width + GAP), y0, x0 + 3 * width + 2 * GAP - 1, y0 + height - 1),
    ]


def overlaps(one, other, margin):
    return not (one[2] + margin < other[0] or other[2] + margin < one[0] or
                one[3] + margin < other[1] or other[3] + margin < one[1])


# REGIONS
# The link blocks, whose loops run at 100 MHz, are placed first, then the
# dsp72 sequencer, then the others largest first, each at its centre tile or
# at the nearest
# position that keeps GAP free tiles to every block already placed.
placed = []
plan = []
FIRST = ("link", "dsp72_sequencer", "dsp72_engine")


def order(block):
    name = block[0]
    rank = min([index for index, prefix in enumerate(FIRST) if name.startswith(prefix)] + [len(FIRST)])
    return rank, -slices_needed(block[1], "a")


for block, members, cx, cy in sorted(blocks, key=order):
    need = math.ceil(slices_needed(members, "a") / FILL)
    tiles = need / 4.0
    width = max(2, int(round(math.sqrt(tiles / ASPECT))))
    height = max(2, math.ceil(tiles / width))
    found = None
    while found is None:
        span_x = 3 * width + 2 * GAP
        span_y = height
        for radius in range(0, 48):
            ring = [(dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                    if max(abs(dx), abs(dy)) == radius]
            for dx, dy in ring:
                x0 = min(max(cx - span_x // 2 + dx, x_low), x_high - span_x + 1)
                y0 = min(max(cy - span_y // 2 + dy, y_low), y_high - span_y + 1)
                box = (x0, y0, x0 + span_x - 1, y0 + span_y - 1)
                if any(overlaps(box, other, GAP - 1) for other in placed):
                    continue
                rects = layout(x0, y0, width, height)
                if all(capacity(*rect) >= need for rect in rects):
                    found = (box, rects)
                    break
            if found:
                break
        if found is None:
            if height < ASPECT * width and height < y_high - y_low - 8:
                height += 1
            else:
                width += 1
            if width > 40:
                raise RuntimeError("tmr_regions: no room for block %s" % block)
    placed.append(found[0])
    plan.append((block, members, found[1]))


# PLACEMENT
# The copies are bound to their slices here, and the placer keeps bound
# cells where they are. The static placer does not honour regions by itself.
def bind(cell, bel):
    # Returns the bels taken, or an empty list when the site is not legal.
    if not ctx.checkBelAvail(bel):
        return []
    ctx.bindBel(bel, cell, STRENGTH_LOCKED)
    if not ctx.isBelLocationValid(bel, False):
        ctx.unbindBel(bel)
        return []
    partner = partner_of(cell) if cell.type == "TRELLIS_COMB" else None
    if partner is None or partner.bel is not None:
        return [bel]
    slot = bel.replace(".K", ".FF")
    if ctx.checkBelAvail(slot):
        ctx.bindBel(slot, partner, STRENGTH_LOCKED)
        if ctx.isBelLocationValid(slot, False):
            return [bel, slot]
        ctx.unbindBel(slot)
    ctx.unbindBel(bel)
    return []


def bind_all(wanted):
    taken = []
    for cell, bel in wanted:
        if cell is None:
            continue
        bels = bind(cell, bel)
        if not bels:
            for used in taken:
                ctx.unbindBel(used)
            return False
        taken += bels
    return True


def take(free, count, name):
    if len(free) < count:
        raise RuntimeError("tmr_regions: region %s is full" % name)
    taken = free[:count]
    del free[:count]
    return taken


def place(bundles, free, name, aside_tiles):
    # Two bits in two slices, or one bit in the K0 and FF0 sites of two slices
    # where the pair is not legal. A vote that feeds a flip-flop outside the
    # copy goes, with that flip-flop, to a tile set aside next to the bits
    # placed so far, because nextpnr rarely accepts that flip-flop in a tile
    # with the copy's asynchronously reset flip-flops.
    aside = []
    plain = []
    loose = []
    voter_slices = []
    for ff, mux, voter in bundles:
        if voter is not None and partner_of(voter) is not None:
            if not any(bind_all([(voter, slot)]) for slot in aside):
                tiles = {}
                for prefix in free:
                    tiles.setdefault(prefix.split("/SLICE")[0], []).append(prefix)
                for tile in [tiles[t] for t in tiles if len(tiles[t]) == 4]:
                    if bind_all([(voter, tile[0] + ".K0")]):
                        aside_tiles.append(tile[0].split("/SLICE")[0])
                        for prefix in tile:
                            free.remove(prefix)
                        aside.extend("%s.K%d" % (prefix, index) for prefix in tile for index in (0, 1))
                        break
                else:
                    raise RuntimeError("tmr_regions: no free tile in region %s for %s" % (name, voter.name))
            voter = None
        if mux is None and voter is None:
            # A flip-flop fed from outside the copy (a load flop) goes into a
            # free flip-flop site of a voter slice below. Next to a free LUT
            # site it would block a LUT and flip-flop pair that the annealer
            # moves there, and nextpnr 0.11.1 stops on an assertion.
            loose.append(ff)
            continue
        plain.append((ff, mux, voter))

    # Voted bits first, so that a pair never mixes a voted and a held bit.
    plain.sort(key=lambda bundle: bundle[2] is None)
    for pair in range(0, len(plain), 2):
        two = plain[pair:pair + 2]
        while True:
            if all(voter is None for ff, mux, voter in two):
                first, second = take(free, 1, name)[0], None
            else:
                first, second = take(free, 2, name)
            wanted = []
            for index, (ff, mux, voter) in enumerate(two):
                wanted += [(ff, "%s.FF%d" % (first, index)), (mux, "%s.K%d" % (first, index))]
                if second is not None:
                    wanted.append((voter, "%s.K%d" % (second, index)))
            if bind_all(wanted):
                if all(voter is not None for ff, mux, voter in two) and len(two) == 2:
                    voter_slices.append(second)
                break
            if len(two) == 2 and bind_all(wanted[:len(wanted) // 2]):
                two = two[1:]

    for ff in loose:
        for second in list(voter_slices):
            voter_slices.remove(second)
            if bind_all([(ff, "%s.FF0" % second)]):
                break
        else:
            raise RuntimeError("tmr_regions: no voter slice in region %s for %s" % (name, ff.name))


# Copies B and C leave free the tiles that copy A set aside, so the three
# copies of a bit stay in the same row.
def offset(tile, rect):
    x, y = re.match(r"X(\d+)/Y(\d+)", tile).groups()
    return int(x) - rect[0], int(y) - rect[1]


for block, members, rects in plan:
    skipped = {}
    for copy, rect in zip("abc", rects):
        name = "tmr_%s_%s" % (block, copy)
        ctx.createRectangularRegion(name, *rect)
        label = "%s %d %d %d %d" % ((name,) + rect)
        # Below 75% fill the copy takes the tiles of a checkerboard first,
        # so that it spreads over the whole region and leaves every other
        # tile to the logic around it.
        tiles = [(x, y) for y in range(rect[1], rect[3] + 1) for x in range(rect[0], rect[2] + 1)]
        if FILL < 0.75:
            tiles = ([t for t in tiles if (t[0] - rect[0] + t[1] - rect[1]) % 2 == 0] +
                     [t for t in tiles if (t[0] - rect[0] + t[1] - rect[1]) % 2])
        free = [prefix for x, y in tiles for prefix in sorted(slices.get((x, y), ()))]
        bits = 0
        cells = 0
        for group in members:
            bundles, spare = bundles_of(groups[group][copy])
            bits += len(bundles)
            aside_tiles = []
            if copy != "a":
                for dx, dy in skipped.get(group, []):
                    tile = "X%d/Y%d/" % (rect[0] + dx, rect[1] + dy)
                    free = [prefix for prefix in free if not prefix.startswith(tile)]
            if BIND:
                place(bundles, free, name, aside_tiles)
            if copy == "a":
                skipped[group] = [offset(tile, rect) for tile in aside_tiles]
            while spare and BIND:
                if not free:
                    raise RuntimeError("tmr_regions: region %s is full" % name)
                prefix = free.pop(0)
                for slot in ("K0", "K1"):
                    if spare and bind(spare[0], prefix + "." + slot):
                        spare.pop(0)
            for cell in groups[group][copy].values():
                ctx.constrainCellToRegion(cell.name, name)
                cell.setAttr("TMR_REGION", label)
                cells += 1
        print("tmr_regions: %-24s X%d..%d Y%d..%d  %d bits, %d cells, %d slices  %s"
              % (name, rect[0], rect[2], rect[1], rect[3], bits, cells, capacity(*rect), " ".join(members)))
