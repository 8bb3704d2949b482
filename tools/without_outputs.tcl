# Copy of a netlist whose top module keeps the named outputs as inner wires
# Usage: tclsh tools/without_outputs.tcl IN.v OUT.v TOP PORT..

lassign $argv in_file out_file top
set ports [lrange $argv 3 end]

set channel [open $in_file]
set text [read $channel]
close $channel

# port list of the top
if {![regexp -indices "module\\s+\\\\?$top\\s*\\(\[^;\]*\\);" $text header]} {
  puts stderr "without_outputs: no module $top in $in_file"
  exit 1
}
lassign $header first last
set head [string range $text $first $last]
regexp -indices {\(} $head open_paren
set names [split [string range $head [expr {[lindex $open_paren 0] + 1}] end-2] ","]
set kept {}
foreach name $names {
  if {[string trim $name] ni $ports} {
    lappend kept [string trim $name]
  }
}
if {[llength $kept] != [llength $names] - [llength $ports]} {
  puts stderr "without_outputs: $top lacks some of $ports"
  exit 1
}
set head "[string range $head 0 [lindex $open_paren 0]][join $kept {, }]);"
set text "[string range $text 0 [expr {$first - 1}]]$head[string range $text [expr {$last + 1}] end]"

# declarations become wires
foreach port $ports {
  set pattern "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {[regsub $pattern $text "wire\\1 $port;" text] != 1} {
    puts stderr "without_outputs: no single output declaration of $port"
    exit 1
  }
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
