"""Deliberate test bug: damages a copy of a routed DEF, so that the layout figures check must fail on it.

python3 tests/faults/layout_damage.py KIND DEF OUTPUT, with KIND one of
  leaf    the fabric_clk leaf buffer with the most clock pins becomes a BUFx2, far too weak for its load
  chains  four flops of chain 0 move into chain 1, which takes the lengths 8 flops apart
  slvt    RVT logic cells become SLVT until SLVT makes up 30% of the logic cells
  area    every INVx1 of the logic becomes an INVx3, 0.029 um2 more each, which takes a layout that keeps the
          released die over the 50% utilization ceiling
  lead    the first register-file clock buffer (beside the first register file) becomes the kit's slowest delay
          cell, which takes that macro's clock pin from ahead of the registers to behind them
  branch  the first register-file clock buffer becomes a BUFx2, far too weak for a 25 fF macro clock pin
  spare_island  the last island of scan spares loses every cell, and its chain closes over its flops, which leaves
          one island fewer than the layout was built with
  spare_open  the first spare gate's first tied input leaves its tie net and floats
Only the COMPONENTS and the nets' connections change; the routed wires stay as they were, except those of the nets
that the removed island alone used.
"""

import re
import sys

kind, source, output = sys.argv[1:]
lines = open(source).read().split("\n")

components_start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
components_end = lines.index("END COMPONENTS")
nets_start = lines.index(next(line for line in lines if line.startswith("NETS ")))
nets_end = lines.index("END NETS")

component = re.compile(r"^    - (\S+) (\S+) ")
masters = {}
for number in range(components_start + 1, components_end):
    match = component.match(lines[number])
    if match:
        masters[match.group(1)] = (match.group(2), number)

# Each net's statement starts on a line of its own, and its connections, which may run over several lines, come
# before the first '+'
net_lines = {}
connections = {}
name = None
for number in range(nets_start + 1, nets_end):
    match = re.match(r"^    - (\S+) ", lines[number])
    if match:
        name = match.group(1)
        net_lines[name] = [number]
        connections[name] = []
        header = True
    elif name is None:
        continue
    else:
        net_lines[name].append(number)
    if header:
        text = lines[number].split(" + ")[0].split(";")[0]
        connections[name] += re.findall(r"\( (\S+) (\S+) \)", text)
        header = " + " not in lines[number] and not lines[number].lstrip().startswith("+") and ";" not in lines[number]
pin_net = {pin: net for net, pins in connections.items() for pin in pins}


def swap_master(name, master):
    old, number = masters[name]
    lines[number] = lines[number].replace(f"- {name} {old} ", f"- {name} {master} ", 1)


