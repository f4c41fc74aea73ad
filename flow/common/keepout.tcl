# ============================================================================
# keepout.tcl : rows and supply wires cut round a keep-out
# ============================================================================

proc um_to_dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Splits every row that crosses the box (um) into the parts west and east of it.
proc cut_rows_in_box {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { um_to_dbu $value }] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] <= $x1 || [$bbox xMin] >= $x2 || [$bbox yMax] <= $y1 || [$bbox yMin] >= $y2} continue
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set count   [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $origin_x) / $spacing}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $spacing
    }
    set east_start [expr {$origin_x + int(ceil(double($x2 - $origin_x) / $spacing)) * $spacing}]
    set east [expr {$count - ($east_start - $origin_x) / $spacing}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east $spacing
    }
  }
}

# Removes the supply wires and vias of the given layers inside the box (um);
# wires that cross it are kept outside it.
proc cut_supply_in_box {box layers} {
  set block [ord::get_db_block]
  lassign [lmap value $box { um_to_dbu $value }] x1 y1 x2 y2
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] <= $x1 || [$sbox xMin] >= $x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2} continue
        if {[$sbox isVia]} {
          set layer [[[$sbox getTechVia] getBottomLayer] getName]
          if {$layer eq "NULL"} { set layer [[[$sbox getBlockVia] getBottomLayer] getName] }
          if {$layer in $layers} { odb::dbSBox_destroy $sbox }
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $layers} continue
        set shape [$sbox getWireShapeType]
        set direction [$sbox getDirection]
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] a b c d
        odb::dbSBox_destroy $sbox
        set pieces {}
        if {$a < $x1} { lappend pieces [list $a $b $x1 $d] }
        if {$c > $x2} { lappend pieces [list $x2 $b $c $d] }
        if {$b < $y1} { lappend pieces [list [expr {max($a, $x1)}] $b [expr {min($c, $x2)}] $y1] }
        if {$d > $y2} { lappend pieces [list [expr {max($a, $x1)}] $y2 [expr {min($c, $x2)}] $d] }
        foreach piece $pieces {
          lassign $piece p q r s
          if {$r > $p && $s > $q} {
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $p $q $r $s $shape
          }
        }
      }
    }
  }
}
