import argparse
import json
import re
import sys
from pathlib import Path

# master name patterns, first match wins
CELL_TYPES = (
    ('macros', re.compile(r'^(fakeram|merino_slice)')),
    ('fill and decap', re.compile(r'^(DECAP|FILLER)')),
    ('taps and row ends', re.compile(r'^TAPCELL')),
    ('flops', re.compile(r'^(SDF|DFF|ASYNC_DFF|DHL|DLL)')),
    ('clock gates', re.compile(r'^ICG')),
    ('buffers and inverters', re.compile(r'^(BUF|INV|CKINV|HB)')),
    ('logic', re.compile(r'.')),
)
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')
CONGESTION_ROW = re.compile(r'^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)')
FLAT_SLACK = re.compile(r'^(setup|hold)\s+(slow|fast)\s+(-?[\d.]+) ps')
FLAT_TNS = re.compile(r'^tns (max|min)\s+(-?[\d.]+)')


def read_report(path):
    if path == '-' or not Path(path).is_file():
        return None
    return json.loads(Path(path).read_text())


def read_def(path):
    counts = {name: 0 for name, _ in CELL_TYPES}
    spares = {'gates': 0, 'ties': 0, 'clusters': set()}
    hold_buffers = 0
    width = height = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                width, height = numbers[2] - numbers[0], numbers[3] - numbers[1]
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                instance, master = match.groups()
                if instance.startswith('spare_'):
                    spares['ties' if master.startswith('TIE') else 'gates'] += 1
                    spares['clusters'].add(instance.rsplit('_', 1)[0])
                    continue
                for name, pattern in CELL_TYPES:
                    if pattern.match(master):
                        counts[name] += 1
                        break
                if re.match(r'hold\d+$', instance):
                    hold_buffers += 1
    return {'counts': counts, 'spares': spares, 'hold_buffers': hold_buffers, 'width': width, 'height': height}


def read_route_log(path):
    if path == '-' or not Path(path).is_file():
        return None
    lines = Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if 'Final congestion report' in line), None)
    if start is None:
        return None
    layers = {}
    for line in lines[start + 1:]:
        match = CONGESTION_ROW.match(line)
        if match:
            layer, resource, demand, usage, overflow = match.groups()
            layers[layer] = {'usage': float(usage), 'overflow': int(overflow)}
            if layer == 'Total':
                break
    return {
        'final_tracks': layers['Total']['overflow'],
        'usage': layers['Total']['usage'],
    }


def read_flat(path):
    if path == '-' or not Path(path).is_file():
        return None
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = FLAT_SLACK.match(line)
        if match:
            figures[match.group(1) + '_' + match.group(2)] = float(match.group(3))
        match = FLAT_TNS.match(line)
        if match:
            figures['tns_' + match.group(1)] = float(match.group(2))
    return figures


def read_spare_summary(path):
    if path == '-' or not Path(path).is_file():
        return None
    match = re.search(r'(\d+) gates and (\d+) tie cells in (\d+) clusters', Path(path).read_text())
    return tuple(int(value) for value in match.groups()) if match else None


def read_clock(path, view, corner, sinks):
    if path == '-' or not Path(path).is_file():
        return None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) > 8 and fields[1:4] == [view, corner, sinks]:
            return {'mean': float(fields[6]), 'max': float(fields[7]), 'skew': float(fields[8])}
    return None


def figure(report, key, scale=1.0):
    if report is None or report['figures'].get(key) is None:
        return None
    return report['figures'][key] * scale


def text(value, digits=0):
    if value is None:
        return 'missing'
    if isinstance(value, str):
        return value
    return f'{value:,.{digits}f}'


def change(standard, compact, digits=0, relative=False):
    if not isinstance(standard, (int, float)) or not isinstance(compact, (int, float)):
        return ''
    difference = compact - standard
    result = f'{difference:+,.{digits}f}'
    if relative and standard:
        result += f' ({100.0 * difference / standard:+.1f}%)'
    return result


