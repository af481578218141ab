# Ties one pin of one register in a netlist to 0. The register is named as
# in the RTL, without the suffix that synthesis adds to the instance.
lassign $argv netlist register pin

set handle [open $netlist]
set lines [split [read $handle] \n]
close $handle

# instance of the register
set found {}
set index 0
foreach line $lines {
  if {[regexp {^\s*sg13g2_\S+\s+\\?(\S+)\s+\(} $line -> name] && [regsub {\$.*} $name {}] eq $register} {
    lappend found $index
  }
  incr index
}
if {[llength $found] != 1} {
  puts stderr "tie_pin: [llength $found] instances of $register in $netlist"
  exit 1
}

# its pin, up to the end of the instance
set tied 0
for {set index [lindex $found 0]} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regsub "\\.$pin\\(\[^()\]*\\)" $line ".$pin\(1'b0)" line]} {
    lset lines $index $line
    set tied 1
    break
  }
  if {[string match {*);} $line]} {
    break
  }
}
if {!$tied} {
  puts stderr "tie_pin: $register has no pin $pin"
  exit 1
}

# A new file is renamed over the old one, so that a file linked to another
# build is left alone.
set handle [open $netlist.new w]
puts -nonewline $handle [join $lines \n]
close $handle
file rename -force $netlist.new $netlist
puts "tie_pin: $register $pin tied to 0 in $netlist"
