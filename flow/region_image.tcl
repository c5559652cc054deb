# ==============================================================================
# region_image.tcl    Picture of a changed region, its nets highlighted
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The lists are split on white space, not read as Tcl lists, because a list
# would drop the backslashes that DEF writes before the brackets of a name.
proc name_list {variable} {
  if {![info exists ::env($variable)]} {
    return {}
  }
  return [regexp -all -inline {\S+} $::env($variable)]
}

proc find_named {kind name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
  foreach candidate [list $name $escaped] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [dict get {Inst instance Net net} $kind] named $name in $::env(LAYOUT)"
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {rect rects} {
  lassign $rect left bottom right top
  foreach other $rects {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right
        && $bottom < $other_top && $other_bottom < $top} {
      return 1
    }
  }
  return 0
}

proc wire_rects {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no wiring in $::env(LAYOUT)"
  }
  set paths      [odb::dbWirePathItr]
  set path       [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set rects {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      lappend rects [rect_of [$path_shape cget -shape]]
    }
  }
  return $rects
}

# ------------------------------------------------------------------------------
# Named cells and nets
# ------------------------------------------------------------------------------

set frame {}

# Cells
set insts {}
foreach name [name_list REGION_INSTS] {
  set inst [find_named Inst $name]
  lappend insts $inst
  lappend frame [rect_of [$inst getBBox]]
}

# New nets
set nets {}
foreach name [name_list REGION_NETS] {
  set net [find_named Net $name]
  lappend nets $net
  lappend frame {*}[wire_rects $net]
}

# Long nets (a tapped base net, or a new net that runs on to another cluster)
# are highlighted but leave the box alone, which their whole wiring would
# stretch to most of the die.
foreach name [name_list REGION_LONG_NETS] {
  lappend nets [find_named Net $name]
}

if {[llength $frame] == 0} {
  error "REGION_INSTS and REGION_NETS name nothing to frame"
}

# ------------------------------------------------------------------------------
# Picture area
# ------------------------------------------------------------------------------

# Bounding box and margin
lassign [lindex $frame 0] x0 y0 x1 y1
foreach rect $frame {
  lassign $rect left bottom right top
  set x0 [expr {min($x0, $left)}]
  set y0 [expr {min($y0, $bottom)}]
  set x1 [expr {max($x1, $right)}]
  set y1 [expr {max($y1, $top)}]
}

set margin [expr {[info exists ::env(REGION_MARGIN)] ? $::env(REGION_MARGIN) : 20}]
set x0 [expr {double($x0) / $dbu - $margin}]
set y0 [expr {double($y0) / $dbu - $margin}]
set x1 [expr {double($x1) / $dbu + $margin}]
set y1 [expr {double($y1) / $dbu + $margin}]

# A region along one channel is far wider than high, so the height is
# raised to a third of the width to keep the picture from becoming a strip a
# few cells high. A region across the channel is widened until it is square.
set height [expr {max($y1 - $y0, ($x1 - $x0) / 3.0)}]
set width  [expr {max($x1 - $x0, $height)}]
set grow_x [expr {($width - ($x1 - $x0)) / 2.0}]
set grow_y [expr {($height - ($y1 - $y0)) / 2.0}]
set x0 [expr {$x0 - $grow_x}]
set x1 [expr {$x1 + $grow_x}]
set y0 [expr {$y0 - $grow_y}]
set y1 [expr {$y1 + $grow_y}]

set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set resolution  [expr {($x1 - $x0) / $image_width}]
puts [format "region %.2f %.2f %.2f %.2f um, %.3f um a pixel" $x0 $y0 $x1 $y1 $resolution]

# ------------------------------------------------------------------------------
# Highlight groups
# ------------------------------------------------------------------------------

