# EXTRACTED PARASITICS
# The rules file has one set of figures. Sign-off's SPEF for the slow corner
# counts wire capacitance at 1.12 times those figures and its fast one at 0.88
# (its *C_UNIT), so the flow's own SPEF is written in the same three ways.
proc write_corner_spefs { prefix } {
  write_spef ${prefix}.spef
  set file [open ${prefix}.spef]
  set text [read $file]
  close $file
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled $text
    if { [regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $unit PF" scaled] != 1 } {
      error "${prefix}.spef: no *C_UNIT 1 PF line to scale"
    }
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc read_corner_spefs { prefix } {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# In a session that routes no more: extraction rewrites the wires it reads.
proc read_extraction { name } {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_corner_spefs $build/$name
  read_corner_spefs $build/$name
}
