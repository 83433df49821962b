# Netlist copy without an output port

# Words: netlist in, netlist out, top module, port. The port becomes a wire of
# the same width, so that the logic that drove it stays in place.
lassign $argv source target top port

set channel [open $source r]
set text [read $channel]
close $channel

# find the top module's header
set header_start [string first "module $top" $text]
if {$header_start < 0} {
  set header_start [string first "module $top " $text]
}
if {$header_start < 0} {
  puts stderr "remove_port: no module $top in $source"
  exit 1
}
set header_end [string first ";" $text $header_start]
set header [string range $text $header_start $header_end]

# drop the port and one comma beside it from the header
set after_comma [format {,\s*%s\s*(?=[,)])} $port]
set before_comma [format {\(\s*%s\s*,\s*} $port]
if {![regsub $after_comma $header "" header] && ![regsub $before_comma $header "(" header]} {
  puts stderr "remove_port: $port is not a port of $top"
  exit 1
}
set text [string replace $text $header_start $header_end $header]

# turn the declaration into a wire
set declaration [format {output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s(\s*;)} $port]
if {[regsub $declaration $text {wire\1PORT\2} text] != 1} {
  puts stderr "remove_port: no single output declaration of $port"
  exit 1
}
regsub {PORT(\s*;)} $text "${port}\\1" text

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "remove_port: $port of $top is a wire in $target"
