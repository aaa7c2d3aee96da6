# ============================================================================
# pad_cells.tcl    Black boxes of the kit's pads, with supply ports
# ============================================================================

# The pads' Liberty views have no supply ports, while the RTL connects the
# supply pins of the kit's models, so synthesis reads the pads as black boxes
# written from the kit's Verilog model. Usage: tclsh pad_cells.tcl MODEL OUT

lassign $argv model_file out_file

set source [open $model_file r]
set text [read $source]
close $source

set out [open $out_file w]
puts $out "// Written by flow/pad_cells.tcl from the kit's pad model"

foreach chunk [split [string map {endmodule \x01} $text] \x01] {
  if {![regexp {module\s+(sg13g2_IOPad\w+)\s*\(([^)]*)\);} $chunk -> name ports]} {
    continue
  }
  puts $out "(* blackbox *)"
  puts $out "module $name ($ports);"
  foreach line [split $chunk "\n"] {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      puts $out "  [string trim $line]"
    }
  }
  puts $out "endmodule\n"
}

close $out
