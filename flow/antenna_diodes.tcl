# Antenna diode names after some diodes were removed
# The antenna repair names a new diode ANTENNA_<n> after the number of diodes already in
# the block, and when the name is taken it gets no cell and crashes (both runs of commit
# 1abad09, after 85 of 501 diodes were removed). The remaining diodes are therefore
# numbered 1 to n again, through temporary names so that no two ever share one.
proc renumber_diodes {} {
  global antenna_cell
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_cell} {
      lappend diodes $inst
    }
  }
  set index 0
  foreach inst $diodes {
    $inst rename "ANTENNA_renumber_[incr index]"
  }
  set index 0
  foreach inst $diodes {
    $inst rename "ANTENNA_[incr index]"
  }
  puts "antenna diodes: $index left, numbered 1 to $index"
}
