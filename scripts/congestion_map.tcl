# Routing demand map of a globally routed database

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common.tcl
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tile 5.0
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set columns [expr {int(ceil([um [$core dx]] / $tile))}]
set rows [expr {int(ceil([um [$core dy]] / $tile))}]

# Capacity
# A tile offers tile / pitch tracks on each signal layer, in the layer's own direction.
set capacity 0.0
foreach name {M2 M3 M4 M5 M6 M7} {
  set capacity [expr {$capacity + $tile / [um [[$tech findLayer $name] getPitch]]}]
}

# Demand
# Each guide box adds the length it runs through a tile, in tracks of one tile's length.
array set demand {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    set bx0 [um [$box xMin]]
    set by0 [um [$box yMin]]
    set bx1 [um [$box xMax]]
    set by1 [um [$box yMax]]
    set horizontal [expr {($bx1 - $bx0) >= ($by1 - $by0)}]
    set c0 [expr {max(0, int(($bx0 - $x0) / $tile))}]
    set c1 [expr {min($columns - 1, int(($bx1 - $x0) / $tile))}]
    set r0 [expr {max(0, int(($by0 - $y0) / $tile))}]
    set r1 [expr {min($rows - 1, int(($by1 - $y0) / $tile))}]
    for {set c $c0} {$c <= $c1} {incr c} {
      for {set r $r0} {$r <= $r1} {incr r} {
        set tx0 [expr {$x0 + $c * $tile}]
        set ty0 [expr {$y0 + $r * $tile}]
        if {$horizontal} {
          set run [expr {min($bx1, $tx0 + $tile) - max($bx0, $tx0)}]
        } else {
          set run [expr {min($by1, $ty0 + $tile) - max($by0, $ty0)}]
        }
        if {$run > 0} {
          set key $c,$r
          set demand($key) [expr {([info exists demand($key)] ? $demand($key) : 0.0) + $run / $tile}]
        }
      }
    }
  }
}
if {$guides == 0} {
  utl::error FLW 81 "$::env(ROUTED_DB) holds no global-route guides."
}

# Picture
# Tiles are drawn in six bands of demand, from light blue under 30% to dark red at 100% and
# more.
set congestion_script {
import csv
import sys
import klayout.db as db
import klayout.lay as lay

bands = [(0, 0xd9ecf2), (30, 0x91cfe0), (50, 0xfee08b), (70, 0xfdae61), (85, 0xf46d43), (100, 0xa50026)]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
with open(sys.argv[1]) as table:
    for row in csv.reader(table):
        try:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
        except ValueError:
            continue
        band = max(index for index, (low, _) in enumerate(bands) if value >= low)
        top.shapes(layers[band]).insert(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, (low, color) in enumerate(bands):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % (index + 1)
    node.name = "from %d%%" % low
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1600, 1200)
}

set table [open $::env(CONGESTION_CSV) w]
set peak 0.0
foreach key [array names demand] {
  lassign [split $key ,] c r
  set usage [expr {100.0 * $demand($key) / $capacity}]
  set peak [expr {max($peak, $usage)}]
  puts $table [format "%.3f,%.3f,%.3f,%.3f,%.1f" [expr {$x0 + $c * $tile}] [expr {$y0 + $r * $tile}] \
    [expr {$x0 + ($c + 1) * $tile}] [expr {$y0 + ($r + 1) * $tile}] $usage]
}
close $table
utl::info FLW 82 [format "%d guides, %d tiles of %.0f um, peak demand %.1f%% of the tracks on M2 to M7." \
  $guides [array size demand] $tile $peak]
exec [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}] -c $congestion_script \
  $::env(CONGESTION_CSV) $::env(CONGESTION_PNG)
