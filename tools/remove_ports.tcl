lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# outputs become wires
foreach port $ports {
  set declaration "^(\\s*)output((?:\\s+\\\[\\d+:\\d+\\\])?\\s+)$port;"
  if {[regsub -line $declaration $text "\\1wire\\2$port;" text] != 1} {
    error "$source does not declare the output $port"
  }
}

# module header
if {![regexp -lineanchor -indices {^module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
  error "$source has no module header"
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$header]]
foreach port $ports {
  if {[lsearch -exact $names $port] < 0} { error "$source has no port $port" }
  set names [lsearch -all -inline -not -exact $names $port]
}
set text [string replace $text {*}$header [join $names ",\n    "]]

set file [open $target w]
puts -nonewline $file $text
close $file
