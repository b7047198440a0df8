"""Draw a placed layout from its DEF as SVG, with the spare cells marked."""
import argparse
import re


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE'] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--title', default='')
    parser.add_argument('--width', type=int, default=900)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    scale = args.width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale
    shapes = {'block': [], 'logic': [], 'spare': []}
    clusters = {}
    for name, master, x, y, orient in re.findall(
            r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', components):
        if re.match(r'(FILLER|DECAP|TAPCELL)', master):
            continue
        width, tall = sizes.get(master, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, tall = tall, width
        box = (float(x) / units, float(y) / units, width, tall)
        if name.startswith('spare_'):
            shapes['spare'].append(box)
            clusters.setdefault(name.split('_')[1], []).append(box)
        elif width > 4.0 or tall > 1.0:
            shapes['block'].append(box)
        else:
            shapes['logic'].append(box)

    def rect(box, style, grow=0.0):
        x, y, width, tall = box
        return (f'<rect x="{(x - die[0] - grow) * scale:.2f}" y="{height - (y - die[1] + tall + grow) * scale:.2f}" '
                f'width="{max((width + 2 * grow) * scale, 1.0):.2f}" height="{max((tall + 2 * grow) * scale, 1.0):.2f}" {style}/>')

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height + 24:.0f}">',
             f'<rect x="0" y="0" width="{args.width}" height="{height + 24:.0f}" fill="white"/>',
             f'<rect x="0" y="0" width="{args.width}" height="{height:.2f}" fill="#f4f4f4" stroke="black"/>']
    lines += [rect(box, 'fill="#b8b8b8" stroke="#808080"') for box in shapes['block']]
    lines += [rect(box, 'fill="#7fa7d9"') for box in shapes['logic']]
    lines += [rect(box, 'fill="#d00000"') for box in shapes['spare']]
    for boxes in clusters.values():
        x = (min(box[0] for box in boxes) + max(box[0] + box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[1] + box[3] for box in boxes)) / 2
        lines.append(f'<rect x="{(x - die[0]) * scale - 5:.2f}" y="{height - (y - die[1]) * scale - 5:.2f}" '
                     'width="10" height="10" fill="#d00000"/>')
    lines.append(f'<text x="4" y="{height + 17:.0f}" font-family="DejaVu Sans" font-size="13">{args.title}: '
                 f'{len(shapes["spare"])} spare and tie cells in {len(clusters)} red clusters</text>')
    lines.append('</svg>')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
