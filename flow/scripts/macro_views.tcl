# usage: tclsh macro_views.tcl OUTPUT_DIR
# The kit's fakeram and fakeregfile views carry placeholder power (internal
# energy on every clock edge and 129 uW of leakage) whether the macro is enabled
# or not. The copies keep every timing group as shipped and drop all power, so
# that sign-off's own macro power figure is the only one counted.

set output [lindex $argv 0]
set source_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $output

foreach macro {fakeram_256x64 fakeregfile_32x46} {
  set in [open $source_dir/$macro.lib]
  set out [open $output/$macro.lib.tmp w]
  set depth 0
  set dropped 0

  while {[gets $in line] >= 0} {
    if {$depth > 0} {
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      continue
    }
    if {[regexp {^\s*internal_power\s*\(} $line]} {
      set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      incr dropped
      continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
      puts $out "    cell_leakage_power : 0;"
      continue
    }
    puts $out $line
  }
  close $in
  close $out

  # a copy that still holds power, or lost its balance, must not be used
  if {$depth != 0 || $dropped == 0} {
    file delete $output/$macro.lib.tmp
    puts stderr "macro_views: $macro: could not strip internal power ($dropped groups, depth $depth)"
    exit 1
  }
  file rename -force $output/$macro.lib.tmp $output/$macro.lib
  puts "macro_views: $macro: $dropped internal_power groups removed, leakage 0"
}
