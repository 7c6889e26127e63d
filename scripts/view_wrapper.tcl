# Wrapper module with one instance of a block and every signal pin of its
# abstract brought out under the pin's own name

proc write_view_wrapper {master module path} {
  set buses {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
      dict lappend buses $name $bit
    } else {
      dict set buses $name {}
    }
    dict set directions $name $direction
  }

  set wrapper [open $path w]
  puts $wrapper "module $module ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
  }
  puts $wrapper "  [$master getName] block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}
