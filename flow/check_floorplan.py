"""Floorplan and scan targets, held against the flow settings and a placed database.

Run under OpenROAD's Python:
  openroad -python -exit flow/check_floorplan.py CONFIG NETLIST PLACED_ODB LIB...
"""

import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import SRAM_AREA_UM2, synthesis_figures  # noqa: E402

SRAM = 'RM_IHPSG13_1P_256x32_c2_bm_bist'
CHAINS = 8
AXI_CHAIN = 7
PIN_SIDES = [('fe_*', 'west'), ('rd_*', 'east'), ('trig_*', 'east'), ('s_axil_*', 'north'),
             ('clk_i', 'north'), ('axi_clk_i', 'north'), ('rst_ni', 'north'),
             ('axi_rst_ni', 'north'), ('scan_*', 'north'), ('test_mode_i', 'north')]
SIGNAL_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
ASYNC_PORTS = ('rst_ni', 'axi_rst_ni')

failures = []
rows = []


def check(name, ok, figure):
    rows.append((name, 'pass' if ok else 'FAIL', figure))
    if not ok:
        failures.append(name)


def read_config(path):
    text = open(path).read().replace('\\\n', ' ')
    settings = {}
    for line in text.splitlines():
        match = re.match(r'\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$', line)
        if match and not line.lstrip().startswith('#'):
            settings[match.group(1)] = match.group(2)
    return settings


def unit_paths(netlist, base):
    """Instance paths of a kept unit, spelled as the database spells them."""
    paths = []
    for line in open(netlist):
        match = re.match(r'\s*\\?(\S+)\s+\\?(\S+)\s*\($', line)
        if match and match.group(1).split('$')[0] == base:
            paths.append(match.group(2).replace('[', '\\[').replace(']', '\\]'))
    return sorted(paths)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, stop):
    """Follow a net back through buffers and inverters until stop() says so."""
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        if stop(net):
            return net
        source = driver(net)
        if source is None:
            return net
        master = source.getInst().getMaster().getName()
        if re.match(r'sg13g2_(buf|inv|dlygate4sd\d)_\d+$', master):
            net = source.getInst().findITerm('A').getNet()
        elif re.match(r'sg13g2_s?lgcp_1$', master) and stop.__name__ == 'is_clock_port':
            net = source.getInst().findITerm('CLK').getNet()
        else:
            return net
    return net


def is_clock_port(net):
    return any(bterm.getIoType() == 'INPUT' for bterm in net.getBTerms())


def clock_of(inst):
    net = inst.findITerm('CLK').getNet()
    if net is None:
        return None
    net = through_buffers(net, is_clock_port)
    ports = [bterm.getName() for bterm in net.getBTerms()]
    return ports[0] if ports else None


