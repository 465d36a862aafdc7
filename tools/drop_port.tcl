# Netlist copy without one output port, for the equivalence check: tclsh drop_port.tcl NETLIST PORT
lassign $argv netlist port
set text [read [open $netlist]]
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]
set header [regsub "\\m$port,\\s*" $header ""]
set header [regsub ",\\s*$port\\s*\\)" $header ")"]
set count [regsub -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port;" $body "\\1wire\\2 $port;" body]
if {$count != 1} {
  error "no output declaration of $port in $netlist"
}
puts -nonewline "$header$body"