def table(rows):
    header = ('figure', 'release 1.3', 'compact', 'change')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--names', nargs=4, required=True,
                        metavar=('STANDARD_BASE', 'STANDARD_GHZ', 'COMPACT_BASE', 'COMPACT_GHZ'))
    parser.add_argument('--reports', nargs=4, required=True, metavar='REPORT_JSON')
    parser.add_argument('--defs', nargs=2, required=True, metavar=('STANDARD', 'COMPACT'))
    parser.add_argument('--route-logs', nargs=2, required=True, metavar=('STANDARD', 'COMPACT'))
    parser.add_argument('--spare-summaries', nargs=2, default=('-', '-'), metavar=('STANDARD', 'COMPACT'))
    parser.add_argument('--flat', nargs=4, metavar='FLAT_SUMMARY')
    parser.add_argument('--clocks', nargs=2, metavar=('STANDARD', 'COMPACT'))
    arguments = parser.parse_args()

    standard_base, standard_ghz, compact_base, compact_ghz = (read_report(path) for path in arguments.reports)
    standard_def, compact_def = (read_def(path) for path in arguments.defs)
    standard_route, compact_route = (read_route_log(path) for path in arguments.route_logs)
    names = arguments.names
    rows = []

    def add(label, standard, compact, digits=0, relative=False):
        rows.append((label, text(standard, digits), text(compact, digits), change(standard, compact, digits, relative)))

    # runs and outline
    rows.append(('runs, 1,040 and 1,000 ps', f'{names[0]}, {names[1]}', f'{names[2]}, {names[3]}', ''))
    for label, pair in (('verdict, 1,040 ps', (standard_base, compact_base)),
                        ('verdict, 1,000 ps', (standard_ghz, compact_ghz))):
        rows.append((label,) + tuple(report['verdict'] if report else 'missing' for report in pair) + ('',))
    add('die width (um)', standard_def['width'] / 1000, compact_def['width'] / 1000, 3)
    add('die height (um)', standard_def['height'] / 1000, compact_def['height'] / 1000, 3)
    add('die area (um2)', standard_def['width'] * standard_def['height'] / 1e6,
        compact_def['width'] * compact_def['height'] / 1e6, 1, True)
    add('utilization (%)', figure(standard_base, 'utilisation_pct'), figure(compact_base, 'utilisation_pct'), 1)
    add('cell area (um2)', figure(standard_base, 'cell_area_um2'), figure(compact_base, 'cell_area_um2'), 1, True)

    # cells by type
    for name, _ in CELL_TYPES:
        add(f'cells, {name}', standard_def['counts'][name], compact_def['counts'][name], 0)
        if name == 'buffers and inverters':
            add('of which hold buffers', standard_def['hold_buffers'], compact_def['hold_buffers'])
    for key in ('gates', 'ties'):
        add(f'spare {key}', standard_def['spares'][key], compact_def['spares'][key])
    add('spare clusters', len(standard_def['spares']['clusters']), len(compact_def['spares']['clusters']))
    for path, layout in zip(arguments.spare_summaries, (standard_def, compact_def)):
        summary = read_spare_summary(path)
        found = (layout['spares']['gates'], layout['spares']['ties'], len(layout['spares']['clusters']))
        if summary is not None and summary != found:
            sys.exit(f'{path}: spare summary {summary} differs from the layout {found}')

    # wires
    layers = [f'M{index}' for index in range(1, 10)
              if any(figure(report, f'wire_length_M{index}_um') for report in (standard_base, compact_base))]
    for layer in layers:
        key = f'wire_length_{layer}_um'
        add(f'wire, {layer} (um)', figure(standard_base, key), figure(compact_base, key), 0, True)
    add('wire, all layers (um)', figure(standard_base, 'wire_length_um'),
        figure(compact_base, 'wire_length_um'), 0, True)
    add('vias', figure(standard_base, 'vias'), figure(compact_base, 'vias'), 0, True)

    # global route
    add('final overflow (tracks)', standard_route and standard_route['final_tracks'],
        compact_route and compact_route['final_tracks'])
    add('global route usage (%)', standard_route and standard_route['usage'],
        compact_route and compact_route['usage'], 2)

    # timing, power and clock
    for period, standard, compact in (('1,040 ps', standard_base, compact_base),
                                      ('1,000 ps', standard_ghz, compact_ghz)):
        add(f'setup, SS, {period} (ps)', figure(standard, 'setup_slack_ns', 1000),
            figure(compact, 'setup_slack_ns', 1000), 1)
        add(f'hold, {period} (ps)', figure(standard, 'hold_slack_ns', 1000), figure(compact, 'hold_slack_ns', 1000), 1)
    if arguments.flat:
        flats = [read_flat(path) for path in arguments.flat]
        for period, standard, compact in (('1,040 ps', flats[0], flats[2]), ('1,000 ps', flats[1], flats[3])):
            for label, key in (('flat setup, SS', 'setup_slow'), ('flat hold, FF', 'hold_fast'),
                               ('flat setup TNS', 'tns_max')):
                add(f'{label}, {period} (ps)', standard and standard.get(key), compact and compact.get(key), 1)
    for period, standard, compact in (('1,040 ps', standard_base, compact_base),
                                      ('1,000 ps', standard_ghz, compact_ghz)):
        add(f'IR drop, {period} (%)', figure(standard, 'ir_drop_pct'), figure(compact, 'ir_drop_pct'), 2)
        add(f'power, TT, {period} (mW)', figure(standard, 'power_mw'), figure(compact, 'power_mw'), 1, True)
    add('clock arrival, SS (ps)', figure(standard_base, 'clock_latency_ns', 1000),
        figure(compact_base, 'clock_latency_ns', 1000), 1)
    add('clock skew (ps)', figure(standard_base, 'clock_skew_ns', 1000), figure(compact_base, 'clock_skew_ns', 1000), 1)
    if arguments.clocks:
        standard, compact = (read_clock(path, 'flat', 'SS', 'flops+srams') for path in arguments.clocks)
        add('flat clock arrival, SS, mean (ps)', standard and standard['mean'], compact and compact['mean'], 1)
        add('flat clock skew, SS (ps)', standard and standard['skew'], compact and compact['skew'], 1)

    print(table(rows))


if __name__ == '__main__':
    main()
