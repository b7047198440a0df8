import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of one read check session")
parser.add_argument("--label", required=True)
args = parser.parse_args()

try:
    lines = open(args.log).read().splitlines()
except OSError as error:
    print(f"FAIL {args.label} session: no log ({error.strerror})")
    raise SystemExit(0)

# items of the session
results = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
for line in results:
    print(line)

# every warning or error of the reads
problems = [line for line in lines if re.match(r"\[(WARNING|ERROR|CRITICAL)\b|(Warning|Error):", line)]
if problems:
    print(f"FAIL {args.label} read: {len(problems)} warnings or errors, first: {problems[0]}")
else:
    print(f"PASS {args.label} read: no warning or error in {len(lines)} lines of log")

if "read check finished" not in lines:
    last = lines[-1] if lines else "empty log"
    print(f"FAIL {args.label} session: stopped before its end ({len(results)} items done), last line: {last}")