def main():
    config_path, netlist, placed = sys.argv[1:4]
    libs = sys.argv[4:]
    settings = read_config(config_path)

    # Flow settings
    check('routing layers Metal2 to Metal5',
          settings.get('MIN_ROUTING_LAYER') in ('Metal1', 'Metal2') and settings.get('MAX_ROUTING_LAYER') == 'Metal5',
          f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    core = [float(value) for value in settings.get('CORE_AREA', '0 0 0 0').split()]
    width, height = core[2] - core[0], core[3] - core[1]
    check('core aspect 1.6:1', height > 0 and abs(width / height - 1.6) < 0.02,
          f'{width:.2f} x {height:.2f} um, {width / height if height else 0:.3f}')
    figures = synthesis_figures(netlist, libs, 'caltrg', SRAM)
    utilization = 100.0 * (figures['logic_area'] + SRAM_AREA_UM2) / (width * height)
    check('utilization at start 53% +/- 2', abs(utilization - 53.0) <= 2.0,
          f"{utilization:.1f}% ({figures['logic_area']:.0f} um2 of logic and {SRAM_AREA_UM2:.0f} of SRAM)")

    # Database
    db = odb.dbDatabase.create()
    odb.read_db(db, placed)
    block = db.getChip().getBlock()
    tech = db.getTech()
    core_box = block.getCoreArea()
    core_um = [microns(block, value) for value in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())]
    die_box = block.getDieArea()
    die_um = [microns(block, value) for value in (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())]
    check('core as configured', all(abs(a - b) < 0.01 for a, b in zip(core_um, core)),
          ' '.join(f'{value:.2f}' for value in core_um))

    # Macros
    srams = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM}
    lanes = [[srams[name] for name in srams if name.startswith(path + '/')] for path in unit_paths(netlist, 'caltrg_lane')]
    readout = [sorted((srams[name] for name in srams if name.startswith(path + '/')), key=lambda inst: inst.getName())
               for path in unit_paths(netlist, 'caltrg_readout')]
    lanes = [group[0] for group in lanes if len(group) == 1]
    readout = readout[0] if len(readout) == 1 else []
    check('six SRAMs found by lane and readout', len(srams) == 6 and len(lanes) == 4 and len(readout) == 2,
          f'{len(srams)} SRAMs, {len(lanes)} lanes, {len(readout)} readout')
    expected = []
    if len(lanes) == 4 and len(readout) == 2:
        expected = [(lanes[0], 'MX', 'south'), (lanes[1], 'MX', 'south'), (lanes[2], 'R0', 'north'),
                    (lanes[3], 'R0', 'north'), (readout[0], 'MX', 'south'), (readout[1], 'R0', None)]
    boxes = {}
    for inst, orientation, edge in expected:
        box = inst.getBBox()
        x0, y0, x1, y1 = (microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        boxes[inst.getName()] = (x0, y0, x1, y1)
        on_edge = (edge == 'south' and abs(y0 - core_um[1]) < 0.01) or \
            (edge == 'north' and core_um[3] - y1 < 3.78) or edge is None
        check(f'SRAM {inst.getName()}', inst.getOrient() == orientation and on_edge and
              inst.getPlacementStatus() in ('FIRM', 'LOCKED', 'COVER') and
              x0 >= core_um[0] - 0.001 and x1 <= core_um[2] + 0.001 and y0 >= core_um[1] - 0.001 and
              y1 <= core_um[3] + 0.001 and round(box.xMin()) % 5 == 0 and round(box.yMin()) % 5 == 0,
              f'{inst.getOrient()} at ({x0:.2f}, {y0:.2f}), {inst.getPlacementStatus()}')
        halo = inst.getHalo()
        check(f'halo of {inst.getName()}', halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0,
              'none' if halo is None else f'{microns(block, halo.xMin()):.2f} um')
    if len(readout) == 2:
        lower, upper = boxes[readout[0].getName()], boxes[readout[1].getName()]
        channel = upper[1] - lower[3]
        check('readout SRAMs stacked in the south-east corner, channel about 90 um',
              abs(lower[2] - core_um[2]) < 0.5 and abs(upper[2] - core_um[2]) < 0.5 and 80 <= channel <= 100,
              f'channel {channel:.2f} um')
        hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
        open_channel = not any(
            microns(block, b.getBBox().yMax()) > lower[3] + 1 and microns(block, b.getBBox().yMin()) < upper[1] - 1 and
            microns(block, b.getBBox().xMax()) > lower[0] and microns(block, b.getBBox().xMin()) < lower[2]
            for b in hard)
        check('readout channel free of blockages', open_channel, f'{len(hard)} hard blockages in the block')
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0]) and
                min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]
    check('SRAMs do not overlap', not overlaps, f'{len(overlaps)} overlaps')
    narrow = []
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ax0, ay0, ax1, ay1 = boxes[a]
            bx0, by0, bx1, by1 = boxes[b]
            left, right = (boxes[a], boxes[b]) if ax0 < bx0 else (boxes[b], boxes[a])
            gap = right[0] - left[2]
            if 0 < gap < 60 and min(ay1, by1) > max(ay0, by0):
                covered = any(abs(microns(block, blk.getBBox().xMin()) - left[2]) < 0.01 and
                              abs(microns(block, blk.getBBox().xMax()) - right[0]) < 0.01 and not blk.isSoft()
                              for blk in block.getBlockages())
                narrow.append(covered)
    check('narrow channels between SRAMs blocked', all(narrow), f'{sum(narrow)} of {len(narrow)}')

    # Pins
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ('POWER', 'GROUND'):
            continue
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(bterm.getName(), pattern)), None)
        for pin in bterm.getBPins():
            box = pin.getBBox()
            x, y = microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)
            distances = {'west': x - die_um[0], 'east': die_um[2] - x, 'south': y - die_um[1], 'north': die_um[3] - y}
            actual = min(distances, key=distances.get)
            layers = {shape.getTechLayer().getName() for shape in pin.getBoxes()}
            if actual != side or not layers <= set(SIGNAL_LAYERS):
                wrong.append(f'{bterm.getName()} {actual} {sorted(layers)}')
    check('pin sides and layers', not wrong, f'{len(wrong)} wrong' + (f', first {wrong[0]}' if wrong else ''))
    east = {}
    for bterm in block.getBTerms():
        for prefix in ('rd_', 'trig_'):
            if bterm.getName().startswith(prefix):
                for pin in bterm.getBPins():
                    east.setdefault(prefix, []).append(microns(block, pin.getBBox().yMin()))
    readout_top = boxes[readout[1].getName()][3] if len(readout) == 2 else 0
    check('readout pins above the readout SRAMs, trigger pins above those',
          'rd_' in east and 'trig_' in east and min(east['rd_']) > readout_top and min(east['trig_']) > max(east['rd_']),
          f"readout {min(east.get('rd_', [0])):.1f} to {max(east.get('rd_', [0])):.1f} um, "
          f"trigger {min(east.get('trig_', [0])):.1f} to {max(east.get('trig_', [0])):.1f} um")

    # Supply layers
    top_metal2 = tech.findLayer('TopMetal2')
    on_top_metal2 = 0
    supply_pins = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer == top_metal2:
                    on_top_metal2 += 1
        for wire in [net.getWire()] if net.getWire() is not None else []:
            on_top_metal2 += sum(1 for shape in wire.getShapes() if shape.getTechLayer() == top_metal2)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == top_metal2:
                    on_top_metal2 += 1
                if bterm.getSigType() in ('POWER', 'GROUND'):
                    supply_pins.add(box.getTechLayer().getName())
    check('nothing on TopMetal2', on_top_metal2 == 0, f'{on_top_metal2} shapes')
    check('supply pins on TopMetal1', supply_pins == {'TopMetal1'}, ', '.join(sorted(supply_pins)) or 'none')

    # Scan chains
    # Spare flip-flops stay out of the chains by design, used or not
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().findMTerm('SCD') is not None and inst.getMaster().findMTerm('CLK') is not None
                  and not inst.getName().startswith('spare_')}
    chained = set()
    chain_rows = []
    mixed = 0
    for k in range(CHAINS):
        scan_out = block.findBTerm(f'scan_out_o[{k}]')
        net = scan_out.getNet() if scan_out else None
        flops = []
        while net is not None and len(flops) <= len(scan_flops):
            net = through_buffers(net, lambda n: any(i.getMTerm().getName() == 'Q' and i.getInst().getName() in scan_flops
                                                      for i in n.getITerms() if i.isOutputSignal()))
            source = driver(net) if net is not None else None
            if source is None or source.getInst().getName() not in scan_flops:
                break
            flops.append(source.getInst())
            net = source.getInst().findITerm('SCD').getNet()
        reaches_port = net is not None and any(bterm.getName() == f'scan_in_i[{k}]' for bterm in net.getBTerms())
        clocks = {clock_of(inst) for inst in flops}
        wanted = 'axi_clk_i' if k == AXI_CHAIN else 'clk_i'
        last = flops[0] if flops else None
        first_stage = False
        if last is not None:
            d_net = last.findITerm('D').getNet()
            d_net = through_buffers(d_net, lambda n: any(b.getName() in ASYNC_PORTS for b in n.getBTerms())) if d_net else None
            first_stage = d_net is not None and any(b.getName() in ASYNC_PORTS for b in d_net.getBTerms())
        ok = reaches_port and flops and clocks == {wanted} and not first_stage
        mixed += len(clocks) > 1
        chained.update(inst.getName() for inst in flops)
        chain_rows.append(f'{k}:{len(flops)}')
        check(f'scan chain {k} on {wanted}', ok,
              f"{len(flops)} flops, clocks {sorted(c or 'none' for c in clocks)}, "
              f"{'reaches' if reaches_port else 'does not reach'} scan_in_i[{k}]"
              + (', ends on a first stage' if first_stage else ''))
    check('every scan flop on a chain', len(chained) == len(scan_flops), f'{len(chained)} of {len(scan_flops)}')
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r'sg13g2_df', inst.getMaster().getName())]
    check('no flip-flop left without scan', not plain, f'{len(plain)} plain' + (f', first {plain[0]}' if plain else ''))
    scan_enable = block.findBTerm('scan_en_i')
    unreached = 0
    for inst in block.getInsts():
        sce = inst.findITerm('SCE')
        if sce is None or inst.getName().startswith('spare_'):
            continue
        net = sce.getNet()
        net = through_buffers(net, lambda n: any(b.getName() == 'scan_en_i' for b in n.getBTerms())) if net else None
        if net is None or not any(b.getName() == 'scan_en_i' for b in net.getBTerms()):
            unreached += 1
    check('scan_en_i drives every SCE', scan_enable is not None and unreached == 0, f'{unreached} not driven')

    width = max(len(row[0]) for row in rows)
    for name, verdict, figure in rows:
        print(f'{name:<{width}}  {verdict:<4}  {figure}')
    if failures:
        print(f'{len(failures)} floorplan or scan targets missed')
        sys.exit(1)
    print('floorplan and scan targets met')


main()
