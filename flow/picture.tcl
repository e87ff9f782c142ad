# a picture of one stage's database: the placement (default), the routed layout, the floorplan, the clock
# tree or the congestion at global route
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place/placed"}]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "placement"}]
set out [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$::env(FLOW_BUILD)/place/placed.png"}]
read_db $::env(FLOW_BUILD)/$stage.odb
set block [ord::get_db_block]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set width 1000
switch $view {
  placement {
    gui::set_display_controls "Instances/Physical/*" visible true
    gui::set_display_controls "Layers/M4" visible true
    set width 1200
  }
  layout {
    gui::set_display_controls "Instances/Physical/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    set width 1200
  }
  floorplan {
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Labels" visible true
    set kinds {fakeram_256x64 data fakeram7_64x256 tag fakeram7_256x32 predictor}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[dict exists $kinds $master]} {
        gui::highlight_inst [$inst getName] 2
        set box [$inst getBBox]
        gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [dict get $kinds $master] center white 14
      }
    }
  }
  clock {
    # The tree has no wires yet and its nets drawn as flight lines hide the core, so the clock nets get a
    # global route of their own here, with the signal nets' pins taken off, and each guide is added to its
    # net as a shape to be drawn. Nothing of this session is written back.
    source $::env(ORFS_VARS)
    source $::env(FASTROUTE_TCL)
    set clock_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
      } elseif {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
        }
      }
    }
    global_route

    # buffers red, clock gates magenta
    set drivers {}
    foreach net $clock_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          dict set drivers [$inst getName] 1
          gui::highlight_inst [$inst getName] [expr {[string match ICG* [[$inst getMaster] getName]] ? 3 : 4}]
        }
      }
    }

    # Only nets that drive buffers or gates are drawn (yellow), because the leaf nets to the registers cover
    # the whole core.
    foreach net $clock_nets {
      set branch 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $drivers [[$iterm getInst] getName]]} {
          set branch 1
        }
      }
      if {$branch} {
        set wire [odb::dbSWire_create $net ROUTED]
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          odb::dbSBox_create $wire [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        gui::highlight_net [$net getName] 1
      }
    }
  }
  congestion {
    # The route stage writes its congestion report only when overflow is left, so the map is the one the
    # global router keeps in the database. Its usage counts blockages and the 25% layer adjustment as used
    # tracks, so the macros read full. The map is named Routing here, not Routing Congestion as in the menu.
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
  }
  default {
    error "picture: no view $view"
  }
}

# the image writer needs the area and width given
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width $width $out
exit
