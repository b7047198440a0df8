# usage: openroad -exit checks/vt_share.tcl, with DEF, LEFS and LIMIT (percent)

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set limit $::env(LIMIT)
if {![string is double -strict $limit]} { error "LIMIT $limit is not a percentage" }

# cells by kind and threshold
# Taps and end caps are WELLTAP cells in this kit, and fillers and decaps are
# SPACER cells. Macros and hardened slices are not standard cells.
set counts [dict create]
foreach kind {logic physical} {
  foreach vt {SL L R} { dict set counts $kind $vt 0 }
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  set name [$master getName]
  if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    lappend unknown "[$inst getName] ($name, $type)"
    continue
  }
  set kind [expr {$type in {CORE_SPACER CORE_WELLTAP} ? "physical" : "logic"}]
  dict with counts $kind { incr $vt }
}
if {[llength $unknown]} {
  puts "FAIL [llength $unknown] instances are neither blocks nor standard cells of a known threshold: [lrange $unknown 0 4]"
  exit 1
}

set failures 0
proc share {label groups} {
  global counts limit failures
  set slvt 0
  set total 0
  foreach group $groups {
    foreach vt {SL L R} {
      set count [dict get $counts $group $vt]
      incr total $count
      if {$vt eq "SL"} { incr slvt $count }
    }
  }
  if {$total == 0} {
    puts "FAIL no $label"
    incr failures
    return
  }
  set percent [expr {100.0 * $slvt / $total}]
  set line [format "%-40s %7d of %7d SLVT, %6.2f%% (limit %s%%)" $label $slvt $total $percent $limit]
  if {$percent > $limit} {
    puts "FAIL $line"
    incr failures
  } else {
    puts "ok   $line"
  }
}

foreach kind {logic physical} {
  set parts {}
  foreach vt {SL L R} { lappend parts "$vt [dict get $counts $kind $vt]" }
  puts "$kind cells: [join $parts {, }]"
}
share "logic cells (no fill, decap, tap)" logic
share "all standard cells (with fill, decap, tap)" {logic physical}

if {$failures} {
  puts "VT CHECK FAILED: $failures"
  exit 1
}
puts "VT CHECK PASSED"