# Every net takes a group of its own in the order given, and every cell goes
# into the red group (4). The groups after it are dark on the black
# background, so they are used last.
set net_groups  {0 1 2 3 5 6 7}
set net_colours {#00ff00 #ffff00 #00ffff #ff00ff #008000 #800080 #0000ff}
set cell_group  4
if {[llength $nets] > [llength $net_groups]} {
  error "[llength $nets] nets given, the picture has [llength $net_groups] colours for nets"
}

# Only a net with wiring inside the area goes into the legend. The wiring
# inside is kept to place the names of the cells.
set legend {}
set wiring {}
foreach net $nets colour [lrange $net_colours 0 [llength $nets]-1] {
  set shown 0
  foreach rect [wire_rects $net] {
    set rect [lmap value $rect {expr {double($value) / $dbu}}]
    if {[overlaps $rect [list [list $x0 $y0 $x1 $y1]]]} {
      lappend wiring $rect
      set shown 1
    }
  }
  if {$shown} {
    lappend legend [$net getName] $colour
  } else {
    puts "note: net [$net getName] has no wiring in the picture"
  }
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Highlighting works in the GUI alone, so the drawing runs in a hidden one.
set started [clock seconds]
gui::show {
  # Outlines of the macros alone
  gui::set_display_controls "Nets/*"               visible false
  gui::set_display_controls "Layers/*"             visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*"     visible false
  gui::set_display_controls "Blockages/*"          visible false

  # Nets and legend
  foreach net $nets group $net_groups {
    if {$net eq ""} break
    gui::highlight_net [$net getName] $group
  }
  set line_height [expr {18 * $resolution}]
  set legend_y    [expr {$y1 - $line_height}]
  foreach {name colour} $legend {
    add_label -position [list [expr {$x0 + 10 * $resolution}] $legend_y] \
      -anchor "left center" -color $colour $name
    set legend_y [expr {$legend_y - $line_height}]
  }

  # Cells and their names
  #
  # A name goes above its cell, or below it where only that side is clear of
  # the other cells, the wiring and the names. It runs towards the middle of
  # the picture, so a cell near the edge keeps its name inside. Where neither
  # side is clear the name is raised a line at a time. Text is taken as 10
  # pixels a character and 16 high.
  set cell_rects {}
  foreach inst $insts {
    lappend cell_rects [lmap value [rect_of [$inst getBBox]] {expr {double($value) / $dbu}}]
  }
  set gap         [expr {4 * $resolution}]
  set text_height [expr {16 * $resolution}]
  set placed {}
  foreach inst $insts cell $cell_rects {
    gui::highlight_inst [$inst getName] $cell_group
    set text   [string map {\\ {}} [$inst getName]]
    set length [expr {10 * $resolution * [string length $text]}]
    lassign $cell left bottom right top
    if {$left + $right < $x0 + $x1} {
      set right  [expr {$left + $length}]
      set anchor "bottom left"
    } else {
      set left   [expr {$right - $length}]
      set anchor "bottom right"
    }
    set others [concat $placed $wiring [lsearch -all -inline -not -exact $cell_rects $cell]]
    set above  [list $left [expr {$top + $gap}] $right [expr {$top + $gap + $text_height}]]
    set below  [list $left [expr {$bottom - $gap - $text_height}] $right [expr {$bottom - $gap}]]
    if {![overlaps $above $others]} {
      set label $above
    } elseif {![overlaps $below $others]} {
      set label $below
    } else {
      set label $above
      while {[overlaps $label $placed]} {
        lset label 1 [expr {[lindex $label 1] + $line_height}]
        lset label 3 [expr {[lindex $label 3] + $line_height}]
      }
    }
    lappend placed $label
    set x [expr {$anchor eq "bottom left" ? $left : $right}]
    add_label -position [list $x [lindex $label 1]] -anchor $anchor -color white $text
  }

  # The GUI leaves its scale bar out of a saved picture, so a ruler stands
  # in, as long as the largest 1, 2 or 5 times a power of ten within a sixth
  # of the width. It is marked with its length in microns.
  set decade [expr {10 ** floor(log10(($x1 - $x0) / 6.0))}]
  foreach step {5 2 1} {
    set scale_length [expr {$step * $decade}]
    if {$scale_length <= ($x1 - $x0) / 6.0} break
  }
  set scale_x [expr {$x0 + 20 * $resolution}]
  set scale_y [expr {$y0 + 20 * $resolution}]
  gui::add_ruler $scale_x $scale_y [expr {$scale_x + $scale_length}] $scale_y "" "" 0

  save_image -area [list $x0 $y0 $x1 $y1] -width $image_width $::env(IMAGE)
} false

if {![file exists $::env(IMAGE)] || [file mtime $::env(IMAGE)] < $started} {
  error "no picture written to $::env(IMAGE)"
}
