# ----------------------------------------------------------------------------
# net_names.tcl  Nets renamed where they share a name with an instance
# ----------------------------------------------------------------------------

# The top's tree stage gives each buffer that it builds and the net that
# the buffer drives one name. Verilog keeps nets and instances in one
# namespace, and write_spef's name map gives such a net the instance's
# index, so that read_spef takes each of its internal nodes (name:N) for a
# pin of the instance and drops it (STA-1652): the net is then timed with
# part of its wire or none. Every session that writes or reads a routed
# database's parasitics therefore renames those nets first, by the same
# rule, so that a SPEF and the database it is read against agree.
proc separate_net_names {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new ${name}_net
      while {[$block findNet $new] ne "NULL"} {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }
  return $renamed
}
