# Resistance of each cut layer, in ohms for one cut: the platform's via
# values, which sign-off also sets before it extracts. Neither the kit's
# technology LEF nor the derived one gives the cuts a resistance, and the
# extractor and the grid analysis take it from the database, so every
# extraction and drop analysis sources this file once the layout is read.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  # cuts between two routing layers; V0, under M1, lies inside the cells
  set lower [$layer getLowerLayer]
  if {[$layer getType] ne "CUT" || $lower eq "NULL" || [$lower getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $cut_ohms $name]} {
    error "cut resistance: no value for cut layer $name"
  }
  $layer setResistance [dict get $cut_ohms $name]
}
foreach name [dict keys $cut_ohms] {
  if {[$tech findLayer $name] eq "NULL"} {
    error "cut resistance: the technology has no cut layer $name"
  }
}
