"""List the GDS layers whose shapes differ between two layouts of one design.

Cells are compared by name, each with its own shapes and its placed children,
so a moved, added or removed instance counts against every layer in the
child's hierarchy. Metal and via layers of the routing may differ; any other
layer is a base layer, and a difference there fails the report.
"""
import argparse
import collections
import sys

import klayout.db as db

# ASAP7 routing layers, as the kit's KLayout technology maps them
METALS = {19: 'M1', 20: 'M2', 30: 'M3', 40: 'M4', 50: 'M5', 60: 'M6', 70: 'M7', 80: 'M8', 90: 'M9'}
VIAS = {21: 'V1', 25: 'V2', 35: 'V3', 45: 'V4', 55: 'V5', 65: 'V6', 75: 'V7', 85: 'V8', 95: 'V9'}
PURPOSES = {0: '', 2: '.LABEL', 251: '.PIN'}


def layer_name(layer, datatype):
    for table in (METALS, VIAS):
        if layer in table:
            return table[layer] + PURPOSES.get(datatype, f'/{datatype}'), True
    return f'{layer}/{datatype}', False


def read(path):
    layout = db.Layout()
    layout.read(path)
    cells = {}
    for cell in layout.each_cell():
        shapes = collections.defaultdict(list)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                shapes[(info.layer, info.datatype)].append(str(shape))
        children = collections.Counter()
        for instance in cell.each_inst():
            children[(layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                      instance.na, instance.nb, str(instance.a), str(instance.b))] += 1
        cells[cell.name] = (shapes, children)
    tops = [cell.name for cell in layout.top_cells()]
    return cells, tops


def hierarchy_layers(cells, name, memo):
    if name in memo:
        return memo[name]
    shapes, children = cells[name]
    layers = {key for key, value in shapes.items() if value}
    for child in children:
        layers |= hierarchy_layers(cells, child[0], memo)
    memo[name] = layers
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    before, before_tops = read(args.before)
    after, after_tops = read(args.after)
    changed = collections.defaultdict(lambda: [0, 0, set()])
    before_memo = {}
    after_memo = {}
    failed = []
    if before_tops != after_tops:
        failed.append(f'top cells differ: {before_tops} against {after_tops}')

    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            continue
        before_shapes, before_children = before[name]
        after_shapes, after_children = after[name]
        for key in set(before_shapes) | set(after_shapes):
            old = collections.Counter(before_shapes.get(key, []))
            new = collections.Counter(after_shapes.get(key, []))
            if old != new:
                entry = changed[key]
                entry[0] += sum((new - old).values())
                entry[1] += sum((old - new).values())
                entry[2].add(name)
        for child, count in (after_children - before_children).items():
            for key in hierarchy_layers(after, child[0], after_memo):
                changed[key][0] += count
                changed[key][2].add(f'{name}/{child[0]}')
        for child, count in (before_children - after_children).items():
            for key in hierarchy_layers(before, child[0], before_memo):
                changed[key][1] += count
                changed[key][2].add(f'{name}/{child[0]}')

    lines = [f'masks of {args.after} against {args.before}', '',
             f'{"layer":<12} {"kind":<6} {"added":>8} {"removed":>8}  cells']
    for key in sorted(changed):
        name, routing = layer_name(*key)
        added, removed, where = changed[key]
        kind = 'metal' if routing else 'base'
        shown = ', '.join(sorted(where)[:4]) + (' ...' if len(where) > 4 else '')
        lines.append(f'{name:<12} {kind:<6} {added:>8} {removed:>8}  {shown}')
        if not routing:
            failed.append(f'base layer {name} differs in {shown}')
    if not changed:
        lines.append('no layer differs')
    lines.append('')
    for failure in failed:
        lines.append(f'FAIL {failure}')
    lines.append('FAIL a base layer differs' if failed else 'PASS only metal and via layers differ')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
