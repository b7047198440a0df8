"""List the nets whose wiring differs between two DEFs of one layout."""
import argparse
import re
import sys


def section(text, name):
    start = text.find(f'\n{name} ')
    if start < 0:
        return {}
    end = text.index(f'\nEND {name}', start)
    body = text[text.index('\n', start + 1) + 1:end + 1]
    entries = {}
    for match in re.finditer(r'^ *- (\S+)(.*?);\s*$', body, re.S | re.M):
        routing = match.group(2)
        cut = routing.find('+ ')
        entries[match.group(1)] = routing[cut:] if cut >= 0 else ''
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--own', required=True, help='the nets that the stage may rewire')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    final_text = open(args.final).read()
    own = set(open(args.own).read().split())
    changed = set()
    for name in ('NETS', 'SPECIALNETS'):
        before = section(start_text, name)
        after = section(final_text, name)
        for net in set(before) | set(after):
            if before.get(net) != after.get(net):
                changed.add(net)
    with open(args.out, 'w') as out:
        for net in sorted(changed):
            out.write(net + '\n')
    print(f'{len(changed)} nets with changed wiring, {len(own)} of the stage\'s own')
    failed = False
    for net in sorted(changed - own):
        print(f'FAIL {net} is not the stage\'s own, and its wiring changed')
        failed = True
    for net in sorted(own - changed):
        print(f'FAIL {net} is the stage\'s own, and its wiring did not change')
        failed = True
    if failed:
        sys.exit(1)
    print('PASS the wiring changed on the stage\'s own nets alone')


if __name__ == '__main__':
    main()
