# ============================================================================
# move_cell.py  Moves one locked flip-flop after placement
# ============================================================================
# Run as a --pre-route script ahead of flow/shell_lock.py, whose check must
# then fail.

# A flip-flop fed on M is taken, since DI can only come from its own slice.
moved = None
for name, cell in ctx.cells:
    attributes = {}
    for key, value in cell.attrs:
        attributes[key] = value
    nets = {}
    for port, info in cell.ports:
        nets[port] = info.net
    if cell.type == "TRELLIS_FF" and "SHELL_LOCK" in attributes and nets.get("DI") is None:
        moved = cell
        break

site = moved.bel
ctx.unbindBel(site)
for bel in ctx.getBels():
    if bel == site or ctx.getBelType(bel) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):
        continue
    ctx.bindBel(bel, moved, STRENGTH_WEAK)
    if ctx.isBelLocationValid(bel, False):
        print("move_cell: %s moved from %s to %s" % (moved.name, site, bel))
        break
    ctx.unbindBel(bel)
