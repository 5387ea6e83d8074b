# Slot of a 256x128 bank in the macro row, west to east: encoded banks 0 to 3,
# then vertex copies A, B and C with their banks 0 and 1. Indices are the
# bracketed generate indices (escaped or not) or a trailing digit of a name component below the
# store, so u_bank_1 and gen_bank[1] both read as 1.
set ::glc_encoded_store encoded_store
set ::glc_vertex_store vertex_store

proc name_indices {name store} {
  set start [string first $store $name]
  if {$start < 0} {
    return {}
  }
  set indices {}
  foreach part [split [string range $name [expr {$start + [string length $store]}] end] "./"] {
    if {[regexp {\[(\d+)\\?\]$} $part -> index] || [regexp {[a-z_](\d)$} $part -> index]} {
      lappend indices $index
    }
  }
  return $indices
}

proc bank_slot {name} {
  set encoded [name_indices $name $::glc_encoded_store]
  set vertex [name_indices $name $::glc_vertex_store]
  if {[llength $encoded] == 1} {
    return [lindex $encoded 0]
  }
  if {[llength $vertex] == 2} {
    lassign $vertex copy bank
    return [expr {4 + 2 * $copy + $bank}]
  }
  error "cannot tell the bank of $name"
}
