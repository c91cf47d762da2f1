# ECO 1: a net's wiring as a sorted list of its shapes (layer or via, and box), by which eco/eco1_final.tcl checks
# that its copy of a routed net equals what eco/eco1_route.tcl routed
proc eco1_wire_shapes {net} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}
