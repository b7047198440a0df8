import argparse
import math
import re
from pathlib import Path

import numpy as np

LAYERS = ('M2', 'M3', 'M4', 'M5')
HORIZONTAL = {'M2': True, 'M3': False, 'M4': True, 'M5': False}
BLOCKED_BY_MACROS = {'M2', 'M3', 'M4'}
BUSES = (('address', ('addr_in',)), ('write data', ('wd_in',)), ('read data', ('rd_out',)),
         ('enables', ('we_in', 'ce_in')), ('clock', ('clk',)))
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')

# M5 signal wires keep 72 nm from a strap wider than 25 nm, so a track is lost
# when its 24 nm wire would come closer than that.
WIDE_SPACING = 72
M5_HALF_WIDTH = 12


def bus_of(pin):
    base = pin.split('[')[0]
    for bus, names in BUSES:
        if base in names:
            return bus
    return None


def short_name(macro):
    return [part for part in macro['name'].split('.') if part not in ('u_macro', 'u_memory')][-1]


def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            pins = {}
            for pin, pin_body in re.findall(r'^\s*PIN (\S+)\n(.*?)^\s*END \1', body, re.S | re.M):
                rect = re.search(r'RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)', pin_body)
                if rect and bus_of(pin):
                    pins[pin] = tuple(float(value) for value in rect.groups())
            macros[name] = {'size': (float(size.group(1)), float(size.group(2))), 'pins': pins}
    return macros


def route_points(text):
    text = re.sub(r'RECT\s*\([^)]*\)', '', text)
    points = []
    x = y = None
    for first, second in POINT.findall(text):
        x = x if first == '*' else int(first)
        y = y if second == '*' else int(second)
        points.append((x, y))
    return points


def read_def(path, lef):
    design = {'tracks': {}, 'macros': [], 'straps': [], 'rails': set(), 'connections': {}}
    segments = {layer: [] for layer in LAYERS}
    section = None
    net = -1
    header = False
    components = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] in ('COMPONENTS', 'SPECIALNETS', 'NETS'):
            section = None
            continue
        if words[0] in ('COMPONENTS', 'SPECIALNETS', 'NETS'):
            section = words[0]
            continue
        if words[0] == 'UNITS':
            design['units'] = int(words[3])
        elif words[0] == 'DIEAREA':
            values = [int(value) for value in re.findall(r'-?\d+', line)]
            design['die'] = tuple(values)
        elif words[0] == 'TRACKS':
            start, count, step, layer = int(words[2]), int(words[4]), int(words[6]), words[8]
            positions = design['tracks'].setdefault((layer, words[1]), set())
            positions.update(range(start, start + count * step, step))
        elif section == 'COMPONENTS':
            components.append(line.strip())
        elif section == 'SPECIALNETS':
            match = re.search(r'(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+) (.*)', line)
            if not match:
                continue
            layer, width, shape, rest = match.groups()
            points = route_points(rest)
            if layer == 'M5' and shape == 'STRIPE' and len(points) == 2 and points[0][0] == points[1][0]:
                design['straps'].append((points[0][0], int(width)))
            elif layer == 'M2' and shape == 'FOLLOWPIN' and points:
                design['rails'].add(points[0][1])
        elif section == 'NETS':
            if words[0] == '-':
                net += 1
                header = True
            match = re.search(r'(?:\+ ROUTED|NEW) (M\d+)\b(.*)', line)
            if match:
                header = False
                layer = match.group(1)
                if layer in segments:
                    points = route_points(match.group(2))
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        segments[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), net))
            elif header:
                for instance, pin in CONNECTION.findall(line.split(' + ')[0]):
                    design['connections'].setdefault(instance, {})[pin] = net
    for component in ' '.join(components).split(';'):
        match = re.search(r'- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', component)
        if match and match.group(2) in lef:
            name, master, x, y, orient = match.groups()
            design['macros'].append({'name': name, 'master': master, 'x': int(x), 'y': int(y), 'orient': orient})
    design['segments'] = {layer: np.array(rows, dtype=np.int64).reshape(-1, 5) for layer, rows in segments.items()}
    return design


