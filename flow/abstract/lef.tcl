set out_dir $::env(ABSTRACT_DIR)
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

write_abstract_lef -bloat_occupied_layers $out_dir/sawyer_score.raw.lef

# reserved m6 bands, as the partition's own routing blockages give them
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
if {[llength $bands] == 0} {
  error "abstract: no routing blockages on M6 in $::env(ABSTRACT_DB)"
}
set band_file [open $out_dir/m6_bands.txt w]
foreach band [lsort -real -index 0 $bands] {
  puts $band_file [format "%.3f %.3f" {*}$band]
}
close $band_file
puts "abstract: [llength $bands] bands on M6"
