# cluster outline, shared by the partition and the top
set top_aspect 1.6
set spine_width 48.0
set column_channel 8.0

# grids in um
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048
set m4_offset 0.012

# Partition height that gives the top its aspect, from the partition's area.
proc partition_height {area} {
  global top_aspect spine_width column_channel
  set b [expr {$spine_width - $top_aspect * $column_channel}]
  return [expr {($b + sqrt($b * $b + 8.0 * $top_aspect * 2.0 * $area)) / (4.0 * $top_aspect)}]
}

# reserved M6 bands of a partition of height h: {bottom top} each
proc m6_bands {h} {
  set bands {}
  foreach centre {0.16666667 0.5 0.83333333} {
    set middle [expr {$centre * $h}]
    lappend bands [list [expr {$middle - $h / 18.0}] [expr {$middle + $h / 18.0}]]
  }
  return $bands
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
