# kind: rule (selection rule 2) or reason (drop reason)

BEGIN {
  if (kind == "rule") {
    tag = ", static and blackhole tie$"
    column = 6
  } else if (kind == "reason") {
    tag = ", drop reason$"
    column = 14
  } else {
    print "FAIL kind must be rule or reason"
    failed = 1
    exit
  }
}

# wrong responses outside a case are of the expected kind
/^mismatch/ && $0 !~ tag && !(FILENAME ~ /test=select/ && /, case /) {
  print "FAIL " FILENAME ": " $0
  failed = 1
}

# totals of the run
kind == "rule" && / responses with static and blackhole records at the winning length, / {
  outside_wrong[FILENAME] = $13
}
kind == "rule" && / responses answered otherwise by the other rule 2$/ {
  differ[FILENAME] = $2
}
kind == "reason" && / responses answered otherwise by the other drop reason, / {
  differ[FILENAME] = $2
  outside_wrong[FILENAME] = $11
}

# a case is wrong in exactly the responses that the two releases answer differently
/^case / {
  counts = $0
  sub(/^case .*: /, "", counts)
  split(counts, field, " ")
  case_differ[FILENAME] += field[column]
  if (field[4] != field[column]) {
    print "FAIL " $0
    failed = 1
  }
}

/^BENCH (PASS|FAIL)/ {
  verdict[FILENAME] = $0
}

END {
  if (kind != "rule" && kind != "reason")
    exit 1
  for (i = 1; i < ARGC; i++) {
    file = ARGV[i]
    if (verdict[file] !~ /^BENCH PASS$/ && verdict[file] !~ /^BENCH FAIL [a-z_]+: [0-9]+ mismatches$/) {
      print "FAIL " file " ends without its count of mismatches: " verdict[file]
      failed = 1
    }
    if (!(file in differ) || differ[file] - case_differ[file] != outside_wrong[file]) {
      print "FAIL " file ": " outside_wrong[file] " wrong outside a case, " differ[file] - case_differ[file] " answered otherwise"
      failed = 1
    }
    printf "%s: %d answered otherwise outside a case, %d wrong\n", file, differ[file] - case_differ[file], outside_wrong[file]
  }
  exit failed
}