def scan_loads(net, seen=()):
    """SI pins of scan flops and D pins of latches on a net, looking through buffers and inverters."""
    found = []
    for instance, pin in connections[net]:
        master = masters.get(instance, ("PIN",))[0]
        if re.match(r"(BUF|INV|HB)", master) and pin == "A":
            out = pin_net.get((instance, "Y"))
            if out and out not in seen:
                found += scan_loads(out, seen + (net,))
        elif (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
            found.append((instance, pin))
    return found


def chain(number):
    """Flops of one chain in order, each with the net on its SI pin."""
    flops = []
    net = pin_net[("PIN", f"scan_in[{number}]")]
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            break
        instance, pin = loads[0]
        if masters[instance][0].startswith("DLL"):
            net = pin_net[(instance, "Q")]
            continue
        flops.append((instance, pin_net[(instance, "SI")]))
        net = pin_net.get((instance, "QN"))
        if net is None:
            break
    return flops


def drop_pin(instance, pin, net):
    token = f"( {instance} {pin} )"
    holding = [number for number in net_lines[net] if token in lines[number]]
    if not holding:
        sys.exit(f"layout_damage: {instance} {pin} is not on net {net}")
    lines[holding[0]] = re.sub(re.escape(token) + " ?", "", lines[holding[0]], count=1)
    connections[net].remove((instance, pin))
    del pin_net[(instance, pin)]


def move_pin(instance, pin, old, new):
    drop_pin(instance, pin, old)
    token = f"( {instance} {pin} )"
    first = net_lines[new][0]
    lines[first] = lines[first].replace(f"- {new} ", f"- {new} {token} ", 1)
    connections[new].append((instance, pin))
    pin_net[(instance, pin)] = new


def island_of(name):
    match = re.match(r"spare_(\d+)_[a-z0-9]+_\d+$", name)
    return match.group(1) if match else None


def chain_ahead(net, cells):
    """The chain net that feeds the first of the cells' flops in a row ending on net."""
    drivers = [instance for instance, pin in connections[net] if instance in cells and pin == "QN"]
    return chain_ahead(pin_net[(drivers[0], "SI")], cells) if drivers else net


if kind == "leaf":
    leaves = [name for name in masters if re.fullmatch(r"clkbuf_leaf_\d+_fabric_clk", name)]
    if not leaves:
        sys.exit("layout_damage: no fabric_clk leaf buffer")
    fanout = {name: len(connections[pin_net[(name, "Y")]]) - 1 for name in leaves}
    leaf = max(leaves, key=lambda name: fanout[name])
    swap_master(leaf, "BUFx2_ASAP7_75t_R")
    print(f"layout_damage: {leaf} ({masters[leaf][0]}, {fanout[leaf]} loads) is now a BUFx2_ASAP7_75t_R")

elif kind == "chains":
    donor, taker = chain(0), chain(1)
    moved = 4
    first = len(donor) // 2
    after = first + moved
    join = len(taker) // 2
    # Rotate three SI pins: the donor closes over the moved flops, and the taker opens to take them in
    donor_first, donor_first_net = donor[first]
    donor_after, donor_after_net = donor[after]
    taker_next, taker_next_net = taker[join]
    if len({donor_first_net, donor_after_net, taker_next_net}) < 3:
        sys.exit("layout_damage: the chosen flops share an SI net")
    move_pin(donor_after, "SI", donor_after_net, donor_first_net)
    move_pin(donor_first, "SI", donor_first_net, taker_next_net)
    move_pin(taker_next, "SI", taker_next_net, donor_after_net)
    print(f"layout_damage: chain 0 ({len(donor)} flops) hands {moved} flops, {donor_first} first, "
          f"to chain 1 ({len(taker)} flops)")

elif kind == "slvt":
    logic = [name for name, (master, _) in masters.items()
             if re.search(r"_ASAP7_75t_(R|L|SL)$", master) and not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    wanted = int(0.30 * len(logic)) - sum(masters[name][0].endswith("_SL") for name in logic)
    changed = 0
    for name in logic:
        if changed >= wanted:
            break
        if masters[name][0].endswith("_R"):
            swap_master(name, masters[name][0][:-1] + "SL")
            changed += 1
    print(f"layout_damage: {changed} of {len(logic)} logic cells moved from RVT to SLVT")

elif kind == "area":
    # widths of the two cells in the kit (um), times the 0.27 um row height
    grown = [name for name, (master, _) in masters.items() if re.fullmatch(r"INVx1_ASAP7_75t_(R|L|SL)", master)]
    for name in grown:
        swap_master(name, masters[name][0].replace("INVx1", "INVx3"))
    print(f"layout_damage: {len(grown)} INVx1 cells became INVx3, {len(grown) * (0.270 - 0.162) * 0.27:.1f} um2 more")

elif kind == "lead":
    buffers = sorted(name for name in masters if re.fullmatch(r"macro_clock_buffer_\d+", name))
    if not buffers:
        sys.exit("layout_damage: no register file clock buffer")
    swap_master(buffers[0], "HB4xp67_ASAP7_75t_R")
    print(f"layout_damage: {buffers[0]} ({masters[buffers[0]][0]}) is now an HB4xp67_ASAP7_75t_R")

elif kind == "branch":
    buffers = sorted(name for name in masters if re.fullmatch(r"macro_clock_buffer_\d+", name))
    if not buffers:
        sys.exit("layout_damage: no register file clock buffer")
    swap_master(buffers[0], "BUFx2_ASAP7_75t_R")
    print(f"layout_damage: {buffers[0]} ({masters[buffers[0]][0]}) is now a BUFx2_ASAP7_75t_R")

elif kind == "spare_island":
    islands = sorted({island_of(name) for name in masters} - {None})
    scan_islands = [island for island in islands
                    if masters[f"spare_{island}_flop_0"][0].startswith("SDF")]
    if not scan_islands:
        sys.exit("layout_damage: no island of scan spares")
    island = scan_islands[-1]
    cells = {name for name in masters if island_of(name) == island}

    # Each removed flop's chain successors move onto the net ahead of the island, so the chain closes over it
    for flop in sorted(name for name in cells if masters[name][0].startswith("SDF")):
        after = pin_net.get((flop, "QN"))
        for instance, pin in list(connections.get(after, [])):
            if instance not in cells:
                move_pin(instance, pin, after, chain_ahead(after, cells))

    touched = set()
    for net in list(connections):
        for instance, pin in list(connections[net]):
            if instance in cells:
                drop_pin(instance, pin, net)
                touched.add(net)
    emptied = sorted(net for net in touched if not connections[net])
    for net in emptied:
        for number in net_lines[net]:
            lines[number] = None
    for name in cells:
        lines[masters[name][1]] = None
    for start, removed in ((components_start, len(cells)), (nets_start, len(emptied))):
        count = int(lines[start].split()[1])
        lines[start] = lines[start].replace(str(count), str(count - removed), 1)
    print(f"layout_damage: spare_{island} removed, {len(cells)} cells and the {len(emptied)} nets that they alone used")

elif kind == "spare_open":
    gates = sorted(name for name in masters if island_of(name) is not None
                   and not re.match(r"spare_\d+_(flop|tielow|tiehigh)_", name))
    # A tie net is the one that a TIELO or TIEHI cell of the island drives
    tie_nets = {net for (instance, pin), net in pin_net.items()
                if instance in masters and re.match(r"TIE(LO|HI)x", masters[instance][0])}
    for gate in gates:
        tied = [(pin, net) for (instance, pin), net in pin_net.items() if instance == gate and net in tie_nets]
        if tied:
            pin, net = sorted(tied)[0]
            drop_pin(gate, pin, net)
            print(f"layout_damage: {gate} {pin} taken off {net}, so it floats")
            break
    else:
        sys.exit("layout_damage: no spare gate on a tie net")

else:
    sys.exit(f"layout_damage: unknown kind {kind}")

with open(output, "w") as handle:
    handle.write("\n".join(line for line in lines if line is not None))
