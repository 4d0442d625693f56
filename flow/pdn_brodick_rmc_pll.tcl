# PLL supply wiring

# Hand the VDDA area back to the router
foreach area $vdda_clearances {
  odb::dbObstruction_destroy $area
}

# Cut an array of vias over the overlap of two supply shapes
proc add_vias {swire lower upper box cut spacing} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set below [$tech findLayer $lower]
  set above [$tech findLayer $upper]
  set cut_layer [$below getUpperLayer]
  set cut_dbu [ord::microns_to_dbu $cut]
  set spacing_dbu [ord::microns_to_dbu $spacing]
  set margin [ord::microns_to_dbu 0.02]
  set columns [expr {([$box dx] - 2 * $margin + $spacing_dbu) / ($cut_dbu + $spacing_dbu)}]
  set rows [expr {([$box dy] - 2 * $margin + $spacing_dbu) / ($cut_dbu + $spacing_dbu)}]
  if {$columns < 1 || $rows < 1} {
    error "no room for a $lower-$upper via at [$box xMin] [$box yMin]"
  }
  set name [format "vdda_%s_%s_%dx%d" $lower $upper $columns $rows]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $below
    $params setCutLayer $cut_layer
    $params setTopLayer $above
    $params setXCutSize $cut_dbu
    $params setYCutSize $cut_dbu
    $params setXCutSpacing $spacing_dbu
    $params setYCutSpacing $spacing_dbu
    $params setXBottomEnclosure $margin
    $params setYBottomEnclosure $margin
    $params setXTopEnclosure $margin
    $params setYTopEnclosure $margin
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
  return [expr {$columns * $rows}]
}

# Draw one supply rectangle in um and return it in database units
proc add_shape {swire layer x0 y0 x1 y1} {
  set box [odb::new_Rect [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  return $box
}

# Overlap of two rectangles
proc overlap {a b} {
  return [odb::new_Rect [expr {max([$a xMin], [$b xMin])}] [expr {max([$a yMin], [$b yMin])}] \
    [expr {min([$a xMax], [$b xMax])}] [expr {min([$a yMax], [$b yMax])}]]
}

# Run M5 from the VDDA pin up into the stack
set wire [odb::dbSWire_create $vdda ROUTED]
set column [add_shape $wire M5 [expr {$vdda_x - $vdda_pin_width / 2}] $vdda_pin_south [expr {$vdda_x + $vdda_pin_width / 2}] $stack_north]

# Cross it with two M6 bars, the widest that M6 allows
set bar 0.544
set m6_bars [list \
  [add_shape $wire M6 $stack_west $stack_south $stack_east [expr {$stack_south + $bar}]] \
  [add_shape $wire M6 $stack_west [expr {$stack_north - $bar}] $stack_east $stack_north]]

# Stand M7 bars across the stack
set m7_bars {}
set m7_count [expr {int(($stack_width + $bar) / (2 * $bar))}]
set m7_step [expr {($stack_width - $bar) / ($m7_count - 1)}]
for {set i 0} {$i < $m7_count} {incr i} {
  set x [expr {$stack_west + $i * $m7_step}]
  lappend m7_bars [add_shape $wire M7 $x $stack_south [expr {$x + $bar}] $stack_north]
}

# Cover the stack with one M8 plate and raise the two M9 straps under the bumps
set m8_plate [add_shape $wire M8 $stack_west $stack_south $stack_east $stack_north]
set m9_straps [list \
  [add_shape $wire M9 $stack_west $stack_south [expr {$stack_west + $vdda_strap_width}] $strap_north] \
  [add_shape $wire M9 [expr {$stack_east - $vdda_strap_width}] $stack_south $stack_east $strap_north]]

# Join the layers
set cuts 0
foreach m6 $m6_bars {
  incr cuts [add_vias $wire M5 M6 [overlap $column $m6] 0.024 0.072]
  foreach m7 $m7_bars {
    incr cuts [add_vias $wire M6 M7 [overlap $m6 $m7] 0.032 0.046]
  }
}
foreach m7 $m7_bars {
  incr cuts [add_vias $wire M7 M8 [overlap $m7 $m8_plate] 0.032 0.078]
}
foreach m9 $m9_straps {
  incr cuts [add_vias $wire M8 M9 [overlap $m8_plate $m9] 0.040 0.074]
}
puts "pdn: VDDA stack at x [format %.2f $vdda_x] um with $cuts cuts"

# Give VDDA a pin on each strap under each bump
set bterm [odb::dbBTerm_create $vdda VDDA]
$bterm setSigType POWER
$bterm setIoType INOUT
foreach y $bump_centres {
  foreach strap $m9_straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M9] [$strap xMin] [ord::microns_to_dbu [expr {$y - $bump_pad / 2}]] \
      [$strap xMax] [ord::microns_to_dbu [expr {$y + $bump_pad / 2}]]
    $bpin setPlacementStatus FIRM
  }
}

# Run M5 from the PLL's VSS pin north to the first VSS M6 strap that crosses it
set vss_pin [[$pll findITerm VSS] getBBox]
set vss_strap ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] > [$vss_pin xMin] || [$box xMax] < [$vss_pin xMax] || [$box yMin] < [$vss_pin yMax]} continue
    if {$vss_strap eq "" || [$box yMin] < [$vss_strap yMin]} {
      set vss_strap [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$vss_strap eq ""} {
  error "no VSS M6 strap crosses the PLL's VSS pin"
}
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set stub [odb::new_Rect [$vss_pin xMin] [$vss_pin yMin] [$vss_pin xMax] [$vss_strap yMax]]
odb::dbSBox_create $wire [$tech findLayer M5] [$stub xMin] [$stub yMin] [$stub xMax] [$stub yMax] STRIPE
set cuts [add_vias $wire M5 M6 [overlap $stub $vss_strap] 0.024 0.072]
puts "pdn: PLL VSS joined to the M6 strap at y [format %.2f [ord::dbu_to_microns [$vss_strap yMin]]] um with $cuts cuts"

# Stop if any VDD or VSS shape touches the VDDA wiring on its layer
set vdda_shapes {}
foreach swire [$vdda getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      lappend vdda_shapes $box
    }
  }
}
set touching 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      foreach shape $vdda_shapes {
        if {[$shape getTechLayer] eq [$box getTechLayer] && [$box xMin] <= [$shape xMax] && [$box xMax] >= [$shape xMin] \
          && [$box yMin] <= [$shape yMax] && [$box yMax] >= [$shape yMin]} {
          incr touching
        }
      }
    }
  }
}
if {$touching > 0} {
  error "$touching VDD or VSS shapes touch the VDDA wiring"
}