def place_macros(design, lef):
    units = design['units']
    for macro in design['macros']:
        width, height = (round(value * units) for value in lef[macro['master']]['size'])
        macro['box'] = (macro['x'], macro['y'], macro['x'] + width, macro['y'] + height)
        mirror_x = macro['orient'] in ('FN', 'S')
        mirror_y = macro['orient'] in ('FS', 'S')
        pins = {}
        for pin, (x1, y1, x2, y2) in lef[macro['master']]['pins'].items():
            x = (x1 + x2) / 2 * units
            y = (y1 + y2) / 2 * units
            pins[pin] = (macro['x'] + (width - x if mirror_x else x), macro['y'] + (height - y if mirror_y else y))
        macro['pins'] = pins
        middle = sum(x for x, _ in pins.values()) / len(pins)
        west, east = macro['box'][0], macro['box'][2]
        macro['faces'] = 'west' if middle - west < east - middle else 'east'
        macro['edge'] = west if macro['faces'] == 'west' else east


def columns_and_channels(design):
    columns = []
    for macro in sorted(design['macros'], key=lambda item: item['box'][0]):
        x1, y1, x2, y2 = macro['box']
        if columns and x1 < columns[-1]['x2']:
            column = columns[-1]
            column['x2'] = max(column['x2'], x2)
            column['bottom'] = min(column['bottom'], y1)
            column['macros'].append(macro)
        else:
            columns.append({'x1': x1, 'x2': x2, 'bottom': y1, 'macros': [macro]})
    for index, column in enumerate(columns):
        column['name'] = chr(ord('A') + index)
        for macro in column['macros']:
            macro['column'] = column['name']
    channels = []
    for west, east in zip(columns, columns[1:]):
        if east['x1'] - west['x2'] > design['units']:
            channels.append({'name': str(len(channels) + 1), 'x1': west['x2'], 'x2': east['x1'],
                             'west': west['name'], 'east': east['name']})
    for macro in design['macros']:
        side = 'west' if macro['faces'] == 'east' else 'east'
        facing = [channel for channel in channels if channel[side] == macro['column']]
        macro['channel'] = facing[0]['name'] if facing else None
    return columns, channels


def track_positions(design, layer):
    axis = 'Y' if HORIZONTAL[layer] else 'X'
    positions = np.array(sorted(design['tracks'][(layer, axis)]), dtype=np.int64)
    if layer == 'M2':
        positions = positions[~np.isin(positions, list(design['rails']))]
    if layer == 'M5':
        free = np.ones(len(positions), dtype=bool)
        for x, width in design['straps']:
            reach = width // 2 + WIDE_SPACING + M5_HALF_WIDTH
            free &= np.abs(positions - x) >= reach
        positions = positions[free]
    return positions


def crossings(segments, horizontal, cut, low, high):
    if horizontal:
        mask = (segments[:, 1] == segments[:, 3]) & (segments[:, 0] < cut) & (segments[:, 2] > cut)
        mask &= (segments[:, 1] >= low) & (segments[:, 1] <= high)
        return segments[mask][:, 1], segments[mask][:, 4]
    mask = (segments[:, 0] == segments[:, 2]) & (segments[:, 1] < cut) & (segments[:, 3] > cut)
    mask &= (segments[:, 0] >= low) & (segments[:, 0] <= high)
    return segments[mask][:, 0], segments[mask][:, 4]


def channel_demand(design, channels, step):
    units = design['units']
    tracks = {layer: track_positions(design, layer) for layer in ('M3', 'M5')}
    all_m5 = np.array(sorted(design['tracks'][('M5', 'X')]))
    rows = []
    for channel in channels:
        x1, x2 = channel['x1'], channel['x2']
        available = {layer: int(np.sum((tracks[layer] >= x1) & (tracks[layer] <= x2))) for layer in tracks}
        straps = int(np.sum((all_m5 >= x1) & (all_m5 <= x2))) - available['M5']
        for cut in range(step, design['die'][3], step):
            used = {}
            nets = set()
            for layer in ('M3', 'M5'):
                positions, owners = crossings(design['segments'][layer], False, cut, x1, x2)
                used[layer] = len(set(positions.tolist()))
                nets.update(owners.tolist())
            rows.append({'channel': channel['name'], 'y': cut / units, 'nets': len(nets), 'm5 straps': straps,
                         **{f'{layer} used': used[layer] for layer in used},
                         **{f'{layer} available': available[layer] for layer in available}})
    return rows


