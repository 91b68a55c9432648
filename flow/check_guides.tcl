# every signal net of two or more pins has a global route
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [llength [$net getGuides]] == 0} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 995 "$unrouted signal nets have no global route"
}
