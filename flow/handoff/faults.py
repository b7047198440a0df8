import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kind", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.source).read()


def substitute(pattern, replacement, flags=re.M):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if not count:
        raise SystemExit(f"{args.kind}: nothing in {args.source} matches {pattern}")
    return changed


# constraints
if args.kind == "sdc-source":
    changed = "source /opt/signoff/sdc.tcl\n" + text
elif args.kind == "sdc-variable":
    changed = substitute(r"^set_load -pin_load [\d.]+ ", "set_load -pin_load $load ")
elif args.kind == "sdc-port":
    changed = substitute(r"\[get_ports \{req_data\[0\]\}\]", "[get_ports {req_data[999]}]")
elif args.kind == "sdc-output":
    changed = substitute(r"^set_output_delay .*\n", "")
    changed = re.sub(r"^set_output_delay .*\n", "", changed, flags=re.M)
elif args.kind == "sdc-empty":
    changed = substitute(r"^(current_design \S+\n).*", r"\1", re.M | re.S)
elif args.kind == "sdc-uncertainty":
    changed = substitute(r"^set_clock_uncertainty -setup [\d.]+ ", "set_clock_uncertainty -setup 20.0000 ")

# parasitics and timing model
elif args.kind == "spef-net":
    changed = substitute(r"^\*D_NET .*?^\*END\n", "", re.M | re.S)
elif args.kind == "lib-pin":
    changed = substitute(r'pin\("scan_en"\)', 'pin("scan_enable")')

# abstract
elif args.kind == "lef-pin":
    changed = substitute(r"(^  PIN req_data\[0\]\n(?:(?!  END).*\n)*?\s+RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                         lambda found: found.group(1) + " ".join(f"{float(value) + 0.144:.3f}" for value in found.groups()[1:]))
elif args.kind == "lef-size":
    changed = substitute(r"^(\s+SIZE )([\d.]+)", lambda found: f"{found.group(1)}{float(found.group(2)) + 0.054:g}")
elif args.kind == "lef-drop":
    changed = substitute(r"^  PIN scan_en\n.*?^  END scan_en\n", "", re.M | re.S)
else:
    raise SystemExit(f"unknown fault {args.kind}")

open(args.out, "w").write(changed)
print(f"{args.kind}: {args.out}")
