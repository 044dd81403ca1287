# the partition netlist renamed, under a shell of the same ports that holds every egress output one more cycle
lassign $argv netlist_path late_path
set channel [open $netlist_path]
set netlist [read $channel]
close $channel
if {![regsub {\nmodule swcore\(} $netlist "\nmodule swcore_early(" netlist]} {
  error "$netlist_path holds no module swcore"
}

regexp {\nmodule swcore_early\(([^;]*)\);} $netlist -> port_list
set header "module swcore($port_list);\n"
set connections {}
set late {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+);} $netlist] {
  append header "  $direction $range $name;\n"
  if {$direction eq "output" && [string match egr* $name]} {
    append header "  reg $range $name;\n  wire $range early_$name;\n"
    lappend connections ".$name\(early_$name\)"
    append late "    $name <= early_$name;\n"
  } else {
    lappend connections ".$name\($name\)"
  }
}
if {$late eq ""} {
  error "$netlist_path has no egress outputs"
}

set channel [open $late_path w]
puts $channel $netlist
puts -nonewline $channel $header
puts $channel "  swcore_early u_early ([join $connections {, }]);"
puts $channel "  always @(posedge clk_core) begin\n$late  end"
puts $channel "endmodule"
close $channel
puts "late egress outputs: [regexp -all {<=} $late]"
