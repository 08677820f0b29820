# ----------------------------------------------------------------------------
# manifest.tcl  Manifest of the hand-off folder
# ----------------------------------------------------------------------------

if {[llength $argv] < 3} {
  puts "usage: tclsh scripts/handoff/manifest.tcl MANIFEST FROM_BUILT FILE:STAGE:SOURCE:DATABASE ..."
  exit 2
}
set manifest   [lindex $argv 0]
set from_built [lindex $argv 1]
set entries    [lrange $argv 2 end]
set folder     [file dirname $manifest]

proc sha256 {file} {
  return [lindex [exec sha256sum $file] 0]
}

# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------

# Untracked files count as changes, since a new flow script changes the
# build as much as an edited one
if {[catch {exec git rev-parse HEAD} commit]} {
  puts "manifest: no commit to record ($commit)"
  exit 1
}
set changes [exec git status --porcelain]
set tree [expr {$changes eq "" ? "clean" : "dirty"}]
set stages [expr {$from_built eq "1" ? "as built" : "current"}]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set rows {}
set database_sums [dict create]
foreach entry $entries {
  lassign [split $entry :] name stage source database
  set file [file join $folder $name]
  if {![file exists $file]} {
    puts "manifest: $file is missing"
    exit 1
  }
  set database_sum -
  if {$database ne "-"} {
    if {![file exists $database]} {
      puts "manifest: $database, the database of $name, is missing"
      exit 1
    }
    if {![dict exists $database_sums $database]} {
      dict set database_sums $database [sha256 $database]
    }
    set database_sum [dict get $database_sums $database]
  }
  lappend rows [list $name [file size $file] [sha256 $file] $source $stage $database $database_sum $commit $tree $stages]
}

set channel [open $manifest.part w]
puts $channel [join {file bytes sha256 source stage database database_sha256 commit tree stages} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
file rename -force $manifest.part $manifest
puts "manifest: [llength $rows] files, commit [string range $commit 0 6] ($tree tree, stages $stages)"
