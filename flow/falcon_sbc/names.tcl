# FLAT NAMES WITH A PATH
# The tree builder names a clock gate that it clones after the original's path, in the
# top module: clone_1_u_fill/u_fill_gate.u_icg and its net clonenet_1_u_fill/fill_clock.
# In the extracted wires such a name reads as a path into u_fill, which has no such
# instance, so the clone's pins stay unannotated (FLW-0121 in the sixth pass's ECO
# stage). Every instance and net of the top module whose name holds an unescaped "/"
# before a part that is no child of the top takes "_" for it. Names that the tree
# builder escapes (clkbuf_leaf_0_u_counters\/counter_clock) read correctly and stay.
proc flatten_path_names {} {
  set block [ord::get_db_block]
  set top [$block getTopModule]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![regexp {^((?:[^\\/]|\\.)+)/} $name -> first]} continue
    if {[$top findModInst $first] ne "NULL"} continue
    set flat [regsub -all {([^\\])/} $name {\1_}]
    $object rename $flat
    utl::info FLW 160 "$name renamed $flat"
    incr renamed
  }
  utl::info FLW 161 "$renamed names with a path outside the hierarchy made flat"
}