def corridor_demand(design, columns, step):
    units = design['units']
    tracks = {layer: track_positions(design, layer) for layer in ('M2', 'M4')}
    rows = []
    for column in columns:
        available = {layer: int(np.sum(tracks[layer] < column['bottom'])) for layer in tracks}
        cut = column['x1'] + step // 2
        while cut < column['x2']:
            used = {}
            nets = set()
            for layer in ('M2', 'M4'):
                positions, owners = crossings(design['segments'][layer], True, cut, 0, column['bottom'])
                used[layer] = len(set(positions.tolist()))
                nets.update(owners.tolist())
            rows.append({'column': column['name'], 'x': cut / units, 'below': column['bottom'] / units,
                         'nets': len(nets), **{f'{layer} used': used[layer] for layer in used},
                         **{f'{layer} available': available[layer] for layer in available}})
            cut += step
    return rows


def pin_escapes(design, macro, pins, reach):
    units = design['units']
    low = min(y for _, y in pins) - 0.1 * units
    high = max(y for _, y in pins) + 0.1 * units
    cut = macro['edge'] + (reach if macro['faces'] == 'east' else -reach)
    used = 0
    for layer in ('M2', 'M4'):
        positions, _ = crossings(design['segments'][layer], True, cut, low, high)
        used += len(set(positions.tolist()))
    m4 = track_positions(design, 'M4')
    return used, int(np.sum((m4 >= low) & (m4 <= high))), low / units, high / units


def macro_pins(design, lef, reach):
    rows = []
    units = design['units']
    for macro in sorted(design['macros'], key=lambda item: (item['column'], -item['box'][1])):
        connected = design['connections'].get(macro['name'], {})
        for bus, _ in BUSES:
            pins = [(pin, place) for pin, place in macro['pins'].items() if bus_of(pin) == bus]
            linked = [place for pin, place in pins if pin in connected]
            if not linked:
                rows.append({'macro': macro['name'], 'bus': bus, 'pins': 0, 'of': len(pins)})
                continue
            used, m4, low, high = pin_escapes(design, macro, linked, reach)
            rows.append({'macro': macro['name'], 'master': macro['master'], 'column': macro['column'],
                         'faces': macro['faces'], 'channel': macro['channel'], 'bus': bus, 'pins': len(linked),
                         'of': len(pins), 'low': low, 'high': high, 'escape used': used, 'm4 tracks': m4,
                         'edge': macro['edge'] / units})
    return rows


