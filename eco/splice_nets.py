"""Copy the wiring of the named nets from a routed DEF into another DEF."""
import argparse
import re
import sys


def net_entries(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[text.index('\n', start + 1) + 1:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r'^ *- (\S+).*?;\s*$', body, re.S | re.M):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, end, body, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = open(args.nets).read().split()
    _, _, body, entries, _ = net_entries(base)
    _, _, _, routed_entries, _ = net_entries(routed)
    for name in names:
        if name not in entries or name not in routed_entries:
            sys.exit(f'FAIL net {name} is missing from a DEF')
        if entries[name] not in body:
            sys.exit(f'FAIL net {name} cannot be found in the base DEF')
        body = body.replace(entries[name], routed_entries[name], 1)
    start, end, old_body, _, _ = net_entries(base)
    head = base[:base.index('\n', start + 1) + 1]
    with open(args.out, 'w') as out:
        out.write(head + body + base[end + 1:])
    print(f'spliced {len(names)} nets')


if __name__ == '__main__':
    main()
