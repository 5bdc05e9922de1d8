# LLRT detailed route preparation

# Route the trunk at the layers' own width
# With the double width of the clock_trunk rule on M5 to M7, the router left
# 84 Rect Only markers on M5 at the trunk's jogs and vias and kept them over
# ten iterations (runs/014). The trunk nets keep their layers and guides and
# lose the rule.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq "clock_trunk" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 987 "Cleared the clock_trunk rule from $cleared trunk nets for the detailed route."