def add_length(grid, bins, segment, horizontal, units):
    x1, y1, x2, y2 = segment
    fixed, low, high = (y1, x1, x2) if horizontal else (x1, y1, y2)
    fixed = min(int(fixed // bins), grid.shape[0 if horizontal else 1] - 1)
    last = grid.shape[1 if horizontal else 0] - 1
    for index in range(int(low // bins), int(high // bins) + 1):
        length = min(high, (index + 1) * bins) - max(low, index * bins)
        if length <= 0:
            continue
        if horizontal:
            grid[fixed, min(index, last)] += length / units
        else:
            grid[min(index, last), fixed] += length / units

def usage_maps(design, bins):
    units = design['units']
    die_width, die_height = design['die'][2], design['die'][3]
    columns = math.ceil(die_width / bins)
    rows = math.ceil(die_height / bins)
    edges_x = np.minimum(np.arange(columns + 1) * bins, die_width)
    edges_y = np.minimum(np.arange(rows + 1) * bins, die_height)
    size_x = np.diff(edges_x) / units
    size_y = np.diff(edges_y) / units
    covered = np.zeros((rows, columns))
    for macro in design['macros']:
        x1, y1, x2, y2 = macro['box']
        overlap_x = np.clip(np.minimum(edges_x[1:], x2) - np.maximum(edges_x[:-1], x1), 0, None) / units
        overlap_y = np.clip(np.minimum(edges_y[1:], y2) - np.maximum(edges_y[:-1], y1), 0, None) / units
        covered += np.outer(overlap_y, overlap_x)
    open_share = 1 - np.clip(covered / np.outer(size_y, size_x), 0, 1)
    used = {}
    capacity = {}
    for layer in LAYERS:
        horizontal = HORIZONTAL[layer]
        grid = np.zeros((rows, columns))
        for segment in design['segments'][layer][:, :4]:
            if (segment[1] == segment[3]) == horizontal and (segment[0] != segment[2] or segment[1] != segment[3]):
                add_length(grid, bins, segment, horizontal, units)
        tracks = track_positions(design, layer)
        if horizontal:
            count = np.histogram(tracks, bins=edges_y)[0]
            supply = np.outer(count, size_x)
        else:
            count = np.histogram(tracks, bins=edges_x)[0]
            supply = np.outer(size_y, count)
        if layer in BLOCKED_BY_MACROS:
            supply = supply * open_share
        used[layer] = grid
        capacity[layer] = supply
    used['all'] = sum(used[layer] for layer in LAYERS)
    capacity['all'] = sum(capacity[layer] for layer in LAYERS)
    share = {}
    for layer in used:
        share[layer] = np.divide(used[layer], capacity[layer], out=np.zeros_like(used[layer]),
                                 where=capacity[layer] > 0.05 * bins / units)
    return used, capacity, share


def region_masks(design, columns, channels, bins, shape):
    centres_x = (np.arange(shape[1]) + 0.5) * bins
    centres_y = (np.arange(shape[0]) + 0.5) * bins
    grid_x, grid_y = np.meshgrid(centres_x, centres_y)
    regions = {}
    for channel in channels:
        regions[f'channel {channel["name"]}'] = (grid_x >= channel['x1']) & (grid_x < channel['x2'])
    under = np.zeros(shape, dtype=bool)
    for column in columns:
        under |= (grid_x >= column['x1']) & (grid_x < column['x2']) & (grid_y < column['bottom'])
    regions['corridor under the columns'] = under
    over = np.zeros(shape, dtype=bool)
    for macro in design['macros']:
        x1, y1, x2, y2 = macro['box']
        over |= (grid_x >= x1) & (grid_x < x2) & (grid_y >= y1) & (grid_y < y2)
    regions['over the macros'] = over
    return regions


COLOURS = ('#ffffff', '#fff5c0', '#ffe680', '#ffcc4d', '#ffa64d', '#ff7f3f', '#f0502e', '#d42a24', '#a8141c', '#6e0a14')
LIMITS = (0.0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9)


def colour(value):
    for limit, shade in zip(reversed(LIMITS), reversed(COLOURS)):
        if value > limit:
            return shade
    return COLOURS[0]


def outline(x, y, width, height, stroke=0.8):
    corners = ((x, y), (x + width, y), (x + width, y + height), (x, y + height), (x, y))
    return [f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" stroke="black" stroke-width="{stroke}"/>'
            for (x1, y1), (x2, y2) in zip(corners, corners[1:])]


def picture(design, columns, channels, share, used, capacity, title, path, scale):
    units = design['units']
    die_width, die_height = design['die'][2] / units, design['die'][3] / units
    panels = ('M2', 'M3', 'M4', 'M5', 'all')
    names = {'M2': 'M2, horizontal', 'M3': 'M3, vertical', 'M4': 'M4, horizontal', 'M5': 'M5, vertical',
             'all': 'M2 to M5'}
    gap = 14
    top = 44
    panel_width = die_width * scale
    panel_height = die_height * scale
    width = len(panels) * (panel_width + gap) + gap
    height = top + panel_height + 48
    bins = share['all'].shape
    cell = 2.0 * scale
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
             'font-family="DejaVu Sans" font-size="11">',
             f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white"/>',
             f'<text x="{gap}" y="16" font-size="13">{title}</text>']
    for index, layer in enumerate(panels):
        left = gap + index * (panel_width + gap)
        total = 100 * used[layer].sum() / capacity[layer].sum()
        lines.append(f'<text x="{left}" y="{top - 8}">{names[layer]}: {total:.1f}% of the open tracks</text>')
        for row in range(bins[0]):
            for column in range(bins[1]):
                value = share[layer][row, column]
                if value <= 0.0:
                    continue
                x = left + column * cell
                y = top + panel_height - (row + 1) * cell
                lines.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{cell:.1f}" height="{cell:.1f}" '
                             f'fill="{colour(value)}"/>')
        # ImageMagick draws no stroke around an unfilled shape, so outlines are lines
        for macro in design['macros']:
            x1, y1, x2, y2 = (value / units * scale for value in macro['box'])
            if layer in BLOCKED_BY_MACROS:
                lines.append(f'<rect x="{left + x1:.1f}" y="{top + panel_height - y2:.1f}" width="{x2 - x1:.1f}" '
                             f'height="{y2 - y1:.1f}" fill="#d0d0d0"/>')
            lines += outline(left + x1, top + panel_height - y2, x2 - x1, y2 - y1)
        lines += outline(left, top, panel_width, panel_height, 1.0)
        for name, x1, x2 in ([(column['name'], column['x1'], column['x2']) for column in columns]
                             + [(channel['name'], channel['x1'], channel['x2']) for channel in channels]):
            middle = left + (x1 + x2) / 2 / units * scale
            lines.append(f'<text x="{middle:.1f}" y="{top + panel_height + 13:.1f}" text-anchor="middle">{name}</text>')
    legend = top + panel_height + 24
    lines.append(f'<text x="{gap}" y="{legend + 11}">track use in 2 um bins:</text>')
    for index, (limit, shade) in enumerate(zip(LIMITS, COLOURS)):
        x = gap + 150 + index * 62 + (20 if index else 0)
        lines.append(f'<rect x="{x}" y="{legend}" width="14" height="14" fill="{shade}" stroke="#888"/>')
        label = 'under 10%' if index == 0 else f'{100 * limit:.0f}%+'
        lines.append(f'<text x="{x + 18}" y="{legend + 11}">{label}</text>')
    lines.append(f'<text x="{gap + 170 + len(LIMITS) * 62}" y="{legend + 11}">grey: macros (M2 to M4 blocked)</text>')
    lines.append('</svg>')
    Path(path).write_text('\n'.join(lines) + '\n')


def write_table(path, header, rows):
    with open(path, 'w') as out:
        out.write(header + '\n')
        for row in rows:
            out.write(row + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='macro LEF, once a file')
    parser.add_argument('--out', required=True)
    parser.add_argument('--title', default='routed track use')
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per um')
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_file, lef)
    if not design['macros']:
        raise SystemExit(f'no macro of the LEF files placed in {args.def_file}')
    for layer in LAYERS:
        if not len(design['segments'][layer]):
            raise SystemExit(f'no routed {layer} wire in {args.def_file}')
    if not design['straps'] or not design['rails']:
        raise SystemExit(f'no M5 straps or M2 rails in {args.def_file}')
    units = design['units']
    place_macros(design, lef)
    columns, channels = columns_and_channels(design)
    if len(channels) < 1:
        raise SystemExit('no logic channel between the macro columns')
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # track demand across each channel
    demand = channel_demand(design, channels, 5 * units)
    lines = []
    for row in demand:
        lines.append(f'{row["channel"]:>7} {row["y"]:7.1f} {row["M3 used"]:6d} {row["M3 available"]:6d} '
                     f'{100 * row["M3 used"] / row["M3 available"]:6.1f} {row["M5 used"]:6d} '
                     f'{row["M5 available"]:6d} {100 * row["M5 used"] / row["M5 available"]:6.1f} '
                     f'{100 * (row["M3 used"] + row["M5 used"]) / (row["M3 available"] + row["M5 available"]):6.1f} '
                     f'{row["nets"]:6d}')
    for channel in channels:
        rows = [row for row in demand if row['channel'] == channel['name']]
        peak_m3 = max(rows, key=lambda row: row['M3 used'])
        peak_m5 = max(rows, key=lambda row: row['M5 used'])
        peak_both = max(rows, key=lambda row: row['M3 used'] + row['M5 used'])
        both = peak_both['M3 used'] + peak_both['M5 used']
        room = peak_both['M3 available'] + peak_both['M5 available']
        lines.append(f'channel {channel["name"]} x {channel["x1"] / units:.3f} to {channel["x2"] / units:.3f} um: '
                     f'M3 at most {peak_m3["M3 used"]} of {peak_m3["M3 available"]} '
                     f'({100 * peak_m3["M3 used"] / peak_m3["M3 available"]:.1f}%) at y {peak_m3["y"]:.0f} um, '
                     f'M5 at most {peak_m5["M5 used"]} of {peak_m5["M5 available"]} '
                     f'({100 * peak_m5["M5 used"] / peak_m5["M5 available"]:.1f}%) at y {peak_m5["y"]:.0f} um, '
                     f'{peak_m5["m5 straps"]} M5 tracks under straps, M3 and M5 together at most {both} of {room} '
                     f'({100 * both / room:.1f}%) at y {peak_both["y"]:.0f} um')
    write_table(out / 'channels.txt', 'channel   y um  M3used  M3 of     M3%  M5used  M5 of     M5%  both%   nets', lines)

    # track demand across the corridor under each column
    corridor = corridor_demand(design, columns, 2 * units)
    lines = []
    for row in corridor:
        lines.append(f'{row["column"]:>6} {row["x"]:7.1f} {row["below"]:7.2f} {row["M2 used"]:6d} '
                     f'{row["M2 available"]:6d} {row["M4 used"]:6d} {row["M4 available"]:6d} {row["nets"]:6d}')
    for column in columns:
        rows = [row for row in corridor if row['column'] == column['name']]
        peak = max(rows, key=lambda row: row['nets'])
        names = ', '.join(short_name(macro) for macro in sorted(column['macros'], key=lambda item: -item['box'][3]))
        lines.append(f'column {column["name"]} ({names}) x {column["x1"] / units:.3f} to {column["x2"] / units:.3f}, '
                     f'corridor below {column["bottom"] / units:.3f} um: {min(row["nets"] for row in rows)} to '
                     f'{peak["nets"]} nets, at most M2 {peak["M2 used"]} of {peak["M2 available"]}, '
                     f'M4 {peak["M4 used"]} of {peak["M4 available"]} at x {peak["x"]:.1f} um')
    write_table(out / 'corridor.txt', 'column   x um  below  M2used  M2 of  M4used  M4 of   nets', lines)

    # macro pins by bus and the channel that they face
    pins = macro_pins(design, lef, round(0.5 * units))
    lines = []
    for row in pins:
        if not row['pins']:
            lines.append(f'{row["macro"]:32} {row["bus"]:11} 0 of {row["of"]} connected')
            continue
        lines.append(f'{row["macro"]:32} {row["master"]:16} {row["column"]:>3} {row["faces"]:>5} '
                     f'{row["channel"] or "none":>7} {row["bus"]:11} {row["pins"]:4d} {row["of"]:4d} '
                     f'{row["edge"]:8.3f} {row["low"]:8.2f} {row["high"]:8.2f} {row["escape used"]:6d} '
                     f'{row["m4 tracks"]:6d}')
    for channel in channels:
        facing = [row for row in pins if row['pins'] and row['channel'] == channel['name']]
        by_bus = {bus: sum(row['pins'] for row in facing if row['bus'] == bus) for bus, _ in BUSES}
        lines.append(f'channel {channel["name"]}: {sum(by_bus.values())} macro signal pins face it, '
                     + ', '.join(f'{count} {bus}' for bus, count in by_bus.items()))
    write_table(out / 'pins.txt', 'escapes: M2 and M4 wires across a line 0.5 um off the pin edge, over the span of the '
                'bus\nmacro                            master           col faces channel bus         '
                'pins   of  edge um   low um  high um escapes M4 tracks', lines)

    # congestion picture and its figures by region
    bins = 2 * units
    used, capacity, share = usage_maps(design, bins)
    regions = region_masks(design, columns, channels, bins, share['all'].shape)
    lines = []
    for name, mask in regions.items():
        cells = []
        for layer in ('M5',) if name == 'over the macros' else ('M2', 'M3', 'M4', 'M5', 'all'):
            total = 100 * used[layer][mask].sum() / max(capacity[layer][mask].sum(), 1e-9)
            peak = 100 * share[layer][mask].max()
            cells.append(f'{layer} {total:5.1f}% (bin peak {peak:5.1f}%)')
        lines.append(f'{name:27} ' + '  '.join(cells))
    for layer in ('M2', 'M3', 'M4', 'M5', 'all'):
        row, column = np.unravel_index(np.argmax(share[layer]), share[layer].shape)
        layers = ', '.join(f'{other} {100 * share[other][row, column]:.0f}%' for other in LAYERS)
        lines.append(f'fullest {layer} bin ({column * 2}, {row * 2}) to ({column * 2 + 2}, {row * 2 + 2}) um: '
                     f'{100 * share[layer][row, column]:.1f}% ({layers})')

    # use across each channel's width, over the height of the columns
    low = max(column['bottom'] for column in columns) // bins + 1
    for channel in channels:
        first = channel['x1'] // bins
        last = min((channel['x2'] - 1) // bins, share['all'].shape[1] - 1)
        lines.append(f'channel {channel["name"]} across its width, y {low * 2} um up, 2 um columns from '
                     f'{first * 2} to {last * 2 + 2} um:')
        for layer in LAYERS:
            total = used[layer][low:, first:last + 1].sum(axis=0)
            supply = capacity[layer][low:, first:last + 1].sum(axis=0)
            lines.append(f'  {layer} ' + ' '.join(f'{100 * value / room:5.1f}' if room > 0 else '    -'
                                                  for value, room in zip(total, supply)))
    write_table(out / 'regions.txt', 'routed track use, wire length over open track length in 2 um bins', lines)
    picture(design, columns, channels, share, used, capacity, args.title, out / 'compact_diagnosis.svg', args.scale)


if __name__ == '__main__':
    main()
