# Scales every capacitance of a parasitics file through its unit line.
lassign $argv spef factor

set handle [open $spef]
set text [read $handle]
close $handle

if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $text line value unit]} {
  puts stderr "scale_spef: no capacitance unit in $spef"
  exit 1
}
set scaled "*C_UNIT [format %g [expr {$value * $factor}]] $unit"
set text [string map [list $line $scaled] $text]

# A new file is renamed over the old one, so that a file linked to another
# build is left alone.
set handle [open $spef.new w]
puts -nonewline $handle $text
close $handle
file rename -force $spef.new $spef
puts "scale_spef: $line became $scaled in $spef"
