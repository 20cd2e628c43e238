proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc macro_of { wrapper } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\[./\]macro\$" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 903 "No macro for wrapper $wrapper"
}

set ::wrappers {fac0 fac1 ref_even ref_odd band0 band1 ring colsum flags}
set ::macro_halo 10.0
